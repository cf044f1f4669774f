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

Routed ECO revision
-------------------

``make eco_log_first`` at commit 31c0397 ran on r11's closure-ECO database, 06:51 to 08:47 on 8 threads:
the edits took 6 minutes, and every signal wire (75,776 nets) was removed and the block routed again
through 31,298, 4,036, 143, 2, 1, 1 and 0 violations. The script counted "cells added 187, resized 11,
moved 0, total 198 of at most 200". ``make eco_revision`` (the final stage) then read -64.7 ps of setup
at SS and +6.2 ps of hold.

The own checks of the ECO revision, run one by one as ``make eco-signoff`` runs them: eco-synth,
eco-trace (9 of 9), eco-trace-broken and eco-bench-broken passed, and scan shift passed on all 16
chains (13,630 flops).

``signoff run signoff/charadrius_loe_eco.toml --record --out build/signoff/eco -j 8`` at commit 32ae6f7,
09:32 to 10:12: SIGNOFF FAIL, 27 checks passed, among them electrical (no pin over the slew limit; the
worst is ``eco_keep_14_2/A2`` at 305.3 ps, where r11 had 11 pins up to 439.6 ps), equiv (6 of 6), rtl,
gatesim (24 of 24), bench, mutants, drc, routing, lvs and ir (1.60%). Failed:

- slack: setup at SS -64.7 ps on 775 of 30,248 endpoints (r11: -132.7 ps on 1,807), worst from
  ``g_entry[8].kind_q[0]`` QN (175 ps after its clock) through the counted term, the AO33, NOR2,
  NAND2, ``first`` (OA21, 62 ps), its buffer (51 ps) and an AO31 mask into the age select and the
  commit walker to a dependency row flop. Hold at FF +6.2 ps; setup at TT +173.4 ps and at FF
  +232.1 ps; shift mode passes;
- frozen: its placement item counts only the 7 resized cells that the legalizer moved, so 4 of the 11
  names under ``frozen.except`` (the cells resized in place) matched no change. The configuration now
  lists the 7.

``--record`` wrote the run's 15 figures to ``runs/signoff.csv`` although the run failed; that change
was not kept, so the file holds no row for the ECO revision.

A structure tried after the routed run
--------------------------------------

Two trials ran on the closure-ECO database with the trial method above (sign-off parasitics on the base
nets, 0.35 fF a micron of half perimeter on each new net), on 24 December after r12 was routed: the
script of commit 31c0397 as it stands, and an uncommitted copy with ``LOG_FIRST`` taken into each entry's term
(a NOR3 of the inverted valid, kind and ``LOG_FIRST`` bits, the synchronizer's QN reaching the 32 terms
through a BUFx4f for each band of eight entries), the OR tree as AO333, NOR4 and one NAND3 (``first``)
and AND3 (``first_n``), so that the OA21 and the NAND2 level leave the path, in the same cell count.

.. list-table::
   :header-rows: 1

   * - trial
     - worst mask path, new nets at the wire load
     - the same, new nets without a load
   * - the script of commit 31c0397 (187 added, 11 resized)
     - -38.2 ps, as in the record above
     - +14.7 ps
   * - ``LOG_FIRST`` in the entries' terms, NOR4 and NAND3 roots (187 added, 11 resized)
     - -122.9 ps
     - +13.3 ps

Its worst path now starts at the synchronizer's second stage: its QN drives the four band buffers (16.5
fF, 198 ps of slew, 152 ps), its clock comes 89 ps after the endpoint's, and the NOR4xp75 (the strongest
NOR4 of the kit) takes 75 ps into the wire to the roots, whose NAND3 then drives 26.5 fF. Where the
script joins ``LOG_FIRST`` at the root, that bit had 177.7 ps of slack in the routed r12 revision
(OpenSTA, SS parasitics of its sign-off run). The copy was not kept, and no fourth routed attempt was
made.

The three routed attempts at the ECO revision's setup, each on its own cut or closure:

.. list-table::
   :header-rows: 1

   * - run
     - attempt
     - setup at SS
   * - r10
     - one AND factor of each row's tree masked (45 masks), L cells
     - -220.2 ps (and function failed)
   * - r11
     - every use of ``ready[i]`` masked (59 masks), L cells
     - -132.7 ps
   * - r12
     - the same cut in SL, 8 load splits and 11 base resizes within the budget
     - -64.7 ps

What limits it: ``first`` is an OR over all 32 entries' counted terms, from flops whose QN already
comes 150 to 175 ps after the clock, and it joins the select loop beside the ready reduction, which
takes three levels; the base paths through the masks (age select, grant buffers, drain push and column
clear) had little slack before the ECO. The budget of 200 cells is spent (198), so no further resize or
split is open to the script as it stands.
