# 1.2 GHz speed grade
set clock_period 833
source [file join [file dirname [info script]] acl_bank_common.sdc]
source [file join [file dirname [info script]] acl_bank_func_mode.sdc]
