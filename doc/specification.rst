============================
Charadrius-LOE specification
============================

Charadrius-LOE is the persistent-log write-back ordering engine of a CXL
storage-class-memory expansion controller. It sits between the controller's
write-back cache and the media controller and decides when each cached line
may be written to media, so that a persistent transaction can always be
recovered after a power loss. The cache sends 64-byte lines, each with a
transaction ID and a kind (undo-log, data or commit). The engine collects the
lines into pending 256-byte media blocks, merges later stores into a block
that is still pending, and writes the blocks to media in an order that puts no
data line ahead of its transaction's undo log and no commit ahead of its
transaction's log and data.

The block is one hardened level (top module ``charadrius_loe``) in ASAP7 at
800 MHz, planned at about 50,000 placed cells and 21 SRAM macros. The ports and
registers are specified in the interface specification, and the clocks,
resets, power feeds and hand-off views in the integration notes.


Data flow
=========

A store enters the intake over a valid/ready port, one line a cycle. The
conflict check compares its block tag with all pending blocks, and one cycle
later the store either opens a new entry in the flush window, coalesces into a
pending entry, or is held and left with the cache. The line of an accepted
store is written to staging, a buffer of 64 blocks in SRAM. A log or data store
also appends a record to its transaction's chain in the record store. A commit
store opens a commit entry, which the commit walker makes dependent on the
pending entries that the transaction's chain names.

The window grants at most one entry a cycle, the oldest among the entries that
are eligible and have no pending dependency, and passes the granted block to
the drain queue. The drain reads the block's lines from staging and hands them
to the media port. Both ports carry one 64-byte line a cycle, which is
51.2 GB/s at 800 MHz.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Contents
   * - intake
     - ``loe_intake``
     - input FIFO, S2 and S3 registers, response, ready, counters
   * - conflict check
     - ``loe_lookup``
     - block tag compares with the window and drain queue, transaction
       compares, S1 outcome
   * - flush window
     - ``loe_window``
     - entries, dependency and age matrices, eligibility, select and grant
   * - staging
     - ``loe_staging``
     - 16 two-port macros in two banks, block pool
   * - drain and media
     - ``loe_media``
     - drain queue, staging reads, media output buffer
   * - transaction table
     - ``loe_txn_table``
     - table macro, row cache, initializer, commit and overflow flags
   * - record store
     - ``loe_record_store``
     - four record macros, free-word bitmaps, bank port arbitration
   * - commit walker
     - ``loe_commit_walk``
     - walk job queue and walker
   * - registers
     - ``loe_apb_regs``
     - APB slave on ``pclk``, control and status crossing
   * - wrappers
     - ``loe_sram_sp256x128``, ``loe_sram_2p128x64``, ``loe_clock_gate``,
       ``loe_sync``, ``loe_reset_sync``
     - macros, clock gates and synchronizers


Store intake and responses
==========================

Pipeline
--------

A store that transfers at the clock edge ending cycle t0 is pushed into a
two-entry input FIFO. The head of the FIFO is the S0 register, and the S1 logic
works on it combinationally in the same cycle. The S1 result is registered
with the store into S2, and S2 registers the response into S3.

.. list-table:: Intake stages of a store that is not stalled
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Cycle
     - Work
   * - S0, S1
     - t0 + 1
     - FIFO head. Tag and transaction compares against the window, the drain
       queue and S2, row cache lookup, outcome and stall decision.
   * - S2
     - t0 + 2
     - Final decision. Window insert or coalesce, record append, commit
       handling, counters. All take effect at the end of the cycle.
   * - S3
     - t0 + 3
     - Response register on ``cache_rsp_*``. Staging write register, whose
       line is written into the macros at the end of the cycle.

When S1 stalls, the store stays at the FIFO head and S2 takes a bubble. The
store, and each store behind it, is then answered one cycle later for each
stall cycle. The S1 logic stalls the FIFO head when any of the following holds:

- the store's transaction has no row cache slot (all kinds except the reserved
  one),
