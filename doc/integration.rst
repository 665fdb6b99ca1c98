Integration notes
=================

The router is delivered as one hardened block, ``upr_top``, with a die of
643.68 x 174.96 um. It holds six copies of the hardened slice ``upr_slice``
(99.36 x 101.52 um) in one row along its south edge, and the crossbar spine
along its north edge. You integrate the top. The chip reads it by the top's
abstract LEF and Liberty views and merges its GDS, which already contains the
slices. The slice views are delivered so that the top's own views can be
checked. The Implementation plan derives both outlines (section Outline), and
the Interface specification gives the function of every port.

Every figure in these notes comes from the release 1.6 build, commit
``b75fec7`` (run so09), unless it names another run: a clean checkout built
by ``make slice-final top-final``, whose final layouts equal the development
build's byte for byte, with the sign-off's record runs (``--record``) on the
development build and the project's checks and views on the clean build. In
that build both levels pass the sign-off command at both grades, the slice on
28 checks and the top on 29, the record check aside, which a record run does
not judge. The sign-off's release runs (``--release``) on the same build
(run so10) pass at both levels and grades as well, the slice on 29 checks and
the top on 30, the record check included. Every project check passes at both grades except the correlation of
global route with extraction, which misses at both levels, so the router is
not yet signed off as a whole. Sign-off results and Known limits give the
details.

Release 1.4 adds a second speed grade. The same layout and views are signed
off with a core clock of 943 ps (1.06 GHz) and of 909 ps (1.10 GHz). The
layout was built and closed at 909 ps, so every path of the core clock has
34 ps more at 1.06 GHz. Each grade has its own constraints for each mode (see
Views). Latency, throughput and every outcome at the pins are the same at both
grades. The outline, pins and macro placement of both levels are those of
release 1.3.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock (SDC)
     - Period, 1.06 GHz
     - Period, 1.10 GHz
     - At the pins
   * - ``clk_core``
     - ``core_clk``
     - 943 ps
     - 909 ps
     - main clock of both levels
   * - ``clk_axil``
     - ``axil_clk``
     - 1,886 ps
     - 1,818 ps
     - ``clk_core`` divided by two outside the block, rising edges aligned
       with those of ``clk_core``
   * - ``clk_ref``
     - ``ref_clk``
     - 10 ns
     - 10 ns
     - asynchronous to both, any period of 10 ns or longer

The constraints create each clock at its port with its rising edge at time
zero, and the sign-off configuration relates ``core_clk`` and ``axil_clk``.
Every path between the core domain and the register block is therefore timed
as synchronous, from edges that coincide at the pins. Every clock carries
28 ps of setup and 8 ps of hold uncertainty. Any skew that the chip adds
between ``clk_core`` and ``clk_axil`` eats into the margin of those paths, and
because they stay inside the block, the block's Liberty view does not show
them. Drive ``clk_axil`` so that each of its rising edges coincides with every
second rising edge of ``clk_core`` at the pins.

``clk_ref`` only feeds the timeout tick. Its toggle enters the core domain
through a two-flop synchronizer, whose wire is bounded to one core period,
and no functional path runs the other way.

Inside the block, ``clk_core`` enters on the west edge at the spine's middle
height. A trunk carries it to the middle of the spine and then east and west
to each slice's clock pin and to the top's register groups. Every clock cell
below the trunk is SLVT, as in the slice's own tree, so that the balance holds
across corners. The top's registers are balanced at FF to the slices'
registers, that is to the slice clock pins plus the slice's mean register
arrival, because the link-layer inputs and the slices' crossbar inputs need
their hold there. At SS the top's registers then come out a little late,
which only the paths from the top's registers into the slices pay for. The
trees of ``clk_axil`` and ``clk_ref`` are delayed at their roots towards the
arrival of the core registers, so that one scan clock reaches every register
together in shift mode (Implementation plan, section Clock trees).

The trunk, its branches and the slice taps are routed under a non-default
rule, ``clock_trunk``, of the kit's minimum width and twice its spacing, so the
next track on each side stays free. The delivered DEF holds the rule in its
``NONDEFAULTRULES`` section. Both levels' constraints limit
the slew on every clock path to 120 ps once the tree is built
(``set_max_transition 120 -clock_path``), and the written constraints carry
that limit. The trees' leaves are built to 37.4 ps, and the top's trunk reaches
about 97 ps at SS at its west branch driver. Keep the slew at the clock ports within
the limit too. ``make check-clock-slew`` reads the slew at every clock pin of
the final layouts at SS, TT and FF in both modes, and ``make signoff`` fails
where one is over.

The port budgets below count from the mean clock arrival at the top's
registers of each clock, which the top's sign-off read as follows. The last
row is the slice's own mean register arrival, midway between early and late,
counted from the slice's clock pin. The slice's routed views write it beside
its timing models (``build/upr_slice/views/upr_slice_<corner>.insertion``), and
the top's tree stage and ECO balance the top's registers to it at FF.

.. list-table::
   :header-rows: 1

   * - Clock (mode)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk`` (func)
     - 460.7
     - 357.3
     - 299.3
   * - ``axil_clk`` (func)
     - 467.8
     - 350.1
     - 284.6
   * - ``ref_clk`` (func)
     - 466.8
     - 350.4
     - 285.2
   * - ``scan_clk`` (shift)
     - 461.2
     - 356.7
     - 298.1
   * - ``core_clk`` in the slice, from its clock pin
     - 139.9
     - 109.3
     - 93.2

