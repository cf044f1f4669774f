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
800 MHz, with a 32-entry flush window and 21 SRAM macros. The ports and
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
     - ``loe_window``, ``loe_candidate``
     - entries, dependency and age matrices, eligibility, candidate cells,
       select and grant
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
3. Two accepted stores to one line reach media in acceptance order, and there
   is never more than one pending copy of a block.

A pending copy of a block is a window entry or a drain queue entry. A block
leaves the conflict check when the drain issues its last line, so a new copy
can open while the old copy's last line is still in the staging read path or
the media buffer. The media path is first in, first out, which keeps rule 3.
The lines of one copy go out in ascending line order.

The data rule is that the media write of a line carries every store to that
line accepted before the grant of its copy, merged in acceptance order over the
cache's copy of the line before the first of them. Within a copy, the store
that opens the line writes all 64 bytes and each later store writes its enabled
bytes. The opening store's other bytes are the cache's copy of the line as it
was when the store was offered, so the stale-line hold (see `Coalescing and
holds`_) keeps out an opening store that could have been offered before an
accepted store to its line was answered. The cache port contract in the
interface specification is part of these rules. Without it, a store could
carry bytes of another store that the engine has not accepted.


Coalescing and holds
====================

S1 gives the FIFO head one of three outcomes (hold, coalesce or allocate),
checking in this order:

1. A store of the reserved kind is held.
2. A store whose transaction has a commit in progress is held. A commit is in
   progress when the transaction's ``commit_pending`` flag is set, or when S2
   holds an accepted commit of the same transaction (the S1 commit bypass).
3. A store whose block tag matches a drain queue entry is held.
4. A store whose block tag matches a valid window entry e, or the entry that S2
   allocates in this cycle, coalesces into e when e has the same kind, the kind
   is not commit, the kind is data or e belongs to the same transaction, and e
   is not closed. Otherwise it is held, so a commit does not coalesce.
5. Any other store allocates a new entry.

A store that would open its line is held instead when it is stale-suspect
(the stale-line hold). It opens its line when it would allocate, or coalesce
into an entry whose bit for its line is clear in the S1 cycle. An entry that S2
allocates in the same cycle counts as clear. A store is stale-suspect when one
of the last three stores that have left S2 has its address, was accepted, and
was in the input FIFO, in S2 or in S3 in the cycle after the store before it
transferred. Those are the stores that may not have been answered when the
store was offered, because its fields can be on the port from that cycle, and a
cache can form them at the clock edge that begins the cycle, before it sees the
response that S3 presents in it. In the cycle after a transfer the FIFO and S2
hold at most two stores and S3 one, so three suffice. The store in S2 is not
checked, because a store to the same line accepted there is in the copy that
the store joins and sets its line bit. A stale-suspect store that would
allocate does not stall for a full window, staging buffer or walk queue.

S2 answers hold for an outcome of hold, and for a coalescing store whose target
was granted in the S1 cycle, which S2 reads from a registered copy of the grant
vector (``grant_q``). This is the registered-grant hold. All other stores are
accepted.

An accepted store that allocates takes the registered free entry and free
staging block, inserts the entry (see `Flush window`_) and writes its line into
staging with all bytes enabled. An accepted store that coalesces into e sets
its line bit in e's line mask and writes its line into e's staging block. The
write enables all bytes when the line bit was still clear in the S2 cycle,
because the store then opens the line, and only the store's enabled bytes
otherwise. A coalescing data store also ORs its log row into e's dependency
row.

The keep-out depends on S2 alone. In every cycle in which S2 holds a
coalescing outcome into e, e is kept out of select, whether S2 then accepts the
store or holds it. The target is decoded from S1 as the store enters S2 and is
registered with it as a one-hot keep-out row, so no decode stands in front of
the select loop. The registered-grant hold compares the same row with
``grant_q``.

The log row L of a data store is the set of valid log entries of the same
transaction, taken in S1, plus the entry that S2 allocates or coalesces into in
the same cycle when S2 accepts a log store of the same transaction (the S2
log-row bypass). L is registered with the store, and S2 masks it with the valid
vector of the S2 cycle and with the complement of that cycle's grants (the
grant mask) before it writes or ORs it into a row.

These bypasses and masks cover the two cycles in which S1 and S2 see different
window state. An entry allocated in S2 becomes visible to the window compare
only in the next cycle, so S1 also compares with the S2 store. The S2 log-row
bypass orders a data store behind a log store of its transaction that is one
stage ahead. The cache port contract allows this pairing even for a held data
store that is sent again right behind a newer log store of its own
transaction. The S1 commit bypass is needed because the contract lets a store
that waits for no response, such as a log store, follow its own transaction's
commit at once. A grant can take an entry out of the window between S1 and S2,
so S2 holds a store whose target has gone, the coalescing target is kept out of
select, and rows are masked with the grants of both cycles. A line written by
S2 is therefore in staging before its block can be granted, and the drain reads
it at least one cycle after the write.


Flush window
============

Entries
-------

The window has ``WINDOW_DEPTH`` entries (32 in this design, legal 32 to 64),
each with the fields below, a dependency row and an age row.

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
count is at least ``WINDOW_DEPTH`` - 8, which is 24 entries. ``FLUSH_DELAY``
is a register field (reset 8), so a schedulable entry allocated at the end of
cycle t is eligible from cycle t + 1 + ``FLUSH_DELAY`` at the latest.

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
L. A commit entry that waits for its walk is inserted with a zero row, and the
walk writes its row when it ends. In the two other cases described in
`Commit and walk`_ the commit entry gets its row at insertion. Data stores
that coalesce OR their own log row into the target's row. When an entry is
granted, its column is cleared in all rows. The rows form a layered graph
(logs wait for nothing, data waits for logs, commits wait for logs and data),
so the graph has no cycle and each dependency clears once its entry is
granted.

The age matrix orders entries by allocation. At insertion the new entry's row
marks the entries that are valid and not granted in that cycle as older, and
the new entry's column is cleared. A commit entry takes its age row at
insertion, also when it becomes schedulable only after its walk.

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
and reads and updates the slot directly. A miss takes two cycles. In the first
the row is read from the table macro. In the second it is installed in the
victim slot (clean), and the victim's row, when valid and dirty, is written to
the table in the same cycle, which the read leaves free. The store hits in the
cycle after that.

