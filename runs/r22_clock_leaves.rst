r22: clock leaves held to a radius, both revisions laid out again
=================================================================

Run r21 missed sign-off's clock slew at TT on both revisions: 82.1 ps (ECO revision 81.9) against
60 ps on 29 register clock pins, the worst at ``u_window/g_entry[18].tag_q[30]$_DFF_P_/CLK`` on
``clknet_2_3_0_u_window/g_entry[18].fields_clk``. Nothing in the flow bounded that slew: the flow
reads only the SS and FF views, the tree builder builds each leaf below a clock gate with its own
H-tree, and the own clock-tree check measured skew, insertion and the SRAM clock offsets only.

Cause
-----

Read on r21's routed base with its extracted parasitics at TT (the flow's ``final.spef`` gives the
same 82.094 ps at the same pin as sign-off's), and with the sinks' places read from the database:

- The leaf buffers leave 16 to 28 ps at their outputs; the rest is the wire from the buffer to the
  sink. The slew at a register clock pin follows its leaf's radius, the largest Manhattan distance
  from the leaf's buffer to one of its register clock pins:

  .. list-table::
     :header-rows: 1

     * - leaf radius
       - leaves
       - worst slew at TT
     * - up to 15 um
       - 1,492
       - 24.8 ps
     * - 15 to 20 um
       - 41
       - 28.0 ps
     * - 20 to 25 um
       - 17
       - 31.5 ps
     * - 25 to 30 um
       - 17
       - 56.3 ps
     * - 30 to 45 um
       - 96
       - 82.1 ps
     * - 45 to 65 um
       - 7
       - 77.2 ps

- Of the 120 leaves over 25 um, 119 were window entries' fields-clock leaves (the other, a media skid
  entry's leaf of 7 pins at 29.9 um, read 19.7 ps, since the pins sit together). Each entry's 48 field
  registers spread over about 70 x 23 um. Below the entry's clock gate the tree builder's H-tree split
  that region twice and stopped at 15 sinks a leaf (``Stop criterion found. Max number of sinks is
  15``), and then gave the sinks to its four leaves by count, not by place: entry 18's leaf
  ``clknet_2_3_0`` had its BUFx12 at (74.4, 72.8) and its sinks from x = 35.9 to 71.0 um, 41.3 um
  away at most. Two of the four buffers stood together at each end of a 6 um segment.
- The same tree on r20's placement happened to stay under the limit (33.8 ps at worst); nothing bound
  it.

The mend (commit e06439b)
-------------------------

- ``flow/scripts/clock_leaf_bound.tcl``, sourced by the clock-tree stage right after the tree builder
  and before the clock gates move to their own tree, holds every leaf, gated and ungated, to a radius
  of 20 um. A leaf over it is clustered again with its siblings (the leaves fed by the same net) by
  place: k-medians from a farthest-point start, the fewest clusters from the old leaf count up that
  keep each cluster within 20 um of its bounding box's centre and at 16 pins at most, a leaf buffer at
  each centre (the siblings' own first, new ones of the same cell after), the tree's depth kept, and
  the old leaves' dummy loads removed.
- ``scripts/clock_tree.tcl`` reads a third corner, typ, from the TT views (``TYP_LIBS``) and measures
  the larger of the rising and falling slew at every register clock pin; ``make clock-tree`` and
  ``make eco-clock-tree`` run it at TT against 60 ps beside SS and FF. ``make clock-tree-dir`` runs it
  on a ``final.odb`` and ``final.spef`` as they lie.

The check on r21's databases (copies of both revisions' ``final.odb`` and ``final.spef``, ``make
clock-tree-dir``, 13:37) fails as sign-off did, and SS and FF pass as before:

.. code-block:: text

   base:  clk   typ    13684   179.5   218.4   263.4    83.9      37     -47.2     -21.0     82.1    29
          FAIL clk at typ: slew 82.1 ps at u_window/g_entry[18].tag_q[30]$_DFF_P_/CLK, limit 60; 29 of 13684 register clock pins over
   ECO:   clk   typ    13686   179.5   218.8   264.4    84.9      37     -47.6     -21.0     81.9    29
          FAIL clk at typ: slew 81.9 ps at u_window/g_entry[18].tag_q[30]$_DFF_P_/CLK, limit 60; 29 of 13686 register clock pins over

The run used the working copy at /work/main, with ``build`` linked to the folder of r21; placement
and the stages before it were unchanged, so the base started from r21's placement (07:30 on
27 December, commit 56dc9ef, the same RTL and placement scripts) at 13:43, on commit e06439b, on
8 threads.

