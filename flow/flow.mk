# Layout stages, floorplan to GDS

BUILD ?= build
LAYOUT_THREADS ?= 8
LAYOUT_HOOKS ?= tools/hooks
PYTHON ?= python3

SLICE_NETLIST ?= $(BUILD)/upr_slice/synth/upr_slice.v
SLICE_SDC ?= constraints/upr_slice_1100_func.sdc
SLICE_SHIFT_SDC ?= constraints/upr_slice_1100_shift.sdc
TOP_NETLIST ?= $(BUILD)/upr_top/synth/upr_top.v
TOP_SDC ?= constraints/upr_top_1100_func.sdc
TOP_SHIFT_SDC ?= constraints/upr_top_1100_shift.sdc

LAYOUT_STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_power 6_scan 7_global_place 8_place
LAYOUT_SETTINGS = flow/common.tcl flow/settings/kit.tcl flow/macro_plan.tcl flow/scan_cells.tcl \
  $(wildcard $(LAYOUT_HOOKS)/*.tcl)

layout_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_TECH=$(BUILD)/tech \
  FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_BUILD=$(BUILD)

SLICE_ENV = $(call layout_env,upr_slice) FLOW_NETLIST=$(SLICE_NETLIST) FLOW_SDC=$(SLICE_SDC) \
  FLOW_SHIFT_SDC=$(SLICE_SHIFT_SDC)
TOP_ENV = $(call layout_env,upr_top) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
  FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_BLOCKS=upr_slice

.PHONY: slice-place top-place layout-place slice-views slice-check top-check top-check-bad layout-pictures
.PHONY: slice-route top-route slice-final top-final layout-final
slice-place: $(BUILD)/upr_slice/8_place.odb
top-place: $(BUILD)/upr_top/8_place.odb
layout-place: slice-place top-place
slice-views: $(BUILD)/upr_slice/views/upr_slice.lef
slice-route: $(BUILD)/upr_slice/12_shift_hold.odb
top-route: $(BUILD)/upr_top/12_shift_hold.odb
slice-final: $(BUILD)/upr_slice/final/upr_slice.gds slice-views
top-final: $(BUILD)/upr_top/final/upr_top.gds
layout-final: slice-final top-final

# Stage chains
define layout_chain
$(BUILD)/$(1)/1_floorplan.odb: $(call src,flow/1_floorplan.tcl) $(2) $(call src,$(3) constraints/$(1)_func_body.sdc constraints/upr_common.sdc)
	@mkdir -p $(BUILD)/$(1)/logs
	$(4) $(PNR_RUN) -log $(BUILD)/$(1)/logs/1_floorplan.log flow/1_floorplan.tcl
	@! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(BUILD)/$(1)/logs/1_floorplan.log || { echo "ERROR: a constraint matches nothing"; exit 1; }

$(BUILD)/$(1)/2_macros.odb: $(BUILD)/$(1)/1_floorplan.odb $(call src,flow/2_macros.tcl)
$(BUILD)/$(1)/3_pins.odb: $(BUILD)/$(1)/2_macros.odb $(call src,flow/3_pins.tcl)
$(BUILD)/$(1)/4_taps.odb: $(BUILD)/$(1)/3_pins.odb $(call src,flow/4_taps.tcl)
$(BUILD)/$(1)/5_power.odb: $(BUILD)/$(1)/4_taps.odb $(call src,flow/5_power.tcl flow/bumps.tcl)
$(BUILD)/$(1)/6_scan.odb: $(BUILD)/$(1)/5_power.odb $(call src,flow/6_scan.tcl)
$(BUILD)/$(1)/7_global_place.odb: $(BUILD)/$(1)/6_scan.odb $(call src,flow/7_global_place.tcl) $(call src,flow/scan_stitch.tcl flow/spares.tcl) $(call src,flow/stage_checks.tcl)
$(BUILD)/$(1)/8_place.odb: $(BUILD)/$(1)/7_global_place.odb $(call src,flow/8_place.tcl)

$(addprefix $(BUILD)/$(1)/,$(addsuffix .odb,$(filter-out 1_floorplan,$(LAYOUT_STAGES)))): $(BUILD)/$(1)/%.odb:
	$(4) $(PNR_RUN) -log $(BUILD)/$(1)/logs/$$*.log flow/$$*.tcl
	@! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(BUILD)/$(1)/logs/$$*.log || { echo "ERROR: a constraint matches nothing"; exit 1; }

$(addprefix $(BUILD)/$(1)/,$(addsuffix .odb,$(LAYOUT_STAGES))): $(call src,flow/settings/$(1).tcl $(BUILD)/tech/$(1)/layer_rc.tcl) \
  $(call src,$(LAYOUT_SETTINGS))
endef

$(eval $(call layout_chain,upr_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_ENV)))
$(eval $(call layout_chain,upr_top,$(TOP_NETLIST),$(TOP_SDC),$(TOP_ENV)))

# Stage setup margins at the slow corner, in ps. A stage that misses its margin
# stops the flow before the next one starts, unless MARGINS=report, which
# records the miss and goes on.
MARGINS ?= stop
MARGIN_8_place := 60
MARGIN_9_cts := 40
MARGIN_10_global_route := 20
MARGIN_13_final := 0
ROUTE_SOURCES := flow/corners.tcl flow/report_stage.tcl

check_margin = $(PYTHON) scripts/stage_margins.py --stage $(2) --figures $(BUILD)/$(1)/reports/$(3) \
  --margin $(MARGIN_$(2)) --tsv $(BUILD)/$(1)/reports/stage_margins.tsv --mode $(MARGINS)

# Clock tree to final views
define route_chain
$(BUILD)/$(1)/9_cts.odb: $(BUILD)/$(1)/8_place.odb $(call src,flow/9_cts.tcl flow/clock_trunk.tcl flow/clock_taps.tcl flow/eco.tcl)
	$(call check_margin,$(1),8_place,place_figures.txt)
	$(2) $(PNR_RUN) -log $(BUILD)/$(1)/logs/9_cts.log flow/9_cts.tcl

$(BUILD)/$(1)/10_global_route.odb: $(BUILD)/$(1)/9_cts.odb $(call src,flow/10_global_route.tcl flow/eco.tcl)
	$(call check_margin,$(1),9_cts,9_cts_figures.txt)
	$(2) $(PNR_RUN) -log $(BUILD)/$(1)/logs/10_global_route.log flow/10_global_route.tcl

$(BUILD)/$(1)/11_detail_route.odb: $(BUILD)/$(1)/10_global_route.odb $(call src,flow/11_detail_route.tcl)
	$(call check_margin,$(1),10_global_route,10_global_route_figures.txt)
	$(2) $(PNR_RUN) -log $(BUILD)/$(1)/logs/11_detail_route.log flow/11_detail_route.tcl

$(BUILD)/$(1)/12_eco.odb: $(BUILD)/$(1)/11_detail_route.odb $(call src,flow/12_eco.tcl flow/eco.tcl flow/clock_taps.tcl)
	$(2) $(PNR_RUN) -log $(BUILD)/$(1)/logs/12_eco.log flow/12_eco.tcl

# Hold of scan shift mode, which the stages before time only inside the level
$(BUILD)/$(1)/12_shift_hold.odb: $(BUILD)/$(1)/12_eco.odb $(call src,flow/12_shift_hold.tcl flow/eco.tcl constraints/$(1)_shift.sdc constraints/$(1)_1100_shift.sdc)
	$(2) $(PNR_RUN) -log $(BUILD)/$(1)/logs/12_shift_hold.log flow/12_shift_hold.tcl

$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/12_shift_hold.odb $(call src,flow/13_final.tcl)
	$(2) $(PNR_RUN) -log $(BUILD)/$(1)/logs/13_final.log flow/13_final.tcl

$(addprefix $(BUILD)/$(1)/,9_cts.odb 10_global_route.odb 11_detail_route.odb 12_eco.odb 12_shift_hold.odb final/$(1).odb): \
  $(call src,flow/settings/$(1).tcl $(BUILD)/tech/$(1)/layer_rc.tcl $(LAYOUT_SETTINGS) $(ROUTE_SOURCES))
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final/$(1).odb

# GDS from the final DEF and the kit's cell layouts. The register file has no layout in the kit.
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb $(call src,scripts/def_to_gds.py) $(3)
	$(call check_margin,$(1),13_final,13_final_figures.txt)
	kit=$$$$(dirname $$$$(dirname $$$$(head -1 $(BUILD)/tech/lefs.txt))) && \
	$(GDS_PYTHON) scripts/def_to_gds.py --def $(BUILD)/$(1)/final/$(1).def --top $(1) --tech $$$$kit/KLayout/asap7.lyt \
	  $$$$(sed 's/^/--lef /' $(BUILD)/tech/lefs.txt) $(4) \
	  $$$$(ls $$$$kit/gds/asap7sc7p5t_28_[LRS]*_*.gds | grep -v SRAM | sed 's/^/--gds /') \
	  --allow-empty 'fakeregfile_.*' --out $$@
endef

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_BLOCK_LEF := $(BUILD)/upr_slice/views/upr_slice.lef
SLICE_GDS := $(BUILD)/upr_slice/final/upr_slice.gds

$(eval $(call route_chain,upr_slice,$(SLICE_ENV)))
$(eval $(call route_chain,upr_top,$(TOP_ENV),$(SLICE_GDS) $(SLICE_BLOCK_LEF),--lef $(SLICE_BLOCK_LEF) --block-gds $(SLICE_GDS)))

# The top reads the routed slice's views
$(BUILD)/upr_top/1_floorplan.odb: $(SLICE_BLOCK_LEF)

# Routed abstract and timing views of the slice, one corner per session
$(SLICE_BLOCK_LEF): $(BUILD)/upr_slice/final/upr_slice.odb $(call src,flow/views.tcl)
	$(SLICE_ENV) FLOW_CORNER=ss $(PNR_RUN) -log $(BUILD)/upr_slice/logs/views_ss.log flow/views.tcl
	$(SLICE_ENV) FLOW_CORNER=tt $(PNR_RUN) -log $(BUILD)/upr_slice/logs/views_tt.log flow/views.tcl
	$(SLICE_ENV) FLOW_CORNER=ff $(PNR_RUN) -log $(BUILD)/upr_slice/logs/views_ff.log flow/views.tcl

# Floorplan and scan targets of the placed design
slice-check: $(BUILD)/upr_slice/8_place.odb
	$(PYTHON) scripts/check_floorplan.py --level upr_slice --results $(BUILD)/upr_slice

top-check: $(BUILD)/upr_top/8_place.odb
	$(PYTHON) scripts/check_floorplan.py --level upr_top --results $(BUILD)/upr_top

# The top's check must fail on a copy with a wide channel, a cell on a slice and two ports swapped
top-check-bad: $(BUILD)/upr_top/8_place.odb
	$(PYTHON) scripts/floorplan_bad.py $(BUILD)/upr_top/8_place.def $(BUILD)/upr_top/reports/floorplan_bad.def
	@$(PYTHON) scripts/check_floorplan.py --level upr_top --results $(BUILD)/upr_top \
	  --def $(BUILD)/upr_top/reports/floorplan_bad.def > $(BUILD)/upr_top/reports/floorplan_bad.log; \
	status=$$?; cat $(BUILD)/upr_top/reports/floorplan_bad.log | grep FAIL; \
	misses=0; for line in "FAIL  channels between" "FAIL  no cell within" "FAIL  link-layer and payload-buffer ports"; do \
	  grep -q "$$line" $(BUILD)/upr_top/reports/floorplan_bad.log || { echo "top-check-bad: no '$$line'"; misses=1; }; done; \
	[ $$status -eq 1 ] && [ $$misses -eq 0 ] && echo "top-check-bad: the check failed on the bad copy, as it must" || \
	{ echo "FAIL: top-check-bad: the check did not fail as it must (exit $$status)"; exit 1; }

# Pictures of the placed and routed levels
layout-pictures: $(BUILD)/upr_slice/8_place.odb $(BUILD)/upr_top/8_place.odb \
  $(BUILD)/upr_slice/final/upr_slice.def $(BUILD)/upr_top/final/upr_top.def
	scripts/layout_picture.sh upr_slice $(BUILD)/upr_slice
	scripts/layout_picture.sh upr_top $(BUILD)/upr_top
	$(GDS_PYTHON) scripts/layout_picture_groups.py --level upr_slice --def $(BUILD)/upr_slice/final/upr_slice.def \
	  $$(sed 's/^/--lef /' $(BUILD)/tech/lefs.txt) --out $(BUILD)/upr_slice/pictures/upr_slice_units.png --width 1600
	$(GDS_PYTHON) scripts/layout_picture_groups.py --level upr_top --def $(BUILD)/upr_top/final/upr_top.def \
	  $$(sed 's/^/--lef /' $(BUILD)/tech/lefs.txt) --lef $(SLICE_BLOCK_LEF) \
	  --out $(BUILD)/upr_top/pictures/upr_top_spine.png --width $${PICTURE_WIDTH:-2000} \
	  --zoom 222 65 422 175 --zoom-out $(BUILD)/upr_top/pictures/upr_top_spine_channel.png --zoom-width 1600

# Placed views of the slice, for the top's early checks before the slice is routed
SLICE_PLACED_LEF := $(BUILD)/upr_slice/placed_views/upr_slice.lef
slice-placed-views: $(SLICE_PLACED_LEF)
$(SLICE_PLACED_LEF): $(BUILD)/upr_slice/8_place.odb $(call src,flow/views.tcl)
	$(SLICE_ENV) FLOW_VIEW_STAGE=placed FLOW_CORNER=ss $(PNR_RUN) -log $(BUILD)/upr_slice/logs/placed_views_ss.log flow/views.tcl
	$(SLICE_ENV) FLOW_VIEW_STAGE=placed FLOW_CORNER=tt $(PNR_RUN) -log $(BUILD)/upr_slice/logs/placed_views_tt.log flow/views.tcl
	$(SLICE_ENV) FLOW_VIEW_STAGE=placed FLOW_CORNER=ff $(PNR_RUN) -log $(BUILD)/upr_slice/logs/placed_views_ff.log flow/views.tcl
