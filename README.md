# AZALEA-UPR: unordered-I/O peer-to-peer router

The router forwards unordered-I/O request and completion headers between the
six x16 ports of a CXL 3 switch. Each port has a slice that decodes requests
against its HDM ranges, allocates tags, checks completions against them and
holds fences until the port's writes have drained. The top joins the six
slices with a request crossbar and a completion crossbar, aggregates the
fence drain, makes the completion-timeout tick and holds the AXI4-Lite
register block. It is built on ASAP7 as two levels, the hardened slice
`upr_slice`, placed six times, and the top `upr_top`, and one layout is signed
off in two speed grades: 1.06 GHz (core clock 943 ps) and 1.10 GHz (909 ps).

![Routed top, 643.7 x 175.0 um: the six slices along the south edge and the spine's cells by function](runs/pictures/upr_top_spine.png)

**Release 1.4 (tag `v1.4`), built from commit `0af724e`.** One clean checkout
of that commit, built by `make signoff` with the flow's stage-margin stops in
force, gives SIGNOFF PASS at both levels and both grades (`upr_slice`,
`upr_slice_1100`, `upr_top`, `upr_top_1100`), and the sign-off's release runs
(`--release`) pass for all four. The build record is `runs/so07_release.rst`.
Release 1.4 adds the 1.10 GHz grade to the same design: one RTL, one netlist,
one layout and one set of views. The layout is built at 909 ps, so every stage
margin of the flow counts against 909 ps, and each grade has its own
constraints per mode (plan, sections Clocks and resets and Budgets; run record
r19). The RTL, the testbench, the outlines, the pins and the macro placement
are those of release 1.3, and the slice's LEF abstract is equal byte for byte
to release 1.3's. The slice's crossbar ports have windows that are the same at
both grades. Six picoseconds moved from the grant window to the request
window, where the tree's late clock on the register that launches requests and
captures grants had left the slice's tree stage 3.4 ps short at 909 ps. A review of the grade's
budgets found that the crossbar windows and the slice's fixed outside budgets
do not split the loops into parts that each level meets alone, so those paths
close flat, as flat timing checks at both grades (design review, G1 and G2).
Every stage margin is met at both levels. The block is not signed off as a
whole, because one of the project's own checks misses at both grades: the
correlation of global route with extraction (top 52 of 500 paths over 5% at
1.10 GHz, slice 9; WNS within 15 ps everywhere), after five attempts. Every
open item stands in `signoff/pending` with its reason, and the records of the
runs are in `runs/`. Earlier releases: 1.3 (tag `v1.3`, commit `7cb27c7`),
1.2 (`v1.2`, `b5e6a41`), 1.1 (`v1.1`, `3465bc9`) and 1.0 (`v1.0`, `6262e69`).

**After the build.** The commits after `0af724e` add documents, run records,
pictures, the recorded sign-off figures and the bounded formal check of the
slice's request release (`make formal-release`, a new target that the build
does not use). The verification document now says plainly that the claim that
slice mutant 5 cannot be reached at the pins rests on an argument and one
simulation, not on a proof, since the unbounded proof was undecided after
30 minutes.

## Targets and results

Every figure below comes from the release 1.4 build of commit `0af724e` (run
`so07`), except where a row names another run. The two grades are one layout;
where a figure is the same at both, it is given once.

| Target | Requirement | 1.06 GHz (943 ps) | 1.10 GHz (909 ps) | Status |
|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | PASS, 28 checks (`upr_slice`) | PASS, 28 checks (`upr_slice_1100`) | met |
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks (`upr_top`), slices by their views | PASS, 29 checks (`upr_top_1100`) | met |
| Release runs (`--release`) | SIGNOFF PASS | PASS, slice 29 checks, top 30 | PASS, slice 29 checks, top 30 | met |
| Slice setup / hold, extracted, OCV 5%, both modes, SS to FF | >= 0 | +40.6 / +8.5 ps | +40.6 / +8.5 ps | met (the worst setup path is a grant input, whose window is the same at both grades) |
| Top setup / hold, both modes, SS to FF | >= 0 | +89.2 / +14.3 ps | +55.2 / +14.3 ps | met |
| Flat timing across the levels | >= 0, both modes at SS and FF | setup +72.9, hold +8.8 ps | setup +38.9, hold +8.8 ps | met |
| Stage margins, slice (placement / tree / global route / extracted) | 60 / 40 / 20 / 0 ps at 909 ps | +71.9 / +48.1 / +38.0 / +40.4 ps (class report at 943 ps) | +71.9 / +47.8 / +35.9 / +40.4 ps (flow, stops in force) | met |
| Stage margins, top | 60 / 40 / 20 / 0 ps at 909 ps | +118.9 / +80.8 / +61.0 / +73.0 ps (class report at 943 ps) | +84.9 / +46.8 / +27.0 / +39.0 ps (flow, stops in force) | met |
| Slice clock pins at the top | within 15 ps | 6.7 ps | 6.7 ps | met |
| Clock slew, every clock pin, both levels, modes and corners | <= 120 ps (SDC) | slice 55.5 ps, top 95.4 ps (SS) | the same | met |
| Slice IR drop (VDD / VSS) | 0.5% per rail | 0.24% / 0.27% | 0.25% / 0.28% | met |
| Top IR drop, fed at the bumps | 1.5% per rail | 1.27% / 1.09% | 1.32% / 1.14% | met |
| Power at TT, workload run | | slice 58.8 mW, top 366.8 mW with its slices | slice 61.1 mW, top 381.2 mW | measured (macros at 2.0 and 2.1 mW, estimates) |
| SLVT share | <= 35% of the top's own cells | top 32.0% after the ECO gave cells back (36.6% before); slice 5.4% (no recovery step) | the same | met |
| Cells, synthesized / placed | slice about 24,000, top's own about 14,000 | slice 23,814 / 28,553; top 9,231 / 26,254 (plan, section Size, by cause) | the same | slice met; the top's placed count is over the estimate, by cause in the plan |
| Correlation, global route to extracted | 5% per path, WNS within 15 ps | slice 9 of 500 over 5%, WNS 3.2 ps apart; top 51 of 500, 9.0 ps apart | slice 9 of 500, 6.8 ps apart; top 52 of 500, 0.9 ps apart | open after five attempts on the path count; WNS within 15 ps (`signoff/pending`) |
| Latency, ingress to egress | at most 11 cycles | 9 | 9 | met |
| Requests / completions per slice | 1000 per kcycle each | 1000 / 1000 | 1000 / 1000 | met |
| Clock rule's spacing at the top | the rule's 64 nm on M6 and M7 | 40 nets, no wire closer (check-rule-spacing) | the same | pending (tool): the sign-off's routing check holds such nets to the LEF's spacing only, so this own check stands in (`signoff/pending`, row `rule_spacing`) |
| Late clock root corrected by the ECO | within one delay step (10 ps) | `clk_axil` made 49.8 ps late on the routed top, -5.3 ps after the ECO (check-eco-roots) | the same | met |
| Outline (die area goals) | slice <= 10,090 um2, top <= 112,620 um2 | 10,087 and 112,618 um2 | the same | met |
| DRC, LVS, routing, equivalence | clean | pass at both levels | pass at both levels | met |
| Mutants caught (all / control draw) | every survivor explained | slice 90.0% / 100%, top 96.7% / 95% | the same | survivors listed in the verification document |
| Scan shift, reset X check | every chain, no X | pass at both levels | the same | met |
| Hand-off views read back | no error, no unmatched object | 42 sessions pass (one Liberty per level, mode and corner; an SDC per grade, mode and corner) | | met |
| CI | near 20 minutes | 17.3 minutes on a clean clone of `93321d3` (empty home folder, no input), which differs from the head in documents alone | | met |

