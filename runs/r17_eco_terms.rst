r17: a data-line term for every entry that needs one, and the select cells of the routed worst paths
=====================================================================================================

r16's ECO revision missed setup at SS by 33.0 ps on 36 endpoints, its one open item. r17 changes only
the ECO stage (commit 40f6965) and runs it again on r16's base database, in r16's clone, with
``make eco-signoff THREADS=8`` and then ``make eco-views``; no base stage or check ran again (each
reported its inputs unchanged).

What r16's routed revision showed
---------------------------------

All of the following was read in OpenSTA at SS on r16's routed ECO database with the SPEF that its
sign-off run extracted (``constraints/func.sdc``, propagated clocks).

- Every missed path ran through ``first``: from a kind flop of an entry without a data-line term,
  through the counted term, the OR, ``first`` and its buffer ``eco_first_1_28``, to the mask of entry 8
  (``eco_keep_8_33``, -33.0 ps) or of entry 11 (``eco_keep_11_34``, -32.9 ps), and on through the age
  select to the media queue masks and tags. The part up to ``first`` was within a few ps of r15's for
  the same entries; r16's paths were later after the masks.
- The slack of each mask's paths through its ``first`` input, which all share the arrival at
  ``first``, ranked the paths after the masks: entries 8 and 11 at -33.0 and -32.9 ps, then 5 (-5.4),
  16 (-4.3), 2 (-3.3), 1 (-3.2) and 6 (+0.1). Changing ``u_window/_18617_`` (OA33x2, L to SL),
  ``u_window/place9032`` (BUFx5 L to BUFx10 SL) and ``u_window/place9472`` (BUFx6f L to BUFx10 SL)
  one after another on that routed database took entries 8 and 11 to -7.2 and -2.4 ps; changing
  ``u_window/_26303_``, ``u_media/place8624`` or ``u_media/_14133_`` after them gained nothing more.
  Reverting r16's five resized cells one at a time: ``u_window/_18071_`` and ``place8922`` left their
  paths at 94.8 and 26.5 ps, ``_26183_``, ``place9007`` and ``place9019`` at -8.1, 1.6 and 7.0 ps.
- The split count flops' QN pins had 53.5 to 83.0 ps to spare; their split nets carried 3.2 to 4.1 fF,
  one 11.2 fF. The three BUFx6f that carried ``~first`` to the low masks left those paths 83.3 ps and
  more to spare.
- Against the script's own timing on r16's base (the same cells, sign-off parasitics on base nets,
  0.35 fF a micron of half perimeter on new nets), the routed slack at the counted terms' kind pins was
  43 to 71 ps worse for entries without a data-line term (entry 16: 27.3 estimated, -33.0 routed) and
  -6 to +28 ps off for entries with one; at the valid pins it was 17 to 23 ps better.
- Comparing r15's and r16's routed revisions, the entries that gained a term in r16 read 0.64 to
  0.86 ps sooner at their kind pin for each micron from the kind flop to their high masks, once the
  common shift of the entries without one (about 20 ps later in r16) is taken out.

The change (commit 40f6965)
---------------------------

- Every entry with a high mask gets a data-line term; the script then times the whole change and
  takes the term back from each entry whose estimate without it (the kind pin's slack with the term
  less 0.75 ps a micron of the high masks' distance) is 10 ps or more, or while the cell budget, with
  one cell kept for the hold repair and three for resized base cells, is short.
- The count flops' load splits are gone, and one BUFx12f carries ``~first`` to all 24 low masks.
- The write select and the synchronous reset of the ``CTRL.LOG_FIRST`` flop are one AO33 in place of
  an AO22 and an AND2.
- The three select cells above are changed first, checked against their base masters and counted;
  the resize loop then changes only base cells after the mask on its worst path.
- Should the hold repair take more than its reserve, the last resized base cells go back until the
  count fits 200.

A trial on r16's base (the stage without routing, 4 threads) took the terms back from entries 30, 3,
10, 17 and 23 (estimates without the term 30.0, 27.2, 13.8, 11.7 and 11.3 ps, where r16's routed
revision read 32.3, 38.6, 16.2, 13.4 and 14.7 ps for the first four and 23 without one), resized the
three select cells and ``u_window/_26183_``, and added one hold buffer on the new flop's D input (the
AO33 left it -1.6 ps against the repair's 5 ps margin): 196 cells added and 4 resized, 200. Its own
worst mask path read -25.6 ps on its estimates, which for the paths that lead it (the count flop of
entry 29 into a NAND3 whose output it loads with 24 fF) are the pessimistic kind above.

The run
-------

``git pull`` brought commit 40f6965 into r16's clone (``/var/cache/charadrius/clean18``), and ``make
eco-signoff THREADS=8`` started there at 19:28 on 25 December, followed by ``make eco-views``. Every
base stage reported its inputs unchanged and did not run; so did the ECO revision's synthesis (the
patch is as in r16).

