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
