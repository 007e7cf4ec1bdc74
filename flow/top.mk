# Top flow from RTL through global placement, with its reports. Included by the top Makefile after
# tools/tools.mk. The banks enter as black boxes on the bank's abstract and slow timing view.

TOP_BUILD ?= build/bodrog_acl
TOP_SETTINGS = flow/top/settings.tcl
TOP_SIGNOFF ?= signoff/bodrog_acl.toml
TOP_THREADS ?= 4
TOP_CPUS ?= 0-3
BANK_LEF ?= build/acl_bank/final/acl_bank.lef
BANK_LIB ?= build/acl_bank/final/acl_bank_slow.lib
BANK_FAST_LIB ?= build/acl_bank/final/acl_bank_fast.lib
TOP_RTL ?= $(addprefix rtl/,acl_pkg.sv acl_sync.sv acl_reset_sync.sv acl_clock_gate.sv acl_ecc_enc.sv \
  acl_ingress.sv acl_xbar.sv acl_fold.sv acl_combiner.sv acl_regs.sv acl_apb_bridge.sv bodrog_acl.sv)
TOP_SDC = constraints/bodrog_acl_clocks.sdc constraints/bodrog_acl_ports.sdc constraints/bodrog_acl_banks.sdc
T := $(TOP_BUILD)
TOP_PLATFORM := $(T)/platform

# Every step of the top runs on its own platform copy, with its thread count, on pinned cores.
# Private, so the bank views that the top needs are still built on the stock platform and at
# the bank's own thread count.
$(T)/%: private PLATFORM_DIR = $(abspath $(TOP_PLATFORM))
$(T)/%: private THREADS = $(TOP_THREADS)
TOP_ENV = FLOW_BUILD=$(T) FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_NETLIST=$(T)/synth/bodrog_acl.v \
  FLOW_TOOL_SETTINGS=$(TOP_TOOL_SETTINGS)
TOP_STAGE = $(TOP_ENV) taskset -c $(TOP_CPUS) env $(RUN_STAGE)
TOP_COMMON = flow/common.tcl flow/spare_sites.py $(TOP_SETTINGS) $(TOP_SDC) constraints/bodrog_acl_flow.sdc $(TOP_TOOL_SETTINGS) \
  flow/top/pin_plan.txt

.PHONY: top-synth top-floorplan top-place top-report top-image top-groute top-cts top-route top-eco top-final top-gds top-picture top-early \
  top-hold-report top-clock-report

# RUN-TIME PLATFORM
# The ASAP7 platform with the bank's abstract and slow view beside its macros, so that the stage
# scripts read the bank like any other macro, with its fast view beside for the hold repair. All
# are the bank's hand-off views as they are.
$(T)/platform.sum: $(BANK_LEF) $(BANK_LIB) $(BANK_FAST_LIB) FORCE
	$(call content_sum,$(filter-out FORCE,$^))