Base revision: the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - clock tree
     - 13:52
     - 1,670 leaves, 133 over 20 um (worst 62.6 um): 38 groups clustered again (32 window fields
       trees into 4 to 9 leaves each, one group of 24 ungated leaves, the staging write gate, the
       media output and three skid entries), 50 leaf buffers added, 151 dummy loads removed; worst
       radius 21.8 um after legalization. Slew at SS on placement estimates at most 31.3 ps (r21's
       tree on the same estimates 74.9 ps). Setup -35.7 ps, total -12,048.5 ps, hold -5.9 ps after
       the stage's legalization (r21 -14.9, -449.9, +3.8), 1,289 hold buffers; the worst paths ran
       from the core reset to ``media_wr_valid`` and into ``u_intake/head_data``, whose clock
       arrivals moved by under 5 ps.
   * - global route
     - 14:17
     - setup -26.2 ps, total -798.5 ps, hold +9.3 ps (r21 -28.7, -612.9, +8.8), no load pin over
       320 ps of slew; the clock-tree check at TT on this database's placement estimates read 29.2 ps
       at worst (0 of 13,684 pins over)
   * - detailed route
     - 16:35
     - 0 violations after 30,751 in the first pass, then 5,123, 4,023, 213 and a few; the
       router 2 h 15 min, 37.0 GB peak (r21 1 h 28 min, 37.1 GB)
   * - final stage
     - 16:39
     - setup -9.2 ps, total -35.5 ps, hold +10.7 ps on the flow's own extraction
   * - sign-off extraction; closure ECO; second final stage
     - 16:48; 16:49; 16:53
     - closure ECO on sign-off's parasitics: setup -9.2 ps at SS before (r21 -24.0), 29 threshold
       swaps from L to SL, no wire changed, +7.8 ps after; hold +10.7 ps at FF in the two-corner
       session and with that corner alone (r21 +6.7)

Before the closure ECO the worst paths ran through the transaction table, the record store and the
window's candidate cells (``u_txn_table/_13164_``, ``u_record_store/_10759_``,
``u_window/g_candidate[12].u_candidate/_13_`` among the swapped cells). On the first final stage's
database and extraction the clock-tree check at TT read 32.2 ps at worst, 0 of 13,684 register clock
pins over (skew 75.9 ps at TT).

Base revision: own checks
-------------------------

Run one after another from 16:57 to 17:22, beside the ECO stage (``--no-print-directory`` make
targets at ``THREADS=4``), every one passing: trace 8 of 8 and its twin; power-sources (280 feed
points a rail, 15 VDD and 14 VSS bumps) and its twin with the rails swapped; check-final (78,611
standard cells, 11.3% SLVT, 49.2% utilization of the L core from synthesized area, chains of 912 to
913 flops on ``clk`` and 47 on ``pclk``); clock-tree, below, and its twin failing on the placed
database; select-loop **223.4 ps** at SS on sign-off's parasitics against the 150 ps reserve (r21
213.4) and its twin at 1,000 ps (-26.6 ps); xcheck and its twin; scan-shift 16 of 16 chains (13,729
scan flops) and its twin failing on chain 3 alone.

.. list-table:: ``make clock-tree`` on the base (r21 in brackets)
   :header-rows: 1

   * - corner
     - skew
     - mean arrival
     - largest insertion
     - SRAM clock pins from the mean
     - worst slew at a register clock pin
   * - SS (limits 150 ps, 600 ps, -110 to +30 ps)
     - 94.5 ps (99.6)
     - 286.1 ps (288.2)
     - 334.9 ps (339.1)
     - -57.0 to -29.7 ps (-59.6 to -32.9)
     - 38.9 ps, not held
   * - FF (limits 100 ps, 400 ps, -80 to +20 ps)
     - 66.7 ps (76.3)
     - 176.2 ps (178.4)
     - 211.9 ps
     - -38.1 to -11.9 ps (-40.5 to -14.7)
     - 29.3 ps, not held
   * - TT (limit 60 ps of slew)
     - 75.9 ps, not held
     - 216.2 ps
     - 256.1 ps
     - -44.7 to -18.1 ps, not held
     - **32.2 ps**, 0 of 13,684 pins over (82.1, 29 over)

``pclk``: 49 registers, mean arrival 83.7 ps at SS and 50.7 ps at FF, skew 4.2 ps, slew at TT
21.1 ps at worst.

ECO revision
------------

