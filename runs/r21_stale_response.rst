r21: the stale-line hold counts the store in S3, both revisions laid out again
==============================================================================

The stale-line hold of r20 counted, for each store, the stores in the input FIFO and in S2 in the cycle
after the store before it transferred, and took a store in S3 in that cycle as answered, because a
cache may act on a response in its own cycle. A cache need not: one with registered outputs forms the
store that it offers in a cycle at the edge that begins the cycle, before it sees that cycle's
response. With s1 (line L, bytes 0 to 31) in S3, p (another block) in the FIFO and x (L, bytes 32 to
63, formed before s1's response) transferring, x counted one store ahead, reached S1 after s1's copy
had been drained, and opened L in a new copy with the bytes from before s1, so the last media write of
L lost s1's accepted bytes. The count now includes S3 (commit 13f9e6b). In the cycle after a transfer
the FIFO and S2 hold at most two stores, so the count stays within 1 to 3 and the three recent stores
suffice. The pipeline model of the model checking counts the response register too, and its stale flag
now covers a store formed at the edge after the previous transfer (3c18954).

The run used the working copy at /work/main, with ``build`` linked to the folder of r20, whose stages
all ran again because their inputs' content changed from synthesis on, on 8 threads. Its final start
was at 07:18 on 27 December, from placement, on commit 56dc9ef.

The mend and its tests
----------------------

Each new test fails on the RTL of d62a60a and passes on 13f9e6b:

.. list-table::
   :header-rows: 1

   * - test
     - on the RTL of d62a60a
   * - ``test=directed``: ``stale_response`` and ``stale_response_split``, the case above with x in
       s1's transaction and in another, FLUSH_DELAY 0
     - "x, offered before s1's response was seen and opening L in a new copy, accepted" (clk edges
       635 and 637 when run alone)
   * - ``test=contention +seed=4``, with the testbench's cache agent forming half its offers at the
       edge that begins the cycle
     - media_wr_data of line 000040017 byte 0 expected bb actual 3d (the line-image data check)
   * - ``test=holds,stale_line`` (model vectors from a registered cache agent, rounds ``early`` and
       ``early_same`` added)
     - vector cycle 354 field cache_rsp_hold expected 1 actual 0; each new round alone fails at
       vector cycle 550 and 648
   * - model tests (22): a model whose count leaves out S3 accepts x and its media write of L differs
       from the accepted stores in bytes 0 to 31
     - (model only)
   * - pipeline model with the count leaving out the response register
     - invariant "a store that opens its line carries every accepted store to the line" failed after
       118,727 states

The two directed cases were also run with the window and the testbench at 64 entries, on copies: they
fail on the old RTL in the same way and pass on the new. On 13f9e6b, ``make ci-signoff THREADS=4``
(lock, design, bench, coverage, mutants) passed: bench 16 of 16, lines 100%, branches 98.9%, mutants
30 of 30, control 18 of 20 (survivors 94 and 102, as listed before); ``make trace`` 8 of 8; ``make
eco-trace`` 11 of 11; every base and ECO bench run on the patched RTL 16 of 16; ``make model`` both
models pass (1,383,163 states in 44 s, 4,440,424 states in 214 s). ``.ci/run`` passed from a clean
clone of 13f9e6b in 959 s with an empty HOME and a bare PATH.

On the RTL with the candidate cells (22d3378) a new control survivor appeared in the sign-off draw,
#98, entry 24's full-mask eligibility stuck at 0. The directed case "full block behind single lines"
(single lines fill entries 0 to 23 at FLUSH_DELAY 63, and a full block on entry 24 must leave ahead of
them once the near-full drain ends) fails on a copy of the RTL without that term for entry 24 ("ahead
of only 0 of 24 single lines") and passes on the RTL; the sign-off groups then passed with control 19
of 20 (survivor 94). ``.ci/run`` passed from a clean clone of 56dc9ef in 1,080 s, beside the base's
final stages.

Three starts of the layout were stopped before it routed:

- 05:03, on a first draft of the mend that kept four recent stores and a three-bit count. The
  reference model's count, logged over every vector case, never exceeded 3, which the bound above
  explains, so the fourth store was dead logic. Stopped in global route at 05:37 and started again on
  the RTL with three.
- 05:37, on 13f9e6b. A trial of the ECO script up to its route, on this run's global-route database,
  stopped on entry 0: the netlist folded the ready reduction into the age select with 108 uses of
  ``ready`` (89 on r20's netlist), two of which mixed it with other inputs and took both values while
  the entry was not ready. Without those two the script needed 214 cells before its hold repair, with
  no data-line term, against the budget of 200. Stopped in detailed route at 06:40.
- 06:40, on 22d3378, in which each entry's candidate is a cell that synthesis keeps
  (``loe_candidate``). The script's trial on the placed database found one use an entry. Global route
  then stopped with ODB-0373: its timing repair buffered ``u_window/candidate[16]``, which placement had
  set dont_touch with the other nets that the ECO finds by name, and which now drives the whole age
  select. Placement leaves the candidate nets to the repair since 56dc9ef, and the run started again
  from placement at 07:18.

On 56dc9ef's global-route database the ECO script ran to its route (hold repair and SPEF left out, as a
trial): 32 uses of ``ready``, all low masks, no data-line term, 130 cells before the hold repair, worst
mask path +247.3 ps on estimated loads.

Base revision: the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis; floorplan to scan swap
     - 06:42; 06:43
     - the candidate cells kept, 32 of them
   * - placement
     - 07:30
     - setup -80.9 ps, total -70,786.7 ps on placement estimates with the loop reserve, led by the
       ``scan_en`` fanout tree from its 625 ps input delay; the select loop through ``u_candidate``
       -35.7 ps against the reserve's 1,020 ps
   * - clock tree
     - 07:38
     - setup -14.9 ps, total -449.9 ps, hold +3.8 ps, 1,280 hold buffers
   * - global route
     - 08:03
     - setup -28.7 ps, total -612.9 ps (r20 -16.2 and -481.7), hold +8.8 ps, no load pin over
       320 ps of slew
   * - detailed route
     - 09:35
     - 0 violations; the router 1 h 28 min, 37.1 GB peak (r20 2 h 20 min, 36.4 GB)
   * - final stage; sign-off extraction, closure ECO, second final stage
     - 09:38; 09:47
     - closure ECO: setup -24.0 ps at SS before (r20 -23.7), 17 threshold swaps, +7.8 ps after; hold
       +6.7 ps at FF in the two-corner session and with that corner alone (r20 +3.8)

Before the closure ECO the worst paths ran through the transaction table and the record store
(``u_txn_table/_13164_``, ``u_record_store/_10759_`` among the swapped cells), as on earlier bases.

Base revision: own checks
-------------------------

Run one after another from 09:50 to 10:08, beside the ECO stage (``--no-print-directory`` make
targets at ``THREADS=4``), every one passing: trace 8 of 8 and its twin; power-sources (280 feed
points a rail, 15 VDD and 14 VSS bumps) and its twin with the rails swapped; check-final (78,772
standard cells, 11.5% SLVT, 49.2% utilization of the L core from synthesized area, chains of 912 to
913 flops on ``clk`` and 47 on ``pclk``); clock-tree (SS skew 99.6 ps, mean arrival 288.2 ps,
insertion at most 339.1 ps, SRAM clock pins -59.6 to -32.9 ps from the registers' mean; FF skew
76.3 ps, mean 178.4 ps, SRAM pins -40.5 to -14.7 ps) and its twin failing on the placed database;
select-loop **213.4 ps** at SS on sign-off's parasitics against the 150 ps reserve (r20 225.6) and its
twin at 1,000 ps (-36.6 ps); xcheck and its twin; scan-shift 16 of 16 chains (13,729 scan flops) and
its twin failing on chain 3 alone.

ECO revision
------------

The ECO stage (09:47 to 11:01, ``make eco_revision``) found 32 uses of ``ready``, one in each candidate
cell, all of them 0 while the entry is not ready, so every mask is an OA31 on the candidate net and no
entry takes a data-line term. With sign-off's parasitics on the base nets the worst mask path read
-47.8 ps before the resize loop, since each mask now sits between a candidate cell and the age select;
the loop resized 69 base cells (buffers to stronger SL ones, AO22 and inverters to SL), the last of
them at +8.3 ps, and stopped with nothing left to change at +8.7 ps on its estimates. The count was
131 cells added (one hold buffer among them) and 69 resized, 200 of 200, and the legalizer moved 38 of
the resized cells, which the stage wrote to ``eco_frozen.toml``. The route kept 2,177 of 2,177 clock
wires fixed as in the base and routed 23 clock nets again: the leaves that gain the ECO's flops
(``clknet_leaf_47_clk``, the core synchronizer beside ``u_window/entry_valid[16]``, and
``clknet_2_1__leaf_pclk``, the ``CTRL`` bit) and leaf nets with no wire in the base. The router ended
with 0 violations after 1 h 4 min (3,476, then 1,077, then 0), 40.8 GB peak; the 608 nets on changed
cells have no open pin. The ECO final stage (11:04) read setup +4.9 ps and hold +6.7 ps on its own
extraction.

The ECO revision's checks (10:08 to 11:08, beside the stage): eco-synth; eco-trace 11 of 11 and its
twin failing; the bench twin 16 of 16 runs as expected (the four ``LOG_FIRST`` runs fail on the base
RTL); eco-clock-tree on the routed revision (SS skew 101.1 ps, mean arrival 288.7 ps, SRAM pins -60.1
to -32.8 ps; FF 77.2 ps, 178.7 ps, -40.8 to -14.6 ps); scan shift 16 of 16 chains of the ECO netlist
(13,732 scan flops).

Sign-off
--------

``signoff run signoff/charadrius_loe.toml --record --out build/signoff/final -j 7`` (11:08 to 11:36)
and the ECO revision's run with ``-D frozen_except=build/eco/flow/eco_frozen.toml`` (11:10 to 11:38)
each passed every check but clocks, which failed on the clock pins' slew at TT:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1378 s
           fail slew/func/TT: 82.094 ps (at most 60), u_window/g_entry[18].tag_q[30]$_DFF_P_/CLK; 29 of 13733 pins over
           fail slew/shift/TT: 82.094 ps (at most 60), u_window/g_entry[18].tag_q[30]$_DFF_P_/CLK; 29 of 13733 pins over

The worst pin sits on ``clknet_2_3_0_u_window/g_entry[18].fields_clk``, a BUFx12 with 13 sinks over
40 x 14 um below the entry's clock gate; SS and FF pass, and r20's tree read 33.8 ps at worst. Mending
it means a stronger or nearer buffer in the routed base, and then the ECO stage again on that base,
which the session could not hold. The item stands in ``signoff/pending`` for both revisions, and both
runs were repeated with it (base 11:38 to 12:09, ECO revision 11:40 to 12:12):

- base: **SIGNOFF OPEN, 27 checks passed; clocks open**; setup +7.8 ps at SS (``u_apb_regs.u_flush_delay_sync.q[1]$_SDFF_PN0_/QN`` to ``u_media/g_queue[9].tag_q[19]$_DFF_P_/D``), +675.6 ps in shift; hold
  +6.7 ps at FF, +33.6 ps at SS; IR drop 2.15% (VDD, 15.1 mV) and 1.85% (VSS, 12.9 mV) at 234.4 mW; electrical 13 of 13
  (0 pins over; worst u_record_store/_18388_/A2 0.2959 ns (at most 0.32)); 78,772 placed cells, 11,388 um2 of standard cells, 668,018 um of wire;
  bench 16 of 16, gatesim 24 of 24, coverage 100% of lines and 98.9% of branches, mutants 100% and control 95%.
- ECO revision: **SIGNOFF OPEN, 28 checks passed; clocks open**; setup +4.9 ps at SS (``u_intake/keepout_row[9]$_SDFF_PN0_/QN`` to ``u_txn_table/slot_unpaired[11][27]$_DFFE_PP_/D``), outside the masks;
  hold +6.7 ps at FF, +33.4 ps at SS; IR drop 2.15% (VDD, 15.1 mV) and 1.85% (VSS, 12.9 mV); frozen 10 of 10 (3 clock-tree and
  38 placement exceptions); equiv 6 of 6 (592 of 592 outputs proved equal to the netlist synthesized from the changed RTL; 13736 of 13736 registers' next states proved equal to the netlist synthesized from the changed RTL); 11,416 um2 of standard cells, 675,084 um
  of wire.

``make views`` and ``make eco-views`` (11:18 to 11:22) wrote both revisions' views from the first
runs' parasitics, one corner a session; the fast Liberty gives ``media_wr_valid`` 408 ps from the clock
at the smallest load against 679 ps in the slow one.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - base setup at SS, hold at FF
     - +25.0 ps, +3.8 ps
     - +7.8 ps, +6.7 ps
   * - ECO setup at SS, hold at FF
     - +0.7 ps, +4.1 ps
     - +4.9 ps, +6.7 ps
   * - uses of ``ready`` masked; ECO cells
     - 89; 197 added and 3 resized
     - 32; 131 added and 69 resized
   * - select loop at SS
     - 225.6 ps
     - 213.4 ps
   * - clock slew at TT, worst
     - 33.8 ps
     - 82.1 ps (29 pins over 60 ps)
   * - IR drop VDD
     - 1.98%
     - 2.15%
   * - detailed route, base; ECO stage
     - 2 h 20 min; 1 h 15 min
     - 1 h 28 min; 1 h 4 min

What failed or went unchecked
-----------------------------

- Clock slew at TT on both revisions (above): neither revision of r21 is signed off.
- Both verdicts come from ``--record`` runs, in which record is not applicable. A plain run of the base
  (``--out build/signoff/final3 -j 6``, 12:14 to 12:49) then judged record against r21's rows: "SIGNOFF
  OPEN, 28 passed; open: clocks", record 17 of 17. The ECO revision had no plain run, and ``signoff run
  --release`` was not run.
- ``.ci/run`` from a clean clone of b24788c passed in 1,412 s, beside that plain run, which is over the
  20 minutes that CI is given.
- ``make signoff`` did not run as one command: the base's own checks and the ECO revision's checks
  ran by hand beside the ECO stage, and the sign-off runs after it.
- The own clock-tree check measures skew, insertion and the SRAM offsets, not slew, so it passed on a
  tree that sign-off's clocks check fails.