- the store needs a new entry and no entry is free, counting the entry that S2
  allocates in this cycle,
- the store needs a new entry and no staging block is free, counting the block
  that S2 allocates in this cycle,
- the store is a commit that needs a new entry and the walk queue holds four
  jobs, counting a commit that S2 allocates in this cycle,
- initialization is not complete (the FIFO is then empty).

A store whose outcome is hold stalls only for a row cache miss.

Ready and responses
-------------------

``cache_st_ready`` comes from a register that is set when initialization is
complete, the engine is enabled, and the FIFO will hold fewer than two stores
at the end of the current cycle. Because the register looks at the next count,
the second FIFO entry always has room for the store that arrives in the cycle
in which the head stalls. The register is ANDed with the core reset before the
port.

A transferred store gets one response, and responses keep transfer order.
Accept means that the engine owns the line and will write it to media. Hold
means that the engine did nothing with the store and that the cache keeps the
line and sends it again later. The response timing is given in the interface
specification.


Ordering rules
==============

The engine keeps the following rules, which the testbench checks on the media
port:

1. A data line of transaction T reaches media only after every undo-log line of
   T accepted before it.
2. The commit line of T reaches media only after every log or data line of T
   accepted before it.
3. Two accepted stores to one block reach media in acceptance order, and there
   is never more than one pending copy of a block.

The data written for a line equals the merge, in acceptance order, of the
accepted stores to that line since the line was last written to media. The
store that opens the line gives all 64 bytes and each later store gives its
enabled bytes. The cache port contract in the interface specification is part
of these rules. Without it, a store could carry bytes of another store that the
engine has not accepted.


Coalescing and holds
====================

S1 gives the FIFO head one of three outcomes (hold, coalesce or allocate),
checking in this order:

1. A store of the reserved kind is held.
2. A store whose transaction has a commit in progress is held. A commit is in
   progress when the transaction's ``commit_pending`` flag is set, or when S2
   holds an accepted commit of the same transaction.
3. A store whose block tag matches a drain queue entry is held.
4. A store whose block tag matches a valid window entry e, or the entry that S2
   allocates in this cycle, coalesces into e when e has the same kind, the kind
   is not commit, the kind is data or e belongs to the same transaction, and e
   is not closed. Otherwise it is held, so a commit does not coalesce.
5. Any other store allocates a new entry.

S2 answers hold for an outcome of hold, and for a coalescing store whose target
was granted in the S1 cycle, which S2 reads from a registered copy of the grant
vector (``grant_q``). All other stores are accepted.

An accepted store that allocates takes the registered free entry and free
staging block, inserts the entry (see `Flush window`_) and writes its line into
staging with all bytes enabled. An accepted store that coalesces into e sets
its line bit in e's line mask and writes its line into e's staging block. The
write enables all bytes when the line bit was still clear in the S2 cycle,
because the store then opens the line, and only the store's enabled bytes
otherwise. A coalescing data store also ORs its log row into e's dependency
row, and e is kept out of select in the S2 cycle.

The log row L of a data store is the set of valid log entries of the same
transaction, taken in S1, plus the entry that S2 allocates or coalesces into in
the same cycle when S2 accepts a log store of the same transaction. L is
registered with the store, and S2 masks it with the valid vector of the S2
cycle and with the complement of that cycle's grants before it writes or ORs
it into a row.

These bypasses and masks cover the two cycles in which S1 and S2 see different
window state. An entry allocated in S2 becomes visible to the window compare
only in the next cycle, so S1 also compares with the S2 store. A grant can take
an entry out of the window between S1 and S2, so S2 holds a store whose target
has gone, the coalescing target is kept out of select, and rows are masked
with the grants of both cycles. A line written by S2 is therefore in staging
before its block can be granted, and the drain reads it at least one cycle after
the write.


Flush window
============

Entries
-------

The window has ``WINDOW_DEPTH`` entries (planned at 48, legal 32 to 64), each
with the fields below, a dependency row and an age row.

