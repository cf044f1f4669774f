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

Sign-off run
------------

The final stage placed filler (no decap, whose M1 shapes can break spacing to routed wires), wrote the
GDS and extracted parasitics. The whole sign-off run on that database took 37 minutes with 6 checks in
parallel: 23 checks passed and slack, electrical, ir, rtl and exceptions failed::

   FAIL  slack        37 of 42 items passed
        fail hold/func/FF: -0.013085 ns (at least 0), u_txn_table/slot_unpaired[3][19]$_DFFE_PP_/QN to
        u_record_store/g_bank[0].u_sram/u_macro/wd_in[19]; 24 of 43512 endpoints miss
        fail setup/shift/SS: -0.28172 ns (at least 0), rst_n to u_record_store/next_word[1]$_SDFFE_PN0P_/D
   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 24 pins over; worst u_record_store/_17692_/A1 0.4149 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 18.268 % (at most 3), 128 mV at u_staging/g_bank[0].g_macro[5].u_sram/u_macro
        fail drop/VSS: 16.895 % (at most 3), 118 mV at u_staging/g_bank[0].g_macro[7].u_sram/u_macro
   PASS  drc, lvs, routing, grid, gatesim, equiv, crossings, clocks, sdc, constrained, power, ...

Setup in func is met at every corner (+1.2 ps at SS). The shift-mode setup misses ran from ``rst_n``
through the synchronizer bypass, which with ``scan_mode`` at 1 joins the reset port to every register's
synchronous reset. The tester holds both resets released while it shifts, so the shift SDC now holds
them at 1 by case analysis and their bounds were dropped. Power is 236 mW, of which 209 mW is the
macros (6 mW each added to their Liberty power). The drop is a grid problem: 18 feed points a rail
carry about 19 mA each into 1.6 um M9 straps, and the average cell already sees 35 mV. The M8 and M9
straps must be widened and the grid analysed again, which means a rerun from the power grid stage.
The rtl failure is a naming one: synthesis packs the window's per-entry arrays into words, so the
netlist's ``u_window.eligible_count[1][0]`` is another bit than the RTL's. Equivalence between the
synthesized and final netlists passes, and the bench passes on both.

A second run of the timing checks alone (``--only corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions``, 23 minutes) on the same database with the new shift SDC left only the hold
and slew misses; the exceptions row of the pending list was then the only failure, because nothing
failed under it any more, and was removed.

Post-route ECO
--------------

The ECO stage repairs slew, setup and hold on the routed database and routes the changed nets again.
Three attempts failed before the fourth:

- Extraction in the ECO session itself rewrote the wires it read: detailed routing then reported
  1,316,797 violations at 40% and passed 38 GB, and was stopped. Extraction moved to a session of its own.
- The SPEF of that separate session, written without the timing libraries, read hold at FF as -1.6 ps
  where sign-off read -13.1 ps at the same SRAM inputs, so the repair saw almost nothing to do. The ECO
  now reads sign-off's own SPEF of each corner, and then sees -13.1 ps as sign-off does.
- Detailed routing stopped with DRT-1231 on a pin whose cell did not change
  (``u_record_store/bitmap[0][164]/SE``). Removing the wires of every net within 2 um of each changed
  cell did not help, so the stage now catches the error, removes the wires of the nets around the
  named pin and runs the router again.

On sign-off's parasitics the repair changed 282 cells and 6,934 nets lost their wires. The router got
past the first pin but stopped 25 minutes later at 70% of its first pass with DRT-1231 on another
flop's SE pin (``u_intake/write_data[482]``), and was stopped. Two more attempts kept every scan
enable net as routed, the second also keeping its wires, and repaired hold at a 5 ps margin (145 cells
changed, 3,485 nets rerouted). Both reported DRT-1231 again on the first pin,
``u_record_store/bitmap[0][164]/SE``, whose net had not been touched, and were stopped. A sixth
attempt ran ``pin_access`` before the router, which again found access points for only 3,708 pins,
and stopped on the same pin.

Each attempt spends about 25 minutes in the router's first pass over the whole block before the error,
so a cell-swap repair that needs no new wires was looked at instead. The worst hold path runs from
``u_txn_table/slot_unpaired[3][19]`` through OA22x2, AND4x1 (SLVT), INVx2 and a BUFx24 that drives four
banks' ``wd_in[19]``. Only the AND4x1 has a slower flavour in the kit's L and SL libraries, which is
worth a few picoseconds against the 13.1 ps miss, so this was not tried.

The routed and signed-off database of this run is therefore the one before the ECO, with the hold and
slew misses above.

Not done in this run: the post-route ECO through detailed routing, and ``make signoff`` as one
command from a clean checkout. A trial of a wider grid is in r08. The clean clone of ``.ci/run`` passed in
1,126 s.
