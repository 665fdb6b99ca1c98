# Project checks beside sign-off

BUILD ?= build
PYTHON ?= python3
CHECKS := $(BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := sim/fakeregfile_128x64.sv
CLOCK_SPREAD_LIMIT_PS ?= 15
CORRELATION_PATHS ?= 500

# Final views once the layout reaches them, placed views until then
final = $(BUILD)/$(1)/final/$(1)
have_final = $(and $(wildcard $(call final,upr_slice).v),$(wildcard $(call final,upr_top).v))
CHECK_VIEW ?= $(if $(have_final),final,place)
check_netlist = $(if $(filter final,$(CHECK_VIEW)),$(call final,$(1)).v,$(CHECKS)/netlists/$(1)_place.v)
check_def = $(if $(filter final,$(CHECK_VIEW)),$(call final,$(1)).def,$(BUILD)/$(1)/8_place.def)

.PHONY: checks check-scan check-xprop check-targets check-clock-arrival check-flat-timing \
  check-correlation check-selftest check-scan-bad check-xprop-bad check-targets-bad check-correlation-bad

# Cell models and placed netlists
$(CHECKS)/sim/cells.v: scripts/sim_cells.py
	$(PYTHON) scripts/sim_cells.py --models $(CELL_MODEL_DIR) $@

$(CHECKS)/netlists/%_place.v: $(BUILD)/%/8_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) -log $(CHECKS)/netlists/$*_place.log scripts/write_netlist.tcl

SIM_MODELS = $(CHECKS)/sim/cells.v $(MACRO_MODELS)

# Scan shift through every chain
check-scan: $(CHECKS)/sim/cells.v $(call check_netlist,upr_slice) $(call check_netlist,upr_top)
	@echo "check-scan: $(CHECK_VIEW) netlists"
	$(PYTHON) scripts/scan_shift.py --level upr_slice --netlist $(call check_netlist,upr_slice) \
	  --chains $(BUILD)/upr_slice/reports/scan_chains.txt \
	  --models $(SIM_MODELS) --simulator "$(SIMULATE)" --out $(CHECKS)/scan/upr_slice
	$(PYTHON) scripts/scan_shift.py --level upr_top --netlist $(call check_netlist,upr_top) \
	  --chains $(BUILD)/upr_top/reports/scan_chains.txt \
	  --block-netlist $(call check_netlist,upr_slice) --block-chains $(BUILD)/upr_slice/reports/scan_chains.txt \
	  --models $(SIM_MODELS) --simulator "$(SIMULATE)" --out $(CHECKS)/scan/upr_top

# Control outputs known after reset, RTL and netlists
check-xprop: $(CHECKS)/sim/cells.v $(call check_netlist,upr_slice) $(call check_netlist,upr_top)
	$(PYTHON) scripts/xprop_reset.py --level upr_slice --design designs/upr_slice.json \
	  --models $(SIM_MODELS) --simulator "$(SIMULATE)" --out $(CHECKS)/xprop/upr_slice_rtl
	$(PYTHON) scripts/xprop_reset.py --level upr_top --design designs/upr_top.json \
	  --models $(SIM_MODELS) --simulator "$(SIMULATE)" --out $(CHECKS)/xprop/upr_top_rtl
	$(PYTHON) scripts/xprop_reset.py --level upr_slice --netlist $(call check_netlist,upr_slice) \
	  --models $(SIM_MODELS) --simulator "$(SIMULATE)" --out $(CHECKS)/xprop/upr_slice_$(CHECK_VIEW)
	$(PYTHON) scripts/xprop_reset.py --level upr_top --netlist $(call check_netlist,upr_top) \
	  --block-netlist $(call check_netlist,upr_slice) \
	  --models $(SIM_MODELS) --simulator "$(SIMULATE)" --out $(CHECKS)/xprop/upr_top_$(CHECK_VIEW)

# Threshold mix, slice utilization and channels
check-targets: $(call check_def,upr_slice) $(call check_def,upr_top) $(BUILD)/upr_slice/views/upr_slice.lef
	$(PYTHON) scripts/check_targets.py --slice-def $(call check_def,upr_slice) --top-def $(call check_def,upr_top) \
	  --slice-lef $(BUILD)/upr_slice/views/upr_slice.lef --floorplan-report $(BUILD)/upr_slice/reports/floorplan.txt