.. list-table:: Window entry fields
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - entry is pending
   * - tag
     - 32
     - block tag, ``cache_st_addr[33:2]``
   * - kind
     - 2
     - data, undo-log or commit
   * - txid
     - 8
     - transaction of the allocating store
   * - block
     - 6
     - staging block
   * - mask
     - 4
     - lines written since allocation
   * - gen
     - 4
     - allocation count of the entry, incremented at each allocation, reset 0
   * - wait
     - 6
     - 0 in the first valid cycle, incremented each cycle, saturating at 63
   * - elig_count
     - 3
     - incremented in each cycle in which the entry is eligible, saturating
       at 4
   * - schedulable
     - 1
     - entry may be selected

An allocated entry is written with valid set, the store's fields, the line
mask of the store's line, the incremented gen, and wait and elig_count at 0.
The next free entry is the lowest-numbered entry that is neither valid nor
allocated in the current cycle, registered for use in the next cycle.

Eligibility and closing
-----------------------

An entry is eligible when it is valid and schedulable, and when its block is
complete (all four line bits set), or its wait has reached ``FLUSH_DELAY``, or
the window is near full. The window is near full when its registered valid
count is at least ``WINDOW_DEPTH`` - 8. ``FLUSH_DELAY`` is a register field
(reset 8), so a schedulable entry allocated at the end of cycle t is eligible
from cycle t + 1 + ``FLUSH_DELAY`` at the latest.

An entry closes when it has been eligible for four cycles (elig_count = 4).
A closed entry takes no more coalescing stores. Without closing, a line that
the cache writes in each cycle would keep its entry out of select in each cycle
through the S2 keep-out and hang the commits that wait on it. The last store
that S1 admits before the entry closes keeps it out of select for one more
cycle, after which the entry competes normally.

Dependency and age matrices
---------------------------

Bit j of entry i's dependency row means that entry i waits for entry j. A log
entry is inserted with an empty row. A data entry is inserted with its log row
L. A commit entry gets its row from the commit walk, or at once in the two
cases described in `Commit and walk`_. Data stores that coalesce OR their own
log row into the target's row. When an entry is granted, its column is cleared
in all rows. The rows form a layered graph (logs wait for nothing, data waits
for logs, commits wait for logs and data), so the graph has no cycle and each
dependency clears once its entry is granted.

The age matrix orders entries by allocation. At insertion the new entry's row
marks the entries that are valid and not granted in that cycle as older, and
the new entry's column is cleared. A commit entry takes its age at allocation,
although it becomes schedulable only after its walk.

Select loop
-----------

In each cycle the window reduces each dependency row to a ready bit, finds the
oldest candidate through the age matrix, and clears the granted column in the
next state of the dependency matrix:

.. code-block:: text

   ready[i]  = ~|dep[i]
   cand[i]   = eligible[i] & ready[i] & ~keepout[i] & (drain_count < 16)
   grant[i]  = cand[i] & ~|(older[i] & cand)

At the end of a grant cycle the granted entry g is invalidated, column g is
cleared in all dependency rows, and the entry's tag, staging block, line mask,
kind and transaction are pushed into the drain queue. The grant vector is
registered as ``grant_q`` for S2. The loop runs from the dependency flops
through the row reduction, the age select and the column clear back to the
dependency flops in one cycle, so a data entry that waits only for a log entry
granted in cycle t can be granted in cycle t + 1. The media port's ready never
enters the loop. Grants stop only when the drain queue holds 16 blocks.


Records and the transaction table
=================================

Formats
-------

Each accepted log or data line of a transaction appends a 64-bit record, which
names the window entry holding the line and that entry's generation. Records
are stored two to a 128-bit word, and the words of one transaction form a chain
linked from the newest word to the oldest.

.. list-table:: Record, 64 bits
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - entry
     - window entry that holds the line
   * - [9:6]
     - gen
     - the entry's gen after the insert or coalesce
   * - [11:10]
     - kind
     - kind of the store
   * - [13:12]
     - line
     - line within the block
   * - [45:14]
     - tag
     - block tag
   * - [63:46]
     - spare
     - zero, except that bits [56:46] of the second record of a word hold the
       link

