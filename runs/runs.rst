Runs
====

Each row is one run of the flow. Setup and hold are the worst slack at SS
(hold also at FF where given), in ps, as the flow's own reports give them;
sign-off figures are in the records. Overflow is the global router's, DRC the
detailed router's marker count, and area the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - ``29ec45f``
     - slice
     - synthesis
     - -37.7
     -
     -
     -
     -
     - 5190
   * - r01
     - ``29ec45f``
     - top
     - synthesis
     - +6.1
     -
     -
     -
     -
     - 1279
   * - r02
     - ``c12f25e``
     - slice
     - placement
     - -1.6
     - -1.6
     - +5.4
     -
     -
     - 4071
   * - r03
     - ``2e513c8``
     - top
     - placement
     - -99.0
     - -377.5
     - +8.1
     -
     -
     - 2364
   * - r04
     - ``59b8a04``
     - top
     - placement
     - -2.9
     - -8.6
     - +8.1
     -
     -
     - 2364
   * - r05
     - ``d5de52a``
     - slice
     - placement
     - +2.0
     - 0.0
     - +5.0
     -
     -
     - 4071
   * - r06
     - ``43883c6``
     - slice
     - GDS
     - -23.5
     - -582.6
     - -42.4 (FF -29.1)
     - 0
     - 0
     - 4335
   * - r06
     - ``43883c6``
     - top
     - detailed route
     - -171
     -
     - -15.9 (FF, global route)
     - 0
     - 99173
     -
   * - r07
     - ``4ec6911``
     - slice
     - GDS
     - -2.7
     - -3.3
     - -4.2 (FF -7.2)
     - 0
     - 0
     - 3933
   * - r08
     - ``f395612``
     - slice
     - GDS
     - -5.2
     - -98.3
     - +17.8 (FF -0.8)
     - 0
     - 0
     - 3989
   * - r09
     - ``58a165f``
     - top
     - GDS
     - +1.6
     - 0.0
     - +29.0 (FF +9.6)
     - 0
     - 0
     - 2092
   * - r10
     - ``70158af``
     - slice
     - GDS, sign-off PASS
     - +0.5
     - 0.0
     - +12.9 (FF +4.9)
     - 0
     - 0
     - 3908
   * - r11
     - ``d8aa8aa``
     - top
     - GDS, sign-off PASS
     - +32.3
     - 0.0
     - +37.4 (FF +9.7)
     - 0
     - 0
     - 2584
   * - r12
     - ``2c7e555``
     - top
     - GDS, stage margins met
     - +74.8
     - 0.0
     - +34.3 (FF +12.1)
     - 0
     - 0
     - 2426
   * - r13
     - ``f7e34ce``
     - slice
     - GDS, stage margins met
     - +35.2
     - 0.0
     - +13.0 (FF +6.5)
     - 0
     - 0
     - 4029
   * - r14
     - ``6262e69``
     - top
     - GDS, 18 um M9 pitch
     - +74.7
     - 0.0
     - +34.3 (FF +12.1)
     - 0
     - 0
     - 2426
   * - r15
     - ``2c2576f``
     - top
     - GDS, shift-mode hold of the inputs
     - +76.0
     - 0.0
     - +34.3 (FF +12.1)
     - 0
     - 0
     - 2427
   * - r16
     - ``ed53e26``
     - top
     - GDS, clock trunk on its routing rule, layer values fitted again
     - +55.3
     - 0.0
     - +35.5 (FF +12.4)
     - 0
     - 0
     - 2857
   * - r17
     - ``ca987a7``
     - top
     - ECO on the release 1.2 routed top with the ``clk_axil`` root made late
     - +54.1
     - -
     - -
     - -
     - 0
     - -
   * - r18
     - ``25699c7``
     - slice
     - GDS, forward check with the flow of release 1.2 (run w13)
     - +29.6
     - 0.0
     - +9.3 (FF)
     - 0
     - -
     - -
   * - r18
     - ``f371df5``
     - slice
     - GDS, tag-field region, hold trim, grants at 745 ps (run b3)
     - +32.4
     - 0.0
     - +9.1 (FF)
     - 0
     - 0
     - -
   * - r18
     - ``7cb27c7``
     - top
     - GDS, release 1.3 slice views, ECO threshold recovery
     - +18.2
     - 0.0
     - +14.3 (FF)
     - 0
     - 0
     - -
   * - r19
     - ``fc554b1`` with windows 218 / 198 ps
     - slice
     - GDS at 909 ps (run g1), tree stage 36.6 ps against 40
     - +35.9
     - 0.0
     - +7.5 (FF)
     - 0
     - 0
     - -
   * - r19
     - ``fc554b1`` with windows 218 / 198 ps
     - top
     - GDS at 909 ps (run g1)
     - +40.7
     - 0.0
     - +14.1 (FF)
     - 0
     - 0
     - -
   * - r19
     - ``fc554b1``
     - slice
     - GDS at 909 ps (run g2)
     - +40.4
     - 0.0
     - +8.8 (FF)
     - 0
     - 0
     - 4030
   * - r19
     - ``fc554b1``
     - top
     - GDS at 909 ps (run g2)
     - +39.0
     - 0.0
     - +14.6 (FF)
     - 0
     - 0
     - 2919
   * - r19
     - ``fc554b1``, no setup repair at global route
     - top
     - detailed route and extraction (run g3)
     - -13.6
     - -
     - +12.8 (FF)
     - -
     - -
     - -
   * - r20
     - ``ba40f7a``
     - slice
     - GDS at 909 ps with 72 spare groups (run d5, release content)
     - +24.6
     - 0.0
     - +8.8 (FF)
     - 0
     - 0
     - 4261
   * - r20
     - ``ba40f7a``
     - top
     - GDS at 909 ps with 134 spare groups (run d5, release content)
     - +36.5
     - 0.0
     - +12.8 (FF)
     - 0
     - 0
     - 3341
   * - r21
     - ``eco-trial-rev1``
     - top
     - metal-only ECO of the release top, metal revision 1
     - +36.5
     - 0.0
     - +12.8 (FF)
     - 0
     - 0
     - 3341
   * - r22
     - ``bdf371c``
     - slice
     - mended RTL, placement stopped on spare reach at the top (run b)
     - +25.2
     - 0.0
     - -
     - 0
     - 0
     - -
   * - r22
     - ``507a6a1`` without its grant region and second repair
     - slice
     - placement at 909 ps, spare groups at the cells out of reach (run e)
     - +57.6 (placed, missed)
     - -
     - -
     - -
     - -
     - -
   * - r22
     - ``507a6a1``
     - top
     - tree stage at 909 ps, a spare flip-flop ends chain 0 (run g)
     - +30.2 (tree, missed)
     - 0.0
     - -
     - -
     - -
     - -
   * - r22
     - ``b75fec7``
     - slice
     - GDS at 909 ps, the mended slice (run h, release content)
     - +33.6
     - 0.0
     - +9.3 (FF)
     - 0
     - 0
     - 4201
   * - r22
     - ``b75fec7``
     - top
     - GDS at 909 ps over the mended slice (run h, release content)
     - +16.9
     - 0.0
     - +11.9 (FF)
     - 0
     - 0
     - 3286
