Implementation plan
===================

The router forwards unordered-I/O request and completion headers between the
six x16 ports of a CXL 3 switch. It is built on ASAP7 as one layout that is
signed off in two speed grades, 1.06 GHz and 1.10 GHz, and it has two
levels: ``upr_slice``, one hardened partition placed six times (``u_slice0``
to ``u_slice5``, one per port), and ``upr_top``, which holds the two 6x6 header
crossbars with their arbiters, the fence-drain aggregation, the
completion-timeout tick and the AXI4-Lite register block. What is seen at the
pins and registers is in the Interface specification. This document gives the
structure behind it, the floorplans, the clocking and the budgets.

Slice
-----

A header enters the slice from its link layer, passes the queue of its
channel and leaves through a crossbar source slot. Headers that arrive
through a crossbar pass the egress stage and leave to the link layer. The
register listed at cycle ``k`` holds the header during cycle ``k``; cycle 0 is
the transfer on the input pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Request path
     - Completion path
   * - 1
     - input register
     - input register
   * - 2
     - queue write, or bypass register when the queue is empty
     - queue write or bypass
   * - 3
     - macro read
     - macro read
   * - 4
     - decode 1: base and limit compares of every committed range
     - request slot, routed by the tag's source field
   * - 5
     - decode 2: lowest hit, interleave way
     - send slot, crossbar traversal
   * - 6
     - request slot: target port, tag allocation, tag table write
     - owner's crossbar input register
   * - 7
     - send slot, crossbar traversal
     - tag table read and check
   * - 8
     - target's crossbar input register
     - egress register, valid on the pins
   * - 9
     - egress register, valid on the pins
     -

The request and send registers of each crossbar source are two slots that
swap roles on a grant, so the grant pin drives only a few control flip-flops
and the 128-bit header is never reloaded under it.

Memories
~~~~~~~~

All 36 macros are the kit's two-port register file ``fakeregfile_128x64``
(8.36 x 33.6 um, pins on one long edge on M4), behind the wrapper
``upr_rf128x64``. Its Liberty view is typical only, so the constraints derate
it by 10% and every figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros per slice
     - Organization
   * - request queue
     - 2
     - 128 entries, bits 63:0 and 127:64
   * - completion queue
     - 2
     - as above
   * - tag table
     - 2
     - bank 0 holds index 0 to 127, bank 1 index 128 to 255

The queue entries are the 128 credits per channel that the slice gives its
link layer.

Top
---

Each crossbar has, per destination, one round-robin arbiter with the
destination's egress credit counter, and one 6-input AND-OR multiplexer
selected by the grant registered beside it. In cycle ``n`` the sources'
registered requests reach the twelve arbiters in the middle of the spine, and
the grant returns to the source and is registered at the source and beside
the destination's multiplexer. In cycle ``n + 1`` the header moves from the
source's send slot to the destination slice's crossbar input register, with no
top register in between. The completion arbiter of each destination has a
seventh requester, the destination slice's own completions, which stay inside
that slice.

The register block is an AXI4-Lite slave on ``clk_axil``. It reaches the
slices over a core-domain register bus with a select per slice and a
registered read-back. The bus is registered once more in the spine, a little
west of the strip's middle, because a single cycle from the register block at
the west end did not reach the far slices with the stage margins (after the
clock tree, 6.5 ps at ``u_slice5`` against 40 ps). The stage adds one core cycle
to every slice register access. The timeout tick is made from a toggle flip-flop on
``clk_ref``, synchronized into the core domain and divided by ``CTO_DIVIDER``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, 1.06 GHz grade
     - Period, 1.10 GHz grade
     - Use
   * - ``core_clk``
     - ``clk_core``
     - 943 ps
     - 909 ps
     - both levels
   * - ``axil_clk``
     - ``clk_axil``
     - 1886 ps
     - 1818 ps
     - register interface; core clock divided by two outside the block,
       rising edges aligned, timed as synchronous
   * - ``ref_clk``
     - ``clk_ref``
     - 10 ns
     - 10 ns
     - timeout reference, asynchronous
   * - ``scan_clk``
     - every clock port
     - 10 ns
     - 10 ns
     - shift mode only

Each grade has its own functional constraints at each level
(``upr_slice_func.sdc`` and ``upr_top_func.sdc`` for 1.06 GHz,
``upr_slice_1100_func.sdc`` and ``upr_top_1100_func.sdc`` for 1.10 GHz). They
set the period and read one shared body per level, so both grades have the
same exceptions, port windows and uncertainty (28 ps setup, 8 ps hold). Shift
mode is the same at both grades. Synthesis and every stage of the layout read
the 1.10 GHz constraints.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1 and ``scan_clk`` is applied to every clock port. In ``func`` both are 0 by
case analysis.

Each domain has its own reset port. A reset synchronizer of two flip-flops
with asynchronous reset (``DFFASRHQNx1``) is followed by two plain flip-flops,
so that both assertion and release reach the domain's logic synchronously.
The core domain's last plain flip-flop has seven copies, one for each slice with
its destination multiplexers and arbiters and one for the register block, fence
aggregate and timeout tick. Every copy loads on the same edge, so the reset
timing is that of a single flip-flop, while each copy drives only the logic
near it. A single flip-flop across the 640 um spine left 23 ps after the tree
against the 40 ps margin.
Every other flip-flop is a plain scannable flip-flop with a synchronous reset.
In ``test_mode`` the synchronizers are bypassed through multiplexers built of
instantiated cells (``INVx1``, ``AO22x1``, ``AO32x1``), because synthesis
otherwise adds a consensus term that passes the raw reset to the logic even
while ``test_mode`` is 0. The slices get the core domain's reset from the top
and register it once more.

Clock trees
~~~~~~~~~~~

The slice's tree is built from ``clk_core`` at the middle of its north edge,
with the macros' clock pins on the register tree. At the top, ``clk_core``
enters at the west end and a trunk runs to the middle of the spine, then
branches east and west with matched length to each slice's clock pin and to
the top's register groups. The top's own registers are balanced to the slice
pins plus the slice's insertion delay at FF (the midpoint of the early and
late tree paths of the slice's fast view, about 100 ps), because the link-layer
inputs and the slices' crossbar inputs need their hold there. Everything below
the trunk is SLVT like the slice's tree, so that the balance holds across
corners. Balanced at SS with LVT taps and delay cells, the top's registers came
out about 23 ps early at FF and the top needed 5,247 delay cells; balanced at
FF it needs about 2,600. The slice clock pins should arrive
within 15 ps of each other, because every crossbar path runs from one slice
to another. The trees of ``clk_axil`` and ``clk_ref`` are delayed at their
roots to the same arrival as the core registers, so that
in ``shift`` one scan clock reaches every register of the top together. Without
this the reference-domain flip-flops clocked about 340 ps ahead of the core
registers and missed hold into the synchronizer and at ``scan_out``.