.. list-table:: Word, 128 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [63:0]
     - first (older) record
   * - [127:64]
     - second record. Word bits [120:110] hold {link_valid, link[9:0]}, the
       address of the previous word of the chain.

.. list-table:: Table row, 128 bits, one per transaction
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - last_word
     - address of the newest word
   * - [20:10]
     - word_count
     - words in the chain
   * - [21]
     - unpaired_valid
     - a record waits for its pair
   * - [85:22]
     - unpaired
     - the waiting record
   * - [127:86]
     - 0
     -

A word address is {bank[1:0], row[7:0]}. Besides the table, the engine keeps
two flags for each of the 256 transactions in flops, ``commit_pending`` and
``overflow``, so that the S1 decision does not wait for the table macro.

Row cache
---------

The row cache holds the rows of 16 transactions in flops, fully associative on
the transaction ID, each slot with a dirty bit. S1 looks up the store's
transaction and stalls on a miss. S2 always finds its transaction in the cache
and reads and updates the slot directly. A miss is handled in the cycles
below, with a one-row write-back buffer between the cache and the table macro:

- In the first miss cycle, when the write-back buffer holds the wanted row, the
  row moves into the victim slot at the end of the cycle and the victim's row,
  when valid and dirty, moves into the buffer. The store hits in the next
  cycle.
- Otherwise, when the buffer holds another row, the buffer is written to the
  table in that cycle and the miss starts again in the next cycle.
- Otherwise the row is read from the table. In the cycle after the read the row
  is installed in the victim slot (clean) and the victim's row, when valid and
  dirty, moves into the buffer. The store hits in the cycle after that.

The victim is the slot at a round-robin pointer, or the next slot when the
pointer's slot holds the transaction that S2 uses in that cycle. The pointer
moves to the slot after the victim at each install. The table port serves, in
order of priority, the initializer, a miss read and a write-back, so the buffer
drains in any cycle that hits leave free. The store rate is sustained for up to
16 interleaved transactions, and more transactions are handled correctly at a
lower rate.

Record append
-------------

An accepted log or data store of a transaction that has not overflowed builds
its record in S2. When the row holds no unpaired record, the record becomes the
unpaired record and no word is written. Otherwise the unpaired record and the
new one form a word, whose link points to the row's last word when the chain
is not empty. The word is written in the S2 cycle into the first bank, starting
at the rotation pointer, that has a free word, and S2 has priority over the
walker on that bank's port. The row's last word and word count are updated, the
unpaired record is cleared, and the rotation pointer moves to the bank after
the one written. Words are written whole because the macro has no write mask,
and the unpaired record is kept in the row until its pair arrives.

Free words
----------

Each bank keeps a bitmap of its 256 words in flops, reset to all ones. The next
free word of a bank is the lowest set bit of its bitmap that is not taken in
the current cycle, registered with a valid bit, so each bank can give one word
every cycle. A freed word sets its bit at the end of the cycle in which it is
freed. No initialization cycles are needed for the record store.

Commit and walk
---------------

An accepted commit store sets ``commit_pending`` of its transaction, takes a
snapshot of the row, and resets the slot's row to empty (dirty). Its entry is
then set up in one of three ways:

.. list-table:: Commit classes
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Entry
   * - empty
     - No words and no unpaired record. The entry is schedulable at once with
       an empty row, and no walk job is queued.
   * - overflowed
     - The transaction's ``overflow`` flag is set. The entry is schedulable at
       once, and its row holds every valid log and data entry that is not
       granted in that cycle. A release-only walk job is queued when the chain
       has words, and the flag is cleared.
   * - walk
     - Any other commit. A walk job with the entry, last word, word count and
       unpaired record is queued, and the entry is not schedulable.

The walker takes one job at a time from the head of the four-job queue and
builds the commit's row R. A record sets the bit of its entry when that entry
is valid, has the record's gen and is a log or data entry. In each cycle the
row under construction is masked with the grants of that cycle.

