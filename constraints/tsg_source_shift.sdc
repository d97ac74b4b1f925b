set period 40.000
set scan_mode 1
set scan_en 1

source [file join [file dirname [info script]] tsg_source_common.sdc]