The top's trunk, its two branches and the slice taps carry a routing rule of
their own, ``clock_trunk``, on the nets ``clock_trunk_*_clk``,
``clock_west_clk``, ``clock_east_clk`` and ``clock_slice_tap_*``. A delay cell
inserted on one of these nets passes the rule to its new net, so the register
groups' short delay chains carry it too (33 nets in all on the release 1.2
layout). The rule keeps the kit's minimum width on every layer
and doubles its spacing, so on M6 and M7 a 32 nm wire keeps 64 nm to its
neighbours and the next track on each side stays free. The kit offers no
width in between. Its LEF allows 32 nm and then 160 nm on M6 and M7, and its
DRC deck bars even multiples of the minimum width. A 160 nm trunk was tried on
the release 1.1 layout and made the edges slower (125 ps at the branch ends at
SS, against 103 ps), because the same BUFx16f drivers then see about twice the
capacitance, while the wire's resistance was already a small part of each
stage's delay.

.. list-table:: Clock rule of the top
   :header-rows: 1

   * - Layer
     - Width
     - Spacing
     - Tracks taken
   * - M1 to M3
     - 18 nm
     - 36 nm
     - pin access only
   * - M4, M5
     - 24 nm
     - 48 nm
     - vias to the buffers only
   * - M6
     - 32 nm
     - 64 nm
     - 3 per net
   * - M7
     - 32 nm
     - 64 nm
     - 3 per net

The rule's nets run on M6 in two rows, the trunk row in the middle of the
spine (y about 140 um) and the branch row just north of the slices (y about
109 um). In the spine at most three of them run side by side, and only over
109 um of the strip's length. With a free track on each side they take at most
9 of the 991 M6 tracks across the 63.48 um spine (0.9%). M6 also carries a
VDD and VSS strap pair every 5.4 um, 0.288 um each, which closes about 141
tracks, and global route holds back another 5%. Beside the crossbar's 70%,
about 110 tracks (11%) are left for all other wiring, so the rule takes up to
a twelfth of that reserve where three of its nets run side by side, and global
route ended without overflow. On M7 the rule takes
the two 29 um drops from the branch drivers down to the branch row, 6 tracks
where they stand. These figures were read from the routed layout of the first
build with the rule, and the release 1.2 layout gives the same.

With the rule the clock takes 308.5 to 319.3 ps from ``clk_core`` to the
slice pins at SS and 205.7 to 215.3 ps at FF on the extracted release 1.2
layout, five buffer stages and about 640 um of wire. The pins lie within
10.8 ps of each other at SS and 9.6 ps at FF, with ``u_slice5`` the latest. The top's registers are balanced to the slice pins plus the
slice's insertion delay at FF, so the trunk's own delay at FF sets their
target (about 307 ps), and the trunk's share of wire delay, which does not
scale with the corner, sets how far the balance drifts at SS.

A shield of the trunk was not added. On the release 1.1 layout the rule took
between 0 and 10% off the extracted capacitance of the five trunk nets, so
most of their capacitance is to the crossing layers and to ground, and the
neighbours on M6 that a shield would replace hold little of it. A shield on
each side would cost two more M6 tracks a net. The rule was also tried on the
slice's upper tree (the port net and the first three levels, 14 nets) on the
release 1.1 slice. Their extracted capacitance changed by -7% to +14% and the
slice's correlation was unchanged (4 of 500 paths over 5%), so the slice's
tree has no rule.

The kit's LEF gives no current limits, so the trunk's currents are stated for
the integrator and not checked. The heaviest rule net, ``clock_trunk_2_clk``,
has about 46 fF of wire and 6 fF of pins. At FF (0.77 V) and 1.06 GHz its
driver draws 42 uA on average from the supply (1.3 mA per um of the 32 nm
wire). The wire itself carries the charge both ways, 0.30 mA rms (9.4 mA per
um) and about 1.6 mA at the peak of an edge of 50 ps, which the single cuts
down to the driver's pin carry as well.

On the extracted top the ECO delays the early slice taps to the latest one and
sizes them again. It then brings each register group and the roots of
``clk_axil`` and ``clk_ref`` to the slices' registers at FF. It starts when the
slice pins spread over more than 15 ps, or when a group or root lies more than
one delay step (10 ps) before or after that target. An early tap gets delay
cells one at a time. A late tap has delay cells taken out of its own chain, one
at a time, while each removal brings it nearer the target. A root's chain is
the delay cells behind its head cell, and the head always stays. A group's
chain is the cells ahead of its tap buffer. The net joined by a removal is
routed again with the ECO's other edits. ``make check-eco-roots`` makes the
``clk_axil`` root about 40 ps late on the routed top and passes only when the
ECO brings it back within the step (run record r17).

Budgets
-------

The layout is built once, at the 1.10 GHz grade. At SS, 0.63 V and 100 C a
cycle of 909 ps less 28 ps of setup uncertainty leaves 881 ps, of which the 5%
OCV derate takes about 44 ps on a full path. The 1.06 GHz grade reads the same
layout with 34 ps more on every core-clock path.

A crossbar port of the slice has a window inside the slice that is the same at
both grades. The top gets what the period leaves, so the 34 ps between the
grades come out of the top's share of the crossbar loop and traversal. The
link-layer and north-edge ports keep their outside budgets at both grades, so
there the slice gives up the 34 ps, which those paths have to spare (the
release 1.3 slice kept 143 ps on its link inputs and more than 130 ps on the
other north-edge ports at 943 ps).

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Edge
     - Window in the slice
     - Outside, 1.10 GHz
     - Outside, 1.06 GHz
   * - ``lnk_*``
     - south
     - 459 ps (493 ps at 1.06 GHz)
     - 450 ps in and out
     - 450 ps in and out
   * - ``xrq_req_*``, ``xcp_req_*``
     - north
     - 224 ps, register to pin
     - 685 ps
     - 719 ps
   * - ``xrq_gnt``, ``xcp_gnt``, ``xcp_gnt_local``
     - north
     - 192 ps, pin to register
     - 717 ps
     - 751 ps
   * - ``xrq_out_*``, ``xcp_out_*``
     - north
     - 198 ps
     - 711 ps
     - 745 ps
   * - ``xrq_in_*``, ``xcp_in_*``
     - north
     - 205 ps
     - 704 ps
     - 738 ps
   * - ``xrq_credit``, ``xcp_credit``, ``fence_*``, ``cto_tick``, ``cfg_*``,
       ``pb_*``, ``rst_n``
     - north
     - 409 ps (443 ps at 1.06 GHz)
     - 500 ps, registered at both ends
     - 500 ps, registered at both ends