# $(call top_platform,folder,abstract,slow view,fast view)
define top_platform
	rm -rf $(1)
	mkdir -p $(1)/lef $(1)/lib/NLDM
	for entry in $(FLOW_HOME)/platforms/asap7/*; do \
	  case $${entry##*/} in lef|lib) ;; *) ln -s $$entry $(1)/ ;; esac; \
	done
	ln -s $(FLOW_HOME)/platforms/asap7/lef/* $(1)/lef/
	ln -s $(FLOW_HOME)/platforms/asap7/lib/NLDM/* $(1)/lib/NLDM/
	cp $(2) $(1)/lef/acl_bank.lef
	cp $(3) $(1)/lib/NLDM/acl_bank.lib
	cp $(4) $(1)/lib/NLDM/acl_bank_fast.lib
	touch $@
endef

$(T)/platform.stamp: $(T)/platform.sum
	$(call top_platform,$(TOP_PLATFORM),$(BANK_LEF),$(BANK_LIB),$(BANK_FAST_LIB))

# SYNTHESIS
$(T)/synth.sum: $(TOP_RTL) tools/synth_top.tcl $(TOP_SDC) constraints/bodrog_acl_flow.sdc $(T)/platform.sum FORCE
	$(call content_sum,$(filter-out FORCE,$^))

$(T)/synth/bodrog_acl.v: $(T)/synth.sum $(T)/platform.stamp
	@mkdir -p $(@D)
	SYNTH_TOP=bodrog_acl SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=constraints/bodrog_acl_flow.sdc \
	  SYNTH_MACRO_LIBS=$(TOP_PLATFORM)/lib/NLDM/acl_bank.lib SYNTH_BLACKBOXES=acl_bank SYNTH_OUT=$(T)/synth \
	  taskset -c $(TOP_CPUS) env $(subst synth.tcl,synth_top.tcl,$(SYNTHESIZE)) > $(T)/synth/synth.log 2>&1 \
	  || (tail -20 $(T)/synth/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(T)/synth/synth.log

# LAYOUT STAGES
# As in the bank's flow, a stage reruns only when the content of its inputs changes.
# $(call top_stage,name,script,input)
define top_stage
$(T)/$(1).sum: $(3) $(2) $(TOP_COMMON) FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^))

$(T)/$(1).odb: $(T)/$(1).sum
	$$(TOP_STAGE) $(2) > $(T)/$(1).log 2>&1 || (tail -30 $(T)/$(1).log; exit 1)
endef

$(eval $(call top_stage,1_floorplan,flow/top/floorplan.tcl,$(T)/synth/bodrog_acl.v))
$(eval $(call top_stage,2_pdn,flow/top/pdn.tcl,$(T)/1_floorplan.odb))

# The scan swap rebuilds every flop outside its group, so the cells join their regions after it.
$(T)/3_scan.sum: $(T)/2_pdn.odb flow/scan_swap.tcl flow/top/regions.tcl $(TOP_COMMON) FORCE
	$(call content_sum,$(filter-out FORCE,$^))

$(T)/3_scan.odb: $(T)/3_scan.sum
	$(TOP_STAGE) flow/scan_swap.tcl > $(T)/3_scan.log 2>&1 || (tail -30 $(T)/3_scan.log; exit 1)
	$(TOP_STAGE) flow/top/regions.tcl > $(T)/3_regions.log 2>&1 || (tail -30 $(T)/3_regions.log; exit 1)

$(eval $(call top_stage,4_gplace,flow/global_place.tcl,$(T)/3_scan.odb))
$(eval $(call top_stage,5_stitch,flow/scan_stitch.tcl,$(T)/4_gplace.odb))
$(eval $(call top_stage,6_place,flow/place.tcl,$(T)/5_stitch.odb))
$(eval $(call top_stage,7_groute,flow/global_route.tcl,$(T)/6_place.odb))
$(eval $(call top_stage,8_cts,flow/cts.tcl,$(T)/6_place.odb))
$(eval $(call top_stage,9_groute,flow/route_global.tcl,$(T)/8_cts.odb))
$(eval $(call top_stage,10_route,flow/route_detail.tcl,$(T)/9_groute.odb))
$(eval $(call top_stage,10_eco,flow/eco_clock.tcl,$(T)/10_route.odb))
$(eval $(call top_stage,10_hold,flow/eco_hold.tcl,$(T)/10_eco.odb))
$(eval $(call top_stage,11_final,flow/finish.tcl,$(T)/10_hold.odb))

# LAYOUT STREAM
# The top streamed with the platform's layer map and the eight banks merged from the bank's own
# stream, which brings its cells along. The technology file names the LEF files relative to the
# DEF's folder, so it is written there. The banks' SRAMs have no layout and stay empty.
TOP_FINAL = $(T)/final
BANK_GDS ?= build/acl_bank/final/acl_bank.gds
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_PLATFORM)/lef/acl_bank.lef
TOP_CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(BANK_GDS))

$(TOP_FINAL)/bodrog_acl.gds: $(T)/11_final.odb $(BANK_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_FINAL)/klayout.lyt --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(TOP_FINAL) \
	  > $(T)/12_gds.log 2>&1
	cd $(TOP_FINAL) && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) klayout -zz \
	  -rd design_name=bodrog_acl -rd in_def=bodrog_acl.def -rd in_files="$(TOP_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=bodrog_acl.gds -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(abspath $(T))/12_gds.log 2>&1 || (tail -20 $(T)/12_gds.log; exit 1)

# REPORTS
# Slow-corner timing of the placed top in each mode, and its chains traced port to port.
$(T)/6_place_%.rpt: $(T)/6_place.odb flow/top/report_timing.tcl
	REPORT_MODE=$* $(TOP_STAGE) flow/top/report_timing.tcl > $(T)/6_report_$*.log 2>&1 \
	  || (tail -30 $(T)/6_report_$*.log; exit 1)
	@grep -E "^Placed" $(T)/6_report_$*.log

$(T)/6_place_chains.rpt: $(T)/6_place.odb flow/top/report_chains.tcl
	$(TOP_STAGE) flow/top/report_chains.tcl > $(T)/6_report_chains.log 2>&1 \
	  || (tail -30 $(T)/6_report_chains.log; exit 1)
	@cat $@

# Hold buffers of the final layout by path class.
$(T)/final/hold_classes.txt: $(T)/11_final.odb flow/top/report_hold.tcl
	HOLD_REPORT=$@ $(TOP_STAGE) flow/top/report_hold.tcl > $(T)/11_hold_classes.log 2>&1 \
	  || (tail -30 $(T)/11_hold_classes.log; exit 1)
	@cat $@

top-hold-report: $(T)/final/hold_classes.txt

# Clock latency of the tree stage and of the final layout, as the layout sees them.
$(T)/8_cts_clock.txt: $(T)/8_cts.odb flow/top/report_clock.tcl
	CLOCK_REPORT_STAGE=8_cts CLOCK_REPORT=$@ $(TOP_STAGE) flow/top/report_clock.tcl > $(T)/8_clock_report.log 2>&1 \
	  || (tail -30 $(T)/8_clock_report.log; exit 1)
	@cat $@

$(T)/final/clock_report.txt: $(T)/11_final.odb flow/top/report_clock.tcl
	CLOCK_REPORT_STAGE=11_final CLOCK_REPORT=$@ $(TOP_STAGE) flow/top/report_clock.tcl > $(T)/11_clock_report.log 2>&1 \
	  || (tail -30 $(T)/11_clock_report.log; exit 1)
	@cat $@

top-clock-report: $(T)/8_cts_clock.txt $(T)/final/clock_report.txt

$(T)/6_place.png: $(T)/6_place.odb flow/image.tcl
	IMAGE_DEF=$(T)/6_place.def IMAGE_FILE=$@ FLOW_SETTINGS=$(TOP_SETTINGS) \
	  $(DRAW_LAYOUT) flow/image.tcl > $(T)/6_image.log 2>&1 || (tail -20 $(T)/6_image.log; exit 1)

# IR estimate on the placed tree, before routing, fed at the bumps' points.
$(T)/ir_sources/VDD.csv: scripts/bump_sources.py $(TOP_SETTINGS)
	@mkdir -p $(@D)
	for net in VDD VSS; do \
	  python3 scripts/bump_sources.py --die $(TOP_DIE) --settings $(TOP_SETTINGS) --vsrc $$net $(@D)/$$net.csv || exit 1; \
	done

$(T)/8_cts_ir.txt: $(T)/8_cts.odb $(T)/ir_sources/VDD.csv flow/report_ir.tcl
	IR_STAGE=8_cts IR_REPORT=$@ IR_SOURCES=$(T)/ir_sources $(TOP_STAGE) flow/report_ir.tcl > $(T)/8_cts_ir.log 2>&1 \
	  || (tail -30 $(T)/8_cts_ir.log; exit 1)
	@cat $@

# TARGETS
top-ir: $(T)/8_cts_ir.txt
top-synth: $(T)/synth/bodrog_acl.v
top-floorplan: $(T)/2_pdn.odb
top-place: $(T)/6_place.odb
top-report: $(T)/6_place_func.rpt $(T)/6_place_shift.rpt $(T)/6_place_chains.rpt
top-image: $(T)/6_place.png

top-cts: $(T)/8_cts.odb
	@grep -E "^Clock tree|^Register clock|^Macro clock" $(T)/8_cts.log

top-route: $(T)/10_route.odb
	@grep -E "^Global route" $(T)/9_groute.log

top-eco: $(T)/10_eco.odb
	@grep -E "^Clock ECO|^Before|^After" $(T)/10_eco.log

top-final: $(T)/11_final.odb
	@grep -E "^Extracted" $(T)/11_final.log

top-gds: $(TOP_FINAL)/bodrog_acl.gds

$(T)/11_final.png: $(T)/11_final.odb flow/image.tcl
	IMAGE_DEF=$(TOP_FINAL)/bodrog_acl.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.8 FLOW_SETTINGS=$(TOP_SETTINGS) \
	  $(DRAW_LAYOUT) flow/image.tcl > $(T)/11_image.log 2>&1 || (tail -20 $(T)/11_image.log; exit 1)

top-picture: $(T)/6_place.png $(T)/11_final.png

top-groute: $(T)/7_groute.odb
	@grep -E -A8 "^Layer +Resource" $(T)/7_groute.log
	@grep -E "^Global route" $(T)/7_groute.log

# The early run times every corner, so it needs the bank's typical and fast views as well.
top-early: $(T)/6_place.odb $(foreach corner,$(VIEW_CORNERS),$(ACL_BANK_FINAL)/acl_bank_$(corner).lib)
	signoff run $(TOP_SIGNOFF) --early $(T)/6_place.def
