CHECK_BUILD ?= build/checks$(GRADE_SUFFIX)
CHECK_CPUS ?= 4-6
CHECK_THREADS ?= 3
CHECK_BANKS ?= 8
# Seconds for one timer session, simulator build or run
CHECK_TIMEOUT ?= 3600
# The release's layouts (flow/eco.mk) and their sign-off runs
BANK_FINAL_DIR ?= $(RELEASE_BANK)
TOP_FINAL_DIR ?= $(RELEASE_TOP)
BANK_SIGNOFF_DIR ?= build/signoff/acl_bank$(GRADE_SUFFIX)
TOP_SIGNOFF_DIR ?= build/signoff/bodrog_acl$(GRADE_SUFFIX)
BANK_SIGNOFF_CONFIG ?= signoff/acl_bank$(GRADE_SUFFIX).toml
TOP_SIGNOFF_CONFIG ?= signoff/bodrog_acl$(GRADE_SUFFIX).toml

.PHONY: FORCE flat-timing flat-reports clock-latency scan-shift scan-shift-bank scan-shift-top target-check ir-check bump-sources-check derate-check bank-classes project-checks \
  shift-clock-check spare-check

# FLAT TIMING
# Both levels as the sign-off exported them, with its parasitics of each corner, so that the
# netlist and the SPEF come from one layout. One session for each mode and corner.
FLAT_BANK_NETLIST ?= $(BANK_SIGNOFF_DIR)/layout/final.v
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_DIR)/layout/final.v
FLAT_BANK_SPEF ?= $(BANK_SIGNOFF_DIR)/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF_DIR)/parasitics/CORNER.spef
FLAT_BANK_LAYOUT ?= $(BANK_FINAL_DIR)/acl_bank.def
FLAT_TOP_LAYOUT ?= $(TOP_FINAL_DIR)/bodrog_acl.def
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECK_BUILD)/flat/$(mode)_$(corner).txt))
FLAT_SPEFS := $(foreach corner,SS FF,$(subst CORNER,$(corner),$(FLAT_BANK_SPEF) $(FLAT_TOP_SPEF)))

# The constraints of each mode are the top's hand-off copies, whose port budgets name the register
# that the top's own timing counts from. Read in the flat design, the top's SDC would take the
# register nearest the mean over both levels' registers, which the banks' registers pull about
# 48 ps earlier at FF, and the west inputs would miss hold in shift by 17 ps against a reference
# that the top's sign-off never uses.
FLAT_SDC_DIR ?= build/handoff$(GRADE_SUFFIX)/bodrog_acl

# One timer session of a flat script, for the mode and corner in the target's name.
# $(call flat_session,script)
define flat_session
	@mkdir -p $(@D)
	@for file in $(FLAT_BANK_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SPEFS) $(FLAT_BANK_LAYOUT) $(FLAT_TOP_LAYOUT) \
	  $(FLAT_SDC_DIR)/bodrog_acl_$(word 1,$(subst _, ,$*)).sdc; do \
	  test -f $$file || { echo "missing input: $$file"; exit 1; }; \
	done
	@for pair in "$(FLAT_BANK_NETLIST) $(FLAT_BANK_LAYOUT)" "$(FLAT_TOP_NETLIST) $(FLAT_TOP_LAYOUT)"; do \
	  set -- $$pair; test ! "$$1" -ot "$$2" || { echo "$$1 is older than $$2: run the sign-off on the final layout first"; exit 1; }; \
	done
	$(FLAT_ENV) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUTPUT=$@ FLAT_BANKS=$(CHECK_BANKS) \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=$(FLAT_SDC_DIR)/bodrog_acl_$(word 1,$(subst _, ,$*)).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) sta -threads $(CHECK_THREADS) -no_splash -exit $(1) \
	  > $(@:.txt=.log) 2>&1 || (grep -v "^Warning 1212" $(@:.txt=.log) | tail -20; rm -f $@; exit 1)
endef