Note that the register and reference trees do not meet the core registers
exactly. Their mean arrivals lie 7.1 and 6.1 ps after that of ``core_clk``
at SS and 14.7 and 14.1 ps before it at FF. The lock-up latches of the scan
chains absorb this in shift mode (see Scan), and sign-off times the paths
between ``core_clk`` and ``axil_clk`` with these arrivals.

On the extracted trunk the ECO stage read the six slice clock pins at SS
within 4.5 ps of each other and every register group between 7.9 ps before
and 4.3 ps after the slices' registers at FF, inside its 10 ps step, so it
changed no tap. The project's clock-arrival check, which times the final
extraction, read their late arrivals at SS between 309.4 and 314.0 ps, 4.5 ps
apart, within the 15 ps that the crossbar paths allow between slices.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum low time
     - Logic released on
   * - ``rst_core_n``
     - ``clk_core``
     - 16 cycles of ``clk_core``
     - the 4th edge after the port rises, the 5th in the slices
   * - ``rst_axil_n``
     - ``clk_axil``
     - 16 cycles of ``clk_axil``
     - the 4th edge after the port rises
   * - ``rst_ref_n``
     - ``clk_ref``
     - 16 cycles of ``clk_ref``
     - the 4th edge after the port rises

Each reset port is asserted asynchronously into a two-stage synchronizer
(``upr_reset_sync``, built of ``DFFASRHQNx1`` cells) and then passes two plain
flip-flops, so that both assertion and release reach the domain's logic on its
own clock. The core reset's last plain flip-flop has seven copies, one for
each slice with its arbiters and multiplexers and one for the register block,
the fence aggregate and the timeout tick. Every copy loads on the same edge,
so the release counts in the table hold in every region. The slices register
the core reset once more. Hold each reset low for at least its minimum time
with its clock running, because the count covers the synchronizer and the
plain stages. A reset port may fall and rise at any time (Interface
specification, section Clocks and resets), and the three resets need no order
among themselves.

The link layers must follow this order around a core reset:

1. Release every link layer from reset before ``rst_core_n`` rises.
2. A link layer returns no egress credit on ``lnk<k>_*_out_credit`` until it
   has seen the first ingress credit pulse on ``lnk<k>_*_in_credit`` of the
   same slice.

Credits returned while the core domain is in reset are lost, and the block
then holds fewer credits than the link layer believes. After the release each
slice returns its 128 ingress credits per channel, one a cycle. The
link-layer ``ready`` and credit outputs rise between the 5th and the 16th
``clk_core`` edge after ``rst_core_n`` rises. ``axil_awready`` and
``axil_arready`` rise only for an access that waits, between the 5th edge
after each of ``rst_axil_n`` and ``rst_core_n`` rises and the 16th edge after
both have risen (Interface specification, section Resets).

After a core reset no tag is allocated until six timeout ticks have passed
(Interface specification, section Completion timeout). The requests that need
a tag (reads, writes and fences) wait in the request queue meanwhile, in
order, so ``clk_ref`` must run, ``rst_ref_n`` must be high and ``CTO_DIVIDER``
must not be 0 before the first request is forwarded. A decode miss that
reaches decode ahead of them is answered during the quarantine.

In functional mode each reset port is timed as a wire of at most one period of
its own clock from the port to its synchronizer (at 1.10 GHz 909 ps,
1,818 ps and 10,000 ps, at 1.06 GHz 943 ps, 1,886 ps and 10,000 ps), with no
removal check, because the synchronizer's second stage
absorbs a release near the clock edge. In shift mode ``test_mode`` bypasses
the synchronizers, so the reset ports are timed like every other data port,
except that hold is not checked into the synchronizers' own asynchronous pins.

Register access
---------------

The register block sits at the west end and reaches the slices over a
core-domain configuration bus. The bus passes one register stage in the
spine, a little west of the strip's middle, which adds one core cycle to every
access of a slice register. Accesses to the top's own registers are not
delayed. The Interface specification gives no access latency, and the block
takes one access at a time, so the added cycle shows only as a later
response.

Port budgets
------------

Every budget counts from the mean clock arrival at the top's registers of the
port's clock, given in the table under Clocks. The constraints take that
reference from the sign-off's SDC procedure ``at_mean_arrival``, which names
the register clock pin whose arrival lies nearest the mean at every corner.
Before the clock tree is built it gives the ideal clock edge instead.

An input budget of 380 ps gives the path outside the block 380 ps from the
launching register's clock edge to the pin, for a register clocked at the
reference arrival, and a minimum of 0 lets the pin change at that edge. An
output budget of 380 ps leaves the outside 380 ps from the pin to the
capturing register, setup included, and a minimum of 0 asks for no hold
beyond the reference edge. Clock the chip's registers on these paths at the
top's mean arrival, because any difference counts against the budget. The
constraints among the views give the same budgets as plain delays from the
clock edge at the port, corner by corner (see Views).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Mode
     - Clock
     - Input min, max (ps)
     - Output min, max (ps)
   * - ``lnk<k>_*``
     - south, M5, beneath slice ``k``
     - func
     - ``core_clk``
     - 0, 380
     - 0, 380
   * - ``pb<k>_*``
     - north, M5, above slice ``k``
     - func
     - ``core_clk``
     -
     - 0, 425
   * - ``axil_*``
     - west, M4
     - func
     - ``axil_clk``
     - 0, 1,040
     - 0, 1,040
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - west, M4
     - func
     - ``core_clk``
     - 0, 380
     - 0, 380
   * - ``rst_core_n``, ``rst_axil_n``, ``rst_ref_n``
     - west, M4
     - func
     -
     - wire only, see Resets
     -
   * - every data port, resets included
     - as above
     - shift
     - ``scan_clk``
     - 0, 4,000
     - 0, 4,000
   * - ``clk_core``, ``clk_axil``, ``clk_ref``
     - west, M4
     -
     -
     -
     -

