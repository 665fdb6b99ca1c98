Integration notes
=================

The router is delivered as one hardened top level, ``upr_top``, with six
copies of the hardened slice ``upr_slice`` inside. You integrate the top; the
slice views are delivered so that the top's own views can be checked.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Location
   * - GDS
     - ``make gds``
     - ``build/<level>/final/<level>.gds``
   * - LEF abstract
     - ``make views``
     - ``build/<level>/views/<level>.lef``
   * - Liberty, SS, TT and FF
     - ``make views``
     - ``build/<level>/views/<level>_<corner>.lib``
   * - Netlist
     - ``make views``
     - ``build/<level>/final/<level>.v``
   * - SPEF per corner
     - ``make views``
     - ``build/<level>/final/<level>_<corner>.spef``
   * - SDC per mode
     - committed
     - ``constraints/<level>_<mode>.sdc``

Clocks
------

Drive ``clk_axil`` from the core clock divided by two, with its rising edges
aligned to those of ``clk_core`` at the pins. The two are timed as synchronous,
so their skew at the pins counts against every path between the core domain
and the register block. ``clk_ref`` is asynchronous and may be any clock of
10 ns or longer.

Resets
------

Release the link layers from reset before ``rst_core_n`` rises. A link layer
must not return egress credits before it has seen the first ingress credit
pulse of its slice. Credits returned while the core domain is in reset are
lost, and the block then holds fewer credits than the link layer believes.
Hold each reset low for at least 16 cycles of its own clock, with the clock
running.

Scan
----

The top has four chains, ``scan_in[c]`` to ``scan_out[c]``. Each passes
through chain ``c`` of slices 0 to 5 and then through the top's own flip-flops,
with lock-up latches where the chain changes clock domain. In shift mode you
apply one 100 MHz shift clock to ``clk_core``, ``clk_axil`` and ``clk_ref``,
with ``scan_en`` and ``test_mode`` high. The lock-up latches allow up to half a
shift period of skew between the three clock pins.

Power
-----

The top's supply is on M8 and M9, which carry power only. Bumps land on
every M9 strap of their rail, 20 um apart across and 40 um along the straps,
each on a 16 um square of five 1.6 um M9 fingers, whose
positions the flow writes to ``bumps.txt`` beside the top's layout. Signals
use M1 to M7. The block's outline is 643.68 x 174.96 um.
