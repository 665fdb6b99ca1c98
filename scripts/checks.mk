# Project checks beside sign-off

BUILD ?= build
PYTHON ?= python3
CHECKS := $(BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := sim/fakeregfile_128x64.sv
CLOCK_SPREAD_LIMIT_PS ?= 15
CORRELATION_PATHS ?= 500

# Grade of the checks that read the functional constraints: 1100 (core clock
# 909 ps, the layout's own) or 1060 (943 ps). Each grade writes its own folder.
CHECK_GRADE ?= 1100
grade_suffix = $(if $(filter 1060,$(CHECK_GRADE)),,_$(CHECK_GRADE))
grade_sdc = FLOW_SDC=constraints/$(1)$(grade_suffix)_func.sdc FLOW_SHIFT_SDC=constraints/$(1)$(grade_suffix)_shift.sdc
GRADE_CHECKS := $(CHECKS)/grade_$(CHECK_GRADE)
SLICE_CHECK_ENV = $(SLICE_ENV) $(call grade_sdc,upr_slice)
TOP_CHECK_ENV = $(TOP_ENV) $(call grade_sdc,upr_top)

# Final views once the layout reaches them, placed views until then
final = $(BUILD)/$(1)/final/$(1)
have_final = $(and $(wildcard $(call final,upr_slice).v),$(wildcard $(call final,upr_top).v))
CHECK_VIEW ?= $(if $(have_final),final,place)
check_netlist = $(if $(filter final,$(CHECK_VIEW)),$(call final,$(1)).v,$(CHECKS)/netlists/$(1)_place.v)
check_def = $(if $(filter final,$(CHECK_VIEW)),$(call final,$(1)).def,$(BUILD)/$(1)/8_place.def)

.PHONY: checks check-scan check-xprop check-targets check-clock-arrival check-flat-timing \
  check-correlation check-correlation-upr_slice check-correlation-upr_top check-selftest check-scan-bad check-xprop-bad check-targets-bad check-correlation-bad \
  check-flat-timing-bad check-clock-slew check-clock-slew-bad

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
	@mkdir -p $(GRADE_CHECKS)/clock
	@if [ -f $(call final,upr_top).odb ]; then \
	  echo "check-clock-arrival: final top, grade $(CHECK_GRADE)"; \
	  $(TOP_CHECK_ENV) CHECK_DB=$(call final,upr_top).odb CHECK_SPEF=$(call final,upr_top)_ss.spef \
	    CHECK_SKEW_LIMIT=$(CLOCK_SPREAD_LIMIT_PS) \
	    $(PNR_RUN) -log $(GRADE_CHECKS)/clock/arrival.log scripts/slice_clock_arrival.tcl; \
	else \
	  echo "check-clock-arrival: no final top, dry run on the placed top"; \
	  $(TOP_CHECK_ENV) CHECK_DB=$(BUILD)/upr_top/8_place.odb CHECK_SKEW_LIMIT=$(CLOCK_SPREAD_LIMIT_PS) \
	    $(PNR_RUN) -log $(GRADE_CHECKS)/clock/arrival.log scripts/slice_clock_arrival.tcl; \
	fi

# Flat timing across both levels. Until extracted parasitics exist, the
# placed levels run with estimates, and the check fails.
$(CHECKS)/flat/%_place.spef: $(BUILD)/%/8_place.odb scripts/estimate_spef.tcl
	@mkdir -p $(@D)
	$(if $(filter upr_top,$*),$(TOP_ENV),$(SLICE_ENV)) CHECK_DB=$< CHECK_SPEF=$@ \
	  $(PNR_RUN) -log $(CHECKS)/flat/$*_estimate.log scripts/estimate_spef.tcl

# Each of the four sessions takes seconds, so two at a time on two threads each suffice.
FLAT_TIMING_JOBS ?= 2
FLAT_TIMING_THREADS ?= 2
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --jobs $(FLAT_TIMING_JOBS) --libs '$(BUILD)/tech/libs_{corner}.txt' \
  --sdc 'constraints/upr_top$(grade_suffix)_{mode}.sdc' \
  --pnr "$(PNR) -exit -no_splash -threads $(FLAT_TIMING_THREADS)"

ifeq ($(CHECK_VIEW),final)
check-flat-timing:
	$(FLAT_TIMING) --out $(GRADE_CHECKS)/flat/final \
	  --top-netlist $(call final,upr_top).v --slice-netlist $(call final,upr_slice).v \
	  --top-spef '$(call final,upr_top)_{corner}.spef' --slice-spef '$(call final,upr_slice)_{corner}.spef'
else
check-flat-timing: $(CHECKS)/netlists/upr_slice_place.v $(CHECKS)/netlists/upr_top_place.v \
  $(CHECKS)/flat/upr_slice_place.spef $(CHECKS)/flat/upr_top_place.spef
	$(FLAT_TIMING) --out $(GRADE_CHECKS)/flat/place --estimated \
	  --top-netlist $(CHECKS)/netlists/upr_top_place.v --slice-netlist $(CHECKS)/netlists/upr_slice_place.v \
	  --top-spef $(CHECKS)/flat/upr_top_place.spef --slice-spef $(CHECKS)/flat/upr_slice_place.spef
endif

# Clock network slew against the SDC's clock-path limit, at every level, corner
# and mode of the final layouts. Each of the twelve sessions takes a few seconds,
# so two at a time on two threads each suffice.
CLOCK_SLEW_JOBS ?= 2
CLOCK_SLEW_THREADS ?= 2
CLOCK_SLEW_OUT ?= $(GRADE_CHECKS)/clock_slew
CLOCK_SLEW_SESSIONS := $(foreach level,upr_slice upr_top,$(foreach corner,ss tt ff,$(foreach mode,func shift,$(level)-$(corner)-$(mode))))
clock_slew_part = $(word $(2),$(subst -, ,$(1)))
clock_slew_env = $(if $(filter upr_top,$(1)),$(TOP_CHECK_ENV),$(SLICE_CHECK_ENV))
clock_slew_run = \
	$(1) CHECK_DB=$(2) CHECK_SPEF=$(3) CHECK_CORNER=$(4) CHECK_MODE=$(5) CHECK_TABLE=$(6).tsv \
	  $(PNR_RUN) -log $(6).log scripts/clock_slew.tcl > /dev/null; status=$$?; \
	grep -E "^(clock slew|PASS|FAIL|ERROR|Error| +[0-9.]+ ps )" $(6).log; exit $$status
clock_slew_session = $(call clock_slew_run,$(call clock_slew_env,$(1)),$(call final,$(1)).odb,$(call final,$(1))_$(2).spef,$(2),$(3),$(CLOCK_SLEW_OUT)/$(1)_$(2)_$(3))

.PHONY: $(addprefix clock-slew-,$(CLOCK_SLEW_SESSIONS))
$(addprefix clock-slew-,$(CLOCK_SLEW_SESSIONS)): LAYOUT_THREADS = $(CLOCK_SLEW_THREADS)
$(addprefix clock-slew-,$(CLOCK_SLEW_SESSIONS)): clock-slew-%:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@$(call clock_slew_session,$(call clock_slew_part,$*,1),$(call clock_slew_part,$*,2),$(call clock_slew_part,$*,3))

# Run every session before failing on any, then list the worst pin or failure of each
check-clock-slew:
	@echo "check-clock-slew: $(words $(CLOCK_SLEW_SESSIONS)) sessions, $(CLOCK_SLEW_JOBS) at a time"
	@$(MAKE) --no-print-directory -k -j $(CLOCK_SLEW_JOBS) $(addprefix clock-slew-,$(CLOCK_SLEW_SESSIONS)); status=$$?; \
	echo "check-clock-slew: worst pin of each level, corner and mode"; \
	for session in $(subst -,_,$(CLOCK_SLEW_SESSIONS)); do \
	  grep -h -E "^clock slew .* pins, worst|^FAIL" $(CLOCK_SLEW_OUT)/$$session.log 2>/dev/null || \
	    echo "clock slew $$session: no result"; \
	done; \
	[ $$status -eq 0 ] || { echo "FAIL: check-clock-slew failed in one session or more"; exit 1; }
	@echo "check-clock-slew: every clock network pin within its limit"

# Global route against extraction, worst setup paths at SS
# Both sides time the final netlist, once with its extraction and once with the
# flow's global-route estimate on routes made again on it, and pair paths by start,
# end and the endpoint's transition. The global-route stage's own database gives a
# second figure for information only, since the later repairs change its netlist.
CORRELATION_BUILD ?= $(BUILD)
CORRELATION_OUT ?= $(GRADE_CHECKS)/correlation
CORRELATION_THREADS ?= 4
CORRELATION_ROUTED = $(CORRELATION_BUILD)/$(1)/10_global_route.odb
correlation_final = $(CORRELATION_BUILD)/$(1)/final/$(1)
correlation_run = $(2) FLOW_BUILD=$(CORRELATION_BUILD) CHECK_PROPAGATED=1 $(3) \
	  $(PNR_RUN) -log $(CORRELATION_OUT)/$(1)_$(4).log scripts/path_report.tcl > /dev/null || \
	  { tail -20 $(CORRELATION_OUT)/$(1)_$(4).log; exit 1; }
correlation_level = \
	@set -e; \
	for file in $(call correlation_final,$(1)).odb $(call correlation_final,$(1))_ss.spef; do \
	  [ -f $$file ] || { echo "FAIL: check-correlation needs $$file"; exit 1; }; \
	done; \
	echo "check-correlation: $(1), worst paths with extraction"; \
	$(call correlation_run,$(1),$(2),CHECK_DB=$(call correlation_final,$(1)).odb \
	  CHECK_PARASITICS=$(call correlation_final,$(1))_ss.spef CHECK_PATH_COUNT=$(CORRELATION_PATHS) \
	  CHECK_PATHS=$(CORRELATION_OUT)/$(1)_extracted.tsv,extracted); \
	echo "check-correlation: $(1), global route of the final netlist"; \
	$(call correlation_run,$(1),$(2),CHECK_DB=$(call correlation_final,$(1)).odb CHECK_PARASITICS=global_route \
	  CHECK_ROUTED_DB=$(CORRELATION_OUT)/$(1)_global_route.odb,route); \
	echo "check-correlation: $(1), the same paths with the global-route estimate"; \
	$(call correlation_run,$(1),$(2),CHECK_DB=$(CORRELATION_OUT)/$(1)_global_route.odb \
	  CHECK_PARASITICS=global_routing CHECK_PATH_COUNT=$(CORRELATION_PATHS) \
	  CHECK_PAIRS=$(CORRELATION_OUT)/$(1)_extracted.tsv CHECK_PATHS=$(CORRELATION_OUT)/$(1)_routed.tsv,routed); \
	rm -f $(CORRELATION_OUT)/$(1)_global_route.odb; \
	earlier=; \
	if [ -f $(call CORRELATION_ROUTED,$(1)) ]; then \
	  echo "check-correlation: $(1), the same paths on $(call CORRELATION_ROUTED,$(1))"; \
	  $(call correlation_run,$(1),$(2),CHECK_DB=$(call CORRELATION_ROUTED,$(1)) CHECK_PARASITICS=global_routing \
	    CHECK_PATH_COUNT=$(CORRELATION_PATHS) CHECK_PAIRS=$(CORRELATION_OUT)/$(1)_extracted.tsv \
	    CHECK_PATHS=$(CORRELATION_OUT)/$(1)_earlier.tsv,earlier); \
	  earlier="--earlier $(CORRELATION_OUT)/$(1)_earlier.tsv"; \
	else \
	  echo "check-correlation: $(1), no $(call CORRELATION_ROUTED,$(1)), so no figure for the global-route stage"; \
	fi; \
	$(PYTHON) scripts/correlation.py --paths $(CORRELATION_PATHS) $$earlier \
	  --routed $(CORRELATION_OUT)/$(1)_routed.tsv --extracted $(CORRELATION_OUT)/$(1)_extracted.tsv \
	  --table $(CORRELATION_OUT)/$(1)_paths.tsv

# Check both levels before failing on either
check-correlation:
	@mkdir -p $(CORRELATION_OUT)
	@$(MAKE) --no-print-directory check-correlation-upr_slice; slice=$$?; \
	$(MAKE) --no-print-directory check-correlation-upr_top; top=$$?; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ] || { echo "FAIL: check-correlation failed at one level or both"; exit 1; }

