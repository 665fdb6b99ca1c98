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

**Release 1.6, built from commit `b75fec7`.** Release 1.6 mends three faults
of the slice's RTL: a request that moved up in the request source lost its
age, so it was neither discarded at its tag's timeout nor released its handle
and could leave under a retired tag; a fence never released the payload
handle it carried; and a credit pulse left on the edge on which ready fell at
a core reset. The testbench now judges the ports from the edges of a core
reset that the Interface specification names, has a test for each fault that
fails on the release 1.5 RTL, and is no longer equal to the lock's copy. CI's
floorplan step checks the placed top as well as the slice. Both levels were
laid out anew on the release 1.5 floorplans (outlines, pins and macro places
unchanged; the slice's LEF abstract equals release 1.4's and 1.5's byte for
byte), with every stage-margin stop in force at 909 ps (run record r22). A
clean checkout of `b75fec7`, built by `make slice-final top-final`, gives
final DEFs, netlists and GDS equal byte for byte to the development build's
(`runs/eco_base.sha256`). The sign-off's record runs (`--record`) on that
development build give SIGNOFF PASS for all four configurations (`upr_slice`,
`upr_slice_1100`, `upr_top`, `upr_top_1100`), and the project's checks on the
clean build pass at both grades except the correlation of global route with
extraction (build record `runs/so09_release.rst`). The sign-off's release runs
(`--release`) on the same build give SIGNOFF PASS for all four as well, the
record check included (run record `runs/so10_release_runs.rst`). After
the release build only the testbench changed (`fb4ba36`): the resets on every
allocation now forward each index again after the reset that met it, and
waits that no phase depends on are shorter, so the bench's runs took 39.4 s
in one function run, against 42 to 49 s, and 45 s under CI's load. The
block is not signed off as a whole, because the correlation misses at both
grades, after five attempts. Every open item stands in `signoff/pending`
with its reason, and the records of the runs are in `runs/`. Earlier
releases: 1.5 (tag `v1.5`, commit `ba40f7a`), 1.4 (`v1.4`, `0af724e`), 1.3
(`v1.3`, `7cb27c7`), 1.2 (`v1.2`, `b5e6a41`), 1.1 (`v1.1`, `3465bc9`) and 1.0
(`v1.0`, `6262e69`).

## Targets and results

Every figure below comes from the release 1.6 build of commit `b75fec7` (run
`so09`: the sign-off's record runs on the development build and the project's
checks on the clean build, which are equal byte for byte), except where a row
names another run. The two grades are one layout; where a figure is the same
at both, it is given once. Release 1.5's figure follows in brackets where it
moved.

