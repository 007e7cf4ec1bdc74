# Trial of turned SRAMs (flow/sram_trial, runs/sram_trial.rst): the sign-off's routing and DRC
# checks of a trial layout, run by make sram-trial-signoff. The trial is no level of the design
# and has no limits of the specification; its figures judge the ways into turned SRAM pins only.
# A variant's build folder is given with -D trial=FOLDER.
kind = "block"
kit = "asap7"
cells = 6000
design = "designs/sram_trial.json"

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
