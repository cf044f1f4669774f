r15: the resets buffered, the select loop held to the ECO's reserve by constraint, and both revisions from one clone
====================================================================================================================

r14's one-tree base failed sign-off on the slew of ``rst_core_n`` alone, and its select loop had
131.1 ps against the 150 ps that the specification keeps for the ECO. r15 finds the cause of the first,
holds the loop to its reserve by a flow constraint, judges both at placement, and builds both revisions
from a clean clone.

The slew on ``rst_core_n``
--------------------------

Placement kept the 36 nets that the ECO connects to by name untouched (``setDoNotTouch``), the two
synchronized resets among them, so no repair ever buffered ``rst_core_n``: on r14's placed database it
had 30 loads across the block on one BUFx5 and read up to 449.2 ps of slew at SS on placement
estimates, 402.8 ps on global-route estimates after that stage's repair (which had skipped it), and
345.8 ps at sign-off. In a placement trial, releasing the net alone let the placer's own repair remove its driving buffer,
and the net's name with it (the placement stage now stops when either reset loses its name). The
flow now releases both reset nets after buffer removal and holds their driving cells instead
(commit e6316fe). On the same scan-swap database, placement then left ``rst_core_n`` with 14 loads
and at most 121.2 ps of slew at SS.

The select loop's reserve
-------------------------

On r14 the loop read 209.3 ps at placement (ideal clocks, placement estimates, ``constraints/func.sdc``),
195.8 ps at the tree stage, 189.6 ps at global route and 131.1 ps at sign-off. Its worst path ran
through three repeaters (238 ps of its 1,043 ps of data) across the window region and back, from
``u_window/_18159_`` at (60, 59) to ``_18160_`` at (18, 62) and on to (95, 42), (40, 52) and (58, 27).
With 209.3 ps of slack at placement the loop lay far from the block's worst paths, so it was not among
the most critical nets, which are the ones that timing-driven placement weights.

