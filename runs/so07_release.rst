so07: release 1.4 build
=======================

Commit ``0af724e`` was cloned into an empty folder, with ``build/`` a link to
an empty folder, and built by the commands below on 15 cores. Each printed the
lines quoted here. The final GDS of both levels equals, byte for byte, that of
run g2 of run record r19 (slice sha256 ``210ae03a``, top ``957ea516``), and
the slice's LEF abstract equals release 1.3's (sha256 ``617d43af``).

``make signoff SIGNOFF_FLAGS=--record`` (104.1 minutes, ended with an error at
the correlation check of both grades)::

   stage margin: 8_place WNS 71.9 ps against 60 ps, met   (upr_slice, at 909 ps)
   stage margin: 9_cts WNS 47.8 ps against 40 ps, met
   stage margin: 10_global_route WNS 35.9 ps against 20 ps, met
   shift hold: 8.8 ps before, 8.8 ps after, 0 cells added, 0 router markers
   stage margin: 13_final WNS 40.4 ps against 0 ps, met
   SIGNOFF PASS upr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS upr_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   stage margin: 8_place WNS 84.9 ps against 60 ps, met   (upr_top, at 909 ps)
   stage margin: 9_cts WNS 46.8 ps against 40 ps, met
   stage margin: 10_global_route WNS 27.0 ps against 20 ps, met
   ECO: clock_group_0 after 1 delay cells, 313.5 ps against 310.9 ps
   threshold recovery: 9599 SLVT of 26249 cells, aim 8399 (32.0%), 9384 candidates
   threshold recovery: 1200 cells swapped to LVT, 0 kept SLVT, 8399 SLVT left
   shift hold: -5.6 ps before, 10.9 ps after, 5 cells added, 0 router markers
   stage margin: 13_final WNS 39.0 ps against 0 ps, met
   SIGNOFF PASS upr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS upr_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS: scan shift of upr_slice: 4 chains of [1289, 1289, 1289, 1290]
   PASS: scan shift of upr_top: 4 chains of [8045, 8048, 8047, 8054]
   pass  SLVT share of the top's own: 32.0% of 26254 cells (at most 35%)
   PASS: threshold mix, slice utilization and channels within their targets
   clock arrival spread over the six slices: 6.7 ps (at most 15)          (both grades)
   PASS: flat timing has no negative slack in func and shift at SS and FF  (both grades)
   PASS: the ECO brought clk_axil from 49.8 to -5.3 ps late, groups and roots within 10.0 ps, slices within 15.0 ps
   clock slew upr_slice ss func: 5920 pins, worst 55.5 ps at clkbuf_0_clk_core/A, 0 over the limit
   clock slew upr_top ss func: 1744 pins, worst 95.4 ps at clock_west/A, 0 over the limit
   PASS: every wire of rule clock_trunk keeps its spacing on M6 M7
     FAIL  9 of 500 paths differ by more than 5%                      (upr_slice, 1.10 GHz)
     pass  WNS 34.202 ps after global route, 41.003 ps extracted, -6.802 ps apart (at most 15)
     FAIL  52 of 500 paths differ by more than 5%                     (upr_top, 1.10 GHz)
     pass  WNS 38.050 ps after global route, 38.982 ps extracted, -0.931 ps apart (at most 15)
     FAIL  9 of 500 paths differ by more than 5%                      (upr_slice, 1.06 GHz)
     pass  WNS 37.762 ps after global route, 41.003 ps extracted, -3.241 ps apart (at most 15)
     FAIL  51 of 500 paths differ by more than 5%                     (upr_top, 1.06 GHz)
     pass  WNS 81.997 ps after global route, 72.982 ps extracted, +9.015 ps apart (at most 15)
   signoff: the project's checks failed at one grade or both

The four sign-off runs took 13.5, 13.4, 31.6 and 28.6 minutes. The project's
checks passed at both grades, clock slew in all twelve sessions of level,
corner and mode at each grade, except the correlation of global route with
extraction, which stays open (``signoff/pending``); its WNS is within 15 ps
everywhere and its path count misses. The top's sign-off counted each slice
with the power of the slice run of its own grade (58.82 mW at 1.06 GHz,
61.14 mW at 1.10 GHz).

