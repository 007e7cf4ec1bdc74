# Bank flow from RTL through global placement, with its checks. Included by the top Makefile,
# after tools/tools.mk, with ACL_BANK_RTL set to the bank's sources.

ACL_BANK_BUILD ?= build/acl_bank
ACL_BANK_SETTINGS = flow/acl_bank/settings.tcl
ACL_BANK_SDC = constraints/acl_bank_common.sdc constraints/acl_bank_sram.sdc constraints/acl_bank_flow.sdc
ACL_BANK_SIGNOFF ?= signoff/acl_bank.toml
B := $(ACL_BANK_BUILD)
comma := ,
empty :=
space := $(empty) $(empty)

BANK_CPUS ?= 7-14
STAGE_ENV = FLOW_BUILD=$(B) FLOW_SETTINGS=$(ACL_BANK_SETTINGS) FLOW_NETLIST=$(B)/synth/acl_bank.v
BANK_STAGE = $(STAGE_ENV) taskset -c $(BANK_CPUS) env $(RUN_STAGE)
FLOW_COMMON = flow/common.tcl flow/spare_sites.py $(ACL_BANK_SETTINGS) $(ACL_BANK_SDC) flow/acl_bank/pin_plan.txt

.PHONY: FORCE bank-synth bank-floorplan bank-place bank-report bank-image bank-groute bank-cts bank-route bank-eco bank-final bank-views bank-picture \
        bank-check bank-early bank-equivalence bank-ci

# A stage reruns only when the content of its inputs changes: each .sum file is rewritten only
# when the checksums of the files named after it differ from those it holds.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(B)/synth.sum: $(ACL_BANK_RTL) tools/synth.tcl $(ACL_BANK_SDC) FORCE
	$(call content_sum,$(filter-out FORCE,$^))

$(B)/synth/acl_bank.v: $(B)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=acl_bank SYNTH_KEEP="acl_bank_pair acl_bank_merge" SYNTH_SOURCES="$(ACL_BANK_RTL)" SYNTH_SDC=constraints/acl_bank_flow.sdc \
	  SYNTH_OUT=$(B)/synth $(SYNTHESIZE) > $(B)/synth/synth.log 2>&1 || (tail -20 $(B)/synth/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(B)/synth/synth.log

# LAYOUT STAGES
# $(call bank_stage,name,script,input)
define bank_stage
$(B)/$(1).sum: $(3) $(2) $(FLOW_COMMON) FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^))

$(B)/$(1).odb: $(B)/$(1).sum
	$(BANK_STAGE) $(2) > $(B)/$(1).log 2>&1 || (tail -30 $(B)/$(1).log; exit 1)
endef

$(eval $(call bank_stage,1_floorplan,flow/acl_bank/floorplan.tcl,$(B)/synth/acl_bank.v))
$(eval $(call bank_stage,2_pdn,flow/acl_bank/pdn.tcl,$(B)/1_floorplan.odb))
$(eval $(call bank_stage,3_scan,flow/scan_swap.tcl,$(B)/2_pdn.odb))
$(eval $(call bank_stage,4_gplace,flow/global_place.tcl,$(B)/3_scan.odb))
$(eval $(call bank_stage,5_stitch,flow/scan_stitch.tcl,$(B)/4_gplace.odb))
$(eval $(call bank_stage,6_place,flow/place.tcl,$(B)/5_stitch.odb))
$(eval $(call bank_stage,7_groute,flow/global_route.tcl,$(B)/6_place.odb))
$(eval $(call bank_stage,8_cts,flow/cts.tcl,$(B)/6_place.odb))
$(eval $(call bank_stage,9_groute,flow/route_global.tcl,$(B)/8_cts.odb))
$(eval $(call bank_stage,10_route,flow/route_detail.tcl,$(B)/9_groute.odb))
$(eval $(call bank_stage,10_eco,flow/eco_clock.tcl,$(B)/10_route.odb))
$(eval $(call bank_stage,10_hold,flow/eco_hold.tcl,$(B)/10_eco.odb))
$(eval $(call bank_stage,11_final,flow/finish.tcl,$(B)/10_hold.odb))