Each window includes the 28 ps of setup uncertainty. The top has 493 ps
between a request and its grant at 1.10 GHz (527 ps at 1.06 GHz) and 506 ps
for a header traversal (540 ps). The sign-off configuration of each grade
(``upr_slice.toml``, ``upr_slice_1100.toml``) holds the slice's constraints
to the outside budgets of its own column.

The windows come from the release 1.3 paths, timed again at 909 ps. On that
layout the top's loop paths kept 62.9 ps at 943 ps over the slice's views and
its traversal paths 57.0 ps, so at 909 ps they would keep about 29 and 23 ps
on the extracted layout, and less than 0 ps at global route, where they had
25.9 and 30.2 ps. The slice's crossbar paths kept 32 to 37 ps against their
windows at its final stage, and both figures belong to the same loops. The
first 1.10 GHz build therefore kept the release 1.3 windows (218 ps for a
request, 198 ps for a grant) and let the
flow repair both levels at 909 ps. It met every stage margin of the top (74.3,
45.3, 25.7 and 40.7 ps) and every one of the slice's but the tree's, where
the request outputs kept 36.6 ps against 40 ps while the grants kept 49.3 ps.
The register that selects the request pins (``pin_select``) both launches the
request outputs and captures the grants, and the tree clocked it 35 ps after
the mean arrival at the north edge. Six picoseconds moved from the grant
window to the request window (224 and 192 ps), which leaves the top's share
unchanged. The next build met every stage at both levels (run record r19).

The windows are the slice's own targets, and they do not add up to a contract
that each level could meet alone. On the 909 ps layout the flat loop keeps
65.0 ps and the slice keeps 55.0 and 58.1 ps on the request and grant ports,
so with the slice's port slack spent the loop would read -48.1 ps. The top's
part of the loop takes about 541 ps and of a traversal about 565 ps, against
the 493 and 506 ps that the windows leave it, and the release 1.3 split fell
short in the same way at 943 ps (design review, G1). Windows narrow enough
for the top would leave the slice about 25 ps on these ports after its tree,
against 40 ps. The crossbar ports therefore close flat. The top's stages time
them over the routed slice's views, flat timing checks them at both grades,
and a change of the slice counts only once the top and flat timing have run
on it. The link-layer and north-edge ports close the same way: the top
delivers the configuration bus to ``u_slice0`` about 655 ps after the slice's
mean arrival, where the slice's budget says 500 ps, and the slice keeps
125 ps or more on those ports (G2).

The budgets count from the mean clock arrival at the slice's registers. Every
input may change at that arrival except the crossbar inputs, whose earliest
change was measured in the top at FF (``scripts/slice_port_arrival.tcl`` on the
final layout of the top). On the release 1.0 layout a grant came no earlier
than 32 ps after the slice's mean register arrival and a header input no
earlier than 22 ps after it, both from registers of the top's crossbar, on
the 909 ps layout of release 1.4 69.2 and 24.9 ps after it, and on release
1.6 55.7 and 16.3 ps after it. The slice pads
hold for 20 ps on the grants and 15 ps on the headers, and the top's own hold
check at the slice pins covers the rest.

Before release 1.4 the windows were narrower. The request and grant budgets
inside the slice were first 135 and 85 ps, because the slice's clock tree of
about 180 ps makes early and late arrivals differ by about 17% at SS, with no
pessimism removed against the reference register, and hold padding for FF
costs two to three times its delay at SS. The crossbar ports of the slice then
missed their stage margins, so the windows grew to 218 ps for a request, 198 ps
for a grant and 198 and 205 ps for the headers by release 1.3. The top's
share covers about 555 um of repeated wire at 0.42 to 0.62 ps/um and an
arbiter of at most 7 gate levels for the loop, and up to 600 um of wire and the
multiplexer for a traversal. The top's own ports are held to 380 ps for the
link layers, 425 ps for the payload-buffer handles and 1,040 ps of the
AXI4-Lite period, at both grades.

Each stage of the flow must meet a setup margin before the next one starts:
60 ps after placement, 40 ps after the clock tree, 20 ps after global route,
and 0 ps on the extracted layout, all at 909 ps.

Hold is repaired with a margin at every corner. The slice repairs to 10 ps
after the tree and at global route, because flat timing read hold inside a
block 4 to 6 ps worse than the block alone, and to 5 ps on the extracted
layout. The top repairs to 6 ps before extraction and to 10 ps on the extracted
layout, because sign-off extracts the top's clock trunk later than the flow
and read the worst output hold 4 ps below the flow's figure. The ECO on the
routed database runs whenever hold lies within its margin, not only when it
fails.

The slice's grant inputs have the narrowest window of any port. A grant may
change from 20 ps after the mean clock arrival on, so its hold at FF needs a
pad, and each picosecond of pad at FF costs about two of setup at SS. The
request and grant registers of the loop also land on leaves of the slice's
tree that arrive up to 30 ps before or after the mean, and which way differs
from one netlist to the next, so the margin after the tree swings with them.
Two measures keep it. The stages after the tree and at global route speed up
the hold buffers on every path short of the stage's setup margin after their
repair, one cell at a time, while hold stays at the 10 ps margin (the ECO's
``trim_hold``), because the repair picks its cells for hold alone. And the
split of the loop follows the tree. ``pin_select`` of each source launches
the request outputs and captures the grants, so a late clock on it moves
slack from one window to the other, and the 1.10 GHz windows were set with
the tree's lateness at the north edge counted in. The margin after the tree
still depends on where the tree puts these few registers.

The stages before extraction time the functional constraints with scan enable
free, so the scan paths inside each level are repaired under the functional
clocks. Shift mode differs at the ports, because one scan clock enters every
clock port, every input counts its earliest change from the mean arrival of
all registers, and the resets bypass their synchronizers. After the ECO a
separate stage therefore reads the shift constraints on the extracted layout
and delays each input that lies within the ECO's hold margin right behind its
port buffer, and each output that falls short right ahead of its port
buffer. The delay lengthens that port's functional paths too, which the final
stage times against its 0 ps margin. The padded outputs so far are the
register interface's, which have 1,040 ps of their 1,818 ps period at 1.10 GHz. Repair at the
endpoints padded the resets' bypass trees, which the functional paths from the
synchronizers share, with 320 cells and cost those paths 27 ps of setup.

The flow's extraction and the sign-off's differ on long wires. The sign-off
joins a straight trunk wire of several hundred um into one resistor with half
of its capacitance at each end, where the flow keeps it distributed. The
driver then sees more of the wire's capacitance. Timed by the same tool on
both extractions of the release 1.0 layout, the core clock reached the
registers at the west end 21 ps later with the sign-off's parasitics. Shift-mode
hold at the inputs counts from one of those registers, so sign-off read it about
20 ps better than the flow and flat timing did. The flow repairs it on its own
extraction, which is the more pessimistic of the two there.

Layer values
------------

