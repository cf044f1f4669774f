r16: slew repaired on the last global routes, the grid's sliver vias removed, base signed off
=============================================================================================

r15's base failed sign-off on two items: electrical (29 pins over the 320 ps slew limit at SS on four
nets) and drc (7 markers of V7.AUX.1 from sliver V7 arrays of the grid). r16 runs the whole flow with
both fixed, from one ``make signoff THREADS=8`` in a clean clone.

The slew misses
---------------

On r15's global-route database, the stage's end, OpenSTA at SS with global-route estimates read
20 load pins over 320 ps on the same four nets that sign-off later failed: ``u_record_store/net9098``
334.5 ps, ``_03204_`` 316.6 ps, ``_03453_`` 322.2 ps, ``u_window/net8872`` 260.3 ps (sign-off's
extraction read 362.9, 358.7 and 322.9 ps on the first, second and fourth). The stage's own slew repair
had run before its hold passes, which added 1,271 buffers; legalizing them moved their neighbours and
changed the routes that the repair had judged. The routed ``net9098`` runs 210 um (M2 9.2, M3 22.0,
M4 10.1, M5 109.8, M6 58.9 um, 91 vias) from a BUFx6f at (27.9, 169.8) um to 20 loads in a box of
72 x 15 um, twice its Steiner length, so its placement estimate (169.5 ps) could not see it.

A trial on that database (4 threads): ``repair_design -slew_margin 20`` on the global-route estimates
found 14 nets and inserted 23 buffers; after legalization and an incremental global route, the
database read again had no load pin over 256 ps (the limit less the margin; worst 255.9 ps), with
setup (-5.0 ps, flow constraints, ``scan_en`` free) and hold (+15.0 ps) as before. In the repairing
session itself the new nets read up to exactly 320.0 ps until the database was read again, so that
session's count serves only as the trigger of a second pass. The global-route stage now runs that repair
once after its hold passes and once more while any load pin reads over 320 ps, each followed by a hold
pass where the worst hold falls under 5 ps (commit e20b6fa).

The grid's sliver vias
----------------------

