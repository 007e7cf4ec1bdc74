set clock_period 941
source [file join [file dirname [info script]] acl_bank_common.sdc]

# scan_en and test_mode stay free here, so that placement and repair see the shift paths at the
# functional clock, hold included, and the functional paths at once.
