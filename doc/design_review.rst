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

The bench runs ``test=workload``, ``test=holds,stale_line``,
``test=commits,walk_retry``, ``test=many_txns``, ``test=overflow`` and
``test=backpressure`` replay the vectors of the reference model (two cases
each in the second and third) and add the bench's own ordering and data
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
     - Feed points on each rail's own M9 straps under its bumps, which
       alternate between the rails on a 40 um grid, stated in the
       integration notes, with straps sized from the result.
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


Review of the ECO revision
==========================

The ECO revision section of the specification was reviewed with only the
requirements and the section at hand, by working cases through it and
recomputing its counts. The review found no case in which a data line
leaves before its log line, a block is pushed without a grant, or the engine
hangs, and a random simulation of 3,000 runs stayed inside the wait bound
(latest grant of such a data entry in its 46th valid cycle, against 64). The
review graded its cases high, medium or low, and the rows keep those grades.

The ECO revision adds the bench runs ``test=log_first`` (bit set, ports
compared with the reference model cycle for cycle), ``test=log_first_toggle``
(bit changed in the middle of traffic), ``test=log_first_lost`` and
``test=log_first_apb`` (write latency of two or three ``clk`` edges,
read-back, APB reset, base revision reading 0). Their vector cases
``eco_log_first``, ``eco_toggle`` and ``eco_lost_cycle`` carry the bit as an
eighth input. In ``eco_lost_cycle`` a one-line log entry counts toward
``first`` under near full and then loses its eligibility, which leaves
``pick`` empty for seven cycles while data candidates wait. A drain push
taken from ``|cand`` fails this case and passes the other two.

``make eco-trace`` compares the grants of the patched RTL with the model's in
the base and ECO vector cases. It forces the core-side bit in each vector
cycle and also fails a case in which the drain push and the grant differ in
some cycle. The ECO stage reports the cell count against the limit of 200
and the slack of the select paths at SS, and it has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The path through ``first`` is six levels longer than the base loop,
       while the 150 ps reserve covers one level.
     - high
     - ``first`` is built from registers, so the loop gains only the mask
       gate (12 levels against 11). The keep-out row is registered in the
       intake, so the recount gives 14 levels from registers through
       ``first`` against 12 in the base. This is not closed by the design.
       The ECO fails on a negative slack.
     - ECO revision's final stage on r10: setup at SS misses by 220.2 ps on
       the path through ``first`` (eligible count, counted-log OR tree,
       ``first`` driving 32 keep gates, pick, grant, column clear). With
       the masks moved to the uses of ``ready[i]`` in r11, unrouted trials
       read -67.2 ps on global-route estimates and -19.2 ps with sign-off
       parasitics on the base nets only, and the routed ECO revision's
       sign-off -132.7 ps, open
   * - E2
     - The wait-32 exemption contradicts the requirement's "over any data
       line", and commit entries are masked as well.
     - high
     - The exemption stays, stated as a deviation with its reason (an
       unbounded wait behind a stream of log stores). Commit entries are
       named as masked like data, and the first eligible cycle of a log
       entry as a second deviation.
     - bench run ``test=log_first`` and vector case ``eco_log_first``,
       pass
   * - E3
     - Every figure is for 32 entries, which the section never states as the
       frozen depth. At 48 the cell count and the bound differ.
     - medium
     - The frozen depth of 32 is stated and every figure is given at it. The
       bound is given in ``WINDOW_DEPTH`` candidate cycles (rule 8).
     - bench run ``test=log_first`` (rule 8 assertion), pass
   * - E4
     - The 200-cell limit leaves nothing for displaced cells, resizes and hold
       buffers, and merged nets may need rebuilding.
     - medium
     - The limit is a budget on added, moved and resized cells, counted by
       the ECO script. 119 cells are added, 81 remain, and the nets that the
       script taps are kept by name in synthesis. The kept ``candidate[i]``
       nets turned out to carry only part of the select, so the script
       finds its cut in the netlist instead (ECO revision, Cells).
     - ECO stage report on r10: 169 cells added, none resized or moved.
       r11 trial on the closure-ECO database: 179 cells added with hold
       repair, none resized; pass, 21 left for what E1 needs
   * - E5
     - ``log`` is defined as kind = undo-log and as kind bit 0, which differ
       for the reserved kind in an equivalence check.
     - medium
     - ``log`` is kind bit 0, and rule 6 asserts that no valid entry holds
       the reserved kind.
     - bench run ``test=log_first`` (rule 6 assertion), pass
   * - E6
     - A latency of two or three edges gives the cycle-exact checker no rule,
       and the APB reset latency is undefined.
     - medium
     - The reference model takes the core-side value cycle by cycle and the
       vectors give the cycle of change. Rules 9 and 10 give the write and
       reset latency, the latter counted from the fall of ``presetn``.
     - bench run ``test=log_first_apb``, vector cases ``eco_log_first``,
       ``eco_toggle`` and ``eco_lost_cycle`` in ``make eco-trace``, pass
   * - E7
     - With the bit set, a data entry whose last log entry is granted in
       cycle t is masked in t + 1 while another log candidate exists, against
       the exit criterion.
     - medium
     - The exit criterion is measured with ``LOG_FIRST`` = 0. Runs with the
       bit set report throughput, expected at 51.2 GB/s.
     - ``make eco-trace`` in the base cases with the bit clear, pass. Bench
       run ``test=log_first`` with the bit set, 51.20 GB/s intake and
       51.14 GB/s media
   * - E8
     - The clock leaf of the new flops is not specified, and a gated leaf
       would break the synchronous resets and the latency.
     - medium
     - The three flops sit on free-running leaves, ``pclk`` beside the other
       ``CTRL`` flops and ``clk`` beside the select.
     - bench run ``test=log_first_apb`` (latency), pass. No check
       reads the leaves from the patched database yet.
   * - E9
     - The rules of the ECO revision are not numbered and have no assertions.
     - medium
     - Rules 4 to 10 continue the ordering rules, each with its assertion.
     - bench runs ``test=log_first``, ``test=log_first_toggle`` and
       ``test=log_first_apb``, pass. ``make model`` checks rule 7 and
       the log rows of rule 6.
   * - E10
     - The ordering and deadlock claims for the log-first select are not
       model-checked.
     - medium
     - The pipeline model has a core-side ``LOG_FIRST`` chosen in every
       cycle, free or held at 1, with ``first`` from entries eligible in an
       earlier cycle and the drain push from ``|pick``.
     - ``make model``, pipeline model pass, 3,916,592 states in 243 s
       (specification, Model checking)
   * - E11
     - Terms defined elsewhere (eligible, keep-out, wait, elig_count, older,
       kind encoding, near full and others) had to be assumed.
     - medium
     - The section points to the section that defines each term.
     - none, a wording fault
   * - E12
     - The start of the count in the wait bound is ambiguous.
     - medium
     - Rule 8 counts candidate cycles from the first in which the wait is
       32 or more.
     - bench run ``test=log_first`` (rule 8 assertion), pass
   * - E13
     - "An APB reset acts like a write of 0" can be read as clearing all of
       ``CTRL``, whose reset value is 0x0000_0801.
     - low
     - Rule 10 says that it acts on the core like a write that clears
       ``LOG_FIRST``.
     - bench run ``test=log_first_apb``, pass
   * - E14
     - The gate count is off by one (84 - 11 + 31 is 104, not 105).
     - low
     - The count is redone in cells for the new ``first``: 116 gates and
       three flops, 119 cells, with no two-input conversion.
     - ECO stage report, cell count, not yet run