# Clock arrival at the six slices. Before the tree exists this runs on the
# placed top with ideal clocks, and fails.
check-clock-arrival:
	@mkdir -p $(CHECKS)/clock
	@if [ -f $(call final,upr_top).odb ]; then \
	  echo "check-clock-arrival: final top"; \
	  $(TOP_ENV) CHECK_DB=$(call final,upr_top).odb CHECK_SPEF=$(call final,upr_top)_ss.spef \
	    CHECK_SKEW_LIMIT=$(CLOCK_SPREAD_LIMIT_PS) \
	    $(PNR_RUN) -log $(CHECKS)/clock/arrival.log scripts/slice_clock_arrival.tcl; \
	else \
	  echo "check-clock-arrival: no final top, dry run on the placed top"; \
	  $(TOP_ENV) CHECK_DB=$(BUILD)/upr_top/8_place.odb CHECK_SKEW_LIMIT=$(CLOCK_SPREAD_LIMIT_PS) \
	    $(PNR_RUN) -log $(CHECKS)/clock/arrival.log scripts/slice_clock_arrival.tcl; \
	fi

# Flat timing across both levels. Until extracted parasitics exist, the
# placed levels run with estimates, and the check fails.
$(CHECKS)/flat/%_place.spef: $(BUILD)/%/8_place.odb scripts/estimate_spef.tcl
	@mkdir -p $(@D)
	$(if $(filter upr_top,$*),$(TOP_ENV),$(SLICE_ENV)) CHECK_DB=$< CHECK_SPEF=$@ \
	  $(PNR_RUN) -log $(CHECKS)/flat/$*_estimate.log scripts/estimate_spef.tcl

ifeq ($(CHECK_VIEW),final)
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --pnr "$(PNR_RUN)" --out $(CHECKS)/flat/final \
	  --top-netlist $(call final,upr_top).v --slice-netlist $(call final,upr_slice).v \
	  --top-spef '$(call final,upr_top)_{corner}.spef' --slice-spef '$(call final,upr_slice)_{corner}.spef'
else
check-flat-timing: $(CHECKS)/netlists/upr_slice_place.v $(CHECKS)/netlists/upr_top_place.v \
  $(CHECKS)/flat/upr_slice_place.spef $(CHECKS)/flat/upr_top_place.spef
	$(PYTHON) scripts/flat_timing.py --pnr "$(PNR_RUN)" --out $(CHECKS)/flat/place --estimated \
	  --top-netlist $(CHECKS)/netlists/upr_top_place.v --slice-netlist $(CHECKS)/netlists/upr_slice_place.v \
	  --top-spef $(CHECKS)/flat/upr_top_place.spef --slice-spef $(CHECKS)/flat/upr_slice_place.spef
endif

# Global route against extraction, worst setup paths at SS
CORRELATION_ROUTED = $(BUILD)/$(1)/10_global_route.odb
correlation_level = \
	@echo "check-correlation: $(1)"; \
	for file in $(call CORRELATION_ROUTED,$(1)) $(call final,$(1)).odb $(call final,$(1))_ss.spef; do \
	  [ -f $$file ] || { echo "FAIL: check-correlation needs $$file"; exit 1; }; \
	done; \
	$(2) CHECK_DB=$(call CORRELATION_ROUTED,$(1)) CHECK_PARASITICS=global_routing CHECK_PROPAGATED=1 \
	  CHECK_PATH_COUNT=$$(( $(CORRELATION_PATHS) * 4 )) CHECK_PATHS=$(CHECKS)/correlation/$(1)_routed.json \
	  $(PNR_RUN) -log $(CHECKS)/correlation/$(1)_routed.log scripts/path_report.tcl && \
	$(2) CHECK_DB=$(call final,$(1)).odb CHECK_PARASITICS=$(call final,$(1))_ss.spef CHECK_PROPAGATED=1 \
	  CHECK_PATH_COUNT=$(CORRELATION_PATHS) CHECK_PATHS=$(CHECKS)/correlation/$(1)_extracted.json \
	  $(PNR_RUN) -log $(CHECKS)/correlation/$(1)_extracted.log scripts/path_report.tcl && \
	$(PYTHON) scripts/correlation.py --paths $(CORRELATION_PATHS) \
	  --routed $(CHECKS)/correlation/$(1)_routed.json --extracted $(CHECKS)/correlation/$(1)_extracted.json

