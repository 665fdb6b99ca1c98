# RTL equivalence with a released base

# RTL_EQUIV_NEW_DIR is a tree with rtl/ and designs/ to compare in place of
# the working tree, such as a scratch copy with a change that must be found.
RTL_EQUIV_BASE ?= b75fec7
RTL_EQUIV_NEW_DIR ?= .
RTL_EQUIV_LEVELS ?= upr_slice upr_top
RTL_EQUIV_OUT ?= $(BUILD)/rtl_equiv
RTL_EQUIV_THREADS ?= 4
RTL_EQUIV_BUDGET_S ?= 600

rtl_equiv_run = RTL_EQUIV_BASE=$(RTL_EQUIV_BASE) RTL_EQUIV_THREADS=$(RTL_EQUIV_THREADS) \
  RTL_EQUIV_BUDGET_S=$(RTL_EQUIV_BUDGET_S) RTL_EQUIV_SLICE_SDC=$(SLICE_SDC) RTL_EQUIV_TOP_SDC=$(TOP_SDC) \
  PYTHON=$(PYTHON) RTL_EQUIV_NEW_DIR=$(1) RTL_EQUIV_LEVELS="$(2)" RTL_EQUIV_OUT=$(3) tools/rtl_equiv.sh

.PHONY: rtl-equiv rtl-equiv-bad
rtl-equiv: $(TECH_OUTPUTS)
	@$(call rtl_equiv_run,$(RTL_EQUIV_NEW_DIR),$(RTL_EQUIV_LEVELS),$(RTL_EQUIV_OUT))

# The metal revision raised to 1 changes bit 0 of the ID register, which the
# top must show as a difference on the read data.
RTL_EQUIV_BAD := $(BUILD)/rtl_equiv_bad
rtl-equiv-bad: $(TECH_OUTPUTS)
	@rm -rf $(RTL_EQUIV_BAD) && mkdir -p $(RTL_EQUIV_BAD)/tree && cp -r rtl designs $(RTL_EQUIV_BAD)/tree/
	@sed -i "s/METAL_REVISION = 4'h0;/METAL_REVISION = 4'h1;/" $(RTL_EQUIV_BAD)/tree/rtl/upr_pkg.sv
	@grep -q "METAL_REVISION = 4'h1;" $(RTL_EQUIV_BAD)/tree/rtl/upr_pkg.sv || \
	  { echo "rtl-equiv-bad: METAL_REVISION = 4'h0 not found in rtl/upr_pkg.sv"; exit 1; }
	@! $(call rtl_equiv_run,$(RTL_EQUIV_BAD)/tree,upr_top,$(RTL_EQUIV_BAD)/out) > $(RTL_EQUIV_BAD)/run.log 2>&1 || \
	  { cat $(RTL_EQUIV_BAD)/run.log; echo "rtl-equiv-bad: the raised metal revision passed"; exit 1; }
	@grep -E "difference at|FAIL upr_top" $(RTL_EQUIV_BAD)/run.log
	@grep -q "difference at axil_rdata\[0\]" $(RTL_EQUIV_BAD)/run.log || \
	  { echo "rtl-equiv-bad: the top failed, but not at axil_rdata[0] (log $(RTL_EQUIV_BAD)/run.log)"; exit 1; }
	@echo "rtl-equiv-bad: the raised metal revision failed at axil_rdata[0], as it must"