The victim is the slot at a round-robin pointer, which moves to the next slot at
each install. The install cycle always follows a stall, so S2 is empty then and
never uses the victim. The table port serves the initializer and the miss reads
and write-backs, and nothing else. Note that a one-row write-back buffer drained
in the next free cycle, as the reference model keeps it, gives the same cycles
at the ports, because the next miss can start only after the store that missed
has left S1. The store rate is sustained for up to 16 interleaved
transactions, as long as commits with records arrive no faster than the walker
finishes their walks, and more transactions are handled correctly at a lower
rate.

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
the one written. The rotation pointer resets to bank 0. Words are written whole
because the macro has no write mask, and the unpaired record is kept in the
row until its pair arrives.

Free words
----------

Each bank keeps a bitmap of its 256 words in flops, reset to all ones, and its
next free word in a register with a valid bit. The next word is held both as an
8-bit row and as one-hot group and offset vectors of 16 bits each, so that one
gate a bit masks it out of the bitmap without a decode in front of the search.

When S2 takes a bank's next word, the new next word is the lowest set bit of
the bitmap without the word taken. The S2 word request only chooses between
this result and the next word for a cycle without a take, and stays off the
256-bit search. Without a take, the next word is the registered one or the word
freed in the previous cycle, whichever is lower. A freed word sets its bit at
the end of the cycle in which it is freed. Each bank can therefore give one word
every cycle, and no initialization cycles are needed for the record store.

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
  that bank's port is not written by S2 in this cycle, and tries again in each
  following cycle when it is. A retried first cycle only issues the read again
  and does not evaluate the unpaired record a second time.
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
which S2 accepts the commit until that edge. The flag is therefore set exactly
while a commit of the transaction has been accepted and not yet written to
media.

Overflow
--------

When a log or data store needs a word and no bank has a free word, the store is
still accepted, without a record. Its transaction's ``overflow`` flag is set,
its unpaired record is dropped, and the transaction gets no further records
until its commit. The overflowed commit depends on all log and data entries in
the window when it is allocated. Each of these is older than the commit and
none is a commit, so the graph stays layered and rule 2 holds. This keeps a
full record store from holding all stores until a commit that cannot be
accepted. The overflowed commit can be written to media before its
release-only walk has freed the chain's words, because its row does not depend
on the walk.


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
any new write to the block can arrive. A staging line is never read in the
cycle in which it is written.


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
grant order, and only the lines whose mask bits are set are written. The media
port's ready reaches only the media buffer, and the drain through the buffer's
count.


Registers
=========

The registers sit behind an APB slave on ``pclk``. ``CTRL`` holds the enable
and ``FLUSH_DELAY``, and in the ECO revision also ``LOG_FIRST``. It lives in
the APB domain, and the core sees its bits through two-flop synchronizers.
``STATUS`` and six 32-bit event counters live in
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
test enable on ``scan_en``.

The register tree is one tree from the root buffer to every register, built
with the clock gates counted as registers. The gates then leave it for a tree
of their own from the clock port: a root buffer beside the port, a buffer for
each half of the die at its gates' centroid, and a BUFx12 beside each cluster
of at most 12 gates within 40 um, with a delay buffer ahead of any cluster that
still comes more than 10 ps ahead of the ungated registers' mean. A gated
register has its gate and the gate's branch on its clock path (70 to 170 ps at
SS), which a tap on the register tree cannot give back without slowing the
tree net that feeds it. Left to itself the tree builder gives the gates a tree
of their own beside the registers', balanced with chains of delay buffers to
about 390 ps of mean insertion at SS; the structure here keeps it near
290 ps, so that the derates take less from every path, and takes part of the
skew out of the select loop. Gated and ungated registers share no clock path
in either structure.

Every leaf of the register tree, gated or ungated, is held to a radius of
20 um: no register clock pin lies farther than that from its leaf buffer, in
Manhattan distance. The slew at a register clock pin is mostly the RC of its
leaf's wire, and sign-off allows 60 ps at TT. Below a clock gate the tree
builder's H-tree stops at 15 sinks a leaf and gives sinks to leaves by count,
not by place. Where a leaf is over the radius, its register clock pins and
those of its siblings (the leaves fed by the same net) are clustered again by
place, each cluster at most 16 pins within 20 um of its centre, and each
cluster gets a leaf buffer at its centre, so the tree keeps its depth. On a
routed layout of this block, extracted and timed at TT, leaves of up to 25 um
read at most 31.5 ps at a register clock pin and wider ones up to 82 ps.

The SRAM clock pins hang on the register tree, each through a buffer of its own
beside the macro, and are clocked about 50 ps ahead of the registers' mean
arrival at SS by design. The macros need 50 ps of input hold at every corner, and their
inputs start at registers, so a macro clocked with or after the registers
needs a chain of hold buffers on every input (6,500 buffers on the r07 block,
whose macros were clocked 21 to 110 ps late). Read paths start at the macro
and gain the same time. Write paths lose it, and their setup slack at SS
allows it. The buffer is fed from the ungated tree net within reach of the
macro (40 um, wider only while the nets that close miss the target by more
than 10 ps late or 30 ps early, lateness weighing three times) whose arrival
gives the offset most nearly, so the achieved offsets spread around the design
value.

Each domain has a ``loe_reset_sync`` with asynchronous assertion and a two-flop
synchronous release, and ``scan_mode`` bypasses both synchronizers. The
synchronized resets ``rst_core_n`` and ``rst_apb_n`` keep their names through
synthesis and placement, since the ECO revision connects to them; the
placement repair buffers them like any other net, and only their driving cells
are held, so that the names stay on the driver's side. All other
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

Scan uses 15 chains on ``clk`` and one on ``pclk``, stitched by location after
global placement and ordered again once the clock tree stands. The second
order keeps the flops of one clock gate's branch together and, inside a
branch, the flops of one leaf, so that few shift hops cross between branches
whose skew would need hold buffers. No chain ends on the first stage of a
synchronizer. Every flop is a scan flop
except the four flops of the two reset synchronizers (``u_core_reset`` and
``u_apb_reset``, two stages each). They need an asynchronous reset, which no
ASAP7 scan flop has, and ``scan_mode`` bypasses them.

