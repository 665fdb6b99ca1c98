Stage margins of the release build
==================================

Written by ``scripts/stage_record.py upr_slice upr_top`` from the reports of the
release 1.5 build (run so08), which ``make signoff`` built from a clean checkout
with the stage-margin stops in force. The layout is built at the 1.10 GHz
grade, so every margin below counts against 909 ps. At 943 ps each path of the
core clock has 34 ps more, except the slice's crossbar port paths, whose
windows are the same at both grades (plan, section Budgets).

Stage margins at SS of commit ``ba40f7a``; hold is the worst at FF (placed: at SS).

.. list-table:: upr_slice
   :header-rows: 1

   * - Stage
     - Margin
     - WNS
     - TNS
     - Hold
     - Result
     - Worst path
   * - placed
     - 60 ps
     - +68.0 ps
     - 0.0 ps
     - +6.1 ps
     - met
     - request_queue.high_half.macro to decoder.stage1_hit[0]$_SDFF_PP0_
   * - after the tree
     - 40 ps
     - +44.3 ps
     - 0.0 ps
     - +10.0 ps
     - met
     - headers out
   * - global route
     - 20 ps
     - +26.3 ps
     - 0.0 ps
     - +10.0 ps
     - met
     - headers in
   * - extracted
     - 0 ps
     - +24.6 ps
     - 0.0 ps
     - +8.8 ps
     - met
     - headers in

.. list-table:: upr_top
   :header-rows: 1

   * - Stage
     - Margin
     - WNS
     - TNS
     - Hold
     - Result
     - Worst path
   * - placed
     - 60 ps
     - +99.2 ps
     - 0.0 ps
     - +37.7 ps
     - met
     - u_cto_tick.count_q[1]$_SDFF_PP0_ to u_cto_tick.count_q[15]$_SDFF_PP0_
   * - after the tree
     - 40 ps
     - +50.2 ps
     - 0.0 ps
     - +11.2 ps
     - met
     - crossbar request grant
   * - global route
     - 20 ps
     - +21.0 ps
     - 0.0 ps
     - +10.9 ps
     - met
     - crossbar request grant
   * - extracted
     - 0 ps
     - +36.5 ps
     - 0.0 ps
     - +12.8 ps
     - met
     - configuration bus

