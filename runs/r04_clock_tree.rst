Clock tree and first global route
=================================

The clock tree stage (``make cts``) ran with the scripts that were committed afterwards in 39d3986, the
route stage with the version before that commit's layer fix. The clock tree stage builds the tree, sources the SDC again with ``::clock_tree_built`` set so that the port
budgets count from the mean clock arrival, and repairs setup at the slow corner and hold at the fast
corner together. Its report::

   worst slack max -3.1
   tns max -6.0
   worst slack min 5.8
   tns min 0.0

The largest setup skew is 263 ps, between the latency of the S2 decision register (408 ps) and the
clock pin of the staging write register's clock gate (180 ps). That is the gate's own pin, ahead of
its leaf buffers, so the figure is not a skew between registers. Skew at port registers is for the
sign-off ``clocks`` check, which has not been run.

The first route stage repaired setup and hold on global routes and stopped before detailed routing,
because this OpenROAD no longer takes routing layers on ``detailed_route``::

   worst slack max -34.7
   tns max -593.6
   worst slack min -53.4
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Global-route parasitics cost about 30 ps of setup against the clock-tree stage, and hold repair did
not converge at a 20 ps margin. The layers are now given by ``set_routing_layers``, the hold margin was
lowered to 10 ps, and the route stage is being run again. Routing, GDS and the sign-off run have not
been reached, so no routed figure exists yet.

Later runs on the placement of r06 (clock-tree script as committed with this record):

- Clock tree with the SRAM clock pins on a far register leaf: setup +1.1 ps, but hold repair stopped at
  its buffer limit (RSZ-0060) after 15,869 buffers. Joining the SRAM clock pins straight to a parent
  clock net then put about 100 um of wire on that net, one leaf reached 335 ps, hold started at
  -378 ps and detailed placement failed (DPL-0036). One BUFx8 per SRAM placed beside the parent net's
  driver replaced both.
- Clock tree with those drivers and a 10 ps hold margin: setup +0.5 ps, TNS 0, hold +6.2 ps, with
  15,181 hold buffers (85,954 standard cells plus 8,535 taps, 9.4% SLVT).
- Route: global route finished without overflow. After repair and the incremental re-route, setup
  -16.7 ps, TNS -98.1 ps, hold -28.9 ps. Detailed routing was stopped at 30.5 GB of memory with
  8 threads, and again at 21 GB with 4 threads when it was 30% done with 6,380 interim violations,
  so no routed database exists.

The worst path at every stage runs from ``u_intake/insert_valid`` through the window's target-granted
logic, the intake's accept, the record append and the record store's search of a 256-bit free map to
``u_record_store/next_word``, 29 to 31 cells deep. The 15,000 hold buffers come from the SRAMs' 50 ps
input hold and from scan paths between clock-gated branches, and they are the likely cause of the
router's memory. Both are the next work.
