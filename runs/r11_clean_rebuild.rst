Clean rebuild and the ECO cut
=============================

r11 rebuilds the base revision from an empty build folder on a replaced machine, with the scripts of
r10 unchanged, and redesigns the ECO revision's edit of the select.

Base from an empty build folder
-------------------------------

``make eco_final`` at commit f3bf4a0 (the base scripts and RTL of r10) ran from an empty ``build/``
(a new link to an empty folder under /var/cache) on 8 threads, 22:18 to 01:17:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - synthesis
     - 22:22
     -
   * - floorplan, macros, pins, grid, scan swap
     - 22:23
     -
   * - placement
     - 22:31
     -
   * - clock tree
     - 22:54
     -
   * - global route
     - 23:09
     -
   * - detailed route
     - 01:06
     - 0 violations, 1 h 48 min, 36.0 GB peak (``DRT-0267``)
   * - final stage
     - 01:08
     - setup -0.4 ps at SS, hold +3.1 ps at FF, as r10
   * - sign-off extraction
     - 01:13
     - ``signoff run --only parasitics``, 309 s
   * - closure ECO
     - 01:14
     - 17 cells swapped from L to SL, no wire changed; -0.4 to +4.8 ps, as r10
   * - second final stage
     - 01:17
     - setup +4.8 ps, hold +3.1 ps

The own checks and the whole sign-off run followed as ``make base-signoff`` (results below). The
make targets ``base-signoff``, ``eco-signoff`` and ``signoff`` now run every own check and the sign-off
run even when one before fails, and fail at the end naming each failed part, so that one miss does
not hide the rest.

The ECO cut
-----------

r10's ECO revision failed function because the base netlist has no net that carries an entry's
candidate to the whole select: the kept ``candidate[i]`` nets have two or three loads. Tracing the
synthesized window showed why. For entry 3, the dependency row's 31 QN outputs feed an AND tree
(AND4, AND5, AND4, AND3) whose partial products are joined with ``~keepout`` and ``~drain_full`` before
the row is complete, and the complete products (a NAND2 with three buffers for the age select, and an
OA211) are what the select reads. For 13 entries synthesis builds two such trees, and for entry 11 two
trees share a partial product.

The script now traces, for each entry, the logic whose only inputs are the entry's dependency flops,
carries the row support forward to the first nets that depend on all 31 bits (the uses of
``ready[i]``), and masks every use. It simulates each use's cone with every dependency bit set and the
other inputs at random (32 trials) to find the value that the use holds while the entry is not ready,
and stops if a use takes both. On r11's netlist there are 59 uses: 35 are 1 while not ready and take an
AO31 mask, 24 are 0 and take an OA31.

Trials, each on the r11 database named, with the netlist edits and no routing:

.. list-table::
   :header-rows: 1

   * - trial
     - database
     - parasitics
     - cells
     - worst slack through a mask (SS)
     - function
   * - one AND factor of the row per tree masked (45 masks)
     - placement
     - none
     - 162
     - not timed
     - equiv 6 of 6, gatesim 24 of 24
   * - the same
     - global route
     - placement estimates
     - 171
     - -270.7 ps
     -
   * - the same, with ``repair_timing`` on the ECO nets only
     - global route
     - placement estimates
     - 
     - stopped: RSZ-3006 with base cells held, ODB-0372 with base nets held
     -
   * - registered ``first`` (model only)
     - 
     - 
     - 
     - 
     - rejected: in ``eco_log_first`` the bit was set in 25 cycles, 8 of them masked a candidate, and all
       8 were lost cycles with no grant, since the log entry had been granted in the cycle before;
       no grant was reordered
   * - the 59 uses masked
     - global route
     - placement estimates
     - 191
     - -122.6 ps (34 of 59 negative)
     -
   * - uses masked; stronger OR cells at the centre of their inputs (AO333 over three entries), one
       ``first`` and one ``~first`` gate with a buffer for every eight masks
     - global route
     - placement estimates
     - 177
     - -67.2 ps (32 of 59 negative)
     -
   * - the same with copies of the first gates in place of buffers
     - global route
     - placement estimates
     - 178
     - -90.5 ps
     -
   * - uses masked, buffers (as committed)
     - closure-ECO database ``eco.odb``
     - sign-off SPEF for base nets, no wires on new nets
     - 179 (hold repair included)
     - -19.2 ps (3 of 59 negative)
     - equiv 6 of 6, rtl pass, gatesim 24 of 24

