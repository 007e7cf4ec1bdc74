# Metal-only ECO of a released layout at either level. Included by the top Makefile after
# flow/flow.mk and flow/top.mk, and ahead of the hand-off, testbench and check includes, which
# read the release's layouts from here.
#
#   make bank-metal-eco ECO_PATCH=change.eco [ECO_BASE=...odb] [ECO_OUT=folder] [ECO_RTL="files"]

ECO_CPUS ?= 3-6
ECO_THREADS ?= 4

.PHONY: bank-metal-eco top-metal-eco

# The stage runs on a copy of the base layout, since the level's flow may rewrite its final folder.
# It is followed by the layout stream, the checks of the base layers and of the changed nets, and
# the equivalence of the ECO netlist, less its scan outputs, with the changed RTL, scan held off.
# $(call metal_eco,design,settings,tool settings,LEF files,cell layouts,black boxes,job)
define metal_eco
@test -n "$(ECO_PATCH)" || (echo "ECO_PATCH names no patch file"; exit 1)
@test -f "$(ECO_BASE:.odb=.def)" || (echo "$(ECO_BASE:.odb=.def): the base layout's DEF is missing"; exit 1)
rm -rf $(ECO_OUT) && mkdir -p $(ECO_OUT)
cp $(ECO_PATCH) $(ECO_OUT)/patch.eco
cp $(ECO_BASE) $(ECO_OUT)/base.odb
cp $(ECO_BASE:.odb=.def) $(ECO_OUT)/base.def
FLOW_BUILD=$(ECO_OUT) FLOW_SETTINGS=$(2) $(if $(3),FLOW_TOOL_SETTINGS=$(3)) ECO_PATCH=$(ECO_OUT)/patch.eco \
  ECO_BASE=$(ECO_OUT)/base.odb ECO_OUT=$(ECO_OUT) taskset -c $(ECO_CPUS) env $(RUN_STAGE) flow/eco_patch.tcl \
  > $(ECO_OUT)/eco.log 2>&1 || (grep -E "^ECO:|Error" $(ECO_OUT)/eco.log || tail -20 $(ECO_OUT)/eco.log; exit 1)
@grep -E "^ECO|^Base" $(ECO_OUT)/eco.log
@cat $(ECO_OUT)/$(1)_map.txt
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --output $(ECO_OUT)/klayout.lyt --lef-files $(abspath $(4)) --reference-dir $(ECO_OUT) > $(ECO_OUT)/gds.log 2>&1
cd $(ECO_OUT) && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen taskset -c $(ECO_CPUS) klayout -zz \
  -rd design_name=$(1) -rd in_def=$(1).def -rd in_files="$(5)" -rd seal_file="" -rd out_file=$(1).gds \
  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(abspath $(ECO_OUT))/gds.log 2>&1 \
  || (tail -20 $(abspath $(ECO_OUT))/gds.log; exit 1)
python3 scripts/check_eco_base.py $(ECO_OUT)/base.def $(ECO_OUT)/$(1).def > $(ECO_OUT)/check_base.rpt \
  || (cat $(ECO_OUT)/check_base.rpt; exit 1)
@tail -1 $(ECO_OUT)/check_base.rpt
python3 scripts/check_eco_nets.py $(ECO_OUT)/base.def $(ECO_OUT)/$(1).def $(ECO_OUT)/patch.eco \
  $(ECO_OUT)/$(1)_map.txt > $(ECO_OUT)/check_nets.rpt || (cat $(ECO_OUT)/check_nets.rpt; exit 1)
@cat $(ECO_OUT)/check_nets.rpt
mkdir -p $(ECO_OUT)/equivalence/in
$(call EQUIVALENCE_REFERENCE,$(1),$(ECO_OUT)/equivalence/in/reference.v,$(ECO_RTL),$(6)) \
  > $(ECO_OUT)/equivalence/reference.log 2>&1 || (tail -20 $(ECO_OUT)/equivalence/reference.log; exit 1)
cp $(ECO_OUT)/$(1)_equivalence.v $(ECO_OUT)/equivalence/in/netlist.v
sed -e 's|TOP|$(1)|' -e 's|LIBRARIES|[$(subst $(space),$(comma)$(space),$(strip $(realpath $(EQUIVALENCE_LIBRARIES))))]|' \
  $(7) > $(ECO_OUT)/equivalence/job.yaml
cd $$(realpath $(ECO_OUT)/equivalence) && $(CHECK_EQUIVALENCE) job.yaml > run.log 2>&1 \
  || (tail -5 $(EQUIVALENCE_LOG); exit 1)
@tail -1 $(ECO_OUT)/equivalence/$(EQUIVALENCE_LOG)
endef

