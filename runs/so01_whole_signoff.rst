so01: whole sign-off runs of both levels
========================================

Both levels were run through the whole sign-off on the layouts of r08 (slice,
commit ``f395612``) and r09 (top, commit ``58a165f``), the slice first with
``--record``. The slice took 18 min 12 s on six cores.

Slice: 24 checks pass, among them bench, gatesim, coverage, mutants, equiv,
rtl, crossings, routing, drc, lvs, clocks and sdc. Open::

   OPEN  slack       hold/func/FF: -0.002855 ns, xcp_gnt to completion_source_slots.sending, 1 endpoint
   OPEN  electrical  slew/func/SS: 30 pins over; worst rebuffer202/A 0.3721 ns (at most 0.32)
   OPEN  ir          drop/VDD: 0.77029 % (at most 0.5); drop/VSS: 0.97657 % (at most 0.5)

Top (slices timed by their Liberty views): setup passes in every mode and
corner; ir, routing, lvs, clocks, gatesim, coverage, mutants, rtl and equiv
pass. The IR drop was fed over the top's M9 pin shapes, not over the 40 um
bump pattern of the plan, which the configuration does not give yet. Failing::

   FAIL  slack       hold/func/FF: -0.052116 ns, lnk2_rq_in_hdr[104] to u_slice2/lnk_rq_in_hdr[104], 1564 endpoints
                     hold/shift/SS: -0.29673 ns, u_cto_tick.toggle_q to u_cto_tick.u_toggle_sync.meta_q
   FAIL  electrical  port_buffers: 3208 ports meet logic with no buffer or pad
   FAIL  structure   latch: 7 latches not listed (the scan lock-up latches)
   FAIL  crossings   reset/rst_core_n reaches clock-gate enables, which are no flip-flops

The lock-up latches are now listed, and the reference-domain flip-flops that
end the scan chains are named as a crossing to ``scan_out``; a run of
``--only structure,crossings`` then passed structure and left only the reset
crossing open. The top's drc then failed on one rule that stock blocks do not break::

   FAIL  drc  rule/M9.W.5: 53 of 'Max. width of M9 : 2000nm' at (334.16, 122.16) in upr_top and 50 more

The markers are the 16 um supply pads that the plan draws on M9 at each bump.
The top's run took 28 min 10 s on eight cores.

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slice clock arrival at the top
     - 22.7 ps spread, against 15 ps (FAIL)
   * - flat timing, func at SS
     - setup -502.7 ps, hold -451.7 ps, 361 drivers without parasitics (FAIL)
   * - correlation, slice, 500 worst paths
     - 11 paths over 5% (13.9% worst, crossbar input ports); WNS -3.4 ps against -5.7 ps extracted (FAIL)

The flat figures are far from both levels' own timing, which points at how
the slices' clocks are joined in the flat netlist rather than at the paths;
that is the next thing to diagnose. The link-layer hold comes from the port
budgets counting from the top registers' mean clock arrival, which at FF lies
about 22 ps after the slice pin, while the link-layer nets take no buffer at
the top.