The worst path on global-route estimates runs from ``entry_valid[21]`` (QN 154 ps after its clock:
11 loads, 17 fF) through the counted term, the AO333, NOR3, NAND2, ``first`` (OA21), its buffer and the
AO31 mask into the age select and the drain push to a media queue's clock-gate enable. With sign-off
parasitics the worst path is a base path, the drain-full term into entry 15's use, on which the AO31
adds 36 ps. The two limits are therefore the OR over 32 entries that ``first`` needs and the mask's
own delay on the use nets; the trial without wires on the new nets is optimistic.

Own checks and sign-off of the rebuild
--------------------------------------

``make base-signoff`` at commit 99ed6e8, 01:18 to 02:04, on the database built above:

- trace 6 of 6 and its twin, power-sources, check-final, scan-shift (16 chains, 13,627 flops) and its
  twin, xcheck and its twin, clock-tree-broken and select-loop-broken: pass;
- clock-tree: fails as on r10, SRAM clock pins -71.4 to +53.6 ps at SS and -43.5 to +31.0 ps at FF
  from the registers' mean, against -110 to +30 and -80 to +20; skew and insertion pass;
- select-loop: fails as on r10, 107.4 ps against the 150 ps reserve;
- ``signoff run signoff/charadrius_loe.toml`` (``-j 8``): SIGNOFF FAIL, 28 checks passed, among them
  slack (setup +4.8 ps, hold +5.6 ps), electrical, drc, lvs, ir, gatesim, equiv, mutants and record
  (within tolerance of r10's row in ``runs/signoff.csv``). routing failed: its OpenROAD session for
  tile 17 exited with -9, ended by the out-of-memory killer while the ECO revision's detailed route
  (below) ran beside it. The sign-off processes had been given an out-of-memory score of 1000 so that
  the router would be kept.

The sign-off step was then run again alone, once the ECO route had ended (the ECO revision's final
stage and, later, its own checks ran beside it): ``signoff run signoff/charadrius_loe.toml --record
--out build/signoff/final -j 8`` at commit a878246, 03:34 to 04:05: SIGNOFF PASS, 28 checks passed
(frozen, antenna, rebuilt, levels, faults and record not applicable), routing and drc among them. The
figures it wrote to ``runs/signoff.csv`` equal r10's, so the file is unchanged.

ECO revision
------------

``make eco_log_first`` at commit f36a782 started at 01:33 on the closure-ECO database: 179 cells
added, none resized, and every signal wire (75,807 nets) removed and routed again.
The router passed through 31,061, 5,091, 3,762, 104, 14 and 0 violations, 1 h 46 min on 8 threads,
37.6 GB at its peak, and the script counted "cells added 179, resized 0, moved 0, total 179 of at
most 200". The final stage read -132.7 ps of setup at SS and +5.0 ps of hold.

``make eco-signoff THREADS=4`` at commit a878246, beside the base's second sign-off run: the ECO
synthesis was reused (inputs unchanged), eco-trace passed 9 of 9 and its twin failed as it must, the
bench twin gave 16 of 16 runs as expected on the base RTL, and scan shift passed on all 16 chains
(13,630 flops). ``signoff run signoff/charadrius_loe_eco.toml``: SIGNOFF FAIL, 27 checks passed, frozen,
equiv, rtl, gatesim (24 of 24), bench, mutants, drc, routing and lvs among them. Failed:

- slack: setup at SS -132.7 ps on 1,807 of 30,248 endpoints, worst from ``entry_valid[21]`` QN to
  ``u_media/g_queue[13].tag_q[3]``, through the counted term, the OR, ``first`` and a mask into the
  drain push;
- electrical: 11 pins over the 320 ps slew limit at SS (7 at TT and FF), worst ``u_staging/_3970_/A``
  at 439.6 ps, base nets that the reroute of every wire lengthened;
- record: no row for ``charadrius_loe_eco`` in ``runs/signoff.csv``.

``make eco-views`` then wrote the ECO revision's views from this database, which is not signed off.
