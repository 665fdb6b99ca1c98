Stage margins of the release build
==================================

Written by ``scripts/stage_record.py upr_slice upr_top`` from the reports of the
release 1.6 build (run so09), which ``make slice-final top-final`` built from a clean checkout
with the stage-margin stops in force. The layout is built at the 1.10 GHz
grade, so every margin below counts against 909 ps. At 943 ps each path of the
core clock has 34 ps more, except the slice's crossbar port paths, whose
windows are the same at both grades (plan, section Budgets).

Stage margins at SS of commit ``b75fec7``; hold is the worst at FF (placed: at SS).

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
     - +66.1 ps
     - 0.0 ps
     - +4.9 ps
     - met
     - request_queue.high_half.macro to decoder.stage1_hit[0]$_SDFF_PP0_
   * - after the tree
     - 40 ps
     - +42.3 ps
     - 0.0 ps
     - +10.0 ps
     - met
     - requests
   * - global route
     - 20 ps
     - +32.9 ps
     - 0.0 ps
     - +10.0 ps
     - met
     - headers out
   * - extracted
     - 0 ps
     - +33.6 ps
     - 0.0 ps
     - +9.3 ps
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
     - +119.7 ps
     - 0.0 ps
     - +36.9 ps
     - met
     - crossbar traversal
   * - after the tree
     - 40 ps
     - +48.7 ps
     - 0.0 ps
     - +11.2 ps
     - met
     - u_axil.wdata_q[25]$_SDFF_PP0_ to scan_out[0]
   * - global route
     - 20 ps
     - +23.9 ps
     - 0.0 ps
     - +11.9 ps
     - met
     - crossbar traversal
   * - extracted
     - 0 ps
     - +16.9 ps
     - 0.0 ps
     - +11.9 ps
     - met
     - u_fence.decrement_q[5]$_SDFF_PP0_ to u_slice0