The grid stage removes every V7 via whose overlap of M7 and M8 is under 100 nm (commit 00f4316, see
r15's record). In r16 it removed 16 such arrays (``pdn.log``: "sliver V7 vias removed: 16").

The run
-------

``make signoff THREADS=8`` started in a clean clone of e20b6fa, with an empty build folder, at 11:41 on
25 December. Two commits were pulled into the clone while it ran, both before any stage of the ECO
revision had started and neither touching an input of a base stage or check: ab252e7 at 11:49 (the ECO
stage writes its frozen placement exceptions; the ECO configuration and the Makefile's ECO lines) and
92b1d29 at 13:17 (the ECO script's data-line terms and the specification's text on them). The make
process had read the old Makefile; the sub-makes that run each part read the clone's files when they
start.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis; floorplan to scan swap
     - 11:45; 11:48
     - 67,096 cells, as r13 and r15; 16 sliver V7 arrays removed
   * - placement
     - 11:54
     - as r15
   * - clock tree
     - 12:00
     - setup +1.3 ps, hold +0.9 ps (its report, flow constraints), as r15
   * - global route
     - 12:24
     - as r15 up to its hold passes (14 slew nets and 26 buffers, 1,214 then 57 hold buffers); the new slew
       pass: 20 pins over 320 ps, 23 buffers on 14 nets, then none over 320 ps; setup -5.0 ps, hold
       +15.0 ps, 22,859 um2
   * - detailed route
     - 14:01
     - 0 violations; the router 1 h 38 min, 35.2 GB peak
   * - final stage; sign-off extraction, closure ECO, second final stage
     - 14:04; 14:13
     - closure ECO: setup -9.2 ps at SS before, 28 threshold swaps, +17.5 ps after; hold +6.2 ps at FF,
       that corner alone too

Base revision: own checks and sign-off
--------------------------------------

Every own check passed (14:13 to 14:27):

- trace 6 of 6 and its twin, power-sources (364 feed points a rail), check-final (75,321 standard
  cells, 11.2% SLVT, chains of 905 to 906 flops on ``clk`` and 47 on ``pclk``), scan-shift (16 of 16
  chains) and its twin, xcheck and its twin;
- clock-tree: SS skew 86.6 ps (limit 150), insertion at most 327.8 ps, SRAM clock pins -47.0 to +9.2 ps
  from the registers' mean (-110 to +30); FF skew 69.0 ps (100), SRAM pins -32.3 to +17.0 ps (-80 to
  +20); its twin failed on the placed database;
- select-loop: **225.2 ps** at SS on sign-off's parasitics against the 150 ps reserve (r15 222.8);
  its twin failed at 1,000 ps (-24.8 ps).

``signoff run signoff/charadrius_loe.toml --out build/signoff/final -j 8`` (14:27 to 14:51):
**SIGNOFF PASS**, 28 checks passed (lock, frozen, antenna, rebuilt, levels and faults not applicable).
Its figures: setup +17.5 ps at SS in func (+689.6 ps in shift), hold +6.2 ps at FF (+31.0 ps at SS);
electrical 13 of 13; static IR drop 1.67% (11.7 mV) at 233.9 mW; drc 0 violations on its sample of
128 of the die's 638 windows; 75,321 placed cells, 11,093.4 um2 of standard cells, die 280.80 x
210.60 um (59,136.5 um2); bench 51.2 GB/s in and out; coverage 100% of lines and 98.9% of branches;
mutants 100% and 95% (control); record 17 of 17 (within 2% of ``runs/signoff.csv``, which holds r13's
figures).

Slew on sign-off's SS parasitics (OpenSTA with ``constraints/func.sdc`` and sign-off's extraction of
the final database before the closure ECO, which changes no wire; the project's own count, not a
sign-off item): no load pin over 320 ps, worst 307.4 ps on ``u_record_store/_17694_/A1``, 122 pins
over 256 ps. The record store still holds the block's slowest nets, 13 ps inside the limit.

Hold buffers by cause (``scripts/hold_buffers.tcl`` on the final database): 2,566, as r15: 1,861 on
register data, 614 on scan inputs, 45 on SRAM inputs alone.

Times: the flow to the base's second final stage took 2 h 32 min of wall time (synthesis 11:41 to
11:45, detailed route 12:24 to 14:01); the own checks 14 min and the sign-off run 24 min on 8 threads;
``make base-signoff`` therefore 3 h 10 min from an empty build folder.

The figures of ``runs/signoff.csv`` were then written from r16's final database by ``signoff run
signoff/charadrius_loe.toml --record --out build/signoff/record -j 6`` in the clone (16:44 to 17:10,
SIGNOFF PASS, 27 checks passed, record written and not compared): setup 0.01754 ns, hold 0.006245 ns,
233.885 mW, 11,093.4 um2 of cells, 658,580 um of wire, in place of r13's.

ECO revision
------------

The ECO stage of commit 92b1d29 ran on r16's closure-ECO database from 14:51. For the twelve entries
whose kind flop's QN would carry the most load with their high masks (4, 18, 25, 14, 19, 26, 2, 8, 1,
6, 22, 31; 30.0 to 69.1 fF by the script's estimate) it put a data-line term beside the flops; then 8
load splits (``eligible_count`` flops, as in r15) and 5 base cells resized on the mask paths, after
which its own timing (sign-off parasitics on base nets, estimated wire load on new nets, which now
include the twelve far branches) read a worst mask path of -12.7 ps: 192 cells added, 5 resized, 197
of 200. Every signal wire (75,780 nets) was removed and routed again: 0 violations at 16:40 (the router
1 h 45 min). The legalizer moved 3 base cells, which the stage wrote to ``eco_frozen.toml`` for the
frozen check.