# The sessions run on every call, so that the table never stands on an older layout.
# FLAT_CLASS_PATHS=N also writes the worst path to N endpoints of each session as JSON.
$(CHECK_BUILD)/flat/%.txt: FLAT_ENV = FLAT_CLASS_PATHS=$(FLAT_CLASS_PATHS)
$(CHECK_BUILD)/flat/%.txt: FORCE
	$(call flat_session,scripts/flat_timing.tcl)

flat-timing: $(FLAT_SESSIONS) scripts/flat_table.py
	python3 scripts/flat_table.py --sessions $(FLAT_SESSIONS) --banks $(CHECK_BANKS) \
	  --table $(CHECK_BUILD)/flat/slack_table.txt

# FLAT HAND-OFF REPORTS
# The slack table and each session's worst paths, copied from the flat timing sessions of this call.
FLAT_HANDOFF ?= build/handoff$(GRADE_SUFFIX)/flat

flat-reports: $(FLAT_SESSIONS) scripts/flat_table.py
	@mkdir -p $(FLAT_HANDOFF)
	@for session in $(FLAT_SESSIONS); do \
	  name=$$(basename $$session .txt); name=$${name/slow/SS}; name=$${name/fast/FF}; \
	  for kind in max min; do \
	    cp $$session.$$kind.rpt $(FLAT_HANDOFF)/$${name}_$$kind.rpt || exit 1; \
	  done; \
	done
	python3 scripts/flat_table.py --sessions $(FLAT_SESSIONS) --banks $(CHECK_BANKS) \
	  --table $(FLAT_HANDOFF)/slack_table.txt

# CLOCK LATENCY
# Insertion delay and skew of each clock at the top's registers, each bank's registers and SRAMs
# and each bank's clock pin, from the flat timing's inputs. The table also counts the hold buffers
# and gives the flat hold margin.
CLOCK_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECK_BUILD)/clock/$(mode)_$(corner).txt))
# The balance of the top's registers against the banks' and the skew over every clk pin, at SS,
# as the plan sets them: the skew bar is the same share of the period as the boundary budgets'
# (83.3 ps at 941 ps, 73.7 ps at the 1.2 GHz grade).
CLOCK_BALANCE_PS ?= 10
CLOCK_SKEW_PS ?= $(if $(GRADE),73.7,83.3)
# Each bank's SRAM clock pins are aimed ahead of its registers' mean by the bank's setting, and are
# read against that aim, within 10 ps, apart from the skew bar over the registers.
CLOCK_SRAM_LEAD_PS := $(shell sed -n 's/^set macro_clock_lead  *\([0-9.]*\).*/\1/p' flow/acl_bank/settings.tcl)
# The west input registers and the east output registers are balanced among themselves: each side,
# and both together, within 30 ps of their mean, in the functional mode at both corners.
CLOCK_PORT_SPREAD_PS ?= 30

$(CHECK_BUILD)/clock/%.txt: FORCE
	$(call flat_session,scripts/clock_latency.tcl)

clock-latency: $(CLOCK_SESSIONS) scripts/clock_table.py
	@test -n "$(CLOCK_SRAM_LEAD_PS)" || { echo "no SRAM clock lead in flow/acl_bank/settings.tcl"; exit 1; }
	python3 scripts/clock_table.py --sessions $(CLOCK_SESSIONS) --banks $(CHECK_BANKS) --port-spread-ps $(CLOCK_PORT_SPREAD_PS) \
	  --balance-ps $(CLOCK_BALANCE_PS) --skew-ps $(CLOCK_SKEW_PS) --sram-lead-ps $(CLOCK_SRAM_LEAD_PS) \
	  --design bodrog_acl$(GRADE_SUFFIX) --table $(CHECK_BUILD)/clock/latency_table.txt

