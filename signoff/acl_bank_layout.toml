# The layout under judgement; -D bank=FOLDER judges a trial layout in another folder.
[vars]
bank = "build/acl_bank"

[files]
synth = "$bank/synth/acl_bank.v"
def = "$bank/final/acl_bank.def"
gds = "$bank/final/acl_bank.gds"

# POWER WINDOW
# Power is taken over the sustained lookups alone, one read a cycle, which drew more than the
# whole workload run on release 1.4's layouts at both levels (runs/release_1_5.rst).
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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
