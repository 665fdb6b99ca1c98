so05: release 1.2 build
=======================

Commit ``b5e6a41`` was cloned into an empty folder, with ``build/`` a link to
an empty folder, and built by the commands below on 15 cores, one after the
other. Each printed the lines quoted here. The final GDS of the top equals,
byte for byte, the one of the development build n4 of run record r16 (sha256
``fb1a4927``). The slice's equals that of releases 1.0 and 1.1 (``64807700``),
since nothing of the clock rule reaches it and its shift-mode stage added no
cell.

``make signoff SIGNOFF_FLAGS=--record`` (47.8 minutes, exit 2 at the
correlation check)::

   stage margin: 8_place WNS 72.1 ps against 60 ps, met   (upr_slice)
   stage margin: 9_cts WNS 43.0 ps against 40 ps, met
   stage margin: 10_global_route WNS 33.1 ps against 20 ps, met
   shift hold: 6.5 ps before, 6.5 ps after, 0 cells added, 0 router markers
   stage margin: 13_final WNS 35.4 ps against 0 ps, met
   SIGNOFF PASS upr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   stage margin: 8_place WNS 120.7 ps against 60 ps, met  (upr_top)
   stage margin: 9_cts WNS 73.1 ps against 40 ps, met
   stage margin: 10_global_route WNS 26.3 ps against 20 ps, met
   shift hold: -6.0 ps before, 12.1 ps after, 5 cells added, 0 router markers
   stage margin: 13_final WNS 55.3 ps against 0 ps, met
   SIGNOFF PASS upr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS: scan shift of upr_slice: 4 chains of [1289, 1289, 1289, 1290]
   PASS: scan shift of upr_top: 4 chains of [8045, 8048, 8047, 8054]
   PASS: threshold mix, slice utilization and channels within their targets
   PASS: the slices' clock arrivals lie within 15 ps
   PASS: flat timing has no negative slack in func and shift at SS and FF
   clock slew upr_slice ss func: 5998 pins, worst 56.7 ps at clkbuf_0_clk_core/A, 0 over the limit
   clock slew upr_top ss func: 1766 pins, worst 93.1 ps at clock_west/A, 0 over the limit
   FAIL  4 of 500 paths differ by more than 5%                      (upr_slice)
   pass  WNS 33.789 ps after global route, 35.980 ps extracted, -2.191 ps apart (at most 15)
   FAIL  57 of 500 paths differ by more than 5%                     (upr_top)
   FAIL  WNS 35.458 ps after global route, 55.283 ps extracted, -19.825 ps apart (at most 15)
   FAIL: check-correlation failed at one level or both

The self-test, reset X, bump and clock slew checks passed as well, the last in
all twelve sessions of level, corner and mode. The exit status is that of the
correlation check, which stays open (``signoff/pending``). At the top it read
70 paths over 5% and 30.0 ps of WNS apart on release 1.1.

``make views check-views check-views-bad`` (1.1 minutes, exit 0)::

   PASS: 30 view sessions read back without an error or an unmatched object
   check-views-bad: every broken input failed on its own fault, as it must

``signoff run signoff/upr_slice.toml -j 8 --release`` (11.5 minutes, exit 0)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS upr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/upr_top.toml -j 8 --release`` (27.3 minutes, exit 0)::

   PASS  placement    4 of 4 items passed, 385 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  routing      6 of 6 items passed, 1442 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS upr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off's routing check does not hold the clock rule's nets to the rule's
spacing. The project's check of it, ``make check-rule-spacing``, was added after
this build and run by hand on its final DEF::

   rule spacing: 33 nets carry rule clock_trunk
   rule spacing: M6, 34 wires of the rule against 13234 wires, spacing 0.064 um
   rule spacing: M7, 15 wires of the rule against 5738 wires, spacing 0.064 um
   PASS: every wire of rule clock_trunk keeps its spacing on M6 M7

Each sign-off run was started with ``YOSYS_MAX_THREADS=1``, as the make file
does (README, Using the repository).

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Worst setup / hold, every mode and corner
     - +36.6 / +7.3 ps
     - +73.0 / +11.8 ps
   * - IR drop, VDD / VSS
     - 0.25% / 0.23%
     - 1.27% / 1.09%
   * - Die area (goal)
     - 10,087 um2 (at most 10,090)
     - 112,618 um2 (at most 112,620)
   * - Cells, synthesized / placed
     - 24,095 / 28,950
     - 9,186 / 25,966
   * - Mutants caught, all / control draw
     - 93.3% / 100%
     - 96.7% / 95%
   * - Power at TT
     - 58.5 mW
     - 364.7 mW, slices included
   * - Worst clock slew, SS (limit 120 ps)
     - 56.7 ps
     - 93.1 ps
   * - Flat timing, worst setup / hold (both modes, SS and FF)
     - +55.2 / +9.2 ps
     -

Against release 1.1 the top lost 21.6 ps of extracted setup (+94.6 to +73.0
ps in sign-off) and gained 3,726 placed cells, most of them repeaters that the
global-route stage adds on an estimate about 20 ps pessimistic on the crossbar
paths (plan, section Size). Its SLVT share rose from 13.5% to 33.8%, close to
the 35% limit. The stage-margin tables are in ``runs/stage_margins.rst``, and
the pictures in ``runs/pictures/`` were drawn from this build. Open after this
build, and listed in ``signoff/pending``: the correlation of global route with
extraction at both levels. CI (``.ci/run`` on a clean clone of this commit, with
an empty home folder and no input) passed in 17.0 minutes, run beside this
build's sign-off, and in 20.7 minutes on ``9d802d2``, which adds the clock rule's
spacing check and documents.