# HAND-OFF VIEWS
ACL_BANK_FINAL = $(B)/final
VIEW_CORNERS = slow typical fast
# Timer settings of every view session, the bank's and the top's
HANDOFF_VIEW_SETTINGS ?= $(TOOLS_DIR)layout_views.tcl

$(ACL_BANK_FINAL)/acl_bank_%.lib: $(B)/11_final.odb flow/views.tcl $(HANDOFF_VIEW_SETTINGS) constraints/acl_bank_views.sdc constraints/acl_bank_func.sdc \
  constraints/acl_bank_func_mode.sdc constraints/acl_bank_common.sdc constraints/acl_bank_sram.sdc
	VIEW_CORNER=$* VIEW_TOOL_SETTINGS=$(HANDOFF_VIEW_SETTINGS) $(BANK_STAGE) flow/views.tcl > $(B)/12_view_$*.log 2>&1 || (tail -30 $(B)/12_view_$*.log; exit 1)
	@grep -E "^View" $(B)/12_view_$*.log

# The 1.2 GHz grade's views of the same layout.
$(ACL_BANK_FINAL)/acl_bank_1200_%.lib: $(B)/11_final.odb flow/views.tcl $(HANDOFF_VIEW_SETTINGS) constraints/acl_bank_views_1200.sdc \
  constraints/acl_bank_func_1200.sdc constraints/acl_bank_func_mode.sdc constraints/acl_bank_common.sdc constraints/acl_bank_sram.sdc
	VIEW_CORNER=$* VIEW_GRADE=1200 VIEW_SDC=constraints/acl_bank_views_1200.sdc VIEW_TOOL_SETTINGS=$(HANDOFF_VIEW_SETTINGS) \
	  $(BANK_STAGE) flow/views.tcl \
	  > $(B)/12_view_1200_$*.log 2>&1 || (tail -30 $(B)/12_view_1200_$*.log; exit 1)
	@grep -E "^View" $(B)/12_view_1200_$*.log

$(B)/12_abstract.lef: $(ACL_BANK_FINAL)/acl_bank_slow.lib

$(ACL_BANK_FINAL)/acl_bank.lef: $(B)/12_abstract.lef flow/acl_bank/abstract.tcl $(ACL_BANK_SETTINGS)
	tclsh flow/acl_bank/abstract.tcl $< $@ $(ACL_BANK_SETTINGS)

# The layout streamed with the platform's layer map: the technology file names the LEF files
# relative to the DEF's folder, so it is written there. The SRAMs have no layout and stay empty.
ACL_BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ACL_BANK_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ACL_BANK_FINAL)/acl_bank.gds: $(B)/11_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ACL_BANK_FINAL)/klayout.lyt --lef-files $(ACL_BANK_LEFS) --reference-dir $(ACL_BANK_FINAL) \
	  > $(B)/13_gds.log 2>&1
	cd $(ACL_BANK_FINAL) && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=acl_bank \
	  -rd in_def=acl_bank.def -rd in_files="$(ACL_BANK_CELL_GDS)" -rd seal_file="" -rd out_file=acl_bank.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(abspath $(B))/13_gds.log 2>&1 \
	  || (tail -20 $(B)/13_gds.log; exit 1)

$(B)/11_final.png: $(B)/11_final.odb flow/image.tcl
	IMAGE_DEF=$(ACL_BANK_FINAL)/acl_bank.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 FLOW_SETTINGS=$(ACL_BANK_SETTINGS) \
	  $(DRAW_LAYOUT) flow/image.tcl > $(B)/11_image.log 2>&1 || (tail -20 $(B)/11_image.log; exit 1)

bank-picture: $(B)/11_final.png