- In the first cycle of a job the walker evaluates the unpaired record. A job
  with no words finishes in this cycle. Otherwise it reads the last word when
  that bank's port is not written by S2 in this cycle, and tries again in the
  next cycle when it is.
- In the cycle after a read it evaluates both records of the word, frees the
  word and counts it. When words remain, it takes the link straight from the
  macro output and issues the next read in the same cycle if the bank's port is
  free, or keeps the link in a register and retries in each following cycle.
  When no word remains, the job finishes in this cycle.
- At the finish the commit entry's row is written with R and the entry becomes
  schedulable. A release-only job writes nothing. The next job can start in the
  following cycle.

A job starts at the earliest in the cycle after it is queued.

The chain is therefore read at one word a cycle when no bank conflict occurs,
and each word returns to its own bank's bitmap as it is read.
``commit_pending`` is cleared at the clock edge at which the commit line's
media write transfers, so the transaction's stores are held from the cycle in
which S2 accepts the commit until that edge.

Overflow
--------

When a log or data store needs a word and no bank has a free word, the store is
still accepted, without a record. Its transaction's ``overflow`` flag is set,
its unpaired record is dropped, and the transaction gets no further records
until its commit. The overflowed commit depends on all log and data entries in
the window when it is allocated. Each of these is older than the commit and
none is a commit, so the graph stays layered and rule 2 holds. This keeps a
full record store from holding all stores until a commit that cannot be
accepted.


Staging
=======

Staging holds the data of 64 blocks of four lines, 256 lines in all, in two
banks of eight ``fakeregfile_128x64`` macros. A staging line index is
{block[5:0], line[1:0]}. Block bit 5 selects the bank, {block[4:0], line[1:0]}
is the row within the bank, and macro k of a bank holds bytes 8k to 8k + 7 of
the line. The S3 staging write register holds a line index, the 512 data bits
and a 64-bit byte enable, and its byte enables are expanded to the macros'
bit write masks.

Free blocks are kept in a 64-bit bitmap, reset to all ones. The next free block
is the lowest free block not allocated in the current cycle, registered for the
next cycle. A block returns to the pool at the end of the cycle in which the
drain issues its last line. Its read reaches the macro one cycle later, before
any new write to the block can arrive.


Drain and media
===============

The drain queue is a 16-entry FIFO of granted blocks, each with its tag, staging
block, remaining line mask, kind and transaction. It is registered beside the
window, and its tags stay in the conflict check until the block's last line has
been issued. In each cycle in which the queue has a head and the media buffer
and the reads in flight hold fewer than four lines together, the drain issues
the lowest remaining line of the head block. It loads the read request register
with the staging line, the media address {tag, line}, a commit flag and the
transaction, and clears that line's mask bit. After the last line it pops the
head and frees the staging block.

The read request register drives the bank's read port in the next cycle, and
the macro output is captured into the media buffer one cycle after that. The
media buffer has four entries. Entry 0 is the output register that drives
``media_wr_*``, and the buffer shifts on each handshake. Blocks reach media in
grant order and the lines of a block in ascending line order, and only the
lines whose mask bits are set are written. The media port's ready reaches only
the media buffer, and the drain through the buffer's count.


Registers
=========

The registers sit behind an APB slave on ``pclk``. ``CTRL`` holds the enable
and ``FLUSH_DELAY`` and lives in the APB domain, and the core sees its bits
through two-flop synchronizers. ``STATUS`` and six 32-bit event counters live in
the core. They are read through a four-phase request and acknowledge handshake,
in which the core copies all of them into a snapshot register in one cycle and
the APB side returns the addressed word. The handshake recovers when either side
is reset in the middle of a transfer. The bits of ``FLUSH_DELAY`` cross
separately, so a value mixed from old and new bits can be seen for one cycle.
It would only move the cycle in which an entry becomes eligible, never the
ordering. The register map is given in the interface specification.


Clocks, resets and scan
=======================

