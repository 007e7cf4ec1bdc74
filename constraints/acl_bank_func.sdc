# 1.0625 GHz, the mission clock
set clock_period 941
source [file join [file dirname [info script]] acl_bank_common.sdc]
source [file join [file dirname [info script]] acl_bank_func_mode.sdc]