check-correlation:
	@mkdir -p $(CHECKS)/correlation
	$(call correlation_level,upr_slice,$(SLICE_ENV))
	$(call correlation_level,upr_top,$(TOP_ENV))

# Each check seen to fail on a known bad input
check-scan-bad: $(CHECKS)/sim/cells.v $(CHECKS)/netlists/upr_slice_place.v
	$(PYTHON) scripts/netlist_fault.py --swap-scan $(CHECKS)/netlists/upr_slice_place.v $(CHECKS)/bad/scan/upr_slice.v
	@! $(PYTHON) scripts/scan_shift.py --level upr_slice --netlist $(CHECKS)/bad/scan/upr_slice.v \
	  --chains $(BUILD)/upr_slice/reports/scan_chains.txt \
	  --models $(SIM_MODELS) --simulator "$(SIMULATE)" --out $(CHECKS)/bad/scan || \
	  { echo "check-scan-bad: the swapped chain was not found"; exit 1; }
	@echo "check-scan-bad: the swapped chain failed, as it must"

check-xprop-bad: $(CHECKS)/sim/cells.v $(CHECKS)/netlists/upr_slice_place.v
	$(PYTHON) scripts/netlist_fault.py --cut-driver lnk_rq_in_credit \
	  $(CHECKS)/netlists/upr_slice_place.v $(CHECKS)/bad/xprop/upr_slice.v
	@! $(PYTHON) scripts/xprop_reset.py --level upr_slice --netlist $(CHECKS)/bad/xprop/upr_slice.v \
	  --models $(SIM_MODELS) --simulator "$(SIMULATE)" --out $(CHECKS)/bad/xprop || \
	  { echo "check-xprop-bad: the unknown credit was not found"; exit 1; }
	@echo "check-xprop-bad: the unknown credit failed, as it must"

check-targets-bad:
	@! $(PYTHON) scripts/check_targets.py --slice-def tests/cases/check_targets_bad_slice.def \
	  --top-def tests/cases/check_targets_bad_top.def --slice-lef tests/cases/check_targets_bad_slice.lef \
	  --floorplan-report tests/cases/check_targets_bad_floorplan.txt || \
	  { echo "check-targets-bad: the bad layout passed"; exit 1; }
	@echo "check-targets-bad: the bad layout failed, as it must"

check-correlation-bad:
	@! $(PYTHON) scripts/correlation.py --paths 3 --routed tests/cases/correlation_bad_routed.json \
	  --extracted tests/cases/correlation_bad_extracted.json || \
	  { echo "check-correlation-bad: the bad reports passed"; exit 1; }
	@echo "check-correlation-bad: the bad reports failed, as they must"

check-selftest: check-scan-bad check-xprop-bad check-targets-bad check-correlation-bad

# Every check that the existing layout allows
CHECKS_READY := check-selftest check-scan check-xprop check-targets
CHECKS_WAITING :=
ifneq ($(wildcard $(call final,upr_top).odb),)
CHECKS_READY += check-clock-arrival check-flat-timing
else
CHECKS_WAITING += check-clock-arrival check-flat-timing
endif
ifneq ($(and $(wildcard $(call CORRELATION_ROUTED,upr_slice)),$(wildcard $(call final,upr_slice)_ss.spef),$(wildcard $(call CORRELATION_ROUTED,upr_top)),$(wildcard $(call final,upr_top)_ss.spef)),)
CHECKS_READY += check-correlation
else
CHECKS_WAITING += check-correlation
endif

checks: $(CHECKS_READY)
	@echo "checks: passed $(CHECKS_READY)"
	@$(if $(CHECKS_WAITING),echo "checks: NOT RUN for want of a final layout: $(CHECKS_WAITING)")
