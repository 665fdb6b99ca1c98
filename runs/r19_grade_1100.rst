r19: the 1.10 GHz grade on one layout
=====================================

Release 1.4 signs off one layout at two speed grades, a core clock of 943 ps
(1.06 GHz) and of 909 ps (1.10 GHz). The layout is built at 909 ps: synthesis
and every stage read the 1.10 GHz constraints, and the stage margins (60, 40,
20 and 0 ps) count against 909 ps. The RTL, floorplans, pin and macro
placement and the flow's scripts are those of release 1.3.

Release 1.3 at 909 ps
---------------------

Timed again with its own extraction, the release 1.3 layout kept these setup
slacks at 943 ps. At 909 ps every one loses 34 ps, so with the release 1.3
split the top's loop and traversal would keep about 29 and 23 ps on the
extracted layout and less than 0 ps at global route, and the slice's own
completion tag about -2 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Worst path at 943 ps
     - Slack (ps)
   * - slice
     - registers to registers
     - ``tags.age[35][1]`` to ``own_completion.own_tag[12]``
     - 32.4
   * - slice
     - request outputs
     - ``request_source.pin_select`` to ``xrq_req_dest[3]``
     - 34.4
   * - slice
     - header inputs
     - ``xcp_in_hdr[21]`` to ``completion_egress.input_hdr[21]``
     - 32.7
   * - top
     - request-grant loop
     - ``u_slice0/xrq_req_valid`` to ``u_slice4/xrq_gnt``
     - 62.9
   * - top
     - traversal
     - ``u_slice5/xrq_out_hdr[85]`` to ``u_slice0/xrq_in_hdr[85]``
     - 57.0
   * - top
     - configuration bus
     - ``cfg_wdata[12]`` to ``u_slice0/cfg_wdata[12]``
     - 58.7

The top's figures are timed over the slice's views, so they hold the slice's
unused window as well (design review, G1). The first build at 909 ps kept the
release 1.3 windows and let the flow repair both levels against the new
period.

Run g1: release 1.3 windows
---------------------------

Every stage margin of the top was met (74.3, 45.3, 25.7 and 40.7 ps) and
every one of the slice's except the tree's::

   stage margin: 9_cts WNS 36.6 ps against 40 ps, missed

   clock network delay (propagated)   196.4  completion_source_slots.pin_select$_DFF_P_/CLK
   completion_source_slots.pin_select$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   70.4   266.8
   ... xcp_req_dest[0] (out)                                                     325.7
   clock network delay (propagated)   161.0  (reference register)
   output external delay             -691.0
   slack (MET)                          36.6

``pin_select`` of each source selects the slot that drives the request pins.
It launches the request outputs and also captures the grants, whose paths into
it kept 56.6 ps. The tree clocked it 35 ps after the reference register, as it
clocks every leaf at the north edge 20 to 25 ps after the mean, so the late
clock moved slack from the request window to the grant window. The slice's
other paths, its registers among themselves included, kept 49 ps or more after
the tree.

Six picoseconds moved from the grant window to the request window (224 ps for
a request, 192 ps for a grant, plan section Budgets). The top's share of the
loop stays 493 ps.

Run g2: the release 1.4 windows
-------------------------------

Run g2 is the flow of the release commit. It met every stage at both levels.
The release build repeated it to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Placement
     - Tree
     - Global route
     - Extracted
   * - g1
     - slice
     - 81.2
     - 36.6
     - 34.6
     - 35.9
   * - g1
     - top
     - 74.3
     - 45.3
     - 25.7
     - 40.7
   * - g2
     - slice
     - 71.9
     - 47.8
     - 35.9
     - 40.4
   * - g2
     - top
     - 84.9
     - 46.8
     - 27.0
     - 39.0

Path classes
------------

