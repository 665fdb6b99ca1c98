Stage margins of the release build
==================================

Written by ``scripts/stage_record.py upr_slice upr_top`` from the reports of the
release 1.4 build (run so07), which ``make signoff`` built from a clean checkout
with the stage-margin stops in force. The layout is built at the 1.10 GHz
grade, so every margin below counts against 909 ps. At 943 ps each path of the
core clock has 34 ps more, except the slice's crossbar port paths, whose
windows are the same at both grades (plan, section Budgets); by
``make class-paths`` with the 1.06 GHz constraints the slice keeps 71.9, 48.1,
38.0 and 40.4 ps and the top 118.9, 80.8, 61.0 and 73.0 ps at 943 ps.

Stage margins at SS of commit ``0af724e``; hold is the worst at FF (placed: at SS).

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
     - +71.9 ps
     - 0.0 ps
     - +7.0 ps
     - met
     - grants
   * - after the tree
     - 40 ps
     - +47.8 ps
     - 0.0 ps
     - +10.0 ps
     - met
     - grants
   * - global route
     - 20 ps
     - +35.9 ps
     - 0.0 ps
     - +9.9 ps
     - met
     - completion_egress.input_hdr[33]$_DFF_P_ to tags.retire_index[5]$_DFFE_PP_
   * - extracted
     - 0 ps
     - +40.4 ps
     - 0.0 ps
     - +8.8 ps
     - met
     - grants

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
     - +84.9 ps
     - 0.0 ps
     - +32.7 ps
     - met
     - crossbar traversal
   * - after the tree
     - 40 ps
     - +46.8 ps
     - 0.0 ps
     - +12.2 ps
     - met
     - u_cto_tick.count_q[0]$_SDFF_PP0_ to u_cto_tick.tick_q$_SDFF_PP0_
   * - global route
     - 20 ps
     - +27.0 ps
     - 0.0 ps
     - +12.0 ps
     - met
     - crossbar request grant
   * - extracted
     - 0 ps
     - +39.0 ps
     - 0.0 ps
     - +14.6 ps
     - met
     - g_dest[2].u_cp_mux.select_q[4]$_SDFF_PP0_ to u_slice2

