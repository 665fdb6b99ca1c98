Correlation of global route and extraction
==========================================

These tables hold the 500 worst setup paths at SS of each level, timed once
with the global-route estimate and once with the extracted parasitics of the
same netlist, as ``make check-correlation`` compares them. Every path table
was written by ``scripts/correlation.py --table`` from the check's own path
reports, and every residual table by ``scripts/fit_layer_rc.py nets
--residuals``. The first line of each file names its inputs.

Runs
----

All runs started from commit ``af7aa1f`` with the uncommitted edits that the
working tree held at the time, which included this change and flow edits that
were later committed as ``7a7e8b2`` to ``ccba343``. The top netlist was the
same in every run (sha1 ``ab7d16e6``, with the registered configuration bus).
The slice netlist was sha1 ``1f63339c`` up to cr3 and ``5a2ee2da`` in cr4.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Layer values in the flow
   * - cr1
     - whole flow, detailed router free
     - the set-up of ``af7aa1f``: slice derived, top capacitance of the earlier path fit
   * - cr2
     - cr1 up to global route, then long nets held to the layers of their guides
     - as cr1
   * - cr3
     - whole flow, long nets held at detailed route
     - a first fit made on cr2
   * - cr4
     - whole flow, long nets held at detailed route
     - the tables now in ``tech/``, fitted on cr3
   * - cr5
     - top only: cr4 up to the clock tree, then long nets held to one layer pair from global route on
     - as cr4

Results
-------

"Over 5%" counts the paths whose global-route delay is more than 5% from the
extracted one. WNS is in ps, after global route against extracted. The rows
marked "set-up" time the run's layout with the values of ``af7aa1f``, and the
rows marked "fitted" with the tables now in ``tech/``, so that each pair
shows the fit alone on one netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Values
     - Over 5%
     - Largest
     - Mean error
     - Mean bias
     - WNS
     - File
   * - slice
     - cr1
     - set-up
     - 0
     - 4.5%
     - 1.24%
     - -1.16%
     - -0.2 / -3.3
     - ``upr_slice_base.tsv``
   * - slice
     - cr2
     - set-up
     - 0
     - 4.9%
     - 1.24%
     - -1.18%
     - +1.5 / +4.3
     - ``upr_slice_held.tsv``
   * - slice
     - cr3
     - set-up
     - 0
     - 4.1%
     - 0.89%
     - -0.77%
     - +5.7 / +5.1
     - ``upr_slice_before_fit.tsv``
   * - slice
     - cr3
     - first fit, as run
     - 1
     - 5.5%
     - 0.59%
     - +0.25%
     - +5.4 / +5.1
     - ``upr_slice_first_fit.tsv``
   * - slice
     - cr3
     - fitted
     - 0
     - 3.6%
     - 0.53%
     - -0.03%
     - +4.5 / +5.1
     - ``upr_slice_after_fit.tsv``
   * - slice
     - cr4
     - set-up
     - 11
     - 7.5%
     - 1.15%
     - -0.46%
     - +6.6 / +11.5
     - ``upr_slice_confirm_before_fit.tsv``
   * - slice
     - cr4
     - fitted
     - 12
     - 7.9%
     - 0.80%
     - +0.25%
     - +6.5 / +11.5
     - ``upr_slice_confirm_after_fit.tsv``
   * - top
     - cr1
     - set-up
     - 222
     - 19.0%
     - 4.88%
     - -4.82%
     - +45.2 / +0.2
     - ``upr_top_base.tsv``
   * - top
     - cr2
     - set-up
     - 196
     - 18.0%
     - 4.37%
     - -4.29%
     - +47.8 / +7.2
     - ``upr_top_held.tsv``
   * - top
     - cr3
     - set-up
     - 167
     - 21.1%
     - 3.72%
     - -3.51%
     - +96.1 / +93.1
     - ``upr_top_before_fit.tsv``
   * - top
     - cr3
     - first fit, as run
     - 18
     - 25.6%
     - 2.33%
     - +0.69%
     - +77.2 / +93.1
     - ``upr_top_first_fit.tsv``
   * - top
     - cr3
     - fitted
     - 18
     - 22.8%
     - 2.52%
     - +1.01%
     - +80.7 / +93.1
     - ``upr_top_after_fit.tsv``
   * - top
     - cr4
     - set-up
     - 107
     - 16.8%
     - 3.22%
     - -3.08%
     - +115.2 / +126.6
     - ``upr_top_confirm_before_fit.tsv``
   * - top
     - cr4
     - fitted
     - 41
     - 15.0%
     - 1.97%
     - +0.91%
     - +100.5 / +126.6
     - ``upr_top_confirm_after_fit.tsv``
   * - top
     - cr5
     - fitted
     - 21
     - 10.0%
     - 1.69%
     - -0.47%
     - +96.1 / +89.8
     - ``upr_top_pairs.tsv``

