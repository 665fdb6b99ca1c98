# AZALEA-UPR: unordered-I/O peer-to-peer router

The router forwards unordered-I/O request and completion headers between the
six x16 ports of a CXL 3 switch. Each port has a slice that decodes requests
against its HDM ranges, allocates tags, checks completions against them and
holds fences until the port's writes have drained. The top joins the six
slices with a request crossbar and a completion crossbar, aggregates the
fence drain, makes the completion-timeout tick and holds the AXI4-Lite
register block. It is built on ASAP7 at 1.06 GHz as two levels: the hardened
slice `upr_slice`, placed six times, and the top `upr_top`.

![Routed slice, 99.4 x 101.5 um](runs/pictures/upr_slice_routed.png)

**Status: not signed off.** Both levels reach GDS from one make target. The
slice's whole sign-off run is open only on one hold endpoint at FF, the slew
of 30 repair buffers and its IR drop share; the top's run fails on link-layer
input hold, shift-mode hold, port buffers, one reset crossing and the M9
width of its bump pads. Every open item stands in `signoff/pending`, and the
records of the runs are in `runs/`. The RTL is not frozen yet.

## Targets and results

Figures come from the commit and run named; runs are listed in
`runs/runs.rst`, and the whole sign-off runs in `runs/so01_whole_signoff.rst`.

| Target | Requirement | Measured | Commit, run | Status |
|---|---|---|---|---|
| Slice setup at SS, extracted, OCV 5% | >= 0 at 943 ps | +0.1 ps | `f395612`, whole sign-off run | met |
| Slice hold at SS / TT / FF | >= 0 | >= 0 / >= 0 / -2.9 ps (1 endpoint) | `f395612`, whole sign-off run | open |
| Top setup at SS, slices by their views | >= 0 at 943 ps | met in every mode | `58a165f`, whole sign-off run | met |
| Top hold at TT / FF | >= 0 | -27 / -52 ps on link-layer inputs into the slices | `58a165f`, whole sign-off run | open |
| Top routed, GDS | routed, clean | 0 overflow, 0 router markers, routing and LVS pass | `58a165f`, r09 and sign-off | met |
| Slice cells, synthesized | about 24,000 | 24,412 (HDM_RANGES = 4) | `f395612`, synthesis | met |
| Top own cells, synthesized | about 8,000 (14,000 placed) | 9,137 | `f395612`, synthesis | noted |
| Slice starting utilization | 52%, near square | 51.6%, 95.0 x 97.2 um core | `f395612`, floorplan | met |
| Top strip | about 4:1, channels at most 12 um | 3.9:1, channels 9.9 um | `0a388d1`, check-targets | met |
| SLVT share | at most 35% | slice 3.5%, top 11.0% | `0a388d1`, check-targets | met |
| Requests per slice | 1000 per kcycle | 1000 | `1e021c8`, bench workload | met |
| Completions per slice | 1000 per kcycle | 1000 | `1e021c8`, bench workload | met |
| Latency, ingress to egress | at most 11 cycles | 9 (requests), 8 (completions), 10 (own) | `1e021c8`, bench | met |
| Slice IR drop | 0.5% per rail | VDD 0.77%, VSS 0.98% | `f395612`, sign-off ir | open |
| Top IR drop | 1.5% per rail | passes, fed over its M9 pins; the 40 um bump pattern is not yet given to sign-off | `58a165f`, sign-off ir | open |
| Stage margins, slice | 60 / 40 / 20 / 0 ps | +37.1 / -0.2 / -3.6 / -5.2 ps | `f395612`, r08 | open |
| Stage margins, top | 60 / 40 / 20 / 0 ps | +29.4 / +17.1 / +26.9 / +1.6 ps | `58a165f`, r09 | open |
| Correlation, global route to extracted | 5% per path, WNS within 15 ps | slice: 11 of 500 paths over 5% (13.9% worst), WNS 2.4 ps apart | `f395612`, check-correlation | open |
| Flat timing across the levels | >= 0 | setup -502.7 ps, hold -451.7 ps at SS, not yet diagnosed | `58a165f`, check-flat-timing | open |
| Slice clock pins at the top | within 15 ps | 22.7 ps extracted (8.1 ps on the global-route estimate) | `58a165f`, check-clock-arrival | open |
| Mutants, slice | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `1e021c8`, sign-off mutants | met |
| Slice DRC, LVS, routing, equivalence, gatesim, coverage | clean | pass | `f395612`, whole sign-off run | met |
| Top DRC | no rule beyond a stock block's | M9.W.5: 53 markers at the bump pads | `58a165f`, whole sign-off run | open |

The register file has a typical-only timing view, derated by 10%, so every
figure on a path through it, and the power and IR drop, are estimates.

## Using the repository

The test command, which CI runs, is `make ci`: the reference-model tests,
the function checks of both levels (bench and mutants), the slice's flow
through placement with its own stops on untimed endpoints, unmatched
constraints and supply faults, early sign-off of both levels, the
equivalence of the placed slice netlist with the RTL, and the floorplan
check. `make signoff` rebuilds every level and runs the sign-off;
`make model` runs the protocol models, which CI leaves out.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make slice-final` | slice from floorplan to GDS and routed views |
| `make top-final` | top from floorplan to GDS |
| `make checks` | the project's own checks: scan shift, reset X, targets, flat timing, correlation |
| `make MARGINS=report ...` | run on past a missed stage margin, recording it |

The tools needed are the installed `signoff` command (the project's
sign-off), the OpenROAD tools, Yosys, Verilator, KLayout, rumur for the
protocol models, pytest, and the team's synthesis, layout, simulation and
equivalence tools, whose versions and steps are listed in `tools/README.rst`.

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
