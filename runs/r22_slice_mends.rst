r22: the mended slice laid out again
====================================

Release 1.6 mends three faults of the slice's RTL: a request that moved up in
the request source lost its age, a fence never released its handle, and a
credit pulse left on the edge on which ready fell at a core reset. The
testbench judges the ports from the edges of a core reset that the Interface
specification names, and has a test for each fault that fails on the release
1.5 RTL. Both levels were laid out anew at 909 ps with every stage-margin stop
in force, on the release 1.5 floorplans. All runs below are development builds
on 15 cores at 8 threads; h is the content of the release build (run record
so09), which repeats it exactly.

.. list-table:: Stage margins at 909 ps (ps; stops 60, 40, 20, 0)
   :header-rows: 1

   * - Run
     - Change
     - Slice place / tree / global route / final
     - Top place / tree / global route / final
   * - release 1.5
     - 
     - 68.0 / 44.3 / 26.3 / 24.6
     - 99.2 / 50.2 / 21.0 / 36.5
   * - a
     - mended RTL
     - stopped at the first placement: combinational loop
     - not run
   * - b
     - fence's take formed apart from ``decoded_take``
     - 69.2 / 42.4 / 27.6 / 25.2
     - stopped: spare groups out of reach
   * - c, d
     - groups added at the cells out of reach, at their middle
     - 69.0 / 44.1 / 28.9 / 28.8 (c), 69.0 / 47.6 / 29.1 / 28.1 (d)
     - stopped: spare groups out of reach
   * - e
     - groups added where they reach the most cells out of reach
     - 57.6, missed
     - not run
   * - f
     - e with the request grant's send register held at its pin
     - 58.3, missed
     - not run
   * - g
     - f with a second repair after legalization
     - 66.1 / 42.3 / 32.9 / 33.6
     - 74.5 / 30.2, missed
   * - h
     - g with no chain part ending on a spare flip-flop
     - as g, byte for byte
     - 119.7 / 48.7 / 23.9 / 16.9

Combinational loop
------------------

The first placement of the mended slice stopped on an unconstrained endpoint
behind a combinational loop (``combinational loop opened between _43974_/B3
and _43974_/Y``). The fence's handle release was taken from ``decoded_take``,
whose forward term waits on the request source's ready, and that ready waits
on the release channel through the source's discard. The fence's take is now
formed from its own terms, as the decode miss's take already was, and run b
placed without a loop.

Spare reach at the top
----------------------

With the mended slice's views the top's first placement put its groups as on
release 1.5, but one request arbiter's cells stood apart::

   ERROR: spare cells out of reach of: g_dest\[4\].u_rq_arbiter* (80.0% of 40 cells)

Groups step around each cluster's centre until the centre has 50 gates and
4 flip-flops within reach, which can leave the far side of a cluster short.
The flow now adds groups while more than 10% of a unit's cells are short,
reckoned at 18.9 um (the check's 20 um less half a grid step, since the check
reads the placed group's centre). Placing each added group at the middle of
the short cells failed on the register block, whose short cells lie on both
sides of its groups: 78 of 351 were still short after 8 more groups at
17.8 um (run c) and 38 at 18.9 um (run d). Placing it at the free point that
reaches the most short cells (from run e) held every unit of the top at 90.9%
to 100% (runs g and h). The slice gained 4 groups by the same rule.

Slice placement
---------------

Run e missed the placement stop on the request grant::

   stage margin: 8_place WNS 57.6 ps against 60 ps, missed

The grant arrives 717 ps into the cycle at the north-west pin and goes
straight into the pin select copy and the send register. The placer kept the
copy at the pin but put the send register beside the source's logic, 63 um
away, where the unbuffered pin net carried 15.2 fF with a 120 ps slew. Paths
from the send register had 183 ps to spare, so it is now held to a region of
12.96 x 8.64 um at the pin (run f). Run f then missed on the range decode from
the request queue, 17 gates deep, at 58.3 ps: the repair had reached 60.3 ps
by its own estimate, and legalization took 2 ps back. A second repair and
legalization after the first (run g) reached 66.1 ps.

Spare flip-flop at a chain's end
--------------------------------

Run g missed the top's tree stop at 30.2 ps on a path from
``g_spare_axil[5].spare.flop_0`` to ``scan_out[0]``: the stitch ended chain 0's
interface-clock part on a spare flip-flop of a grid group 128 um east, and its
output drove the west-end port over 260 um (45.3 fF, slew 573 ps, 180.8 ps of
wire). Spares are kept from repair, so nothing buffered it. The stitch now
moves trailing spares ahead of each part's last function flip-flop (run h).
The slice's chains already ended on function flip-flops, and its final DEF,
GDS and LEF came out equal byte for byte.

The top's final stage reads 16.9 ps, below release 1.5's 36.5 ps, on
``u_fence.decrement_q[5]`` to ``u_slice0/fence_dec[5]``, the fence drain to the
slice at the west end through six repeaters. Its global-route margin is 3.9 ps
over the stop (1.0 on release 1.5).

Not run here: the sign-off (run record so09), class paths and the correlation
refit.