The cr3 "fitted" rows are in-sample, because the tables were fitted on cr3.
cr4 is the test on a new layout, and there neither level passes. The slice
misses on short input paths (``xcp_in_hdr`` and ``xrq_gnt`` to their first
registers, 60 to 85 ps), with either set of values. The top misses on the
configuration bus, the core reset copies and a few crossbar paths, and its WNS
is 26.1 ps apart with the fitted values against 11.3 ps with the set-up values.

Cause of the top's WNS gap
--------------------------

The WNS gap comes from the clock, not the data. In the check's path reports of
cr4, the launching clock pin of each slice arrives 49 to 60 ps later with the
global-route estimate than extracted, and the top's own registers 20 ps later.
With the set-up values the slices are 19 to 27 ps late and the top's registers
on time. The worst path after global route is then a crossbar request from
slice 0 to the grant of slice 5, whose data delay is only 4.7% apart. The clock
nets of cr3 have 0.90 of the capacitance that the fitted values give their
global routes, against 0.995 for the signal nets, so per-layer values that
serve the data nets overestimate the clock tree.

Layers of the long nets
-----------------------

A one-off dump of routed wires against route guides, made beside the project
and not part of it, measured the share of the detailed wire of nets of 50 um
or more on the top's 500 worst paths that lies on another layer than the
check's global route gives it: 38.0% in cr1, 29.5% in cr2, 36.2% in cr4 and
27.3% in cr5. Holding each net to the span of its guides leaves M4 and M6 both
open to a net that uses both, and the detailed router still moves wire between
them. Narrower spans drawn from the guides (the layers with a tenth of a net's
guides) made the check's new global route of the final layout end with 167
tracks of overflow on 160 gcell edges, so the layer pair has to be given
before the first global route, as in cr5.

Fit residuals
-------------

``<level>_residuals_detailed.tsv`` gives, for each layer, the resistance and
capacitance fitted to the detailed wires and vias of cr3 against its
extraction, and ``<level>_residuals_global.tsv`` the capacitance fitted to the
global routes of the same nets. Each row holds the fitted and derived values,
the standard error, and the rms error of the net totals of the nets with at
least half of their wire on that layer.

Release 1.2
-----------

Release 1.2 gave the top's clock trunk a routing rule of double spacing and
estimates the rule's nets from the kit's extraction rules (implementation plan,
sections Clock trees and Layer values). The candidates were first compared on
the release 1.1 layout, with the trunk's nets routed again in detail under
each rule by ``scripts/clock_rule_trial.tcl`` and the trunk's capacitance and
the slice pins' arrival read by ``scripts/clock_compare.tcl``. The path tables
``upr_top_r12_trial_*.tsv`` are the check's own, on those layouts.

.. list-table::
   :header-rows: 1

   * - Table
     - Rule, estimate of the rule's nets
     - Over 5%
     - WNS apart
   * - ``upr_top_r12_trial_none.tsv``
     - none, layer values (release 1.1 as built)
     - 70
     - 30.0
   * - ``upr_top_r12_trial_spacing.tsv``
     - double spacing, layer values
     - 76
     - 31.7
   * - ``upr_top_r12_trial_wide.tsv``
     - 160 nm, layer values
     - 85
     - 36.7
   * - ``upr_top_r12_trial_wide_spaced.tsv``
     - 160 nm with 160 nm spacing, layer values
     - 81
     - 35.1
   * - ``upr_top_r12_trial_spacing_rules_all.tsv``
     - double spacing, extraction rules for every net
     - 84
     - 57.0
   * - ``upr_top_r12_trial_spacing_rules_rule_nets.tsv``
     - double spacing, extraction rules for the rule's nets
     - 76
     - 31.7

The rule and its estimate then went into the flow, and the top was closed
again. On that first layout (flow at commit ``5433c19``, top layer values of
release 1.1) the check gave ``upr_top_r12_before_fit.tsv``. ``make
fit-layer-rc`` on the same layout gave the residuals
``upr_top_r12_residuals_detailed.tsv`` and ``upr_top_r12_residuals_global.tsv``
and the in-sample table ``upr_top_r12_after_fit.tsv``, and its values went into
``tech/``. The layout closed with those values (commit ``ed53e26``) gave
``upr_top_r12_confirm.tsv``, a test on a layout that the values were not
fitted to.