The ECO's final stage, on the flow's own extraction, read **-33.0 ps** of setup at SS with 555.7 ps
of negative slack in all (r15: -42.6 ps and 3,965 ps), and 36 missed endpoints on a path search to
2,000 (20 media queue masks, 15 media queue tags, one dependency row; r15: 373). By kind flop, at SS
on that extraction (QN delay from the clock, QN net capacitance, slack at the term pin of ``first``):
the twelve entries with a data-line term no longer lead; the worst are the entries without one, 16
(153.3 ps, 17.7 fF, -33.0 ps), 12 (164.7 ps, 18.3 fF, -31.0), 7 (160.2, 18.5, -25.8), 20 (147.5,
15.9, -23.6), 11 (157.4, 18.0, -21.9), 24 (-16.4), 27 (-10.1), 15 (-6.7), 28 (-5.7), 29 (-5.0) and
13 (-1.3), each still feeding its high masks from the QN across 53 to 76 um. The valid flops' terms
have 18.5 ps and more, the split count flops' 34.2 ps and more. The selection by the script's
estimate (the base net's extracted capacitance and the branch at 0.35 fF a micron) missed entries 16,
12, 7, 20 and 11, whose QN nets are loaded mostly by base wire. A data-line term on each of the eleven
entries still missing needs eleven more cells, which the budget does not hold (197 of 200 used); the
next attempt needs a cheaper per-entry term structure or cells freed elsewhere.

The ECO's own checks passed (16:43 to 16:56): eco-synth, eco-trace 9 of 9 and its twin failing as it
must, the bench twin (16 of 16 runs as expected on the base RTL, the four LOG_FIRST runs failing
there), and the scan shift on all 16 chains of the ECO netlist. ``signoff run
signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml --out build/signoff/eco
-j 8`` (16:56 to 17:18): **SIGNOFF FAIL**, 27 checks passed, among them frozen (10 of 10, with the
three flops and the three moved cells that the stage wrote), equiv (6 of 6), electrical (13 of 13),
drc, gatesim (24 of 24), bench, coverage, mutants, ir (1.67%) and routing. Open: slack, setup at SS
**-33.0 ps** from ``u_window/g_entry[16].kind_q[0]`` to ``u_media/queue_mask[1][0]``, 36 of 30,248
endpoints, 0.556 ns in all, the figure of the final stage; hold +7.0 ps at FF. Failed: record, since
``runs/signoff.csv`` held no row of the revision. The row in ``signoff/pending`` now gives r16's figure:
r10 -220.2, r11 -132.7, r12 -64.7, r15 -42.6, r16 -33.0 ps.

The views of both revisions were then written (``make views``, ``make eco-views``, 17:18 to 17:22):
GDS, abstract LEF, Liberty at SS and at FF (one corner a session, from the functional SDC without its
driving cell), netlist, the SPEF of each corner from the revision's sign-off run, and the SDC of each
mode, under ``build/flow/views/`` and ``build/eco/flow/views/``. ``make signoff`` ended at 17:22, after
5 h 41 min on 8 threads, failing and naming eco-signoff alone.

After the run, in the clone, with ``runs/signoff.csv`` holding r16's figures: ``signoff run
signoff/charadrius_loe.toml --release --out build/signoff/release -j 6`` (17:11 to 17:37): **SIGNOFF
PASS**, 28 checks passed, record 17 of 17. It was not run on the ECO revision, whose slack is open.
Release 1.1 (tag ``v1.1``) is this run's content.

``signoff run signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml --record
--out build/signoff/eco_record -j 6`` (17:28 to 17:54) wrote the ECO revision's figures to
``runs/signoff.csv`` beside the base's (setup -0.032998 ns, hold 0.006981 ns, 233.904 mW): **SIGNOFF
OPEN**, 27 checks passed, slack open from its pending row, record written and not compared. Its
figures are those of a revision that is not signed off; they are kept so that the next ECO run is
compared with them.
