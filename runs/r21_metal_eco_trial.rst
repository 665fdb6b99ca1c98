r21: trial metal-only ECO on the release 1.5 top
================================================

The metal-only ECO stage (``flow/metal_eco.tcl``) was tried on the routed top
of release 1.5 with ``flow/patches/upr_top_revision_1.eco``, which raises the
metal revision to 1 by moving the net of ``ID`` bit 0 from its tie-low to the
tie-high beside it. The trial runs on the branch ``eco-trial-rev1`` (commit
``fca46a7``), which is the release content with ``METAL_REVISION`` set to 1
in the RTL and is not released; the testbench, which expects revision 0, and
the lock are not judged there. Its start is the development build of the
release content, whose final DEF, netlist and GDS of both levels equal the
release build's (``make eco-base-check`` against ``runs/eco_base.sha256``,
run record so08).

Commands, in the branch's checkout::

   make metal-eco ECO_LEVEL=upr_top ECO_PATCH=flow/patches/upr_top_revision_1.eco
   make metal-eco-synth ECO_LEVEL=upr_top
   signoff run signoff/upr_top_1100_metal_eco.toml --only logic,layout,decks,timing
   signoff run signoff/upr_top_metal_eco.toml --only logic,layout,decks,timing

The stage's report (``build/upr_top/metal_eco/metal_eco_report.txt``)::

   Nets changed (wire length in um)
     u_reg_master.u_metal_revision.revision\[0\]             2      0.540      0.729
     wire added 0.189 um
     left without pins and removed: (the tie-high's open output net)
   Checks
     router violations 0
     violations in the whole layout 0
     wiring faults 0
     antenna nets 0
   Worst slack in ps
     check            before      after
     setup ss           36.5       36.5
     hold ss            36.2       36.2
     setup ff          253.7      253.7
     hold ff            12.8       12.8

The sign-off of the changed top, at each grade, with ``--only
logic,layout,decks,timing``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - frozen
     - Setup / hold (ps)
   * - ``upr_top_1100_metal_eco``
     - PARTIAL (none failed)
     - 22 passed, antenna not applicable
     - base layers, pins, outline, V7, M8, V8, M9: 0 changes
     - +63.2 / +12.4
   * - ``upr_top_metal_eco``
     - PARTIAL (none failed)
     - 22 passed, antenna not applicable
     - base layers, pins, outline, V7, M8, V8, M9: 0 changes
     - +97.2 / +12.4

Among the checks, ``equiv`` proved the changed netlist equal to the netlist
synthesized from the branch's RTL (1,817 outputs, 1,798 registers, 3,492 slice
inputs), and ``rtl`` equal to that RTL (1,817 outputs, 1,359 registers); DRC,
LVS and routing found nothing. The frozen check's figures were 0 cells added,
resized or moved, 1 net rerouted and 1 cell removed. Its netlists show both tie
cells of bit 0 in place, the tie-high now driving the bit and the tie-low's
output left open, which it counts as the removed cell; the base layers
compare with 0 changes, at both grades. The timing of the release build is
unchanged (setup +97.2 and +63.2 ps, hold +12.4 ps at 1.06 and 1.10 GHz).

Two faults of the stage and its configurations showed on the way and are
fixed. The stage could not reconnect the revision's tie cells, which the base
keeps do-not-touch, so it lifts that flag for the patch and sets it again
before writing the views. The ECO configurations first listed the routing
layers under the ``frozen`` check's ``layers``, which name what must stay as
released, so the new vias failed it; they then froze M1, which the landing of
a V1 via on the tie-high's M1 pin changes. They now freeze the cells and fill
(base layers), the pins, the outline and every layer above each level's
routing.

Before the placement of the revision's tie-highs beside their tie-lows, the
same patch on an earlier development top moved the net 279 um, through the
port strip (design review, E5).
