=============
Design review
=============

The architecture plan was reviewed before any design work, against the
Charadrius-LOE requirements, by working concrete cases through it and
recomputing its budgets. Each row is a case that failed on the plan, with the
fix that the specification now contains and the runs and checks that cover
it. A serious case breaks an ordering rule, loses a line, hangs, or leaves a
target out of reach as planned. A minor case is a budget or a model that was
off without such a failure.

The bench runs ``test=workload``, ``test=holds``, ``test=commits``,
``test=many_txns``, ``test=overflow`` and ``test=backpressure`` replay the
vectors of the reference model and add the bench's own ordering and data
checks. The bench runs ``test=directed``, ``test=apb``, ``test=random``,
``test=contention``, ``test=resets`` and ``test=reset_phases`` drive their own
traffic under the same checks. ``make trace`` compares the RTL's window grants
with the reference model's, and ``make model`` runs the two Murphi models of
the specification (Model checking).


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A data store in S1 cannot see the log entry that its own transaction
       allocates in S2 in the same cycle, so its block can be granted before
       the log. A data store right behind its own commit is accepted.
     - serious
     - S1 also compares the transaction with the store in S2. A log there
       joins the data row, and a commit there turns the store into a hold.
     - bench run ``test=holds``, ``make trace`` (grants equal to the model's
       in all six vector cases), ``make model``
   * - R2
     - A store set in S1 to coalesce into an entry that is granted before S2
       writes can lose its line, overwrite a line as it is read, or leave a
       stale bit in a row that hangs the entry.
     - serious
     - S2 holds a store whose target was granted in the S1 cycle, the target
       is kept out of select in the S2 cycle, and each row written by S2 is
       masked with the grants of both cycles.
     - bench runs ``test=holds`` and ``test=directed``, ``make trace``,
       ``make model``
   * - R3
     - A transaction with an odd number of records keeps its last record
       unpaired. The walk skips it, so the commit can reach media ahead of
       that data line.
     - serious
     - The unpaired record is kept in the table row on eviction and evaluated
       in the first cycle of the walk. A commit with no records skips the
       walk and the release.
     - bench runs ``test=commits`` and ``test=directed``, ``make model``
   * - R4
     - Five transactions in rotation miss a four-row cache on each store and
       halve the store rate, and one free list cannot give a word a cycle.
     - serious
     - Commit state in flops, a 16-row write-back cache, the full rate
       specified for up to 16 interleaved transactions, and free words kept
       for each bank and taken in rotation.
     - bench run ``test=workload`` (51.20 GB/s intake and 51.20 GB/s media
       over a 3,023-cycle steady window), bench run ``test=many_txns``
   * - R5
     - With a registered record read the walker takes two cycles a word,
       falls behind, and fills the window with unwalked commits.
     - serious
     - Each link goes straight from the macro output to the next read address.
     - bench run ``test=workload``, as for R4
   * - R6
     - With no free word a store is held, and words are freed only by a commit
       that must follow that store, so the store is held for ever.
     - serious
     - The store is accepted without a record and its transaction marked
       overflowed. The overflowed commit waits for all log and data entries
       in the window.
     - bench run ``test=overflow``
   * - R7
     - ``rst_n`` falls with valid and ready high. The store transfers at the
       next edge as the intake resets and gets no response.
     - serious
     - ``cache_st_ready``, ``media_wr_valid`` and ``apb_pready`` are ANDed
       with their domain's synchronized reset, and each reset has a minimum
       length.
     - bench runs ``test=resets`` and ``test=reset_phases``
   * - R8
     - The 84 um record macros do not fit three high in the upper arm, and two
       turned R90 do not fit along it, with their M4 stripes parallel to the
       M5 straps.
     - serious
     - All macros upright. The record macros stand as two mirrored pairs
       across the north of the upper arm with shared pin channels, and the
       table macro nearest the corner.
     - ``scripts/check_floorplan.py``, placed layout picture
       ``doc/layout.png``
   * - R9
     - Feeding the grid from all M9 pins reads under 1% and hides the drop on
       M9 itself.
     - serious
     - Feed points on the M9 straps at the 50 um pitch of the controller's
       grid, stated in the integration notes, with straps sized from the
       result.
     - sign-off IR-drop check with the feed points of the integration notes,
       not yet run
   * - R10
     - The period budget took 60 ps for the flop, where the SDFHx1 scan flop
       takes 97 to 119 ps at SS.
     - minor
     - Budget restated with the scan flop, skew between gated branches and a
       150 ps reserve for the ECO.
     - placement report of ``make place`` (specification, Period budget),
       ``make trace`` (81 data grants the cycle after their log in the
       workload case)
   * - R11
     - Drain queue registers by the south edge lie 55 to 185 um from a grant
       that arrives about 950 ps into the cycle.
     - minor
     - Drain queue registered beside the window. Only the head line's staging
       address travels south, through a register.
     - placement report of ``make place``
   * - R12
     - The window's 7,800 flops and 9,000 gates fill 65% of a 75 um square
       before clock and repair buffers.
     - minor
     - A region in the corner under the notch, which the flow sizes so that
       the synthesized cells of the window, the conflict check and the
       intake's control registers fill 57.5% of it.
     - placement report of ``make place``, placed layout picture
       ``doc/layout.png``
   * - R13
     - A model with two blocks cannot show R3, which needs a shared block, a
       log block and the commit's block.
     - minor
     - Two transactions, three blocks and a four-entry window. The pipeline
       model has three blocks.
     - ``make model``


Second review
=============

A second review of the plan found the cases below. The specification settles
each of them as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - 1
     - The cache sends a transaction's next store before the response to the
       previous one, so a held undo-log store can be followed by an accepted
       data store and commit of the same transaction.
     - serious
     - Port contract of the cache. A data store follows only accepted log
       stores of its transaction, and a commit only accepted stores.
     - bench runs ``test=random`` and ``test=contention`` (cache agent,
       ordering and data checks), ``make model``
   * - 2
     - A store that opens a line carries the whole current line, which can
       hold bytes of another transaction's held or unanswered store. Those
       bytes reach media ahead of their undo log.
     - serious
     - Port contract of the cache. Bytes outside the byte enables carry only
       values of accepted stores.
     - bench runs ``test=random`` and ``test=contention`` (cache agent,
       ordering and data checks)
   * - 3
     - A line written in each cycle keeps coalescing, and the S2 keep-out
       keeps its entry out of select for ever, which hangs the commits that
       wait on it.
     - serious
     - An entry closes after four eligible cycles and takes no more
       coalescing stores.
     - bench run ``test=holds``, hot-line case
   * - 4
     - A chain is returned to the free lists with one word write, but its
       words lie in several banks, so the per-bank free lists are corrupted.
     - serious
     - Free words are kept as a bitmap for each bank, and the walker frees
       each word as it reads it, with a release-only walk for an overflowed
       commit.
     - bench runs ``test=commits`` and ``test=overflow``
