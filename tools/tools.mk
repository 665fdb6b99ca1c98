# Team tools and their command lines

# Tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# ---------------------------------------------------------------------------
# Synthesis: gatesyn, at the slow corner, one level at a time
# ---------------------------------------------------------------------------

SYNTH_THREADS ?= 8
SYNTH_SOURCES := $(call src,tools/synth.tcl $(wildcard rtl/*.sv) constraints/upr_common.sdc)

build/upr_slice/synth/upr_slice.v: $(SYNTH_SOURCES) $(call src,$(SLICE_SDC) constraints/upr_slice_func_body.sdc) $(TECH_OUTPUTS)
	@mkdir -p $(@D)
	@echo "synth: upr_slice, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl upr_slice $(@D) $(SYNTH_THREADS) $(SLICE_SDC) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^(cells|LVT|RVT|SLVT|macro|other|worst)" $(@D)/synth.log

build/upr_top/synth/upr_top.v: $(SYNTH_SOURCES) $(call src,$(TOP_SDC) constraints/upr_top_func_body.sdc) $(TECH_OUTPUTS)
	@mkdir -p $(@D)
	@echo "synth: upr_top, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl upr_top $(@D) $(SYNTH_THREADS) $(TOP_SDC) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^(cells|LVT|RVT|SLVT|macro|other|worst)" $(@D)/synth.log

# The RTL of a metal-only ECO, synthesized apart from the base's netlist, is
# what the ECO's sign-off proves its netlist equal to
build/metal_eco/upr_slice/synth/upr_slice.v: $(SYNTH_SOURCES) $(call src,$(SLICE_SDC) constraints/upr_slice_func_body.sdc) $(TECH_OUTPUTS)
	@mkdir -p $(@D)
	@echo "synth: upr_slice for a metal ECO, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl upr_slice $(@D) $(SYNTH_THREADS) $(SLICE_SDC) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

build/metal_eco/upr_top/synth/upr_top.v: $(SYNTH_SOURCES) $(call src,$(TOP_SDC) constraints/upr_top_func_body.sdc) $(TECH_OUTPUTS)
	@mkdir -p $(@D)
	@echo "synth: upr_top for a metal ECO, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl upr_top $(@D) $(SYNTH_THREADS) $(TOP_SDC) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

.PHONY: synth synth-slice synth-top

synth-slice: build/upr_slice/synth/upr_slice.v
synth-top: build/upr_top/synth/upr_top.v
synth: synth-slice synth-top

# ---------------------------------------------------------------------------
# Equivalence: eqcheck, synthesized netlist against the RTL
# ---------------------------------------------------------------------------

# eqcheck refuses paths through the build link and inputs in its working
# folder, so each job runs in the real folder with its inputs in in/.
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 3600
EQUIV_CLOCKS_upr_slice := 'clk_core'
EQUIV_CLOCKS_upr_top := 'clk_core', 'clk_axil', 'clk_ref'
EQUIV_CONTROL_upr_slice := on
EQUIV_CONTROL_upr_top := off

define equiv_job
	@dir=$$(realpath -m build/$(1)/equiv) && rm -rf $$dir && mkdir -p $$dir/in && \
	cp build/$(1)/synth/$(1).v build/$(1)/synth/reference.v build/$(1)/synth/reference.v.boxes $$dir/in/ && \
	cp -r build/$(1)/synth/stages $$dir/in/stages && \
	libs=$$(sed "s/.*/'&'/" build/tech/libs_ss.txt | paste -sd, - | sed 's/,/, /g') && \
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$$libs|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(1))|" \
	    -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_$(1))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/eqcheck_job.yaml > $$dir/job.yaml && \
	echo "equiv: $(1) in $$dir" && cd $$dir && $(EQCHECK) --config job.yaml
endef

.PHONY: equiv-slice equiv-top
equiv-slice: build/upr_slice/synth/upr_slice.v
	$(call equiv_job,upr_slice)

equiv-top: build/upr_top/synth/upr_top.v
	$(call equiv_job,upr_top)

# ---------------------------------------------------------------------------
# Layout: laypnr runs the stages of flow/, floorplan to placement
# ---------------------------------------------------------------------------

LAYOUT_THREADS ?= 8
PNR = $(LAYPNR)
PNR_RUN = $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_HOOKS ?= tools/hooks

# ---------------------------------------------------------------------------
# Equivalence: eqcheck, the globally placed slice netlist against the RTL
# ---------------------------------------------------------------------------

# The placed netlist has scan flip-flops and stitched chains. Scan enable and
# test mode are held at 0, and the scan outputs, which the RTL ties low, are
# taken off the reference and off a copy of the netlist.
SLICE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/upr_slice.json'))['files']))")

.PHONY: equiv-slice-placed
equiv-slice-placed: build/upr_slice/7_global_place.odb
	@dir=$$(realpath -m build/upr_slice/equiv_placed) && rm -rf $$dir && mkdir -p $$dir/in && \
	$(GATESYN) ref --top upr_slice $$(sed 's/^/--lib /' build/tech/libs_ss.txt) --remove-port scan_out \
	    -o $$dir/in/reference.v $(SLICE_RTL) > $$dir/reference.log 2>&1 && \
	$(PYTHON) scripts/drop_output_port.py --top upr_slice --port scan_out build/upr_slice/7_global_place.v $$dir/in/upr_slice.v && \
	cp -r build/upr_slice/synth/stages $$dir/in/stages && \
	libs=$$(sed "s/.*/'&'/" build/tech/libs_ss.txt | paste -sd, - | sed 's/,/, /g') && \
	sed -e "s|@TOP@|upr_slice|g" -e "s|@LIBS@|$$libs|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_upr_slice)|" \
	    -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_upr_slice)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/eqcheck_job.yaml > $$dir/job.yaml && \
	echo "constants: {scan_en: 0, test_mode: 0}" >> $$dir/job.yaml && \
	echo "equiv: placed upr_slice in $$dir" && cd $$dir && $(EQCHECK) --config job.yaml

# ---------------------------------------------------------------------------
# Simulation: poppy, in four states, through tools/simulate.sh
# ---------------------------------------------------------------------------

# The checks call $(SIMULATE) FILE_LIST TOP SEED [gate].
SIMULATE ?= env POPPY=$(POPPY) tools/simulate.sh

# The registers run with a deposit into the RTL's UR_COUNT counter, which the
# carry into bit 25 needs. It names a register inside the RTL, so it runs on
# the RTL alone, outside the sign-off's bench.
.PHONY: bench-backdoor
bench-backdoor: $(BUILD)/checks/sim/cells.v
	@mkdir -p build/bench_backdoor
	@$(PYTHON) -c "import json; d = json.load(open('designs/upr_top.json')); \
	  print('\n'.join(['+incdir+tb', '+incdir+rtl', '$(BUILD)/checks/sim/cells.v', 'sim/fakeregfile_128x64.sv'] + d['files'] + d['bench']['files']))" \
	  > build/bench_backdoor/files.f
	$(POPPY) sim -f build/bench_backdoor/files.f --top upr_tb --seed 7 --timescale 1ns/1ps \
	  +define+UPR_TB_BACKDOOR +test=registers +seed=7 > build/bench_backdoor/registers.log 2>&1 || \
	  { tail -20 build/bench_backdoor/registers.log; exit 1; }
	@grep -E "UR_COUNT|BENCH" build/bench_backdoor/registers.log