``clk`` (800 MHz) drives the core through one clock tree, and ``pclk``
(100 MHz, asynchronous to ``clk``) drives the APB registers. The RTL places
explicit ``loe_clock_gate`` cells on the window fields and matrices, the drain
queue, the staging data registers and the media output buffer, with the ICG
test enable on ``scan_en``. The SRAM clock pins hang on the register tree.

Each domain has a ``loe_reset_sync`` with asynchronous assertion and a two-flop
synchronous release, and ``scan_mode`` bypasses both synchronizers. All other
flops use a synchronous reset from the synchronized reset, or none for pure
data flops, because ASAP7 has no scan flop with an asynchronous reset.
``cache_st_ready``, ``media_wr_valid`` and ``apb_pready`` are ANDed with their
domain's synchronized reset after their registers, so no handshake completes in
the cycle in which a reset asserts.

After a core reset the table initializer writes the 256 table rows with zero,
one row a cycle, from the first cycle after the synchronized reset is released.
The initialization flag is set at the end of the cycle that writes row 255, and
the intake is not ready before it. The record-store and staging bitmaps reset
to all ones and need no initialization cycles.

Scan uses 15 chains on ``clk`` and one on ``pclk``, stitched by location. No
chain ends on the first stage of a synchronizer.


Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 18 14 22 46

   * - Use
     - Count
     - Macro, size
     - Port use in a cycle
   * - record store
     - 4
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - One access a bank. The S2 word write wins over a walker read.
   * - transaction table
     - 1
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - One access. Initializer first, then a miss read, then a write-back.
   * - staging
     - 16
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - One masked write from the S3 register and one read from the drain.

The single-port macro returns, on a read at the edge of a write to the same
word, the old word. The two-port macro returns the old row when a read and a
write to one row fall on the same edge. The engine does not rely on either
case.
All macro pins lie on one 84 um or 33.6 um edge on M4, and their supply
stripes are M4. The kit's timing views ask for 50 ps of hold on all macro
inputs at all corners. The project's own simulation models of both macros are
kept in ``sram/``, and the RTL reaches them only through the wrappers.


Sizes and budgets
=================

Flops and cells
---------------

The flop counts below follow from the field widths of this specification at
``WINDOW_DEPTH`` = 48. The logic counts are estimates.

.. list-table:: Flops and logic cells at 48 entries
   :header-rows: 1
   :widths: 34 36 15 15

   * - Part
     - Flops from
     - Flops
     - Logic cells (estimate)
   * - dependency and age matrices
     - 2 x 48 x 48
     - 4,610
     - 7,000
   * - window fields and control
     - 48 x 67, grant copy, counts
     - 3,280
     - 2,000
   * - tag and transaction compares
     - 48 window and 16 drain tags, 48 transaction IDs
     -
     - 3,600
   * - drain queue
     - 16 x 52
     - 850
     - 500
   * - intake
     - FIFO 2 x 620, S2 680, S3 595
     - 2,510
     - 1,500
   * - staging read path and media buffer
     - read stages 2 x 52, buffer 4 x 556
     - 2,330
     - 2,700
   * - staging pool
     - 64-bit bitmap, next block, count
     - 80
     - 200
   * - transaction table
     - row cache 16 x 96, write-back buffer, 2 x 256 flags
     - 2,160
     - 2,000
   * - record store
     - 4 x 256 bitmap bits, next words
     - 1,060
     - 1,600
   * - commit walker
     - queue 4 x 97, row, link, count
     - 470
     - 700
   * - registers and crossings
     - snapshot, counters, control and synchronizers
     - 470
     - 500
   * - total before repair
     -
     - 17,820
     - 22,300

The 40,100 cells before repair grow with the clock tree, the hold repair and
the buffering. The hold repair dominates, because the macros' 2,994 inputs (5 x
138 and 16 x 144) each need 50 ps of hold at every corner, which is expected to
take two to five buffers an input. At 48 entries the placed count is therefore
expected between about 47,000 and 56,000 cells. One window entry moves the
count by about 650 cells (about 260 flops and 390 logic cells), and the first
synthesis sets ``WINDOW_DEPTH`` to the legal value nearest 50,000 placed cells.

