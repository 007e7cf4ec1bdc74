# Functional constraints for the 1.2 GHz grade's timing views, without driving cells, as for the
# mission clock's views.
set port_drivers 0
source [file join [file dirname [info script]] acl_bank_func_1200.sdc]
