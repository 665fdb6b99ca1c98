so09: release 1.6 build
=======================

Commit ``b75fec7`` was cloned into an empty folder, with ``build/`` a link to
an empty folder, and built by ``make slice-final top-final`` on 15 cores at
8 threads, with every stage-margin stop in force at 909 ps. Its final DEF,
netlist and GDS of both levels equal the development build's of the same
commit byte for byte (``make eco-base-record`` wrote ``runs/eco_base.sha256``
from the clean build), and the slice's LEF abstract equals release 1.4's and
1.5's (sha256 ``617d43af``)::

   stage margin: 8_place WNS 66.1 ps against 60 ps, met          (upr_slice, at 909 ps)
   hold split: 0 loads moved ahead of their hold pads
   stage margin: 9_cts WNS 42.3 ps against 40 ps, met
   stage margin: 10_global_route WNS 32.9 ps against 20 ps, met
   shift hold: 9.3 ps before, 9.3 ps after, 0 cells added, 0 router markers
   stage margin: 13_final WNS 33.6 ps against 0 ps, met
   stage margin: 8_place WNS 119.7 ps against 60 ps, met         (upr_top, at 909 ps)
   stage margin: 9_cts WNS 48.7 ps against 40 ps, met
   threshold recovery: 10027 SLVT of 26875 cells, aim 8600 (32.0%), 9752 candidates
   threshold recovery: 1427 cells swapped to LVT, 0 kept SLVT, 8600 SLVT left
   stage margin: 10_global_route WNS 23.9 ps against 20 ps, met
   threshold recovery: 0 cells swapped to LVT, 0 kept SLVT, 8600 SLVT left
   shift hold: -1.6 ps before, 10.1 ps after, 4 cells added, 0 router markers
   stage margin: 13_final WNS 16.9 ps against 0 ps, met

The sign-off's record runs (``--record``) ran on the development build, whose
layouts are those above, and wrote ``runs/signoff.csv``: the slices side by
side (``make -j2 signoff-slice SIGNOFF_FLAGS=--record``), then the tops one
after the other::

   SIGNOFF PASS upr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS upr_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS upr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS upr_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks ran on the clean build, ``make -k checks
CHECK_GRADE=1100`` and ``make -k checks-grade CHECK_GRADE=1060``, as
``make signoff`` runs them. Both ended with an error at the correlation check
alone::

   PASS: scan shift of upr_slice: 4 chains of [1325, 1325, 1325, 1326]
   PASS: scan shift of upr_top: 4 chains of [8328, 8331, 8330, 8337]
   PASS: 16 control outputs of the upr_slice netlist known in each of 400 cycles after reset
   PASS: 55 control outputs of the upr_top netlist known in each of 400 cycles after reset
   PASS: threshold mix, slice utilization and channels within their targets
   PASS: the slices' clock arrivals lie within 15 ps
   PASS: flat timing has no negative slack in func and shift at SS and FF
   PASS: the ECO brought clk_axil from 37.3 to -0.3 ps late, groups and roots within 10.0 ps, slices within 15.0 ps
   PASS: every wire of rule clock_trunk keeps its spacing on M6 M7
   FAIL: correlation of the 500 worst setup paths                (both levels, both grades)

Each check's self-test on its bad input printed its own FAIL lines in the same
log, as it must. Every clock slew session passed at both grades. The floorplan
checks of both placed levels passed (``make slice-check``: 38 items,
``make top-check``: 31), and ``make top-check-bad`` saw the top's check fail
on its bad copy. ``make formal-release`` found the lost-handle case in each of
its three runs, as each must. ``make views`` and ``make check-views`` on the clean build::

   PASS: 42 view sessions read back without an error or an unmatched object

The views' manifests name ``b75fec7`` and one changed tracked file,
``runs/eco_base.sha256``, which ``make eco-base-record`` had rewritten.

``scripts/slice_port_arrival.tcl`` on the clean build's final top at FF, from
each slice's clock pin (the slice's mean register arrival there is 93.2 ps)::

   grants       u_slice3   xcp_gnt                          148.9
   headers_in   u_slice1   xcp_in_valid                     109.5

A grant thus comes 55.7 ps and a header 16.3 ps after the slice's mean
arrival, against the slice's minimum input delays of 20 and 15 ps.

The figures are in the README's table and the integration notes (section
Sign-off results); the correlation stands in ``signoff/pending``.

The top's mutant checks note that the survivors were not tried for
equivalence: the proof step had not finished after 15 minutes, and the step
for differences that no output uses was stopped on ``upr_top`` (``yosys
exited with -9``) and had not finished after 15 minutes on ``upr_top_1100``.
The check passed on its counts (29 of 30, 19 of 20), and both survivors are
explained in the Verification document. The sign-off notes that the bench's
runs took 45 s in all in the slice's record run and 42 s in the top's, over
the 40 s it asks for; the check passed.

Not run here: the sign-off's release runs (``--release``), which need the
recorded figures first and would have taken as long again as the record runs;
``make model``
(unchanged protocol models; the reference model's tests passed under pytest);
``make rtl-equiv``, since the slice's function changed.

CI: a clean clone of ``210c87f`` (the release record's commit; its build
inputs are those of ``b75fec7``) ran ``.ci/run`` with an empty HOME and no
input and printed ``ci: every check passed`` after 27.7 minutes (``real
27m43s``). The top's function checks, which run beside the rest, set the
time: their mutant check took 1,641 s, with the bench's runs at 43 s in all.
That is over the 20 minutes that CI should take.