The link-layer ports stand straight south of their slice's pins and the
payload-handle ports straight north of them, so that their nets run straight
into the slices. Every input is taken to be driven by a ``BUFx2_ASAP7_75t_R``
and every port is loaded with 4 fF. Each data port has a ``BUFx2_ASAP7_75t_R``
buffer of its own inside the block. The ``[[timing.port]]`` entries of
``signoff/upr_top.limits.toml`` hold the same windows, and the sign-off checks
that the constraints keep to them.

Slice ports
~~~~~~~~~~~

You do not connect the slice's ports, but its views carry these budgets, and
the top's views are built and checked over them. They count from the mean
clock arrival at the slice's registers, and the crossbar ports split each
one-cycle loop between the slice and the top (Implementation plan, section
Budgets). A crossbar port keeps the same window inside the slice at both
grades, so its outside budget differs by the 34 ps between the periods. The
``[[timing.port]]`` entries of ``signoff/upr_slice.toml`` (1.06 GHz) and
``signoff/upr_slice_1100.toml`` (1.10 GHz) hold the same windows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input min, max (ps), 1.10 GHz
     - Output min, max (ps), 1.10 GHz
     - Input min, max (ps), 1.06 GHz
     - Output min, max (ps), 1.06 GHz
   * - ``lnk_*``
     - func
     - 0, 450
     - 0, 450
     - 0, 450
     - 0, 450
   * - ``xrq_req_*``, ``xcp_req_*``
     - func
     -
     - 0, 685
     -
     - 0, 719
   * - ``xrq_gnt``, ``xcp_gnt``, ``xcp_gnt_local``
     - func
     - 20, 717
     -
     - 20, 751
     -
   * - ``xrq_out_*``, ``xcp_out_*``
     - func
     -
     - 0, 711
     -
     - 0, 745
   * - ``xrq_in_*``, ``xcp_in_*``
     - func
     - 15, 704
     -
     - 15, 738
     -
   * - every other data port
     - func
     - 0, 500
     - 0, 500
     - 0, 500
     - 0, 500
   * - ``xrq_gnt``, ``xcp_gnt``, ``xcp_gnt_local``
     - shift
     - 20, 4,000
     -
     - 20, 4,000
     -
   * - ``xrq_in_*``, ``xcp_in_*``
     - shift
     - 15, 4,000
     -
     - 15, 4,000
     -
   * - every other data port
     - shift
     - 0, 4,000
     - 0, 4,000
     - 0, 4,000
     - 0, 4,000

The minimums of the crossbar inputs rest on their earliest change, measured in
the top at FF as the Implementation plan gives it (section Budgets). On the
release 1.6 layout a grant comes 55.7 ps after the slice's mean register
arrival at the earliest (``xcp_gnt`` of ``u_slice3``) and a header 16.3 ps
(``xcp_in_valid`` of ``u_slice1``). The slice pads hold for 20 and
15 ps, and the top's own hold check at the slice pins covers the rest. Shift mode takes the same minimums, because the
same trees clock the same registers in both modes.

These budgets are the slice's own targets. They do not split the crossbar
loops, the link-layer ports or the configuration bus into parts that each
level meets alone: the top's part of the request-grant loop takes about
541 ps at 909 ps against the 493 ps that the windows leave it, and it delivers
the configuration bus about 655 ps after the slice's mean arrival. These paths
close flat, because the top is timed over the routed slice's views and flat
timing checks both levels together at both grades (Implementation plan,
section Budgets). If you change the slice, run the top and flat timing again.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_axil`` and ``clk_ref`` as under Clocks
   * - shift
     - 1
     - 1
     - one 10 ns shift clock on all three clock ports

``test_mode`` bypasses the three reset synchronizers through multiplexers of
instantiated cells, so that the reset ports reach the logic directly. The
slice's own ``test_mode`` pin is not read, because the slice has no
synchronizer and takes the top's reset. ``scan_en`` selects the scan input of
every scan flip-flop and opens every clock gate (``ICGx1``, test enable on
``scan_en``). Both must be 0 in functional operation.

The top has four chains. Chain ``c`` enters at ``scan_in[c]``, passes chain
``c`` of ``u_slice0`` to ``u_slice5`` in port order, then the top's own
flip-flops of ``core_clk``, ``axil_clk`` and ``ref_clk`` in that order, and
leaves at ``scan_out[c]``. Inside a slice, chain ``c`` covers the ``c``-th of
four upright strips from the west, down the west half of the strip and back
up the east half. At the top, each domain's flip-flops are split into four
parts from east to west, one for each chain, with chain 0 in the east. The
flow stitches the chains by location after the first global placement
(``flow/scan_stitch.tcl``) and reports their lengths in
``build/<level>/reports/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - In each slice
     - Top's own
     - Shifts from ``scan_in`` to ``scan_out``
     - Lock-up latches
     - Data at ``scan_out``
   * - 0
     - 1,325
     - 378
     - 8,328
     - ``scan_lockup_0_axil_clk``
     - true
   * - 1
     - 1,325
     - 381
     - 8,331
     - ``scan_lockup_1_axil_clk``, ``scan_lockup_1_ref_clk``
     - inverted
   * - 2
     - 1,325
     - 380
     - 8,330
     - ``scan_lockup_2_axil_clk``, ``scan_lockup_2_ref_clk``
     - true
   * - 3
     - 1,326
     - 381
     - 8,337
     - ``scan_lockup_3_axil_clk``, ``scan_lockup_3_ref_clk``
     - inverted

