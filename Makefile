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
# Release 1.4: both levels built from the RTL, each judged whole by its configuration. Release 1.3
# is built from its own commit. Each partial run gets its own folder, since a run empties the
# folder it writes.
SIGNOFF_OUT := build/signoff

.PHONY: help ci reference-check signoff-function-bank signoff-function-top signoff-bank signoff-top signoff

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 3

signoff-function-bank:
	signoff run signoff/acl_bank.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acl_bank.function

signoff-function-top:
	signoff run signoff/bodrog_acl.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bodrog_acl.function

# Sign-off holds the committed hand-off text views equal to a fresh build, so each level's views
# are built first.
signoff-bank: bank-views $(B)/synth/acl_bank.v $(HANDOFF_BANK_VIEWS)
	signoff run signoff/acl_bank.toml

signoff-top: $(TOP_FINAL)/bodrog_acl.gds $(T)/synth/bodrog_acl.v $(HANDOFF_TOP_VIEWS) signoff-bank
	signoff run signoff/bodrog_acl.toml

# The project's own checks of what sign-off does not measure run after both levels.
signoff: reference-check signoff-bank signoff-top
	$(MAKE) --no-print-directory project-checks

# CONTINUOUS INTEGRATION
# Two groups side by side: the function checks of both levels, and the layout checks.
CI_CHECKS := reference-check signoff-function-bank signoff-function-top -- bank-report bank-check bank-early bank-equivalence top-early bump-sources-check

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