.. list-table::
   :header-rows: 1

   * - Level
     - Table
     - Values
     - Over 5%
     - Largest
     - WNS after global route / extracted
   * - top
     - ``upr_top_r12_before_fit.tsv``
     - release 1.1
     - 75
     - 9.3%
     - +33.2 / +60.8
   * - top
     - ``upr_top_r12_after_fit.tsv``
     - fitted, in sample
     - 68
     - 14.8%
     - +41.7 / +60.8
   * - top
     - ``upr_top_r12_confirm.tsv``
     - fitted, new layout
     - 57
     - 12.3%
     - +35.5 / +55.3
   * - slice
     - ``upr_slice_r12_before_fit.tsv``
     - release 1.1
     - 4
     - 7.4%
     - +33.8 / +36.0
   * - slice
     - ``upr_slice_r12_refit.tsv``
     - fitted again, in sample
     - 5
     - 7.9%
     - +28.4 / +36.0

The slice's layout is the same as in release 1.1, since nothing of the clock
rule reaches it. Its values fitted again (residuals
``upr_slice_r12_residuals_*.tsv``) correlated worse in sample than the table
that it has, which therefore stays. At the top the rule moved the slice pins'
estimate from 55 to 78 ps late to 10 to 13 ps late, and the clock is no longer
what the check misses on. The paths over 5% are data paths on the spine's
long nets (the configuration bus from its spine register to the far slices,
the requests from the end slices to the arbiters, crossbar traversals), 5% to
12% off in either direction.

Release 1.3
-----------

On the release 1.3 build (run so06) the check reads the slice at 4 of 500
paths over 5% and its WNS 0.2 ps apart (32.5 ps after global route, 32.4 ps
extracted), and the top at 60 of 500 and 3.9 ps apart (22.1 and 18.2 ps), so
the WNS target is met at both levels for the first time and the path count
still misses. The estimate is unchanged from release 1.2; the top's worst
extracted path is now its own read-data path of the register block, where
release 1.2 had a crossbar path. The path tables of this build were not kept
in this folder.

Input paths of the slice
------------------------

The slice of commit ``3192f7b``, built by the whole flow, misses on four input
paths (``upr_slice_inputs.tsv``). Each is a port, its port buffer in the rows
at the top edge, one long net of 27 to 39 um down to the first gate or
register, and that register. The net from the port to its buffer is not the
cause. Its wire capacitance is within 0.06 fF in both sets, and the slew at the
buffer's input within 0.4 ps. The difference lies on the buffer's output net,
whose wire capacitance is 1.0 to 1.5 fF higher with the global-route estimate.
That slows the buffer itself, and on two nets the global route's longer path
on M3 adds wire resistance as well.

.. list-table:: Buffer output nets of the four paths, global route against extraction
   :header-rows: 1

   * - Path
     - Buffer
     - Wire C, fF
     - Length, um
     - fF per um
     - Buffer delay, ps
     - Wire delay, ps
     - Path error
   * - ``xcp_in_hdr[39]``
     - BUFx3 SLVT
     - 4.95 / 3.43
     - 34.8 / 27.4
     - 0.142 / 0.125
     - 27.87 / 25.79
     - 2.75 / 1.57
     - +7.44%
   * - ``xrq_in_hdr[7]``
     - BUFx2 RVT
     - 6.33 / 5.18
     - 42.0 / 38.7
     - 0.151 / 0.134
     - 57.16 / 52.66
     - 3.38 / 4.15
     - +6.61%
   * - ``xrq_gnt``
     - BUFx6f SLVT
     - 6.02 / 4.97
     - 37.1 / 36.4
     - 0.162 / 0.137
     - 24.11 / 23.46
     - 2.75 / 1.92
     - +6.08%
   * - ``xcp_in_hdr[32]``
     - BUFx6f SLVT
     - 5.28 / 3.84
     - 35.6 / 28.8
     - 0.148 / 0.133
     - 23.22 / 22.13
     - 2.54 / 1.89
     - +5.73%

The length after global route is read from the estimate layer by layer, and
the detailed length from the routed wires. Two of the nets (``xcp_in_hdr[39]``
and ``xcp_in_hdr[32]``) come out about 7 um longer in the global route, with
sideways jogs on the horizontal layers close to the port buffers that the
detailed router does not need. All four extract at 0.125 to 0.137 fF per um,
at or below the lowest layer value that the estimate uses for them (M3,
0.137). The input buffer nets as a class are not biased. For the 193 of 10 um
or more, the estimate gives a median 0.99 of the extracted
capacitance and a length 1.04 times the routed one, but they extract at a
median 0.150 fF per um against 0.188 for other nets, and their spread is
wide (global-route length up to 1.30 times the routed one at the 90th
percentile). Over the 241 port paths among the 500, the path error follows
the ratio of capacitance per um (correlation 0.52) and not the ratio of
lengths (0.03). A port path is short and hangs on this one net, so the
spread of a single net reaches the path whole, where a register path averages
it over several nets. Register paths stay within -2.7% to +2.2%, and port
paths spread from -3.8% to +7.4%.

