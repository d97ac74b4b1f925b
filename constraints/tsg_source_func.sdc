set period 8.680
set scan_mode 0
set scan_en 0

source [file join [file dirname [info script]] tsg_source_common.sdc]