The clock tree is held to the limits below at the registers' clock pins, with
extracted parasitics. Skew is the spread of the flops' arrivals. Slew is the
larger of the rising and falling transition at a register clock pin, at TT as
sign-off judges it. The skew limit
at SS keeps the tree inside the 200 ps that the period budget leaves for skew
and estimate error. Each SRAM clock pin is held to a range of offsets from the
flops' mean arrival around the design value of 50 ps early. A macro may come
a little after the flops, because the nets within reach of it are few.

.. list-table:: Clock tree limits
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - skew between register clock pins
     - 150 ps
     - not held
     - 100 ps
   * - largest insertion delay
     - 600 ps
     - not held
     - 400 ps
   * - SRAM clock pin against the flops' mean
     - 110 ps early to 30 ps late
     - not held
     - 80 ps early to 20 ps late
   * - slew at any register clock pin
     - not held
     - 60 ps
     - not held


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
``WINDOW_DEPTH`` = 32, rounded to tens.

.. list-table:: Flops at 32 entries
   :header-rows: 1
   :widths: 36 46 18

   * - Part
     - Flops from
     - Flops
   * - dependency and age matrices
     - 2 x 32 x 32
     - 2,050
   * - window fields and control
     - 32 x 67, grant copy, counts
     - 2,190
   * - drain queue
     - 16 x 52
     - 850
   * - intake
     - FIFO 2 x 620, S2 664, S3 595
     - 2,500
   * - staging read path and media buffer
     - read stages 2 x 52, buffer 4 x 556
     - 2,330
   * - staging pool
     - 64-bit bitmap, next block, count
     - 80
   * - transaction table
     - row cache 16 x 96, 2 x 256 flags
     - 2,160
   * - record store
     - 4 x 256 bitmap bits, next words
     - 1,060
   * - commit walker
     - queue 4 x 97, row, link, count
     - 450
   * - registers and crossings
     - snapshot, counters, control and synchronizers
     - 470
   * - total
     -
     - 14,140

The first synthesis used the ORFS flow with the project's configuration
(``flow/config.mk``), yosys and the ASAP7 slow corner, at 48 and at 32
entries. ``WINDOW_DEPTH`` is set to 32, the legal depth nearest 50,000 placed
cells, because the count falls with the depth and 32 is the smallest legal
depth. The measured figures below come from the flow's synthesis and placement
reports.

.. list-table:: Synthesis and placement results
   :header-rows: 1
   :widths: 56 20 24

   * - Figure
     - Value
     - Source
   * - standard cells at 48 entries
     - 82,122
     - synthesis report
   * - standard-cell area at 48 entries
     - 11,050 um2
     - synthesis report
   * - standard cells at 32 entries
     - 66,712
     - synthesis report
   * - placed instances at 32 entries
     - 76,029
     - placement report
   * - of which tap cells
     - 8,535
     - placement report
   * - of which timing repair buffers
     - 6,282
     - placement report
   * - of which macros
     - 21
     - placement report
   * - placed standard cells without taps and macros
     - 67,473
     - placement report
   * - sequential cells
     - 13,479
     - placement report
   * - clock gates
     - 149
     - placement report

The planned size of the block is therefore 66,712 synthesized standard cells
at 32 entries, the smallest legal depth, in place of the requirements'
estimate of about 50,000. The estimate cannot be met at any legal depth,
because the fields that this specification gives take 14,140 flops at 32
entries, each a scan flop, and the logic around them is mostly the window's
matrices and the intake's line paths, which the function needs. The frozen
RTL synthesizes to 67,105 cells with the register names kept and the
post-freeze timing changes of the record store and the keep-out row.

The placed figures are taken before clock tree synthesis and hold repair. The
hold repair is expected to add the most cells of the remaining steps, because
the macros' 2,994 inputs (5 x 138 and 16 x 144) each need 50 ps of hold at
every corner.

Area
----

The outline follows from the synthesized area at 32 entries. The standard cells
take 8,955 um2 and the 21 macros 11,517 um2 (five of 16.72 x 84.0 um and
sixteen of 8.36 x 33.6 um). At the starting utilization of 48%, the core needs
(8,955 + 11,517) / 0.48, about 42,650 um2. The die is an L that is three
quarters of a 4:3 box, and the core is inset by 2.16 um on every edge. The
flow solves for the box height that gives this core area and rounds half the
height to a multiple of 1.62 um, which keeps every edge on the row and site
grid and the ratio at 4:3. The result is a 280.80 x 210.60 um box with a
140.40 x 105.30 um notch, an L core area of 42,248 um2 and 48.5% utilization,
as the flow's floorplan step reports them for the first synthesis at 32
entries.

The same rule applied to the frozen RTL's placed cell area gives a larger
outline, because placement adds repair buffers and the clock tree and hold
repair add more. The table gives the outline at 48% for each area. The block is
built with the first row, which is the starting utilization that the
requirements set, and at the frozen RTL the placed cells fill 51.0% of its L
core and the routed cells 55.2%.

.. list-table:: Outline at 48% utilization of the L core
   :header-rows: 1
   :widths: 34 16 20 18 12

   * - Standard-cell area taken
     - um2
     - die (um)
     - notch (um)
     - core (um2)
   * - synthesized (built)
     - 8,955
     - 280.80 x 210.60
     - 140.40 x 105.30
     - 42,248
   * - placed, before the clock tree
     - 10,044
     - 289.44 x 217.08
     - 144.72 x 108.54
     - 44,954
   * - routed, with tree and hold repair
     - 11,824
     - 302.40 x 226.80
     - 151.20 x 113.40
     - 49,171

Taps and fill are not counted. The placed and routed areas are those of the
flow run recorded in the runs table as r07.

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

The select loop has about 11 gate levels. The 32-bit row reduction takes three
levels of gates, the candidate gate one, the age select (each age row ANDed
with the candidate vector and reduced over 32 bits) four, the grant gate one,
and the column clear with the S2 row write in front of the dependency flop
two. The grant fans out down a 32-row column and each ready bit gathers a
32-bit row, so the loop also crosses the window region twice. The architecture
plan estimates the loop at 700 ps at 48 entries, with both crossings of a
region about 85 um square, and 32 entries shorten the rows, the columns and
the crossings.