# BANK
bank-metal-eco: ECO_BASE ?= $(ACL_BANK_FINAL)/acl_bank.odb
bank-metal-eco: ECO_OUT ?= $(B)/eco
bank-metal-eco: ECO_RTL ?= $(ACL_BANK_RTL)
bank-metal-eco: private THREADS = $(ECO_THREADS)
bank-metal-eco:
	$(call metal_eco,acl_bank,$(ACL_BANK_SETTINGS),,$(ACL_BANK_LEFS),$(ACL_BANK_CELL_GDS),,$(EQUIVALENCE_JOB))

# TOP
# The top reads the banks as macros from a platform copy (ECO_PLATFORM), and the equivalence check
# compares them at their pins. The banks are merged into its stream from ECO_BANK_GDS.
ECO_PLATFORM ?= $(TOP_PLATFORM)
ECO_PLATFORM_STAMP ?= $(T)/platform.stamp
ECO_BANK_GDS ?= $(BANK_GDS)

top-metal-eco: ECO_BASE ?= $(TOP_FINAL)/bodrog_acl.odb
top-metal-eco: ECO_OUT ?= $(T)/eco
top-metal-eco: ECO_RTL ?= $(TOP_RTL)
top-metal-eco: private THREADS = $(ECO_THREADS)
top-metal-eco: private PLATFORM_DIR = $(abspath $(ECO_PLATFORM))
top-metal-eco: $(ECO_PLATFORM_STAMP)
	$(call metal_eco,bodrog_acl,$(TOP_SETTINGS),$(TOP_TOOL_SETTINGS),$(subst $(TOP_PLATFORM),$(ECO_PLATFORM),$(TOP_LEFS)),$(filter-out $(abspath $(BANK_GDS)),$(TOP_CELL_GDS)) $(abspath $(ECO_BANK_GDS)),acl_bank,$(EQUIVALENCE_TOP_JOB))

# RELEASE LAYOUTS
# Release 1.4's layouts are the flows' final ones. The hand-off views and the project checks read
# them from here.
RELEASE_BANK := $(ACL_BANK_FINAL)
RELEASE_TOP := $(TOP_FINAL)

# RELEASE 1.4 TRIAL
# A patch at each level that changes no function, an inverter pair in front of one load of a
# register and a flop that drives nothing, written by query from the final DEF files. Each is
# applied to a copy of its level's final layout and judged against the RTL in rtl/.
#
#   make eco-patch-check    the committed patches against those written from the final layouts
#   make eco-trial          the stage with each committed patch, both levels
#   make eco-timing         each patch gate timed on the trial layouts, both modes
ECO := build/eco
TRIAL_BANK := $(ECO)/acl_bank_trial
TRIAL_TOP := $(ECO)/bodrog_acl_trial
TRIAL_PLATFORM := $(ECO)/trial_platform
TRIAL_BANK_VIEWS := $(addprefix $(ACL_BANK_FINAL)/acl_bank,.lef _slow.lib _fast.lib)
TRIAL_BANK_GDS := $(ACL_BANK_FINAL)/acl_bank.gds

.PHONY: eco-patch-check eco-trial eco-trial-bank eco-trial-top eco-timing

# The final layouts and the bank's views are summed as files, never named as prerequisites: their
# rules lead back to the level flows, which this section must not start.
TRIAL_BANK_LAYOUT := $(addprefix $(ACL_BANK_FINAL)/acl_bank,.odb .def)
TRIAL_TOP_LAYOUT := $(addprefix $(TOP_FINAL)/bodrog_acl,.odb .def)

$(ECO)/acl_bank_layout.sum: FORCE
	$(call content_sum,$(TRIAL_BANK_LAYOUT))

$(ECO)/bodrog_acl_layout.sum: FORCE
	$(call content_sum,$(TRIAL_TOP_LAYOUT))

$(ECO)/patches/acl_bank_trial.eco: eco/write_trial_patches.py eco/layout_nets.py $(ECO)/acl_bank_layout.sum \
  $(ECO)/bodrog_acl_layout.sum
	@mkdir -p $(@D)
	python3 eco/write_trial_patches.py $(ACL_BANK_FINAL)/acl_bank.def $(TOP_FINAL)/bodrog_acl.def $(@D)

$(ECO)/patches/bodrog_acl_trial.eco: $(ECO)/patches/acl_bank_trial.eco

eco-patch-check: $(ECO)/patches/acl_bank_trial.eco $(ECO)/patches/bodrog_acl_trial.eco
	diff -u eco/acl_bank_trial.eco $(ECO)/patches/acl_bank_trial.eco
	diff -u eco/bodrog_acl_trial.eco $(ECO)/patches/bodrog_acl_trial.eco
	@echo "PASS: the committed trial patches are those written from the final layouts"