# SHIFT CLOCKS
# Clock pins that see no rising edge of their clock in shift, at each level and corner. Each
# session reads the level's netlist and parasitics as its sign-off exported them, the macro views
# and the mode's SDC files that its sign-off file names, and the kit's cell views as they ship.
SHIFT_CLOCK_SESSIONS := $(foreach level,top bank,$(foreach corner,slow fast,$(CHECK_BUILD)/shift_clocks/$(level)_$(corner).txt))
shift_level = $(word 1,$(subst _, ,$*))
shift_corner = $(word 2,$(subst _, ,$*))
shift_config = $(if $(filter top,$(shift_level)),$(TOP_SIGNOFF_CONFIG),$(BANK_SIGNOFF_CONFIG))
shift_signoff = $(if $(filter top,$(shift_level)),$(TOP_SIGNOFF_DIR),$(BANK_SIGNOFF_DIR))

$(CHECK_BUILD)/shift_clocks/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	sdc=$$(python3 scripts/mode_inputs.py $(shift_config) --sdc shift) && \
	  libs=$$(python3 scripts/mode_inputs.py $(shift_config) --libs $(shift_corner)) || exit 1; \
	  SHIFT_LEVEL=$(shift_level) SHIFT_CORNER=$(shift_corner) SHIFT_SDC="$$sdc" SHIFT_MACRO_LIBS="$$libs" \
	  SHIFT_DESIGN=$(if $(filter top,$(shift_level)),bodrog_acl,acl_bank) SHIFT_NETLIST=$(shift_signoff)/layout/final.v \
	  SHIFT_SPEF=$(shift_signoff)/parasitics/$(if $(filter slow,$(shift_corner)),SS,FF).spef \
	  SHIFT_OUTPUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) sta -threads $(CHECK_THREADS) -no_splash -exit scripts/shift_clocks.tcl \
	  > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); rm -f $@; exit 1)

shift-clock-check: $(SHIFT_CLOCK_SESSIONS)
	@awk -v sessions=$(words $(SHIFT_CLOCK_SESSIONS)) ' \
	  FNR == 1 { files++ } \
	  $$1 == "pins" && NF == 8 && $$6 ~ /^[0-9]+$$/ && $$7 ~ /^[0-9]+$$/ { \
	    if ($$7 > 0) { failed = 1; print "FAIL " $$4 " in shift at " $$3 ": " $$7 " of " $$6 " " $$5 " clock pins of the " $$2 " see no rising edge, such as " $$8 } \
	    else if ($$6 > 0) print "PASS " $$4 " in shift at " $$3 ": " $$6 " " $$5 " clock pins of the " $$2 " see the rising edge"; \
	    next } \
	  $$1 == "idle" && NF == 6 && $$5 ~ /^[0-9]+$$/ { if ($$5 > 0) print "NOTE " $$5 " " $$4 " clock pins of the " $$2 " at " $$3 " are open or tied (spares), such as " $$6; next } \
	  $$1 == "gates" && NF == 4 && $$4 ~ /^[0-9]+$$/ { next } \
	  { failed = 1; print "unparsed line in " FILENAME ": " $$0 } \
	  END { if (files != sessions) { failed = 1; print "read " files + 0 " of " sessions " sessions" } exit failed }' $^

# SCAN SHIFT
# Cell models come from the kit's Liberty functions. The clock gate has no function there, so its
# model is the project's own.
SCAN_LIBRARIES = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*))))
SCAN_BANK_NETLIST ?= $(BANK_FINAL_DIR)/acl_bank.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL_DIR)/bodrog_acl.v

$(CHECK_BUILD)/scan/cells.v:
	@mkdir -p $(@D)
	@test $(words $(SCAN_LIBRARIES)) -eq 15 || { echo "expected 15 cell libraries, found $(words $(SCAN_LIBRARIES))"; exit 1; }
	yosys -q -p "$(foreach library,$(SCAN_LIBRARIES),read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@" \
	  > $(@D)/cells.log 2>&1 || (tail -20 $(@D)/cells.log; exit 1)