``make class-paths`` loads each stage's database with the estimate that the
flow timed it by and takes the worst path of each class at SS. Its figures lie
within 2 ps of the flow's own. On run g2 (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Placement
     - Tree
     - Global route
     - Extracted
   * - slice
     - grants into the sources and own completion
     - 71.9
     - 48.1
     - 38.0
     - 40.4
   * - slice
     - request valid and destination
     - 79.3
     - 53.5
     - 50.0
     - 51.1
   * - slice
     - crossbar inputs into the egress headers
     - 75.9
     - 51.6
     - 40.2
     - 45.1
   * - slice
     - crossbar outputs
     - 77.6
     - 55.2
     - 46.0
     - 44.2
   * - slice
     - own completion's tag
     - 106.5
     - 79.2
     - 40.1
     - 41.0
   * - slice
     - timeout candidate search
     - 97.9
     - 101.8
     - 41.6
     - 44.8
   * - slice
     - tag find-first
     - 104.8
     - 99.2
     - 66.3
     - 73.0
   * - slice
     - HDM compare
     - 87.6
     - 96.1
     - 54.6
     - 56.7
   * - slice
     - interleave selection
     - 121.6
     - 105.6
     - 78.1
     - 81.6
   * - slice
     - worst of all
     - 71.9
     - 48.1
     - 35.1
     - 40.4
   * - top
     - register read data (``u_reg_master.rdata_q``)
     - 158.1
     - 114.4
     - 52.9
     - 51.8
   * - top
     - request-grant loop
     - 131.3
     - 49.6
     - 27.0
     - 54.2
   * - top
     - traversal
     - 84.9
     - 57.6
     - 38.4
     - 60.4
   * - top
     - configuration bus to slice 0
     - 225.7
     - 169.5
     - 67.1
     - 77.8
   * - top
     - payload handles
     - 137.6
     - 89.0
     - 120.7
     - 117.0
   * - top
     - worst of all
     - 84.9
     - 46.8
     - 27.0
     - 39.0

The slice's worst path at global route runs from the completion header into
the retire index of the tag table (35.1 ps), and the top's worst after the
tree is the timeout tick's own counter (46.8 ps), whose launching register the
tree clocked 75 ps after the capturing one. Both were above their stages'
margins and were left alone. The top's loop at global route (27.0 ps) is
its narrowest class at any stage.

The repair at 909 ps did more than the 34 ps suggest. The top's register read
data, at +18.2 ps on release 1.3 at 943 ps, came out at +51.8 ps at 909 ps,
and the top's extracted margin rose from 18.2 to 39.0 ps.

Threshold mix and repeaters
---------------------------

The top's ECO swaps SLVT cells with at least 30 ps of setup slack on the
extracted layout to their LVT twins, down to 32% of the top's own cells. In run
g2 it took the top from 9,599 SLVT cells of 26,249 (36.6%) to 8,399 (32.0%).
The slice has no such step, and 1,533 of its 28,553 cells (5.4%) are SLVT.

By ``scripts/cell_census.py`` the top holds 7,409 repeaters and repair
buffers after placement and after the tree, and 10,832 after global route,
which the later stages keep (release 1.3: 11,691). To see how many of the
3,423 repeaters of global route the extracted layout needs, run g3 took run
g2's tree database through global route without its setup repair (slew and
hold repair kept) and through detailed route, and extracted it.

.. list-table::
   :header-rows: 1

   * - Run
     - Repeaters
     - Global route estimate
     - Extracted, before the ECO
   * - g2, setup repair at global route
     - 10,832
     - +27.0 ps
     - +35.0 ps
   * - g3, none
     - 7,409
     - -184.9 ps
     - -13.6 ps

The extracted layout needs the repair, so the flow keeps it. The estimate
prices the unrepaired long crossbar nets far worse than extraction does
(-184.9 against -13.6 ps, on the traversal), which is the correlation that
stays open (``signoff/pending``). The router's power recovery with buffer
removal alone took out no buffer on the extracted top (setup margin 30 ps).

Review
------

The grade's budgets were recomputed on run g2 (design review, G1 to G10). The
crossbar windows and the slice's fixed outside budgets do not split the loops
into parts that each level meets alone: with the slice's port slack spent on
its port buffers, the flat loop from ``u_slice0`` to ``u_slice4`` falls from
65.0 to -48.1 ps and the configuration bus to ``u_slice0`` misses by 153 ps.
These paths close flat, which flat timing checks at both grades.

Not done
--------

The clock of the loop's registers is still the tree's: ``pin_select`` lands
where the tree puts it, and the windows count in the north edge's lateness.
No RTL changed, so no equivalence run was needed.