The low capacitance per um follows the pin count. The estimate prices wire
alone and gives vias no capacitance, so the layer values, fitted over all
nets, also carry the via and pin capacitance of nets with many pins, and a
long net with two pins comes out high against the rest.

.. list-table:: Signal nets of 15 um or more, global-route estimate against extraction
   :header-rows: 1

   * - Pins
     - Nets
     - Estimate over extraction, median
     - Extracted fF per routed um
   * - 2
     - 665
     - 0.976
     - 0.161
   * - 3
     - 581
     - 0.905
     - 0.182
   * - 5 to 8
     - 698
     - 0.900
     - 0.193
   * - 9 or more
     - 996
     - 0.894
     - 0.193
   * - input buffer nets of 20 to 45 um
     - 68
     - 1.044
     - 0.144

A via capacitance given to the estimate has no effect on it (0.1 fF a cut on
V1 or on V4 left every net unchanged), so the layer values of the flow cannot
express this term. A fix needs a capacitance per pin or per via in the
estimate. The router's only option of that kind prices the way into each pin
from the gcell center, and it is among the trials below.

No change to the flow brought the port paths within 5%. Each trial below was
run from the global-route stage on, except the port buffer, which starts at
the clock tree stage, and the last four rows, which changed the check's
estimate alone on the layout as built. The layer ranges were given to every
input port buffer net before the first global route, so that the check's
global route kept them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Over 5%
     - Largest
     - WNS apart, ps
   * - as built
     - 4
     - 7.44%
     - -2.2
   * - buffer nets on M2-M3
     - 8
     - 12.49%
     - -0.7
   * - buffer nets on M3-M5
     - 4
     - 7.57%
     - -3.7
   * - buffer nets on M4-M5
     - 5
     - 6.08%
     - -0.1
   * - buffer nets on M5-M6
     - 7
     - 6.86%
     - +0.7
   * - buffer nets on M4-M6
     - 6
     - 9.70%
     - -4.4
   * - buffer nets on M2-M5
     - 5
     - 12.27%
     - -0.9
   * - buffer nets on M3 alone
     - 10
     - 9.96%
     - +2.4
   * - buffer nets on M5 alone
     - 6
     - 9.80%
     - +4.6
   * - nets from 20 um held to their guide layers
     - 6
     - 6.54%
     - +2.6
   * - port buffer BUFx4 SLVT
     - 5
     - 7.93%
     - -1.2
   * - less capacity held back in global route (0.10 on M2 to M4, 0.05 on M5 and M6)
     - 7
     - 8.50%
     - -1.1
   * - estimate from gcell centers
     - 8
     - 6.56%
     - -2.5
   * - estimate from the extraction rules
     - 10
     - 10.35%
     - -7.9
   * - layer values fitted again, on this layout
     - 5
     - 7.9%
     - -7.6
   * - estimate from gcell centers, layer values fitted again under it, on this layout
     - 2
     - 5.7%
     - -0.7

The two rows fitted again are the fit's own figures on the layout that it was
fitted to. The estimate from gcell centers came closest. Its
path step ran to the bounds of the fit, though (M2, M3, M5 and M6 at 0.8 of
their start values, M4 at 1.275, to 0.254 fF per um), and the slice built
again with those values and that estimate reached only 31.9 ps of setup
margin after the clock tree, against 40 ps, so the flow stopped there.
The layer changes move the misses to other bits of the same headers instead
of removing them. The stronger port buffer also left the clock tree stage at
20.3 ps of setup margin, short of its 40 ps. The slice as built meets every
stage margin (72.1, 43.0, 33.1 and 35.4 ps of setup at SS against 60, 40, 20
and 0), with 6.5 ps of hold at FF after the final stage.

Not checked
-----------

cr5 was run for the top alone and on the trial settings of one hook, so the
layer pair of the slice's long nets is untried. The slice's constraints were
being edited in the working tree at the end of this work, and the check of
cr4's slice under the edited constraints gave 17 paths over 5% (largest
11.0%) and WNS 6.8 ps apart, against the 12 paths of the table. The fit, too,
follows the constraints: run again on cr3 under the edited ones, the slice's
path step scaled M4 by 1.10 and M6 by 1.07 instead of 0.97 and 0.90, because
a 10% step on M4 to M6 moves no slice path by more than 2 ps. Sign-off was not
run on any of these layouts.