.. list-table:: Placed timing, ideal clocks, before clock tree and hold repair
   :header-rows: 1
   :widths: 56 20 24

   * - Figure
     - ps
     - Source
   * - setup worst slack, slow corner
     - -11.9
     - placement report
   * - setup total negative slack, slow corner
     - -47.6
     - placement report
   * - hold worst slack, fast corner
     - -10.0
     - placement report

The ECO adds one gate level to the loop and 116 gates to the select. The
150 ps kept in reserve is meant for that level and the re-buffering of its
fanout. The longer paths through the ECO's log-first term are timed in the
ECO stage (`ECO revision`_, Timing).

The flow holds the reserve by constraint. Its placement, clock tree and
global-route stages time the loop, from the window's entry state to the data
pins of the dependency rows and valid bits, as a path of at most 1,020 ps:
the period less the 150 ps reserve and less the 78 ps by which placement
estimates read the loop better than extraction of the routed block did in
run r14. Timing-driven placement then weights the
loop's nets, and repair treats a loop with less than the reserve as a missed
path. The constraint only tightens paths that the clock already times, and
sign-off's constraints do not contain it.

Cache inputs go straight into the FIFO, and cache and media outputs leave from
registers, with only the reset AND after ``cache_st_ready`` and
``media_wr_valid``. With the port budgets of the integration notes, a cache
input has about 650 ps left for its wire and the FIFO write select, a cache
output about 640 ps for its wire, a media output about 515 ps, and
``media_wr_ready`` about 550 ps for the media buffer's shift enable.

Hold margins
------------

Hold is repaired at both corners after the clock tree with 5 ps of margin and
again on global routes with 15 ps. The second margin covers the step from
global-route estimates to sign-off extraction, measured on the routed r07
block at FF over 43,214 endpoints. In 99 of 100 cases the slack fell by at
most 12.9 ps on register data inputs and 7.4 ps on scan inputs. The SRAM data
inputs of the record store fell by up to 77 ps there, because one driver
carried each bit across four banks, and each bank now has its own buffer for
such a bit.


Floorplan
=========

.. code-block:: text

  210.6 +---------------------+
        | R0 R1   R2 R3   TT  |              notch
        | upright, paired     |      (cache tag pipeline)
        |                     |
  105.3 |                   corner - - cache data and byte-enable pins - -+
        |  APB     [window]   [staging bank 0 | bank 1]                    |
        |          [intake]   [drain, media output]                       |
      0 +-----------------------------------------------------------------+
        0                  140.4        media pins                     280.8

The outline is an L in a 280.80 x 210.60 um box, whose north-east quarter
(140.40 x 105.30 um) is notched out for the cache's tag pipeline. The outline
is fixed from the synthesized cell area of the first synthesis, as derived
under Area.

The window, the intake's control registers and the conflict check are placed
in the corner under the notch, beside the cache address and control pins on
the notch's vertical inner edge. The flow starts their placement from a square
region in that corner, sized so that their synthesized cells fill 57.5% of it,
and then lets them move. At 32 entries the window's matrices and fields hold
about 4,240 of the flops counted above.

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
the pairs take 2 x (2 x 16.72 + 12), about 91 um, of the arm's 136 um core
width. The table macro stands upright beside them, nearest the corner, and the
84 um macros leave about 19 um of the arm's 103 um core height free. APB, scan,
``pclk`` and ``presetn`` are on the west edge, and ``clk`` and ``rst_n`` at the
notch corner.

The pin count fits the edges with room. The notch's horizontal inner edge
carries 576 data and byte-enable pins on 140.4 um, and its vertical inner edge
56 address, control and response pins. The south edge carries 548 media pins on
280.8 um, and the west edge 117 APB, scan and clock pins.


Power plan
==========

Each of the 21 macros is taken as 6 mW, 126 mW in all. With the logic, the
architecture plan estimates about 4 W/mm2 over the core, which comes to about
170 mW on the core area given under Area, and about 13 W/mm2 over the staging
banks, where 96 mW of macro power sits on about 7,400 um2 with its channels.
Signals use M1 to M7, and M8 and M9 carry only power.

The static drop on each rail must stay within 3%, which is 21 mV at the
typical corner of 0.7 V. The drop is measured from the controller's bump pads
on the M9 straps, as given in the integration notes, not from every block pin,
which would hide the drop on M9 itself. The whole 3% is this block's budget.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 16 16 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 5.4
     - over the core
   * - M5
     - 0.12
     - 2.7
     - over the record and table macros
   * - M5
     - 0.12
     - 1.35
     - over the staging macros
   * - M6
     - 0.288
     - 5.4
     - over the core
   * - M6
     - 0.288
     - 2.7
     - over the staging macros
   * - M7
     - 0.544
     - 21.6
     - over the core
   * - M7
     - 0.544
     - 5.4
     - over the staging macros
   * - M8, M9
     - 2.0
     - 5.4
     - over the whole block

The pitch is that of one VDD and VSS pair, and the macro grids cover each macro
with a halo of 1.08 um.

Most of the drop arises in the M8 and M9 mesh, where each bump's current
spreads out from its pad. M8 and M9 have 0.4 ohm a square, and 2.0 um is the
widest strap the technology allows. At a pitch of 5.4 um each rail covers 37%
of the area, so the mesh acts as a sheet of about 1.1 ohm a square per rail.
The bumps lie on a 40 um grid and alternate between the rails, so each bump of
a rail serves 3,200 um2, a 57 um square turned by 45 degrees. Over the staging
banks that is about 42 mW, or 60 mA. Spreading from a 16 um pad to the edge of
that area costs about 1.1 / (2 pi) x ln(32 / 9) ohm, which is about 13 mV, and
spreading from a single point of strap width would cost about 35 mV. The rest of the budget is left
for the straps and vias below M8, which the staging grid keeps short over the
staging macros. M5 to M7 straps take signal tracks, so the core keeps the
sparser straps elsewhere.


Special cases
=============

Full resources
--------------

A store that needs a new entry waits at the FIFO head while the window, staging
or (for a commit) the walk queue is full, and the stores behind it wait too.
At 32 entries staging cannot fill, because the window and the drain queue hold
at most 32 and 16 blocks, 48 of the 64 staging blocks. Near full, the
eligibility rule lets the window drain without waiting for ``FLUSH_DELAY``.
When the drain queue is full, grants stop and the window fills. A full record
store leads to overflow, as described above.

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

