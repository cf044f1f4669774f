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
     - :doc:`r01_window_depth`
   * - r02 synthesis, WINDOW_DEPTH 32
     - 9d1903a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,238 (8,721 cells, 11,517 macros)
     - :doc:`r01_window_depth`
   * - r03 placement, WINDOW_DEPTH 32
     - 09a3ed5
     - detailed placement
     - -11.9
     - -47.6
     - -10.0 (ideal clocks)
     - not routed
     - not run
     - 21,818 (51.6% of the L core)
     - :doc:`r03_placement`
