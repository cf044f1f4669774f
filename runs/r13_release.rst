Release run: one make signoff from a clean clone
================================================

r13 builds both revisions with one ``make signoff`` from a clean clone of commit 83bbde0, with an
empty ``build/`` folder inside the clone (no link), on 8 threads (``THREADS`` left at its default of
8), started at 14:32:53 on 24 December. The command's output was kept in a log outside the clone.
No script, RTL, constraint or configuration changed between that commit and the release tag; later
commits change records and text only.

Base revision
-------------

``make base-signoff`` (the first part of ``make signoff``) ran the flow to GDS with its closure ECO,
then every own check, then the whole sign-off run:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - synthesis
     - 14:35
     -
   * - floorplan, macros, pins, grid, scan swap
     - 14:37
     -
   * - placement
     - 14:42
     - report equal to r11's
   * - clock tree
     - 15:04
     - report equal to r11's
   * - global route
     - 15:21
     - setup -15.0 ps, as r11
   * - detailed route
     - 17:20
     - 0 violations, 1 h 55 min (``DRT-0267``), 36.0 GB peak
   * - final stage
     - 17:24
     - setup -0.4 ps at SS, as r10 and r11
   * - sign-off extraction, closure ECO, second final stage
     - 17:35
     - ``signoff run --only parasitics`` 363 s; setup +4.8 ps after the closure ECO, as r10 and r11
   * - own checks
     - 17:52
     - see below
   * - ``signoff run signoff/charadrius_loe.toml --out build/signoff/final -j 8``
     - 18:17
     - **SIGNOFF PASS**, 28 checks passed, 25 min 26 s

The own checks, as ``make base-signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - trace, trace-broken
     - pass (6 of 6 cases); the twin failed as it must
   * - power-sources
     - pass: 364 feed points a rail, equal to the committed ones
   * - check-final
     - pass: 48.7% of the L core, chains of 905 to 906 flops on clk and 47 on pclk, signals on M2 to
       M7, SLVT share 11.3% of 75,280 cells
   * - clock-tree
     - **fail**: skew 90.8 ps (SS) and 55.0 ps (FF), insertion at most 431.2 and 258.7 ps, but SRAM clock
       pins from -71.4 to +53.6 ps (SS) and -43.5 to +31.0 ps (FF) of the registers' mean, outside -110
       to +30 and -80 to +20; the twin failed as it must
   * - scan-shift, scan-shift-broken
     - pass on all 16 chains; the twin failed on chain 3 as it must
   * - xcheck, xcheck-broken
     - pass; each broken copy caught
   * - select-loop, select-loop-broken
     - **fail**: 107.4 ps at SS against the 150 ps reserve; the twin read -142.6 ps and failed as it must

The sign-off run passed 28 checks with the same figures as r10 and r11 to the digit (setup at SS
+4.8 ps, hold at FF +5.6 ps, 233.98 mW, 660,321 um of wire, 67,096 synthesized cells), so
``runs/signoff.csv`` is unchanged. Its lock check was not applicable in the clone ("there is no
../shared/lock, so nothing was compared"), since the lock's folder lies beside the working copy and
not beside the clone; ``signoff lock`` and ``signoff run --only lock`` pass in the working copy.
frozen, antenna, rebuilt, levels and faults were not applicable, as before.

So ``make base-signoff`` ended "failed: clock-tree select-loop", the two own checks that failed on r10
and r11 too. Each stays open with its figure in the README.

ECO revision
------------

``make eco-signoff`` (the second part) ran the ECO script of commit 31c0397 on r13's closure-ECO
database, then the ECO revision's final stage, own checks and sign-off run:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - ECO script (``make eco_log_first``)
     - 20:17
     - "cells added 187, resized 11, moved 0, total 198 of at most 200", worst mask path -38.2 ps at
       the wire-load estimate, as r12; every signal wire (75,776 nets) removed and routed again, 0
       violations, the router 1 h 51 min, 38.6 GB peak
   * - final stage (``make eco_revision``)
     - 20:21
     - setup -64.7 ps at SS, TNS -15,110.4 ps, hold +6.2 ps: the report equals r12's
   * - own checks
     - 20:35
     - patch applied cleanly; eco-trace 9 of 9 and its twin failing as it must; the four
       ``LOG_FIRST`` bench runs failed on the base RTL as they must and every base run passed there;
       scan shift passed on all 16 chains (13,630 flops on chains)
   * - ``signoff run signoff/charadrius_loe_eco.toml --out build/signoff/eco -j 8``
     - 21:04
     - **SIGNOFF FAIL**, 27 checks passed

The sign-off run's figures equal r12's (setup at SS -64.7 ps, hold at FF +6.2 ps, 234.0 mW,
66,551 synthesized cells). slack stood open (38 of 39 items passed), from its row in
``signoff/pending``. frozen passed (10 of 10) with the exception list fixed after r12. record failed,
since ``runs/signoff.csv`` holds no row for the ECO revision: a run with ``--record`` writes one, and
none of a run that is not signed off is kept. lock was not applicable in the clone, as for the base.

The views of both revisions were then written (``make views``, ``make eco-views``): GDS, abstract LEF,
netlist, Liberty at SS and FF one corner a session, SPEF of each corner and the SDC of each mode, the
ECO revision's from its database that is not signed off.

``make signoff`` ended at 21:09:13 with "signoff: failed: base-signoff eco-signoff" and status 2, after
6 h 36 min on 8 threads.

Release bars
------------

``signoff run signoff/charadrius_loe.toml --release --out build/signoff/release -j 7`` ran in the
working copy, on the base databases of r11 (the same figures as r13's, to the digit), 20:30 to 20:59,
while r13's ECO sign-off ran beside it: **SIGNOFF PASS** with 29 checks passed (lock among them) and
the release bars met. It was not run on the ECO revision, whose setup is open.