# $(call scan_level,name,netlist arguments,netlists)
define scan_level
$(CHECK_BUILD)/scan/$(1)/scan_shift_tb: $(3) scripts/scan_chains.py tests/scan/scan_shift_tb.sv $(CHECK_BUILD)/scan/cells.v \
  model/asap7_cells.sv model/fakeram_256x128.sv
	@rm -rf $(CHECK_BUILD)/scan/$(1) && mkdir -p $(CHECK_BUILD)/scan/$(1)
	python3 scripts/scan_chains.py $(2) --output $(CHECK_BUILD)/scan/$(1)
	timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
	  --top-module scan_shift_tb --Mdir $(CHECK_BUILD)/scan/$(1)/verilator -o ../scan_shift_tb \
	  +incdir+$(CHECK_BUILD)/scan/$(1) $(CHECK_BUILD)/scan/cells.v model/asap7_cells.sv model/fakeram_256x128.sv \
	  -f $(CHECK_BUILD)/scan/$(1)/netlists.f tests/scan/scan_shift_tb.sv \
	  > $(CHECK_BUILD)/scan/$(1)/build.log 2>&1 || (tail -20 $(CHECK_BUILD)/scan/$(1)/build.log; exit 1)

scan-shift-$(1): $(CHECK_BUILD)/scan/$(1)/scan_shift_tb
	timeout $(CHECK_TIMEOUT) $(CHECK_BUILD)/scan/$(1)/scan_shift_tb > $(CHECK_BUILD)/scan/$(1)/shift.log 2>&1; status=$$$$?; \
	  grep -E "^(chain|SCAN)" $(CHECK_BUILD)/scan/$(1)/shift.log; \
	  test $$$$status -eq 0 && grep -q "^SCAN PASS" $(CHECK_BUILD)/scan/$(1)/shift.log
endef

$(eval $(call scan_level,bank,--bank-netlist $(SCAN_BANK_NETLIST),$(SCAN_BANK_NETLIST)))
$(eval $(call scan_level,top,--bank-netlist $(SCAN_BANK_NETLIST) --top-netlist $(SCAN_TOP_NETLIST),$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST)))

scan-shift: scan-shift-bank scan-shift-top

# TARGETS
# SLVT share at each level, the top's aspect ratio and channels, and the testbench's latency and
# throughput figures from the logs of make tb, which the project checks run first.
target-check: scripts/check_targets.py scripts/layout_def.py
	python3 scripts/check_targets.py --bank-netlist $(BANK_FINAL_DIR)/acl_bank.v \
	  --top-netlist $(TOP_FINAL_DIR)/bodrog_acl.v --top-def $(TOP_FINAL_DIR)/bodrog_acl.def \
	  --bank-lef $(BANK_FINAL_DIR)/acl_bank.lef --banks $(CHECK_BANKS) --bench-dir $(TB_DIR) --bench-runs $(TB_RUNS)

# STRAP DROP
# The bank's sign-off feeds each M5 strap along its whole length, while the top joins it only at
# its M6 crossings. Each strap of the bank is solved as a chain fed at the crossings of each bank
# instance in the top's layout, loaded with the currents that its sign-off run drew from it.
# The strap's resistance is the kit's M5 figure, which is given for the layer's 0.024 um width,
# scaled to the 0.12 um strap (19.3 ohm/um times 0.2).
STRAP_DIR = $(CHECK_BUILD)/strap_drop
STRAP_OHM_PER_UM ?= 3.86

$(STRAP_DIR)/report.txt: scripts/strap_sources.py scripts/strap_drop.py scripts/layout_def.py FORCE
	@mkdir -p $(@D)
	@rm -f $@
	python3 scripts/strap_sources.py --top-def $(TOP_FINAL_DIR)/bodrog_acl.def --bank-lef $(BANK_FINAL_DIR)/acl_bank.lef \
	  --banks $(CHECK_BANKS) --out $(@D)
	python3 scripts/strap_drop.py --sources $(@D) --bank-signoff $(BANK_SIGNOFF_DIR) --ohm-per-um $(STRAP_OHM_PER_UM) --out $@

