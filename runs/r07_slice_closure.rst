r07 and r08: slice timing after the tree, and the first full sign-off
======================================================================

After r06 the slice's tree was rebuilt from SLVT buffers (insertion from 190
to 160 ps, skew from 128 to 87 ps), its input ports were buffered ahead of
the tree and its clock gates copied to the leaf clusters. Two findings then
set the rest.

The grant inputs could not meet setup and hold together. The flow's timer
and the sign-off both remove no pessimism between a port's reference
register and the capturing flip-flop, and early and late arrivals differ by
about 17% of the tree at SS, so 85 ps inside the slice left a window of
-20 to -25 ps. The slice's grant budget went to 135 ps and its request
budget to 150 ps, taken from the top's request-grant loop, which had 75 ps
to spare at its first placement.

Sign-off found the enable of the crossbar input registers' clock gates 16 ps
short of setup: the gate takes its clock about 67 ps before the mean, and
its enable comes from the port. Those registers never stall, so they now take
their input in every cycle and have no gate. With the same commit the slice
went to four HDM ranges.

The first full sign-off of the slice ran on r07 (commit ``4ec6911``) in 18 min
45 s and passed 23 checks, among them bench, gatesim, coverage, mutants,
equiv, rtl, crossings, routing, drc and lvs::

   FAIL  structure  unread_input: test_mode
   FAIL  electrical port_buffers: 18 ports meet logic with no buffer
   FAIL  slack      setup/func/SS: -0.003393 ns, xcp_gnt to completion_source_slots.pin_select
                    hold/func/FF: -0.006954 ns, xcp_gnt_local to own_completion.pin_granted
   FAIL  ir         drop/VDD: 0.77029 % (at most 0.5) at tag_table.g_bank[0].entries.macro
                    drop/VSS: 0.97671 % (at most 0.5) at completion_queue.high_half.macro
   ERROR record     runs/signoff.csv has no row for upr_slice

For r08 the outputs are buffered too, the grant budget grew by 10 ps more,
the hold margin is 10 ps and design repair keeps a 20% slew margin; test_mode
is listed as an unread input, since the slice has no synchronizer to bypass.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - r07
     - r08
   * - setup at SS (ps)
     - -3.4
     - +0.1
   * - hold at FF (ps)
     - -7.0 (3 endpoints)
     - -2.9 (1 endpoint)
   * - ports without buffer
     - 18
     - 0
   * - pins over the slew limit
     - 0
     - 30 (repair buffers, 372 ps against 320 ps)

The slew limit and the FF hold endpoint remain open, with the IR drop, which
the register files' current concentrates at their pins. r08 was not taken
through a whole sign-off run; its figures are from ``--only
slack,electrical,structure,clocks``.
