Placement at 32 entries
=======================

The first placements stopped in the script before any timing was read. The tool's own lines::

   [ERROR ODB-0359] Attempt to change the origin of LOCKED instance ...
   Error: place.tcl, 70 invalid command name "NULL"
   [ERROR EST-0104] inconsistent parasitics state

The first came from moving locked cells while seeding the window region, the second from an odb call
that returns nothing in this OpenROAD, and the third from reading parasitics after the scan chains had
been stitched into the database without a new estimate. A real placement region was also tried. The
global placer booked about 16,100 um2 of fixed area into any region on this floorplan and diverged
(GPL-0302, GPL-0305), so the region is applied as a seed: after the initial placement the members are
mapped into a 75 x 75 um box in the corner under the notch and then placed freely. About half of
their area stays inside the box.

The run that completed (``make place``, RTL of commit 9d1903a, flow of commit 09a3ed5) reports::

   window region 75.0 x 75.0 um, 50% of 3231 um2 of members inside
   worst slack max -11.9
   tns max -47.6
   worst slack min -10.0
   Design area 21818 um^2 38% utilization.

The utilization line counts the bounding box. Against the L core of 42,248 um2 the placed area is
51.6%. Setup is within 5% of the period (at least -62 ps), with scan flops, clock gates, 5% derates
and 35 ps of uncertainty. The worst path is not the select loop. It runs from the S2 decision
(``u_intake/insert_valid``) through the window target decode, the record append's word request and
the record store's bank choice to the registered next word of a bank (``next_word[18]``), 26 cells
deep. The loop itself has slack at this stage. Hold is not repaired before the clock tree, so its
figure here only shows that repair is needed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed instances
     - 76,029
   * - tap cells
     - 8,535
   * - placed standard cells without taps
     - 67,473
   * - sequential cells
     - 13,479
   * - clock gates
     - 149
   * - timing repair buffers
     - 6,282
   * - SLVT share of standard cells
     - 11.6%

After the media and cache data pins at the lane ends were moved inside the die (commit 39d3986), the
landing checks placed the design again from a clean clone. The report::

   window region 75.0 x 75.0 um, 51% of 3231 um2 of members inside
   worst slack max 4.9
   tns max 0.0
   worst slack min -10.0

.. list-table::
   :header-rows: 1

   * - figure
     - commit 09a3ed5
     - commit 39d3986
   * - setup WNS at SS (ps)
     - -11.9
     - +4.9
   * - setup TNS at SS (ps)
     - -47.6
     - 0.0
   * - placed standard cells without taps
     - 67,473
     - 67,421
