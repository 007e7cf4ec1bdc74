# 1.2 GHz speed grade
set clk_period 833
set pclk_period 5000
source [file join [file dirname [info script]] bodrog_acl_clocks.sdc]
source [file join [file dirname [info script]] bodrog_acl_func_mode.sdc]