check-correlation-upr_slice check-correlation-upr_top: LAYOUT_THREADS = $(CORRELATION_THREADS)
check-correlation-upr_slice:
	@mkdir -p $(CORRELATION_OUT)
	$(call correlation_level,upr_slice,$(SLICE_CHECK_ENV))

check-correlation-upr_top:
	@mkdir -p $(CORRELATION_OUT)
	$(call correlation_level,upr_top,$(TOP_CHECK_ENV))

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

# One path 8% off, one paired only with the other endpoint transition, and WNS 20 ps apart
check-correlation-bad:
	@mkdir -p $(CHECKS)/bad/correlation
	@! $(PYTHON) scripts/correlation.py --paths 4 --routed tests/cases/correlation_bad_routed.tsv \
	  --extracted tests/cases/correlation_bad_extracted.tsv > $(CHECKS)/bad/correlation/report.txt 2>&1 || \
	  { cat $(CHECKS)/bad/correlation/report.txt; echo "check-correlation-bad: the bad reports passed"; exit 1; }
	@cat $(CHECKS)/bad/correlation/report.txt
	@for fault in "FAIL  1 of the worst paths have no path" "FAIL  1 of 3 paths differ by more than 5%" \
	  "FAIL  WNS 10.000 ps after global route, -10.000 ps extracted"; do \
	  grep -q "$$fault" $(CHECKS)/bad/correlation/report.txt || \
	    { echo "check-correlation-bad: not found: $$fault"; exit 1; }; \
	done
	@echo "check-correlation-bad: the bad reports failed, as they must"

