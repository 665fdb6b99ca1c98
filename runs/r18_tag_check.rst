r18: the slice with the forwarded-tag check
===========================================

Release 1.3 lets a completion pass the owner's tag check only once its
request has been forwarded (Interface specification, Forwarded tag). In the
RTL the check gains one term, the tag's existing ``sent`` bit or an own
completion, beside the lookups of ``valid`` and the generation. Synthesis gave
24,220 cells against 24,101 on release 1.2 (+119, +24.6 um2), with 5,157
flip-flops in both; the difference is spread over the cell types, since the
slice is mapped for timing as a whole. The slice was then implemented again by
its flow, with its outline, floorplan, pin placement and macro placement
unchanged.

With the flow of release 1.2 the new netlist missed two stage margins (run
w13). The worst paths at placement were the completion crossbar's tag field,
``xcp_in_hdr[32]`` to ``[37]`` into ``completion_egress.input_hdr``::

   stage margin: 8_place WNS 52.8 ps against 60 ps, missed
   xcp_in_hdr[32] (in)  ... completion_egress.input_hdr[32]$_DFF_P_/D  52.8 slack

The placer had moved these registers from east of tag bank 1 (60.5, 74.5 um,
about 27 um from their pins) to under the banks (43.3, 52.9 um, about 50 um
away), towards the banks' read address pins and the tag state that they also
drive. Their own paths to the check kept 95 ps, so the move came from the
netlist's new placement as a whole, not from the new term. A placement region
of 4.32 x 10.8 um east of bank 1 now holds the ten registers of index, bank
and generation (plan, Floorplan/Slice), which took placement to 80.3 ps
(run c).

After the tree the worst path was the completion crossbar's grant, whose pin
window (20 to 760 ps after the mean clock arrival) leaves the slice about
50 ps for setup and hold together. Its register is clocked about 27 ps before
the mean at SS, and the repair after the tree padded its hold with a buffer
sized for hold alone (21.7 ps at SS)::

   xcp_gnt (in) -> input2813/Y (BUFx2_ASAP7_75t_SL) -> hold16877/Y (BUFx2_ASAP7_75t_L)
                -> completion_source_slots.sending$_DFF_P_/D   39.3 slack

The tree stage now runs the ECO's hold trim after its repair: each buffer on
a path short of the stage's margin is swapped for a faster one while hold
stays at the 10 ps margin. With the region and the trim (run a) every stage
met its margin, the grant path at +40.5 ps with hold at FF exactly 10.0 ps.

The review's models then found that a stale timeout completion passing the
check in a write's forward cycle retired it without a retire pulse, and the
check now counts the write as sent in that cycle (one more term, run b2). That
netlist put the loop's grant registers 30 ps before the mean clock arrival at
SS and missed again (31.0 ps after the tree, 14.2 ps at global route, where
the repair had padded the grant of the own completions with a 29 ps LVT
buffer)::

   xcp_gnt_local (in) -> hold18727/Y (BUFx2_ASAP7_75t_L) 29.0 -> input3056/Y (BUFx2_ASAP7_75t_L) 33.7
                      -> own_completion.pin_granted$_DFF_P_/D   14.2 slack

Two changes followed (run b3). The global route stage trims its hold buffers
as the tree stage does, and 15 ps of the request-grant loop moved from the
top to the slice, so a grant may come 745 ps after the mean clock arrival
instead of 760 ps (plan, Budgets). The top's loop paths had kept 91.3 ps at
its final stage on run a's slice views, and the top and flat timing time the
loop as a whole. Run b3 met every margin with room. The same flow on the
netlist without the retire term (run b4) missed after the tree on a request
output, whose register the tree clocked 32 ps late, so the margin after the
tree still depends on where the tree puts the loop's few registers.

.. list-table::
   :header-rows: 1

   * - Slice
     - stage margins (ps, 60 / 40 / 20 / 0)
     - hold at FF, final (ps)
     - cells, final
   * - release 1.2
     - 72.1 / 43.0 / 33.1 / 35.4
     - 6.5
     - 28,950
   * - w13: forward check, flow of 1.2
     - 52.8 / 39.3 / 26.8 / 29.6
     - 9.3
     - 28,853
   * - c: with the region
     - 80.3 / 36.6 / 35.7 / 33.1
     - 9.2
     - 29,409
   * - a: region, trim after the tree
     - 80.3 / 40.5 / 39.7 / 39.3
     - 8.5
     - 29,396
   * - b2: a with the retire term
     - 61.8 / 31.0 / 14.2 / -
     - -
     - -
   * - b3: b2, trim at global route, grants at 745 ps
     - 76.9 / 49.0 / 33.4 / 32.4
     - 9.1
     - 29,626
   * - b4: b3 without the retire term
     - 62.6 / 28.6 / 29.1 / 27.4
     - 8.8
     - 29,474

Run b2 was stopped after global route. Synthesis reads the constraints, so
the budget change gave a new netlist too (24,437 cells for b3, against 24,259
for b2 and 24,220 for a). Run b3 is the release 1.3 configuration.

The slice's LEF abstract from runs a and b3 is equal byte for byte to
release 1.2's (sha256 ``617d43af``), so the top reads the same outline, pins
and obstructions; its Liberty views and GDS change. The top was rebuilt with
these views, its RTL, floorplan and clock plan unchanged. On run a's slice it
met every stage margin (121.3 / 78.6 / 29.0 / 63.6 ps against 120.7 / 73.1 /
26.3 / 55.3 ps on release 1.2), with 26,037 cells against 25,966. The release
build (run record so06) repeats all of this from a clean checkout.

Not checked here: the sign-off of these runs, which the release build makes.