``constraints/loop_reserve.sdc`` (flow only; the placement, tree and global-route stages read it after
the flow's SDC) times the loop, from the window's entry state to the data pins of the dependency rows
and valid bits, as a path of at most 1,020 ps: the period less the 150 ps reserve and less the 78 ps
by which r14's placement estimates read the loop better than its extraction. A first version named
every input pin of those flops, so that the clock gates' enables gained endpoints at the flops' clock
pins, and repair tried to buffer the gated clock nets (504 warnings RSZ-2021 on the gates' GCLK pins);
that trial was stopped, and the constraint now names the D pins alone.

Placement trials from r14's scan-swap database (7 threads), measured with ``constraints/func.sdc``,
ideal clocks and placement estimates:

.. list-table::
   :header-rows: 1

   * - trial
     - select loop
     - worst setup
     - design area (macros included)
   * - r14's placement (flow of 2bfdf45)
     - 209.3 ps
     - +28.5 ps
     - 21,890 um2
   * - resets buffered
     - 204.3 ps
     - +7.5 ps
     - 21,887 um2
   * - resets buffered, loop at 1,020 ps
     - 255.8 ps
     - -5.7 ps (u_intake/head_data, 4 endpoints)
     - 21,893 um2

The constraint raised the loop by 51.5 ps at placement for 0.03% of area; the four intake endpoints
that it left short at placement were repaired by the later stages. It went into the flow with the
reset change (commit e6316fe).

Base run
--------

``make signoff THREADS=8`` started in a clean clone of e6316fe at 05:27. Its global route read
-0.1 ps of hold at FF after legalization (with the FF corner alone as well, on
``u_record_store/bitmap[3][148]``, whose capture clock came 74.5 ps after its launch), where the
first hold pass had left +15.0 ps and r13 and r14 had kept +6.7 and +5.7 ps; since r13 and r14 read
the same hold at global route and at sign-off, the run was stopped four minutes into detailed
routing. The global-route stage now runs up to two more hold passes while its worst hold lies under
5 ps (commit b6e89d1); the clone pulled that commit and ``make signoff THREADS=8`` went on from the
global route at 06:09 (synthesis to the tree stood, their inputs unchanged). One more pass repaired 78
endpoints with 57 buffers, and the stage ended at +15.0 ps of hold.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis; floorplan to scan swap
     - 05:30; 05:31
     - 67,096 cells, as r13
   * - placement
     - 05:37
     - as the trial: loop 255.8 ps at placement, setup -5.7 ps (flow constraints)
   * - clock tree
     - 05:43
     - setup +1.3 ps, hold +0.9 ps (its report, flow constraints); select loop 236.5 ps (r14: 195.8)
   * - global route
     - 06:26
     - setup -5.0 ps (``scan_en`` to scan enables, which the flow leaves free), hold +15.0 ps;
       select loop 242.1 ps at placement estimates (r14: 189.6)
   * - detailed route
     - 07:59
     - 31,463 violations after the first pass, 0 after the last; the router 1 h 29 min, 35.5 GB peak
   * - final stage; sign-off extraction, closure ECO, second final stage
     - 08:01; 08:09
     - closure ECO: setup -6.9 ps at SS before, 28 threshold swaps, +16.9 ps after; hold +6.7 ps at
       FF with that corner alone

At 08:10, with the closure ECO and the second final stage done, the serial ``make signoff`` was
stopped in its first own check and the parts that it would have run in turn were started side by side
in the clone: ``make eco-signoff THREADS=8`` (the ECO revision from its script on), the base's own
checks one by one as ``make base-signoff`` lists them (``THREADS=4``), and, once the ECO's detailed
route had ended, the base's sign-off run (``signoff run signoff/charadrius_loe.toml --out
build/signoff/final -j 8``), so that the router and sign-off's tools never shared the memory
(``make signoff`` runs them in turn and took 6 h 36 min on r13). The views were not written.

Base revision: own checks and sign-off
--------------------------------------

Every own check passed, for the first time on this block:

- trace 6 of 6 and its twin, power-sources, check-final (75,298 standard cells, 11.2% SLVT, chains of
  905 to 906 flops on ``clk`` and 47 on ``pclk``), scan-shift (16 of 16 chains) and its twin, xcheck
  and its twin;
- clock-tree: SS skew 89.9 ps (limit 150), insertion at most 330.9 ps, SRAM clock pins -47.2 to
  +6.3 ps from the registers' mean (-110 to +30); FF skew 71.4 ps (100), SRAM pins -32.3 to +14.7 ps
  (-80 to +20); its twin failed on the placed database;
- select-loop: **222.8 ps** at SS on sign-off's parasitics against the 150 ps reserve (r13 107.4,
  r14 131.1), worst path ``u_window/waited[4][0]`` to ``g_entry[7].row_q[5]``; its twin failed at
  1,000 ps (-27.2 ps).

Hold buffers by cause (``make hold-buffers``): 2,566 (r13: 2,600), of them 1,861 on register data,
614 on scan inputs and 45 on SRAM inputs alone.

``signoff run signoff/charadrius_loe.toml --out build/signoff/final -j 8`` (09:55 to 10:20):
**SIGNOFF FAIL**, 26 checks passed, among them slack (39 of 39: setup +16.9 ps at SS, from
``u_intake/insert_valid`` to ``u_staging/staged_be[24]``; hold +6.7 ps at FF), clocks, ir (1.61% on
VDD, 1.67% on VSS), equiv, rtl, gatesim, lvs, routing, power (233.9 mW) and record. Two failed:

- electrical: 29 pins over the 320 ps slew limit at SS (20 at FF and at TT), on four nets:
  ``u_record_store/net9098`` (a BUFx6f, ``place9098``, at (27.9, 169.8) um driving 20 loads about 70 um
  away at (96 to 100, 170 to 185), up to 362.9 ps), ``u_record_store/_03204_`` and ``_03453_`` (a
  NAND2x1 each, 2 and 3 loads 30 to 50 um apart, up to 358.7 ps) and ``u_window/net8872`` (a BUFx5 to
  32 loads, 322.9 ps). On the global-route database placement estimates read 169.5 ps and 207.6 ps at
  the first two; sign-off's extraction gives ``net9098`` 37.5 fF and 5.0 kohm. The slew limit binds at
  FF too, so the wire's resistance, not the driver, sets these: they need a buffer beside the far loads,
  which means new cells and routing. ``rst_core_n`` itself is clean (14 loads, 18 fF).