The flow times every stage before extraction with a resistance and a
capacitance per um on each routing layer, and each level has its own table of
both (``tech/layer_rc_fitted_<level>.csv``). Both tables are fitted to the
level's own extraction by ``make fit-layer-rc FIT_LEVEL=<level>``, on a routed
final database and its SS parasitics, and the technology set-up writes them
into the level's layer values. Layers that carry too little wire to be fitted
(M7 at the slice, M8 and M9 at both levels) keep the values derived from the
kit's extraction rules with half of the neighbouring tracks in use.

The extraction is the flow's own (``extract_parasitics`` with the kit's
``rcx_patterns.rules``), taken from the final database of each level. The kit
has one set of rules, so the SS parasitics serve all corners. Nets are paired
between the routed database and the parasitics by name and pin list, and at
least 98% of each side must pair, or the fit stops.

The fit runs in three steps.

#. Resistance is fitted to the detailed wires. For each signal and clock net
   of at least 1 um of wire, its wire length by layer and its vias are taken
   from the database, and the sum of its extracted resistors is the target.
   Via resistance is held at the kit's value per cut, so only the wire is
   fitted. A least-squares fit without negative values gives ohms per um.
#. Capacitance is fitted to the global routes of the same nets. The final
   database is routed again globally as the correlation check does it, each
   net's global-route length by layer is read back from the estimate, and its
   extracted total capacitance, coupling included, is the target. A layer is
   fitted with at least 2,000 um of wire on 200 nets.
#. The capacitance of each layer is then scaled by one least-squares step on
   the delay of the 500 worst setup paths, against their extracted delay, and
   the step is kept only where it gives fewer paths over 5%, then WNS within
   15 ps, then a smaller largest error. At the slice the step was kept, and at
   the top the values of the second step were kept. The slice's step is weakly
   determined, because a 10% step on M4 to M6 moves no slice path by more than
   2 ps, and a fit on the same layout under the slice constraints as edited
   later scaled M4 and M6 up by 7% to 10% where this one scaled them down.

Power and ground nets are left out, as are nets of less than 1 um of wire,
which carry more pin and via than wire. Vias keep the kit's resistance, and no
resistance is fitted to global routes, which carry no vias. The fitted
resistance lies within 2% of the derived values on every layer at both levels,
so extraction and the rules agree on resistance. Capacitance is where they
differ: the derived values give 0.84 to 0.85 of the extracted capacitance of
the global-routed nets, and the fitted ones 1.01.

.. list-table:: Fitted values, ohm/um and fF/um (derived in brackets)
   :header-rows: 1

   * - Layer
     - Slice R
     - Slice C
     - Top R
     - Top C
   * - M2
     - 29.2 (29.7)
     - 0.182 (0.132)
     - 29.7 (29.7)
     - 0.166 (0.132)
   * - M3
     - 31.2 (31.3)
     - 0.137 (0.135)
     - 31.1 (31.3)
     - 0.155 (0.135)
   * - M4
     - 17.8 (18.0)
     - 0.179 (0.152)
     - 18.0 (18.0)
     - 0.177 (0.152)
   * - M5
     - 18.9 (19.0)
     - 0.150 (0.151)
     - 19.0 (19.0)
     - 0.171 (0.151)
   * - M6
     - 11.8 (11.9)
     - 0.150 (0.144)
     - 11.8 (11.9)
     - 0.181 (0.144)
   * - M7
     - 12.5 (12.5)
     - 0.157 (0.157)
     - 12.5 (12.5)
     - 0.158 (0.157)

The horizontal layers of the top's spine (M2, M4 and M6) gain most, because
the crossbar and the configuration bus run there side by side at close pitch.
Per net the spread stays wide. The rms error of a net's capacitance is 14% to
52% by layer, so a layer value can match the sum of many nets and still miss a
single bus bit by a quarter. At the top it is wider with the fitted values than
with the derived ones (31.6% against 25.5% over all nets), because short nets
take on capacitance that only the long ones have.

Before the fit, the detailed router placed about 40% of the wire of the top's
long nets on other layers than global route had given them, mostly from M2 to
M6, and no layer value could absorb that. The detailed route now
holds every net with 50 um or more of guides to the span of layers that its
guides use. That brought the share to 29.5% on the nets of the top's worst
paths, from 38.0%, because a net with guides on both M4 and M6 may still move
between them. Holding each long net to one layer pair before the first global
route (M6 and M7 for pins 100 um or more apart along the spine, M4 and M5 from
50 um) brought it to 27.3% and was tried on the top alone.

On one netlist, the fit took the top from 167 to 18 paths over 5% and its mean
bias from -3.5% to +1.0%, and the slice's mean error from 0.89% to 0.53% with
none over 5%. Those figures are in-sample, since the values were fitted on the
same layout. On a new layout with the fitted values in the flow (cr4), the top
had 41 paths over 5% against 107 with the earlier values, but its WNS was
26.1 ps apart against 11.3 ps, and the slice had 12 paths over 5% against 11.
With the layer pairs added (cr5), the top had 21 paths over 5% and its WNS was
6.3 ps apart. The runs, path tables and residuals are in the run record
Correlation of global route and extraction.

Two gaps stay open. With the fitted values the clock arrives at the slice pins
49 to 60 ps later in the global-route estimate than extracted, and at the top's
registers 20 ps later (19 to 27 ps and none with the earlier values). The
clock nets have only 0.90 of the capacitance that the fitted values give their
global routes, against 0.995 for the signal nets, so the clock needs values of
its own. The WNS gap at the top comes from that offset, not from the data
paths. Most of it sits on the five trunk nets (``clock_trunk_0`` to ``_2``,
``clock_west`` and ``clock_east``), which run on M6 and M7 and whose estimate
is 1.32 times their extracted capacitance, against 1.11 for the other clock
nets. The layout carries no non-default rule on any clock net.

A fourth attempt tried the router's own estimate settings on the release 1.0
layout, about 25 of them, with the same global route and extraction as the
check. None meets both limits, because a global-route estimate with layer
values has one capacitance per layer for every net, and the trunk shares M6
with about 170,000 um of crossbar wire. The main results at the top were these.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Paths over 5%
     - WNS apart (ps)
     - Clock / signal capacitance, estimate over extraction
   * - fitted layer values (as built)
     - 55
     - 24.4
     - 1.15 / 1.01
   * - the kit's extraction rules in place of layer values
     - 77
     - 39.1
     - 1.02 / 0.99
   * - fitted values with a crowding factor on M6 alone
     - 76
     - 16.8
     - 1.12 / 0.99
   * - M6 capacitance scaled by 0.95
     - 57
     - 18.9
     - 1.13 / 1.00
   * - a separate wire value for clock nets
     - 55
     - 24.4
     - not used by the global-route estimate

The rules bring the clock within 15 to 18 ps at the slice pins but read the
reset-copy and crossbar paths up to 13% off.