# Two slices with a missing net and a delay chain longer than the period. Budgets
# counted from a slice register or from the ideal edge would fail the test too,
# and so would an output that met the outside hold on data_out.
check-flat-timing-bad:
	@mkdir -p $(CHECKS)/bad/flat
	@! $(FLAT_TIMING) --out $(CHECKS)/bad/flat --modes func --slices 2 --sdc 'tests/cases/flat_bad_{mode}.sdc' \
	  --top-netlist tests/cases/flat_bad_top.v --slice-netlist tests/cases/flat_bad_slice.v \
	  --top-spef tests/cases/flat_bad_top.spef --slice-spef tests/cases/flat_bad_slice.spef \
	  > $(CHECKS)/bad/flat/report.txt 2>&1 || \
	  { cat $(CHECKS)/bad/flat/report.txt; echo "check-flat-timing-bad: the bad design passed"; exit 1; }
	@cat $(CHECKS)/bad/flat/report.txt
	@grep -q "FAIL  func ss: setup WNS -" $(CHECKS)/bad/flat/report.txt || \
	  { echo "check-flat-timing-bad: the negative slack was not found"; exit 1; }
	@grep -q "FAIL  func ss: 2 loaded drivers without parasitics" $(CHECKS)/bad/flat/report.txt || \
	  { echo "check-flat-timing-bad: the net without parasitics was not found, or others were"; exit 1; }
	@! grep -q "port delays count from" $(CHECKS)/bad/flat/report.txt || \
	  { echo "check-flat-timing-bad: the port budgets do not count from the top's registers"; exit 1; }
	@grep -q "^func   ss     core_clk .* launch_q/CLK$$" $(CHECKS)/bad/flat/report.txt || \
	  { echo "check-flat-timing-bad: the reference arrival at the top's register was not reported"; exit 1; }
	@sed -n '/^min_delay\/hold/,/^max_delay\/setup/p' $(CHECKS)/bad/flat/func_ss.log | grep -q "^data_out (output)" || \
	  { echo "check-flat-timing-bad: the output hold miss at data_out was not found"; exit 1; }
	@echo "check-flat-timing-bad: the bad design failed, as it must"