- drc: 7 markers of V7.AUX.1 ("V7 must be inside M7 and M8") at (188.47 to 188.95, 67.95) um: the
  VSS strap of the macro grid over ``u_staging/g_bank[1].g_macro[2]`` ends on M7 at 67.98 um and the
  M8 strap above starts at 67.96 um, and the grid placed a row of V7 cuts in that 20 nm overlap
  (``via7_8_544_8_1_7``). r14's final database has the same via at the same place (read with odb);
  its drc run passed, since the deck runs on 128 of the die's 638 windows and r14's did not include
  this one. The defect comes from the grid stage, unchanged since commit 53f227a (the grid design of r09). It needs the macro grid's M7
  straps to reach past the M8 strap, or no via where they only touch.

No row was added to ``runs/signoff.csv``: the run is not signed off.

ECO revision
------------

``make eco-signoff THREADS=8`` ran the ECO script of commit 31c0397 on r15's closure-ECO database
from 08:10. Before routing its own timing (sign-off parasitics on the base nets, estimated wire load on
the new ones) read a worst mask path of +4.6 ps after its sizing pass, where the same figure was
-13.5 ps on r14's base and -38.2 ps on r13's: 180 cells added (3 flops, 8 load-split buffers), 17 base
cells resized, 197 of 200. Every signal wire (75,733 nets) was removed and routed again, with 0
violations at 09:54. The legalizer moved 13 of the 17 resized cells; their names went into the ECO
configuration's frozen exception list (commit 0a99003, pulled into the clone before the ECO's sign-off
run), read by comparing ``build/flow/eco.odb`` with ``build/eco/flow/eco_log_first.odb``.

Its own checks passed: eco-trace 9 of 9 and its twin failed as it must, the bench twin gave 16 of 16
runs as expected on the base RTL (the four LOG_FIRST runs fail there), and the scan shift passed on
all 16 chains of 13,630 flops of the ECO netlist.

``signoff run signoff/charadrius_loe_eco.toml --out build/signoff/eco -j 8`` (10:13 to 10:40):
**SIGNOFF FAIL**, 26 checks passed, among them frozen (10 of 10), equiv (6 of 6), bench, gatesim (24
of 24), coverage, mutants, rtl, lvs, routing, ir, clocks and drc. Open: slack, setup at SS misses by
**42.6 ps** on 373 of 30,248 endpoints, 3.965 ns in all (r13: 64.7 ps on 775). Failed: electrical, on
the base's slew nets (25 pins at SS, worst 368.5 ps on ``u_record_store/net9098``), and record, since
``runs/signoff.csv`` holds no row of the ECO revision. Its drc passed with the same sliver V7 vias in
its frozen grid: its sample of 128 windows did not include them.

The worst path (final-stage parasitics, the same -42.6 ps) runs from ``g_entry[25].kind_q[0]``, whose
clock arrives at 303.3 ps on the gate tree, through the ECO's ``eco_live``, ``eco_waiting``, the OR
that ``first`` needs and ``eco_first``, a mask (``eco_keep_8_33``), the age select, the grant
(``_19203_``, with ``place8978`` and ``place8977`` of 50.8 and 113.0 ps on 32 and 21 loads) and the
drain push (``_30734_`` to ``_30750_``) to ``u_media/queue_mask[1][3]``, whose clock arrives at
224.9 ps (early) on the register tree, with no reconvergence credit: 78 ps of the clock stand against
it, and the launching flop's QN carries 24 fF at 303 ps of slew (191 ps in the flop). The routed
revision read 47 ps worse than the script's own estimate. Attempts recorded: r10 -220.2, r11 -132.7,
r12 -64.7, r15 -42.6 ps; the row in ``signoff/pending`` now gives r15's figure and path.

What r15 shows
--------------

- The loop constraint does what the reserve needs: the select loop gained 91.7 ps at sign-off over r14
  for 0.03% of placed area, and the ECO's paths through it gained with it.
