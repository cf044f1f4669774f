r20: the mended RTL laid out again, the ECO revision on it with the base's clock wires
=====================================================================================

Two design bugs were mended in the RTL (commit 883ac5a): a store that opened a new copy of a line could
overwrite a newer accepted store's bytes with the cache's older copy (the stale-line hold now keeps it
out), and a refused first walker read was retried as a new first cycle that evaluated the unpaired
record again. The base revision was laid out again from that RTL, the functional ECO was made on the new
base with a route that keeps the base's clock wires (593f1bd, ee53bc6), and the IR drop was measured
from a bump map in which each bump carries one rail (593f1bd). The run used the working copy at
/work/main with ``build`` linked to a fresh folder, on 8 threads, from 20:58 on 26 December.

The mends and their tests
-------------------------

Each new test failed on the RTL of 93ef2c2 and passes on 883ac5a:

.. list-table::
   :header-rows: 1

   * - test
     - on the RTL before the mends
   * - ``test=directed``: lost update, one and two transactions, FLUSH_DELAY 0
     - media_wr_data of line 010005000 byte 0 expected 98 actual 3a
   * - ``test=directed``: refused first read, FLUSH_DELAY 3
     - C reached media at clk edge 941, not before U's line at 940
   * - ``test=holds,stale_line`` (model vectors)
     - vector cycle 347 field cache_rsp_hold expected 1 actual 0
   * - ``test=commits,walk_retry`` (model vectors)
     - vector cycle 519 field media_wr_valid expected 1 actual 0
   * - ``test=contention +seed=4`` under the new data check
     - media_wr_data of line 000040025 byte 18 expected a8 actual c9
   * - ``make trace``
     - stale_line grant 6 and walk_retry grant 18 differ from the model

The testbench's data check had compared each media write with the pending stores' own bytes, which
accepted the lost update; it now compares with the line's image after the accepted stores in
acceptance order. The directed cases were also run with the window and the testbench at 64 entries, on
copies, with the same outcome on both RTLs; three vector runs and the directed backpressure case assume
32 entries and fail at 64 on both. On the mended RTL, ``signoff run --only lock,design,bench,mutants,
coverage -j 4`` passed (bench 16 of 16, lines 100%, branches 98.9%, mutants 30 of 30 and control 17 of
20), ``make trace`` 8 of 8, the model tests 17 of 17, ``make model`` both models (59 s and 243 s), and
the ECO revision's bench 16 of 16 on the ported patch. The new control survivor, the reset value of the
recent-store flags in the intake, cannot be seen: a store after a reset counts only stores that
transferred after it.

Base revision: the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis; floorplan to scan swap
     - 21:02; 21:05
     - 67,025 cells (r19 67,096)
   * - placement
     - 21:17
     - setup -18.5 ps, total -3,924.1 ps (flow constraints with the loop reserve, placement estimates)
   * - clock tree
     - 21:28
     - setup -7.4 ps, hold +3.2 ps (r16 +1.3 and +0.9)
   * - global route
     - 21:56
     - 117 slew buffers on 61 nets, 1,072 hold buffers, the last slew pass 36 buffers on 18 nets and
       then no load pin over 320 ps; setup -16.2 ps, total -481.7 ps (r19 -5.0 and -11.4), hold
       +8.9 ps, 22,958 um2
   * - detailed route
     - 00:22
     - 0 violations; the router 2 h 20 min, 36.4 GB peak (r19 1 h 27 min, 34.8 GB)
   * - final stage; sign-off extraction, closure ECO, second final stage
     - 00:26; 00:41
     - closure ECO: setup -23.7 ps at SS before (r19 -3.0), 25 threshold swaps, +25.0 ps after; hold
       +2.5 ps at FF in the two-corner session, +3.8 ps with that corner alone (r19 +6.7)

Before the closure ECO the intake-to-staging path (``u_intake/insert_valid`` through the target's line
mask to ``u_staging/staged_be``) and paths into the record store's bitmap led, as on earlier bases; the
RTL change does not touch them.

Base revision: own checks and sign-off
--------------------------------------

Own checks (00:44 to 01:10, then stopped to leave memory to the ECO stage's router, and the rest after
it): trace 8 of 8 and its twin; power-sources (280 feed points a rail, 15 VDD and 14 VSS bumps) and its
twin with the rails swapped; check-final (75,515 standard cells, 12.1% SLVT, chains of 912 to 913 flops
on ``clk`` and 47 on ``pclk``); clock-tree (SS skew 99.1 ps, mean arrival 283.3 ps, insertion at most
340.5 ps, SRAM clock pins -45.9 to +14.3 ps from the registers' mean; FF skew 76.8 ps, mean 174.4 ps,
SRAM pins -30.4 to +12.8 ps) and its twin failing on the placed database; scan-shift 16 of 16 chains;
xcheck and its twin.

The sign-off run of the base started at 02:12, after the ECO stage's router.

ECO revision
------------

The first ECO stage stopped before routing: 203 cells. The new netlist folds the ready reduction
differently, with 89 uses of ready to mask (35 high while not ready, 54 low), so the script kept one
data-line term (r19: 27 of 32) to fit, and its hold repair at 5 ps of margin buffered six base
endpoints that read 2.5 ps at FF in its two-corner session besides the new ``CTRL`` flop (-3.1 ps).
With the margin at 2 ps (ee53bc6) the repair took one buffer: 197 cells added and 3 resized
(``u_window/_25600_`` AO33x2 to SL, ``u_window/place8476`` and ``place8530`` BUFx5 to BUFx10 SL), and
the script's estimate put the worst mask path at +9.8 ps.

The ECO stage's detailed route (commit 593f1bd's recipe) kept 2,152 of 2,152 clock wires fixed as in
the base and routed 28 clock nets again: the two leaves that gained the ECO's flops
(``clknet_leaf_822_clk``, the core synchronizer, and ``clknet_2_0__leaf_pclk``, the ``CTRL`` bit) and
26 leaf nets that have no wire in the base, since their BUFx8 drivers have no load. The router ended
with 0 violations after three passes (2,865, then 347, then 0), each sweeping the whole block, in
1 h 15 min with 41.1 GB peak; the 589 nets on changed cells have no open pin, and the legalizer moved
two resized base cells, which the stage wrote to ``eco_frozen.toml``.

The ECO revision's final stage, own checks and sign-off run followed from 02:11.

What failed or went unchecked
-----------------------------

- The sign-off runs of both revisions had not ended when this record was written.
- ``make signoff`` did not run as one command: the base's own checks were stopped at scan-shift-broken
  when the ECO stage's router reached 36 GB beside them, and the remaining checks and the sign-off
  run were started by hand after the router.
