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
