r05: slice starting utilization
===============================

The floorplan rounded the slice core up to the 2.16 um grid in both
directions. With 3,975 um2 of cells with scan and 2,257 um2 of macros and
halos, that gave a 101.5 x 101.5 um core and 49.4% starting utilization,
below the 52% of the plan and outside the floorplan check's window of 50 to
52%. The width is now rounded down and the height up, which keeps the core
near square (99.4 x 101.5 um) and gives 50.8%.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Starting utilization
     - WNS at SS (ps)
   * - r02
     - 101.5 x 101.5
     - 49.4%
     - -1.6
   * - r05
     - 99.4 x 101.5
     - 50.8%
     - +2.0

The worst path in both is the grant input ``xrq_gnt`` to its flip-flop: 830 ps
outside the slice leave 85 ps, of which the scan flip-flop's setup takes
46 ps at SS.
