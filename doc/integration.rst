================================
Charadrius-LOE integration notes
================================

Charadrius-LOE is delivered to the controller's top level as one hardened
block, ``charadrius_loe``, with an L-shaped outline in a 280.80 x 210.60 um
box. The notch in its north-east quarter (140.40 x 105.30 um) holds the cache's
tag pipeline, and the cache port abuts the block on the notch's two inner
edges. The block has two clock domains, each with a reset, and it synchronizes
all crossings between them inside.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Functional mode
     - Shift mode
     - Notes
   * - ``clk``
     - 800 MHz (1,250 ps)
     - 100 MHz
     - Core, cache port and media port. Pin at the notch corner.
   * - ``pclk``
     - 100 MHz (10 ns)
     - 100 MHz
     - APB registers. Pin on the west edge.

``pclk`` is asynchronous to ``clk``, and the top level must time no path
between them. A signal that crosses inside the block goes through a
two-flop synchronizer or the snapshot handshake. The port budgets below count
from the mean clock arrival at the block's registers, as the constraints and
sign-off time them, and not from the clock pin. The block's own clock
insertion delay is part of its Liberty view.

.. list-table:: Mean clock arrival at the registers after the clock pin, from the clock-tree check on run r22's final databases (commit e06439b), extracted
   :header-rows: 1

   * - Clock
     - Revision
     - SS
     - TT
     - FF
   * - ``clk``
     - base
     - 286.1 ps
     - 216.2 ps
     - 176.2 ps
   * - ``clk``
     - ECO
     - 287.4 ps
     - 217.3 ps
     - 177.2 ps
   * - ``pclk``
     - base
     - 83.7 ps
     - 62.7 ps
     - 50.7 ps
   * - ``pclk``
     - ECO
     - 83.8 ps
     - 62.8 ps
     - 50.8 ps

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 22 16 22 40

   * - Ports
     - Clock
     - Input and output delay
     - Notes
   * - ``cache_*``
     - ``clk``
     - 500 ps
     - abutting the cache
   * - ``media_*``
     - ``clk``
     - 625 ps
     -
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     -
   * - ``scan_*``
     - both
     - 5 ns
     - shift mode only

Each port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 8 fF in the
block's constraints. The block is timed for setup at SS (0.63 V, 100 C) and for
hold at SS and FF, with 35 ps of setup and 8 ps of hold uncertainty and 5%
derate.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Covers the two-flop reset synchronizer and one clock edge for the
       synchronous resets, with a cycle of margin.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Covers the same on ``pclk``, and lets the core lower its snapshot
       acknowledge (at most three ``clk`` cycles) before the APB side samples
       it again.

Either reset can be asserted alone, at any time, or both together. Each
asserts asynchronously and is released synchronously inside the block. In
scan mode (``scan_mode`` = 1) both synchronizers are bypassed and the resets
act directly.

After ``rst_n`` is released, the core initializes its transaction table for
256 cycles. Counting the first ``clk`` edge that samples ``rst_n`` high as
edge 0, the synchronized reset releases at edge 1, the table rows are written
in cycles 1 to 256, and ``cache_st_ready`` rises in cycle 258 when
``CTRL.ENABLE`` is 1.

A core reset drops all pending blocks and all stores that have been
transferred but not answered. The controller must therefore treat a core reset
as losing the accepted lines that have not yet been written to media.

.. list-table:: Ports during a reset of one domain
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - ``rst_n`` alone (core)
     - ``presetn`` alone (APB)
   * - ``cache_st_ready``
     - 0 from the moment ``rst_n`` falls until cycle 258 after the release.
       No store transfers at the edge after ``rst_n`` falls.
     - Unchanged. ``CTRL.ENABLE`` returns to 1, which the core sees two to
       three ``clk`` cycles later.
   * - ``cache_rsp_*``
     - A response present in the cycle in which ``rst_n`` falls is still
       valid at the next edge. After that edge ``cache_rsp_valid`` is 0, and
       unanswered stores get no response.
     - Unchanged.
   * - ``media_wr_valid``, ``media_wr_addr``, ``media_wr_data``
     - ``media_wr_valid`` is 0 from the moment ``rst_n`` falls, so an offered
       write is withdrawn without a transfer. It stays 0 until new lines
       exist.
     - Unchanged. The core keeps accepting and draining.
   * - ``media_wr_ready``
     - Ignored.
     - Used as normal.
   * - ``apb_*``
     - ``CTRL`` accesses complete normally and ``CTRL`` keeps its value.
       Reads of core registers complete with ``apb_pslverr`` = 1 and
       ``apb_prdata`` = 0 during the reset and the initialization.
     - ``apb_pready`` is 0 while ``presetn`` is low and until the
       synchronizer releases, two ``pclk`` edges later. An access in progress
       is abandoned. ``CTRL`` returns to ``ENABLE`` = 1 and
       ``FLUSH_DELAY`` = 8.

A store offered in the first cycle after ``rst_n`` rises waits until
``cache_st_ready`` rises. An APB access started in the first ``pclk`` cycle
after ``presetn`` rises gets wait states until the synchronizer releases and
then completes normally. When both resets are asserted, each domain behaves as
in the table.


Scan
====

