# Metal-only ECO of a routed level

ECO_LEVEL ?= upr_top
ECO_PATCH ?=
ECO_BASE ?= $(BUILD)/$(ECO_LEVEL)/final
ECO_OUT ?= $(BUILD)/$(ECO_LEVEL)/metal_eco
ECO_SLICE_LEF ?= $(SLICE_BLOCK_LEF)
ECO_SLICE_GDS ?= $(SLICE_GDS)

ECO_ENV_upr_slice = $(SLICE_ENV)
ECO_ENV_upr_top = $(TOP_ENV)
ECO_GDS_ARGS_upr_top = --lef $(ECO_SLICE_LEF) --block-gds $(ECO_SLICE_GDS)

.PHONY: metal-eco metal-eco-synth
metal-eco: $(ECO_OUT)/$(ECO_LEVEL).gds

# The RTL of the ECO, synthesized apart from the base's netlist for the sign-off's equivalence check
metal-eco-synth: build/metal_eco/$(ECO_LEVEL)/synth/$(ECO_LEVEL).v

# The routed database and the patch are stamped by content here rather than named
# as prerequisites. The database's own rule leads back through the layout stages
# to synthesis and the RTL, which differ on a metal-change branch and must not
# rebuild the base layers.
$(ECO_OUT)/inputs.sha: FORCE
	@test -n "$(ECO_ENV_$(ECO_LEVEL))" || { echo "ERROR: ECO_LEVEL must be upr_slice or upr_top"; exit 1; }
	@test -n "$(ECO_PATCH)" && test -f "$(ECO_PATCH)" || { echo "ERROR: name an existing patch, ECO_PATCH=FILE"; exit 1; }
	@for file in $(ECO_BASE)/$(ECO_LEVEL).odb $(ECO_BASE)/$(ECO_LEVEL)_ss.spef; do \
	  test -f $$file || { echo "ERROR: the routed level has no $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@sum=$$( { sha1sum $(ECO_BASE)/$(ECO_LEVEL).odb $(ECO_BASE)/$(ECO_LEVEL)_ss.spef $(ECO_PATCH); \
	  echo $(ECO_PATCH); } | sha1sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

$(ECO_OUT)/$(ECO_LEVEL).odb: $(ECO_OUT)/inputs.sha $(call src,flow/metal_eco.tcl)
	$(ECO_ENV_$(ECO_LEVEL)) FLOW_ECO_BASE=$(ECO_BASE) FLOW_ECO_PATCH=$(ECO_PATCH) FLOW_ECO_OUT=$(ECO_OUT) \
	  $(PNR_RUN) -log $(ECO_OUT)/metal_eco.log flow/metal_eco.tcl

$(ECO_OUT)/$(ECO_LEVEL).def: $(ECO_OUT)/$(ECO_LEVEL).odb

# GDS from the changed DEF, as for the final views. The slice's views are read
# where they are, for the same reason as above.
$(ECO_OUT)/$(ECO_LEVEL).gds: $(ECO_OUT)/$(ECO_LEVEL).odb
	@for file in $(filter-out --%,$(ECO_GDS_ARGS_$(ECO_LEVEL))); do \
	  test -f $$file || { echo "ERROR: the top's GDS needs $$file"; exit 1; }; done
	kit=$$(dirname $$(dirname $$(head -1 $(BUILD)/tech/lefs.txt))) && \
	$(GDS_PYTHON) scripts/def_to_gds.py --def $(ECO_OUT)/$(ECO_LEVEL).def --top $(ECO_LEVEL) --tech $$kit/KLayout/asap7.lyt \
	  $$(sed 's/^/--lef /' $(BUILD)/tech/lefs.txt) $(ECO_GDS_ARGS_$(ECO_LEVEL)) \
	  $$(ls $$kit/gds/asap7sc7p5t_28_[LRS]*_*.gds | grep -v SRAM | sed 's/^/--gds /') \
	  --allow-empty 'fakeregfile_.*' --out $@

# Sign-off configurations of a metal-only ECO, from each level's own
ECO_CONFIGS := upr_slice upr_slice_1100 upr_top upr_top_1100
.PHONY: eco-configs
eco-configs:
	@for config in $(ECO_CONFIGS); do \
	  $(PYTHON) scripts/eco_config.py --base signoff/$$config.toml --level $${config%_1100} \
	    --out signoff/$${config}_metal_eco.toml || exit 1; done

# The start of a later ECO: the release's routed databases, rebuilt from its
# commit, must equal the release record's hashes
ECO_BASE_RECORD ?= runs/eco_base.sha256
ECO_BASE_FILES = $(foreach level,upr_slice upr_top,$(addprefix $(BUILD)/$(level)/final/$(level),.def .v .gds))

.PHONY: eco-base-record eco-base-check
eco-base-record: $(BUILD)/upr_slice/final/upr_slice.gds $(BUILD)/upr_top/final/upr_top.gds
	@sha256sum $(ECO_BASE_FILES) | sed 's| $(BUILD)/| build/|' > $(ECO_BASE_RECORD)
	@echo "eco-base-record: wrote $(ECO_BASE_RECORD)"; cat $(ECO_BASE_RECORD)

eco-base-check:
	@test -f $(ECO_BASE_RECORD) || { echo "FAIL: eco-base-check: no record $(ECO_BASE_RECORD)"; exit 1; }
	@for file in $(ECO_BASE_FILES); do test -f $$file || { echo "FAIL: eco-base-check: $$file is missing"; exit 1; }; done
	@sed 's| build/| $(BUILD)/|' $(ECO_BASE_RECORD) | sha256sum --check --strict \
	  && echo "eco-base-check: the routed databases equal the release record" \
	  || { echo "FAIL: eco-base-check: the routed databases differ from $(ECO_BASE_RECORD)"; exit 1; }
