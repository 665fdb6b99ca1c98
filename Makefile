# AZALEA-UPR router

BUILD ?= build
PYTHON ?= python3
PYTEST ?= /usr/bin/python3 -m pytest
# The sign-off's RTL reader crashed in about one run in nine on the flattened
# top: the clean-up pass of this Yosys build fails an assertion in one of its
# worker threads, whose report then recurses until that thread's stack runs out
# (core dump, 55,000 frames deep). With one thread Yosys starts no worker
# threads, and 14 runs in a row passed. Results do not depend on the count.
SIGNOFF ?= env YOSYS_MAX_THREADS=1 signoff
SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := help
.PHONY: help FORCE
.DELETE_ON_ERROR:

help:
	@echo "make ci        checks that CI runs (the test command)"
	@echo "make signoff   every level from a clean checkout to sign-off"
	@echo "make model     protocol model checks (outside CI)"
	@echo "make views     hand-off views of both levels, read back by make check-views"
	@echo "make rtl-equiv the working tree's RTL against RTL_EQUIV_BASE (release 1.6), both levels"

# Content stamps, so that a stage is redone when the content of its sources
# changes, not their dates (a fresh checkout gives every file a new date)
STAMP_DIR := $(BUILD)/stamps
src = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum $< | cut -d' ' -f1); if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

# The layout is built once, at the faster grade's constraints (1.10 GHz, core
# clock 909 ps), and signed off at both grades. Synthesis reads them too.
SLICE_SDC ?= constraints/upr_slice_1100_func.sdc
SLICE_SHIFT_SDC ?= constraints/upr_slice_1100_shift.sdc
TOP_SDC ?= constraints/upr_top_1100_func.sdc
TOP_SHIFT_SDC ?= constraints/upr_top_1100_shift.sdc

include tech/tech.mk
include tools/tools.mk
include flow/flow.mk
include flow/metal_eco.mk
-include model/model.mk

# Checks that CI runs
CI_OUT := $(BUILD)/signoff/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-serial ci-model ci-bench ci-bench-slice ci-bench-top ci-flow ci-early ci-equiv ci-floorplan
# The top's function checks run beside the others, since most of their time is
# one proof of the mutant check that keeps a single core busy
ci:
	$(MAKE) --no-print-directory -j 2 -O ci-bench-top ci-serial
	@echo "ci: every check passed"

ci-serial:
	$(MAKE) --no-print-directory -j 1 ci-model bench-backdoor ci-bench-slice ci-flow ci-early ci-equiv ci-floorplan

ci-model:
	@echo "ci: reference model tests"
	$(PYTEST) -q tests

ci-bench: ci-bench-slice ci-bench-top

ci-bench-slice:
	@echo "ci: function checks of the slice"
	$(SIGNOFF) run signoff/upr_slice.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/upr_slice_function

ci-bench-top:
	@echo "ci: function checks of the top"
	$(SIGNOFF) run signoff/upr_top.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/upr_top_function

ci-flow: slice-place top-place

ci-early: ci-flow
	@echo "ci: early sign-off of both placed levels"
	$(SIGNOFF) run signoff/upr_slice.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/upr_slice/7_global_place.def --out $(CI_OUT)/upr_slice_early
	$(SIGNOFF) run signoff/upr_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/upr_top/7_global_place.def --out $(CI_OUT)/upr_top_early

ci-equiv: equiv-slice-placed

ci-floorplan: slice-check top-check top-check-bad

# Lost-handle case of the slice's request release (outside CI and sign-off).
# Each task must find the case: with free grants, with the miss interlock cut,
# and under the top's grant rule, where a fence's handle release follows a
# decode miss released beside a discard.
FORMAL_OUT ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 1500
.PHONY: formal-release
formal-release:
	@mkdir -p $(FORMAL_OUT)
	@status=0; for task in free_bmc legal_bad legal_bmc; do \
	  out=$$(realpath -m $(FORMAL_OUT))/$$task; \
	  (cd formal && ulimit -v 8000000 && timeout $(FORMAL_TIMEOUT) sby -f -d $$out upr_release.sby $$task) \
	    > $(FORMAL_OUT)/$$task.log 2>&1; \
	  result=$$(grep -o "DONE ([A-Z]*" $(FORMAL_OUT)/$$task.log | tail -1 | cut -d'(' -f2); \
	  case $$task:$$result in \
	    free_bmc:FAIL|legal_bad:FAIL|legal_bmc:FAIL) echo "formal-release: $$task found the lost-handle case, as it must";; \
	    *) echo "FAIL: formal-release: $$task ended with '$${result:-no result}' (log $(FORMAL_OUT)/$$task.log)"; status=1;; \
	  esac; \
	done; exit $$status

include scripts/checks.mk
include scripts/fit.mk
include scripts/views.mk
include scripts/rtl_equiv.mk

# Every level from the sources to sign-off, the slice first, at both grades
# A missed stage margin stops it; give MARGINS=report to run on and record the miss.
# SIGNOFF_FLAGS passes options to every sign-off run (--record, --release).
# The project's checks run at the layout's grade, and those that read the
# functional constraints again at 1.06 GHz; both sets run before either fails.
.PHONY: signoff signoff-slice signoff-top
signoff: signoff-slice signoff-top
	@$(MAKE) -k checks CHECK_GRADE=1100; fast=$$?; \
	$(MAKE) -k checks-grade CHECK_GRADE=1060; slow=$$?; \
	[ $$fast -eq 0 ] && [ $$slow -eq 0 ] || { echo "signoff: the project's checks failed at one grade or both"; exit 1; }

# The two slice runs (about 14 GB each) may go side by side under make -j 2;
# the top's runs (up to 42 GB) go one after the other
signoff-slice: signoff-upr_slice signoff-upr_slice_1100

.PHONY: signoff-upr_slice signoff-upr_slice_1100
signoff-upr_slice signoff-upr_slice_1100: signoff-%: slice-final
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1; \
	status=$$?; tail -3 $(BUILD)/signoff/$*.log; exit $$status

signoff-top: top-final signoff-slice
	$(SIGNOFF) run signoff/upr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/upr_top
	$(SIGNOFF) run signoff/upr_top_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/upr_top_1100
