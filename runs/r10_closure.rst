Closure run
===========

r10 rebuilds the block from synthesis with every fix that the r07 sign-off and its records called for:
register names kept through synthesis, the post-freeze RTL changes of the record store and the keep-out
row, the grid of r09, SRAM clocks tapped ahead of the registers, scan chains ordered again after the
clock tree, a buffer beside each bank for shared SRAM data bits, the kit's hold buffers for hold repair,
and hold and slew margins measured on r07. It ran in the working build folder stage by stage, not as
one ``make signoff`` from a clean checkout.

Hold buffers by cause
---------------------

``scripts/hold_buffers.tcl`` follows each buffer that hold repair inserted forward through the buffers
and up to eight levels of gates behind it, and counts it under the endpoints that it delays.

.. list-table::
   :header-rows: 1

   * - cause
     - r07 final
     - r10 global route
   * - staging SRAM inputs
     - 4,783
     - 802
   * - record-store and table SRAM inputs
     - 154
     - 40
   * - scan inputs
     - 6,045
     - 517
   * - scan inputs that also feed a staging SRAM
     - 1,774
     - 6
   * - register data inputs
     - 3,011
     - 1,205
   * - shared by several kinds
     - 523
     - 30
   * - total
     - 16,290
     - 2,600

Three causes made most of the r07 buffers:

- The SRAMs' clock buffers sat at the driver of the net one level above their nearest register leaf,
  so each drove the wire to its macro, and the macros were clocked 21 to 110 ps after the registers'
  mean at SS (own measurement on r07 with sign-off's parasitics). Every SRAM input then needed the
  macro's 50 ps of hold plus that lateness. Each SRAM clock buffer now stands beside its macro and is fed
  from the inner tree net within reach whose arrival puts the macro about 50 ps ahead of the registers.
  At the clock-tree stage of r10 the 21 macros came out from 78 ps early to 55 ps late at SS, on
  placement estimates.
- The chains were stitched by location before the tree, and 9,289 of 13,580 hops joined flops on
  different leaves. Ordered again after the tree by clock gate and leaf, 1,622 hops do.
- Hold was repaired at 10 ps of margin with buffers only. The kit's HB1 to HB4 hold buffers are now
  free for hold repair, the margin after the tree is 5 ps, and the margin on global routes is 15 ps.

A first trial of the tree stage on the r07 placement with 20 ps of margin after the tree inserted
10,178 hold buffers, 7,917 of them on scan inputs whose short hops missed that margin by a few
picoseconds. The margins were then taken from measurement.

Hold margin
-----------

The hold slack of 43,214 endpoints of r07 at FF was read once on global-route estimates of
``groute.odb`` and once with sign-off's extracted parasitics of ``final.odb``.

.. list-table:: Fall of hold slack from global route to sign-off, r07 at FF
   :header-rows: 1

   * - endpoints
     - median (ps)
     - 99th percentile (ps)
     - largest (ps)
   * - register data inputs (13,477)
     - 1.0
     - 12.9
     - 32.2
   * - scan inputs (13,475)
     - 0.4
     - 7.4
     - 22.4
   * - scan enables (13,428)
     - 4.5
     - 24.7
     - 36.1
   * - SRAM inputs (2,834)
     - 4.6
     - 47.4
     - 77.3

The SRAM inputs fell most where one BUFx24 carried a bit of the record store's write data across four
banks (``wd_in[19]``, -13.1 ps at sign-off against +31.2 ps at global route). Such bits now get a buffer
beside each bank (1,631 buffers on r10). The scan enables are held constant in the functional mode and
timed at the 100 MHz test clock in shift, so their step does not set the margin. 15 ps covers the 99th
percentile of the data and scan inputs.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold buffers inserted
   * - clock tree (placement estimates)
     - -36.7
     - -688.7
     - +3.7
     - 1,491
   * - global route (flow SDC)
     - -15.0
     - -453.3
     - +6.7
     - 630

The flow SDC leaves ``scan_en`` free, so the flow's own figures include the scan-enable paths at the
functional clock. Timed with the functional SDC on a fresh global route, the worst setup path was -6.3 ps
into ``u_window/g_entry[24].row_q[17]`` (TNS -114.2 ps). Detailed routing was started there, since r07
went from -16.7 ps at global route to +8.1 ps after routing.

Detailed route
--------------

Detailed routing of ``groute.odb`` ended with no violation after 1 h 47 min on 8 threads, 35.8 GB at
its peak (``[INFO DRT-0267] cpu time = 13:19:29, elapsed time = 01:46:56, ... peak = 35783.4``). r07
had taken 1 h 45 min and 33 GB with 14,000 more hold buffers, so the router's time did not follow the
cell count here.

The final stage's own report, with in-session extraction and the flow SDC, gave -0.4 ps of setup at SS
and +3.1 ps of hold at FF. ``.ci/run`` passed from a clean clone of commit 1dc0e71 in 826 s, and its
``signoff run --early`` on the clean placement passed sdc, constrained and exceptions with the new
functional and shift SDCs.

Sign-off, in part
-----------------

``signoff run --only corners,parasitics,slack,electrical,rtl`` on r10's final database:

- rtl: every item proved (44,559 compare points, 4 resting on random cycles), so synthesis now keeps
  the registers' names. Only the stale pending row failed.
- electrical: every item passed, so no pin is over the slew limit.
- slack: hold met at every corner in both modes. Setup at SS in func misses by 0.4 ps at one endpoint
  (``u_apb_regs.u_flush_delay_sync.q[3]`` to ``u_media/g_queue[13].tag_q[13]``). Setup in shift misses by
  up to 4.36 ns on 47 pclk flops' scan enables: ``scan_en`` is now timed in shift with 5 ns of input delay
  on ``clk``, and the clk-to-pclk crossing bound of 1250 ps takes that path too. The shift SDC must
  time ``scan_en`` into the pclk flops on pclk.

Not yet run on r10: the rest of sign-off, the closure ECO, the own checks, the
select loop on extracted parasitics and the functional ECO on the routed database.

Shift-mode scan enable
----------------------

A first change timed ``scan_en`` on both test clocks (a second input delay on ``pclk``) and cut the two
cross references with ``set_false_path -from CLOCK -through scan_en -to OTHER``. Sign-off
(``--only corners,parasitics,slack,sdc,constrained,exceptions``) then failed constrained ("clk to pclk:
no bound on the paths to u_apb_regs.apb_prdata[0]/SE ... and 45 more; pclk to clk: no bound ... and 13727
more") and exceptions ("2 of 16 exceptions match no path in any mode"). A bound on that crossing must
be at most 1.25 ns and counts the 5 ns input delay, so no bound can be met while ``scan_en`` is timed
against one clock and read in the other.

The shift SDC now takes ``scan_en`` as what the test protocol makes it: a static control that the tester
changes only while both test clocks are stopped. It has no input delay in shift, a bound of 1250 ps from
the port to every register (``set_max_delay -ignore_clock_latency``) and no hold check; the integration
notes state the tester's side. The same partial sign-off on r10's final database then passed sdc (23
items), constrained (19) and exceptions, with setup in shift met at every corner (+711.4 ps at SS, the
worst path now a clk-to-pclk synchronizer input). Functional setup at SS still missed by 0.4 ps.

Select loop on extracted parasitics
-----------------------------------

``make select-loop`` on r10's final database with sign-off's SPEF: 107.4 ps against the 150 ps that the
specification keeps for the ECO (r07: 96.9 ps). The worst loop path runs from
``u_window/g_entry[8].mask_q[2]`` to ``u_window/g_entry[17].row_q[30]`` through 17 cells; its launch
clock arrives at 400.8 ps and its capture clock at 311.9 ps, so 89 ps of the loop go to skew between two
gated window branches. The tree is frozen for the ECO, so this stays open for the base.

Closure ECO
-----------

The first run of the stage on r10, with sizing, buffering and hold repair, changed 5 cells (11 setup
endpoints at SS, one slew and one hold buffer) and removed the wires of 204 nets around them. The
detailed router swept the whole block in every pass: the first took 24 min and left 2,558 violations
(330 of them M1 spacing that the next pass kept), the second 22 min and 1,021 violations, at 37 GB.
The third pass stopped with ``[ERROR DRT-1231] Pin u_window/g_entry\[8\].row_q\[22\]$_DFF_P_/SI does
not have access point``, a flop that the repair had not touched. The stage removed the wires of 172 nets
around it and started the same sweep again, and was stopped then: each attempt costs most of a full
route.

The miss needs no new cell. The stage now swaps cells on the worst setup path from the L to the SL
library (``flow/scripts/vt_swap.tcl``), which have the same pins and the same obstructions on every
routing and cut layer (the script compares them before each swap), so no wire changes and nothing is
routed. On sign-off's parasitics of the final database, 17 swaps took setup at SS from -0.4 to +4.8 ps;
hold at FF stayed at +3.1 ps in the stage's own timing.

The functional ECO does need routing. Its stage now removes every signal wire and routes the block again
on the kept global routes, in one detailed route of the flow's own length, rather than the incremental
route above.

Functional ECO (LOG_FIRST) on the routed base
---------------------------------------------

``make eco_log_first`` ran ``flow/scripts/eco_log_first.tcl`` on ``build/flow/eco.odb``, the base after
its closure ECO. A trial of its edits on ``droute.odb`` with placement estimates had read -33.7 ps of hold
at FF over the routed block and inserted 662 hold buffers on base nets; the stage now times the base's
nets on sign-off's extracted parasitics, and the new nets without wire parasitics. On eco.odb it added
169 cells: the ECO logic and three scan flops, 3 buffers for two slew misses and 2 hold buffers, with no
base cell resized or moved ("cells added 169, resized 0, moved 0, total 169 of at most 200"). Every
signal wire (75,868 nets) was then removed and the block routed again on the kept global routes:
31,182, 4,997, 3,995, 135, 6 and 0 violations after the passes, 2 h 09 min on 8 threads, 37.8 GB at its
peak.

Out of memory
-------------

The base's first whole sign-off run (``--record``, 4 checks at a time) ran beside that route. With the
own checks also running, the machine's 47 GB ran out at 17:48 and the kernel ended the sign-off
process (7.0 GB; its score had been raised so that the router would be kept). A second, partial run of
the remaining checks met the same end at 18:35 (8.3 GB). On this design a sign-off run cannot share
the machine with a detailed route, so the two now run one after the other.

Sign-off of r10
---------------

``signoff run signoff/charadrius_loe.toml --record`` on the base's final database after the closure
ECO, alone on the machine apart from the ECO revision's final stage and sign-off: SIGNOFF PASS, 28
checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), with an empty
pending list. Setup at SS +4.8 ps, hold at FF +5.6 ps, static drop 1.59% on VDD and 1.60% on VSS at
234 mW, mutants 30 of 30 and 19 of 20, drc and lvs pass. ``runs/signoff.csv`` holds its figures.

``signoff run signoff/charadrius_loe_eco.toml`` on the ECO revision's final database: SIGNOFF FAIL, 23
passed, frozen among them (169 cells added, none removed, resized or moved; 40,734 nets rerouted).
Failed:

- slack: setup at SS -220.2 ps on 1,725 of 30,248 endpoints, through ``first``;
- electrical: 39 pins over the 320 ps slew limit, worst ``eco_keep_14/C`` at 402.6 ps, where the
  unbuffered ``first`` drives 32 keep gates, and the three APB control ports that the ECO taps reach
  its logic without a buffer;
- gatesim: the three LOG_FIRST runs fail on the final netlist (the base runs pass); equiv and rtl find
  1,936 registers downstream of the window's grants whose next state differs, so the select edit is
  wrong where LOG_FIRST is 1;
- drc: 7 V7.AUX.1 markers near (188.5, 68.0) um in the rerouted block;
- record: no row for the ECO revision yet.

The ECO revision's scan shift (``scripts/scan_shift.py`` on its final netlist) passed on all 16 chains
with 13,630 flops.

The release bars on the base, ``signoff run signoff/charadrius_loe.toml --release`` on the same
database after the figures were recorded: SIGNOFF PASS, 29 checks passed (record among them, within 2%
of ``runs/signoff.csv``).

A trial of the ECO edits alone (unrouted, in a scratch copy of the project) tested one suspected cause of
the functional failure: that the script reads the tapped base flops' QN outputs with the wrong polarity.
With every base tap read as the register's value, ``signoff run --only gatesim,equiv`` failed the same
three LOG_FIRST runs (media_wr_addr c000004 where 4000068 was expected) and the CTRL read-back as well
(apb_prdata 00000801 for 00000803), and equiv found 1,937 registers that differ. The script's polarity
stands as committed, and the cause is still open.

The likely cause lies in the base netlist. The ECO moves the loads of the kept net
``u_window/candidate[i]`` to ``pick[i]``, but in the final netlist that net has only two or three loads
(3 for candidate[0] and [5], 4 for candidate[17], counting its driver), while the RTL's grant logic reads
every candidate bit in its own grant and in the other 31 entries' older-row masks. Logic synthesis
keeps the net but computes the age select from the candidates' own inputs, so the moved loads mask only
part of the select; with LOG_FIRST at 0, ``pick`` equals the candidate and every base run passes, as
seen. An ECO within the 200-cell budget needs a cut that the select's logic really passes through; the
select's whole cone, rebuilt from the ECO synthesis, is far larger.
