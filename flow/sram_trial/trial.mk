TRIAL_BUILD ?= build/sram_trial
TR := $(TRIAL_BUILD)
TRIAL_SETTINGS = flow/sram_trial/settings.tcl
TRIAL_RTL := rtl/acl_pkg.sv rtl/acl_ecc_dec.sv rtl/acl_bank_pair.sv rtl/acl_sram.sv flow/sram_trial/sram_trial.sv
TRIAL_CPUS ?= 11-14
TRIAL_THREADS ?= 4
TRIAL_STAGE = FLOW_BUILD=$(TR) FLOW_SETTINGS=$(TRIAL_SETTINGS) FLOW_NETLIST=$(TR)/synth/sram_trial.v \
  taskset -c $(TRIAL_CPUS) env $(subst THREADS=$(THREADS),THREADS=$(TRIAL_THREADS),$(RUN_STAGE))
TRIAL_COMMON = flow/common.tcl $(TRIAL_SETTINGS) flow/sram_trial/sram_trial.sdc $(TR)/variant.txt

# Variants, each in a build folder of its own (TRIAL_BUILD): TRIAL_STRAP_STRIDE strap every Nth
# supply stripe of the SRAMs, TRIAL_PIN_ACCESS via, stub or landing lays the ways into their pins by hand.
# The variant's values are an input of every stage, so that a change of them redoes the layout.
export TRIAL_STRAP_STRIDE TRIAL_PIN_ACCESS

$(TR)/variant.txt: FORCE
	@mkdir -p $(@D)
	@echo "stride=$(TRIAL_STRAP_STRIDE) access=$(TRIAL_PIN_ACCESS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: sram-trial sram-trial-gds sram-trial-signoff

$(TR)/synth.sum: $(TRIAL_RTL) tools/synth.tcl flow/sram_trial/sram_trial.sdc FORCE
	$(call content_sum,$(filter-out FORCE,$^))

$(TR)/synth/sram_trial.v: $(TR)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=sram_trial SYNTH_SOURCES="$(TRIAL_RTL)" SYNTH_SDC=flow/sram_trial/sram_trial.sdc SYNTH_OUT=$(TR)/synth \
	  $(SYNTHESIZE) > $(TR)/synth/synth.log 2>&1 || (tail -20 $(TR)/synth/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(TR)/synth/synth.log

# $(call trial_stage,name,script,input)
define trial_stage
$(TR)/$(1).sum: $(3) $(2) $(TRIAL_COMMON) FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^))

$(TR)/$(1).odb: $(TR)/$(1).sum
	$(TRIAL_STAGE) $(2) > $(TR)/$(1).log 2>&1 || (tail -30 $(TR)/$(1).log; exit 1)
endef

$(eval $(call trial_stage,1_floorplan,flow/sram_trial/floorplan.tcl,$(TR)/synth/sram_trial.v))
$(eval $(call trial_stage,2_pdn,flow/sram_trial/pdn.tcl,$(TR)/1_floorplan.odb))
$(eval $(call trial_stage,3_place,flow/sram_trial/place.tcl,$(TR)/2_pdn.odb))
$(eval $(call trial_stage,4_route,flow/sram_trial/route.tcl,$(TR)/3_place.odb flow/sram_trial/pin_stubs.tcl))
$(eval $(call trial_stage,5_report,flow/sram_trial/report.tcl,$(TR)/4_route.odb))

$(TR)/5_report.png: $(TR)/5_report.odb flow/image.tcl
	IMAGE_DEF=$(TR)/4_route.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 FLOW_SETTINGS=$(TRIAL_SETTINGS) \
	  $(DRAW_LAYOUT) flow/image.tcl > $(TR)/5_image.log 2>&1 || (tail -20 $(TR)/5_image.log; exit 1)

sram-trial: $(TR)/5_report.odb
	@grep -E "^(Outline|Alignment|Grid|Pins|Straps|IR|Route)" $(TR)/1_floorplan.log $(TR)/2_pdn.log $(TR)/4_route.log $(TR)/5_report.log

# The routed layout streamed with the platform's layer map, as the bank's is (flow/flow.mk); the
# SRAMs have no layout and stay empty.
TRIAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(TR)/gds/sram_trial.gds: $(TR)/4_route.odb
	@mkdir -p $(@D)
	cp $(TR)/4_route.def $(TR)/gds/sram_trial.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TR)/gds/klayout.lyt --lef-files $(TRIAL_LEFS) --reference-dir $(TR)/gds > $(TR)/6_gds.log 2>&1
	cd $(TR)/gds && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=sram_trial \
	  -rd in_def=sram_trial.def -rd in_files="$(ACL_BANK_CELL_GDS)" -rd seal_file="" -rd out_file=sram_trial.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(abspath $(TR))/6_gds.log 2>&1 \
	  || (tail -20 $(TR)/6_gds.log; exit 1)

sram-trial-gds: $(TR)/gds/sram_trial.gds

# The sign-off's routing and DRC checks of the trial's layout, in a folder of the variant's own.
# The trial is expected to fail them; the target fails only where the run gives no verdict.
sram-trial-signoff: $(TR)/gds/sram_trial.gds
	signoff run signoff/sram_trial.toml -D trial=$(TR) --only routing,drc --out build/signoff/$(notdir $(TR)) -v \
	  > $(TR)/7_signoff.log 2>&1 || true
	@grep -E "^(PASS|FAIL) |^        (fail|note)" $(TR)/7_signoff.log | cut -c1-200
	@tail -1 $(TR)/7_signoff.log
	@grep -qE "^SIGNOFF (PASS|FAIL|PARTIAL|OPEN)" $(TR)/7_signoff.log
