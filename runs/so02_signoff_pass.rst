so02: whole sign-off runs that passed at both levels
====================================================

The slice's run (commit ``70158af``) and the top's run (commit ``d8aa8aa``, with
``--record``) on the same slice GDS. These are the check lines as the command
printed them; notes are left out.

Slice::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  macros       7 of 7 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 74 s
   PASS  slack        36 of 36 items passed, 75 s
   PASS  corners      11 of 11 items passed, 75 s
   PASS  lvs          7 of 7 items passed, 82 s
   PASS  crossings    2 of 2 items passed, 84 s
   PASS  routing      6 of 6 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  exceptions   3 of 3 items passed, 323 s
   PASS  clocks       10 of 10 items passed, 323 s
   PASS  constrained  19 of 19 items passed, 324 s
   PASS  sdc          20 of 20 items passed, 326 s
   PASS  bench        15 of 15 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  drc          3 of 3 items passed, 483 s
   PASS  rtl          6 of 6 items passed, 486 s
   PASS  gatesim      24 of 24 items passed, 515 s
   PASS  power        3 of 3 items passed, 517 s
   PASS  ir           2 of 2 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS upr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  rtl          6 of 6 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 91 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  gatesim      24 of 24 items passed, 113 s
   PASS  crossings    5 of 5 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 442 s
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  slack        42 of 42 items passed, 443 s
   PASS  corners      11 of 11 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 489 s
   PASS  power        5 of 5 items passed, 542 s
   PASS  grid         7 of 7 items passed, 655 s
   PASS  macros       7 of 7 items passed, 788 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  exceptions   3 of 3 items passed, 1048 s
   PASS  clocks       10 of 10 items passed, 1048 s
   PASS  constrained  19 of 19 items passed, 1048 s
   PASS  sdc          22 of 22 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 1298 s
   PASS  routing      6 of 6 items passed, 1404 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS upr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
