Detailed route and post-route ECO
=================================

The route stage was split into three stages so that each saves its database: ``groute`` (global
route, repair on global routes, incremental re-route), ``droute`` (detailed route of that database)
and ``eco`` (repair on extracted parasitics of the routed block, then an incremental route).

Global route
------------

The global-route database is the one of r04, made by the commands that ``flow/scripts/groute.tcl``
now holds. Its report::

   worst slack max -16.7
   tns max -98.1
   worst slack min -28.9
   Design area 23589 um^2 41% utilization.

A clean clone of the repository rebuilt the flow up to this stage. The placed database came out byte
for byte the same and the clock tree report was identical, but global route gave -16.6 ps, TNS
-133.0 ps and hold -29.0 ps on the same area. The clock tree and repair steps do not repeat bit for
bit at 8 threads, so a rebuild from a clean checkout reaches a routed database within about 0.1 ps
of WNS of this one, not the same one. An earlier clone, whose clock tree named the SRAM clock nets
apart from their drivers, gave -15.6 ps and hold -15.8 ps, which is why the clock tree script keeps
the old names and the ECO stage renames the nets.

Detailed route
--------------

Detailed routing ran on 8 threads for 1 h 45 min and peaked at 33.0 GB. The violations fell from
30,693 after the first pass to none::

   [INFO DRT-0199]   Number of violations = 30693.
   [INFO DRT-0199]   Number of violations = 4681.
   [INFO DRT-0199]   Number of violations = 3489.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

After the third pass most markers were M2 end-of-line keep-outs (1,200) and M3 spacing (628), all
in the densest part of the window. Signal wire is 684,190 um with 959,733 vias, nothing above M7.

Post-route ECO
--------------

With parasitics extracted from the routed block, setup met at SS and hold missed at FF::

   before the eco
   worst slack max 8.1
   tns max 0.0
   worst slack min -13.1

The worst hold endpoints were record-store SRAM data inputs (``wd_in``, -13.1 ps). Hold repair with an
8 ps margin added 6 buffers, 226 cells changed in all and 452 nets lost their wires and were routed
again.
