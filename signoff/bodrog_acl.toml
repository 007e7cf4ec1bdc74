include = "signoff/bodrog_acl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bodrog_acl/synth/bodrog_acl.v"
def = "build/bodrog_acl/final/bodrog_acl.def"
gds = "build/bodrog_acl/final/bodrog_acl.gds"

[[mode]]
name = "func"
sdc = ["constraints/bodrog_acl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bodrog_acl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "acl_bank"
lef = "build/acl_bank/final/acl_bank.lef"
gds = "build/acl_bank/final/acl_bank.gds"
lib = { slow = "build/acl_bank/final/acl_bank_slow.lib", typical = "build/acl_bank/final/acl_bank_typical.lib", fast = "build/acl_bank/final/acl_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each through its reset synchronizer in every clock it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so scan drives the resets from their pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_pclk", "u_apb_bridge.acknowledge_clk"]
reason = "four-phase request and acknowledge between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.response_err", "u_apb_bridge.response_rdata"]
reason = "held stable while the request or acknowledge is high, and captured only behind its synchronized copy"

# POWER AND IR DROP
# The flip-chip bumps are modelled as 16 um pads on the M9 straps, VDD and VSS each on a 50 um grid,
# with five feed points along the strap under each pad. The banks' own runs have no power figure
# yet, so each bank counts as its eight SRAMs at 5 mW (one read per cycle) and an estimated 8 mW
# of logic.
[power]
mode = "func"
macro_mw.acl_bank = 48.0
sources.VDD = [
  ["M9", 37.5, 17.0], ["M9", 37.5, 21.0], ["M9", 37.5, 25.0], ["M9", 37.5, 29.0], ["M9", 37.5, 33.0], ["M9", 37.5, 67.0], ["M9", 37.5, 71.0], ["M9", 37.5, 75.0], ["M9", 37.5, 79.0], ["M9", 37.5, 83.0], ["M9", 37.5, 117.0], ["M9", 37.5, 121.0], ["M9", 37.5, 125.0], ["M9", 37.5, 129.0], ["M9", 37.5, 133.0], ["M9", 37.5, 167.0], ["M9", 37.5, 171.0], ["M9", 37.5, 175.0], ["M9", 37.5, 179.0], ["M9", 37.5, 183.0], ["M9", 37.5, 217.0], ["M9", 37.5, 221.0], ["M9", 37.5, 225.0], ["M9", 37.5, 229.0], ["M9", 37.5, 233.0], ["M9", 37.5, 267.0], ["M9", 37.5, 271.0], ["M9", 37.5, 275.0], ["M9", 37.5, 279.0], ["M9", 37.5, 283.0], ["M9", 37.5, 317.0], ["M9", 37.5, 321.0], ["M9", 37.5, 325.0], ["M9", 37.5, 329.0], ["M9", 37.5, 333.0], ["M9", 37.5, 367.0], ["M9", 37.5, 371.0], ["M9", 37.5, 375.0], ["M9", 37.5, 379.0], ["M9", 37.5, 383.0],
  ["M9", 87.5, 17.0], ["M9", 87.5, 21.0], ["M9", 87.5, 25.0], ["M9", 87.5, 29.0], ["M9", 87.5, 33.0], ["M9", 87.5, 67.0], ["M9", 87.5, 71.0], ["M9", 87.5, 75.0], ["M9", 87.5, 79.0], ["M9", 87.5, 83.0], ["M9", 87.5, 117.0], ["M9", 87.5, 121.0], ["M9", 87.5, 125.0], ["M9", 87.5, 129.0], ["M9", 87.5, 133.0], ["M9", 87.5, 167.0], ["M9", 87.5, 171.0], ["M9", 87.5, 175.0], ["M9", 87.5, 179.0], ["M9", 87.5, 183.0], ["M9", 87.5, 217.0], ["M9", 87.5, 221.0], ["M9", 87.5, 225.0], ["M9", 87.5, 229.0], ["M9", 87.5, 233.0], ["M9", 87.5, 267.0], ["M9", 87.5, 271.0], ["M9", 87.5, 275.0], ["M9", 87.5, 279.0], ["M9", 87.5, 283.0], ["M9", 87.5, 317.0], ["M9", 87.5, 321.0], ["M9", 87.5, 325.0], ["M9", 87.5, 329.0], ["M9", 87.5, 333.0], ["M9", 87.5, 367.0], ["M9", 87.5, 371.0], ["M9", 87.5, 375.0], ["M9", 87.5, 379.0], ["M9", 87.5, 383.0],
  ["M9", 137.5, 17.0], ["M9", 137.5, 21.0], ["M9", 137.5, 25.0], ["M9", 137.5, 29.0], ["M9", 137.5, 33.0], ["M9", 137.5, 67.0], ["M9", 137.5, 71.0], ["M9", 137.5, 75.0], ["M9", 137.5, 79.0], ["M9", 137.5, 83.0], ["M9", 137.5, 117.0], ["M9", 137.5, 121.0], ["M9", 137.5, 125.0], ["M9", 137.5, 129.0], ["M9", 137.5, 133.0], ["M9", 137.5, 167.0], ["M9", 137.5, 171.0], ["M9", 137.5, 175.0], ["M9", 137.5, 179.0], ["M9", 137.5, 183.0], ["M9", 137.5, 217.0], ["M9", 137.5, 221.0], ["M9", 137.5, 225.0], ["M9", 137.5, 229.0], ["M9", 137.5, 233.0], ["M9", 137.5, 267.0], ["M9", 137.5, 271.0], ["M9", 137.5, 275.0], ["M9", 137.5, 279.0], ["M9", 137.5, 283.0], ["M9", 137.5, 317.0], ["M9", 137.5, 321.0], ["M9", 137.5, 325.0], ["M9", 137.5, 329.0], ["M9", 137.5, 333.0], ["M9", 137.5, 367.0], ["M9", 137.5, 371.0], ["M9", 137.5, 375.0], ["M9", 137.5, 379.0], ["M9", 137.5, 383.0],
  ["M9", 187.5, 17.0], ["M9", 187.5, 21.0], ["M9", 187.5, 25.0], ["M9", 187.5, 29.0], ["M9", 187.5, 33.0], ["M9", 187.5, 67.0], ["M9", 187.5, 71.0], ["M9", 187.5, 75.0], ["M9", 187.5, 79.0], ["M9", 187.5, 83.0], ["M9", 187.5, 117.0], ["M9", 187.5, 121.0], ["M9", 187.5, 125.0], ["M9", 187.5, 129.0], ["M9", 187.5, 133.0], ["M9", 187.5, 167.0], ["M9", 187.5, 171.0], ["M9", 187.5, 175.0], ["M9", 187.5, 179.0], ["M9", 187.5, 183.0], ["M9", 187.5, 217.0], ["M9", 187.5, 221.0], ["M9", 187.5, 225.0], ["M9", 187.5, 229.0], ["M9", 187.5, 233.0], ["M9", 187.5, 267.0], ["M9", 187.5, 271.0], ["M9", 187.5, 275.0], ["M9", 187.5, 279.0], ["M9", 187.5, 283.0], ["M9", 187.5, 317.0], ["M9", 187.5, 321.0], ["M9", 187.5, 325.0], ["M9", 187.5, 329.0], ["M9", 187.5, 333.0], ["M9", 187.5, 367.0], ["M9", 187.5, 371.0], ["M9", 187.5, 375.0], ["M9", 187.5, 379.0], ["M9", 187.5, 383.0],
  ["M9", 237.5, 17.0], ["M9", 237.5, 21.0], ["M9", 237.5, 25.0], ["M9", 237.5, 29.0], ["M9", 237.5, 33.0], ["M9", 237.5, 67.0], ["M9", 237.5, 71.0], ["M9", 237.5, 75.0], ["M9", 237.5, 79.0], ["M9", 237.5, 83.0], ["M9", 237.5, 117.0], ["M9", 237.5, 121.0], ["M9", 237.5, 125.0], ["M9", 237.5, 129.0], ["M9", 237.5, 133.0], ["M9", 237.5, 167.0], ["M9", 237.5, 171.0], ["M9", 237.5, 175.0], ["M9", 237.5, 179.0], ["M9", 237.5, 183.0], ["M9", 237.5, 217.0], ["M9", 237.5, 221.0], ["M9", 237.5, 225.0], ["M9", 237.5, 229.0], ["M9", 237.5, 233.0], ["M9", 237.5, 267.0], ["M9", 237.5, 271.0], ["M9", 237.5, 275.0], ["M9", 237.5, 279.0], ["M9", 237.5, 283.0], ["M9", 237.5, 317.0], ["M9", 237.5, 321.0], ["M9", 237.5, 325.0], ["M9", 237.5, 329.0], ["M9", 237.5, 333.0], ["M9", 237.5, 367.0], ["M9", 237.5, 371.0], ["M9", 237.5, 375.0], ["M9", 237.5, 379.0], ["M9", 237.5, 383.0],
  ["M9", 287.5, 17.0], ["M9", 287.5, 21.0], ["M9", 287.5, 25.0], ["M9", 287.5, 29.0], ["M9", 287.5, 33.0], ["M9", 287.5, 67.0], ["M9", 287.5, 71.0], ["M9", 287.5, 75.0], ["M9", 287.5, 79.0], ["M9", 287.5, 83.0], ["M9", 287.5, 117.0], ["M9", 287.5, 121.0], ["M9", 287.5, 125.0], ["M9", 287.5, 129.0], ["M9", 287.5, 133.0], ["M9", 287.5, 167.0], ["M9", 287.5, 171.0], ["M9", 287.5, 175.0], ["M9", 287.5, 179.0], ["M9", 287.5, 183.0], ["M9", 287.5, 217.0], ["M9", 287.5, 221.0], ["M9", 287.5, 225.0], ["M9", 287.5, 229.0], ["M9", 287.5, 233.0], ["M9", 287.5, 267.0], ["M9", 287.5, 271.0], ["M9", 287.5, 275.0], ["M9", 287.5, 279.0], ["M9", 287.5, 283.0], ["M9", 287.5, 317.0], ["M9", 287.5, 321.0], ["M9", 287.5, 325.0], ["M9", 287.5, 329.0], ["M9", 287.5, 333.0], ["M9", 287.5, 367.0], ["M9", 287.5, 371.0], ["M9", 287.5, 375.0], ["M9", 287.5, 379.0], ["M9", 287.5, 383.0],
  ["M9", 337.5, 17.0], ["M9", 337.5, 21.0], ["M9", 337.5, 25.0], ["M9", 337.5, 29.0], ["M9", 337.5, 33.0], ["M9", 337.5, 67.0], ["M9", 337.5, 71.0], ["M9", 337.5, 75.0], ["M9", 337.5, 79.0], ["M9", 337.5, 83.0], ["M9", 337.5, 117.0], ["M9", 337.5, 121.0], ["M9", 337.5, 125.0], ["M9", 337.5, 129.0], ["M9", 337.5, 133.0], ["M9", 337.5, 167.0], ["M9", 337.5, 171.0], ["M9", 337.5, 175.0], ["M9", 337.5, 179.0], ["M9", 337.5, 183.0], ["M9", 337.5, 217.0], ["M9", 337.5, 221.0], ["M9", 337.5, 225.0], ["M9", 337.5, 229.0], ["M9", 337.5, 233.0], ["M9", 337.5, 267.0], ["M9", 337.5, 271.0], ["M9", 337.5, 275.0], ["M9", 337.5, 279.0], ["M9", 337.5, 283.0], ["M9", 337.5, 317.0], ["M9", 337.5, 321.0], ["M9", 337.5, 325.0], ["M9", 337.5, 329.0], ["M9", 337.5, 333.0], ["M9", 337.5, 367.0], ["M9", 337.5, 371.0], ["M9", 337.5, 375.0], ["M9", 337.5, 379.0], ["M9", 337.5, 383.0],
  ["M9", 387.5, 17.0], ["M9", 387.5, 21.0], ["M9", 387.5, 25.0], ["M9", 387.5, 29.0], ["M9", 387.5, 33.0], ["M9", 387.5, 67.0], ["M9", 387.5, 71.0], ["M9", 387.5, 75.0], ["M9", 387.5, 79.0], ["M9", 387.5, 83.0], ["M9", 387.5, 117.0], ["M9", 387.5, 121.0], ["M9", 387.5, 125.0], ["M9", 387.5, 129.0], ["M9", 387.5, 133.0], ["M9", 387.5, 167.0], ["M9", 387.5, 171.0], ["M9", 387.5, 175.0], ["M9", 387.5, 179.0], ["M9", 387.5, 183.0], ["M9", 387.5, 217.0], ["M9", 387.5, 221.0], ["M9", 387.5, 225.0], ["M9", 387.5, 229.0], ["M9", 387.5, 233.0], ["M9", 387.5, 267.0], ["M9", 387.5, 271.0], ["M9", 387.5, 275.0], ["M9", 387.5, 279.0], ["M9", 387.5, 283.0], ["M9", 387.5, 317.0], ["M9", 387.5, 321.0], ["M9", 387.5, 325.0], ["M9", 387.5, 329.0], ["M9", 387.5, 333.0], ["M9", 387.5, 367.0], ["M9", 387.5, 371.0], ["M9", 387.5, 375.0], ["M9", 387.5, 379.0], ["M9", 387.5, 383.0],
  ["M9", 437.5, 17.0], ["M9", 437.5, 21.0], ["M9", 437.5, 25.0], ["M9", 437.5, 29.0], ["M9", 437.5, 33.0], ["M9", 437.5, 67.0], ["M9", 437.5, 71.0], ["M9", 437.5, 75.0], ["M9", 437.5, 79.0], ["M9", 437.5, 83.0], ["M9", 437.5, 117.0], ["M9", 437.5, 121.0], ["M9", 437.5, 125.0], ["M9", 437.5, 129.0], ["M9", 437.5, 133.0], ["M9", 437.5, 167.0], ["M9", 437.5, 171.0], ["M9", 437.5, 175.0], ["M9", 437.5, 179.0], ["M9", 437.5, 183.0], ["M9", 437.5, 217.0], ["M9", 437.5, 221.0], ["M9", 437.5, 225.0], ["M9", 437.5, 229.0], ["M9", 437.5, 233.0], ["M9", 437.5, 267.0], ["M9", 437.5, 271.0], ["M9", 437.5, 275.0], ["M9", 437.5, 279.0], ["M9", 437.5, 283.0], ["M9", 437.5, 317.0], ["M9", 437.5, 321.0], ["M9", 437.5, 325.0], ["M9", 437.5, 329.0], ["M9", 437.5, 333.0], ["M9", 437.5, 367.0], ["M9", 437.5, 371.0], ["M9", 437.5, 375.0], ["M9", 437.5, 379.0], ["M9", 437.5, 383.0],
  ["M9", 487.5, 17.0], ["M9", 487.5, 21.0], ["M9", 487.5, 25.0], ["M9", 487.5, 29.0], ["M9", 487.5, 33.0], ["M9", 487.5, 67.0], ["M9", 487.5, 71.0], ["M9", 487.5, 75.0], ["M9", 487.5, 79.0], ["M9", 487.5, 83.0], ["M9", 487.5, 117.0], ["M9", 487.5, 121.0], ["M9", 487.5, 125.0], ["M9", 487.5, 129.0], ["M9", 487.5, 133.0], ["M9", 487.5, 167.0], ["M9", 487.5, 171.0], ["M9", 487.5, 175.0], ["M9", 487.5, 179.0], ["M9", 487.5, 183.0], ["M9", 487.5, 217.0], ["M9", 487.5, 221.0], ["M9", 487.5, 225.0], ["M9", 487.5, 229.0], ["M9", 487.5, 233.0], ["M9", 487.5, 267.0], ["M9", 487.5, 271.0], ["M9", 487.5, 275.0], ["M9", 487.5, 279.0], ["M9", 487.5, 283.0], ["M9", 487.5, 317.0], ["M9", 487.5, 321.0], ["M9", 487.5, 325.0], ["M9", 487.5, 329.0], ["M9", 487.5, 333.0], ["M9", 487.5, 367.0], ["M9", 487.5, 371.0], ["M9", 487.5, 375.0], ["M9", 487.5, 379.0], ["M9", 487.5, 383.0],
  ["M9", 537.5, 17.0], ["M9", 537.5, 21.0], ["M9", 537.5, 25.0], ["M9", 537.5, 29.0], ["M9", 537.5, 33.0], ["M9", 537.5, 67.0], ["M9", 537.5, 71.0], ["M9", 537.5, 75.0], ["M9", 537.5, 79.0], ["M9", 537.5, 83.0], ["M9", 537.5, 117.0], ["M9", 537.5, 121.0], ["M9", 537.5, 125.0], ["M9", 537.5, 129.0], ["M9", 537.5, 133.0], ["M9", 537.5, 167.0], ["M9", 537.5, 171.0], ["M9", 537.5, 175.0], ["M9", 537.5, 179.0], ["M9", 537.5, 183.0], ["M9", 537.5, 217.0], ["M9", 537.5, 221.0], ["M9", 537.5, 225.0], ["M9", 537.5, 229.0], ["M9", 537.5, 233.0], ["M9", 537.5, 267.0], ["M9", 537.5, 271.0], ["M9", 537.5, 275.0], ["M9", 537.5, 279.0], ["M9", 537.5, 283.0], ["M9", 537.5, 317.0], ["M9", 537.5, 321.0], ["M9", 537.5, 325.0], ["M9", 537.5, 329.0], ["M9", 537.5, 333.0], ["M9", 537.5, 367.0], ["M9", 537.5, 371.0], ["M9", 537.5, 375.0], ["M9", 537.5, 379.0], ["M9", 537.5, 383.0],
  ["M9", 587.5, 17.0], ["M9", 587.5, 21.0], ["M9", 587.5, 25.0], ["M9", 587.5, 29.0], ["M9", 587.5, 33.0], ["M9", 587.5, 67.0], ["M9", 587.5, 71.0], ["M9", 587.5, 75.0], ["M9", 587.5, 79.0], ["M9", 587.5, 83.0], ["M9", 587.5, 117.0], ["M9", 587.5, 121.0], ["M9", 587.5, 125.0], ["M9", 587.5, 129.0], ["M9", 587.5, 133.0], ["M9", 587.5, 167.0], ["M9", 587.5, 171.0], ["M9", 587.5, 175.0], ["M9", 587.5, 179.0], ["M9", 587.5, 183.0], ["M9", 587.5, 217.0], ["M9", 587.5, 221.0], ["M9", 587.5, 225.0], ["M9", 587.5, 229.0], ["M9", 587.5, 233.0], ["M9", 587.5, 267.0], ["M9", 587.5, 271.0], ["M9", 587.5, 275.0], ["M9", 587.5, 279.0], ["M9", 587.5, 283.0], ["M9", 587.5, 317.0], ["M9", 587.5, 321.0], ["M9", 587.5, 325.0], ["M9", 587.5, 329.0], ["M9", 587.5, 333.0], ["M9", 587.5, 367.0], ["M9", 587.5, 371.0], ["M9", 587.5, 375.0], ["M9", 587.5, 379.0], ["M9", 587.5, 383.0],
]
sources.VSS = [
  ["M9", 12.5, 17.0], ["M9", 12.5, 21.0], ["M9", 12.5, 25.0], ["M9", 12.5, 29.0], ["M9", 12.5, 33.0], ["M9", 12.5, 67.0], ["M9", 12.5, 71.0], ["M9", 12.5, 75.0], ["M9", 12.5, 79.0], ["M9", 12.5, 83.0], ["M9", 12.5, 117.0], ["M9", 12.5, 121.0], ["M9", 12.5, 125.0], ["M9", 12.5, 129.0], ["M9", 12.5, 133.0], ["M9", 12.5, 167.0], ["M9", 12.5, 171.0], ["M9", 12.5, 175.0], ["M9", 12.5, 179.0], ["M9", 12.5, 183.0], ["M9", 12.5, 217.0], ["M9", 12.5, 221.0], ["M9", 12.5, 225.0], ["M9", 12.5, 229.0], ["M9", 12.5, 233.0], ["M9", 12.5, 267.0], ["M9", 12.5, 271.0], ["M9", 12.5, 275.0], ["M9", 12.5, 279.0], ["M9", 12.5, 283.0], ["M9", 12.5, 317.0], ["M9", 12.5, 321.0], ["M9", 12.5, 325.0], ["M9", 12.5, 329.0], ["M9", 12.5, 333.0], ["M9", 12.5, 367.0], ["M9", 12.5, 371.0], ["M9", 12.5, 375.0], ["M9", 12.5, 379.0], ["M9", 12.5, 383.0],
  ["M9", 62.5, 17.0], ["M9", 62.5, 21.0], ["M9", 62.5, 25.0], ["M9", 62.5, 29.0], ["M9", 62.5, 33.0], ["M9", 62.5, 67.0], ["M9", 62.5, 71.0], ["M9", 62.5, 75.0], ["M9", 62.5, 79.0], ["M9", 62.5, 83.0], ["M9", 62.5, 117.0], ["M9", 62.5, 121.0], ["M9", 62.5, 125.0], ["M9", 62.5, 129.0], ["M9", 62.5, 133.0], ["M9", 62.5, 167.0], ["M9", 62.5, 171.0], ["M9", 62.5, 175.0], ["M9", 62.5, 179.0], ["M9", 62.5, 183.0], ["M9", 62.5, 217.0], ["M9", 62.5, 221.0], ["M9", 62.5, 225.0], ["M9", 62.5, 229.0], ["M9", 62.5, 233.0], ["M9", 62.5, 267.0], ["M9", 62.5, 271.0], ["M9", 62.5, 275.0], ["M9", 62.5, 279.0], ["M9", 62.5, 283.0], ["M9", 62.5, 317.0], ["M9", 62.5, 321.0], ["M9", 62.5, 325.0], ["M9", 62.5, 329.0], ["M9", 62.5, 333.0], ["M9", 62.5, 367.0], ["M9", 62.5, 371.0], ["M9", 62.5, 375.0], ["M9", 62.5, 379.0], ["M9", 62.5, 383.0],
  ["M9", 112.5, 17.0], ["M9", 112.5, 21.0], ["M9", 112.5, 25.0], ["M9", 112.5, 29.0], ["M9", 112.5, 33.0], ["M9", 112.5, 67.0], ["M9", 112.5, 71.0], ["M9", 112.5, 75.0], ["M9", 112.5, 79.0], ["M9", 112.5, 83.0], ["M9", 112.5, 117.0], ["M9", 112.5, 121.0], ["M9", 112.5, 125.0], ["M9", 112.5, 129.0], ["M9", 112.5, 133.0], ["M9", 112.5, 167.0], ["M9", 112.5, 171.0], ["M9", 112.5, 175.0], ["M9", 112.5, 179.0], ["M9", 112.5, 183.0], ["M9", 112.5, 217.0], ["M9", 112.5, 221.0], ["M9", 112.5, 225.0], ["M9", 112.5, 229.0], ["M9", 112.5, 233.0], ["M9", 112.5, 267.0], ["M9", 112.5, 271.0], ["M9", 112.5, 275.0], ["M9", 112.5, 279.0], ["M9", 112.5, 283.0], ["M9", 112.5, 317.0], ["M9", 112.5, 321.0], ["M9", 112.5, 325.0], ["M9", 112.5, 329.0], ["M9", 112.5, 333.0], ["M9", 112.5, 367.0], ["M9", 112.5, 371.0], ["M9", 112.5, 375.0], ["M9", 112.5, 379.0], ["M9", 112.5, 383.0],
  ["M9", 162.5, 17.0], ["M9", 162.5, 21.0], ["M9", 162.5, 25.0], ["M9", 162.5, 29.0], ["M9", 162.5, 33.0], ["M9", 162.5, 67.0], ["M9", 162.5, 71.0], ["M9", 162.5, 75.0], ["M9", 162.5, 79.0], ["M9", 162.5, 83.0], ["M9", 162.5, 117.0], ["M9", 162.5, 121.0], ["M9", 162.5, 125.0], ["M9", 162.5, 129.0], ["M9", 162.5, 133.0], ["M9", 162.5, 167.0], ["M9", 162.5, 171.0], ["M9", 162.5, 175.0], ["M9", 162.5, 179.0], ["M9", 162.5, 183.0], ["M9", 162.5, 217.0], ["M9", 162.5, 221.0], ["M9", 162.5, 225.0], ["M9", 162.5, 229.0], ["M9", 162.5, 233.0], ["M9", 162.5, 267.0], ["M9", 162.5, 271.0], ["M9", 162.5, 275.0], ["M9", 162.5, 279.0], ["M9", 162.5, 283.0], ["M9", 162.5, 317.0], ["M9", 162.5, 321.0], ["M9", 162.5, 325.0], ["M9", 162.5, 329.0], ["M9", 162.5, 333.0], ["M9", 162.5, 367.0], ["M9", 162.5, 371.0], ["M9", 162.5, 375.0], ["M9", 162.5, 379.0], ["M9", 162.5, 383.0],
  ["M9", 212.5, 17.0], ["M9", 212.5, 21.0], ["M9", 212.5, 25.0], ["M9", 212.5, 29.0], ["M9", 212.5, 33.0], ["M9", 212.5, 67.0], ["M9", 212.5, 71.0], ["M9", 212.5, 75.0], ["M9", 212.5, 79.0], ["M9", 212.5, 83.0], ["M9", 212.5, 117.0], ["M9", 212.5, 121.0], ["M9", 212.5, 125.0], ["M9", 212.5, 129.0], ["M9", 212.5, 133.0], ["M9", 212.5, 167.0], ["M9", 212.5, 171.0], ["M9", 212.5, 175.0], ["M9", 212.5, 179.0], ["M9", 212.5, 183.0], ["M9", 212.5, 217.0], ["M9", 212.5, 221.0], ["M9", 212.5, 225.0], ["M9", 212.5, 229.0], ["M9", 212.5, 233.0], ["M9", 212.5, 267.0], ["M9", 212.5, 271.0], ["M9", 212.5, 275.0], ["M9", 212.5, 279.0], ["M9", 212.5, 283.0], ["M9", 212.5, 317.0], ["M9", 212.5, 321.0], ["M9", 212.5, 325.0], ["M9", 212.5, 329.0], ["M9", 212.5, 333.0], ["M9", 212.5, 367.0], ["M9", 212.5, 371.0], ["M9", 212.5, 375.0], ["M9", 212.5, 379.0], ["M9", 212.5, 383.0],
  ["M9", 262.5, 17.0], ["M9", 262.5, 21.0], ["M9", 262.5, 25.0], ["M9", 262.5, 29.0], ["M9", 262.5, 33.0], ["M9", 262.5, 67.0], ["M9", 262.5, 71.0], ["M9", 262.5, 75.0], ["M9", 262.5, 79.0], ["M9", 262.5, 83.0], ["M9", 262.5, 117.0], ["M9", 262.5, 121.0], ["M9", 262.5, 125.0], ["M9", 262.5, 129.0], ["M9", 262.5, 133.0], ["M9", 262.5, 167.0], ["M9", 262.5, 171.0], ["M9", 262.5, 175.0], ["M9", 262.5, 179.0], ["M9", 262.5, 183.0], ["M9", 262.5, 217.0], ["M9", 262.5, 221.0], ["M9", 262.5, 225.0], ["M9", 262.5, 229.0], ["M9", 262.5, 233.0], ["M9", 262.5, 267.0], ["M9", 262.5, 271.0], ["M9", 262.5, 275.0], ["M9", 262.5, 279.0], ["M9", 262.5, 283.0], ["M9", 262.5, 317.0], ["M9", 262.5, 321.0], ["M9", 262.5, 325.0], ["M9", 262.5, 329.0], ["M9", 262.5, 333.0], ["M9", 262.5, 367.0], ["M9", 262.5, 371.0], ["M9", 262.5, 375.0], ["M9", 262.5, 379.0], ["M9", 262.5, 383.0],
  ["M9", 312.5, 17.0], ["M9", 312.5, 21.0], ["M9", 312.5, 25.0], ["M9", 312.5, 29.0], ["M9", 312.5, 33.0], ["M9", 312.5, 67.0], ["M9", 312.5, 71.0], ["M9", 312.5, 75.0], ["M9", 312.5, 79.0], ["M9", 312.5, 83.0], ["M9", 312.5, 117.0], ["M9", 312.5, 121.0], ["M9", 312.5, 125.0], ["M9", 312.5, 129.0], ["M9", 312.5, 133.0], ["M9", 312.5, 167.0], ["M9", 312.5, 171.0], ["M9", 312.5, 175.0], ["M9", 312.5, 179.0], ["M9", 312.5, 183.0], ["M9", 312.5, 217.0], ["M9", 312.5, 221.0], ["M9", 312.5, 225.0], ["M9", 312.5, 229.0], ["M9", 312.5, 233.0], ["M9", 312.5, 267.0], ["M9", 312.5, 271.0], ["M9", 312.5, 275.0], ["M9", 312.5, 279.0], ["M9", 312.5, 283.0], ["M9", 312.5, 317.0], ["M9", 312.5, 321.0], ["M9", 312.5, 325.0], ["M9", 312.5, 329.0], ["M9", 312.5, 333.0], ["M9", 312.5, 367.0], ["M9", 312.5, 371.0], ["M9", 312.5, 375.0], ["M9", 312.5, 379.0], ["M9", 312.5, 383.0],
  ["M9", 362.5, 17.0], ["M9", 362.5, 21.0], ["M9", 362.5, 25.0], ["M9", 362.5, 29.0], ["M9", 362.5, 33.0], ["M9", 362.5, 67.0], ["M9", 362.5, 71.0], ["M9", 362.5, 75.0], ["M9", 362.5, 79.0], ["M9", 362.5, 83.0], ["M9", 362.5, 117.0], ["M9", 362.5, 121.0], ["M9", 362.5, 125.0], ["M9", 362.5, 129.0], ["M9", 362.5, 133.0], ["M9", 362.5, 167.0], ["M9", 362.5, 171.0], ["M9", 362.5, 175.0], ["M9", 362.5, 179.0], ["M9", 362.5, 183.0], ["M9", 362.5, 217.0], ["M9", 362.5, 221.0], ["M9", 362.5, 225.0], ["M9", 362.5, 229.0], ["M9", 362.5, 233.0], ["M9", 362.5, 267.0], ["M9", 362.5, 271.0], ["M9", 362.5, 275.0], ["M9", 362.5, 279.0], ["M9", 362.5, 283.0], ["M9", 362.5, 317.0], ["M9", 362.5, 321.0], ["M9", 362.5, 325.0], ["M9", 362.5, 329.0], ["M9", 362.5, 333.0], ["M9", 362.5, 367.0], ["M9", 362.5, 371.0], ["M9", 362.5, 375.0], ["M9", 362.5, 379.0], ["M9", 362.5, 383.0],
  ["M9", 412.5, 17.0], ["M9", 412.5, 21.0], ["M9", 412.5, 25.0], ["M9", 412.5, 29.0], ["M9", 412.5, 33.0], ["M9", 412.5, 67.0], ["M9", 412.5, 71.0], ["M9", 412.5, 75.0], ["M9", 412.5, 79.0], ["M9", 412.5, 83.0], ["M9", 412.5, 117.0], ["M9", 412.5, 121.0], ["M9", 412.5, 125.0], ["M9", 412.5, 129.0], ["M9", 412.5, 133.0], ["M9", 412.5, 167.0], ["M9", 412.5, 171.0], ["M9", 412.5, 175.0], ["M9", 412.5, 179.0], ["M9", 412.5, 183.0], ["M9", 412.5, 217.0], ["M9", 412.5, 221.0], ["M9", 412.5, 225.0], ["M9", 412.5, 229.0], ["M9", 412.5, 233.0], ["M9", 412.5, 267.0], ["M9", 412.5, 271.0], ["M9", 412.5, 275.0], ["M9", 412.5, 279.0], ["M9", 412.5, 283.0], ["M9", 412.5, 317.0], ["M9", 412.5, 321.0], ["M9", 412.5, 325.0], ["M9", 412.5, 329.0], ["M9", 412.5, 333.0], ["M9", 412.5, 367.0], ["M9", 412.5, 371.0], ["M9", 412.5, 375.0], ["M9", 412.5, 379.0], ["M9", 412.5, 383.0],
  ["M9", 462.5, 17.0], ["M9", 462.5, 21.0], ["M9", 462.5, 25.0], ["M9", 462.5, 29.0], ["M9", 462.5, 33.0], ["M9", 462.5, 67.0], ["M9", 462.5, 71.0], ["M9", 462.5, 75.0], ["M9", 462.5, 79.0], ["M9", 462.5, 83.0], ["M9", 462.5, 117.0], ["M9", 462.5, 121.0], ["M9", 462.5, 125.0], ["M9", 462.5, 129.0], ["M9", 462.5, 133.0], ["M9", 462.5, 167.0], ["M9", 462.5, 171.0], ["M9", 462.5, 175.0], ["M9", 462.5, 179.0], ["M9", 462.5, 183.0], ["M9", 462.5, 217.0], ["M9", 462.5, 221.0], ["M9", 462.5, 225.0], ["M9", 462.5, 229.0], ["M9", 462.5, 233.0], ["M9", 462.5, 267.0], ["M9", 462.5, 271.0], ["M9", 462.5, 275.0], ["M9", 462.5, 279.0], ["M9", 462.5, 283.0], ["M9", 462.5, 317.0], ["M9", 462.5, 321.0], ["M9", 462.5, 325.0], ["M9", 462.5, 329.0], ["M9", 462.5, 333.0], ["M9", 462.5, 367.0], ["M9", 462.5, 371.0], ["M9", 462.5, 375.0], ["M9", 462.5, 379.0], ["M9", 462.5, 383.0],
  ["M9", 512.5, 17.0], ["M9", 512.5, 21.0], ["M9", 512.5, 25.0], ["M9", 512.5, 29.0], ["M9", 512.5, 33.0], ["M9", 512.5, 67.0], ["M9", 512.5, 71.0], ["M9", 512.5, 75.0], ["M9", 512.5, 79.0], ["M9", 512.5, 83.0], ["M9", 512.5, 117.0], ["M9", 512.5, 121.0], ["M9", 512.5, 125.0], ["M9", 512.5, 129.0], ["M9", 512.5, 133.0], ["M9", 512.5, 167.0], ["M9", 512.5, 171.0], ["M9", 512.5, 175.0], ["M9", 512.5, 179.0], ["M9", 512.5, 183.0], ["M9", 512.5, 217.0], ["M9", 512.5, 221.0], ["M9", 512.5, 225.0], ["M9", 512.5, 229.0], ["M9", 512.5, 233.0], ["M9", 512.5, 267.0], ["M9", 512.5, 271.0], ["M9", 512.5, 275.0], ["M9", 512.5, 279.0], ["M9", 512.5, 283.0], ["M9", 512.5, 317.0], ["M9", 512.5, 321.0], ["M9", 512.5, 325.0], ["M9", 512.5, 329.0], ["M9", 512.5, 333.0], ["M9", 512.5, 367.0], ["M9", 512.5, 371.0], ["M9", 512.5, 375.0], ["M9", 512.5, 379.0], ["M9", 512.5, 383.0],
  ["M9", 562.5, 17.0], ["M9", 562.5, 21.0], ["M9", 562.5, 25.0], ["M9", 562.5, 29.0], ["M9", 562.5, 33.0], ["M9", 562.5, 67.0], ["M9", 562.5, 71.0], ["M9", 562.5, 75.0], ["M9", 562.5, 79.0], ["M9", 562.5, 83.0], ["M9", 562.5, 117.0], ["M9", 562.5, 121.0], ["M9", 562.5, 125.0], ["M9", 562.5, 129.0], ["M9", 562.5, 133.0], ["M9", 562.5, 167.0], ["M9", 562.5, 171.0], ["M9", 562.5, 175.0], ["M9", 562.5, 179.0], ["M9", 562.5, 183.0], ["M9", 562.5, 217.0], ["M9", 562.5, 221.0], ["M9", 562.5, 225.0], ["M9", 562.5, 229.0], ["M9", 562.5, 233.0], ["M9", 562.5, 267.0], ["M9", 562.5, 271.0], ["M9", 562.5, 275.0], ["M9", 562.5, 279.0], ["M9", 562.5, 283.0], ["M9", 562.5, 317.0], ["M9", 562.5, 321.0], ["M9", 562.5, 325.0], ["M9", 562.5, 329.0], ["M9", 562.5, 333.0], ["M9", 562.5, 367.0], ["M9", 562.5, 371.0], ["M9", 562.5, 375.0], ["M9", 562.5, 379.0], ["M9", 562.5, 383.0],
  ["M9", 612.5, 17.0], ["M9", 612.5, 21.0], ["M9", 612.5, 25.0], ["M9", 612.5, 29.0], ["M9", 612.5, 33.0], ["M9", 612.5, 67.0], ["M9", 612.5, 71.0], ["M9", 612.5, 75.0], ["M9", 612.5, 79.0], ["M9", 612.5, 83.0], ["M9", 612.5, 117.0], ["M9", 612.5, 121.0], ["M9", 612.5, 125.0], ["M9", 612.5, 129.0], ["M9", 612.5, 133.0], ["M9", 612.5, 167.0], ["M9", 612.5, 171.0], ["M9", 612.5, 175.0], ["M9", 612.5, 179.0], ["M9", 612.5, 183.0], ["M9", 612.5, 217.0], ["M9", 612.5, 221.0], ["M9", 612.5, 225.0], ["M9", 612.5, 229.0], ["M9", 612.5, 233.0], ["M9", 612.5, 267.0], ["M9", 612.5, 271.0], ["M9", 612.5, 275.0], ["M9", 612.5, 279.0], ["M9", 612.5, 283.0], ["M9", 612.5, 317.0], ["M9", 612.5, 321.0], ["M9", 612.5, 325.0], ["M9", 612.5, 329.0], ["M9", 612.5, 333.0], ["M9", 612.5, 367.0], ["M9", 612.5, 371.0], ["M9", 612.5, 375.0], ["M9", 612.5, 379.0], ["M9", 612.5, 383.0],
]