# BANK
$(ECO)/acl_bank_trial.sum: eco/acl_bank_trial.eco $(ECO)/acl_bank_layout.sum $(ACL_BANK_RTL) \
  flow/eco_patch.tcl $(FLOW_COMMON) scripts/check_eco_base.py scripts/check_eco_nets.py $(EQUIVALENCE_JOB) FORCE
	$(call content_sum,$(filter-out FORCE,$^))

# The stamp is written only when every check has passed, since the stage leaves its layout behind
# when the equivalence check stops it.
$(TRIAL_BANK)/passed: $(ECO)/acl_bank_trial.sum
	$(MAKE) --no-print-directory bank-metal-eco ECO_PATCH=eco/acl_bank_trial.eco ECO_BASE=$(ACL_BANK_FINAL)/acl_bank.odb \
	  ECO_OUT=$(TRIAL_BANK) ECO_RTL="$(ACL_BANK_RTL)"
	touch $@

eco-trial-bank: $(TRIAL_BANK)/passed

# TOP
# The top alone is patched. It reads the unchanged bank's views from a platform copy of its own,
# so that a rebuild of the top's platform cannot pull it away, and merges the bank's own stream.
$(ECO)/trial_platform.sum: FORCE
	$(call content_sum,$(TRIAL_BANK_VIEWS))

$(ECO)/trial_platform.stamp: $(ECO)/trial_platform.sum
	$(call top_platform,$(TRIAL_PLATFORM),$(word 1,$(TRIAL_BANK_VIEWS)),$(word 2,$(TRIAL_BANK_VIEWS)),$(word 3,$(TRIAL_BANK_VIEWS)))

$(ECO)/bodrog_acl_trial.sum: eco/bodrog_acl_trial.eco $(ECO)/bodrog_acl_layout.sum $(TOP_RTL) \
  $(ECO)/trial_platform.sum flow/eco_patch.tcl $(TOP_COMMON) scripts/check_eco_base.py scripts/check_eco_nets.py \
  $(EQUIVALENCE_TOP_JOB) FORCE
	$(call content_sum,$(filter-out FORCE,$^) $(TRIAL_BANK_GDS))

$(TRIAL_TOP)/passed: $(ECO)/bodrog_acl_trial.sum $(ECO)/trial_platform.stamp
	$(MAKE) --no-print-directory top-metal-eco ECO_PATCH=eco/bodrog_acl_trial.eco ECO_BASE=$(TOP_FINAL)/bodrog_acl.odb \
	  ECO_OUT=$(TRIAL_TOP) ECO_RTL="$(TOP_RTL)" ECO_PLATFORM=$(TRIAL_PLATFORM) \
	  ECO_PLATFORM_STAMP=$(ECO)/trial_platform.stamp ECO_BANK_GDS=$(TRIAL_BANK_GDS)
	touch $@

eco-trial-top: $(TRIAL_TOP)/passed

eco-trial: eco-trial-bank eco-trial-top

# CHANGED PATHS
# Each gate of a trial patch timed through the trial layout in each mode, setup at SS and hold
# at FF, one session for each mode and corner.
ECO_TIMING_SESSIONS = $(foreach level,acl_bank bodrog_acl,$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(ECO)/timing/$(level)_trial_$(mode)_$(corner).txt)))
ECO_SETUP_PS ?= 20
ECO_HOLD_PS ?= 5

$(ECO)/timing/%: private THREADS = $(ECO_THREADS)
$(ECO)/timing/bodrog_acl_%.txt: private PLATFORM_DIR = $(abspath $(TRIAL_PLATFORM))

$(ECO)/timing/acl_bank_trial_%.txt: $(TRIAL_BANK)/passed flow/eco_timing.tcl FORCE
	@mkdir -p $(@D)
	ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) ECO_OUT=$(TRIAL_BANK) ECO_REPORT=$@ \
	  FLOW_BUILD=$(TRIAL_BANK) FLOW_SETTINGS=$(ACL_BANK_SETTINGS) taskset -c $(ECO_CPUS) \
	  env $(RUN_STAGE) flow/eco_timing.tcl > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); rm -f $@; exit 1)

$(ECO)/timing/bodrog_acl_trial_%.txt: $(TRIAL_TOP)/passed flow/eco_timing.tcl FORCE
	@mkdir -p $(@D)
	ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) ECO_OUT=$(TRIAL_TOP) ECO_REPORT=$@ \
	  FLOW_BUILD=$(TRIAL_TOP) FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_TOOL_SETTINGS=$(TOP_TOOL_SETTINGS) \
	  taskset -c $(ECO_CPUS) env $(RUN_STAGE) flow/eco_timing.tcl > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); rm -f $@; exit 1)

eco-timing: $(ECO_TIMING_SESSIONS) scripts/eco_paths.py
	python3 scripts/eco_paths.py --setup-ps $(ECO_SETUP_PS) --hold-ps $(ECO_HOLD_PS) $(ECO_TIMING_SESSIONS)
