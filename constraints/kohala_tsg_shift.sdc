set main_period 40.000
set apb_period 40.000
set cap_period 40.000
set scan_mode 1
set scan_en 1

source [file join [file dirname [info script]] kohala_tsg_common.sdc]
