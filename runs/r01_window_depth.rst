Window depth from the first synthesis
=====================================

The plan sets ``WINDOW_DEPTH`` from the first synthesis, to the legal depth (32 to 64) that comes
nearest 50,000 placed cells. The whole RTL was synthesized by the flow (``make synth``, ORFS with
``flow/config.mk``, slow corner, LVT and SLVT, ``-noabc`` mapping) at the default depth of 48 and
again at 32.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - standard-cell area (um2)
     - window cells
   * - 48
     - 82,122
     - 11,050
     - 32,043
   * - 32
     - 66,712
     - 8,721
     - not split out

The counts include the 21 macros. The dependency and age matrices grow with the square of the depth,
so the window is the largest unit at 48. Even at 32 the count is above 50,000, because every flop is
a scan flop and the record store's free-word bitmaps and searches add about 10,000 cells. The depth
was set to 32, the legal value nearest the target. The reference model ran every vector scenario at
both depths with the same sustained rate, and the RTL's grants equal the model's at 32
(``make trace``).

The cells by unit at 32 entries, from the same report (macros counted at their wrappers):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``loe_window``
     - 17,688
     - 2,529
   * - ``loe_txn_table``
     - 12,913
     - 1,552
   * - ``loe_record_store``
     - 10,520
     - 1,209
   * - ``loe_media``
     - 9,507
     - 1,483
   * - ``loe_intake``
     - 7,032
     - 992
   * - ``loe_staging``
     - 3,018
     - 378
   * - ``loe_lookup``
     - 2,986
     - 416
   * - ``loe_commit_walk``
     - 1,778
     - 229
   * - top level (synchronizers, status, registers)
     - 1,249
     - 167
   * - macros
     - 21
     - 11,517

Lines from the synthesis report at 48::

     32043 4.69E+03 cells
   Chip area for module '\loe_window$charadrius_loe.u_window': ...
   Chip area for top module '\charadrius_loe': 22566.641560

and at 32::

   Chip area for top module '\charadrius_loe': 20237.632360
