so08: release 1.5 build
=======================

Commit ``ba40f7a`` was cloned into an empty folder, with ``build/`` a link to
an empty folder, and built by the commands below on 15 cores. The commit holds
the sign-off figures recorded on the development build of the same content
(``runs/signoff.csv``), so the release runs' record check compares with them.
The final DEF, netlist and GDS of both levels equal the development build's
byte for byte (``make eco-base-check``), and the slice's LEF abstract equals
release 1.4's (sha256 ``617d43af``).

``make slice-final top-final``, then ``make signoff SIGNOFF_FLAGS=--release``
(ended with an error at the correlation check of both grades)::

   stage margin: 8_place WNS 68.0 ps against 60 ps, met          (upr_slice, at 909 ps)
   hold split: 2 loads moved ahead of their hold pads
   stage margin: 9_cts WNS 44.3 ps against 40 ps, met
   stage margin: 10_global_route WNS 26.3 ps against 20 ps, met
   stage margin: 13_final WNS 24.6 ps against 0 ps, met
   stage margin: 8_place WNS 99.2 ps against 60 ps, met          (upr_top, at 909 ps)
   stage margin: 9_cts WNS 50.2 ps against 40 ps, met
   threshold recovery: 10043 SLVT of 26502 cells, aim 8480 (32.0%), 9683 candidates
   threshold recovery: 1563 cells swapped to LVT, 0 kept SLVT, 8480 SLVT left
   stage margin: 10_global_route WNS 21.0 ps against 20 ps, met
   threshold recovery: 8489 SLVT of 28068 cells, aim 8981 (32.0%), 8219 candidates
   threshold recovery: 0 cells swapped to LVT, 0 kept SLVT, 8489 SLVT left
   shift hold: -8.9 ps before, 10.7 ps after, 8 cells added, 0 router markers
   stage margin: 13_final WNS 36.5 ps against 0 ps, met
   SIGNOFF PASS upr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS upr_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS upr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS upr_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS: scan shift of upr_slice: 4 chains of [1325, 1325, 1325, 1326]
   PASS: scan shift of upr_top: 4 chains of [8328, 8331, 8330, 8337]
   PASS: 16 control outputs of the upr_slice netlist known in each of 400 cycles after reset
   PASS: 55 control outputs of the upr_top netlist known in each of 400 cycles after reset
   PASS: threshold mix, slice utilization and channels within their targets
   PASS: the slices' clock arrivals lie within 15 ps
   PASS: flat timing has no negative slack in func and shift at SS and FF
   PASS: the ECO brought clk_axil from 21.8 to -3.7 ps late, groups and roots within 10.0 ps, slices within 15.0 ps
   PASS: every wire of rule clock_trunk keeps its spacing on M6 M7
   FAIL: correlation of the 500 worst setup paths
   signoff: the project's checks failed at one grade or both

Each check's self-test on its bad input printed its own FAIL lines in the same
log, as it must. Every clock slew session passed at both grades, and the
checks of the 1.06 GHz grade (``checks-grade``) passed but for the
correlation. The figures are in the README's table and the integration notes
(section Sign-off results); the correlation stands in ``signoff/pending``.

The release runs' mutant checks of the top note that the survivors were not
tried for equivalence, because the sign-off's proof step was stopped
(``yosys exited with -9``): its process grew past the machine's memory, and
on ``upr_top`` it ran beside the trial ECO's sign-off. Release 1.4's runs
noted the same step as unfinished after 15 minutes. The check passed on its
counts (29 of 30, 19 of 20), and every survivor is explained in the
Verification document.

``make views`` and ``make check-views``::

   PASS: 42 view sessions read back without an error or an unmatched object

``make eco-base-record`` wrote ``runs/eco_base.sha256`` from this build, the
start of later metal ECOs on release 1.5.

Not run here: CI on a clean clone of this commit (the landing runs it), and
``make model`` (unchanged models and protocol).
