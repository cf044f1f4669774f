Runs
====

Every run of the flow that decided something is listed here, failed ones too. Slack figures are at the
slow corner (setup) and the fast corner (hold) as the run's own report gives them. Before the clock
tree is built the clocks are ideal and hold is not repaired, so hold figures of those stages are not
sign-off figures.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01 synthesis, WINDOW_DEPTH 48
     - 08e55d7
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22,567 (11,050 cells, 11,517 macros)
     - ``r01_window_depth.rst``
   * - r02 synthesis, WINDOW_DEPTH 32
     - 9d1903a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,238 (8,721 cells, 11,517 macros)
     - ``r01_window_depth.rst``
   * - r03 placement, WINDOW_DEPTH 32
     - 09a3ed5
     - detailed placement
     - -11.9
     - -47.6
     - -10.0 (ideal clocks)
     - not routed
     - not run
     - 21,818 (51.6% of the L core)
     - ``r03_placement.rst``
   * - r04 clock tree
     - 39d3986 (see record)
     - clock tree, repaired at SS and FF
     - -3.1
     - -6.0
     - 5.8
     - not routed
     - not run
     - 23,417
     - ``r04_clock_tree.rst``
   * - r05 route, first attempt
     - 39d3986 (see record)
     - global route and repair; stopped at detailed routing (DRT-0509)
     - -34.7
     - -593.6
     - -53.4
     - not recorded
     - not run
     - 23,483
     - ``r04_clock_tree.rst``
   * - r06 placement, pins inside the die
     - 39d3986
     - detailed placement (landing checks from a clean clone)
     - +4.9
     - 0.0
     - -10.0 (ideal clocks)
     - not routed
     - not run
     - see record
     - ``r03_placement.rst``
   * - r07 route, from the clock tree of r04
     - 63ea1cd
     - global route, detailed route, fill and GDS (no post-route ECO)
     - +8.1 (extracted)
     - 0.0
     - -13.1 (extracted)
     - none
     - 0 router violations
     - 23,589 (55.2% of the L core)
     - ``r07_route.rst``
   * - r08 grid trial on r07
     - see record
     - M8 and M9 straps rebuilt at 2.0 um and 5.4 um pitch; power and ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - ``r08_grid_trial.rst``
   * - r09 grid design on r07
     - see record
     - whole grid rebuilt on copies of r07 (routed, and placed for global route); power and ir only
     - n/a
     - n/a
     - n/a
     - none at the first global route (placed database, both grids)
     - not run
     - n/a
     - ``r09_grid_design.rst``
   * - r10 closure, rebuilt from synthesis
     - 1dc0e71
     - detailed route
     - -15.0 (global route, flow SDC)
     - -453.3 (global route, flow SDC)
     - +6.7 (global route)
     - 0
     - 0 (router)
     - 22,857 at global route
     - ``r10_closure.rst``
   * - r10 closure ECO, threshold swaps
     - f96f2ca
     - sign-off
     - +4.8 (sign-off, SS)
     - 0.0
     - +5.6 (sign-off, FF)
     - n/a
     - 0 (no wire changed)
     - 22,857
     - ``r10_closure.rst``
   * - r10 ECO revision LOG_FIRST
     - f96f2ca
     - final stage
     - -220.2 (final stage, SS)
     - -255,338 (final stage)
     - +5.8 (final stage)
     - 0
     - 0 (router)
     - 169 cells added
     - ``r10_closure.rst``
   * - r11 clean rebuild, empty build folder
     - f3bf4a0 (flow), 99ed6e8 (checks)
     - sign-off
     - +4.8 (sign-off, SS; -0.4 before the closure ECO)
     - 0.0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc and routing pass (SIGNOFF PASS, second run)
     - 22,857
     - ``r11_clean_rebuild.rst``
   * - r11 ECO trial, uses of ready masked
     - f36a782
     - ECO edits, unrouted
     - -19.2 (SS, sign-off SPEF on base nets only); -67.2 on global-route estimates
     - n/a
     - +5.6 (FF)
     - n/a
     - n/a
     - 179 cells added
     - ``r11_clean_rebuild.rst``
   * - r11 ECO revision LOG_FIRST, uses of ready masked
     - f36a782
     - sign-off
     - -132.7 (sign-off, SS)
     - -135,270.6 (final stage)
     - +5.0 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc pass
     - 179 cells added
     - ``r11_clean_rebuild.rst``
   * - r12 ECO revision LOG_FIRST, SL select cells, load splits and base resizes
     - 31c0397 (flow), 32ae6f7 (sign-off)
     - sign-off
     - -64.7 (sign-off, SS)
     - -15,110 (sign-off, 775 endpoints)
     - +6.2 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc and routing pass
     - 187 cells added, 11 resized
     - ``r12_eco_timing.rst``
   * - r13 release run, one make signoff in a clean clone: base revision
     - 83bbde0
     - sign-off
     - +4.8 (sign-off, SS; -0.4 before the closure ECO)
     - 0.0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router); SIGNOFF PASS, 28 checks
     - 22,857
     - ``r13_release.rst``
   * - r13 release run, the same make signoff: ECO revision
     - 83bbde0 (ECO script of 31c0397)
     - sign-off
     - -64.7 (sign-off, SS)
     - -15,110 (sign-off, 775 endpoints)
     - +6.2 (sign-off, FF)
     - 0
     - 0 (router); SIGNOFF FAIL, 27 checks passed, slack open, record failed
     - 187 cells added, 11 resized
     - ``r13_release.rst``
   * - r14 one register tree and the gates' own tree, base revision
     - 2bfdf45, closure ECO stage 679be1e
     - sign-off
     - +3.5 (sign-off, SS; +3.5 before the closure ECO)
     - 0.0
     - +5.9 (sign-off, FF)
     - 0
     - 0 (router); SIGNOFF FAIL, 27 checks passed, electrical failed (7 slew pins on rst_core_n)
     - not read
     - ``r14_clock_tree.rst``
   * - r15 resets buffered, loop constrained to the ECO's reserve, base revision
     - e6316fe, global route b6e89d1
     - sign-off
     - +16.9 (sign-off, SS; -6.9 before the closure ECO)
     - 0.0
     - +6.7 (sign-off, FF)
     - 0
     - 0 (router); SIGNOFF FAIL, 26 checks passed, electrical (29 slew pins on 4 nets) and drc (V7.AUX.1, 7 markers in the grid) failed; select loop 222.8 ps
     - 11,089
     - ``r15_reset_loop.rst``
   * - r15 ECO revision
     - b6e89d1 (ECO script of 31c0397, configuration 0a99003)
     - sign-off
     - -42.6 (sign-off, SS)
     - -3,965 (sign-off, 373 endpoints)
     - see record
     - 0
     - 0 (router); SIGNOFF FAIL, slack open, electrical failed
     - 180 cells added, 17 resized
     - ``r15_reset_loop.rst``
   * - r16 slew repaired after the hold passes, grid slivers removed, base revision
     - e20b6fa (clean clone, one ``make signoff``)
     - sign-off
     - +17.5 (sign-off, SS; -9.2 before the closure ECO)
     - 0.0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF PASS**, 28 checks passed; every own check passes; select loop 225.2 ps
     - 11,093
     - ``r16_slew_grid.rst``
   * - r16 ECO revision
     - 92b1d29 (ECO script with data-line terms, on r16's base)
     - sign-off
     - -33.0 (sign-off, SS)
     - -556 (sign-off, 36 endpoints)
     - +7.0 (sign-off, FF)
     - 0
     - 0 (router); SIGNOFF FAIL, 27 checks passed, slack open, record failed (no row)
     - 192 cells added, 5 resized
     - ``r16_slew_grid.rst``
   * - r17 ECO revision: a data-line term for every entry that needs one, the routed worst paths' select cells
     - 40f6965 (ECO stage only, on r16's base in r16's clone)
     - sign-off
     - +13.9 (sign-off, SS; the ECO's own paths +14.9)
     - 0.0
     - +6.8 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF PASS**, 28 checks passed (``--record``; then ``--release``, see record)
     - 196 cells added, 4 resized (200); 11,125
     - ``r17_eco_terms.rst``
   * - r18 clean ``make signoff`` of release 1.2 (stopped by the session's end)
     - b3c48b5 (``v1.2``, clean clone)
     - global route, compared
     - -5.0 (global route, as r16)
     - -11.4 (r16 -12.4)
     - +15.0 (global route)
     - 0
     - not reached
     - 22,860 (design area)
     - ``r18_clean_rebuild.rst``
   * - r19 clean ``make signoff`` of release 1.2, base revision
     - b3c48b5 (``v1.2``, clean clone)
     - sign-off
     - +18.9 (sign-off, SS; -3.0 before the closure ECO)
     - 0.0
     - +6.7 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF PASS**, 28 checks passed; ``--release`` SIGNOFF PASS
     - 11,094 (cells)
     - ``r19_clean_release.rst``
   * - r19 clean ``make signoff`` of release 1.2, ECO revision
     - b3c48b5 (``v1.2``, clean clone)
     - sign-off
     - +7.2 (sign-off, SS)
     - 0.0
     - +6.3 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF PASS**, 29 checks passed; ``--release`` SIGNOFF PASS
     - 196 cells added, 4 resized (200); 11,126
     - ``r19_clean_release.rst``
   * - r20 base revision from the mended RTL
     - 883ac5a to ee53bc6 (working copy)
     - sign-off
     - +25.0 (sign-off, SS; -23.7 before the closure ECO)
     - 0.0
     - +3.8 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF PASS**, 28 checks passed (``--record``)
     - 11,192 (cells)
     - ``r20_mends_relayout.rst``
   * - r20 ECO revision, clock wires kept
     - ee53bc6 (working copy)
     - sign-off
     - +0.7 (sign-off, SS)
     - 0.0
     - +4.1 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF PASS**, 29 checks passed (``--record``)
     - 197 cells added, 3 resized (200); 11,232
     - ``r20_mends_relayout.rst``
   * - r21 base, first draft of the S3 count (four recent stores)
     - working copy after d62a60a
     - global route (stopped)
     - -8.4 (global route)
     - -176.2
     - +15.0
     - n/a
     - n/a
     - n/a
     - ``r21_stale_response.rst``
   * - r21 base from 13f9e6b, flattened candidate logic
     - 13f9e6b
     - detailed route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a; ECO trial on its global route: 108 uses of ready, 214 cells
     - n/a
     - ``r21_stale_response.rst``
   * - r21 base with the candidate cells, candidate nets dont_touch
     - 22d3378
     - global route (stopped, ODB-0373)
     - -15.9 (clock tree)
     - -2,703.6
     - +3.5
     - n/a
     - n/a
     - n/a
     - ``r21_stale_response.rst``
   * - r21 base revision
     - 56dc9ef (working copy)
     - sign-off
     - +7.8 (sign-off, SS; -24.0 before the closure ECO)
     - 0.0
     - +6.7 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF OPEN, 27 checks passed; clocks open** (``--record``)
     - 11,388 (cells)
     - ``r21_stale_response.rst``
   * - r21 ECO revision, one mask an entry
     - 56dc9ef (working copy)
     - sign-off
     - +4.9 (sign-off, SS)
     - 0.0
     - +6.7 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF OPEN, 28 checks passed; clocks open** (``--record``)
     - 131 cells added, 69 resized (200); 11,416
     - ``r21_stale_response.rst``
   * - r22 base revision, clock leaves held to 20 um
     - e06439b (working copy)
     - sign-off
     - +7.8 (sign-off, SS; -9.2 before the closure ECO)
     - 0.0
     - +10.7 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF FAIL, 27 checks passed; electrical failed** (``--record``: slew 332.0 ps at SS on 12 pins of ``u_window/net8815``), then SIGNOFF OPEN, 28 passed (plain, with the item pending); clocks pass (32.2 ps at TT)
     - 11,376 (cells)
     - ``r22_clock_leaves.rst``
   * - r22 ECO revision, with its closure stage
     - e06439b and 643a8e8's closure stage (working copy)
     - sign-off
     - +5.1 (sign-off, SS; -21.8 before the closure stage)
     - 0.0
     - +10.5 (sign-off, FF)
     - 0
     - 0 (router); **SIGNOFF PASS, 29 checks passed** (``--record``), then SIGNOFF PASS, 30 passed (plain)
     - 131 cells added, 69 resized (200); 11,404
     - ``r22_clock_leaves.rst``
