r20: spare cells in both levels
===============================

Release 1.5 lays both levels out anew with spare cell groups and the metal
revision, on the release 1.4 floorplans and at 909 ps with every stage-margin
stop in force (Implementation plan, section Spare cells and metal ECOs). All
runs below are development builds on 15 cores at 8 threads; d5 is the content
of the release build (run record so08), which repeats it exactly.

.. list-table:: Stage margins at 909 ps (ps; stops 60, 40, 20, 0)
   :header-rows: 1

   * - Run
     - Change
     - Slice place / tree / global route / final
     - Top place / tree / global route / final
   * - release 1.4
     - no spares
     - 71.9 / 47.8 / 35.9 / 40.4
     - 84.9 / 46.8 / 27.0 / 39.0
   * - d1
     - 56 and 82 groups around each unit's centre, then on a grid
     - 75.3 / 48.0 / 32.6 / 35.8
     - 110.2 / 60.6 / 22.4 / 38.3
   * - d2
     - d1 with every unit's groups two steps from its centre
     - 75.8 / 42.7 / 32.9 / 23.7
     - 96.9 / 54.3 / 27.4 / not run
   * - d3
     - slice as d1, top as d2; SLVT recovery at global route
     - 75.3 / 48.0 / 32.6 / 35.8
     - 120.1 / 65.6 / 22.3 / 30.4
   * - d4
     - d3 with each revision tie-high beside its tie-low
     - as d3
     - 107.3 / 48.6 / 32.9 / 52.4
   * - d5
     - 72 and 134 groups by cluster of each unit's registers; hold split
     - 68.0 / 44.3 / 26.3 / 24.6
     - 99.2 / 50.2 / 21.0 / 36.5

Scan lock-up latches
--------------------

The first top placement with spares reached 13.6 ps at placement. The worst
path ran from the lock-up latch between the core clock's chain part and the
interface clock's to ``u_axil.wdata_q[23]``, through 14 inverters. Functional
timing gives each side of a lock-up latch about half a core cycle (the latch
launches on the core clock's falling edge, 454.5 ps before the interface
clock's capture). Spare flip-flops spread the core clock's flip-flops along the
spine, so the last of them in chain 0 stood far east of the interface clock's
flip-flops at the west end. The latch beside the capturing flip-flop moved the
long wire to its input side (38.7 ps). Halfway between the two, each side takes
half the wire, and the placement came to 126.2 ps.

SLVT before the ECO
-------------------

On d1 the top's repairs left 10,173 of 28,572 cells SLVT before the ECO's
recovery, 35.6% with the spares and 37.3% without them, against 35%. The
global-route stage now returns SLVT cells with 30 ps of slack or more to LVT
down to 32% of the cells that are not do-not-touch, as the ECO does. On d3::

   threshold recovery: 10166 SLVT of 26759 cells, aim 8562 (32.0%), 9866 candidates
   threshold recovery: 1604 cells swapped to LVT, 0 kept SLVT, 8562 SLVT left

The ECO then started at 31.6% and swapped none. On d5, the release content,
global route swapped 1,563 cells (10,043 of 26,502 SLVT before, 37.9%), and
the ECO started at 30.2% of 28,068 cells and swapped none. The stage's worst path keeps
less than 30 ps, so its margin did not move (22.3 ps both ways).

Arbiters and the request-grant loop
-----------------------------------

On d1 the request-grant class kept 22.4 ps at global route against 27.0 ps on
release 1.4. Its arbiter cells stood 0.6 to 2.9 um from the groups placed at
the arbiters' centres. Starting the top's groups two steps (8.64 um) out gave
27.4 ps on d2, but with the slice of d1 under it the top of d3 read 22.3 ps
again, so the ring alone does not explain the loss. The loop's slack follows
the slice's views and the tree's skew between the launching and capturing
slices (32 ps on d3) as much as the arbiters' places. The ring is kept at the
top, where it is the plan, and not at the slice, whose units are wide and whose
d2 tree stage fell 5.3 ps with no spare on the path.

Review and cluster reach
------------------------

The independent review of the plan (design review, E1 to E18) found that
groups placed from a unit's centre missed the top's register block and fence
aggregate, whose registers stand in clusters, that the revision's tie-highs
had gone to the port strip (258 to 279 um from their tie-lows), and that ten
grid groups stood in that strip. d5 places groups by 20 um cluster of each
unit's registers and checks that 90% of every unit's registers have 50 gates
and 4 flip-flops within 20 um. That needed 72 groups in the slice (26 for the
tag state) and 128 and 6 at the top. Every unit reaches 96% to 100%
(``spare_reach.txt``).

With 72 groups the slice's tree stage first read 36.9 ps, a miss. The path ran
from ``tags.next_valid[0]`` to ``request_source.send_hdr[44]`` through two hold
pads that hold repair had put ahead of a fanout, for the register files' write
address (about 50 ps of hold at every corner). The tree stage now moves such a
setup-short load ahead of its pads where the design's worst hold stays at the
margin::

   hold split: 2 loads moved ahead of their hold pads
   9_cts setup_wns_ss_ps 44.3

Cells and area
--------------

.. list-table:: Placed cells on the final layouts (``cell_census.py``)
   :header-rows: 1

   * - Cause
     - Slice, 1.4
     - Slice, d5
     - Top, 1.4
     - Top, d5
   * - Synthesized logic and restructuring
     - 23,648
     - 24,318
     - 9,238
     - 9,286
   * - Port buffers
     - 1,195
     - 1,194
     - 3,443
     - 3,438
   * - Hold cells
     - 2,371
     - 3,152
     - 2,514
     - 3,756
   * - Repeaters and repair buffers
     - 1,154
     - 1,208
     - 10,832
     - 11,321
   * - Clock tree and lock-up latches
     - 191
     - 171
     - 227
     - 282
   * - Spare cells and revision ties
     - 0
     - 1,152
     - 0
     - 2,152
   * - Placed standard cells
     - 28,559
     - 31,195
     - 26,254
     - 30,235

The spares are 3.7% of the slice's cells and 3.5% of its cell area, and 7.1%
and 8.3% of the top's own. The slice's hold cells grew by 781 and the top's
by 1,242, on the same hold margins; the top's spare flip-flops at the spine's
west end formed a register group of their own, which the tree balances to the
slices.

Not checked here
----------------

The runs differ in more than one input each (the slice's views move the top),
so a margin's change of a few picoseconds between them is not attributed to
one cause. The hold split is checked on the design's worst hold slack after
each move, not path by path.