Each scan flip-flop passes its inverted output (``QN``) to the next scan input,
so a chain with an odd number of flip-flops delivers its data inverted. The
polarities in the table follow from that rule and the lengths. ``check-scan``,
which shifts every chain through both levels in simulation, passed on the final
netlists of the release build. Every chain came out after exactly the shifts
and with the polarity in the table, and each top chain passed every slice's
``scan_out`` on the expected shift. Every flip-flop of the slice is scanned,
the 144 spare flip-flops included. At the top, 1,520 flip-flops are scanned,
268 of them spares, and eight synchronizer stages stay plain: the two ``DFFASRHQNx1`` stages of each reset synchronizer
and both stages of the reference toggle's synchronizer.

A lock-up latch (``DLLx1_ASAP7_75t_L``) stands wherever a top chain changes
clock domain, halfway between the flip-flops on either side. It is named after
the chain and the domain that the chain enters, and is clocked by the domain
that it leaves. It holds the data for half a shift period, so the three clock
pins may be skewed by up to half a shift period in shift mode. The reference
domain has only three scanned flip-flops (``u_ref_reset.hold_n_q``,
``u_ref_reset.release_n_q`` and ``u_cto_tick.toggle_q``), which leaves chain 0
without a reference part, so the layout has seven latches. Chains 1 to 3 end
on a reference-domain flip-flop and chain 0 on the register block.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power domains. The kit's
libraries set 0.63 V at SS (100 C), 0.70 V at TT (25 C) and 0.77 V at FF
(0 C). The grids are built in ``flow/5_power.tcl`` from the values in the
level settings.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Rails
     - Straps
   * - ``upr_top``
     - M9 straps, 2 um wide, every 18 um for each rail
     - M1, M2
     - M5, M6, M7 and M8 every 5.4 um, M9 every 18 um
   * - ``upr_slice``
     - M6 straps, 0.288 um wide, every 5.4 um for each rail
     - M1, M2
     - M5 every 2.7 um, M6 every 5.4 um, M5 every 1.08 um over the register
       files

Signals at the top use M2 to M7, and M8 and M9 carry power only. The top's M7
straps join the slices' M6 pins to the M8 and M9 mesh. The slices step on
108 um, so that a VDD and VSS pair of M7 straps straddles the middle of every
slice. The M9 straps repeat at a sixth of that step, so a VSS strap runs over
the middle of every slice and a VDD strap 9 um east of it.

You place a bump on every pad that the top draws. A pad is 12.8 um across and
14 um tall, made of five 1.6 um fingers of M9, 1.2 um apart and joined at both
ends, because the rules allow no M9 shape wider than 2 um. Its middle finger
is the rail's strap, and it leaves 1.6 um to the other rail's strap. Pads
stand on every M9 strap where a pad fits inside the core, 18 um apart across
the straps of a rail and 40 um apart along each strap, with the rows of the
two rails staggered by 20 um. The release build has 136 pads on VDD, in four
rows of 34, and 140 pads on VSS, in four rows of 35. The table gives the
centre of each pad, that is the middle of its middle finger.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres, y (um)
     - Pad centres, x (um)
   * - ``VDD``
     - 22.16, 62.16, 102.16, 142.16
     - 24.84 to 618.84, every 18 um
   * - ``VSS``
     - 42.16, 82.16, 122.16, 162.16
     - 15.84 to 627.84, every 18 um

The power-grid stage writes the bump list ``bumps.txt`` beside the top's
layout, with the net, layer and position of three feed points on every
finger. ``scripts/bump_sources.py --write`` copies them into the ``[power]``
sources of ``signoff/upr_top.toml``, and ``make check-bumps`` fails when the two
differ. The configuration holds 4,140 feed points, 2,040 on VDD and 2,100 on
VSS, and ``make check-bumps`` found them to match the bump list of the release
build.

Static IR drop may take 2% of the supply on each rail, shared between the
levels because their drops add. The drop from the chip's supply to the bumps
is outside this share.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Fed at
     - VDD, 1.06 GHz
     - VSS, 1.06 GHz
     - VDD, 1.10 GHz
     - VSS, 1.10 GHz
   * - ``upr_slice``
     - 0.5%
     - its M6 pins
     - 0.35%
     - 0.37%
     - 0.36%
     - 0.38%
   * - ``upr_top``
     - 1.5%
     - the bump feed points, with each slice drawing its current at the
       middle of its pins
     - 1.27%
     - 1.09%
     - 1.32%
     - 1.14%

Each grade's sign-off takes the power of the testbench's workload at its own
period, with each register file at 2.0 mW at 1.06 GHz and 2.1 mW at 1.10 GHz.
At 1.10 GHz the top's drop is worst on VDD at ``u_slice1`` (9.3 mV) and on VSS
at ``u_slice0`` (8.0 mV), both within its share. Added to the slice's, the drop
is 1.68% on VDD and 1.52% on VSS, inside the 2% of the whole. The sign-off
estimated 382.8 mW for the top at TT at 1.10 GHz, of which 367.0 mW is the six
slices at 61.17 mW each, and 368.3 mW at 1.06 GHz with the slices at 58.85 mW.

