include = "signoff/acl_bank.limits.toml"
design = "designs/acl_bank.json"

[files]
synth = "build/acl_bank/synth/acl_bank.v"
def = "build/acl_bank/final/acl_bank.def"
gds = "build/acl_bank/final/acl_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer or clock mux for test mode to bypass; the port keeps the bank's test interface the same as the top's"

# BANK TESTBENCH
# The sweeps of every syndrome and bit position in each of the eight SRAMs, and the bank's own
# reset, checked at its ports.
[[extra_bench]]
top = "acl_bank_tb"
files = ["model/acl_model.sv", "tb/acl_bank_tb.sv"]
plusargs = ["+test=lookups", "+test=mixed", "+test=counters", "+test=double_errors", "+test=single_errors", "+test=resets"]

# FAULTS
# Each closed gap of the bench, planted in the RTL, fails its run of the bank testbench.
[[fault]]
patch = "tests/faults/decoder_syndrome_4e.patch"
command = "make --no-print-directory tb-bank-double_errors BANK_TB_DIR=build/tb_fault_bank"
says = "Assertion failed in acl_bank_tb.fail: return vec"

[[fault]]
patch = "tests/faults/e4_flags_reset.patch"
command = "make --no-print-directory tb-bank-resets BANK_TB_DIR=build/tb_fault_bank"
says = "dropped by the reset"

[[fault]]
patch = "tests/faults/single_error_bit_77.patch"
command = "make --no-print-directory tb-bank-single_errors BANK_TB_DIR=build/tb_fault_bank"
says = "Assertion failed in acl_bank_tb.fail: return vec"

[[fault]]
patch = "tests/faults/raw_read_corrected.patch"
command = "make --no-print-directory tb-bank-single_errors BANK_TB_DIR=build/tb_fault_bank"
says = "Assertion failed in acl_bank_tb.fail: return vec"

[[fault]]
patch = "tests/faults/raw_read_bit_lost.patch"
command = "make --no-print-directory tb-bank-single_errors BANK_TB_DIR=build/tb_fault_bank"
says = "Assertion failed in acl_bank_tb.fail: return vec"


# PORT BUDGETS
# The top keeps 65% of the cycle on each side for its wire across to the centre, so a request
# reaches a bank pin at 65% of the period and a return must leave the bank by 35%. A functional
# input arrives no earlier than 47 ps (5% of the functional period), since a top register on the
# same tree launches it across the channel. The test ports, driven from the top's own ports, and
# every input in shift are credited with nothing more than those 47 ps.
[[timing.port]]
name = ["rst_n", "req_*", "mnt_*", "cnt_take"]
modes = ["shift"]
input_ns = [0.047, 6.5]

[[timing.port]]
name = "*"
input_pct = [5.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 65.0]

# HAND-OFF VIEWS
# The committed text views (make handoff-commit) equal those of a fresh make handoff.
[[rebuilt]]
committed = "handoff/acl_bank.lef"
built = "build/handoff/acl_bank/acl_bank.lef"

[[rebuilt]]
committed = "handoff/acl_bank_*.sdc"
built = "build/handoff/acl_bank/acl_bank_*.sdc"

[[rebuilt]]
committed = "handoff/acl_bank_pins.txt"
built = "build/handoff/acl_bank/acl_bank_pins.txt"