The ECO stage (16:57 to 18:23, ``make eco_revision``) found 32 uses of ``ready``, one in each candidate
cell, all of them 0 while the entry is not ready, so every mask is an OA31 on the candidate net and no
entry takes a data-line term. With sign-off's parasitics on the base nets the worst mask path read
-50.7 ps before the resize loop, which resized 69 base cells and stopped with nothing left to change at
-2.6 ps on its estimates. The count was 131 cells added (one hold buffer among them) and 69 resized,
200 of 200; the legalizer moved 41 of the resized cells, which the stage wrote to ``eco_frozen.toml``.
The route kept 2,226 of 2,226 clock wires fixed as in the base and routed 23 clock nets again (the
leaves that gain the ECO's flops, ``clknet_leaf_47_clk`` and ``clknet_2_1__leaf_pclk``, and leaf nets
with no wire in the base). The router ended with 0 violations after 1 h 9 min (3,542, 351, 300, 24, 6,
then 0), 40.0 GB peak; the 615 nets on changed cells have no open pin.

The ECO final stage (18:23) read setup **-21.8 ps** at SS on its own extraction, on 49 endpoints, all
from ``u_intake/keepout_row[9]$_SDFF_PN0_/QN`` to ``u_txn_table/slot_unpaired[*]``. The ECO's
keep-out term of entry 9 (``eco_waiting_9``, an AO333) joins that flop's QN, whose net went from 1.4 fF
and 31 ps of slew in the base to 7.6 fF and 102 ps, and the flop's clock-to-output from 66.4 to 103.5
ps; the base path had +39.5 ps. The script's resize loop did not see it: it times the mask paths only,
and a base net that gains an ECO load keeps the base's parasitics in its view. r21's revision had the
same path as its worst at sign-off, +4.9 ps.

The revision therefore gained a closure stage on its routed database, like the base's
(``flow/scripts/eco_revision_closure.tcl``, 18:34 to 18:36, with the final stage again to 18:39; it
ran from the working copy and landed unchanged as commit 643a8e8):
threshold swaps that keep every wire, one at a time, the slowest swappable cell on the worst path
first, on the first final stage's extraction, and for each swap past the 200 one of the script's own
threshold-only resizes given back, the one with the most setup slack through it (at least 30 ps):

.. code-block:: text

   ECO script's count: 131 added, 69 resized, 0 moved, 200 of at most 200; 12 threshold-only resizes not moved
   before: worst setup slack at SS -21.8 ps
   u_window/_28253_     AO22x1_ASAP7_75t_SL -> AO22x1_ASAP7_75t_L (given back, 57.2 ps through it)
   u_intake/_06961_     AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL (119.3 ps in the cell, worst setup -21.8 ps)
   u_window/_30030_     AO22x1_ASAP7_75t_SL -> AO22x1_ASAP7_75t_L (given back, 55.2 ps through it)
   u_txn_table/place9501 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (81.7 ps in the cell, worst setup 1.3 ps)
   cells added 131, resized 69, moved 0, total 200 of at most 200
   worst setup slack at SS 5.1 ps
   worst hold slack at FF, that corner alone: 10.5 ps

The ECO revision's checks (18:40 to 18:46, beside the sign-off runs): eco-synth; eco-trace 11 of 11 and
its twin failing; the bench twin 16 of 16 runs as expected (the four ``LOG_FIRST`` runs fail on the base
RTL); eco-clock-tree on the routed revision (SS skew 97.7 ps, mean arrival 287.4 ps, SRAM pins -58.3
to -31.0 ps; FF 69.0 ps, 177.2 ps, -39.0 to -12.7 ps; TT worst slew 32.0 ps, 0 of 13,686 pins over);
scan shift 16 of 16 chains of the ECO netlist (13,732 scan flops). The checks that rebuild
``build/eco/source`` ran at 18:40 while the revision's first sign-off run read it, which stopped that
run's design and bench checks with FileNotFoundError; it was stopped and started again at 18:41, after
them.

Sign-off
--------

``signoff run signoff/charadrius_loe.toml --record --out build/signoff/final -j 7`` (18:28 to 18:56)
ended **SIGNOFF FAIL, 27 checks passed; electrical failed**. Clocks passed every item: slew at TT
32.23 ps at worst (``u_window/g_entry[30].tag_q[2]$_DFF_P_/CLK``), 0 of 13,733 pins over, in both
modes. Electrical failed at SS alone:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst u_window/_28588_/A2 0.332 ns (at most 0.32), u_window/_28523_/A2 0.3319 ns (at most 0.32)
   fail slew/shift/SS: 12 pins over; worst u_window/_28588_/A2 0.332 ns (at most 0.32), u_window/_28523_/A2 0.3319 ns (at most 0.32)

All 12 pins are A2 inputs of the window's AO22 cells on one net, ``u_window/net8815``, which a
BUFx5 (``u_window/place8815``) drives to 40 loads with 105.6 ps at its output; TT reads 313.2 ps and FF
310.0 ps there. Global route's repair (``repair_design -slew_margin 20`` on the last global routes)
left no load pin over 320 ps on its estimates; routed and extracted, the net reads 332.0 ps. A threshold swap of the
driver alone, timed on sign-off's SS parasitics, leaves 320.5 ps on 3 pins, so no swap that keeps the
wires mends it: the driver needs a stronger cell or the net a split before detailed routing, and the ECO
revision, which starts from the base's database, then needs its stage again. The ECO script resizes
the same buffer to BUFx10 SL in the revision, on its mask paths. The item stands in
``signoff/pending`` for the base.