.. list-table::
   :header-rows: 1

   * - part
     - ended
     - figures
   * - ECO stage: the script
     - about 19:33
     - as the trial: terms back from entries 30, 3, 10, 17 and 23 (27 kept), the three select cells and
       ``u_window/_26183_`` resized, one hold buffer, 196 added and 4 resized; every signal wire (75,779
       nets) removed and routed again
   * - ECO stage: detailed route
     - 20:58
     - 0 violations; the router 1 h 25 min, 38.4 GB peak; moved 0, total 200 of at most 200; the legalizer
       moved 2 of the resized cells (``_26183_``, ``place9032``), which the stage wrote to
       ``eco_frozen.toml``
   * - ECO final stage
     - 21:01
     - setup **+13.9 ps** at SS, no negative slack (its own extraction), hold +6.8 ps
   * - own checks
     - 21:03
     - eco-trace 9 of 9 and its twin failing as it must; the bench twin 16 of 16 runs as expected (the
       four ``LOG_FIRST`` runs fail on the base RTL); scan shift 16 of 16 chains of the ECO netlist
   * - ``signoff run signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml
       --out build/signoff/eco -j 8``
     - 21:24
     - SIGNOFF FAIL, 27 passed: slack failed only because nothing failed under its pending row any more,
       and record failed against r16's row (setup -0.032998 ns recorded)
   * - ``make eco-views``
     - 21:26
     - GDS, abstract LEF, Liberty at SS and FF (one corner a session), netlist, SPEF of each corner and SDC
       of each mode under ``build/eco/flow/views/``

``make eco-signoff`` therefore took 1 h 55 min on 8 threads, of which the ECO stage 1 h 30 min and the
sign-off run 21 min.

Sign-off
--------

The row ``charadrius_loe_eco:slack`` was removed from ``signoff/pending`` (commit fc02087), which is
now empty, and pulled into the clone. Then:

- ``signoff run signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml
  --record --out build/signoff/eco_record -j 8`` (21:26 to 21:50): **SIGNOFF PASS**, 28 checks
  passed, record written and not compared (the ECO rows of ``runs/signoff.csv``: setup 0.013919 ns,
  hold 0.006807 ns, 233.908 mW, 11,125.4 um2 of cells, 667,489 um of wire).

Its figures: setup **+13.9 ps** at SS in func, on a base path (``u_intake/insert_valid`` to
``u_staging/staged_be[24]``, through the intake's accept and the window's free search, which the ECO
did not touch); setup +692.2 ps at SS in shift; hold +6.8 ps at FF (``u_record_store/next_word[29]`` to
an SRAM address pin), +27.2 ps at SS; electrical 13 of 13 (worst slew 309.7 ps at SS on
``u_record_store/_17694_/A1``, limit 320); frozen 10 of 10 with 0 changes to the clock tree, pins,
outline, ports, placement and the M8, V7, V8 and M9 grid (the three flops and the two moved cells
excepted); equiv 6 of 6 (592 outputs and 13,634 registers' next states, clocks and resets proved equal
to the synthesized netlist of the patched RTL); static IR drop 1.62% on VDD and 1.67% on VSS at
233.9 mW; drc 0 on its sample of 128 of 638 windows; lvs 7 of 7; routing 0 opens of 76,535 signal nets;
bench 16 of 16 runs (the four ``LOG_FIRST`` runs among them) and gatesim 24 of 24 on the synthesized
and final netlists; coverage 100% of lines and 98.9% of branches; mutants 100% and 95% (control).

At SS on sign-off's extraction (OpenSTA, ``constraints/func.sdc``), the paths through the ECO's cells
now have 14.9 ps and more: the worst runs from ``u_window/eligible_count[29][0]``, whose load split is
gone, through its counted term (14.9 ps); next the kind flops of entries 25 (23.0 ps, with a term),
10 (23.8, without), 23 (26.8, without) and 12 (28.6, with), and the valid flops of entries 26 and 7
(25.2, 26.3). By mask, the paths through ``first`` read 14.9 ps and more (entry 11's mask first, then
10, 29, 9 and 8 at 16.0 to 22.3 ps); the low masks 154.5 ps and more. No endpoint is within 10 ps of
a miss on a search of 5,000 paths.

With the clone's ``runs/signoff.csv`` holding those figures as the ``--record`` run wrote them (the same
rows were committed in 9ffe1b5), two runs side by side in the clone (21:52 to 22:17, ``-j 7`` each):

- ``signoff run signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml
  --release --out build/signoff/eco_release``: **SIGNOFF PASS**, 29 checks passed, record 17 of 17;
- ``signoff run signoff/charadrius_loe_eco.toml -D frozen_except=build/eco/flow/eco_frozen.toml --out
  build/signoff/eco``, the command that ``make eco-signoff`` runs, given by hand: **SIGNOFF PASS**, 29
  checks passed.

Then, on commit 9ffe1b5's content in the clone, ``signoff run signoff/charadrius_loe.toml --release
--out build/signoff/release -j 7`` (22:18 to 22:41, beside the CI run below): **SIGNOFF PASS**, 28
checks passed, record 17 of 17, the base's figures as in r16. ``.ci/run`` passed meanwhile from a clean
clone of 9ffe1b5 with an empty HOME in 820 s.

Release 1.2 (tag ``v1.2``) is the base revision of r16 and the ECO revision of r17, both signed off and
both through ``signoff run --release``. ``make release`` runs the same two commands.
