# Proofs that revision 1.4 is revision 1.3 folded into the sources. Included by the top Makefile
# after flow/eco.mk. The reference holds revision 1.3 as shipped (commit 587dc0e, its frozen RTL
# and bench with the release's patches applied), and make reference-check holds it to its sums.
#
#   make fold-equivalence    all four proofs
#   make release-1.3         release 1.3 built from its own commit, checked against its sums
#   make release-1.4         release 1.4 built from its own commit, checked against its sums
#   make release-1.5         release 1.5 built from its own commit, checked against its sums
#   make grade-equivalence   release 1.5's final netlists against release 1.4's

REFERENCE := reference/release_1_3
FOLD := build/fold
RELEASE13_COMMIT := 587dc0e
RELEASE13 := build/release_1_3
REFERENCE_BANK_RTL = $(addprefix $(REFERENCE)/,$(ACL_BANK_RTL))
REFERENCE_TOP_RTL = $(addprefix $(REFERENCE)/,$(TOP_RTL))

.PHONY: release-1.3 release-1.4 release-1.5 grade-equivalence grade-final-bank grade-final-top fold-equivalence fold-synth-bank fold-synth-top fold-final-bank fold-final-top

# RELEASE 1.3
# A clone of this repository at the release commit, built in a folder of its own with the make
# variables of this call cleared, its final layouts and netlists checked against the sums of
# release 1.3's own clean build, and the sources it patched against the reference.
$(RELEASE13)/built: $(REFERENCE)/shipped.sha256
	rm -rf $(RELEASE13) && mkdir -p $(RELEASE13)
	git clone -q --no-checkout . $(RELEASE13)/src
	git -C $(RELEASE13)/src checkout -q $(RELEASE13_COMMIT)
	mkdir -p $(RELEASE13)/src/build
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(RELEASE13)/src release-layouts > $(RELEASE13)/build.log 2>&1 \
	  || (tail -20 $(RELEASE13)/build.log; exit 1)
	cd $(RELEASE13)/src && sha256sum --strict --check $(abspath $(REFERENCE)/shipped.sha256)
	diff -r $(RELEASE13)/src/build/eco/src/rtl $(REFERENCE)/rtl
	diff -r $(RELEASE13)/src/build/eco/src/model $(REFERENCE)/model
	diff $(RELEASE13)/src/build/eco/src/tb/acl_tb.sv $(REFERENCE)/tb/acl_tb.sv
	touch $@

release-1.3: $(RELEASE13)/built

# RELEASE 1.4
# Release 1.4 (commit 7dd6857) is built from its own commit, as release 1.3 is, and its final
# layouts and netlists are checked against the sums of its own clean build. Its final netlists are
# also the reference for release 1.5's, whose registers keep their cycle behavior.
RELEASE14_COMMIT := 7dd6857
RELEASE14 := build/release_1_4
RELEASE14_SUMS := reference/release_1_4/shipped.sha256

$(RELEASE14)/built: $(RELEASE14_SUMS)
	rm -rf $(RELEASE14) && mkdir -p $(RELEASE14)
	git clone -q --no-checkout . $(RELEASE14)/src
	git -C $(RELEASE14)/src checkout -q $(RELEASE14_COMMIT)
	mkdir -p $(RELEASE14)/src/build
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(RELEASE14)/src bank-views top-gds > $(RELEASE14)/build.log 2>&1 \
	  || (tail -20 $(RELEASE14)/build.log; exit 1)
	cd $(RELEASE14)/src && sha256sum --strict --check $(abspath $(RELEASE14_SUMS))
	touch $@

release-1.4: $(RELEASE14)/built

# RELEASE 1.5
# Release 1.5 (commit 632fe85), the 1.2 GHz grade on the typical SRAM view, is built from its own
# commit in the same way, and its final layouts and netlists are checked against the sums of its
# clean build.
RELEASE15_COMMIT := 632fe85
RELEASE15 := build/release_1_5
RELEASE15_SUMS := reference/release_1_5/shipped.sha256

$(RELEASE15)/built: $(RELEASE15_SUMS)
	rm -rf $(RELEASE15) && mkdir -p $(RELEASE15)
	git clone -q --no-checkout . $(RELEASE15)/src
	git -C $(RELEASE15)/src checkout -q $(RELEASE15_COMMIT)
	mkdir -p $(RELEASE15)/src/build
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(RELEASE15)/src bank-views top-gds > $(RELEASE15)/build.log 2>&1 \
	  || (tail -20 $(RELEASE15)/build.log; exit 1)
	cd $(RELEASE15)/src && sha256sum --strict --check $(abspath $(RELEASE15_SUMS))
	touch $@

release-1.5: $(RELEASE15)/built

