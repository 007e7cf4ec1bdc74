# Bodrog-ACL: RTL, testbench, layout of both levels and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# SOURCES
ACL_BANK_RTL := rtl/acl_pkg.sv rtl/acl_ecc_dec.sv rtl/acl_bank_pair.sv rtl/acl_bank_merge.sv rtl/acl_sram.sv rtl/acl_bank.sv
TOP_RTL := rtl/acl_pkg.sv rtl/acl_sync.sv rtl/acl_reset_sync.sv rtl/acl_clock_gate.sv \
  rtl/acl_ecc_enc.sv rtl/acl_ecc_dec.sv rtl/acl_bank_pair.sv rtl/acl_bank_merge.sv rtl/acl_sram.sv rtl/acl_bank.sv rtl/acl_ingress.sv \
  rtl/acl_xbar.sv rtl/acl_fold.sv rtl/acl_combiner.sv rtl/acl_regs.sv rtl/acl_apb_bridge.sv \
  rtl/bodrog_acl.sv
SIM_MODELS := model/fakeram_256x128.sv model/asap7_cells.sv

# SPEED GRADES
# One layout a level, closed at the 1.2 GHz grade. GRADE=1200 runs the checks, views and bench of
# that grade; left empty, those of the mission clock (1.0625 GHz).
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

include tools/tools.mk
include flow/flow.mk
include flow/sram_trial/trial.mk
include flow/top.mk
include flow/eco.mk
include flow/fold.mk
include flow/handoff.mk
include tb/tb.mk
include scripts/checks.mk

# REVISION 1.3 REFERENCE
# Revision 1.3 as shipped (commit 587dc0e, its frozen RTL and bench with the release's patches
# applied), kept for the bench and the equivalence of revision 1.4.
reference-check:
	cd $(REFERENCE) && sha256sum --strict --check SHA256SUMS

# SIGN-OFF
# One layout a level, closed at the 1.2 GHz grade, judged whole by each grade's configuration,
# bank before top. Releases 1.4 and 1.5 are built from their own commits. Each partial run gets
# its own folder, since a run empties the folder it writes.
SIGNOFF_OUT := build/signoff
SIGNOFF_GRADES := acl_bank acl_bank_1200 bodrog_acl bodrog_acl_1200

.PHONY: help ci reference-check signoff-function-bank signoff-function-top signoff-bank signoff-top signoff \
  signoff-bank-1200 signoff-top-1200 signoff-bench-1200 project-checks-grades

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 3

signoff-function-bank:
	signoff run signoff/acl_bank$(GRADE_SUFFIX).toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/acl_bank$(GRADE_SUFFIX).function

signoff-function-top:
	signoff run signoff/bodrog_acl$(GRADE_SUFFIX).toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/bodrog_acl$(GRADE_SUFFIX).function

# The 1.2 GHz grade's bench and design checks, which CI runs beside the mission clock's function
# checks. Mutants and coverage do not depend on the period, so the mission's runs stand for both.
signoff-bench-1200:
	signoff run signoff/acl_bank_1200.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acl_bank_1200.bench
	signoff run signoff/bodrog_acl_1200.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bodrog_acl_1200.bench

# Sign-off holds the committed hand-off text views equal to a fresh build, so each level's views
# are built first.
signoff-bank: bank-views $(B)/synth/acl_bank.v
	$(MAKE) --no-print-directory handoff-bank GRADE=
	signoff run signoff/acl_bank.toml

signoff-bank-1200: bank-views $(B)/synth/acl_bank.v
	$(MAKE) --no-print-directory handoff-bank GRADE=1200
	signoff run signoff/acl_bank_1200.toml

signoff-top: $(TOP_FINAL)/bodrog_acl.gds $(T)/synth/bodrog_acl.v signoff-bank
	$(MAKE) --no-print-directory handoff-top GRADE=
	signoff run signoff/bodrog_acl.toml

signoff-top-1200: $(TOP_FINAL)/bodrog_acl.gds $(T)/synth/bodrog_acl.v signoff-bank-1200
	$(MAKE) --no-print-directory handoff-top GRADE=1200
	signoff run signoff/bodrog_acl_1200.toml

# The project's own checks of what sign-off does not measure run on each grade's runs and views.
# make handoff builds both grades' views.
project-checks-grades:
	$(MAKE) --no-print-directory project-checks; mission=$$?; \
	$(MAKE) --no-print-directory project-checks GRADE=1200; grade=$$?; \
	test $$mission -eq 0 -a $$grade -eq 0

signoff: reference-check signoff-bank signoff-bank-1200 signoff-top signoff-top-1200
	$(MAKE) --no-print-directory project-checks-grades

# CONTINUOUS INTEGRATION
# Groups side by side: the function checks of each level, the grade's bench with the RTL's scan_out
# test, and the layout checks.
CI_CHECKS := reference-check signoff-function-bank -- signoff-function-top -- signoff-bench-1200 scan-out-rtl -- bank-report bank-check bank-early bank-equivalence top-early bump-sources-check derate-check

ci:
	scripts/run_checks.sh $(CI_CHECKS)

help:
	@echo "make ci                 the checks that CI runs (the README's test command)"
	@echo "make sim TEST=name      one testbench run in the simulator"
	@echo "make bank-place         bank from RTL through placement"
	@echo "make top-place          top through placement"
	@echo "make bank-views         bank from RTL to GDS with its timing views and abstract"
	@echo "make top-gds            top from RTL to GDS, with the banks merged"
	@echo "make signoff            both levels' layouts and views, their whole sign-off runs and the project checks"
	@echo "make handoff            hand-off views of both levels in build/handoff (handoff-check, handoff-commit)"
