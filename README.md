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

**Release 1.5 (tag `v1.5`), built from commit `ba40f7a`.** One clean checkout
of that commit, built by `make signoff SIGNOFF_FLAGS=--release` with the
flow's stage-margin stops in force, gives SIGNOFF PASS of the sign-off's
release runs at both levels and both grades (`upr_slice`, `upr_slice_1100`,
`upr_top`, `upr_top_1100`). The build record is `runs/so08_release.rst`.
Release 1.5 lays both levels out anew with spare cells for metal-only ECOs:
72 groups in each slice and 134 in the top, each of 12 gates, 2 scan
flip-flops and 2 tie cells, placed around every unit that a fix may touch so
that 90% or more of each unit's registers have 50 gates and 4 flip-flops
within 20 um (plan, section Spare cells and metal ECOs; run record r20).
`ID` bits 3:0 read a metal revision drawn as a tie-high and tie-low cell per
bit, 0 on this release, so `ID` still reads `0x5550_0100`. The function, the
testbench (equal to the lock's), the outlines, the pins and the macro
placement are those of release 1.4, and the slice's LEF abstract is equal
byte for byte to release 1.4's. The RTL is proved equivalent to release 1.4's
at both levels (`make rtl-equiv`). The flow's metal-only ECO stage
(`make metal-eco`) was tried on the release's routed top with a patch that
raises the metal revision to 1, on the branch `eco-trial-rev1`, which is not
released; its sign-off with the `frozen` check passed at both grades (run
record r21). Every stage margin is met at both levels, with less to spare
than on release 1.4 at the top's global route (+1.0 ps over its stop) and the
slice's final stage. The block is not signed off as a whole, because one of
the project's own checks misses at both grades: the correlation of global
route with extraction, after five attempts. Every open item stands in
`signoff/pending` with its reason, and the records of the runs are in
`runs/`. Earlier releases: 1.4 (tag `v1.4`, commit `0af724e`), 1.3 (`v1.3`,
`7cb27c7`), 1.2 (`v1.2`, `b5e6a41`), 1.1 (`v1.1`, `3465bc9`) and 1.0
(`v1.0`, `6262e69`).

## Targets and results

Every figure below comes from the release 1.5 build of commit `ba40f7a` (run
`so08`), except where a row names another run. The two grades are one layout;
where a figure is the same at both, it is given once. Release 1.4's figure
follows in brackets where it moved.

| Target | Requirement | 1.06 GHz (943 ps) | 1.10 GHz (909 ps) | Status |
|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | PASS, 29 checks with `--release` (`upr_slice`) | PASS, 29 checks (`upr_slice_1100`) | met |
| Sign-off, top | SIGNOFF PASS | PASS, 30 checks with `--release` (`upr_top`), slices by their views | PASS, 30 checks (`upr_top_1100`) | met |
| Slice setup / hold, extracted, OCV 5%, both modes, SS to FF | >= 0 | +25.8 / +8.3 ps (+40.6 / +8.5) | +25.8 / +8.3 ps | met |
| Top setup / hold, both modes, SS to FF | >= 0 | +97.2 / +12.4 ps (+89.2 / +14.3) | +63.2 / +12.4 ps (+55.2 / +14.3) | met |
| Flat timing across the levels | >= 0, both modes at SS and FF | setup +70.5, hold +8.8 ps (+72.9 / +8.8) | setup +36.5, hold +8.8 ps (+38.9 / +8.8) | met |
| Stage margins, slice (placement / tree / global route / extracted) | 60 / 40 / 20 / 0 ps at 909 ps | | +68.0 / +44.3 / +26.3 / +24.6 ps (+71.9 / +47.8 / +35.9 / +40.4) | met |
| Stage margins, top | 60 / 40 / 20 / 0 ps at 909 ps | | +99.2 / +50.2 / +21.0 / +36.5 ps (+84.9 / +46.8 / +27.0 / +39.0) | met |
| Slice clock pins at the top | within 15 ps | 8.5 ps (6.7) | 8.5 ps (6.7) | met |
| Clock slew, every clock pin, both levels, modes and corners | <= 120 ps (SDC) | slice 63.7 ps, top 99.5 ps (SS; 55.5 and 95.4) | the same | met |
| Slice IR drop (VDD / VSS) | 0.5% per rail | 0.30% / 0.37% (0.24% / 0.27%) | 0.32% / 0.39% (0.25% / 0.28%) | met |
| Top IR drop, fed at the bumps | 1.5% per rail | 1.28% / 1.10% | 1.33% / 1.14% | met |
| Power at TT, workload run | | slice 59.1 mW, top 369.7 mW with its slices (58.8, 366.8) | slice 61.4 mW, top 384.2 mW (61.1, 381.2) | measured (macros at 2.0 and 2.1 mW, estimates) |
| Spare cells | sized for 4 flip-flops and 50 gates within 20 um of every control unit | slice 72 groups, 1,152 cells, 3.7% of placed cells and 3.5% of cell area; top 134 groups (6 on `clk_axil`), 2,144 cells, 7.1% and 8.3% of its own; 90% to 100% of each unit's registers in reach (`spare_reach.txt`) | the same | met |
| Spare flip-flops on the scan chains | full scan | slice 144, chains of 1,325 and 1,326; top 268, its own part of each chain 378 to 381 | the same | met |
| Power of the spare cells at TT | | slice 0.19 mW, top's own 0.35 mW, block 1.51 mW (0.4%) | slice 0.20 mW, top 0.36 mW, block 1.56 mW | measured (per instance, sign-off power) |
| Metal revision | reads 0, raised by metal alone | `ID` reads `0x5550_0100` (bench); the trial patch moves bit 0 to its tie-high with 0.19 um of wire | | met |
| Trial metal-only ECO on the release's routed top | sign-off with `frozen` (base layers, pins, outline) | `upr_top_metal_eco`: 22 checks passed, none failed (`--only logic,layout,decks,timing`), with `frozen` (0 changes), `equiv` against the resynthesized trial RTL and `rtl`; setup +97.2, hold +12.4 ps; 0.19 um of wire added, 1 net routed again (run r21, branch `eco-trial-rev1`) | `upr_top_1100_metal_eco`: 22 passed, none failed; setup +63.2, hold +12.4 ps | met |
| SLVT share | <= 35% of the top's own cells, before and after the ECO's recovery | top 30.2% without the spares (28.1% with them), the same before and after the ECO's recovery, which swapped none; 37.9% before the new recovery at global route, which swapped 1,563 cells (run record r20); slice 4.3% (no recovery step) | the same | met |
| Cells, synthesized / placed | slice about 24,000, top's own about 14,000 | slice 25,727 / 31,195; top 11,421 / 30,235, spares included (plan, section Size; run record r20) | the same | slice met; the top's placed count is over the estimate, by cause in the plan |
| Correlation, global route to extracted | 5% per path, WNS within 15 ps | slice 16 of 500 over 5%, WNS 1.7 ps apart; top 104 of 500, 13.4 ps apart (9 and 51) | slice 15 of 500, 0.6 ps apart; top 104 of 500, WNS 17.0 ps apart (9 and 52) | open after five attempts: the path count at both levels and, at 1.10 GHz, the top's WNS (`signoff/pending`) |
| Latency, ingress to egress | at most 11 cycles | 9 | 9 | met |
| Requests / completions per slice | 1000 per kcycle each | 1000 / 1000 | 1000 / 1000 | met |
| Clock rule's spacing at the top | the rule's 64 nm on M6 and M7 | 65 nets, no wire closer (check-rule-spacing) | the same | pending (tool): the sign-off's routing check holds such nets to the LEF's spacing only, so this own check stands in (`signoff/pending`, row `rule_spacing`) |
| Late clock root corrected by the ECO | within one delay step (10 ps) | `clk_axil` made 21.8 ps late on the routed top, -3.7 ps after the ECO (check-eco-roots) | the same | met |
| Outline (die area goals) | slice <= 10,090 um2, top <= 112,620 um2 | 10,087 and 112,618 um2 | the same | met |
| DRC, LVS, routing, equivalence | clean | pass at both levels | pass at both levels | met |
| RTL against release 1.4 | equivalent, ID 0x5550_0100 | `make rtl-equiv`: both levels equivalent, 144 and 268 spare flip-flops more; fails as it must with the revision raised | | met |
| Mutants caught (all / control draw) | every survivor explained | slice 90.0% / 100%, top 96.7% / 95% | the same | survivors (the same as release 1.4's) in the verification document |
| Scan shift, reset X check | every chain, no X | pass at both levels; chains of 1,325 and 1,326 in the slice, 8,328 to 8,337 through the top | the same | met |
| Hand-off views read back | no error, no unmatched object | 42 sessions pass (one Liberty per level, mode and corner; an SDC per grade, mode and corner) | | met |
| CI | near 20 minutes | not run on a clean clone of this release before it landed; release 1.4's took 17.3 minutes, and release 1.5 adds the spare cells to the placed levels that CI builds | | open |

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
| `make rtl-equiv` | equivalence of the working tree's RTL with the RTL of commit `RTL_EQUIV_BASE` (default `0af724e`, release 1.4) at both levels, the top with the slices as black boxes; `make rtl-equiv-bad` must see it fail on a raised metal revision |
| `make metal-eco ECO_LEVEL=upr_top ECO_PATCH=flow/patches/<file>` | metal-only ECO of a routed level from a patch file, with its views in `build/<level>/metal_eco/` (plan and integration notes, section Metal ECOs) |
| `make metal-eco-synth ECO_LEVEL=upr_top` | synthesis of the ECO's RTL apart from the base, for the ECO's sign-off (`signoff/*_metal_eco.toml`) |
| `make eco-base-check` | the rebuilt routed databases against the release record's hashes (`runs/eco_base.sha256`) |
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