# IR DROP
# Each bank's drop, fed at the top's crossings, added to the top's drop over it, per rail. The
# bank's part is its own sign-off figure and the strap drop between crossings.
ir-check: scripts/check_ir.py scripts/layout_def.py $(STRAP_DIR)/report.txt
	python3 scripts/check_ir.py --bank-signoff $(BANK_SIGNOFF_DIR) --top-signoff $(TOP_SIGNOFF_DIR) \
	  --top-def $(TOP_FINAL_DIR)/bodrog_acl.def --bank-lef $(BANK_FINAL_DIR)/acl_bank.lef --banks $(CHECK_BANKS) \
	  --strap-drop $(STRAP_DIR)/report.txt

# The checks of each speed grade's runs and views. With GRADE empty, the checks that do not depend
# on the period (scan, spares, bumps and the proofs) run as well.
GRADE_CHECKS := flat-timing clock-latency shift-clock-check -- tb tb-bank target-check ir-check -- handoff-check
PROJECT_CHECKS := flat-timing clock-latency shift-clock-check -- tb tb-bank tb-four-state scan-shift-bank scan-shift-top target-check \
  ir-check bump-sources-check spare-check derate-check -- handoff-check fold-equivalence grade-equivalence eco-patch-check eco-timing

project-checks:
	CHECK_LOG_DIR=$(CHECK_BUILD)/logs scripts/run_checks.sh $(if $(GRADE),$(GRADE_CHECKS),$(PROJECT_CHECKS))

# BUMPS
# The top's IR sources against the bump grid of its layout settings, on the die of the adopted floorplan.
TOP_DIE ?= 581.148 363.15
bump-sources-check: scripts/bump_sources.py
	python3 scripts/bump_sources.py --die $(TOP_DIE) --settings flow/top/settings.tcl --check signoff/bodrog_acl_layout.toml

# BANK PATH CLASSES
# The bank's sign-off layout and parasitics timed one corner a session, as the sign-off times them,
# at the grade's functional constraints: the SRAM classes, and every endpoint's worst path sorted
# into classes by pipeline stage (setup at the slow corner, hold at both).
BANK_CLASS_SDC ?= constraints/acl_bank_func$(GRADE_SUFFIX).sdc
BANK_CLASSES := $(foreach corner,slow fast,$(CHECK_BUILD)/classes/bank_$(corner).txt)

$(CHECK_BUILD)/classes/bank_%.txt: FORCE
	@mkdir -p $(@D)
	CLASS_DB=$(BANK_SIGNOFF_DIR)/layout/final.odb CLASS_SPEF=$(BANK_SIGNOFF_DIR)/parasitics/$(if $(filter slow,$*),SS,FF).spef \
	  CLASS_SDC=$(BANK_CLASS_SDC) CLASS_CORNER=$* CLASS_OUTPUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/bank_classes.tcl \
	  > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); rm -f $@; exit 1)

bank-classes: $(BANK_CLASSES) scripts/path_classes.py
	@cat $(BANK_CLASSES)
	python3 scripts/path_classes.py --level bank $(CHECK_BUILD)/classes/bank_slow.txt.max.json
	python3 scripts/path_classes.py --level bank $(CHECK_BUILD)/classes/bank_fast.txt.min.json $(CHECK_BUILD)/classes/bank_slow.txt.min.json

# SRAM DERATE PAIR
# The pair in the bank's SRAM constraints against the kit's cell ratios that it is taken from.
derate-check: scripts/cell_ratios.py scripts/liberty.py constraints/acl_bank_sram.sdc
	python3 scripts/cell_ratios.py --platform $(PLATFORM_DIR) --derate constraints/acl_bank_sram.sdc

# SPARE CELLS
# Count, mix, spread and ties of the spare groups at each level, against the level's settings.
# The two levels run apart, so that a failing bank still reports the top.
SPARE_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

spare-check: scripts/check_spares.py
	@status=0; \
	python3 scripts/check_spares.py --def $(BANK_FINAL_DIR)/acl_bank.def --settings flow/acl_bank/settings.tcl \
	  --lef $(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef || status=1; \
	python3 scripts/check_spares.py --def $(TOP_FINAL_DIR)/bodrog_acl.def --settings flow/top/settings.tcl \
	  --lef $(SPARE_CELL_LEFS) $(BANK_FINAL_DIR)/acl_bank.lef || status=1; \
	exit $$status