# The slice with the clock buffer of the most loads swapped for a much weaker cell,
# then the true slice without its parasitics file, with parasitics cut down to their
# first net, and with constraints that set no limit. The final slice is no
# prerequisite, so that the check never starts the layout.
CLOCK_SLEW_BAD := $(CHECKS)/bad/clock_slew
# A hold buffer takes the place, since a BUFx2 leaves a leaf cluster of 20 registers
# just under the limit at SS (116 ps).
CLOCK_SLEW_WEAK_CELL ?= HB1xp67_ASAP7_75t_R
check-clock-slew-bad: LAYOUT_THREADS = $(CLOCK_SLEW_THREADS)
check-clock-slew-bad:
	@[ -f $(call final,upr_slice).odb ] || { echo "FAIL: check-clock-slew-bad needs $(call final,upr_slice).odb"; exit 1; }
	@mkdir -p $(CLOCK_SLEW_BAD)
	@$(SLICE_ENV) CHECK_DB=$(call final,upr_slice).odb CHECK_BAD_DB=$(CLOCK_SLEW_BAD)/upr_slice.odb \
	  CHECK_WEAK_CELL=$(CLOCK_SLEW_WEAK_CELL) $(PNR_RUN) -log $(CLOCK_SLEW_BAD)/swap.log \
	  tests/cases/clock_slew_weak_buffer.tcl > /dev/null || { tail -20 $(CLOCK_SLEW_BAD)/swap.log; exit 1; }
	@grep "^clock slew bad input" $(CLOCK_SLEW_BAD)/swap.log
	@! ( $(call clock_slew_run,$(SLICE_ENV),$(CLOCK_SLEW_BAD)/upr_slice.odb,$(call final,upr_slice)_ss.spef,ss,func,$(CLOCK_SLEW_BAD)/weak_buffer) ) || \
	  { echo "check-clock-slew-bad: the weak clock buffer passed"; exit 1; }
	@grep -q "^FAIL: clock slew upr_slice ss func: [0-9]* of [0-9]* clock network pins exceed" $(CLOCK_SLEW_BAD)/weak_buffer.log || \
	  { echo "check-clock-slew-bad: the slew over the limit was not found"; exit 1; }
	@! ( $(call clock_slew_run,$(SLICE_ENV),$(call final,upr_slice).odb,$(CLOCK_SLEW_BAD)/none.spef,ss,func,$(CLOCK_SLEW_BAD)/no_parasitics) ) || \
	  { echo "check-clock-slew-bad: the slice without parasitics passed"; exit 1; }
	@grep -q "^FAIL: clock slew upr_slice ss func: $(CLOCK_SLEW_BAD)/none.spef is missing" $(CLOCK_SLEW_BAD)/no_parasitics.log || \
	  { echo "check-clock-slew-bad: the missing parasitics were not found"; exit 1; }
	@awk '{ print } /^\*END/ { exit }' $(call final,upr_slice)_ss.spef > $(CLOCK_SLEW_BAD)/one_net.spef
	@! ( $(call clock_slew_run,$(SLICE_ENV),$(call final,upr_slice).odb,$(CLOCK_SLEW_BAD)/one_net.spef,ss,func,$(CLOCK_SLEW_BAD)/one_net) ) || \
	  { echo "check-clock-slew-bad: the slice with the parasitics of one net passed"; exit 1; }
	@grep -q "^FAIL: clock slew upr_slice ss func: [0-9]* drivers of the clock network have no parasitics" $(CLOCK_SLEW_BAD)/one_net.log || \
	  { echo "check-clock-slew-bad: the clock nets without parasitics were not found"; exit 1; }
	@! ( $(call clock_slew_run,$(SLICE_ENV) FLOW_SDC=tests/cases/clock_slew_no_limit.sdc,$(call final,upr_slice).odb,$(call final,upr_slice)_ss.spef,ss,func,$(CLOCK_SLEW_BAD)/no_limit) ) || \
	  { echo "check-clock-slew-bad: the constraints without a limit passed"; exit 1; }
	@grep -q "^FAIL: clock slew upr_slice ss func: the constraints set no slew limit on clock paths" $(CLOCK_SLEW_BAD)/no_limit.log || \
	  { echo "check-clock-slew-bad: the missing limit was not found"; exit 1; }
	@echo "check-clock-slew-bad: the weak clock buffer, the missing parasitics and the missing limit failed, as they must"

