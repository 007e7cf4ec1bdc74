# The trial of turned SRAMs is no level of the design, so it has no limits of the specification.
# Only its routing and DRC checks are run (make sram-trial-signoff).
kind = "block"
kit = "asap7"
cells = 6000
design = "designs/sram_trial.json"

# A variant's build folder comes with -D trial=FOLDER.
[vars]
trial = "build/sram_trial"

[files]
synth = "$trial/synth/sram_trial.v"
def = "$trial/gds/sram_trial.def"
gds = "$trial/gds/sram_trial.gds"

[[mode]]
name = "func"
sdc = ["flow/sram_trial/sram_trial.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# The trial's M6 straps stand for the top's.
[routing]
top_layer = "M5"
top_supply_layer = "M6"
