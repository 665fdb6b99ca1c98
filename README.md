# AZALEA-UPR: unordered-I/O peer-to-peer router

The router forwards unordered-I/O request and completion headers between the
six x16 ports of a CXL 3 switch. Each port has a slice that decodes requests
against its HDM ranges, allocates tags, checks completions against them and
holds fences until the port's writes have drained. The top joins the six
slices with a request crossbar and a completion crossbar, aggregates the
fence drain, makes the completion-timeout tick and holds the AXI4-Lite
register block. It is built on ASAP7 at 1.06 GHz as two levels: the hardened
slice `upr_slice`, placed six times, and the top `upr_top`.

![Routed top, 643.7 x 175.0 um: the six slices along the south edge and the spine's cells by function](runs/pictures/upr_top_spine.png)

**Release 1.3 (tag `v1.3`), built from commit `7cb27c7`.** One clean checkout
of that commit, built by `make signoff` with the flow's stage-margin stops in
force, gives SIGNOFF PASS at both levels, and the sign-off's release runs
(`--release`) pass at both levels too. The commits after it up to the tag change
only documents, run records, pictures and the recorded sign-off figures. The
build record is `runs/so06_release.rst`. Release 1.3 changes the slice's tag
check: a completion passes only once its request has been forwarded, so a
completion for a request still waiting in its slice is dropped, and a write
whose tag is retired in the cycle it crosses the crossbar is still retired at
its target (Interface specification, section Forwarded tag; Verification,
section Forwarded tag; run record r18). This removes the known limit of release 1.2, where one
faulty completer could hold every later fence of a port to its timeout. The
slice's outline, pins and LEF abstract are unchanged (equal byte for byte to
release 1.2's), so integration takes its new Liberty views and GDS. The top's
RTL, floorplan and clock plan are unchanged; its ECO now also corrects a late
clock root (run record r17; on this build it took a delay cell out of the
reference clock's root, 17.5 ps late) and gives back SLVT cells that keep 30 ps
of setup slack. Every stage margin is met at both levels, and flat timing
across the levels passes in both modes. The block is not signed off as a
whole, because one of the project's own checks misses on that build: the
correlation of global route with extraction (top 60 of 500 paths over 5%,
slice 4; both WNS within 15 ps), after five attempts. Every open item stands in
`signoff/pending` with its reason, and the records of the runs are in `runs/`.
Releases 1.2 (tag `v1.2`, commit `b5e6a41`), 1.1 (`v1.1`, `3465bc9`) and 1.0
(`v1.0`, `6262e69`) had the release 1.2 tag check.

**After the tag.** The release build's mutation check left one new survivor
in the slice, mutant 15 of its draw (a completion with source field 6 or 7
taken while the release channel could not accept its handle). The bench
reached the case but a later core reset in the same run hid the lost handles,
so the next commit adds a last phase to the `errors` run that checks them; it
fails on the mutant applied to a copy of the RTL. The slice's function checks
on that commit (`signoff run --only lock,design,bench,mutants,coverage`) catch
27 of 30 and 20 of 20, with survivors 5, 14 and 28 as explained in the
verification document. The design, the layout and the views are those of the
release.

## Targets and results

Every figure below comes from the release 1.3 build of commit `7cb27c7` (run
`so06`), except where a row names another run.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | PASS, 28 checks | met |
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks, slices by their views | met |
| Release runs (`--release`) | SIGNOFF PASS | PASS, slice 29 checks, top 30 checks | met |
| Slice setup / hold, extracted, OCV 5%, both modes, SS to FF | >= 0 at 943 ps | +34.1 / +8.2 ps | met |
| Top setup / hold, both modes, SS to FF | >= 0 | +34.4 / +13.8 ps | met |
| Slice IR drop | 0.5% per rail | VDD 0.31%, VSS 0.34% | met |
| Top IR drop, fed at the bumps | 1.5% per rail | VDD 1.26%, VSS 1.08% | met |
| DRC, LVS, routing, equivalence | clean | pass at both levels | met |
| Outline (die area goals) | slice <= 10,090 um2, top <= 112,620 um2 | 10,087 and 112,618 um2 | met |
| Stage margins, slice | 60 / 40 / 20 / 0 ps | +76.9 / +49.0 / +33.4 / +32.4 ps | met |
| Stage margins, top | 60 / 40 / 20 / 0 ps | +101.8 / +47.2 / +25.9 / +18.2 ps | met |
| Flat timing across the levels | >= 0, both modes at SS and FF | setup +18.2 ps, hold +9.1 ps (worst of both modes, SS and FF) | met |
| Slice clock pins at the top | within 15 ps | 3.0 ps | met |
| Clock slew, every clock pin, both levels, modes and corners | <= 120 ps (SDC) | slice 55.1 ps, top 93.7 ps (SS) | met |
| Clock rule's spacing at the top | the rule's 64 nm on M6 and M7 | 40 nets, no wire closer (check-rule-spacing) | pending (tool): the sign-off's routing check holds such nets to the LEF's spacing only, so this own check stands in (`signoff/pending`, row `rule_spacing`) |
| Late clock root corrected by the ECO | within one delay step (10 ps) | `clk_axil` made 45.8 ps late on the routed top, 0.3 ps after the ECO (check-eco-roots); in the flow the reference clock's root, 17.5 ps late, lost one delay cell | met |
| Completion for a request not yet forwarded | dropped, the request goes on | the release 1.2 case (errors run) fails on the release 1.2 RTL and passes; every case of the specification's table and of the review is a test | met |
| Correlation, global route to extracted | 5% per path, WNS within 15 ps | slice: 4 of 500 over 5%, WNS 0.2 ps apart; top: 60 of 500 over 5%, WNS 3.9 ps apart | open after five attempts on the path count; WNS within 15 ps at both levels; the spine's long data nets and the slice's port buffer nets limit it (plan, section Layer values) |
| Slice cells | about 24,000 | 24,431 synthesized, 29,626 placed | met (synthesized); the release 1.3 change adds no flip-flop (5,157) |
| Top own cells | about 14,000 | 9,186 synthesized, 27,079 placed | over the estimate, by cause in the plan (Size) |
| SLVT share, slice utilization, channels | <= 35%, about 52% at start, <= 12 um | top's own cells 32.0% SLVT (37.9% before the ECO gave cells back), slice 2.8%; 51.4%; 8.64 um (check-targets) | met |
| Requests / completions per slice | 1000 per kcycle each | 1000 / 1000 | met |
| Latency, ingress to egress | at most 11 cycles | 9 | met |
| Mutants caught (all / control draw) | every survivor explained | slice 86.7% / 100%, top 96.7% / 95%; slice 90.0% / 100% with the phase added after the tag | survivors listed in the verification document |
| Scan shift, reset X check | every chain, no X | pass at both levels | met |
| Hand-off views read back | no error, no unmatched object | 30 sessions pass | met |
| CI | near 20 minutes | 20.7 minutes on a clean clone of `94dc670` (empty home folder, no input), which differs from `7cb27c7` in documents alone, and 19.1 minutes on `97fabb7`, with the bench phase added after the tag | met |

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
rest. `make signoff` rebuilds every level, runs the sign-off of both levels and then the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` passes those options to the sign-off);
`make model` runs the protocol models, which CI leaves out.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make slice-final` | slice from floorplan to GDS and routed views |
| `make top-final` | top from floorplan to GDS |
| `make checks` | the project's own checks: scan shift, reset X, targets, bump feed points, slice clock pins, clock slew, the clock rule's spacing, the ECO's correction of a late clock root, flat timing, correlation |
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
| `constraints/` | SDC per level and mode |
| `tech/` | technology set-up |
| `flow/` | layout stages |
| `scripts/` | the project's own checks |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, plan, review, verification and integration notes |
| `runs/` | run table, records and pictures |