Area
----

The architecture plan estimates about 8,000 um2 of standard cells for 50,000
placed cells. About 16,000 scan flops (SDFHx1, 1.35 x 0.27 um, 0.36 um2) take
5,800 um2, and about 34,000 other cells, mostly small gates and buffers at an
average of about 0.065 um2, take 2,200 um2. The macros take 11,516 um2 (5 x
1,404 um2 and 16 x 281 um2). At the starting utilization of 48%, the core needs
(8,000 + 11,516) / 0.48, about 40,700 um2. An L that is three quarters of a 4:3
box then has a box of about 269 x 202 um, which is rounded to 270 x 202 um with
a 135 x 101 um notch (40,900 um2 and 47.7% utilization).

Period budget
-------------

.. list-table:: Core period at SS, 0.63 V, 100 C
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period at 800 MHz
     - 1,250
   * - SDFHx1 clock-to-output and setup, LVT
     - 97 to 119
   * - setup uncertainty
     - 35
   * - 5% derate on the remaining path
     - about 55
   * - left for logic, wire and skew between gated branches
     - about 1,050
   * - select loop, estimate
     - 700
   * - reserve for the ECO
     - 150
   * - margin for skew and estimate error
     - about 200

The select loop has about 11 gate levels. The 48-bit row reduction takes three
levels of four-input gates, the candidate gate one, the age select (each age
row ANDed with the candidate vector and reduced over 48 bits) four, the grant
gate one, and the column clear with the S2 row write in front of the
dependency flop two. The grant fans out down a 48-row column and each ready bit
gathers a 48-bit row, so the loop also crosses the window region twice. The
architecture plan estimates the loop at 700 ps, with both crossings of a region
about 85 um square.

The ECO adds one gate level to the loop and about 110 gates to the select.
The 150 ps kept in reserve covers that level and the re-buffering of its
fanout, and the window region keeps 5% of its area free for the new cells.

Cache inputs go straight into the FIFO, and cache and media outputs leave from
registers, with only the reset AND after ``cache_st_ready`` and
``media_wr_valid``. With the port budgets of the integration notes, a cache
input has about 650 ps left for its wire and the FIFO write select, a cache
output about 640 ps for its wire, a media output about 515 ps, and
``media_wr_ready`` about 550 ps for the media buffer's shift enable.


Floorplan
=========

.. code-block:: text

    202 +---------------------+
        | R0 R1   R2 R3   TT  |              notch
        | upright, paired     |      (cache tag pipeline)
        |                     |
    101 |                   corner - - cache data and byte-enable pins - -+
        |  APB     [window]   [staging bank 0 | bank 1]                    |
        |          [intake]   [drain, media output]                       |
      0 +-----------------------------------------------------------------+
        0                    135        media pins                      270

The outline is an L in a 270 x 202 um box, whose north-east quarter
(135 x 101 um) is notched out for the cache's tag pipeline. The outline is
fixed from the placed cell area of the first synthesis.

The window, the intake registers and the conflict check are placed in the
corner under the notch, beside the cache address and control pins on the
notch's vertical inner edge. The window has a soft placement region of about
85 um square. Its 7,900 flops and 9,000 gates need about 3,700 um2, 51% of the
region, and the clock, hold and repair buffers bring it to the planned 55 to
60%, leaving 5% for the ECO.

The staging banks are placed east of the window under the notch's horizontal
inner edge, which carries the cache data and byte-enable pins. The staging
macros face their pins toward the window, and the staging read path and the
media output buffer sit between staging and the south edge, which carries the
media pins. Only the head line's staging address travels from the drain queue
to the read port, through a register.