The stage-margin tables of the release build are in `runs/stage_margins.rst`,
and the census of placed cells by cause, which explains the top's overrun of
its cell estimate, is in the plan (section Size). The register file has a
typical-only timing view, derated by 10%, so every figure on a path through
it, and the power and IR drop, are estimates. The integration notes give the
hand-off views, the clocks and resets at the boundary, the port budgets, scan,
power and bumps, and the known limits.

## Using the repository

The test command, which CI runs, is `make ci`: the reference-model tests,
the function checks of both levels (bench, mutants and coverage), the slice's
flow to its routed views and the top's through placement, with the flow's own
stops on untimed endpoints, unmatched constraints and supply faults, early
sign-off of both placed levels, the equivalence of the placed slice netlist
with the RTL, the floorplan check, and the registers run with a count
deposited into the RTL (`make bench-backdoor`). The top's function checks run beside the
rest. `make signoff` rebuilds every level once, runs the sign-off of both levels at both grades (`upr_slice`, `upr_slice_1100`, `upr_top`, `upr_top_1100`) and then the project's own checks, those that read the functional constraints at both grades (`SIGNOFF_FLAGS=--record` or `--release` passes those options to the sign-off);
`make model` runs the protocol models, which CI leaves out.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make slice-final` | slice from floorplan to GDS and routed views |
| `make top-final` | top from floorplan to GDS |
| `make checks` | the project's own checks: scan shift, reset X, targets, bump feed points, slice clock pins, clock slew, the clock rule's spacing, the ECO's correction of a late clock root, flat timing, correlation, at the 1.10 GHz grade |
| `make checks-grade CHECK_GRADE=1060` | the checks that read the functional constraints (slice clock pins, flat timing, clock slew, correlation) at the 1.06 GHz grade |
| `make class-paths` | worst path of each path class of both levels after placement, the tree, global route and extraction |
| `make formal-release` | bounded formal check of the slice's request release (lost-handle case), outside CI |
| `make bench-backdoor` | the registers run with a count deposited into the RTL (carry into bit 25 of `UR_COUNT`) |
| `make views` | hand-off views of both levels in `build/views/`, with a manifest; `make check-views` reads them back |
| `make fit-layer-rc FIT_LEVEL=upr_top` | fit of a level's per-layer resistance and capacitance to its extraction |
| `make MARGINS=report ...` | run on past a missed stage margin, recording it |

The tools needed are the installed `signoff` command (the project's
sign-off), the OpenROAD tools, Yosys, Verilator, KLayout, rumur for the
protocol models, pytest, and the team's synthesis, layout, simulation and
equivalence tools, whose versions and steps are listed in `tools/README.rst`.
The make targets run the sign-off with `YOSYS_MAX_THREADS=1`: with more threads,
the Yosys build that the sign-off uses crashed in about one run in nine while
reading the flattened top's RTL for the mutant check (an assertion in a worker
thread of its clean-up pass). A sign-off run started by hand wants the same setting.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the register-file macro |
| `tb/` | self-checking testbench |
| `model/` | reference model and protocol models |
| `formal/` | formal check of the slice's request release |
| `constraints/` | SDC per level, grade and mode |
| `tech/` | technology set-up |
| `flow/` | layout stages |
| `scripts/` | the project's own checks |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, plan, review, verification and integration notes |
| `runs/` | run table, records and pictures |
