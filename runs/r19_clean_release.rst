r19: one clean ``make signoff`` of release 1.2
===============================================

Release 1.2's figures had come from r16's clean ``make signoff`` (base) and r17's ECO stage run again in
r16's build folder. r18, started to rebuild the tagged commit from nothing, could not end within its
session. ``make signoff THREADS=8`` started again at 23:43 on 25 December in a fresh clone of ``v1.2``
(b3c48b5), with an empty build folder (``build`` a link to a new folder under ``/var/cache``), and ran
without anything pulled into the clone or started beside it until the ECO stage's detailed route had
ended.

Base revision: the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis; floorplan to scan swap
     - 23:46; 23:47
     - 67,096 cells, as r16
   * - placement
     - 23:52
     - ``place.odb`` equal byte for byte to r16's
   * - clock tree
     - 23:57
     - the report as r16's; the database differs from r16's (r18 found one cell turned)
   * - global route
     - 00:13
     - as r18: 26 slew buffers on 14 nets, 1,216 then 67 hold buffers, the last slew pass 23 buffers on
       14 nets and then no load pin over 320 ps; setup -5.0 ps, total -11.4 ps (r16 -12.4), hold
       +15.0 ps, 22,860 um2
   * - detailed route
     - 01:45
     - 0 violations; the router 1 h 27 min, 34.8 GB peak (r16 1 h 38 min, 35.2 GB)
   * - final stage; sign-off extraction, closure ECO, second final stage
     - 01:47; 01:56
     - closure ECO: setup -3.0 ps at SS before (r16 -9.2), 28 threshold swaps (r16 28, other cells),
       +18.9 ps after (r16 +17.5); hold +6.7 ps at FF, that corner alone too (r16 +6.2)

The ECO script's three named select cells stand in the closure ECO's database with r16's masters:
``u_window/_18617_`` (OA33x2, L), ``u_window/place9032`` (BUFx5, L) and ``u_window/place9472``
(BUFx6f, L), at r16's places.

Base revision: own checks and sign-off
--------------------------------------

