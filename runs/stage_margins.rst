Stage margins of the release build
==================================

Written by ``scripts/stage_record.py upr_slice upr_top`` from the reports of the
release 1.3 build (run so06), which ``make signoff`` built from a clean checkout
with the stage-margin stops in force.

Stage margins at SS of commit ``7cb27c7``; hold is the worst at FF (placed: at SS).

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
     - +76.9 ps
     - 0.0 ps
     - +6.8 ps
     - met
     - requests
   * - after the tree
     - 40 ps
     - +49.0 ps
     - 0.0 ps
     - +9.9 ps
     - met
     - headers in
   * - global route
     - 20 ps
     - +33.4 ps
     - 0.0 ps
     - +10.0 ps
     - met
     - headers out
   * - extracted
     - 0 ps
     - +32.4 ps
     - 0.0 ps
     - +9.1 ps
     - met
     - tags.age[35][1]$_SDFFE_PP0P_ to own_completion.own_tag[12]$_DFF_P_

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
     - +101.8 ps
     - 0.0 ps
     - +39.6 ps
     - met
     - crossbar traversal
   * - after the tree
     - 40 ps
     - +47.2 ps
     - 0.0 ps
     - +11.4 ps
     - met
     - g_dest[3].u_rq_mux.select_q[5]$_SDFF_PP0_ to u_slice3
   * - global route
     - 20 ps
     - +25.9 ps
     - 0.0 ps
     - +11.4 ps
     - met
     - crossbar request grant
   * - extracted
     - 0 ps
     - +18.2 ps
     - 0.0 ps
     - +14.3 ps
     - met
     - u_reg_master.g_slice_rdata[4].data_q[6]$_SDFF_PP0_ to u_reg_master.rdata_q[6]$_SDFF_PP0_