Views
-----

``make views`` writes the hand-off views of each level into
``build/views/<level>/``, and ``make check-views`` reads them back in fresh
timing sessions. ``<mode>`` is ``func`` or ``shift`` and ``<corner>`` is ``ss``,
``tt`` or ``ff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``<level>.gds``
     - copy of the final GDS, the top's with the slices' layout inside
   * - Abstract
     - ``<level>.lef``
     - outline, pins and obstructions, supply pins as under Power
   * - Timing
     - ``<level>_<mode>_<corner>.lib``
     - one timing model for each mode and corner
   * - Netlist
     - ``<level>.v``
     - without the cells that have no signal pin (fill, tap and decap cells)
   * - Netlist with physical cells
     - ``<level>_physical.v``
     - every cell of the layout
   * - Parasitics
     - ``<level>_<corner>.spef``
     - copy of the final extraction
   * - Constraints, 1.06 GHz
     - ``<level>_<mode>_<corner>.sdc``
     - the mode's constraints as timed at that corner, with every port budget
       resolved to a plain delay
   * - Constraints, 1.10 GHz
     - ``<level>_1100_<mode>_<corner>.sdc``
     - the same for the 1.10 GHz grade
   * - Manifest
     - ``MANIFEST.tsv``
     - size, SHA-256 and making step of every file, the commit, whether the
       tree differed from it, and the digest of the final database

The chip reads the router by ``upr_top.lef`` and the ``upr_top`` timing
models, those of ``func`` for functional timing and those of ``shift`` for
scan. The models are the same at both grades, because their arcs do not
depend on the period; the constraints views differ by grade. Each model is written in a session with its own corner's libraries
alone, so that it does not take another corner's clock-to-output. It leaves
out the outside driving cell, which would otherwise count into every arc, and
holds ``scan_en`` at its mode's value. The top's models are written over the
slices' models of the same mode and corner.

The resolved constraints need no sign-off procedure to be read. Each port
budget becomes a delay from the ideal clock edge at the port. The reference
pin's clock arrival at that corner, late for ``-max`` and early for ``-min``,
is added to an input budget and subtracted from an output budget.

The views in ``build/views`` were written by ``make views`` on the clean
build of release 1.6. Their manifests name commit ``b75fec7`` and that
build's final databases, whose layouts equal the development build's. The
manifests also record one changed tracked file in the tree,
``runs/eco_base.sha256``, which ``make eco-base-record`` rewrote from the same
build. The slice's shift-mode constraints among them
give the crossbar inputs their current minimums of 20 and 15 ps.

The read-back (``make check-views``) passed all 42 sessions on these views.
The table gives the top's worst hold slack in ps as each session read it,
beside the figures of the release build's sign-off.

.. list-table::
   :header-rows: 1

   * - Timed with
     - Mode
     - SS
     - TT
     - FF
   * - sign-off, full database
     - func
     - +31.2
     - +18.8
     - +11.2
   * - written constraints, full database
     - func
     - +31.3
     - +20.1
     - +11.9
   * - timing model
     - func
     - +41.6
     - +26.0
     - +12.3
   * - sign-off, full database
     - shift
     - +31.2
     - +18.8
     - +11.2
   * - written constraints, full database
     - shift
     - +23.3
     - +17.4
     - +10.3
   * - timing model
     - shift
     - -8.3
     - -5.3
     - -2.8

Hold does not depend on the period, and the 1.10 GHz constraints views read
the same hold as those of 1.06 GHz.

The written constraints are timed on the flow's own extraction, which the
views deliver, and sign-off extracts afresh. The two differ on the long wires
of the clock trunk, which the sign-off's extraction joins into one resistor
with half of the capacitance at the driver (Implementation plan, section
Budgets). The core clock then reaches the reference registers of the port
budgets about 20 ps later in sign-off, and shift-mode hold at the inputs,
which counts from those registers, reads that much better there. The flow
repairs it on its own extraction to 10 ps, so the written constraints read
shift hold at +10.3 ps at FF. Use the delivered parasitics with the written
constraints, and expect the inputs' shift hold about 20 ps lower than with
parasitics extracted like the sign-off's.

The layout tool's timing model leaves out path exceptions given with
``-through`` or ``-to``. The shift constraints exclude hold from the reset
ports into the synchronizers' asynchronous pins with ``-to``, so the top's
shift models read hold of -8.3, -5.3 and -2.8 ps at the reset
synchronizers, where the full database reads positive. Use the top's shift
models only with that in mind. The functional models carry no such exception
at the ports.

Technology set-up
-----------------