The fifth attempt, for release 1.2, gave the trunk its own routing rule
(section Clock trees) and then looked for an estimate that sees it. The
candidates were tried on the release 1.1 layout with the trunk's nets routed
again under each rule, at global route against extraction, as the
correlation check does it.

.. list-table:: Trunk estimates on the release 1.1 layout
   :header-rows: 1

   * - Rule, estimate
     - Trunk capacitance, estimate over extraction
     - Slice pins at SS, estimate less extraction (ps)
     - Paths over 5%
     - WNS apart (ps)
   * - none, layer values (as released)
     - 1.20 to 1.40
     - +50 to +56
     - 70
     - 30.0
   * - double spacing, layer values
     - 1.16 to 1.29
     - +27 to +32
     - 76
     - 31.7
   * - 160 nm wide, layer values
     - 0.68 to 1.16
     - -14 to +58
     - 85
     - 36.7
   * - 160 nm wide and spaced, layer values
     - 0.68 to 0.81
     - +92 to +142
     - 81
     - 35.1
   * - double spacing, extraction rules for every net
     - 0.91 to 1.04
     - -7 to -2
     - 84
     - 57.0
   * - double spacing, extraction rules for the rule's nets (chosen)
     - 0.91 to 1.04
     - -6 to -3
     - 76
     - 31.7

The global-route estimate with layer values gives every net of a layer the
same capacitance per um, whatever its rule, so it hardly sees the free
tracks. On the first layout closed with the rule it gave the trunk nets 1.26
to 1.54 times their extracted capacitance and put the slice pins 55 to 78 ps
late. The router also foretells extraction from the kit's extraction rules,
and that estimate follows each net's width and spacing, but it reads the data
paths worse than the fitted values. The flow therefore estimates the nets that
carry the clock rule from the extraction rules and every other net from the
layer values, after every estimate from the trunk's global route on, in the
stages and in the correlation check alike (a hook of the tool set, read back as
parasitics of those nets alone). On that layout the trunk nets then came to
1.02 to 1.06 of their extraction and the slice pins to 10 to 13 ps late. In the
flow it made the balance on global routes hold once extracted: the slice pins
lay within 4.3 ps before the ECO, where the layer values had left 48.6 ps.

The clock is no longer what limits the correlation. The worst paths apart are
data paths on long spine nets, such as the configuration bus from its spine
register to the far slices and the request wires from the end slices to the
arbiters, each 5% to 7% off in either direction, which one value per layer
cannot follow net by net. The layer values were fitted again on the first
layout closed with the rule, and the run record Correlation of global route
and extraction holds the results.

The slice's four paths over 5% are its short input paths (``xcp_in_hdr`` and
``xrq_gnt`` to their first registers, 60 to 85 ps). The port nets agree
within 0.06 fF. The difference lies on the port buffer's output net, a single
wire of 27 to 39 um, which the estimate gives 1.0 to 1.5 fF more than
extraction. The estimate has no capacitance for pins or vias, so the fitted
layer values carry the pin and via capacitance of nets with many pins, and a
long net of two pins comes out high. A port path hangs on that one net, where
a register path averages over several. Holding those nets to other layer
pairs, a stronger port buffer, less route capacity held back, and an estimate
from gcell centres with values fitted to it were tried, and none met the
target without costing the clock tree stage its 40 ps margin. The run record
gives the trials.

Floorplan
---------

Slice
~~~~~

The slice is near square at 52% starting utilization (synthesized cell area
with scan, over the core less the macros and their halos). Link-layer pins are
on the south edge and everything that goes to the top on the north edge, so
requests flow from south to north and leave again southwards at the egress.
The request queue pair stands upright on the west edge and the completion
queue pair on the east edge, both from the south edge (about 71 um with
halos), pins facing the logic. Three upright macros would need 108.8 um with
halos on an edge of about 97 um, which is why the tag-table banks stand back to
back in the middle of the north half, pins facing west and east. Signals use
M1 to M6, and the power pins are on M6.

The tag check of the owner (section Slice, cycle 7 of the completion path)
reads the tag field of the completion crossbar's input register, bits 32 to
45 of ``xcp_in_hdr``. These ten registers (index, bank and generation) drive
the read address of both tag banks and the lookup of the tag state, and take
their input from north-edge pins with the 177 ps of a crossbar input. The
placer put them east of bank 1 on release 1.2 (about 27 um from their pins)
and, after the release 1.3 change to the tag check, under the banks, about
50 um away, where the crossbar input paths fell from 81.5 to 52.8 ps of slack
at placement, below the stage's 60 ps. They are held to a placement region
of 4.32 x 10.8 um east of bank 1 (x 60.48 to 64.8 um, y 75.6 to 86.4 um),
between the pins and the bank's address pins. The request grant ``xrq_gnt``
arrives 717 ps into the 909 ps cycle at the north-west pin (10.9, 101.5) um
and goes straight into two registers of the request source, the pin select
copy and the send register. The send register is held to a region of
12.96 x 8.64 um at the pin (x 4.32 to 17.28 um, y 90.72 to 99.36 um), since
the placer otherwise puts it beside the source's logic, about 60 um away,
where the grant path falls below the placement stage's 60 ps. The paths that
it starts have some 180 ps to spare. The tag check's own logic,
with the lookup of the forward bit and the compare for the forward cycle,
lies just south of the banks around (50 to 54, 53) um on the release 1.3
layout, where the placer puts it between the tag state below and the banks,
whose read address it shares.

Top
~~~

The top is a strip of about 4:1. The six slices stand in one row along the
south edge, all in the same orientation, with channels of 8.64 um (at most
12 um), so that they step on 108 um, a whole number of the top's M7 strap
pitches. Below them a strip of 4.32 um of rows holds the buffers and hold cells
of the link-layer ports, whose nets run straight north from the die edge to
the slice pins. The spine along the north edge carries the crossbars. Its height is
set by wiring: at its middle about 1,620 crossbar wires (six buses of about
135 bits each way, two crossbars) run east to west. M4 has 20.8 tracks/um and
M6 15.6 tracks/um, so at 70% use they carry 25.5 wires/um and the spine needs
about 64 um. With slices of about 99 um the strip is about 644 x 175 um
(3.7:1), as derived under Outline. The clock and reset logic and the AXI4-Lite slave sit at the
west end beside their pins. The placer spreads the register block over the
west half of the spine, with its per-slice read registers reaching into the
crossbar band, and puts the tick west of the middle. The placer puts the crossbar arbiters and
multiplexers of every destination above the middle slices (2 to 4), where the
request-grant loop from a slice at either end and back is shortest; a
multiplexer above its own destination slice would double the loop's wire for
the far sources. Signals are routed on M2 to M7, and M8 and M9 carry power only.

