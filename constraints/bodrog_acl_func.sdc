# 1.0625 GHz, the mission clock
set clk_period 941
set pclk_period 5000
source [file join [file dirname [info script]] bodrog_acl_clocks.sdc]
source [file join [file dirname [info script]] bodrog_acl_func_mode.sdc]