The ECO revision adds the control bit ``CTRL.LOG_FIRST``. While the bit is
set, the select grants log entries ahead of the data and commit candidates
whose wait is below 32. While it is clear, the select is oldest-first as in the
base revision. The bit resets to 0, so the ECO revision behaves like the base
revision until firmware sets it. The base revision keeps oldest-first select,
and both revisions ship. The change is a script on the base routed database
that keeps the clock tree, macros, pins and power grid.

``WINDOW_DEPTH`` is frozen at 32, and every figure of this section is given at
that depth. The section uses the terms of the base revision as they are
defined in their own sections: eligible, near full, closing and
``FLUSH_DELAY`` in `Eligibility and closing`_, wait and elig_count in
`Entries`_, keepout in `Coalescing and holds`_, older (a strict total order on
the valid entries by allocation) in `Dependency and age matrices`_, cand and
the drain queue limit of 16 blocks in `Select loop`_, the walk in
`Commit and walk`_, the level and crossing counts in `Period budget`_, the
reserved kind in `Reserved kind`_, the two-flop ``loe_sync`` in
`Registers`_, and initialization in `Clocks, resets and scan`_. The kind encoding (0 data, 1 undo-log, 2 commit,
3 reserved) and the ``CTRL`` fields are given in the interface specification.

Control bit
-----------

.. list-table:: ``CTRL.LOG_FIRST``
   :header-rows: 1
   :widths: 16 10 12 10 52

   * - Revision
     - Bit
     - Access
     - Reset
     - Meaning
   * - ECO
     - [1]
     - RW
     - 0
     - 1 grants log entries first
   * - base
     - [1]
     - reads 0
     -
     - not implemented, and a write to it is ignored

The bit is a ``pclk`` flop beside ``ENABLE`` and ``FLUSH_DELAY``. It is loaded
from write data bit 1 by every write of ``CTRL``, read back in bit 1, and
reset by the APB reset only. ``CTRL`` keeps its reset value of 0x0000_0801.
Because a write of ``CTRL`` sets all of its fields, firmware for the base
revision must write bit 1 as 0, or the same image sets ``LOG_FIRST`` on the
ECO revision.

The bit reaches the window through a two-flop ``loe_sync`` on ``clk`` with a
reset value of 0. Its output is the core-side value, which is the only value
the select uses. The core reset clears both stages. After the release they
take the programmed value within two cycles, long before initialization ends,
so no store meets the reset value.

The three flops are scan flops on free-running leaves, because a gated leaf
would stop the synchronous resets and break the latency of rule 9. The
``CTRL`` flop sits on an ungated ``pclk`` leaf beside the other ``CTRL`` flops
and joins the ``pclk`` chain. The two stages sit on an ungated ``clk`` leaf
beside the select and join a ``clk`` chain, and the first stage is never the
last flop of its chain.

The reference model takes the core-side value cycle by cycle, and a vector
gives the cycle in which it changes. The trace harness makes the core see the
change in that cycle, by timing the APB write or by forcing the synchronizer
output, whichever it can do deterministically. The APB path itself is checked
against rules 9 and 10 by a separate bench test.

Select
------

With the bit set, the select becomes:

.. code-block:: text

   ready[i]   = ~|dep[i]
   cand[i]    = eligible[i] & ready[i] & ~keepout[i] & (drain_count < 16)
   log[i]     = kind[i][0]
   first      = LOG_FIRST & |(valid & log & ~keepout & (elig_count != 0))
   pick[i]    = cand[i] & (log[i] | wait[i][5] | ~first)
   grant[i]   = pick[i] & ~|(older[i] & pick)
   drain_push = |pick

In RTL terms, every use of ``cand`` in the grant and in the drain push takes
``pick`` instead. In the base revision the drain push is ``|cand``, which
equals ``|pick`` there. ``log`` is kind bit 0 alone, which is safe because
the reserved kind is held in S1 and never enters the window.

``first`` is built from registers only: valid, kind, elig_count and the
keep-out, which is decoded from the S2 registers. It needs no ready bit,
because the dependency row of a log entry is always empty (rows are written
or ORed only into data and commit entries). A log entry counts toward
``first`` once it has been eligible in an earlier cycle. In its first eligible
cycle it competes by age. When ``first`` is set, ``pick`` keeps the log
candidates and the data and commit candidates whose wait is 32 or more (wait
bit 5, which stays set because the count saturates at 63). Otherwise ``pick``
equals ``cand``.

``pick`` can be empty while ``cand`` is not. That happens when every counted
log entry has lost its eligibility, as when the window stops being near full
before the entry's wait reaches ``FLUSH_DELAY`` (or when ``FLUSH_DELAY`` is
raised), and every candidate is a data or commit entry whose wait is
below 32. Such a cycle grants nothing and pushes nothing. The drain push also
decrements the registered valid count, so it must come exactly with a grant.
The loss ends at the latest when the oldest counted log entry is eligible
again by its wait, so a run of such cycles lasts at most ``FLUSH_DELAY`` - 1
cycles, which is 7 at the reset value.

Deviations from the requirement
-------------------------------

The requirement asks the select to prefer the oldest ready log line over any
data line. The ECO revision departs from these words in three points:

- A data or commit candidate whose wait is 32 or more competes with the log
  candidates by age. Without this, a steady stream of log stores can hold a
  ready data or commit entry out of select without limit, and the wait term
  bounds it with state that the window already has.
- A log entry in its first eligible cycle does not set ``first`` and competes
  by age. This keeps ``first`` on registers, so the mask gate is the one level
  that the ECO adds to the loop.
- Commit entries, which the requirement does not name, are masked like data
  entries.

Rules
-----

The ECO revision keeps rules 1 to 3 with either value of the bit, and the
following rules in addition. The testbench asserts each of them in every
cycle of every run on the ECO revision.

4. The grant is the oldest entry of ``pick``, and ``pick`` equals ``cand``
   while the core-side ``LOG_FIRST`` is 0. Asserted by comparing the grant
   vector with the age select over ``pick``.
5. ``first`` is set exactly when the core-side ``LOG_FIRST`` is 1 and an entry
   is valid, has kind bit 0 set, is not kept out and has elig_count != 0.
   Asserted on the window registers.