``make tech`` runs ``tech/setup_tech.py``, which reads the kit's Liberty and LEF
files in LVT, RVT and SLVT and writes its lists into ``build/tech/``. LVT comes
first, so every scanned flip-flop and every scan twin is LVT. Synthesis reads the
lists through the synthesis script in ``tools/`` (see Team tools). The counts
below are those of the release build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read by
   * - ``lefs.txt``
     - the kit's technology LEF, its cell LEFs and the register file's LEF
     - every layout stage (``flow/settings/kit.tcl``), the GDS merge
       (``flow/flow.mk``), synthesis
   * - ``libs_ss.txt``, ``libs_tt.txt``, ``libs_ff.txt``
     - the kit's Liberty files of each corner and the register file's
       Liberty, which is the same typical file in all three
     - ``libs_ss.txt`` every stage and synthesis, ``libs_ff.txt`` the
       two-corner stages (``flow/corners.tcl``), each its own corner's timing
       view (``flow/views.tcl``)
   * - ``dont_use.txt``
     - 260 cells barred everywhere
     - every layout stage (``flow/common.tcl``)
   * - ``synth_dont_use.txt``
     - the same and 47 more, barred in synthesis alone
     - synthesis
   * - ``dont_use_reasons.tsv``
     - cell, scope and reason for each of the 307 cells
     - nothing, it is there to be read
   * - ``scan_twins.txt``
     - 6 pairs of plain and scan flip-flop (``DFFHQNx1`` to ``x3`` to
       ``SDFHx1`` to ``x3``, and the same for ``DFFLQN``), all LVT
     - the scan stage (``flow/scan_cells.tcl``)
   * - ``clock_cells.txt``
     - 16 LVT cells: the clock inverters left free, and the buffers whose
       rise and fall delays at 10 fF differ by at most 5 ps and whose maximum
       load is at least 184 fF
     - nothing, since the level settings name the tree's buffers
   * - ``hold_cells.txt``
     - ``HB1xp67`` to ``HB4xp67`` in RVT
     - every layout stage (``flow/settings/kit.tcl``), which leaves them to
       hold repair alone at the top and bars them in the slice
   * - ``vts.txt``
     - the three flavors and their name tags
     - nothing
   * - ``layer_rc.tcl``
     - resistance and capacitance of M1 to M9 from the kit's extraction rules,
       at half the neighbouring tracks in use, and via resistance
     - synthesis
   * - ``<level>/layer_rc.tcl``
     - the same, with the level's fitted values where it has them
     - every layout stage (``flow/common.tcl``, ``flow/corners.tcl``)
   * - ``<level>/set_layers.tcl``
     - routing layers, signals on M2 to M6 and clocks on M4 to M6 in the
       slice, signals on M2 to M7 and clocks on M4 to M7 at the top
     - every layout stage (``flow/common.tcl``)
   * - ``<level>/make_tracks.tcl``
     - the kit's tracks, M1 to M6 in the slice and M1 to M9 at the top
     - the floorplan stage (``flow/1_floorplan.tcl``)
   * - ``<level>/wire_rc.tcl``
     - wire estimates over the level's signal layers, clocks on M5
     - synthesis and the layer fit (``scripts/fit.mk``), while the layout
       stages set their clock estimate from the settings

The kit and level settings in ``flow/settings/`` name the cells that the flow
adds itself: the tap cell, the lock-up latch, the port buffers, the clock
buffers of each level and the ``BUFx2`` cells with which the ECO stage mends
the last hold misses. Slew and setup repair never take the RVT delay cells,
which serve hold repair alone. The slice pads hold with LVT and SLVT buffers
only, because its crossbar inputs need their hold at FF and their setup at
SS.

.. list-table::
   :header-rows: 1

   * - Dont-use reason
     - Scope
     - Cells
   * - Matched by the kit flow's own dont-use patterns (``*xp*``, ``*x1p*``),
       which bar the fractional drive strengths, except hold buffers, scan
       flip-flops and clock gates
     - all
     - 177
   * - RVT or SLVT flip-flop, because scanned flip-flops come from LVT only
     - all
     - 28
   * - A cell of the same function and flavor that is no larger drives at
       least 1.25 times as strongly (``XOR2x1``, ``XNOR2x1`` and several
       ``CKINVDC`` cells)
     - all
     - 19
   * - Every signal pin drawn on M2, which blocks the first horizontal routing
       layer (the ``ICG*DC`` clock gates)
     - all
     - 15
   * - LVT or SLVT hold buffer, because hold repair takes the RVT ones, which
       give the most delay per area
     - all
     - 8
   * - At its maximum capacitance the output slew exceeds five times the
       library's limit (``AND5x1``, ``AND5x2``, ``FAx1`` in RVT)
     - all
     - 7
   * - Flip-flop without a scan twin of the same pins (``DFFHQx4``,
       ``DFFLQx4``)
     - all
     - 6
   * - Latch, kept for the lock-up latches
     - synthesis
     - 18
   * - Clock-tree inverter
     - synthesis
     - 17
   * - Scan flip-flop, swapped in after the floorplan
     - synthesis
     - 8
   * - Hold buffer
     - synthesis
     - 4

Both levels have fitted layer values (``tech/layer_rc_fitted_upr_slice.csv``
and ``tech/layer_rc_fitted_upr_top.csv``, each written with its generator by
``make fit-layer-rc FIT_LEVEL=<level>``). They replace the derived values of
M2 to M6 in the slice and of M2 to M7 at the top, and ``make tech`` writes them
into each level's ``layer_rc.tcl``. The Implementation plan gives the values
and how they were fitted (section Layer values).