| Target | Requirement | 1.06 GHz (943 ps) | 1.10 GHz (909 ps) | Status |
|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | PASS, 29 checks with `--release` (`upr_slice`, run so10; 28 with `--record`) | PASS, 29 checks with `--release` (`upr_slice_1100`) | met |
| Sign-off, top | SIGNOFF PASS | PASS, 30 checks with `--release` (`upr_top`, run so10; 29 with `--record`), slices by their views | PASS, 30 checks with `--release` (`upr_top_1100`) | met |
| Slice setup / hold, extracted, OCV 5%, both modes, SS to FF | >= 0 | +33.7 / +8.9 ps (+25.8 / +8.3) | +33.7 / +8.9 ps | met |
| Top setup / hold, both modes, SS to FF | >= 0 | +67.0 / +11.2 ps (+97.2 / +12.4) | +33.0 / +11.2 ps (+63.2 / +12.4) | met |
| Flat timing across the levels | >= 0, both modes at SS and FF | setup +51.0, hold +9.3 ps (+70.5 / +8.8) | setup +16.9, hold +9.3 ps (+36.5 / +8.8) | met |
| Stage margins, slice (placement / tree / global route / extracted) | 60 / 40 / 20 / 0 ps at 909 ps | | +66.1 / +42.3 / +32.9 / +33.6 ps (+68.0 / +44.3 / +26.3 / +24.6) | met |
| Stage margins, top | 60 / 40 / 20 / 0 ps at 909 ps | | +119.7 / +48.7 / +23.9 / +16.9 ps (+99.2 / +50.2 / +21.0 / +36.5) | met |
| Slice clock pins at the top | within 15 ps | 4.5 ps (8.5) | 4.5 ps (8.5) | met |
| Clock slew, every clock pin, both levels, modes and corners | <= 120 ps (SDC) | slice 55.5 ps, top 96.8 ps (SS; 63.7 and 99.5) | the same | met |
| Slice IR drop (VDD / VSS) | 0.5% per rail | 0.35% / 0.37% (0.30% / 0.37%) | 0.36% / 0.38% (0.32% / 0.39%) | met |
| Top IR drop, fed at the bumps | 1.5% per rail | 1.27% / 1.09% (1.28% / 1.10%) | 1.32% / 1.14% (1.33% / 1.14%) | met |
| Power at TT, workload run | | slice 58.9 mW, top 368.3 mW with its slices (59.1, 369.7) | slice 61.2 mW, top 382.8 mW (61.4, 384.2) | measured (macros at 2.0 and 2.1 mW, estimates) |
| Spare cells | sized for 4 flip-flops and 50 gates within 20 um of every control unit | slice 72 groups, 1,152 cells, 3.8% of placed cells; top 134 groups (6 on `clk_axil`), 2,144 cells, 7.4%; 97.2% to 100% of each slice unit's cells and 90.9% to 100% of each top unit's in reach (`spare_reach.txt`) | the same | met |
| Spare flip-flops on the scan chains | full scan | slice 144, chains of 1,325 and 1,326; top 268, its own part of each chain 378 to 381 | the same | met |
| Power of the spare cells at TT | | slice 0.19 mW, top's own 0.35 mW, block 1.51 mW (0.4%) | slice 0.20 mW, top's own 0.36 mW, block 1.56 mW | measured (per instance, sign-off power) |
| Metal revision | reads 0, raised by metal alone | `ID` reads `0x5550_0100` (bench) | | met |
| Trial metal-only ECO on the release 1.5 routed top | sign-off with `frozen` (base layers, pins, outline) | `upr_top_metal_eco`: 22 checks passed, none failed (`--only logic,layout,decks,timing`), 0.19 um of wire added (run r21, on release 1.5; not repeated on 1.6) | `upr_top_1100_metal_eco`: 22 passed | met on release 1.5 |
| SLVT share | <= 35% of the top's own cells, before and after the ECO's recovery | top 32.0% without the spares (29.6% with them), the same before and after the ECO's recovery, which swapped none; 37.3% before the recovery at global route, which swapped 1,427 cells; slice 3.7% (no recovery step) | the same | met |
| Cells, synthesized / placed | slice about 24,000, top's own about 14,000 | slice 25,442 / 30,256; top 11,421 / 29,038, spares included (plan, section Size) | the same | slice met; the top's placed count is over the estimate, by cause in the plan |
| Correlation, global route to extracted | 5% per path, WNS within 15 ps | slice 13 of 500 over 5%, WNS 1.4 ps apart; top 55 of 500, 12.7 ps apart (16 and 104) | slice 11 of 500, 0.8 ps apart; top 58 of 500, WNS 20.7 ps apart (15 and 104, 17.0 ps) | open after five attempts: the path count at both levels and, at 1.10 GHz, the top's WNS (`signoff/pending`) |
| Latency, ingress to egress | at most 11 cycles | 9 | 9 | met |
| Requests / completions per slice | 1000 per kcycle each | 1000 / 1000 | 1000 / 1000 | met |
| Clock rule's spacing at the top | the rule's 64 nm on M6 and M7 | 52 nets, no wire closer (check-rule-spacing) | the same | pending (tool): the sign-off's routing check holds such nets to the LEF's spacing only, so this own check stands in (`signoff/pending`, row `rule_spacing`) |
| Late clock root corrected by the ECO | within one delay step (10 ps) | `clk_axil` made 37.3 ps late on the routed top, -0.3 ps after the ECO (check-eco-roots) | the same | met |
| Outline (die area goals) | slice <= 10,090 um2, top <= 112,620 um2 | 10,087 and 112,618 um2 | the same | met |
| DRC, LVS, routing, equivalence | clean | pass at both levels | pass at both levels | met |
| Mutants caught (all / control draw) | every survivor explained | slice 93.3% / 100% (90.0% / 100%), top 96.7% / 95% | the same | survivors in the verification document; the top's survivors were not tried for equivalence (the sign-off's proof step stopped) |
| Scan shift, reset X check | every chain, no X | pass at both levels; chains of 1,325 and 1,326 in the slice, 8,328 to 8,337 through the top | the same | met |
| Floorplan and scan targets, both placed levels | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | slice 38 items, top 31 items pass (`make slice-check`, `make top-check`); the top's check fails on its bad copy as it must | | met |
| Bench run time in the sign-off | all runs under 40 s together | 39.4 s in a function run of the slice on `fb4ba36` with a top sign-off beside it, 45 s at both levels in CI, where both levels' function checks and the flow run at once (run so10; release 1.6's bench 42 to 49 s, 45 and 43 s in CI) | | missed under CI's load; walltimes vary by up to a fifth with the machine's load |
| Hand-off views read back | no error, no unmatched object | 42 sessions pass on the clean build (one Liberty per level, mode and corner; an SDC per grade, mode and corner) | | met |
| CI | near 20 minutes | 26.3 minutes on a clean clone of `fb4ba36` with an empty HOME and the CI machine's path order (a Python without pytest first), every check passed (run so10; 27.5 minutes on `c3f5c03` with the release 1.6 bench); the top's function checks set the time, their mutant check taking 26 minutes, 15 of them in the proof of its two survivors | | missed: over the 20 minutes, because the sign-off's proof of the top's two mutant survivors runs to its 15-minute time-out after the mutant runs |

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
with the RTL, the floorplan check of both placed levels, and the registers run
with a count deposited into the RTL (`make bench-backdoor`). The top's
function checks run beside the rest. The floorplan check (`make slice-check`,
`make top-check`) holds the placed slice to its starting utilization, aspect,
macro halos, macro places and pin sides, the pins to their edges in bus
order, the clock pin to the middle of the north edge, signals to M6 and the
supply pins to M6. It holds the placed top to its aspect, the six slices in
one row along the south edge in port order and one orientation, the channels
between them (set and placed) to at most 12 um, no cell within a slice's halo
or beside the slice row, each slice's link-layer pins south and payload-buffer
pins north over the slice, every other pin at the west end, signals to M7 and
the supply pins to M9. At both levels it follows the four scan chains from
port to port (at the top through every slice in port order, with a lock-up
latch at each change of clock), and checks that every scan flip-flop is on a
chain, the chains are balanced and `scan_en` drives a buffer tree.
`make top-check-bad` must see the top's check fail on a copy of the placed
top with a wide channel, a cell on a slice and two ports swapped. `make signoff` rebuilds every level once, runs the sign-off of both levels at both grades (`upr_slice`, `upr_slice_1100`, `upr_top`, `upr_top_1100`) and then the project's own checks, those that read the functional constraints at both grades (`SIGNOFF_FLAGS=--record` or `--release` passes those options to the sign-off);
`make model` runs the protocol models, which CI leaves out.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make slice-final` | slice from floorplan to GDS and routed views |
| `make top-final` | top from floorplan to GDS |
| `make checks` | the project's own checks: scan shift, reset X, targets, bump feed points, slice clock pins, clock slew, the clock rule's spacing, the ECO's correction of a late clock root, flat timing, correlation, at the 1.10 GHz grade |
| `make checks-grade CHECK_GRADE=1060` | the checks that read the functional constraints (slice clock pins, flat timing, clock slew, correlation) at the 1.06 GHz grade |
| `make class-paths` | worst path of each path class of both levels after placement, the tree, global route and extraction |
| `make rtl-equiv` | equivalence of the working tree's RTL with the RTL of commit `RTL_EQUIV_BASE` (default `b75fec7`, release 1.6) at both levels, the top with the slices as black boxes; `make rtl-equiv-bad` must see it fail on a raised metal revision. Both passed on `e3649bb` (run so10) |
| `make metal-eco ECO_LEVEL=upr_top ECO_PATCH=flow/patches/<file>` | metal-only ECO of a routed level from a patch file, with its views in `build/<level>/metal_eco/` (plan and integration notes, section Metal ECOs) |
| `make metal-eco-synth ECO_LEVEL=upr_top` | synthesis of the ECO's RTL apart from the base, for the ECO's sign-off (`signoff/*_metal_eco.toml`) |
| `make eco-base-check` | the rebuilt routed databases against the release record's hashes (`runs/eco_base.sha256`) |
| `make formal-release` | bounded formal runs on the slice's request release, each of which must find the lost-handle case (with free grants, with the miss interlock cut, and under the top's grant rule), outside CI |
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
