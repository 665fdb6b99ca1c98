so06: release 1.3 build
=======================

Commit ``7cb27c7`` was cloned into an empty folder, with ``build/`` a link to
an empty folder, and built by the commands below on 15 cores, one after the
other. Each printed the lines quoted here. The final GDS of both levels
equals, byte for byte, that of the development build of run record r18 with
the ECO's threshold recovery (slice sha256 ``50fac9ce``, top ``7aa0b491``).
The slice's LEF abstract equals release 1.2's (sha256 ``617d43af``).

``make signoff SIGNOFF_FLAGS=--record`` (55.0 minutes, exit 2 at the
correlation check)::

   stage margin: 8_place WNS 76.9 ps against 60 ps, met   (upr_slice)
   stage margin: 9_cts WNS 49.0 ps against 40 ps, met
   stage margin: 10_global_route WNS 33.4 ps against 20 ps, met
   shift hold: 9.1 ps before, 9.1 ps after, 0 cells added, 0 router markers
   stage margin: 13_final WNS 32.4 ps against 0 ps, met
   SIGNOFF PASS upr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   stage margin: 8_place WNS 101.8 ps against 60 ps, met  (upr_top)
   stage margin: 9_cts WNS 47.2 ps against 40 ps, met
   stage margin: 10_global_route WNS 25.9 ps against 20 ps, met
   before the ECO: clk_ref_delay18916_delay18917 -17.5 ps before the slices' registers at ff
   ECO: clk_ref_delay18916_delay18917 after 1 delay cells taken out, 312.4 ps against 310.9 ps
   threshold recovery: 10250 SLVT of 27073 cells, aim 8663 (32.0%), 10035 candidates
   threshold recovery: 1587 cells swapped to LVT, 0 kept SLVT, 8663 SLVT left
   shift hold: -11.2 ps before, 10.2 ps after, 6 cells added, 0 router markers
   stage margin: 13_final WNS 18.2 ps against 0 ps, met
   SIGNOFF PASS upr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS: scan shift of upr_slice: 4 chains of [1289, 1289, 1289, 1290]
   PASS: scan shift of upr_top: 4 chains of [8045, 8048, 8047, 8054]
   pass  SLVT share of the top's own: 32.0% of 27079 cells (at most 35%)
   PASS: threshold mix, slice utilization and channels within their targets
   clock arrival spread over the six slices: 3.0 ps (at most 15)
   PASS: flat timing has no negative slack in func and shift at SS and FF
   PASS: the ECO brought clk_axil from 45.8 to 0.3 ps late, groups and roots within 10.0 ps, slices within 15.0 ps
   clock slew upr_slice ss func: 6008 pins, worst 55.1 ps at clkbuf_0_clk_core/A, 0 over the limit
   clock slew upr_top ss func: 1744 pins, worst 93.7 ps at clock_slice_tap_0_delay25130/A, 0 over the limit
   PASS: every wire of rule clock_trunk keeps its spacing on M6 M7
     FAIL  4 of 500 paths differ by more than 5%                      (upr_slice)
     pass  WNS 32.542 ps after global route, 32.370 ps extracted, +0.172 ps apart (at most 15)
     FAIL  60 of 500 paths differ by more than 5%                     (upr_top)
     pass  WNS 22.126 ps after global route, 18.194 ps extracted, +3.932 ps apart (at most 15)
   FAIL: check-correlation failed at one level or both

The self-test (with the new ``check-eco-roots-bad``), reset X, bump and clock
slew checks passed as well, the last in all twelve sessions of level, corner
and mode. The exit status is that of the correlation check, which stays open
(``signoff/pending``); its WNS is now within 15 ps at both levels, and its path
count misses. In the ECO stage the reference clock's root came out 17.5 ps late
against the slices' registers at FF, and the ECO's correction of late roots
(run record r17) took one delay cell out of its chain in the release flow
itself.

``make views check-views check-views-bad`` (1.2 minutes, exit 0)::

   PASS: 30 view sessions read back without an error or an unmatched object
   check-views-bad: every broken input failed on its own fault, as it must

``make layout-pictures`` drew the three pictures of ``runs/pictures/``.

``signoff run signoff/upr_slice.toml -j 8 --release`` (14.1 minutes, exit 0)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS upr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/upr_top.toml -j 8 --release`` (28.4 minutes, exit 0)::

   PASS  placement    4 of 4 items passed, 109 s
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 1591 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS upr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off's routing check does not hold the clock rule's nets to the rule's
spacing; the project's ``check-rule-spacing``, run by ``make signoff`` above,
does.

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
     - +34.1 / +8.2 ps (1.2: +36.6 / +7.3)
     - +34.4 / +13.8 ps (1.2: +73.0 / +11.8)
   * - IR drop, VDD / VSS
     - 0.31% / 0.34%
     - 1.26% / 1.08%
   * - Die area (goal)
     - 10,087 um2 (at most 10,090)
     - 112,618 um2 (at most 112,620)
   * - Cells, synthesized / placed
     - 24,431 / 29,626 (1.2: 24,095 / 28,950)
     - 9,186 / 27,079 (1.2: 9,186 / 25,966)
   * - Flip-flops, synthesized
     - 5,157 (1.2: 5,157)
     - 
   * - SLVT share
     - 2.8%
     - 32.0% of the top's own cells (37.9% before the ECO's recovery; 1.2: 33.8%)
   * - Mutants caught, all / control draw
     - 86.7% / 100%
     - 96.7% / 95%
   * - Power at TT
     - 58.3 mW
     - 364.0 mW, slices included
   * - Worst clock slew, SS (limit 120 ps)
     - 55.1 ps
     - 93.7 ps
   * - Flat timing, worst setup / hold (both modes, SS and FF)
     - +18.2 / +9.1 ps
     -

What moved at the top against release 1.2: 1,113 more placed cells, most of
them repeaters of the global-route stage (11,691 against 10,844) and hold cells
(2,502 against 2,229); the SLVT share would have been 37.9% and the ECO gave
1,587 cells back to LVT, leaving 32.0%; sign-off setup fell from +73.0 to +34.4
ps, and the flow's extracted margin from +55.3 to +18.2 ps, on the register
block's read-data path in the spine, where the repair at global route left
small RVT inverters on long wires. The slice's mutation check caught 26 of 30
mutants of its release 1.3 draw: 5 (unreachable from release 1.3, Verification
document), 14 (needs the deposit of ``make bench-backdoor``), 28 (needs a
one-cycle reset) and 15 survive; the test for 15 was added after this build
(README). The stage-margin tables are in ``runs/stage_margins.rst``.

CI (``.ci/run`` on a clean clone of ``94dc670``, which differs from this
commit in documents alone, with an empty home folder and no input) passed in
20.7 minutes, and on ``97fabb7``, which adds the bench phase below, in 19.1
minutes. After the tag, the slice's function checks with the phase that
catches mutant 15 (``signoff run signoff/upr_slice.toml --only
lock,design,bench,mutants,coverage``) caught 27 of 30 and 20 of 20::

   PASS  mutants      2 of 2 items passed, 334 s
           note: survivor 5 (all): rtl/upr_handle_release.sv:37: request_release.first_valid stuck at 0 ...
           note: survivor 14 (all): rtl/upr_event_counter.sv:23: bit 25 of the value after 'count <= 32'd0;' stuck at 0 ...
           note: survivor 28 (all): rtl/upr_tag_allocator.sv:182: reset_n stuck at 1 in 'if (!reset_n) begin' ...

