Stage margins of the release build
==================================

Written by ``scripts/stage_record.py upr_slice upr_top`` from the reports of the
release 1.2 build (run so05), which ``make signoff`` built from a clean checkout
with the stage-margin stops in force.

Stage margins at SS of commit ``b5e6a41``; hold is the worst at FF (placed: at SS).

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
     - +72.1 ps
     - 0.0 ps
     - +7.3 ps
     - met
     - requests
   * - after the tree
     - 40 ps
     - +43.0 ps
     - 0.0 ps
     - +10.0 ps
     - met
     - requests
   * - global route
     - 20 ps
     - +33.1 ps
     - 0.0 ps
     - +10.0 ps
     - met
     - headers in
   * - extracted
     - 0 ps
     - +35.4 ps
     - 0.0 ps
     - +6.5 ps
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
     - +120.7 ps
     - 0.0 ps
     - +39.0 ps
     - met
     - crossbar traversal
   * - after the tree
     - 40 ps
     - +73.1 ps
     - 0.0 ps
     - +11.5 ps
     - met
     - crossbar traversal
   * - global route
     - 20 ps
     - +26.3 ps
     - 0.0 ps
     - +11.5 ps
     - met
     - crossbar request grant
   * - extracted
     - 0 ps
     - +55.3 ps
     - 0.0 ps
     - +12.4 ps
     - met
     - g_dest[3].u_rq_mux.select_q[3]$_SDFF_PP0_ to u_slice3