- The ECO's remaining miss is in the clock, not the loop: its worst paths end on the media queue masks
  of the ungated register tree, early, and start from window fields on the gate tree, late, with no
  shared clock path after the port. A designed offset between those two (the fields' gates earlier, or
  the media queue masks later) is the next attempt, beside a stronger drive of the kind flops' QN.
- Slew from long resistive wires is not seen before routing: placement estimates at global route read
  less than half of sign-off's slew on ``net9098``. The flow needs a slew repair on the routed block
  (new buffers, routed incrementally) or estimates that bound it before routing.
- The grid stage leaves a degenerate V7 array where a macro grid's M7 strap ends on an M8 strap.

Times: the flow to the base's second final stage took 2 h 42 min of wall time from the clean clone
(synthesis 05:27 to 05:30, the restart of global route at 06:09, detailed route 06:27 to 07:59, the
closure ECO's final stage at 08:09); the own checks 12 min on 4 threads; the base's sign-off run 25 min
(``-j 8``, beside the ECO's own checks); the ECO revision 1 h 48 min from its script to its final
stage (router 1 h 39 min, 37.9 GB peak), then its checks (12 min) and its sign-off run (27 min).

After the run
-------------

The grid stage now removes every V7 via whose overlap of M7 and M8 is under 100 nm (commit 00f4316). On r15's pin database the stage removed 16 such arrays, one at the top end of
each staging macro's VSS strap in the lower staging row (y = 67.95 um), and ``check_power_grid`` still
found every shape of VDD and VSS connected; an audit of the rebuilt grid found no M6-M7, M7-M8 or M8-M9
via under 100 nm on a side. The change has not yet been through a run of the flow, so its drop and its
drc are not measured.

Slew against the estimates before routing, on r15's base database (OpenSTA at SS with
``constraints/func.sdc``, once with sign-off's parasitics and once with placement estimates, the worst
load pin of each net): 33 nets read over 256 ps extracted (the repair's target with its 20% margin)
and 4 over 320 ps. Of the 25 worst, 21 are in ``u_record_store``, and extraction reads 1.14 to 2.14
times the estimate there; over the 218 nets that read more than 200 ps extracted the ratio has a median
of 1.16 and a 90th percentile of 1.50. A margin in the repair before routing large enough for the
record store's nets (320 ps over 2.14, about 150 ps) would buffer most of the block, so the remedy is
a slew repair on the routed block, or a look at why the record store's wires come out so much longer
or more resistive than their estimates; neither has been done.

The ECO revision's 373 missed endpoints at SS on its final-stage parasitics, by register: 160 media
queue tags (``u_media/g_queue[*].tag_q``, worst -24.1 ps), 157 window dependency rows (``row_q``,
-22.0 ps), 43 media queue masks (``u_media/queue_mask``, -42.6 ps), 11 media queue block numbers
(-3.2 ps), one walker row (-17.3 ps) and one transaction number (0.0 ps). The loop constraint covers
only the window's rows and valid bits, from the window's entry state; the ECO's paths start at the
kind and count flops, which it does not name, and half of them end in the media queue behind the
grant. Naming those starts and ends in the flow constraint, at the same reserve, is one step for the
next run; a designed clock offset between the window fields' gates and the media queue is another.

The same paths on the base, from the window's entry state and kind flops, at SS (OpenSTA, sign-off's
parasitics, propagated clocks; placement estimates on the placed database in brackets): to the
dependency rows and valid bits 222.8 ps (255.8), to the media queue tags 197.6 ps (245.3), to the media
queue masks 182.8 ps (266.0), to the media queue block numbers 246.7 ps (270.2), to the walker rows
246.2 ps (294.3). Every one of them had more than the 150 ps reserve, and the ECO revision reads 222 to
245 ps less on the first three (its wires differ from the base's everywhere, since it routes every wire
again). So the ECO costs these paths far more than the one gate level and re-buffering that the
reserve was sized for: its ``first`` term, the OR over 32 entries from the kind
flops (SDFHx1, whose QN took 191 ps into 24 fF on the worst path), reaches the masks at about 755 ps,
well after the ready bits that the base's loop waits for. Extending the flow constraint to these
starts and ends would not have moved placement, where every one of them already had more than the
constraint's 230 ps.
