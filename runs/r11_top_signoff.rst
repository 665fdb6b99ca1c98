r11: the top through its whole sign-off
=======================================

r09 left the top failing hold on the link-layer inputs at TT and FF (-27 and
-52 ps), shift-mode hold and scan_out hold (-297 and -224 ps), port buffers
(3,208 ports), one reset crossing, and the deck's M9 width at the 16 um bump
pads, with the IR drop fed over the M9 pins instead of the bumps.

Link-layer inputs and port buffers. The link-layer nets ran from the die edge
straight into the slice pins with no rows in between, so they were kept from
repair. A strip of 4.32 um of rows now lies south of the slices, every port
is buffered there ahead of the trunk, and hold repair pads the link-layer
inputs in the strip.

Shift mode. In shift mode one scan clock enters all three clock ports, but
the register and reference trees were about 400 ps shorter than the core's::

   hold/shift/SS -0.29673 ns, u_cto_tick.toggle_q to u_cto_tick.u_toggle_sync.meta_q
   output_hold/shift/SS -0.22405 ns, u_ref_reset.release_n_q to scan_out[1]

Both trees are now delayed at their roots to the core registers' arrival
(17 and 22 delay cells), and scan enable stays free in the flow so that the
scan inputs are repaired with the rest. The test-mode net is repaired for
slew with its case analysis lifted for that step only, since sign-off found
it at 528 ps against 320 ps.

Reset crossing. Synthesis had turned the reset synchronizer's test-mode
multiplexer into an OA222 with a consensus term, so the raw core reset passed
it with test_mode held at 0 (835 logic pins). The bypass is now built of
instantiated cells in the wrapper, and the RTL was frozen with that change.

Structure. Scan stitching rewired the slices' chain ports after placement
had buffered their old links, which left two buffers with undriven inputs.
They are now taken out after stitching.

Bump pads and IR drop. Each pad is five 1.6 um M9 fingers joined at both
ends, and sign-off is fed at three points on every finger. Fed at the bumps,
the drop read 5.7% and 6.4% against the top's 1.5%, at the middle of the
slices::

   drop/VDD: 5.6944 % (at most 1.5), 39.9 mV at u_slice0 (51.841, 55.437)

The analysis feeds each slice pin at its middle, and the nearest M7 strap
stood up to 3.7 um away along a 0.288 um M6 pin. The slices now step on
108 um, so that a VDD and VSS pair of M7 straps straddles every slice's
middle, M8 stands every 5.4 um beside the pin rows, M9 is 2 um wide every
20 um, and a bump stands on every M9 strap.

Clock. The six slice clock pins arrived 43 ps apart once extracted, against
5 ps on the global routes that the trunk was balanced on: global route had
put half the trunk on M4 where the detailed router used M6. The trunk now
keeps to M6 and M7 in every stage, and the ECO stage matches the slice taps
again on the extracted trunk. The capacitance of the top's layers is fitted
to its extraction (tech/layer_rc_fitted_upr_top.csv).

.. list-table::
   :header-rows: 1

   * - Item
     - r09
     - r11
   * - hold at FF, link-layer inputs (ps)
     - -52
     - +3.3 (lnk3_cp_out_credit)
   * - hold in shift mode at SS (ps)
     - -297
     - +35.7
   * - ports without buffer
     - 3,208
     - 0
   * - M9.W.5 markers
     - 53
     - 0
   * - IR drop VDD / VSS, fed at the bumps
     - 5.7% / 6.4% (first run with bumps)
     - 1.27% / 1.48%
   * - slice clock pins, extracted spread (ps)
     - 43.0
     - 6.4

The whole run on the rebuilt top (commit ``d8aa8aa``, 24 min, ``--record``)::

   SIGNOFF PASS upr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup 0.024279 ns, hold 0.000782 ns (hold/shift/FF, lnk3_cp_out_credit to u_slice3)
   drop/VDD 1.269 % (at most 1.5), drop/VSS 1.475 % (at most 1.5)
   levels: upr_slice passed its own run on the same GDS

The hold at FF and the VSS drop pass by less than 1 ps and 0.03%. The flow's
own checks on the same build pass scan shift, reset X, targets and the slice
clock pins (6.4 ps), and miss flat timing in shift mode at FF by 16.9 ps at
axil_arready, where the top's run reads +6.5 ps, and the top's correlation
(95 of 500 paths over 5%, WNS 10.6 ps apart). Both stand in
``signoff/pending``, with the stage margins that are missed before extraction.
