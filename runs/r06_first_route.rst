r06: first pass through routing
===============================

The slice reached GDS with no global-route overflow and no detailed-router
marker, but missed every stage margin; the margins ran in report mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - Hold WNS SS (ps)
     - Margin (ps)
   * - placement
     - +2.0
     - +5.0
     - 60
   * - clock tree
     - -31.0
     - -34.9
     - 40
   * - global route
     - -23.6
     - -44.8
     - 20
   * - final
     - -23.5
     - -42.4
     - 0

Sign-off's slack, electrical and clock checks on that slice: clocks pass;
setup -32.3 ps from ``xcp_in_valid`` to the enable of the input register's
clock gate (the gate takes its clock about 100 ps before the registers);
hold -33.7 ps at SS from ``xcp_gnt_local``; 20 pins over the 320 ps slew
limit and 154 input ports without a buffer.

The grant inputs are the hard case. With 830 ps outside the slice, 85 ps
remain inside, and the 5% derate on about 200 ps of clock tree at both the
reference pin and the capturing flip-flop leaves a window of about 5 ps for
setup and hold together.

The top's tree reached the slice pins about 470 ps after the port, and hold
repair at FF added about 8,600 buffers in the spine. Its detailed route ended
with 99,173 markers, shorts on M4 and M6, so the top has no GDS from this
run. Both are being worked on; the top's trunk is to be rebuilt shallow
first.
