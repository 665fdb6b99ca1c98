r03 and r04: top placement and the scan lock-up paths
=====================================================

The first placement of the top with the six placed slices (r03) read
-99.0 ps at SS. Every other path was within -13.7 ps.

::

   u_ref_reset.hold_n_q$_DFF_P_/SI    from scan_lockup_1_ref_clk/CLK   -99.0
   u_cto_tick.toggle_q$_DFF_P_/SI     from scan_lockup_3_ref_clk/CLK   -98.9
   u_ref_reset.release_n_q$_DFF_P_/SI from scan_lockup_2_ref_clk/CLK   -98.8

The three endpoints are the scan inputs of the reference-domain flip-flops,
fed by the lock-up latches that end the core and register-clock part of each
top chain. In functional mode the constraints timed these paths from
``core_clk`` to ``ref_clk`` as synchronous, whose nearest edges are 98.5 ps
apart. No functional data crosses that way, and shift mode times the chains
with one clock. The fix bounds paths from ``core_clk`` and ``axil_clk`` to
``ref_clk`` to one core period with ``set_max_delay -ignore_clock_latency`` and
removes their hold check, like the reference-to-core crossing.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - r03
     - -99.0
     - -377.5
     - lock-up latch to ``u_ref_reset.hold_n_q``
   * - r04
     - -2.9
     - -8.6
     - ``pb2_rq_rel_handle[10]``

The request and grant loop had +74.6 ps and the traversal +80.0 ps at SS,
so the crossbar budgets of the plan hold at placement.
