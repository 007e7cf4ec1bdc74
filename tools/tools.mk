# Commands of the synthesis, place-and-route, equivalence and picture tools, for flow/flow.mk.

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# SYNTHESIS
# SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC and SYNTH_OUT come from the caller's environment.
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) gatesyn $(TOOLS_DIR)synth.tcl
# Prints the line of a synthesis log that gives the netlist's size and its estimated timing.
SYNTH_SUMMARY = grep -E "FLOW-040"

# Reference for the equivalence check: $(call EQUIVALENCE_REFERENCE,top,output,sources[,black boxes])
EQUIVALENCE_LIBRARIES = $(sort $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQUIVALENCE_REFERENCE = gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) \
  --remove-port scan_out $(addprefix --blackbox ,$(4)) -o $(2) $(3)
# The same with every port kept, for a netlist that still has its scan outputs (a synthesized one).
EQUIVALENCE_FULL_REFERENCE = gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) \
  $(addprefix --blackbox ,$(4)) -o $(2) $(3)

# PLACE AND ROUTE
# A stage is one Tcl script of OpenROAD commands; the caller's environment names the level.
# Each stage also reads the tool's own options by name (layout_options.tcl).
RUN_STAGE = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_TOOL_OPTIONS=$(abspath $(TOOLS_DIR)layout_options.tcl) laypnr -exit
# Tool settings of the top's stages, sourced as each stage loads its design.
TOP_TOOL_SETTINGS = $(TOOLS_DIR)layout_top.tcl

# PICTURES
DRAW_LAYOUT = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit

# EQUIVALENCE
# Run in the job's own folder, with the inputs one folder below it.
CHECK_EQUIVALENCE = eqcheck --config
# The log that the check writes in its job folder, whose last line gives the verdict.
EQUIVALENCE_LOG = eqcheck.log
EQUIVALENCE_JOB = $(TOOLS_DIR)eqcheck.yaml
# The top has two clocks and the banks as boxes.
EQUIVALENCE_TOP_JOB = $(TOOLS_DIR)eqcheck_top.yaml

# SIMULATION
# Four-state run of a bench: $(call FOUR_STATE_RUN,top,sources,plusargs). Registers start unknown.
FOUR_STATE_RUN = poppy sim --top $(1) $(2) $(3) --seed 1