# Spacing of the top's clock rule in the final DEF, which the sign-off's routing
# check holds to the LEF's spacing alone. The trunk, its two branches and the six
# slice taps make at least 11 nets of the rule.
CLOCK_RULE ?= clock_trunk
CLOCK_RULE_LAYERS ?= M6 M7
rule_spacing = $(PYTHON) scripts/check_rule_spacing.py --lef $$(head -1 $(BUILD)/tech/lefs.txt) \
  --rule $(CLOCK_RULE) --layers $(CLOCK_RULE_LAYERS)

.PHONY: check-rule-spacing check-rule-spacing-bad
check-rule-spacing:
	@[ -f $(call final,upr_top).def ] || { echo "FAIL: check-rule-spacing needs $(call final,upr_top).def"; exit 1; }
	$(rule_spacing) --min-nets 11 --def $(call final,upr_top).def

# A signal wire one track from the rule's wire
check-rule-spacing-bad:
	@mkdir -p $(CHECKS)/bad/rule_spacing
	@! $(rule_spacing) --def tests/cases/rule_spacing_bad.def > $(CHECKS)/bad/rule_spacing/report.txt 2>&1 || \
	  { cat $(CHECKS)/bad/rule_spacing/report.txt; echo "check-rule-spacing-bad: the bad layout passed"; exit 1; }
	@grep -q "FAIL  M6: trunk at 10.048 um lies 0.032 um from near" $(CHECKS)/bad/rule_spacing/report.txt || \
	  { cat $(CHECKS)/bad/rule_spacing/report.txt; echo "check-rule-spacing-bad: the close wire was not found"; exit 1; }
	@echo "check-rule-spacing-bad: the wire one track from the rule's failed, as it must"