bank-views: $(foreach corner,$(VIEW_CORNERS),$(ACL_BANK_FINAL)/acl_bank_$(corner).lib $(ACL_BANK_FINAL)/acl_bank_1200_$(corner).lib) \
  $(ACL_BANK_FINAL)/acl_bank.lef \
  $(ACL_BANK_FINAL)/acl_bank.gds

# REPORTS
$(B)/6_place_timing.rpt: $(B)/6_place.odb flow/report_place.tcl
	$(STAGE_ENV) $(RUN_STAGE) flow/report_place.tcl > $(B)/6_report.log 2>&1 || (tail -30 $(B)/6_report.log; exit 1)
	@grep -E "^Placed" $(B)/6_report.log

$(B)/6_place.png: $(B)/6_place.odb flow/image.tcl
	IMAGE_DEF=$(B)/6_place.def IMAGE_FILE=$@ FLOW_SETTINGS=$(ACL_BANK_SETTINGS) \
	  $(DRAW_LAYOUT) flow/image.tcl > $(B)/6_image.log 2>&1 || (tail -20 $(B)/6_image.log; exit 1)

# IR estimate on the placed tree, before routing.
$(B)/8_cts_ir.txt: $(B)/8_cts.odb flow/report_ir.tcl
	IR_STAGE=8_cts IR_REPORT=$@ $(BANK_STAGE) flow/report_ir.tcl > $(B)/8_cts_ir.log 2>&1 || (tail -30 $(B)/8_cts_ir.log; exit 1)
	@cat $@

# TARGETS
bank-ir: $(B)/8_cts_ir.txt
bank-synth: $(B)/synth/acl_bank.v
bank-floorplan: $(B)/2_pdn.odb
bank-place: $(B)/6_place.odb
bank-report: $(B)/6_place_timing.rpt
bank-image: $(B)/6_place.png

bank-cts: $(B)/8_cts.odb
	@grep -E "^Clock tree" $(B)/8_cts.log

bank-route: $(B)/10_route.odb
	@grep -E "^Global route" $(B)/9_groute.log

bank-eco: $(B)/10_hold.odb
	@grep -E "^Clock ECO|^Before|^After" $(B)/10_eco.log
	@grep -E "^Hold ECO" $(B)/10_hold.log

bank-final: $(B)/11_final.odb
	@grep -E "^Extracted" $(B)/11_final.log

bank-groute: $(B)/7_groute.odb
	@grep -E -A8 "^Layer +Resource" $(B)/7_groute.log
	@grep -E "^Global route" $(B)/7_groute.log

# Floorplan and scan targets, held against the scan netlist and the placed design.
bank-check: $(B)/6_place.odb scripts/check_floorplan.tcl
	$(STAGE_ENV) $(RUN_STAGE) scripts/check_floorplan.tcl

bank-early: $(B)/6_place.odb
	signoff run $(ACL_BANK_SIGNOFF) --early $(B)/6_place.def

# The placed netlist, less its scan outputs, against the RTL with scan held off.
bank-equivalence: $(B)/6_place.odb
	rm -rf $(B)/equivalence && mkdir -p $(B)/equivalence/in
	$(call EQUIVALENCE_REFERENCE,acl_bank,$(B)/equivalence/in/reference.v,$(ACL_BANK_RTL)) > $(B)/equivalence/reference.log 2>&1 \
	  || (tail -20 $(B)/equivalence/reference.log; exit 1)
	cp $(B)/6_place_equivalence.v $(B)/equivalence/in/netlist.v
	sed -e 's|TOP|acl_bank|' -e 's|LIBRARIES|[$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_LIBRARIES)))]|' \
	  $(EQUIVALENCE_JOB) > $(B)/equivalence/job.yaml
	cd $$(realpath $(B)/equivalence) && $(CHECK_EQUIVALENCE) job.yaml

bank-ci: bank-report bank-check bank-early bank-equivalence
