r16: the top's clock trunk on a routing rule of its own
=======================================================

On release 1.1 the global-route estimate gave the five trunk nets 1.32 times
their extracted capacitance and put the slice clock pins about 55 ps late, and
the tap matching done on that estimate came out 43 ps apart once extracted, so
the ECO matched the taps again on the extracted trunk. No clock net carried a
routing rule. This run gives the trunk, its branches and the slice taps the
rule ``clock_trunk`` (the kit's width, twice its spacing) and finds an estimate
that sees it (plan, sections Clock trees and Layer values).

The rule alone did not help the estimate. Routed with it on the release 1.1
layout, the trunk's estimate fell only to 1.16 to 1.29 of extraction, because
the estimate from layer values gives every net of a layer one capacitance per
um. On the first layout closed with the rule (n1) it was 1.26 to 1.54 and the
slice pins 55 to 78 ps late, and the taps matched within 9.0 ps on global
routes lay 48.6 ps apart before the ECO::

   clock trunk: slice pins within 9.0 ps
   before the ECO: slice clock pins within 48.6 ps

The router's estimate from the kit's extraction rules follows each net's rule
(trunk 0.91 to 1.04 of extraction, slice pins 3 to 6 ps early), but reads the
data paths worse (84 paths over 5% on the release 1.1 layout against 76). The
flow now takes that estimate for the rule's nets alone after every estimate
from the trunk's global route on, in the stages and in the correlation check
(``estimate_wires`` and the tool set's hook). On n2 the taps matched on global
routes held once extracted::

   clock rule nets estimated from the extraction rules: 13
   clock trunk: slice pins within 2.1 ps
   before the ECO: slice clock pins within 4.3 ps

With the trunk's estimate right, the register clock's root got 19 delay cells
where it had 28, and the register interface's outputs, which leave its
earliest registers, missed shift-mode hold by up to 21.0 ps at FF. The
shift-mode stage pads outputs ahead of their port buffer as it pads inputs::

   axil_bvalid: -21.0 ps, 14.1 ps after 1 cells
   shift hold: -21.0 ps before, 10.6 ps after, 8 cells added, 0 router markers

The SDC now limits clock slew to 120 ps once the tree is built. Read during
placement the limit perturbed the slice's placement and cost its tree stage
10 ps (43.0 to 32.9 ps), so it is left out while the clocks are ideal, and the
tree builder gets its old leaf aim of 37.4 ps explicitly, since it would aim at
74.8 ps from the SDC's limit. Every stage after the tree stops where a clock pin
breaks the limit. The top's layer values were fitted again on n2 (run record
Correlation of global route and extraction), and n4 is the layout closed with
them.

.. list-table::
   :header-rows: 1

   * - Top
     - release 1.1 (``3465bc9``)
     - n1, rule, layer values
     - n2, rule and its estimate
     - n4 (``ed53e26``), values fitted again
   * - Stage margins (ps, 60 / 40 / 20 / 0)
     - 104.5 / 99.9 / 77.8 / 76.0
     - 104.5 / 84.8 / 127.1 / 114.7
     - 104.5 / 51.5 / 28.8 / 60.8
     - 120.7 / 73.1 / 26.3 / 55.3
   * - Trunk capacitance, estimate over extraction
     - 1.20 to 1.40
     - 1.26 to 1.54
     - 1.02 to 1.06
     - not measured
   * - Slice pins before the ECO, extracted (ps)
     - 43
     - 48.6
     - 4.3
     - 10.8
   * - Hold at FF, final (ps)
     - +12.1
     - +12.9
     - +12.2
     - +12.4
   * - Cells added in shift mode
     - 22
     - 0
     - 8
     - 5
   * - Worst clock slew at SS (ps)
     - 102.3
     - not measured
     - 97.1
     - 93.1
   * - Correlation, paths over 5% / WNS apart (ps)
     - 70 / 30.0
     - 14 / 14.4
     - 75 / 27.6
     - 57 / 19.8

n1 and n2 were built from the working tree before commits ``95c4728`` and
``30ee072``. On n4 every project check passes except correlation: flat timing
+55.2 ps setup and +9.2 ps hold, slice clock pins within 10.8 ps, clock slew at
most 93.1 ps (top, SS) in all twelve corner and mode sessions. A whole top
sign-off of n2, with n1's slice, passed 29 checks, DRC and LVS with the rule's
wires included, and failed only the comparison with the figures recorded for
release 1.1 (setup 71.3 ps against 94.6 ps), which a new layout is expected to
miss. The slice is the same layout as in release 1.1 and has no rule, since
the rule on its upper tree levels changed neither their extraction nor its
correlation.

n1's 14 paths over 5% came from that layout's worst paths, which were
crossbar traversals whose launch and capture clocks the trunk's error shifted
together. The estimate of the trunk is no longer what the correlation misses
on: the paths over 5% on n4 are data paths on the spine's long nets, 5% to
12% off in either direction.
