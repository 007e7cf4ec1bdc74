# Functional constraints for the hand-off timing views. The inputs keep no driving cell, because
# the timing model would count its delay into every arc that starts at a port, the clock's too.
set port_drivers 0
source [file join [file dirname [info script]] bodrog_acl_func.sdc]