6. No valid window entry holds the reserved kind, and the dependency row of a
   valid log entry is empty. Asserted for every entry.
7. The drain queue is pushed in a cycle exactly when an entry is granted.
   Asserted as ``drain_push == |grant``.
8. With the bit set, a data or commit entry is granted within
   ``WINDOW_DEPTH`` cycles in which it is a candidate, counted from the first
   such cycle in which its wait is 32 or more. Asserted with a count of those
   cycles for each entry.
9. After a write of ``CTRL``, the select uses the written value from the cycle
   that begins at the second or the third ``clk`` edge after the ``pclk`` edge
   that writes ``CTRL``. Which of the two is free. A read of ``CTRL`` returns
   the bit in bit 1, and 0 there in the base revision. Asserted on the
   core-side value, which may change at no other edge, and on the read data.
10. An APB reset acts on the core like a write that clears ``LOG_FIRST``. The
    bit clears at the first or second ``pclk`` edge after ``presetn`` falls,
    since its reset is synchronous to the synchronized APB reset, and rule 9
    applies from that edge. Asserted on the ``CTRL`` flop and the core-side
    value.

Wait bound
----------

Each log store that opens an entry gives a new log candidate ``FLUSH_DELAY``
+ 1 cycles later, or one cycle later when the window is near full, so one log
store a cycle can supply a log candidate in every cycle. Rule 8 bounds what
this does to a data or commit entry. In each cycle that counts for the rule,
the entry is in ``pick``, so ``pick`` is not empty and the grant goes to the
entry or to an older one. Every entry allocated after it is younger, so at
most ``WINDOW_DEPTH`` - 1 = 31 entries are ever older than it, and each of
them is granted once. Cycles in which the entry is no candidate, because it is
kept out, waits for a dependency or finds the drain queue full, do not count.

Wait is 0 in the first valid cycle, so it reaches 32 in the 33rd. A data or
commit entry that is a candidate in every cycle from then on is granted by its
64th valid cycle. The same argument bounds a log candidate, and every
candidate in the base revision, at 32 cycles in which it is a candidate.

.. list-table:: Waits with ``LOG_FIRST`` set and ``FLUSH_DELAY`` = 8
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Grant of the data or commit entry
   * - One data entry, ready, among log stores that arrive one a cycle and
       each open an entry
     - Each data store takes the S2 cycle of one log store, so no log entry
       becomes eligible in the cycle in which the data entry does. Each log
       entry is granted in its first eligible cycle and never counts toward
       ``first``, and the data entry is granted nine cycles after the S2 cycle
       of its first store, as under oldest-first. When log candidates have
       backed up, for example after the drain queue was full, the data entry
       can be masked until its 33rd valid cycle and is granted by its 64th.
   * - Window near full, log stores taking each freed entry
     - Every entry is eligible, so the log entries are granted one a cycle,
       oldest first. A ready data or commit entry is granted when ``first`` is
       clear and it is the oldest candidate, and by its 64th valid cycle at
       the latest.
   * - Window leaves near full
     - Counted log entries that are not yet eligible by their wait can leave
       ``pick`` empty for fewer than ``FLUSH_DELAY`` cycles. Rule 8 still
       holds, because in a cycle that counts for it the entry is in ``pick``,
       which is then not empty.
   * - Commit waiting for its walk
     - No candidate until the walk ends and its log and data entries are
       granted. Because its wait counts from allocation, a commit whose walk
       took 32 cycles or more competes by age as soon as it is a candidate.
   * - Drain queue full
     - No entry is a candidate, and these cycles do not count. A queue that
       pops one four-line block every four cycles leaves one candidate cycle
       in four, so the 32 cycles of the bound can take about 128 cycles.

With ``FLUSH_DELAY`` at 32 or more, a partly written data block and a commit
become eligible outside a near-full window only once their wait has reached
32, and are then never masked. The bit then acts only on complete data blocks
and on a near-full window.

Grants in flight and ordering
-----------------------------

The bit changes only which candidate is granted, from the cycle in which the
core-side value changes. No window state depends on it. Insertion, the
dependency and age rows, wait, elig_count and closing, the drain queue,
``grant_q`` and the S2 keep-out work as in the base revision, and a store held
by the registered-grant hold is held whichever value chose the grant. Blocks
granted before a change stay in the drain queue in grant order, so nothing
already granted is reordered. The bit can be changed in any cycle, with the
engine enabled and the window full.

The ordering rules hold with either value. ``pick`` is a subset of ``cand``,
so only entries whose dependencies have all been granted are granted, and a
log entry depends on nothing, so granting it earlier cannot break rule 1 or 2.
Rule 3 does not depend on the order of grants. The pipeline model checks this
with the bit free in every cycle (`Model checking`_).

The exit criterion that a dependent data line issues the cycle after its log
line is measured with ``LOG_FIRST`` = 0. With the bit set, a data entry whose
last log entry is granted in cycle t is masked in cycle t + 1 whenever another
log entry counts toward ``first``. Runs with ``LOG_FIRST`` = 1 report the
throughput instead, which is expected at 51.2 GB/s, because a grant is made in
every cycle that has an entry in ``pick``.

Timing
------

``first`` depends on no dependency flop and no grant, but it gathers the
counted log term of all 32 entries across the window region and fans out
across it again. Its inputs are flop outputs of the base netlist, several of
them already heavily loaded: on the rebuilt global route of r10 the
``entry_valid`` and ``elig_count`` flops give their QN 150 ps after their
clock. The path through ``first`` to the mask takes the counted term, three
levels of the OR, the gate that adds ``LOG_FIRST`` and the mask, and the
select's own paths from the mask onward run through the age select, the drain
push and the column clear. The ready reduction, which the mask parallels,
takes three levels from the dependency flops. The path through ``first`` is
therefore longer than the loop that it joins, and the 150 ps reserve of the
period budget, set for one added level, does not cover it. Each mask also
adds its own delay to the base paths through the use that it takes, the
drain-full and eligibility paths among them. Sign-off judges the routed ECO
revision; the trials of the cut are recorded with the runs (r11, r12).

Three measures take time off these paths within the cell budget:

- every cell from the counted term to the masks is of the SL flavour, and
  ``first`` reaches the masks that set a use (the high masks) through BUFx6f
  buffers, one for every eight masks or fewer. On r11's routed ECO revision
  the same cells in SL read 65.6 ps better at SS with every wire as routed.
  ``~first`` reaches all the masks that clear a use (the low masks) through
  one BUFx12f: on r16's routed revision, with three BUFx6f, their paths had
  83.3 ps or more to spare;
- each entry's high masks read one AND of the inverted kind and wait bits
  beside the entry's flops (a data-line term), and then take two inputs and
  the use. On r15's routed revision every kind flop fed its high masks from
  its QN across 44 to 95 um, which gave those QN nets 13 to 24 fF and 134 to
  191 ps from the clock, and every missed path began at a kind flop into the
  counted term on the same net. The script gives every entry a term, times
  the whole change, and takes the term back from an entry whose estimated
  slack without it is 10 ps or more, or while the cell budget is short: the
  estimate is the slack of the entry's counted term at the kind flop, less
  0.75 ps for each micron from the flop to its high masks (on r15 and r16
  the entries that gained a term read 0.64 to 0.86 ps a micron sooner);
- with the rest of the budget, the ECO script changes the slowest base cell
  after the mask on the worst path through a mask, again and again: a buffer
  to a stronger SL one, another cell to its SL twin, and undoes a change that
  leaves the worst path worse. Cells ahead of the mask are not changed there:
  the script times the new nets on estimated loads, and against r16's routed
  revision its estimates of the terms of ``first`` were 17 to 23 ps
  pessimistic for the count and valid flops and 43 to 71 ps optimistic for
  kind flops without a data-line term, while the select after the mask runs
  on base nets with their extracted parasitics.

On r17's routed ECO revision, built so, the paths through the ECO's cells
have 14.9 ps and more at SS on sign-off's extraction, and the revision signs
off.