Every own check passed (01:56 to 02:09): trace 6 of 6 and its twin; power-sources (364 feed points a
rail); check-final (75,328 standard cells, 11.2% SLVT, chains of 905 to 906 flops on ``clk`` and 47 on
``pclk``); clock-tree (SS skew 87.0 ps, insertion at most 327.4 ps, SRAM clock pins -47.3 to +8.9 ps
from the registers' mean; FF skew 69.1 ps, SRAM pins -32.1 to +16.7 ps) and its twin failing on the
placed database; scan-shift 16 of 16 chains and its twin; xcheck and its twin; select-loop
**222.2 ps** at SS on sign-off's parasitics against the 150 ps reserve (r16 225.2), its twin failing at
1,000 ps (-27.8 ps).

``signoff run signoff/charadrius_loe.toml --out build/signoff/final -j 8`` (02:09 to 02:30):
**SIGNOFF PASS**, 28 checks passed (lock, frozen, antenna, rebuilt, levels and faults not applicable),
record 17 of 17 against ``runs/signoff.csv``'s r16 rows. Its figures: setup **+18.9 ps** at SS in func
(``u_intake/insert_valid`` to ``u_staging/staged_be[24]``, the path that was the ECO revision's worst in
r17), +694.2 ps at SS in shift; hold **+6.7 ps** at FF (``u_record_store/next_word[29]`` to an SRAM
address pin), +36.2 ps at SS; electrical 13 of 13 (worst slew 309.7 ps at SS on
``u_record_store/_17694_/A1``, limit 320); static IR drop 1.62% on VDD and 1.67% (11.7 mV) on VSS at
233.9 mW; drc 0 violations on its sample of 128 of 638 windows; lvs 7 of 7; routing 0 opens of 76,346
signal nets; 75,328 placed cells, 11,094.2 um2 of standard cells, 658,500 um of wire; bench
51.2 GB/s in and out; coverage 100% of lines and 98.9% of branches; mutants 100% and 95% (control).
``make base-signoff`` took 2 h 46 min from the empty build folder (r16 3 h 10 min).

ECO revision
------------

.. list-table::
   :header-rows: 1

   * - part
     - ended
     - figures
   * - ECO stage: the script, on the closure ECO's database
     - 02:32
     - data-line terms on 27 of 32 entries (none on 3, 10, 17, 23 and 30, as r17); the three named select
       cells and ``u_window/place9024`` (BUFx5 L to BUFx10 SL, where r17 took ``u_window/_26183_``)
       resized, one hold buffer, 196 added and 4 resized; worst mask path by the script's estimate
       -26.9 ps (r17 -25.6); every signal wire (75,786 nets) removed and routed again
   * - ECO stage: detailed route
     - 04:07
     - 0 violations; the router 1 h 32 min, 37.6 GB peak; moved 0, total 200 of at most 200; the legalizer
       moved 2 of the resized cells (``place9024``, ``place9032``), which the stage wrote to
       ``eco_frozen.toml``
   * - ECO final stage
     - 04:09
     - setup **+7.2 ps** at SS, no negative slack (its own extraction), hold +6.3 ps
   * - own checks
     - 04:20
     - eco-trace 9 of 9 and its twin failing as it must; the bench twin 16 of 16 runs as expected (the
       four ``LOG_FIRST`` runs fail on the base RTL); scan shift 16 of 16 chains of the ECO netlist
   * - ``signoff run signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml
       --out build/signoff/eco -j 8``
     - 04:42
     - **SIGNOFF PASS**, 29 checks passed (lock, antenna, rebuilt, levels and faults not applicable),
       record 17 of 17 against ``runs/signoff.csv``'s r17 rows

Its figures: setup **+7.2 ps** at SS in func, from ``u_window/g_entry[10].kind_q[0]`` (an entry without
a data-line term, whose term the script's estimate put at 15.5 ps without one) to
``u_media/queue_mask[1][3]``, the next paths the same flop to other masks (8.3 to 9.2 ps); +689.9 ps at
SS in shift; hold **+6.3 ps** at FF (``u_record_store/next_word[29]`` to an SRAM address pin), +35.0 ps
at SS; electrical 13 of 13 (worst slew 313.0 ps at SS on ``u_record_store/_17694_/A1``, limit 320);
frozen 10 of 10 with 0 changes to the clock tree, pins, outline, ports, placement and the M8, V7, V8
and M9 grid (the three flops and the two moved cells excepted, every exception matching a change);
equiv 6 of 6 (592 outputs and 13,634 registers' next states, clocks and resets proved equal to the
synthesized netlist of the patched RTL); static IR drop 1.62% on VDD and 1.67% on VSS at 233.9 mW;
drc 0 on its sample of 128 of 638 windows; lvs 7 of 7; routing 0 opens of 76,542 signal nets; 75,524
placed cells, 11,126.2 um2 of standard cells, 667,446 um of wire; bench 16 of 16 runs (the four
``LOG_FIRST`` runs among them) and gatesim 24 of 24 on the synthesized and final netlists; coverage
100% of lines and 98.9% of branches; mutants 100% and 95% (control). ``make eco-signoff`` took 2 h 12 min
(the ECO stage 1 h 39 min, the sign-off run 22 min).

The ECO's margin on this base is 6.7 ps less than on r16's (r17 +13.9 ps overall and +14.9 ps on its
own paths): the resize loop took another fourth cell, and entry 10, which gets no data-line term by the
script's estimate, leads. The revision meets its targets with that margin; the estimate's error on
entries without a term stays a listed weakness.

Views and the whole run
-----------------------

``make views`` and ``make eco-views`` (04:42 to 04:45) wrote, for each revision, the GDS, abstract LEF,
Liberty at SS and at FF (one corner a session, from the functional SDC without its driving cell; the
ECO revision's first rise table reads 234.7 to 466.5 ps at SS and 132.4 to 237.6 ps at FF), netlist, the
SPEF of each corner from the revision's sign-off run and the SDC of each mode, under
``build/flow/views/`` and ``build/eco/flow/views/``. ``make signoff`` ended at 04:45 with "signoff:
every part passed" and exit status 0, after **5 h 2 min** on 8 threads (r16 5 h 41 min), with
38.5 GB of peak resident memory (the ECO stage's router).

Release bars
------------

In the same clone, with ``runs/signoff.csv`` as committed (r16's base rows and r17's ECO rows):

- ``signoff run signoff/charadrius_loe.toml --release --out build/signoff/release -j 6`` (04:14 to
  04:39, beside the ECO revision's own checks and sign-off run): **SIGNOFF PASS**, 28 checks passed,
  record 17 of 17.
- ``signoff run signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml
  --release --out build/signoff/eco_release -j 6`` (04:42 to 05:09, beside the views): **SIGNOFF PASS**, 29 checks passed, record 17 of 17.

What it shows
-------------

One uninterrupted ``make signoff`` of release 1.2's commit, from an empty build folder, builds both
revisions to GDS with every own check passing and SIGNOFF PASS for both configurations, and both pass
``signoff run --release``. It does not repeat r16 and r17 bit for bit: placement is equal, the clock
tree and everything after it differ slightly (as r18 found), and the figures moved by up to 6.7 ps
(base setup +18.9 ps against +17.5, ECO revision +7.2 ps against +13.9). ``runs/signoff.csv`` keeps
r16's and r17's rows; the record check passed 17 of 17 against them in every run above.

Excerpts
--------

The last lines of the ECO stage's report (``build/eco/flow/eco_log_first.rpt``), and the figure and
verdict lines of r19's two sign-off runs and the last line of ``make signoff``, as printed (long
lines broken at spaces):

::

   base cells resized on the mask paths: 4, flops whose loads were split: 0, ECO cells made stronger:
   0; worst mask path then -26.9 ps (new nets at estimated wire load)
   cells added 196, resized 4, before legalization
   core synchronizer on clknet_leaf_810_clk beside u_window/entry_valid\[16\]$_SDFF_PN0_
   changed cells 200, every signal wire removed (75786 nets) and routed again
   detailed route violations 0
   cells added 196, resized 4, moved 0, total 200 of at most 200
   placement exceptions written to eco_frozen.toml: 2 base cells moved

   figures: bench_intake_gbps=51.2 bench_media_gbps=51.2 synth_cells=67096 die_area_um2=59136
   core_area_um2=57032 cell_area_um2=11094 wire_length_um=6.585e+05 power_mw=233.88 period_ns=1.25
   setup_slack_ns=0.018939 hold_slack_ns=0.006687 timed_endpoints=75477 exceptions=16
   excepted_endpoints=27734 max_delays_ns=1.25
   SIGNOFF PASS charadrius_loe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults
   figures: bench_intake_gbps=51.2 bench_media_gbps=51.2 synth_cells=66551 die_area_um2=59136
   core_area_um2=57032 cell_area_um2=11126 wire_length_um=6.6745e+05 power_mw=233.9 period_ns=1.25
   setup_slack_ns=0.007231 hold_slack_ns=0.006283 timed_endpoints=75492 exceptions=16
   excepted_endpoints=27744 max_delays_ns=1.25
   SIGNOFF PASS charadrius_loe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: every part passed
