include = ["signoff/bodrog_acl.limits.toml", "signoff/bodrog_acl_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/bodrog_acl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bodrog_acl_shift.sdc"]

# The bank's hand-off abstract, which the top reads as it is, with the timing views and the sign-off
# run of the same clock, 1.0625 GHz.
[[macro]]
name = "acl_bank"
lef = "$bank/final/acl_bank.lef"
gds = "$bank/final/acl_bank.gds"
lib = { slow = "$bank/final/acl_bank_slow.lib", typical = "$bank/final/acl_bank_typical.lib", fast = "$bank/final/acl_bank_fast.lib" }
report = "build/signoff/acl_bank/report.json"

# BANK POWER
# Each bank counts with the power of the bank's own sign-off run of the same clock, 1.0625 GHz on the same
# workload, rounded up to 0.01 mW (72.298 mW on b68, over the sustained lookups).
[power]
macro_mw.acl_bank = 72.30

# HAND-OFF VIEWS
# The committed abstract, pin table and constraints of each mode equal those of a fresh make
# handoff at this speed grade. The abstract and pin table are the same at both grades.
[[rebuilt]]
committed = "handoff/bodrog_acl.lef"
built = "build/handoff/bodrog_acl/bodrog_acl.lef"

[[rebuilt]]
committed = "handoff/bodrog_acl_pins.txt"
built = "build/handoff/bodrog_acl/bodrog_acl_pins.txt"

[[rebuilt]]
committed = "handoff/bodrog_acl_*.sdc"
built = "build/handoff/bodrog_acl/bodrog_acl_*.sdc"