Other figures of the base run: setup +7.8 ps at SS (``u_apb_regs.u_flush_delay_sync.q[0]$_SDFF_PN0_/QN``
to ``u_media/g_queue[6].tag_q[10]$_DFF_P_/D``), +682.2 ps in shift; hold +10.7 ps at FF, +30.7 ps at
SS; IR drop 2.05% (VDD, 14.4 mV) and 1.85% (VSS, 12.9 mV) at 234.3 mW; 78,611 placed cells, 11,376
um2 of standard cells, 663,889 um of wire; bench 16 of 16, gatesim 24 of 24, coverage 100% of lines and
98.9% of branches, mutants 100% and control 95%; record wrote 15 figures to ``runs/signoff.csv``.

``signoff run signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml --record
--out build/signoff/eco -j 7`` (18:41 to 19:07) ended **SIGNOFF PASS, 29 checks passed**: clocks 16 of
16 (slew at TT 32.0 ps at worst, 0 of 13,736 pins over); electrical 13 of 13 (worst
``u_record_store/place10513/A`` 315.4 ps at SS; the script resized ``u_window/place8815`` to BUFx10 SL,
and ``u_window/_28588_/A2`` reads 293.4 ps at TT); setup +5.1 ps at SS
(``u_intake/keepout_row[9]$_SDFF_PN0_/QN`` to ``u_record_store/g_bank[3].u_sram/u_macro/addr_in[4]``),
+682.2 ps in shift; hold +10.5 ps at FF, +30.8 ps at SS; IR drop 2.05% (VDD, 14.4 mV) and 1.85% (VSS,
12.9 mV) at 234.3 mW; frozen 10 of 10 (3 clock-tree and 41 placement exceptions; 131 cells added, 69
resized, 41 moved, 776 nets routed again); equiv 6 of 6 (592 of 592 outputs and 13,736 of 13,736
registers' next states proved equal to the netlist synthesized from the changed RTL); 78,742 placed
cells, 11,404 um2 of standard cells, 670,898 um of wire; bench 16 of 16, gatesim 24 of 24, coverage
100% of lines and 98.9% of branches, mutants 100% and control 90%.

``make views`` and ``make eco-views`` (19:07 to 19:12, beside the plain sign-off runs) wrote both
revisions' views from the ``--record`` runs' parasitics, one corner a session.

The base's pending row went into ``signoff/pending`` after its ``--record`` run, and the plain runs
followed:

- base, ``signoff run signoff/charadrius_loe.toml --out build/signoff/final_plain -j 7`` (18:56 to
  19:26): **SIGNOFF OPEN, 28 checks passed; electrical open**; record 17 of 17 against the rows that the
  ``--record`` run wrote.
- ECO revision, ``signoff run signoff/charadrius_loe_eco.toml -D
  frozen_except=build/eco/flow/eco_frozen.toml --out build/signoff/eco_plain -j 7`` (19:08 to 19:38):
  **SIGNOFF PASS, 30 checks passed**, record 17 of 17.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - clock slew at TT, base and ECO revision
     - 82.1 ps, 81.9 ps (29 pins over each)
     - 32.2 ps, 32.0 ps (0 over)
   * - base setup at SS, hold at FF
     - +7.8 ps, +6.7 ps
     - +7.8 ps, +10.7 ps
   * - ECO setup at SS, hold at FF
     - +4.9 ps, +6.7 ps
     - +5.1 ps (after the closure stage; -21.8 ps before), +10.5 ps
   * - worst signal slew at SS, base and ECO revision
     - 295.9 ps, not recorded here
     - **332.0 ps**, 315.4 ps
   * - clock skew at SS and FF (own check, base)
     - 99.6 ps, 76.3 ps
     - 94.5 ps, 66.7 ps
   * - select loop at SS
     - 213.4 ps
     - 223.4 ps
   * - placed cells, base
     - 78,772
     - 78,611
   * - base router
     - 1 h 28 min, 37.1 GB
     - 2 h 15 min, 37.0 GB
   * - verdicts
     - base OPEN, ECO OPEN (clocks)
     - base FAIL (``--record``) and OPEN (plain) on electrical; ECO PASS (``--record`` and plain)

``.ci/run`` passed from a clean clone of e06439b with an empty HOME and a bare PATH in 1,144 s, beside
the base's global route, and from a clean clone of d07fb61 in 1,031 s, run alone (19:38 to 19:56).
