# Hand-off views of both levels and their read-back

BUILD ?= build
PYTHON ?= python3
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEW_LEVELS := upr_slice upr_top
VIEW_SOURCES := $(call src,flow/handoff.tcl flow/common.tcl flow/settings/kit.tcl constraints/upr_common.sdc \
  $(wildcard $(LAYOUT_HOOKS)/*.tcl))

view_env = $(if $(filter upr_top,$(1)),$(TOP_ENV) FLOW_VIEW_BLOCKS=upr_slice,$(SLICE_ENV) FLOW_VIEW_BLOCKS=) \
  FLOW_VIEWS=$(VIEWS)/$(1)
view_blocks = $(if $(filter upr_top,$(1)),$(VIEWS)/upr_slice/upr_slice_$(2)_$(3).lib)
view_log = $(BUILD)/$(1)/logs/handoff_$(2).log
no_unmatched = @! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(1) || { echo "ERROR: a constraint matches nothing"; exit 1; }

# Timing model and constraints of one mode and corner, each in a session of its own
define view_session
$(VIEWS)/$(1)/$(1)_$(2)_$(3).lib: $(BUILD)/$(1)/final/$(1).odb $(VIEW_SOURCES) \
  $(call src,flow/settings/$(1).tcl constraints/$(1)_$(2).sdc) $(call view_blocks,$(1),$(2),$(3))
	@mkdir -p $$(@D)
	$(call view_env,$(1)) FLOW_SDC=constraints/$(1)_$(2).sdc FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_VIEW_PART=timing \
	  $(PNR_RUN) -log $(call view_log,$(1),$(2)_$(3)_timing) flow/handoff.tcl > /dev/null
	$(call no_unmatched,$(call view_log,$(1),$(2)_$(3)_timing))

$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final/$(1).odb $(VIEW_SOURCES) \
  $(call src,flow/settings/$(1).tcl constraints/$(1)_$(2).sdc) $(call view_blocks,$(1),$(2),$(3))
	@mkdir -p $$(@D)
	$(call view_env,$(1)) FLOW_SDC=constraints/$(1)_$(2).sdc FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_VIEW_PART=constraints \
	  $(PNR_RUN) -log $(call view_log,$(1),$(2)_$(3)_constraints) flow/handoff.tcl > /dev/null
	$(call no_unmatched,$(call view_log,$(1),$(2)_$(3)_constraints))

$(VIEWS)/$(1)/$(1)_1100_$(2)_$(3).sdc: $(BUILD)/$(1)/final/$(1).odb $(VIEW_SOURCES) \
  $(call src,flow/settings/$(1).tcl constraints/$(1)_1100_$(2).sdc constraints/$(1)_$(2).sdc) $(call view_blocks,$(1),$(2),$(3))
	@mkdir -p $$(@D)
	$(call view_env,$(1)) FLOW_SDC=constraints/$(1)_1100_$(2).sdc FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_VIEW_PART=constraints \
	  FLOW_VIEW_GRADE=1100 $(PNR_RUN) -log $(call view_log,$(1),1100_$(2)_$(3)_constraints) flow/handoff.tcl > /dev/null
	$(call no_unmatched,$(call view_log,$(1),1100_$(2)_$(3)_constraints))
endef

# Every view of one level
define view_level
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_session,$(1),$(mode),$(corner)))))

$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_physical.v &: $(BUILD)/$(1)/final/$(1).odb $(VIEW_SOURCES) \
  $(call src,flow/settings/$(1).tcl) $(call view_blocks,$(1),func,ss)
	@mkdir -p $(VIEWS)/$(1)
	$(call view_env,$(1)) FLOW_MODE=func FLOW_CORNER=ss FLOW_VIEW_PART=physical \
	  $(PNR_RUN) -log $(call view_log,$(1),physical) flow/handoff.tcl > /dev/null

$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/$(1)_$$*.spef $$@

VIEW_FILES_$(1) := $(addprefix $(VIEWS)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_physical.v \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).lib $(1)_$(mode)_$(corner).sdc \
    $(1)_1100_$(mode)_$(corner).sdc)) \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef))

# The manifest is made again on every call, since the commit changes without the views
$(VIEWS)/$(1)/MANIFEST.tsv: $$(VIEW_FILES_$(1)) scripts/views_manifest.py FORCE
	$(PYTHON) scripts/views_manifest.py --level $(1) --views $(VIEWS)/$(1) --out $$@ \
	  --sources $(BUILD)/$(1)/final/$(1).odb
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))

.PHONY: views check-views check-views-bad
views: $(VIEWS)/upr_slice/MANIFEST.tsv $(VIEWS)/upr_top/MANIFEST.tsv
	@echo "views: $(VIEWS)/upr_slice and $(VIEWS)/upr_top"

# Read-back of the written views in fresh timing sessions
VIEW_CHECK_JOBS ?= 2
VIEW_CHECK_THREADS ?= $(LAYOUT_THREADS)
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --views $(VIEWS) --build $(BUILD) --jobs $(VIEW_CHECK_JOBS) \
  --pnr "$(PNR) -exit -no_splash -threads $(VIEW_CHECK_THREADS)" --threads $(VIEW_CHECK_THREADS)

check-views: views
	$(CHECK_VIEWS) --out $(CHECKS)/views

# A top model with one pin renamed, a slice model likewise at the top, an SDC
# that names a missing port and one that still calls the mean-arrival
# procedure. Each must fail, and on its own fault.
VIEW_BAD := $(CHECKS)/bad/views
check-views-bad: views
	@mkdir -p $(VIEW_BAD)
	sed 's/pin("axil_arready")/pin("axil_arready_renamed")/' $(VIEWS)/upr_top/upr_top_func_ss.lib > $(VIEW_BAD)/upr_top_func_ss.lib
	sed 's/pin("cfg_ack")/pin("cfg_acknowledge")/' $(VIEWS)/upr_slice/upr_slice_func_ss.lib > $(VIEW_BAD)/upr_slice_func_ss.lib
	@for case in \
	  "model:upr_top:func:ss|upr_top_func_ss.lib=$(VIEW_BAD)/upr_top_func_ss.lib|axil_arready is in the abstract but not" \
	  "context:upr_slice:func:ss|upr_slice_func_ss.lib=$(VIEW_BAD)/upr_slice_func_ss.lib|cfg_ack is in the abstract but not" \
	  "constraints:upr_slice:func:ss|upr_slice_func_ss.sdc=tests/cases/views_bad_port.sdc|'lnk_rq_in_vaild' not found" \
	  "constraints:upr_slice:func:ss|upr_slice_func_ss.sdc=tests/cases/views_bad_arrival.sdc|still holds at_mean_arrival"; do \
	  session=$${case%%|*}; rest=$${case#*|}; replace=$${rest%%|*}; fault=$${rest#*|}; \
	  report=$(VIEW_BAD)/$$(echo $$session | tr : _)_$$(basename $${replace#*=} .lib | sed 's/\.sdc$$//').txt; \
	  echo "check-views-bad: $$session with $${replace#*=}"; \
	  if $(CHECK_VIEWS) --only $$session --replace $$replace --out $(VIEW_BAD)/runs > $$report 2>&1; then \
	    cat $$report; echo "check-views-bad: $$session passed with a broken input"; exit 1; \
	  fi; \
	  grep "FAIL" $$report; \
	  grep -q -- "$$fault" $$report || { echo "check-views-bad: not found: $$fault"; exit 1; }; \
	done
	@echo "check-views-bad: manifest of a slice folder without its shift FF constraints"
	@rm -rf $(VIEW_BAD)/folder && mkdir -p $(VIEW_BAD)/folder && \
	for file in $(VIEWS)/upr_slice/*; do ln -s $$(realpath $$file) $(VIEW_BAD)/folder/; done && \
	rm $(VIEW_BAD)/folder/MANIFEST.tsv $(VIEW_BAD)/folder/upr_slice_shift_ff.sdc
	@! $(PYTHON) scripts/views_manifest.py --level upr_slice --views $(VIEW_BAD)/folder \
	  --out $(VIEW_BAD)/folder/MANIFEST.tsv > $(VIEW_BAD)/manifest.txt 2>&1 || \
	  { cat $(VIEW_BAD)/manifest.txt; echo "check-views-bad: the incomplete folder passed"; exit 1; }
	@cat $(VIEW_BAD)/manifest.txt
	@grep -q "missing upr_slice_shift_ff.sdc" $(VIEW_BAD)/manifest.txt || \
	  { echo "check-views-bad: not found: missing upr_slice_shift_ff.sdc"; exit 1; }
	@echo "check-views-bad: every broken input failed on its own fault, as it must"
