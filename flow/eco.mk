# Metal-only ECO of a released layout at either level. Included by the top Makefile after
# flow/flow.mk and flow/top.mk, and ahead of the hand-off, testbench and check includes, which
# read the release's sources and layouts from here.
#
#   make bank-metal-eco ECO_PATCH=change.eco [ECO_BASE=...odb] [ECO_OUT=folder] [ECO_RTL="files"]

ECO_CPUS ?= 3-6
ECO_THREADS ?= 4

.PHONY: bank-metal-eco top-metal-eco eco-sources eco-synth eco-bank-views release-layouts eco-timing eco-patch-check eco-base-check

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

# RELEASE 1.3
# The base layouts are release 1.2's, which the flow builds from the frozen RTL. The revision's
# RTL and bench changes are patches to a copy of the sources, and its netlist changes are patches
# that the stage above maps onto each level's spare cells. The bank's patch is applied once, and
# the top's stream, sign-off, views and checks read the changed bank.
ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_SOURCE_PATCHES := eco/rtl.patch
ECO_BANK_RTL = $(addprefix $(ECO_SOURCES)/,$(ACL_BANK_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
RELEASE_BANK := $(ECO)/acl_bank
RELEASE_TOP := $(ECO)/bodrog_acl

$(ECO)/sources.sum: $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(ECO_SOURCE_PATCHES) FORCE
	$(call content_sum,$(filter-out FORCE,$^))

# The layouts and the synthesis of the changed RTL depend on the RTL alone, not on the bench.
$(ECO)/rtl.sum: $(wildcard rtl/*.sv) eco/rtl.patch FORCE
	$(call content_sum,$(filter-out FORCE,$^))

$(ECO_SOURCES)/patched: $(ECO)/sources.sum
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_SOURCE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCES) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(addprefix $(ECO_SOURCES)/,$(sort $(TOP_RTL) $(ACL_BANK_RTL)) $(SIM_MODELS) tb/acl_tb.sv model/acl_model.sv): \
  $(ECO_SOURCES)/patched

eco-sources: $(ECO_SOURCES)/patched

# The committed netlist patches against those that their generator writes from the base layouts.
$(ECO)/patches/acl_bank.eco: eco/write_patches.py eco/layout_nets.py $(ACL_BANK_FINAL)/acl_bank.def $(TOP_FINAL)/bodrog_acl.def
	@mkdir -p $(@D)
	python3 eco/write_patches.py $(ACL_BANK_FINAL)/acl_bank.def $(TOP_FINAL)/bodrog_acl.def $(@D)

$(ECO)/patches/bodrog_acl.eco: $(ECO)/patches/acl_bank.eco

# The base layouts that the flow rebuilds against release 1.2's final DEF files (b37 and t29).
eco-base-check: $(ACL_BANK_FINAL)/acl_bank.def $(TOP_FINAL)/bodrog_acl.def
	sha256sum --check eco/base.sha256

eco-patch-check: $(ECO)/patches/acl_bank.eco $(ECO)/patches/bodrog_acl.eco
	diff -u eco/acl_bank.eco $(ECO)/patches/acl_bank.eco
	diff -u eco/bodrog_acl.eco $(ECO)/patches/bodrog_acl.eco
	@echo "PASS: the committed patches are those that eco/write_patches.py writes from the base layouts"

# The changed RTL synthesized as the flow synthesizes each level, for the equivalence of the
# sign-off's final netlist.
$(ECO)/synth/acl_bank/acl_bank.v: $(ECO)/rtl.sum tools/synth.tcl $(ACL_BANK_SDC) | $(ECO_SOURCES)/patched
	@mkdir -p $(@D)
	SYNTH_TOP=acl_bank SYNTH_KEEP="acl_bank_pair acl_bank_merge" SYNTH_SOURCES="$(ECO_BANK_RTL)" \
	  SYNTH_SDC=constraints/acl_bank_flow.sdc SYNTH_OUT=$(@D) taskset -c $(ECO_CPUS) env $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

$(ECO)/synth/bodrog_acl/bodrog_acl.v: $(ECO)/rtl.sum tools/synth_top.tcl $(TOP_SDC) constraints/bodrog_acl_flow.sdc \
  $(T)/platform.stamp | $(ECO_SOURCES)/patched
	@mkdir -p $(@D)
	SYNTH_TOP=bodrog_acl SYNTH_SOURCES="$(ECO_TOP_RTL)" SYNTH_SDC=constraints/bodrog_acl_flow.sdc \
	  SYNTH_MACRO_LIBS=$(TOP_PLATFORM)/lib/NLDM/acl_bank.lib SYNTH_BLACKBOXES=acl_bank SYNTH_OUT=$(@D) \
	  taskset -c $(ECO_CPUS) env $(subst synth.tcl,synth_top.tcl,$(SYNTHESIZE)) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

eco-synth: $(ECO)/synth/acl_bank/acl_bank.v $(ECO)/synth/bodrog_acl/bodrog_acl.v

# Bank: the patch on the released bank, then its views from the changed layout, as the bank's own
# view stage writes them.
$(ECO)/acl_bank.sum: eco/acl_bank.eco $(addprefix $(ACL_BANK_FINAL)/acl_bank,.odb .def) $(ECO)/rtl.sum \
  flow/eco_patch.tcl $(FLOW_COMMON) scripts/check_eco_base.py scripts/check_eco_nets.py $(EQUIVALENCE_JOB) FORCE
	$(call content_sum,$(filter-out FORCE,$^))

$(RELEASE_BANK)/acl_bank.odb: $(ECO)/acl_bank.sum | $(ECO_SOURCES)/patched
	$(MAKE) --no-print-directory bank-metal-eco ECO_PATCH=eco/acl_bank.eco ECO_BASE=$(ACL_BANK_FINAL)/acl_bank.odb \
	  ECO_OUT=$(RELEASE_BANK) ECO_RTL="$(ECO_BANK_RTL)"

$(addprefix $(RELEASE_BANK)/acl_bank,.def .v .spef .gds): $(RELEASE_BANK)/acl_bank.odb

$(RELEASE_BANK)/acl_bank_%.lib: $(RELEASE_BANK)/acl_bank.odb flow/views.tcl constraints/acl_bank_views.sdc
	@mkdir -p $(RELEASE_BANK)/views
	VIEW_CORNER=$* VIEW_FINAL=$(RELEASE_BANK) FLOW_BUILD=$(RELEASE_BANK)/views FLOW_SETTINGS=$(ACL_BANK_SETTINGS) \
	  taskset -c $(ECO_CPUS) env $(RUN_STAGE) flow/views.tcl > $(RELEASE_BANK)/views/view_$*.log 2>&1 \
	  || (tail -30 $(RELEASE_BANK)/views/view_$*.log; exit 1)
	@grep -E "^View" $(RELEASE_BANK)/views/view_$*.log

# The slow session writes the router's abstract beside its log.
$(RELEASE_BANK)/acl_bank.lef: $(RELEASE_BANK)/acl_bank_slow.lib flow/acl_bank/abstract.tcl $(ACL_BANK_SETTINGS)
	tclsh flow/acl_bank/abstract.tcl $(RELEASE_BANK)/views/12_abstract.lef $@ $(ACL_BANK_SETTINGS)

eco-bank-views: $(foreach corner,$(VIEW_CORNERS),$(RELEASE_BANK)/acl_bank_$(corner).lib) $(RELEASE_BANK)/acl_bank.lef

# Top: the patch on the released top, read with the changed bank's views from a platform copy of
# its own, and streamed with the changed bank.
RELEASE_PLATFORM := $(ECO)/platform

$(ECO)/platform.sum: $(RELEASE_BANK)/acl_bank.lef $(RELEASE_BANK)/acl_bank_slow.lib $(RELEASE_BANK)/acl_bank_fast.lib FORCE
	$(call content_sum,$(filter-out FORCE,$^))

$(ECO)/platform.stamp: $(ECO)/platform.sum
	$(call top_platform,$(RELEASE_PLATFORM),$(RELEASE_BANK)/acl_bank.lef,$(RELEASE_BANK)/acl_bank_slow.lib,$(RELEASE_BANK)/acl_bank_fast.lib)

$(ECO)/bodrog_acl.sum: eco/bodrog_acl.eco $(addprefix $(TOP_FINAL)/bodrog_acl,.odb .def) $(ECO)/rtl.sum \
  $(ECO)/platform.sum $(RELEASE_BANK)/acl_bank.gds flow/eco_patch.tcl $(TOP_COMMON) scripts/check_eco_base.py \
  scripts/check_eco_nets.py $(EQUIVALENCE_TOP_JOB) FORCE
	$(call content_sum,$(filter-out FORCE,$^))

$(RELEASE_TOP)/bodrog_acl.odb: $(ECO)/bodrog_acl.sum $(ECO)/platform.stamp | $(ECO_SOURCES)/patched
	$(MAKE) --no-print-directory top-metal-eco ECO_PATCH=eco/bodrog_acl.eco ECO_BASE=$(TOP_FINAL)/bodrog_acl.odb \
	  ECO_OUT=$(RELEASE_TOP) ECO_RTL="$(ECO_TOP_RTL)" ECO_PLATFORM=$(RELEASE_PLATFORM) ECO_PLATFORM_STAMP=$(ECO)/platform.stamp ECO_BANK_GDS=$(RELEASE_BANK)/acl_bank.gds

$(addprefix $(RELEASE_TOP)/bodrog_acl,.def .v .spef .gds): $(RELEASE_TOP)/bodrog_acl.odb

release-layouts: $(addprefix $(RELEASE_BANK)/acl_bank,.gds .lef) $(RELEASE_TOP)/bodrog_acl.gds eco-synth

# CHANGED PATHS
# Each gate of a patch timed through the changed layout in each mode, setup at SS and hold at FF,
# one session for each mode and corner.
ECO_TIMING_SESSIONS = $(foreach level,acl_bank bodrog_acl,$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(ECO)/timing/$(level)_$(mode)_$(corner).txt)))
ECO_SETUP_PS ?= 20
ECO_HOLD_PS ?= 5

$(ECO)/%: private THREADS = $(ECO_THREADS)
$(ECO)/timing/bodrog_acl_%.txt: private PLATFORM_DIR = $(abspath $(RELEASE_PLATFORM))

$(ECO)/timing/acl_bank_%.txt: $(RELEASE_BANK)/acl_bank.odb flow/eco_timing.tcl FORCE
	@mkdir -p $(@D)
	ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) ECO_OUT=$(RELEASE_BANK) ECO_REPORT=$@ \
	  FLOW_BUILD=$(RELEASE_BANK) FLOW_SETTINGS=$(ACL_BANK_SETTINGS) taskset -c $(ECO_CPUS) \
	  env $(RUN_STAGE) flow/eco_timing.tcl > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); rm -f $@; exit 1)

$(ECO)/timing/bodrog_acl_%.txt: $(RELEASE_TOP)/bodrog_acl.odb flow/eco_timing.tcl FORCE
	@mkdir -p $(@D)
	ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) ECO_OUT=$(RELEASE_TOP) ECO_REPORT=$@ \
	  FLOW_BUILD=$(RELEASE_TOP) FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_TOOL_SETTINGS=$(TOP_TOOL_SETTINGS) \
	  taskset -c $(ECO_CPUS) env $(RUN_STAGE) flow/eco_timing.tcl > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); rm -f $@; exit 1)

eco-timing: $(ECO_TIMING_SESSIONS) scripts/eco_paths.py
	python3 scripts/eco_paths.py --setup-ps $(ECO_SETUP_PS) --hold-ps $(ECO_HOLD_PS) $(ECO_TIMING_SESSIONS)
