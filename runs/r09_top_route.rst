r09: the top routed
===================

The top's first detailed route (r06) ended with 99,173 router markers, shorts
on M4 and M6 and cut-spacing faults on V4, almost all in the middle of the
spine (x 250 to 450 um). Cell positions in the global-route database showed
the cause: at a placement density of 0.35 the placer had packed the twelve
crossbar multiplexers and arbiters, about 16,000 cells, into the middle
180 um of the spine, where every crossbar wire ends. The global router
reported no overflow for that placement. Two effects added to it: the layout
tool's repair buffered every net into or over the slices against crosstalk
(12,498 buffers), and hold buffers on the link-layer nets could only go into
the spine, each pulling two wires across a slice.

The fixes were a placement density of 0.15 for the top, no crosstalk
buffering, the link-layer nets kept from repair, and a shallow clock trunk:
five buffers from the clock pin, now at the middle height of the west edge,
with delay-matched taps at the slice pins and the top's register groups
balanced to the slice's insertion delay. The run below used the slice of r08.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - Hold WNS (ps)
     - Margin (ps)
     - Met
   * - placement
     - +29.4
     - +36.7
     - 60
     - no
   * - clock tree
     - +17.1
     - -26.9
     - 40
     - no
   * - global route
     - +26.9
     - +1.0
     - 20
     - yes
   * - final
     - +1.6
     - +9.6 (FF)
     - 0
     - yes

Global route had no overflow and the detailed route ended with no marker.
The slice clock pins arrive within 8.1 ps of each other on the global-route
estimate (21.1 ps in r06).
These figures time the slices through their Liberty views; the flat timing
across the levels has not been run.
