r17: late clock roots in the top's ECO
======================================

On the extracted top the ECO compares the six slice clock pins with each other
at SS, and the three register groups and the roots of ``clk_axil`` and
``clk_ref`` with the slices' registers at FF (the slice pins' mean arrival plus
the slice's insertion delay). It could only add delay cells, and it started only
on taps that were early, so a group or root that came out late after extraction
stayed late. On the release 1.2 layout (run record so05) nothing lay outside the
ECO's limits and the ECO did not run::

   before the ECO: slice clock pins within 10.8 ps
   before the ECO: register groups up to 4.4 ps before the slices' registers at ff
   before the ECO: clk_axil_delay18462_delay18463 -3.2 ps before the slices' registers at ff
   before the ECO: clk_ref_delay18482_delay18483 -3.2 ps before the slices' registers at ff

A late root costs setup on the paths that it launches and hold margin on those
it captures, and in shift mode it breaks the balance that the roots' delay
chains exist for. Taking cells out of that chain is the reverse of how the tree
stage and the ECO build it, and the ECO's repairs and the shift-mode stage time
the result as they time an added cell, so the correction is kept rather than
the rebalancing removed.

The ECO now also starts where a group or root lies more than
``clock_delay_step`` (10 ps) after the slices' registers. For such a tap it
takes delay cells out of the tap's own chain, one at a time, while a cell
brings it nearer the target (``advance_tap``). A root's chain is the delay cells
behind the head cell on its port (20 for ``clk_axil`` and 27 for ``clk_ref`` on
release 1.2), and a group's chain is the delay cells ahead of its tap buffer.
The head of a root's chain always stays. A removal joins two nets into one with
the same pin count, which the ECO's comparison of pin counts does not see, so
that net is marked for the ECO's reroute explicitly. Early taps are delayed
exactly as before. The measurement, the start condition and the rebalancing are
now procedures of ``flow/clock_taps.tcl``, which the ECO stage and the check
below call alike.

Test
----

``make check-eco-roots`` loads the routed top (``11_detail_route.odb`` under
``BUILD``, with that build's technology set-up and slice views) as the ECO stage
does and extracts it. It then adds four delay cells at the head of
the ``clk_axil`` chain, routes and extracts them, runs the ECO's rebalancing,
routes and extracts again, and passes only if every group and root lies within
10 ps of the target and the slice pins within 15 ps, with no router marker and
no new net without wires. ``ECO_ROOTS_TAP`` names another root or a register
group, and ``make check-eco-roots-bad`` runs the same test with ``advance_tap``
replaced by one that takes nothing out. On release 1.2, with four threads, the
check took 1.6 minutes and the bad input 1.5 minutes::

   eco roots: late: late_clk_axil23990 -42.8 ps before the slices' registers at ff
   ECO: late_clk_axil23990 after 4 delay cells taken out, 311.4 ps against 313.6 ps
   eco roots: [97 s] rebalanced top routed, 0 router markers, 0 signal nets without wires
   PASS: the ECO brought clk_axil from 42.8 to -3.0 ps late, groups and roots within 10.0 ps, slices within 15.0 ps

   FAIL: late_clk_axil23990 lies 34.6 ps after the slices' registers at ff, more than 10.0 ps
   check-eco-roots-bad: the late tap failed without its correction, as it must

Every figure below is from the extraction after routing. Offsets are the tap's
mean register arrival at FF less the target, so a positive offset is late.

.. list-table::
   :header-rows: 1

   * - Release 1.2 top
     - routed
     - ``clk_axil`` made late
     - ECO without the correction
     - ECO
   * - Slice clock pins at SS (ps)
     - 308.5 to 319.3
     - 308.5 to 319.3
     - 322.2 to 326.7
     - 322.2 to 326.7
   * - Register target at FF (ps)
     - 307.1
     - 307.1
     - 315.3
     - 315.3
   * - Groups 0, 1, 2 (ps)
     - -4.4, -0.2, -2.6
     - -4.1, -0.2, -2.6
     - -2.9, +1.1, -1.3
     - -2.9, +1.1, -1.3
   * - ``clk_axil`` root (ps)
     - +3.2
     - +42.8
     - +34.6
     - -3.0
   * - ``clk_ref`` root (ps)
     - +3.2
     - +3.2
     - -5.0
     - -5.0
   * - Delay cells in the ``clk_axil`` chain
     - 20
     - 24
     - 24
     - 20

Both ECO runs also delayed five slice taps by one cell each, since the slice
pins lay 10.8 ps apart, and each group by one cell, since the target then moved
8 ps later. That is the ECO's existing behaviour whenever it runs. With
``ECO_ROOTS_TAP=clock_group_2`` the check passed as well, the group going from
35.2 ps late to 1.6 ps early after three cells were taken out.

The whole ECO stage, repairs included, was run once on the layout with the
late root, with the flow as it was and as it is now:

.. list-table::
   :header-rows: 1

   * - ECO stage on the late ``clk_axil`` root
     - flow as before
     - flow now
   * - Root at FF before and after the rebalancing (ps)
     - 349.9, 349.9
     - 349.9, 311.4
   * - Setup at SS before and after the ECO (ps)
     - +18.0, +32.0
     - +18.0, +54.1
   * - Hold at FF after the ECO (ps)
     - +14.7
     - +14.5
   * - Hold buffers added
     - 383
     - 324

The release layout does not change. The ECO stage on release 1.2's routed top
wrote the same ``12_eco.odb``, DEF, SPEF and reports, byte for byte, with the
flow as before and as now, and its DEF equals the release build's
(``6df12157``). With the ECO forced to run on the same layout (a hold margin of
15 ps in a scratch copy of the settings), both flows again wrote the same
database (1,263 cells added), since no tap was late by more than half a step.
The clock tree stage, which reads the same procedure file, rebuilt release 1.2's
``9_cts`` DEF byte for byte.

Not checked: the test leaves out the ECO's repairs, which only the stage run
above includes, and neither the shift-mode stage, the final stage nor a
sign-off ran on a corrected layout. Lateness at SS, where the top's registers
are expected to come out a little late, is not judged. A root late by more than
its chain holds, and a late slice tap, were not tried. A late slice tap is
handled as before, by delaying the other five to it.

Release 1.3
-----------

On the release 1.3 build (run so06) the correction ran in the flow itself: the
reference clock's root came out 17.5 ps late at FF on the extracted top, and
the ECO took one delay cell out of its chain and went on with its repairs, the
shift-mode stage, the final stage and both sign-off runs, all of which
passed::

   before the ECO: clk_ref_delay18916_delay18917 -17.5 ps before the slices' registers at ff
   ECO: clk_ref_delay18916_delay18917 after 1 delay cells taken out, 312.4 ps against 310.9 ps

``make check-eco-roots``, which now runs among the project's checks, passed on
that build's routed top::

   PASS: the ECO brought clk_axil from 45.8 to 0.3 ps late, groups and roots within 10.0 ps, slices within 15.0 ps