The router's hooks keep long nets on the layers that global route gave them.
Before detailed routing, every signal net with 50 um or more of guides is held
to the span of layers of its guides. At the top, nets whose pins lie 100 um or
more apart along the spine are put on M6 and M7 before the first global route,
and those from 50 um on M4 and M5 (``long_net_layers`` in the top's settings).

Sign-off results
----------------

The table gives the figures that the sign-off command reported for each
configuration in the release 1.6 build (run so09, record runs). The top is
timed with the slices' Liberty views, not flat. Slacks are worst slacks in ps,
given for SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``upr_slice``
     - ``upr_slice_1100``
     - ``upr_top``
     - ``upr_top_1100``
   * - Verdict, record run
     - pass, 28 checks
     - pass, 28 checks
     - pass, 29 checks
     - pass, 29 checks
   * - Verdict, release run (so10)
     - pass, 29 checks
     - pass, 29 checks
     - pass, 30 checks
     - pass, 30 checks
   * - Setup, func
     - +33.7, +80.9, +101.9
     - +33.7, +80.9, +101.9
     - +67.0, +197.6, +255.8
     - +33.0, +180.6, +238.8
   * - Hold, func
     - +17.2, +12.9, +8.9
     - +17.2, +12.9, +8.9
     - +31.2, +18.8, +11.2
     - +31.2, +18.8, +11.2
   * - Setup, shift
     - +5,679.6, +5,769.3, +5,816.2
     - the same
     - +4,621.6, +4,726.1, +4,784.3
     - the same
   * - Hold, shift
     - +17.2, +12.9, +8.9
     - the same
     - +31.2, +18.8, +11.2
     - the same
   * - IR drop, VDD and VSS
     - 0.35%, 0.37%
     - 0.36%, 0.38%
     - 1.27%, 1.09%
     - 1.32%, 1.14%
   * - Power at TT, testbench workload
     - 58.9 mW
     - 61.2 mW
     - 368.3 mW
     - 382.8 mW
   * - Placed standard cells, spares included
     - 30,256
     - 30,256
     - 29,038
     - 29,038
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The checks that do not apply are frozen inputs, antenna rules (the kit has
none), rebuilt views and listed faults, and in the slice also the levels
below, since it holds no hardened block. The final stage drops the layout's
placement regions, so the sign-off's placement legality check runs on the top
and reads clean. The other placement items pass at both levels (every cell
placed, inside the die, taps within 30 um).

Hold is repaired on the extracted layout to 5 ps in the slice and to 10 ps at
the top (Implementation plan, section Budgets), which the FF hold of +8.9 and
+11.2 ps reflects in both modes. Both levels met every setup margin of the
flow's stages at 909 ps, after placement, after the tree, at global route and
extracted: the slice with +66.1, +42.3, +32.9 and +33.6 ps and the top with
+119.7, +48.7, +23.9 and +16.9 ps, against 60, 40, 20 and 0 ps (Stage margins
of the release build).

The sign-off's DRC deck ran on a sample of windows, 36 of 110 in the slice
and 234 of 1,170 at the top. At both grades the slice's mutation check caught
28 of 30 mutants and 20 of 20 of the control draw, and the top's 29 of 30 and
19 of 20. The surviving mutants are listed in the Verification document
(section Mutant survivors). The top's check did not try its survivors for
equivalence: the sign-off's proof step had not finished after 15 minutes,
and a second step was stopped or timed out as well.

``make signoff`` runs the project's checks once every level has signed off,
all of them at 1.10 GHz (``make -k checks``) and those that read the
functional constraints again at 1.06 GHz (``make -k checks-grade
CHECK_GRADE=1060``). On the release 1.6 build it passed every check except the
correlation of global route with extraction at both grades, and so ended with
an error, as it must while that target is missed. The table gives every
check's result.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``check-selftest``
     - pass
     - each check failed on its own bad input, as it must
   * - ``check-scan``
     - pass
     - slice chains of 1,325, 1,325, 1,325 and 1,326 flip-flops, top chains
       of 8,328, 8,331, 8,330 and 8,337 shifts, spare flip-flops included
   * - ``check-xprop``
     - pass
     - 16 control outputs of the slice and 55 of the top known in each of
       400 cycles after reset, in the RTL and the final netlists
   * - ``check-targets``
     - pass
     - SLVT share without the spare cells of 3.7% in the slice, 32.0% in the
       top's own cells and 7.5% with six slices, against 35% (3.6% and 29.6%
       with them), a starting slice utilization of 51.5% against 52%, and
       channels of 8.64 um between the slices
   * - ``check-bumps``
     - pass
     - 4,140 feed points match the bump list
   * - ``check-clock-arrival``, both grades
     - pass
     - slice clock pins 4.5 ps apart at SS, against 15 ps
   * - ``check-clock-slew``, both grades
     - pass
     - every clock pin at SS, TT and FF in both modes within 120 ps, worst
       55.5 ps in the slice (the root buffer of its tree) and 96.8 ps at the
       top (the trunk's west branch driver), both at SS
   * - ``check-rule-spacing``
     - pass
     - 52 nets of the clock rule, every M6 and M7 wire at least 64 nm from
       the next
   * - ``check-eco-roots``
     - pass
     - ``clk_axil``'s root made 37.3 ps late on the routed top, 0.3 ps early
       after the ECO's rebalancing, every group and root within 10 ps and the
       slice pins within 15 ps
   * - ``check-flat-timing``, both grades
     - pass
     - both modes at SS and FF, in the table below
   * - ``check-correlation``, 1.10 GHz
     - fail
     - slice: 11 of the 500 worst paths more than 5% apart, WNS 0.8 ps apart;
       top: 58 of 500, WNS 20.7 ps apart (limits 0 paths and 15 ps)
   * - ``check-correlation``, 1.06 GHz
     - fail
     - slice: 13 of 500, WNS 1.4 ps apart; top: 55 of 500, WNS 12.7 ps apart

The flat timing check times the top's final netlist with six copies of the
slice's, with the final extraction of both levels and propagated clocks, at SS
and FF. Its worst slacks in ps are these.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, 1.06 GHz
     - Setup WNS, 1.10 GHz
     - Hold WNS, both grades
   * - func
     - SS
     - +51.0
     - +16.9
     - +27.8
   * - func
     - FF
     - +256.5
     - +239.5
     - +9.3
   * - shift
     - SS
     - +4,616.4
     - +4,616.4
     - +23.3
   * - shift
     - FF
     - +4,785.0
     - +4,785.0
     - +9.3

Flat timing counts the port budgets from the same reference registers as
sign-off and reads the top's worst paths on the flow's extraction. The worst
hold in both modes at FF (+9.3 ps) lies inside a slice, from the decode
output to the request source's wait register of ``u_slice0``. The worst setup
at SS is the fence drain, from ``u_fence.decrement_q[5]`` to the retire
register of ``u_slice0`` at the west end (+16.9 ps at 1.10 GHz, +51.0 ps at
1.06 GHz).

Metal ECOs
----------

From release 1.5 on, both levels carry spare cells for fixes in metal and vias
alone (Implementation plan, section Spare cells and metal ECOs). Each slice
has 72 groups and the top 134, each of 12 gates (``NAND2x1``, ``NOR2x1``,
``INVx1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x2``, ``XNOR2x2``,
``BUFx2``), 2 scan flip-flops and 2 tie cells, all LVT. Their instances are
named ``g_spare[N].spare.<cell>`` (``g_spare_axil[N]`` for the six groups of
the top on ``clk_axil``), and ``spare_groups.txt`` in each level's reports gives
every group's place and purpose. The spares are in every view: they count in
the timing models' clock pins, the power and the LEF's obstructions, and the
scan chains pass through their flip-flops.

``ID`` bits 3:0 read the top's metal revision, 0 on release 1.6. Every metal
ECO raises it by one, including an ECO of the slice alone, by moving the net
of a bit from its ``TIELOx1`` to the ``TIEHIx1`` beside it
(``u_reg_master.u_metal_revision.g_bit[N].tie_low`` and ``tie_high``), so
software can tell each metal version apart.

A metal ECO:

1. Rebuilds the release's routed databases from its commit and checks them
   with ``make eco-base-check`` against the release record's hashes.
2. Writes a patch file (``flow/patches/``) for each level that changes and
   the top's revision, and runs ``make metal-eco ECO_LEVEL=<level>
   ECO_PATCH=<file>``, which connects the spares, routes the changed nets and
   writes the final views in ``build/<level>/metal_eco/``.
3. Synthesizes the fix's RTL apart from the base (``make metal-eco-synth``)
   and signs off the changed level with its ``*_metal_eco`` configuration,
   which adds the sign-off's ``frozen`` check with the base's routed DEF as its
   start and base layers, pins and outline kept, and proves the changed
   netlist equal to the fix's RTL.

A metal ECO changes V1 to V5 and M2 to M6 in the slice and V1 to V6 and M2 to
M7 at the top, on the nets of the fix alone, and M1 only where a new V1 via
lands on a cell's pin. The cells, fill, rails, the power grid and every layer
below V1 stay as released, so a slice ECO keeps
the slice's LEF and the top's floorplan, and the masks below V1 are reused.
A spare flip-flop fed straight from a register behind a clock gate needs the
group's ``BUFx2`` in its data path for hold at FF.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Effect on integration
   * - The correlation of global route and extraction (``check-correlation``)
       misses at both levels and grades: 11 and 58 of the 500 worst paths
       more than 5% apart at 1.10 GHz, and the top's WNS 20.7 ps apart there,
       over the 15 ps bound; 13 and 55 at 1.06 GHz, WNS within 15 ps.
     - The flow's estimates before extraction read the top's long data nets
       5% to 12% off in either direction (Implementation plan, section Layer
       values). On the unrepaired layout the global-route estimate read the
       traversal 171 ps worse than extraction did, and the extracted layout
       still needs the repeaters of that stage's repair (run record r19).
   * - The slice's port budgets are its own targets, not a split that each
       level meets alone (design review, G1 and G2).
     - The crossbar loops, the link-layer ports and the configuration bus
       close flat. If you change the slice, time the top over its new views
       and run flat timing at both grades.
   * - The sign-off's extraction joins long trunk wires into one resistor,
       and reads the core clock about 20 ps later at the reference registers
       of the port budgets than the flow's extraction.
     - Shift-mode hold at the inputs reads about 20 ps lower with the
       delivered parasitics than in sign-off, and is repaired to 10 ps on
       them (see Views).
   * - The top's timing models leave out exceptions given with ``-through``
       or ``-to``.
     - The shift models report hold misses at the reset synchronizers that
       the full database does not have (see Views).
   * - The register file ``fakeregfile_128x64`` has a typical Liberty view
       only, and the constraints derate its delays by 10% instead of 5%.
     - Every timing figure on a path through one of the 36 register files is
       an estimate.
   * - The kit has no layout of the register file.
     - The GDS holds the 36 register files as empty cells.
   * - Each register file counts 2 mW at 1.06 GHz and 2.1 mW at 1.10 GHz in the power analysis.
     - The power and IR drop figures are estimates.
   * - The constraints have a functional mode with ``test_mode`` low and a
       shift mode with ``scan_en`` high, and no capture mode.
     - Capture with ``test_mode`` high and ``scan_en`` low is untimed, so the
       test patterns need a timing check of their own.
   * - The kit has one set of extraction rules.
     - The three SPEF files hold the same extraction, and the corners differ
       in their libraries alone.
