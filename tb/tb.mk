# TESTBENCH
TB_TOP := acl_tb
TB_FILES := model/acl_model.sv tb/acl_tb.sv
TB_RUNS := smoke banks multipass ecc maint apb rules resets resets_apb apb_cut_counts apb_release_status workload
TB_FOUR_STATE_RUNS := resets resets_apb smoke
TB_THREADS ?= 4
TB_PERIOD_NS ?= $(if $(GRADE),0.833,0.941)
TB_DIR ?= build/tb$(GRADE_SUFFIX)
TB_BINARY := $(TB_DIR)/verilator/$(TB_TOP)
# The RTL under test: rtl/ by default; TB_RTL_DIR=reference/release_1_3/rtl runs the bench on
# revision 1.3 as shipped.
TB_RTL_DIR ?= rtl
TB_SOURCES := $(patsubst rtl/%,$(TB_RTL_DIR)/%,$(TOP_RTL)) $(SIM_MODELS) $(TB_FILES)

.PHONY: tb-build tb tb-four-state

# The sign-off builds with the simulator's default options, so only warnings are kept from stopping it here.
$(TB_BINARY): $(TB_SOURCES)
	@mkdir -p $(TB_DIR)
	@start=$$(date +%s); \
	verilator --binary --timing -Wno-fatal -j $(TB_THREADS) \
	  --top-module $(TB_TOP) --Mdir $(TB_DIR)/verilator -o $(TB_TOP) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(TB_DIR)/build.log; exit 1; }; \
	echo "testbench built in $$(( $$(date +%s) - start )) s"

tb-build: $(TB_BINARY)

# One run: make tb-smoke. Its log is build/tb/NAME.log, and its last line, the simulator's own
# report lines aside, must be BENCH PASS.
TB_LAST_LINE = grep -v '^- ' $(TB_DIR)/$(1).log | tail -n 1

tb-%: $(TB_BINARY)
	@start=$$(date +%s.%N); \
	$(TB_BINARY) +test=$* +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	printf "%-18s %6.2f s  %s\n" $* $$(echo "$$end - $$start" | bc) "$$($(call TB_LAST_LINE,$*))"; \
	test "$$($(call TB_LAST_LINE,$*))" = "BENCH PASS" || { grep -m1 -E '%Error|BENCH FAIL' $(TB_DIR)/$*.log; exit 1; }

# every run; the sum of the run times is what the sign-off repeats for each mutant
tb: $(TB_BINARY)
	@status=0; for run in $(TB_RUNS); do $(MAKE) --no-print-directory tb-$$run || status=1; done; exit $$status

# Four-state runs from an unknown start, with the simulator named in tools/tools.mk.
tb-four-state-%: $(TB_SOURCES)
	@mkdir -p $(TB_DIR)
	@test -n "$(call FOUR_STATE_RUN,x,y,z)" || { echo "FOUR_STATE_RUN is not defined in tools/tools.mk"; exit 1; }
	$(call FOUR_STATE_RUN,$(TB_TOP),$(TB_SOURCES),+test=$* +period_ns=$(TB_PERIOD_NS)) > $(TB_DIR)/$*.four_state.log 2>&1; \
	status=$$?; tail -n 1 $(TB_DIR)/$*.four_state.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(TB_DIR)/$*.four_state.log)" = "BENCH PASS"

tb-four-state: $(addprefix tb-four-state-,$(TB_FOUR_STATE_RUNS))

# The top's scan outputs in the RTL, in four states: 0 at every edge, in both modes. Its last line
# must be BENCH PASS; a failed run prints its first failure.
SCAN_OUT_TB_SOURCES := $(patsubst rtl/%,$(TB_RTL_DIR)/%,$(TOP_RTL)) $(SIM_MODELS) tests/scan/scan_out_rtl_tb.sv

.PHONY: scan-out-rtl
scan-out-rtl: $(SCAN_OUT_TB_SOURCES)
	@mkdir -p $(TB_DIR)
	@test -n "$(call FOUR_STATE_RUN,x,y,z)" || { echo "FOUR_STATE_RUN is not defined in tools/tools.mk"; exit 1; }
	$(call FOUR_STATE_RUN,scan_out_rtl_tb,$(SCAN_OUT_TB_SOURCES),) > $(TB_DIR)/scan_out_rtl.log 2>&1; \
	status=$$?; grep -m1 '^FAIL ' $(TB_DIR)/scan_out_rtl.log; tail -n 1 $(TB_DIR)/scan_out_rtl.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(TB_DIR)/scan_out_rtl.log)" = "BENCH PASS"

# BANK TESTBENCH
# The bank partition alone, on the RTL folder of the top bench unless BANK_TB_RTL_DIR names another.
BANK_TB_TOP := acl_bank_tb
BANK_TB_RUNS := lookups mixed counters double_errors single_errors resets
BANK_TB_RTL_DIR ?= $(TB_RTL_DIR)
BANK_TB_DIR ?= build/tb_bank$(GRADE_SUFFIX)
BANK_TB_BINARY := $(BANK_TB_DIR)/verilator/$(BANK_TB_TOP)
BANK_TB_SOURCES := $(patsubst rtl/%,$(BANK_TB_RTL_DIR)/%,$(ACL_BANK_RTL)) $(SIM_MODELS) model/acl_model.sv tb/acl_bank_tb.sv

.PHONY: tb-bank-build tb-bank

$(BANK_TB_BINARY): $(BANK_TB_SOURCES)
	@mkdir -p $(BANK_TB_DIR)
	@start=$$(date +%s); \
	verilator --binary --timing -Wno-fatal -j $(TB_THREADS) \
	  --top-module $(BANK_TB_TOP) --Mdir $(BANK_TB_DIR)/verilator -o $(BANK_TB_TOP) $(BANK_TB_SOURCES) > $(BANK_TB_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BANK_TB_DIR)/build.log; exit 1; }; \
	echo "bank testbench built in $$(( $$(date +%s) - start )) s"

tb-bank-build: $(BANK_TB_BINARY)

# One run: make tb-bank-resets, logged in $(BANK_TB_DIR)/resets.log.
tb-bank-%: $(BANK_TB_BINARY)
	@start=$$(date +%s.%N); \
	$(BANK_TB_BINARY) +test=$* +period_ns=$(TB_PERIOD_NS) > $(BANK_TB_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BANK_TB_DIR)/$*.log | tail -n 1); \
	printf "%-14s %6.2f s  %s\n" $* $$(echo "$$end - $$start" | bc) "$$last"; \
	test "$$last" = "BENCH PASS" || { grep -m1 -E '%Error|BENCH FAIL' $(BANK_TB_DIR)/$*.log; exit 1; }

tb-bank: $(BANK_TB_BINARY)
	@status=0; for run in $(BANK_TB_RUNS); do $(MAKE) --no-print-directory tb-bank-$$run || status=1; done; exit $$status