# Bump feed points of the top's IR analysis against the layout
.PHONY: check-bumps check-bumps-bad
check-bumps: $(BUILD)/upr_top/5_power.odb
	$(PYTHON) scripts/bump_sources.py --bumps $(BUILD)/upr_top/bumps.txt --toml signoff/upr_top.toml

check-bumps-bad:
	@! $(PYTHON) scripts/bump_sources.py --bumps tests/cases/bumps_bad.txt --toml signoff/upr_top.toml || \
	  { echo "check-bumps-bad: a bump list that the configuration does not hold passed"; exit 1; }
	@echo "check-bumps-bad: the moved bump failed, as it must"

check-selftest: check-scan-bad check-xprop-bad check-targets-bad check-correlation-bad check-flat-timing-bad \
  check-bumps-bad check-clock-slew-bad check-rule-spacing-bad check-eco-roots-bad

# Every check that the existing layout allows
CHECKS_READY := check-selftest check-scan check-xprop check-targets check-bumps
CHECKS_WAITING :=
ifneq ($(wildcard $(call final,upr_top).odb),)
CHECKS_READY += check-clock-arrival check-flat-timing check-eco-roots
else
CHECKS_WAITING += check-clock-arrival check-flat-timing check-eco-roots
endif
ifneq ($(and $(wildcard $(call final,upr_slice).odb),$(wildcard $(call final,upr_top).odb)),)
CHECKS_READY += check-clock-slew check-rule-spacing
else
CHECKS_WAITING += check-clock-slew check-rule-spacing
endif
ifneq ($(and $(wildcard $(call correlation_final,upr_slice)_ss.spef),$(wildcard $(call correlation_final,upr_top)_ss.spef)),)
CHECKS_READY += check-correlation
else
CHECKS_WAITING += check-correlation
endif

# The set is fixed when make reads this file, so make signoff calls it anew once
# the layouts stand. A check left waiting fails the target.
checks: $(CHECKS_READY)
	@echo "checks: passed $(CHECKS_READY) at grade $(CHECK_GRADE)"
	@$(if $(CHECKS_WAITING),echo "checks: FAIL, not run for want of a final layout: $(CHECKS_WAITING)"; exit 1)

# The checks that read the functional constraints, at one grade
GRADE_CHECK_NAMES := check-clock-arrival check-flat-timing check-clock-slew check-correlation
.PHONY: checks-grade
checks-grade: $(filter $(GRADE_CHECK_NAMES),$(CHECKS_READY))
	@echo "checks-grade: passed $(filter $(GRADE_CHECK_NAMES),$(CHECKS_READY)) at grade $(CHECK_GRADE)"
	@$(if $(filter $(GRADE_CHECK_NAMES),$(CHECKS_WAITING)),echo "checks-grade: FAIL, not run for want of a final layout: $(filter $(GRADE_CHECK_NAMES),$(CHECKS_WAITING))"; exit 1)