On r19, a clean rebuild of the same commit whose base differs slightly
from r16's after the clock tree, the same script keeps the same 27 terms,
resizes ``u_window/place9024`` as its fourth cell, and the revision signs
off with 7.2 ps at SS, on the kind flop of entry 10, which has no data-line
term (the script's estimate had 15.5 ps without one).

Until r16 the flops read by the counted terms with the least slack also
handed their spare loads to a new buffer (eight on r12 and r16); on r16's
routed revision those flops' QN pins had 53 to 83 ps to spare, and the cells
went to the data-line terms.

The synchronizer's reset term takes the core reset from a buffered copy of
``rst_core_n`` beside the select, so that the core reset net, whose 32 loads
span the block, keeps the base's shape.

Cells
-----

Each entry's candidate is built in a cell of its own (``loe_candidate``),
which synthesis keeps whole, so that every load in the age select and the
drain push reads one net, ``candidate[i]``. Flattened, synthesis folded the
ready reduction, the keep-out and the drain-full term into the age select, and
the nets ``candidate[i]`` that it kept carried only two or three of their
loads. Masking them changed only part of the select (the ECO revision of r10
failed equivalence and three bench runs), and the uses of ``ready[i]`` inside
the age select, 59 on r10's netlist and 108 on that of commit 13f9e6b, needed
more masks than the cell budget holds.

The ECO script finds the cut in the routed netlist. For each entry it traces
the logic whose only inputs are the entry's dependency flops, the row
reduction, from the flops forward, and carries the row support onward until a
net depends on every dependency bit of the entry. Each such net is a use of
``ready[i]``, and with the kept cell there is one an entry, inside it. The
script simulates each use's cone with every dependency bit set and the other
inputs at random, finds the value that the use holds while the entry is not
ready, and stops if a use takes both. The mask then forces the use to that
value while ``keep[i]`` is 0:

- a use that is 1 while not ready becomes ``use | (first & ~kind[i][0] &
  ~waited[i][5])`` (AO31),
- a use that is 0 while not ready becomes ``use & (~first | kind[i][0] |
  waited[i][5])`` (OA31).

Wherever the select uses ``ready[i]`` it then uses ``ready[i] & keep[i]``,
which is ``pick[i]`` in the place of ``cand[i]``. The equivalence proof of
the ECO netlist against the changed RTL is the check of the whole.

.. list-table:: ECO cells at ``WINDOW_DEPTH`` = 32, as the script and the closure stage build them on r22's base
   :header-rows: 1
   :widths: 76 24

   * - Part
     - Cells
   * - counted log term, two for each entry (NAND3 of the inverted
       elig_count bits, NOR2 of the inverted valid and kind bits)
     - 64
   * - OR of the counted terms with the keep-out (ten AO333 and one AO33,
       three NOR3 and one NOR2, two NAND2)
     - 17
   * - ``first`` with ``LOG_FIRST`` (OA21) and ``~first`` (OAI21), and one
       buffer for the low masks
     - 3
   * - masks, one for each use of ``ready[i]`` (all 32 low on r22)
     - 32
   * - data-line terms, one for each entry with a high mask that keeps one
     - 0
   * - inverters for ``waited[i][5]`` where the base has none on the flop's
       QN, and hold buffers
     - 2
   * - ``CTRL`` bit write select and reset (AND5, inverter, AO33), read-back
       (AND4, OR2), synchronizer resets and the ``LOG_FIRST`` inverters
     - 10
   * - ``LOG_FIRST`` flop and two synchronizer stages
     - 3
   * - base cells resized on the paths through the masks (counted, and
       listed under ``frozen.except`` where the legalizer moved them); the
       script resized 69, and the closure stage gave two of them back
     - 67
   * - base cells swapped to SL by the closure stage, on the path from the
       keep-out row flop of entry 9 that gains an ECO load
     - 2

The script counts the cells that it adds, moves or resizes on the patched
database and fails above 200. It keeps one cell of the 200 for the hold
repair and three for resized base cells while it decides the data-line terms;
should the hold repair take more, the last base cells resized go back to
their masters until the count fits. The base nets are held while the new nets
are repaired for slew, and the hold repair on the new scan hops and the
synchronizer path adds buffers only. The script finds the control and reset
nets by name: ``ctrl_select`` and ``start`` in ``u_apb_regs`` and the core and
APB synchronized resets. Every other input of the ECO cells is a flop output.

The script's resize loop times the paths through the masks with the base's
parasitics on base nets, so a base net that gains an ECO load keeps its old
load in that view. Once the revision is routed and extracted, a closure stage
(``flow/scripts/eco_revision_closure.tcl``) swaps L cells on the worst setup
path at SS to their SL twins, which keep every wire, one at a time, the
slowest cell first, until the worst path has 3 ps. Each swap counts as a
resized cell, so where the count would pass 200 the stage first gives back
one of the script's threshold-only resizes that the legalizer did not move,
the one with the most setup slack through it and at least 30 ps. The stage
fails if setup still misses, if the count passes 200 or if hold misses at FF.


Model checking
==============

Two Murphi models check the ordering protocol at the smallest size at which
requests collide: two transactions, three blocks and a four-entry window.
Three blocks are the fewest at which a commit meets a block that two
transactions share (the shared block, a log block and the commit's block).
Both models check the ordering rules, the data rule and freedom from deadlock.
``make model`` compiles them with Rumur and runs them on two threads.

The message model (``model/loe_messages.m``) holds the stores, responses and
media writes between the cache, the engine and the media port, and treats any
message that a state does not expect as an error. A run has at most three
stores for each transaction and five in all, and each block has one line. The
model leaves out the pipeline and its timing, the records, the row cache,
overflow, staging, the reserved kind, resets, APB and initialization.

The pipeline model (``model/loe_pipeline.m``) follows the intake, the window
and the walker cycle by cycle, with the dependency and age matrices, the row
cache, the record chains and the flags, and with only the stalls and bypasses
that this specification states. It has two transactions, three one-line
blocks, four entries, a drain queue of two, a media buffer of one, a walk
queue of one and a record store of two banks of two words. A run has three
stores and starts from one of three states: an empty record store, a full
record store, and a chain of one transaction in the record store while the
other transaction has an unpaired record. The model leaves out runs of more
than three stores (a run of four stores did not finish within five minutes), a
second line in a block, partial byte enables, the flush-delay, wait and closing
counters, row cache eviction and the write-back path, initialization, the
reserved kind, APB, resets and generation wrap. Eligibility and closing are
free choices in the model, which covers every timing that the counters allow.

The pipeline model holds the stale-line hold as well. It carries no bytes, so
each store has a flag that is set when a store to its line is accepted while
it is in the FIFO, or from the cycle in which the store before it transferred
until it transfers itself, since the cache may form it at the edge after that
transfer. An invariant requires that a store which S2 accepts as the opener of
its line has the flag clear. With the hold removed the invariant fails within
about 111,000 states, and with a count that leaves out S3 within about 119,000.
With one line a block, the model reaches the hold only through an allocation.

The pipeline model also holds the select of the ECO revision (`ECO
revision`_, Select). The core-side ``LOG_FIRST`` is an input that the model
chooses afresh in every cycle, and each start state is explored twice, with
the bit free and with it held at 1. ``first`` counts the log entries that are
valid, not kept out and were eligible in an earlier cycle, and the drain push
comes from ``|pick``. A push without a grant is an error, and an invariant
keeps the dependency row of every log entry empty. A log entry that has been
eligible can lose its eligibility once an allocation, as when the window stops
being near full, so the cycles in which ``pick`` is empty and ``cand`` is not
are reached. The model keeps no wait counter. Wait grows with age, so only the
oldest candidate's wait bit can change the grant, and when that bit is set the
grant is the one that a clear ``LOG_FIRST`` gives. A cycle with the bit set is
therefore explored only where it masks the oldest candidate, which takes every
wait as below 32. With the bit held at 1, the deadlock check finds no way out
through a clear bit or the wait term. For the ECO revision the model leaves
out the wait bound of rule 8, the synchronizer and the APB path of rules 9 and
10, and eligibility that falls more than once an allocation.

.. list-table:: Model results (``make model``, two threads)
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time
     - Result
   * - message model
     - 1,383,163
     - 44 s
     - pass
   * - pipeline model, with ``LOG_FIRST``
     - 4,440,424
     - 214 s
     - pass

Neither model found a counterexample against this specification. The models
settled the following points, each stated where it belongs:

- Earlier in the cache port contract means earlier in the cache's program
  order, so a held data store can be sent again right behind a newer log
  store of its transaction, and the S2 log-row bypass orders the two. The
  cache may act on a response in the cycle in which it appears (interface
  specification, Port contract of the cache).
- The data rule holds for each copy of a block (`Ordering rules`_).
- The S1 commit bypass is required, and the keep-out is taken from S2
  whenever S2 holds a coalescing outcome (`Coalescing and holds`_).
- A commit entry that waits for its walk takes its age row at insertion and
  has a zero dependency row until the walk ends (`Dependency and age
  matrices`_).
- A retried first walker cycle only issues the read again, and
  ``commit_pending`` is set exactly while a commit is accepted and not yet
  written (`Commit and walk`_).
- An overflowed commit can be written before its release-only walk has freed
  the words (`Overflow`_).
- A staging line is never read in the cycle in which it is written
  (`Staging`_).

With each of the following faults planted, the models give a counterexample.
The vector cases ``holds`` and ``commits`` exercise every one of these cases,
and the bench compares the RTL with their vectors from the reference model
cycle for cycle.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 36 32 32

   * - Fault
     - Counterexample
     - Vector case
   * - The walk ignores records in blocks that another transaction opened.
     - rule 2 broken
     - ``commits``, coalesced data held back by another transaction's log
   * - The walk drops the unpaired record.
     - rule 2 broken
     - ``commits``, unpaired record
   * - The S2 log-row bypass is removed.
     - rule 1 broken
     - ``holds``, bypasses
   * - The S1 commit bypass is removed.
     - a store accepted while its commit is pending
     - ``holds``, bypasses
   * - The registered-grant hold is removed.
     - a line lost
     - ``holds``, registered-grant hold
   * - The keep-out is removed.
     - a line lost
     - ``holds``, keep-out
   * - The grant mask on a new data row is removed.
     - a stale bit that hangs the entry
     - ``holds``, grant mask

Two faults planted in the log-first select of the pipeline model give a
counterexample as well. With the drain push taken from ``|cand``, the model
pushes a block without a grant (358,828 states, 9 s). With the log candidates
masked like the others, it deadlocks with the bit held at 1 (1,578,386 states,
61 s). Neither has a vector case yet.
