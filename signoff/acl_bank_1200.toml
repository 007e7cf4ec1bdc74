include = ["signoff/acl_bank_1200.limits.toml", "signoff/acl_bank_layout.toml"]
design = "designs/acl_bank_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/acl_bank_func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_bank_shift.sdc"]

# BANK TESTBENCH
# The sweeps of every syndrome and bit position in each of the eight SRAMs, and the bank's own
# reset, checked at its ports, at the 1.2 GHz grade.
[[extra_bench]]
top = "acl_bank_tb"
files = ["model/acl_model.sv", "tb/acl_bank_tb.sv"]
plusargs = ["+test=lookups +period_ns=0.833", "+test=mixed +period_ns=0.833", "+test=counters +period_ns=0.833", "+test=double_errors +period_ns=0.833", "+test=single_errors +period_ns=0.833", "+test=resets +period_ns=0.833"]

# PORT BUDGETS
# The top keeps 65% of the cycle on each side for its wire across to the centre, so a request
# reaches a bank pin at 65% of the period (541.45 ps) and a return must leave the bank by
# 35%. The bars below are 65% rounded down to 0.1 ps. A functional input arrives no earlier than
# 47 ps at either speed grade, since a top register on the same tree launches it across the
# channel. The test ports, driven from the top's own ports, are credited with nothing.
[[timing.port]]
name = ["rst_n", "req_*", "mnt_*", "cnt_take"]
modes = ["shift"]
input_ns = [0.047, 6.5]

[[timing.port]]
name = "*"
input_ns = [0.047, 0.5414]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 0.5414]

# HAND-OFF VIEWS
# The committed abstract, pin table and constraints of each mode equal those of a fresh make
# handoff at this speed grade. The abstract and pin table are the same at both grades.
[[rebuilt]]
committed = "handoff/acl_bank.lef"
built = "build/handoff_1200/acl_bank/acl_bank.lef"

[[rebuilt]]
committed = "handoff/acl_bank_pins.txt"
built = "build/handoff_1200/acl_bank/acl_bank_pins.txt"

[[rebuilt]]
committed = "handoff/1200/acl_bank_*.sdc"
built = "build/handoff_1200/acl_bank/acl_bank_*.sdc"