# Clock rebalancing of the ECO on the routed top, with one tap made late
# by delay cells, by default the register clock's root at the head of its chain
ECO_ROOTS_DB ?= $(BUILD)/upr_top/11_detail_route.odb
# A clock port names its root, clock_group_N a register group
ECO_ROOTS_TAP ?= clk_axil
ECO_ROOTS_CELLS ?= 4
ECO_ROOTS_THREADS ?= 4
eco_roots_run = \
	$(TOP_ENV) FLOW_RESULTS=$(2) CHECK_DB=$(ECO_ROOTS_DB) CHECK_LATE_TAP=$(ECO_ROOTS_TAP) \
	  CHECK_LATE_CELLS=$(ECO_ROOTS_CELLS) $(1) $(PNR_RUN) -log $(2)/eco_roots.log scripts/eco_clock_roots.tcl > /dev/null; \
	status=$$?; grep -E "^(eco roots|PASS|FAIL|ERROR|Error)" $(2)/eco_roots.log; exit $$status

.PHONY: check-eco-roots check-eco-roots-bad
check-eco-roots check-eco-roots-bad: LAYOUT_THREADS = $(ECO_ROOTS_THREADS)
check-eco-roots:
	@[ -f $(ECO_ROOTS_DB) ] || { echo "FAIL: check-eco-roots needs $(ECO_ROOTS_DB)"; exit 1; }
	@mkdir -p $(CHECKS)/eco_roots
	@$(call eco_roots_run,,$(CHECKS)/eco_roots)

# The same run with the correction of late taps taken out
check-eco-roots-bad:
	@[ -f $(ECO_ROOTS_DB) ] || { echo "FAIL: check-eco-roots-bad needs $(ECO_ROOTS_DB)"; exit 1; }
	@mkdir -p $(CHECKS)/bad/eco_roots
	@! ( $(call eco_roots_run,CHECK_BAD=no_advance,$(CHECKS)/bad/eco_roots) ) || \
	  { echo "check-eco-roots-bad: the late tap passed without its correction"; exit 1; }
	@grep -q "^FAIL: [^ ]*$(ECO_ROOTS_TAP)[^ ]* lies .* ps after the slices' registers" $(CHECKS)/bad/eco_roots/eco_roots.log || \
	  { echo "check-eco-roots-bad: the late tap was not found"; exit 1; }
	@echo "check-eco-roots-bad: the late tap failed without its correction, as it must"

# Worst path of each path class after placement, the tree, global route and
# extraction, at the layout's grade (a report, not a check)
CLASS_PATH_STAGES := 8_place 9_cts 10_global_route final
CLASS_PATH_SESSIONS := $(foreach level,upr_slice upr_top,$(foreach stage,$(CLASS_PATH_STAGES),$(level)-$(stage)))
CLASS_PATHS := $(CHECKS)/class_paths
.PHONY: class-paths $(addprefix class-paths-,$(CLASS_PATH_SESSIONS))
$(addprefix class-paths-,$(CLASS_PATH_SESSIONS)): LAYOUT_THREADS = 2
$(addprefix class-paths-,$(CLASS_PATH_SESSIONS)): class-paths-%:
	@mkdir -p $(CLASS_PATHS)
	@level=$(word 1,$(subst -, ,$*)); stage=$(word 2,$(subst -, ,$*)); \
	$(if $(filter upr_top-%,$*),$(TOP_ENV),$(SLICE_ENV)) CHECK_STAGE=$$stage CHECK_TABLE=$(CLASS_PATHS)/$*.tsv \
	  $(PNR_RUN) -log $(CLASS_PATHS)/$*.log scripts/class_paths.tcl > /dev/null || { tail -5 $(CLASS_PATHS)/$*.log; exit 1; }

class-paths:
	@$(MAKE) --no-print-directory -j 4 $(addprefix class-paths-,$(CLASS_PATH_SESSIONS))
	@cat $(addprefix $(CLASS_PATHS)/,$(addsuffix .tsv,$(CLASS_PATH_SESSIONS))) | awk 'NR == 1 || $$1 != "level"' \
	  > $(CLASS_PATHS)/classes.tsv
	@echo "class-paths: $(CLASS_PATHS)/classes.tsv"