# EQUIVALENCE
# Run in the job's own folder, with the inputs one folder below it.
# $(call fold_check,design,folder,reference command,netlist,job)
define fold_check
	rm -rf $(2) && mkdir -p $(2)/in
	$(3) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; exit 1)
	cp $(4) $(2)/in/netlist.v
	sed -e 's|TOP|$(1)|' -e 's|LIBRARIES|[$(subst $(space),$(comma)$(space),$(strip $(realpath $(EQUIVALENCE_LIBRARIES))))]|' \
	  $(5) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(CHECK_EQUIVALENCE) job.yaml > run.log 2>&1 || (tail -5 $(EQUIVALENCE_LOG); exit 1)
	@tail -1 $(2)/$(EQUIVALENCE_LOG)
endef

# Each level's synthesized netlist against the reference's RTL, every port compared. The reference's
# RTL equals rtl/, so these repeat the flow's own check of the netlist; the final netlists against
# release 1.3's below carry the fold.
fold-synth-bank: $(B)/synth/acl_bank.v
	$(call fold_check,acl_bank,$(FOLD)/synth_bank,$(call EQUIVALENCE_FULL_REFERENCE,acl_bank,$(FOLD)/synth_bank/in/reference.v,$(REFERENCE_BANK_RTL)),$<,$(EQUIVALENCE_JOB))

fold-synth-top: $(T)/synth/bodrog_acl.v
	$(call fold_check,bodrog_acl,$(FOLD)/synth_top,$(call EQUIVALENCE_FULL_REFERENCE,bodrog_acl,$(FOLD)/synth_top/in/reference.v,$(REFERENCE_TOP_RTL),acl_bank),$<,$(EQUIVALENCE_TOP_JOB))

# Each level's final netlist against release 1.3's, scan held off and the scan outputs left out
# of both. The shipped netlists list the fill, decap and tap cells, which have no function and are
# left out of the reference. The top compares the banks at their pins, the bank's reference RTL
# giving the box its ports.
$(FOLD)/shipped/%.v: $(RELEASE13)/built
	@mkdir -p $(@D)
	sed -E '/^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' $(RELEASE13)/src/build/eco/$*/$*.v > $@

fold-final-bank: $(ACL_BANK_FINAL)/acl_bank.v $(FOLD)/shipped/acl_bank.v
	$(call fold_check,acl_bank,$(FOLD)/final_bank,$(call EQUIVALENCE_REFERENCE,acl_bank,$(FOLD)/final_bank/in/reference.v,$(FOLD)/shipped/acl_bank.v),$(ACL_BANK_FINAL)/acl_bank_equivalence.v,$(EQUIVALENCE_JOB))

fold-final-top: $(TOP_FINAL)/bodrog_acl.v $(FOLD)/shipped/bodrog_acl.v
	$(call fold_check,bodrog_acl,$(FOLD)/final_top,$(call EQUIVALENCE_REFERENCE,bodrog_acl,$(FOLD)/final_top/in/reference.v,$(REFERENCE_BANK_RTL) $(FOLD)/shipped/bodrog_acl.v,acl_bank),$(TOP_FINAL)/bodrog_acl_equivalence.v,$(EQUIVALENCE_TOP_JOB))

fold-equivalence: fold-synth-bank fold-synth-top fold-final-bank fold-final-top

# RELEASE 1.5 AGAINST RELEASE 1.4
# Each level's final netlist against release 1.4's, scan held off, so that every register keeps its
# cycle behavior at the new speed grade.
$(FOLD)/release_1_4/%.v: $(RELEASE14)/built
	@mkdir -p $(@D)
	sed -E '/^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' $(RELEASE14)/src/build/$*/final/$*.v > $@

grade-final-bank: $(ACL_BANK_FINAL)/acl_bank.v $(FOLD)/release_1_4/acl_bank.v
	$(call fold_check,acl_bank,$(FOLD)/grade_bank,$(call EQUIVALENCE_REFERENCE,acl_bank,$(FOLD)/grade_bank/in/reference.v,$(FOLD)/release_1_4/acl_bank.v),$(ACL_BANK_FINAL)/acl_bank_equivalence.v,$(EQUIVALENCE_JOB))

grade-final-top: $(TOP_FINAL)/bodrog_acl.v $(FOLD)/release_1_4/bodrog_acl.v
	$(call fold_check,bodrog_acl,$(FOLD)/grade_top,$(call EQUIVALENCE_REFERENCE,bodrog_acl,$(FOLD)/grade_top/in/reference.v,$(ACL_BANK_RTL) $(FOLD)/release_1_4/bodrog_acl.v,acl_bank),$(TOP_FINAL)/bodrog_acl_equivalence.v,$(EQUIVALENCE_TOP_JOB))

grade-equivalence: grade-final-bank grade-final-top
