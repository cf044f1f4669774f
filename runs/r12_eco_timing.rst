ECO revision: the third timing attempt
======================================

r12 keeps r11's base revision (its routed database, closure ECO and SIGNOFF PASS) and its cut of the
select, and works on the ECO revision's setup miss (r11: -132.7 ps at SS) and its slew miss (11 pins).

Reading r11's routed ECO revision
---------------------------------

OpenSTA on r11's routed ECO database (``build/eco/flow/final.odb``) with the SS parasitics of its
sign-off run, the functional SDC and propagated clocks, and the ports set false (sign-off times them
against the tree), gave the worst path through a mask as sign-off did: ``entry_valid[21]`` QN 158 ps
after its clock (11 loads, 18 fF, 225 ps slew), the counted term (NOR2, 57 ps), the AO333 (84 ps),
NOR3, NAND2, ``first`` (OA21, 69 ps into 19.6 fF), its buffer (57 ps into 17.4 fF) and the AO31 mask,
then 716 ps of base logic (age select, the grant's buffers, the drain push) into a media queue entry
whose clock comes 73 ps before the window's. Of the 59 masks, the 35 AO31 masks fed by ``first``
miss; the 24 OA31 masks fed by ``~first`` do not. On two uses (entries 15 and 24) the base path alone,
the drain-full term through the AND tree into the use, misses by 43 and 32 ps once the mask's delay is
added.

Measured on that database, with every wire as routed:

.. list-table::
   :header-rows: 1

   * - change
     - worst slack through a mask (SS)
   * - none (r11 as signed off)
     - -132.7 ps
   * - every ECO cell of the select swapped from L to SL (174 cells; same footprints and pins)
     - -67.1 ps; the two base-only use paths -38.8 and -26.3 ps
   * - the same and 46 base cells on the worst paths swapped to SL (over the 200-cell budget)
     - -42.7 ps

The 11 slew misses of r11 are loads of ``rst_core_n`` (a BUFx6f with 32 loads across the block) and
the two synchronizer gates that the ECO had hung on it beside the select: the reroute lengthened the
net until its far pins in ``u_staging``, ``u_media`` and ``u_record_store`` read up to 440 ps. In the
base the same net's worst pin reads 294 ps.

Trials on the closure-ECO database
----------------------------------

With sign-off parasitics on the base nets and none on the new nets (the trial method of r11, whose
figures were optimistic against the routed result):

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - ``first`` at the masks
     - worst slack through a mask
   * - r11's structure, select cells in SL
     - 179
     - 695.5 ps
     - -14.6 ps (the use of entry 15)
   * - per-entry NOR3 with an AO31 idle term, NOR4 and NAND4 tree, AO331 masks taking each half
       of the window through AND2 gates with ``LOG_FIRST``, all SL
     - 176
     - 689.3 ps
     - -26.0 ps

The second structure takes the OA21 off the path but brings ``first`` only 6 ps earlier: the idle
term waits for the intake's keep-out inverter (INVx1, 4 loads, 528 ps), and the AO331 takes 40 ps
where the AO31 takes 20, on both of its inputs. It was not kept.

Trials of the sizing pass
-------------------------

Each on the closure-ECO database with sign-off parasitics on the base nets and a wire load on each new
net (the half perimeter of its pins at 0.35 fF a micron; at 0.25 the worst mask path read -46.4 ps
before any change, where the routed r11 revision with the same cells in SL read -67.1 ps):

.. list-table::
   :header-rows: 1

   * - pass
     - cells
     - worst mask path before, after
   * - 19 base cells resized, each the slowest changeable cell on the worst mask path (13 of them
       BUFx2, BUFx3 and BUFx5 buffers of the grants to BUFx6f and BUFx10 SL)
     - 179 added, 19 resized
     - -79.6, -47.9 ps
   * - first the spare loads (over 300 ps of slack) of the eight flops whose counted-term pins have
       the least slack split onto a buffer beside each (six elig_count bits and ``entry_valid[21]``
       among them), then 11 resizes, ECO cells strengthened once where that helped
     - 187 added, 11 resized
     - -79.6, -67.3 after the splits, -38.2 ps
   * - the same with every ECO cell strengthened up to twice
     - 179 added, 19 resized
     - -47.5 ps (two of the four strengthened buffers made it worse; a change that does so is now
       undone)

The trial cannot see the whole gain of a split: the base net keeps its extracted wire to the loads
that move. The second pass was kept. A make run of the first pass (commit 451334c) was stopped in its
detailed route for it, and one before that for a set_load option that OpenSTA refuses for nets, which
had left the first trials without wire loads.

The change
----------

The ECO script (commit 31c0397 and the commits before it) keeps r11's cut and structure, and:

- builds every cell from the counted term to the masks in SL, and the buffers that carry ``first`` and
  ``~first`` to the masks as BUFx6f;
- takes the synchronizer's reset from the nearest buffered copy of ``rst_core_n`` with at most 20
  loads (``u_window/net1327``), so that the core reset net keeps the base's shape;
- splits the spare loads of at most eight flops read by the counted terms, then within the cell
  budget resizes the slowest base cell on the worst mask path again and again; the resized cells are
  listed under ``frozen.except`` in the ECO configuration;
- counts a resized cell that the legalizer also moved once.

187 cells added and 11 resized, 198 of the 200.