The configuration bus's spine registers are held to a placement region from
x = 280 to 320 um over the spine's height, a little west of the middle. The
placer keeps every other cell out of a region, so the region shows in the top's
picture as a band of about 40 um between ``u_slice2`` and ``u_slice3`` with
routes over it and only the bus registers and their buffers in it (115 cells
against about 1,300 in each 20 um beside it, on the release 1.2 placement).
Narrowed to 10 um (296 to 306 um) in a trial placement of the same netlist,
the band filled with crossbar multiplexers and repeaters (1,680 cells in the
former 40 um). At placement that moved the crossbar traversal paths from 120.7
to 143.2 ps of setup slack and the request and grant paths from 162.8 to 143.9
ps, and the worst slack from 120.7 to 126.9 ps. The multiplexers gain little
in all from standing in the middle, because the request and grant loop, which
runs from the slices to the arbiters and back, then loses about as much as the
traversal gains. The region stays as it is.

Power
-----

Static IR drop is at most 2% per rail, shared as 0.5% inside the slice and
1.5% at the top, because the drops of the two levels add. The top is fed from
bumps on every M9 strap of its rail, 18 um apart across the straps and 40 um
along each, with the two rails' rows staggered by 20 um. A bump lands on a
pad of M9 drawn as five fingers of 1.6 um, 1.2 um apart (12.8 um across,
14 um tall) and joined at both ends, because the deck allows no M9 shape wider
than 2 um, and its middle finger is the rail's strap. M9 straps are 2 um wide
and repeat every 18 um, a sixth of the slices' 108 um step, so a VSS strap runs
over the middle of every slice and a VDD strap 9 um east of it, which leaves
1.6 um between a pad and the other rail's strap. The sign-off's IR analysis
feeds each rail at three points on every finger (scripts/bump_sources.py
writes them from the flow's bump list). Each macro counts 2 mW at 1.06 GHz and
2.1 mW at 1.10 GHz, and each grade's sign-off takes the power of its own
workload at its own period. The top's M7
straps join the slices' M6 pins to the M8 and M9 mesh. Because the analysis
feeds each slice at its middle, a VDD and VSS pair of M7 straps straddles the
middle of every slice, and the M8 straps lie 1.16 um from both rails' pin rows.

On every second M9 strap the top's drop was 1.56% and 2.36%. On a 20 um pitch
the straps fell differently on each slice: the ground drop at a slice's middle
rose with its distance to the nearest VSS strap, from 7.7 mV at 1.7 um to
10.6 mV (1.51%) at 10.3 um, and failed the 1.5% share. On the 18 um pitch the
drops are 1.27% (VDD) and 1.09% (VSS), by the top's IR check on the layout of
run r14.

Scan and clock gating
---------------------

Every flip-flop is scanned except the reset and clock-domain synchronizer
stages. Each slice has four chains. The top has four chains, each through
chain ``k`` of every slice in port order and then through the top's own
flip-flops grouped by clock domain, with a lock-up latch (``DLLx1``) at each
change of domain. Register banks of 16 bits or more with a load enable get a
clock gate (``ICGx1``, test enable on ``scan_en``) through ``upr_clock_gate``.
Synchronizers are behind ``upr_sync``.

Spare cells and metal ECOs
--------------------------

Both levels carry spare cells from release 1.5 on, so that a fix found after
tape-out can be made in metal and vias alone, on the base layers of the
release. The spares sit in groups, each an instance of ``upr_spare_group``
written in the RTL, so that every netlist, view and sign-off check sees them
as they stand. A group holds the kinds of cell that small fixes need, all LVT
like the design's flip-flops, with the drives that the design itself uses
most:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use in a fix
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating, enables, decode terms, a widened read-data tree
   * - ``INVx1``
     - 2
     - polarity, a second reset term
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-term decode and compare
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer, such as the hold path of a register bit
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - compare, parity, toggles
   * - ``BUFx2``
     - 1
     - a longer wire, or a hold pad of about 13 ps at FF
   * - ``DFFHQNx1``
     - 2
     - new state; the layout swaps it to ``SDFHx1`` like every flip-flop
   * - ``TIELOx1``
     - 2
     - tie every input low, one cell for at most 15 inputs (14 and 15)

A group has 12 gates, 2 flip-flops and 2 tie cells, 7.67 um of row and
2.07 um2 with the scan flip-flops. The design resets synchronously, so a
spare flip-flop needs no reset pin: a fix that needs a reset builds it from a
spare gate on the level's reset, as the RTL does. The spare flip-flops have no
enable and hang on ungated clock leaves, so each new register bit takes an
``AO22x1`` (or ``NAND2x1`` gates) as its hold path. Every logic output is left
open. The flip-flops take the core clock (six groups of the top take
``clk_axil`` for the AXI4-Lite slave), so the clock tree carries their load
from the base layout on, and the layout stitches them into the scan chains
with their data input tied, so a fix that uses one keeps full scan and the
tree's load as signed off. The faults of the spare gates and of the tied data
inputs cannot be detected and do not count in the test coverage.

The spare RTL is an exception to the rule that every cell serves the
function: the groups drive nothing in the base layout and are proved inert
by the equivalence of the release 1.5 RTL with release 1.4's
(``make rtl-equiv``).

Sizing
~~~~~~

The first change planned for the spares is in the slice, a change of its
decoder control registers beside ``upr_slice_registers`` and
``upr_hdm_decoder``: about 4 register flip-flops and 50 gates. Each
programmed field of the decoder has a decode copy loaded on a commit, so a
4-bit field that keeps the commit rule needs 8 flip-flops and their 8 hold
multiplexers, and a new read-back bit widens the read-data tree by about 3
gates. A new field best takes free bits of an existing word, which reuses its
write and read selects. For sizing, each unit must find 50 gates and 4
flip-flops in spares within 20 um (group centres within a radius of 20 um, so
a new wire is at most about 30 um of M2 to M5) of at least 90% of its
registers:

* In each slice, all units with registers of their own (registers, decoder,
  fence, own completion, write counters, tags, both source slots, both egress
  stages, both release stages).
* At the top, the register block, the twelve arbiters, the fence aggregate and
  the timeout tick. The AXI4-Lite slave, about 100 cells on its own clock,
  needs 24 gates and 4 flip-flops, two groups, within reach.

Units that spread wide need groups in several places: the top's register
block holds the per-slice read registers along the spine, and the slice's
tag state covers most of its core. That gives these counts. The shares are of
the placed standard cells and their area on the release build.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share of placed cells
     - Area
     - Share of cell area
   * - ``upr_slice``
     - 72
     - 1,152 (864 gates, 144 flip-flops)
     - 3.7% of 31,195
     - 149.0 um2
     - 3.5% of 4,260.7 um2
   * - ``upr_top``
     - 128 on ``clk_core``, 6 on ``clk_axil``
     - 2,144 (1,608 gates, 268 flip-flops)
     - 7.1% of 30,235
     - 277.4 um2
     - 8.3% of 3,340.6 um2

The slice's starting utilization stays 52% of the function alone: the
floorplan sizes the core for the function and puts the spares' area on top
(2.1% of the free area), so the outline, pins and macro places
stay those of release 1.4. The top's outline follows from the slices and the
spine's wires, which the spares do not change.

Placement
~~~~~~~~~

The layout places the groups after the first global placement, by query, from
where the placer put the logic that they serve (``flow/spares.tcl``):

1. For each unit above, in turn, its registers are binned in squares of
   20 um, and the fullest bins that together hold 90% of them are its
   clusters. Groups go around each cluster's centre, at points 4.32 um apart
   (at the top from two steps, 8.64 um, out, because groups at the centre of
   an arbiter crowded its cells on the request-grant loop), until 50 gates
   and 4 flip-flops lie within 17.8 um of the centre (20 um less one grid
   step, for the legalizer).
2. Steps around a cluster's centre can leave its far side short. While more
   than 10% of a unit's cells lack 50 gates and 4 flip-flops within 18.9 um
   (the check's 20 um less half a grid step, since the check reads each
   placed group's centre), one more group goes to the free point, outside
   the crossbar band where one reaches as many, that reaches the most of
   those cells, up to 8 more per unit.
3. The remaining groups go farthest-first over a grid of free points 2.16 um
   apart, which spreads them evenly over each core.
4. No group stands on a register file or a slice or within 2.16 um of one, in
   a placement region (the top's configuration bus band), in the slice's
   4.32 um band under its crossbar pins, or in the top's port strip below the
   slices. No grid group stands in the top's band of crossbar multiplexers
   and repeaters, the middle 80% of the cells on the slices' crossbar outputs.
   A unit's group stands in that band only where no free point outside it is
   near enough to a cluster of the unit, as for the register block and the
   fence aggregate, which the placer puts inside the band.

Each metal revision bit's tie-high is placed beside its tie-low, which the
placer puts next to the bit's loads. The flow then stitches the chains, so
that the spare flip-flops join them where they stand. No chain part ends on a
spare flip-flop, since it is kept from repair and cannot drive the long wire
to a port or a lock-up latch. ``spare_groups.txt``
lists each group's place and purpose and ``spare_reach.txt`` the share of each
unit's registers that has its change within reach; the placement stage fails
below 90%.

Keeping the spares
~~~~~~~~~~~~~~~~~~

Synthesis keeps every cell and net of the groups and of the metal revision as
written. In the layout every spare cell and tie net is marked do-not-touch
before the first placement, so repair, resizing, buffering and the removal of
unloaded cells pass them by, and only the stitching connects the flip-flops'
scan pins. Filler insertion fills around them. The threshold recovery at
global route and in the ECO leaves every do-not-touch cell alone (the spares,
the metal revision's tie cells and the lock-up latches).

Counting
~~~~~~~~

The spares count as cells in the cell census, in the placed utilization and
in power, which the sign-off measures with them. The SLVT limit of 35% is
judged on the top's own cells without the spares (by their names), which are
all LVT and would lower the share; the share with them is given beside it.
The sign-off's cell ceiling counts them as synthesized cells.

Metal revision
~~~~~~~~~~~~~~

``ID`` bits 3:0 read the metal revision from ``upr_metal_revision`` in the
top's register block: for each bit a ``TIEHIx1`` and a ``TIELOx1`` side by
side, the bit's net on the low cell for revision 0. Raising a bit moves the
net's wire and via from one tie cell's pin to the other's, a change of metal
and vias alone; both cells stay in the base layers whatever the value. Every
metal ECO raises the revision, one step of the four-bit count, including an
ECO of the slice alone, which therefore always comes with a revision patch of
the top. Fifteen raises are possible.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO changes only wires and vias of the signal routing. From the
kit's layer map, every purpose of a layer (drawing, pin, label, net,
blockage) counts with its layer:

.. list-table::
   :header-rows: 1

   * - Layers (GDS number)
     - In a metal-only ECO
   * - Well (1), fin (2), gate (7), dummy (8), gate cut (10), active (11),
       N and P select (12, 13), LIG (16), LISD (17), V0 (18), SDT (88), SLVT
       (97), LVT (98), SRAMDRC (99), boundary (100), TEXT (101), SRAMVT (110):
       every layer of the cells and the filler cells
     - never changed
   * - M1 (19): the cells' pins and internal wires, the rails
     - changed only by the landing of a new V1 via on a cell's M1 pin
   * - V1 (21), M2 (20), V2 (25), M3 (30), V3 (35), M4 (40), V4 (45), M5 (50),
       V5 (55), M6 (60), and at the top V6 (65) and M7 (70): the signal
       routing of each level
     - changed, on the nets of the fix alone
   * - In the slice V6, M7 and above; at the top V7 (75), M8 (80), V8 (85),
       M9 (90) and V9 (95): the power grid, the top's bumps and the layers
       above each level's routing
     - never changed

No routed signal uses M1 in either level. The sign-off configuration of an
ECO freezes the cells and fill (base layers) and every layer above the
level's routing; M1 cannot be frozen as a layer, because every new connection
to a cell lands a via on its M1 pin. The groups hold no antenna diode,
so an antenna on a long ECO wire is cured by a metal bridge on another layer.

The stage ``flow/metal_eco.tcl`` starts from a level's routed database and a
patch file that names which spare takes which function, which of its pins join
which nets and which tie connections move. It finds every object by query,
changes connections only, routes the changed nets with every other wire held
fixed and writes the final views. It adds, removes, moves, resizes and swaps
no cell, and leaves the fill as it was. The sign-off configuration of an ECO
uses the sign-off's own ``frozen`` check with the base's routed DEF as its
start, keeping base layers, pins and outline.

An ECO on release 1.5 starts from that release's routed databases, rebuilt
from the release commit: the layout repeats exactly at its fixed thread count,
and a rebuild costs about 15 minutes, where committed databases would add
hundreds of megabytes to the repository for each release. ``make
eco-base-check`` compares the rebuilt final DEF, GDS and netlist of both
levels with the hashes in the release's record (``runs/eco_base.sha256``)
and fails on any difference.

Size
----

``HDM_RANGES`` (4 to 12) sets the number of HDM ranges per slice and is chosen
after the first synthesis to bring the slice nearest 24,000 cells. The
synthesized slice (at SS, before scan insertion, tools/synth.tcl) counted:

.. list-table::
   :header-rows: 1

   * - ``HDM_RANGES``
     - Cells
     - Flip-flops
   * - 4
     - 24,244
     - 5,157
   * - 5
     - 25,333
     - 5,364
   * - 6
     - 25,366
     - 5,571
   * - 7
     - 25,950
     - 5,778
   * - 8
     - 25,951
     - 5,983

``HDM_RANGES`` is therefore 4. Each range costs about 206 flip-flops (the
programmed registers and the decode copy) and 300 to 1,100 cells, which
synthesis does not add up evenly. The slice is about 1% over its estimate at
4 ranges, and 1.8% (24,431 cells) with the tag check of release 1.3, which
adds no flip-flop; the flip-flops are about 450 over the plan's 4,700 because
the tag state takes 7 bits for each of 256 tags.

The top's own logic was estimated at 14,000 cells placed, about 8,000 from
synthesis and the rest repeaters and port buffers. The whole block was planned
at about 158,000 placed cells. Placed and routed, release 1.6 holds 210,574:
six slices of 30,256 and the top's 29,038, spare cells included (1,152 in
each slice and 2,144 at the top; ``check-targets``). Synthesis at 909 ps gave
the slice 25,442 cells and the top 11,427 with their spares (sign-off's count
and the synthesis report's), with 5,301 and 1,528 flip-flops (144 and 268 of
them spares). ``scripts/cell_census.py`` counts a final DEF's cells by the
step that added them (release 1.6 build; release 1.5 in brackets).

.. list-table::
   :header-rows: 1

   * - Cause
     - Slice
     - Top
   * - Synthesized logic, after the layout's restructuring
     - 23,891 (24,318)
     - 9,294 (9,286)
   * - Port buffers, one for every signal port
     - 1,196 (1,194)
     - 3,440 (3,438)
   * - Hold cells
     - 2,531 (3,152)
     - 2,448 (3,756)
   * - Repeaters and slew repair
     - 1,259 (1,208)
     - 11,433 (11,321)
   * - Clock tree, taps and delay cells
     - 227 (171)
     - 264 (275)
   * - Scan lock-up latches
     - 0
     - 7 (7)
   * - Spare cells and metal revision ties
     - 1,152
     - 2,152
   * - Placed standard cells
     - 30,256 (31,195)
     - 29,038 (30,235)

The top's overrun is wire and ports, not function. About 1,620 crossbar wires
cross the spine's middle and run up to 600 um at a repeater spacing of about
100 um, which accounts for most of the repeaters. Release 1.2 added about
4,300 of them and release 1.3, with the new slice views, another 850, and
release 1.4 at 909 ps has 860 fewer than release 1.3. Placement adds 7,409 and
global route 3,423. The global-route estimate reads the unrepaired crossbar
nets far worse than extraction (section Layer values), but a build without
the setup repair of global route extracted at -13.6 ps, so the extracted
layout needs those repeaters (run record r19). Release 1.5 has 489 more,
from the slices' new views and the spares in the spine. The repairs also take
SLVT cells: on the first build of release 1.5 they left 37.3% of the top's own
cells SLVT before the ECO (36.6% on release 1.4), over the 35% limit, so
global route and the ECO both swap cells that keep at least 30 ps of setup
slack back to LVT until the share is 32% (1,604 cells at global route on the
release 1.5 build, none left for the ECO; 31.6% after both, without the
spares). The twins differ only in the implant, so no wire moves. The 3,443 port buffers
are one for each of the top's signal ports, which sign-off requires. The hold
cells pad the link-layer inputs, which feed the slices' registers directly, and
hold repair on the extracted layout to its 10 ps margin, and 5 of them delay
ports in shift mode (section Budgets). The
slice's hold cells sit mostly on the register files' inputs, which need about
50 ps of hold, and on the crossbar inputs. What the count showed was not
needed has gone: delay cells no longer serve as repeaters (slew and setup
repair may not take them), and balancing the top's registers to the slices' at
FF took the top from 8,756 delay cells to about 2,600 before its hold ECO.
Release 1.5 had 781 more hold cells than release 1.4 in the slice and 1,242
more at the top on the same margins; the top's spare flip-flops at the west
end of the spine form a register group of their own, which the tree balances
to the slices (run record r20). Release 1.6 has 2,531 and 2,448, near release
1.4's counts.

The locked limits give 48,000 cells for the slice and 28,000 for the top. That
``cells`` entry is the sign-off's planned size, a ceiling on the synthesized
cells set at twice the estimate, because synthesis settings alone move the
count by half. The estimates stand in the specification, and the census above
compares the design with them by cause.

Outline
-------

The outline of each level follows from the synthesized netlist with scan and
from the strip, as the floorplan stage computes it (its report
``floorplan.txt``). Every edge stays on a multiple of 2.16 um, where the site,
row and M4 track grids meet, and the die adds a margin of 2.16 um to each side
of the core.

.. list-table::
   :header-rows: 1

   * - Level
     - Derivation
     - Core
     - Die
     - Die area
   * - ``upr_slice``
     - 3,604.2 um2 of cells with scan at 52% utilization, plus 2,257.2 um2
       for the six register files with their 2.16 um halos, in a near-square
       core
     - 95.04 x 97.20 um
     - 99.36 x 101.52 um
     - 10,087 um2
   * - ``upr_top``
     - width of six slices and five 8.64 um channels; height of the 4.32 um
       port strip, the slice (101.52 um) and the 63.48 um spine that 1,620
       crossbar wires need at 70% of the M4 and M6 tracks, rounded up
     - 639.36 x 170.64 um
     - 643.68 x 174.96 um
     - 112,618 um2

RTL freeze
----------

The RTL is frozen at commit ``e8b4875``, the last change to ``rtl/``, made
because the sign-off's crossing search found the raw core reset passing the
test-mode bypass of the reset synchronizer. From this commit on, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message, and the coverage check runs in CI.

One change has been made since, at commit ``7a7e8b2``, for the top's stage
margins after the clock tree: the configuration bus passes a register stage in
the spine, and the core reset's last flip-flop has a copy for each region
(sections Top and Clocks and resets).

Release 1.3 changes the slice's RTL after the freeze, for a weakness that the
Interface specification itself listed: a completion for a request still
waiting in its slice passed the tag check, and a write then forwarded under
the retired tag stayed counted at its target for good. The tag check now
passes a completer's completion only once the request has crossed the
crossbar (commit ``25699c7``, with the failing ``errors`` run as its reason),
and a write counts as sent for its retirement already in the cycle in which it
crosses (commit ``f371df5``, for the protocol models' counterexample and the
failing stale-grant phase of ``timeouts``). They add to the tag check one
term for the forward and, for the retire, a compare of the checked index with
the send register's, and no flip-flop and no port. The top's RTL is
unchanged.

Release 1.5 adds RTL that changes no behavior, for the metal-only ECOs that
the release prepares (section Spare cells and metal ECOs): the spare groups
in both levels and the metal revision, whose tie cells give ``ID`` bits 3:0
the value 0 that they held before. The equivalence run against the release
1.4 RTL (``make rtl-equiv``) is its check: both levels are equivalent, and the
netlists hold exactly the spare flip-flops more.
