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

# Content stamps, so that a stage is redone when the content of its sources
# changes, not their dates (a fresh checkout gives every file a new date)
STAMP_DIR := $(BUILD)/stamps
src = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum $< | cut -d' ' -f1); if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

include tech/tech.mk
include tools/tools.mk
include flow/flow.mk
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

ci-floorplan: slice-check
include scripts/checks.mk
include scripts/fit.mk
include scripts/views.mk

# Every level from the sources to sign-off, the slice first
# A missed stage margin stops it; give MARGINS=report to run on and record the miss.
# SIGNOFF_FLAGS passes options to both sign-off runs (--record, --release).
.PHONY: signoff signoff-slice signoff-top
signoff: signoff-slice signoff-top
	$(MAKE) -k checks

signoff-slice: slice-final
	$(SIGNOFF) run signoff/upr_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/upr_slice

signoff-top: top-final signoff-slice
	$(SIGNOFF) run signoff/upr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/upr_top