Every macro stands upright (R0 or MY), with its pin edge vertical, because its
M4 supply stripes must cross the M5 straps and a turned record macro does not
fit the upper arm. The four record macros stand across the north of the upper
arm as two mirrored pairs. Each pair shares one pin channel of about 12 um, so
the pairs take 2 x (2 x 16.72 + 12), about 91 um, of the arm's 132 um core
width. The table macro stands upright beside them, nearest the corner, and the
84 um macros leave about 15 um of the arm's 99 um core height free. APB, scan,
``pclk`` and ``presetn`` are on the west edge, and ``clk`` and ``rst_n`` at the
notch corner.

The pin count fits the edges with room. The notch's horizontal inner edge
carries 576 data and byte-enable pins on 135 um, and its vertical inner edge 56
address, control and response pins. The south edge carries 548 media pins on
270 um, and the west edge 117 APB, scan and clock pins.


Power plan
==========

Each of the 21 macros is taken as 6 mW, 126 mW in all. With the logic, the
architecture plan estimates about 4 W/mm2 over the core, about 160 mW, and
about 13 W/mm2 over the staging banks, where 96 mW of macro power sits on about
7,400 um2 with its channels. The grid uses M1 and M2 rails, M5 and M6 straps
with macro grids over the SRAM pins, and an M8 and M9 mesh. Signals use M1 to
M7.

The static drop on each rail must stay within 3%, which is 21 mV at the
typical corner of 0.7 V. The drop is measured from feed points on the M9 straps
at the pitch of the controller's grid given in the integration notes, not from
every block pin, which would hide the drop on M9 itself. The whole 3% is this
block's budget. Strap widths and pitches are sized from that analysis, densest
over the staging banks.


Special cases
=============

Full resources
--------------

A store that needs a new entry waits at the FIFO head while the window, staging
or (for a commit) the walk queue is full, and the stores behind it wait too.
At 48 entries, staging fills only when the window and the drain queue are both
full, because their 48 and 16 blocks add up to the 64 staging blocks. Near
full, the eligibility rule lets the window drain without waiting for
``FLUSH_DELAY``. When the drain queue is full,
grants stop and the window fills. A full record store leads to overflow, as
described above.

Reused entries
--------------

A record can name an entry that has since been granted and allocated again.
The walker ignores it unless the gen matches. The 4-bit gen repeats after 16
allocations, so a record can match an unrelated log or data entry. The commit
then waits for that entry as well, which delays it, and the graph stays layered.

Reserved kind
-------------

A store of kind 3 is held. It passes through S1, S2 and S3 like any other
store, does not stall for the row cache, and changes no state except the held
counter.

Engine disabled
---------------

When ``CTRL.ENABLE`` is 0, ``cache_st_ready`` stays low. Stores already in the
FIFO are answered as usual, and the window keeps granting until it is empty,
because all entries become eligible after ``FLUSH_DELAY`` cycles and all
commit walks finish.

Resets
------

A core reset loses all core state, including pending blocks and unanswered
stores, and is followed by the 256-cycle initialization. An APB reset returns
``CTRL`` to its reset values and leaves the core running. The integration
notes give what each reset does at every port.


ECO revision
============

The ECO revision adds ``CTRL.LOG_FIRST``, its two-flop synchronizer into the
core, and about 110 gates in the select. When the bit is set, the oldest
candidate log entry is granted ahead of any data or commit entry, and when no
log entry is a candidate the select is oldest-first as before. The bit resets
to 0, so the ECO revision behaves like the base revision until the bit is
written. The base revision keeps oldest-first select, and both revisions ship.
The change is a script on the base routed database that keeps the clock tree,
macros, pins and power grid, and adds, moves or resizes at most 200 cells.


Model checking
==============

Two Murphi models check the ordering protocol at the smallest size at which
requests collide: two transactions, three blocks and a four-entry window.
Three blocks are the fewest at which a commit meets a block that two
transactions share (the shared block, a log block and the commit's block).

The message model holds the stores, responses and media writes between the
cache, the engine and the media port, and treats any message that a state does
not expect as an error. The pipeline model follows the intake, the window and
the walker cycle by cycle, with the dependency and age matrices, the row cache,
the record chains and the flags, and with only the stalls and bypasses that
this specification states. Both check the ordering rules, the data rule and
freedom from deadlock.
