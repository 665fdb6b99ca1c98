# AZALEA-UPR router

BUILD ?= build
PYTHON ?= python3
PYTEST ?= /usr/bin/python3 -m pytest
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := help
.PHONY: help FORCE
.DELETE_ON_ERROR:

help:
	@echo "make ci        checks that CI runs (the test command)"
	@echo "make signoff   every level from a clean checkout to sign-off"
	@echo "make model     protocol model checks (outside CI)"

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