The block has 16 scan chains, stitched by location. Chains 0 to 14 are on
``clk`` and chain 15 on ``pclk``, on ``scan_in[15:0]`` and ``scan_out[15:0]``.
In shift mode both clocks run at 100 MHz with ``scan_en`` = 1 and
``scan_mode`` = 1. ``scan_en`` is also the test enable of the clock gates, so
all gated clocks run during shift, and ``rst_n`` and ``presetn`` must be held
high. The tester changes ``scan_en`` only while both test clocks are stopped,
between the last shift edge and the capture edge and back, and no later
than 1.25 ns before the next rising edge of either clock: the block is
timed to bring the enable to every scan flop and clock gate within one core
period of the port, with no relation to either clock. No chain ends on the first stage of a synchronizer. In functional mode the top level holds ``scan_en`` and
``scan_mode`` at 0.


Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V at the
typical corner. Signals use M1 to M7, and M8 and M9 carry the block's power
mesh, so the top level routes no signal across the block.

The block is fed from the controller's bumps on a 40 um grid that starts
20 um in from the block's south-west corner. Each bump carries one net, and
the nets alternate along every row and column. The bump in column i and row j,
counted from 0 at the south-west corner, is centred at x = 20 + 40i um and
y = 20 + 40j um. It carries ``VDD`` where i + j is even and ``VSS`` where it is
odd. The 29 bumps inside the L are the block's, 15 on ``VDD`` and 14 on
``VSS``.

.. list-table:: Bump map (north at the top, positions in um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 20
     - 60
     - 100
     - 140
     - 180
     - 220
     - 260
   * - 180
     - VDD
     - VSS
     - VDD
     - VSS
     - notch
     - notch
     - notch
   * - 140
     - VSS
     - VDD
     - VSS
     - VDD
     - notch
     - notch
     - notch
   * - 100
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 60
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 20
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

At every bump the top level must provide one pad of at least 16 um square,
centred on the bump and on the bump's net only. The pad connects to every M9
strap of its own net under it and must have no via to the straps of the other
net, which also run under it. The M9 straps run north to south, 2.0 um wide at
a pitch of 5.4 um for each net (``VSS`` centred at x = 4.16 + 5.4k um and
``VDD`` 2.4 um east of each ``VSS`` strap), so a pad covers two or three
straps of its net. The pads at (140, 140), (140, 180), (180, 100), (220, 100)
and (260, 100) um reach past the notch edges, and only their part over the
block is connected.

The sign-off IR-drop check models each pad as seven points along each of its
straps, spread evenly over the length that the pad covers. A pad is required
because M9 is thin (0.4 ohm a square). Fed at one point, the current of a bump
crowds into one strap, and the drop stays above 3% even with the widest M8 and
M9 straps. The pitch is 40 um because three bump rows then fall inside the
south-east arm, which holds the staging macros. At 45 and 50 um only two rows
fall there, and the drop estimated on the placed block exceeds 3% on ``VSS``.

The block's static drop budget is the whole 3% of the supply (21 mV) on each
rail, because the share of the controller's grid is accounted for at the top
level. Each macro is taken as 6 mW, 126 mW for the 21 macros.


Views
=====

Both revisions, the base revision and the ECO revision with
``CTRL.LOG_FIRST``, are handed to the top level with the same outline, pins
and power grid.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - View
     - Base revision
     - ECO revision
   * - GDS
     - ``build/flow/views/charadrius_loe.gds``
     - ``build/eco/flow/views/charadrius_loe.gds``
   * - LEF
     - ``build/flow/views/charadrius_loe.lef``
     - ``build/eco/flow/views/charadrius_loe.lef``
   * - Liberty
     - ``charadrius_loe_slow.lib`` (SS), ``charadrius_loe_fast.lib`` (FF)
     - the same names under ``build/eco/flow/views/``
   * - netlist
     - ``charadrius_loe.v``, routed, scan inserted
     - the same name, with the ECO's cells and flops
   * - SPEF
     - ``charadrius_loe_slow.spef`` (SS), ``charadrius_loe_fast.spef`` (FF)
     - the same names
   * - SDC
     - ``charadrius_loe_func.sdc``, ``charadrius_loe_shift.sdc``
     - the same files, since the ports are the same

The GDS shows the macros as placed. The LEF is an abstract with the L outline,
pins and routing obstructions. Each Liberty view is written in a session with
only its own corner loaded, and from the functional constraints without their
driving cell, so that no arc carries a driver's delay. The kit's extraction
rules have one process corner, so the SS and FF files, each copied from the
sign-off extraction of its corner, hold the same parasitics. ``make views`` and
``make eco-views`` build the views of the base and the ECO revision from the
final database of each.


Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Edge
     - Ports
   * - notch, vertical inner edge
     - ``cache_st_valid``, ``cache_st_ready``, ``cache_st_addr``,
       ``cache_st_txid``, ``cache_st_kind``, ``cache_rsp_*``, and ``clk`` and
       ``rst_n`` at the corner
   * - notch, horizontal inner edge
     - ``cache_st_data``, ``cache_st_be``
   * - south
     - ``media_*``
   * - west
     - ``apb_*``, ``scan_*``, ``pclk``, ``presetn``

The pin shapes and layers are those of the LEF view.
