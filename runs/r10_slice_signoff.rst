r10: the slice signed off
=========================

r08 had left the slice open on one hold endpoint at FF, 30 repair buffers over
the slew limit and an IR drop of 0.77% and 0.98% against its 0.5% share. Each
had a cause of its own, and one more fault lay under two of them.

The flow's extraction gave every via zero resistance. The technology LEF
carries none, and extraction reads the cut layers' resistance from the
database, where the sign-off sets the kit's values first. The technology
set-up now writes them too (17.2 ohm a cut on V1 to V3, down to 6.3 on V8),
so the ECO stage repairs against the same parasitics as the sign-off.

The pins over the slew limit were all on the scan-enable tree::

   slew/func/SS: 9 pins over; worst rebuffer207/A 0.3592 ns (at most 0.32)
   rebuffer105 (INVx1) drives eight INVx4 on net105, from scan_en

The flow held scan_en at 0 by case analysis, so repair never saw its slew,
while the sign-off checks the limit on every net. The flow now leaves scan
enable free (with its setup path left out, since it changes only between shift
and capture) and the tree is repaired like any other net.

The routed stages read the SDC before any parasitics, so the port budgets took
their reference register from wire-less clock arrivals. The slice's crossbar
input paths then read 40 ps apart between the ECO session and the final
report. Every stage after the tree now makes its estimate or reads its SPEF
first, reads the SDC, and reads the parasitics again for the SDC's loads.

The grant and header inputs of the crossbar have a window of about 120 ps at
SS between setup and the padded FF hold, and their capture flops clock
24 ps before the mean at SS but 22 ps after it at FF. Each of these inputs
leaves a register at the top or in another slice, so its budget now counts
the earliest change from 10 ps after the mean arrival, in both modes. At the
ECO stage, hold repair at a 5 ps margin, one delay buffer in front of a
register input that repair left short, and faster buffers on inputs short of
a 10 ps setup target took the routed setup from -7.7 to +0.5 ps.

The IR drop sat at the register files, which each got one M5 strap a net from
the core grid over their 8.4 um width. They now have their own M5 straps at
1.08 um, and the core's M5 straps stand every 2.7 um, because the next worst
point was a strong clock buffer between straps 5.4 um apart.

Sign-off ran whole on the rebuilt slice (commit ``70158af``, 12 min 5 s)::

   SIGNOFF PASS upr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup/func/SS 0.014571 ns, xcp_in_hdr[18] to completion_egress.input_hdr[18]
   hold/func/FF 0.005311 ns, xrq_in_hdr[9] to request_egress.input_hdr[9]
   drop/VDD 0.30629 % (at most 0.5), drop/VSS 0.34771 % (at most 0.5)

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - r08
     - r10
   * - setup at SS (ps)
     - +0.1
     - +14.6
   * - hold at FF (ps)
     - -2.9 (1 endpoint)
     - +5.3
   * - pins over the slew limit
     - 30
     - 0
   * - IR drop VDD / VSS
     - 0.77% / 0.98%
     - 0.31% / 0.35%
   * - placed cells
     - 28,790
     - 28,291
   * - verdict
     - open
     - PASS

The stage margins are still missed before extraction (placement +32.7, after
the tree +1.5, after global route -0.2 ps, against 60, 40 and 20). The worst
paths at each stage are the crossbar request outputs and header inputs, whose
windows the one-cycle request-grant loop and the crossbar traversal set; see
``signoff/pending``.
