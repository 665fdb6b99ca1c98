so10: release runs of release 1.6
=================================

The sign-off's release runs (``--release``) of release 1.6 ran on the
development build of commit ``b75fec7``, whose final DEF, netlist and GDS of
both levels ``make eco-base-check`` found equal to the clean build's record
(``runs/eco_base.sha256``, run so09). The slices ran side by side at ``-j 7``
each, then the tops one after the other at ``-j 8``, each into a folder of its
own under ``build/signoff/release/``::

   SIGNOFF PASS upr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS upr_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS upr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS upr_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check, which a record run leaves out, passed in each (18 items at
the slice, 19 at the top), so every figure of ``runs/signoff.csv`` was met
again within its bound. The slices took 43 minutes side by side and each top
73 to 74 minutes. The figures equal those of the record runs (slice setup and hold
+33.7 and +8.9 ps, top +67.0 and +11.2 ps at 1.06 GHz and +33.0 and +11.2 ps
at 1.10 GHz; power at TT 58.9 and 61.2 mW for the slice, 368.3 and 382.8 mW
for the top).

Notes of the sign-off that stand as in so09:

- The bench's runs took 49 s and 44 s in all in the slice's runs and 46 s in
  each of the top's, over the 40 s that the sign-off asks for; the check passed.
- The top's mutant check caught 29 of 30 and 19 of 20 with survivors 22 and
  98 at both grades; their proof had not finished after 15 minutes, and the
  search for differences that no output uses ended with ``yosys exited with
  -9`` at 1.06 GHz and had not finished after 15 minutes at 1.10 GHz. The
  slice caught 28 of 30 and 20 of 20 with survivors 14 and 28.
- The top's routing check held the nets of the clock rule to the LEF's
  spacing, not to the rule's (``signoff/pending``, row ``rule_spacing``),
  tried again here with the same result.

CI
--

The landing of the release 1.6 record failed in CI after 6 s, at
``.ci/run``'s check for pytest: on the CI machine the first ``python3`` on
the path is a Python of its own without pytest, while ``apt`` installs pytest
for the system Python. The model tests already ran under ``/usr/bin/python3``
(``PYTEST`` in the Makefile); the check now uses the same interpreter
(``c3f5c03``). A clean clone of ``c3f5c03`` then ran ``.ci/run`` with an empty
HOME and that path order and printed ``ci: every check passed`` after 27.5
minutes (``real 27m32s``), with the top's mutant check at 1,636 s.

After the release runs, the testbench was changed without a change of the
RTL or the layout (``fb4ba36``). The last phase of ``reset_core`` put a core
reset on the allocation of each index of bank 0, but the last three reads
ahead of the aimed read were lost in that reset, so the next burst forwarded
only the indices up to four below it, and the check of the first generation
after a reset saw only index 127 (a probe in a debug copy of the bench)::

   DBG cycle 67250 rst_core_n 0 reset_n 0 take 1 index 124
   DBGFWD hit 125 last forwarded read 121

The reads ahead of the aimed read now enter four cycles earlier and leave
before the reset, and the phase checks that they did. On a copy of the RTL
that keeps the allocation increment of index 124 through the whole reset,
the mended phase fails (``tag index 124 of port 0 first allocated after the
core reset with generation 2, expected 1``) and the old one passes. Slice
mutant 28 still survives: its increment is cleared again in the second reset
cycle (Verification, Mutant survivors).

The same change shortens waits that no phase depends on. A first version also
let the next lone write of ``fences`` start while the held reads of the last
one were still on their way, and the slice's mutant 27 (``tags.sent`` set for
every index but the forwarded one) then survived, because a read forwarded
after the write's allocation set its flag. The lone writes wait for the reads
again, and the mutant check of the slice on ``fb4ba36`` caught 28 of 30 and
20 of 20, survivors 14 and 28, with mutant 27 caught by ``fences``.

.. list-table::
   :header-rows: 1

   * - Run (cycles, Verilator walltime)
     - Release 1.6 bench
     - ``fb4ba36``
   * - ``reset_core``
     - 71,034, 9.8 s
     - 35,308, 5.4 s
   * - ``timeouts``
     - 72,660, 7.7 s
     - 72,224, 10.2 s
   * - ``errors``
     - 36,852, 5.4 s
     - 36,428, 4.5 s
   * - ``registers``
     - 31,632, 3.2 s
     - 13,218, 1.7 s
   * - ``fences``
     - 24,062, 2.9 s
     - 23,002, 3.1 s
   * - all twelve
     - 45.2 s (CI, top)
     - 39.4 s (slice function run)

Walltimes vary by up to a fifth with the load of the machine: both columns
were measured with other sign-off runs beside them, the second beside a top's
release run.

A clean clone of ``fb4ba36`` then ran ``.ci/run`` as above and printed ``ci:
every check passed`` after 26.3 minutes (``real 26m20s``). The sign-off
noted 45 s for the bench's runs at both levels, where both levels' function
checks and the flow run at once. The slice caught 28 of 30 and 20 of 20
(survivors 14 and 28), in 814 s against 729 s. In the function run beside
the top's release run, mutants 102 and 103 of the control draw counted as
caught because a run hung under them, where ``timeouts`` failed under them in
CI and in the release runs. The top caught 29 of 30 and 19 of 20 with
survivors 22 and 98, in 1,565 s against 1,636 s, of which the proof of the
survivors took its 15-minute time-out again. CI thus stays over its 20 minutes.

``make rtl-equiv`` now compares with release 1.6's RTL (``RTL_EQUIV_BASE``
``b75fec7``, in place of release 1.4's, to which the slice's function is no
longer equal). On ``e3649bb`` both levels passed against it, the top with
1,821 outputs and 3,492 slice pins compared, and ``make rtl-equiv-bad`` saw
the raised metal revision fail at ``axil_rdata[0]``, as it must.

A further shortening of ``timeouts`` was tried in a scratch copy and not
taken: two waits of its tick races came one tick period shorter, for 70,316
cycles against 72,224 (2.6%), too little to bring the twelve runs under 40 s
in CI's load, and one of them rests on a reading of the Interface
specification (whether the quarantine after a timeout counts from the tick or
from the retirement of the tag) that the specification leaves open.