``make views check-views check-views-bad`` (1.8 minutes, exit 0)::

   PASS: 42 view sessions read back without an error or an unmatched object
   check-views-bad: every broken input failed on its own fault, as it must

``make layout-pictures class-paths`` drew the three pictures of
``runs/pictures/`` and wrote the class paths of run record r19, which equal
those of run g2. The class paths at 1.06 GHz (``make class-paths`` with the
1.06 GHz constraints in ``SLICE_SDC`` and ``TOP_SDC`` and another ``CHECKS``
folder) give the stage margins of that grade in ``runs/stage_margins.rst``.

``signoff run signoff/NAME.toml -j 7 --release`` for the two slice
configurations, side by side (17.8 and 17.9 minutes, exit 0)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS upr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS upr_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/NAME.toml -j 8 --release`` for the two top
configurations, one after the other (30.2 and 31.8 minutes, exit 0)::

   PASS  routing      6 of 6 items passed, 1672 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS upr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS upr_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off's routing check still does not hold the clock rule's nets to the
rule's spacing (sign-off 1.6d); the project's ``check-rule-spacing``, run by
``make signoff`` above, does.

Each sign-off run was started with ``YOSYS_MAX_THREADS=1``, as the make file
does (README, Using the repository). The two slice release runs ran side by
side on 7 threads each, and the two top runs one after the other on 8.

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.06 / 1.10 GHz
     - Top, 1.06 / 1.10 GHz
   * - Worst setup, every mode and corner
     - +40.6 / +40.6 ps (1.3 at 943 ps: +34.1)
     - +89.2 / +55.2 ps (1.3: +34.4)
   * - Worst hold, every mode and corner
     - +8.5 ps (1.3: +8.2)
     - +14.3 ps (1.3: +13.8)
   * - IR drop, VDD / VSS
     - 0.24% / 0.27%, 0.25% / 0.28% (1.3: 0.31% / 0.34%)
     - 1.27% / 1.09%, 1.32% / 1.14% (1.3: 1.26% / 1.08%)
   * - Power at TT
     - 58.8 / 61.1 mW (1.3: 58.3)
     - 366.8 / 381.2 mW, slices included (1.3: 364.0)
   * - Die area (goal)
     - 10,087 um2 (at most 10,090)
     - 112,618 um2 (at most 112,620)
   * - Cells, synthesized / placed
     - 23,814 / 28,553 (1.3: 24,431 / 29,626)
     - 9,231 / 26,254 (1.3: 9,186 / 27,079)
   * - SLVT share
     - 5.4% (1.3: 2.8%)
     - 32.0% of the top's own cells, 36.6% before the ECO's recovery (1.3: 32.0%, 37.9%)
   * - Mutants caught, all / control draw
     - 90.0% / 100% at both grades
     - 96.7% / 95% at both grades
   * - Worst clock slew, SS (limit 120 ps)
     - 55.5 ps (1.3: 55.1)
     - 95.4 ps (1.3: 93.7)
   * - Flat timing, worst setup / hold (both modes, SS and FF)
     - +72.9 / +8.8 ps at 1.06 GHz, +38.9 / +8.8 ps at 1.10 GHz (1.3: +18.2 / +9.1)
     -
   * - Stage margins at 909 ps
     - +71.9 / +47.8 / +35.9 / +40.4 ps
     - +84.9 / +46.8 / +27.0 / +39.0 ps
   * - Stage margins at 943 ps (class report)
     - +71.9 / +48.1 / +38.0 / +40.4 ps (1.3: +76.9 / +49.0 / +33.4 / +32.4)
     - +118.9 / +80.8 / +61.0 / +73.0 ps (1.3: +101.8 / +47.2 / +25.9 / +18.2)
   * - Latency, throughput
     - 9 cycles, 1000 / 1000 per kcycle at both grades
     -

Compared with release 1.3 at 1.06 GHz, the top gains 55 ps of setup in
sign-off and 55 ps of flat setup, and every top stage gains 17 to 55 ps. The
slice's crossbar port paths keep the margins they have at 909 ps, because
their windows are the same at both grades, so its placement and tree margins
at 943 ps (+71.9 and +48.1 ps) are 5.0 and 0.9 ps below release 1.3's, and
its global-route and extracted margins 4.6 and 8.0 ps above.
