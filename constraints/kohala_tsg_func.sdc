set main_period 8.680
set apb_period 20.000
set cap_period 6.510
set scan_mode 0
set scan_en 0

source [file join [file dirname [info script]] kohala_tsg_common.sdc]
