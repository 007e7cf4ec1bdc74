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
include flow/handoff.mk
include tb/tb.mk
include scripts/checks.mk

# REVISION 1.3 REFERENCE
# Revision 1.3 as shipped (commit 587dc0e, the frozen RTL and the bench with the release's patches
# applied), kept for the bench and the equivalence of revision 1.4.
REFERENCE := reference/release_1_3

reference-check:
	cd $(REFERENCE) && sha256sum --strict --check SHA256SUMS

# SIGN-OFF
# The bench's changes come first, on revision 1.3 as shipped: the function checks judge the
# reference RTL with the current bench. Release 1.3's layouts are built from its own commit.
# Each partial run gets its own folder, since a run empties the folder it writes.
SIGNOFF_OUT := build/signoff

.PHONY: help ci reference-check signoff-function-bank signoff-function-top signoff

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 3

signoff-function-bank:
	signoff run signoff/acl_bank_eco.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acl_bank_eco.function

signoff-function-top:
	signoff run signoff/bodrog_acl_eco.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bodrog_acl_eco.function

signoff: reference-check signoff-function-bank signoff-function-top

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
	@echo "make release-layouts    release 1.2's layouts changed by the ECO patches in build/eco"
	@echo "make eco-timing         each ECO gate's paths in both modes, setup at SS and hold at FF"
	@echo "make signoff            base layouts, both patches, sign-off of both levels and the project checks"
	@echo "make handoff            hand-off views of both levels in build/handoff (handoff-check, handoff-commit)"
