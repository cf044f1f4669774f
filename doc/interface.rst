========================
Charadrius-LOE interface
========================

Charadrius-LOE takes stores from the controller's write-back cache on one
valid/ready port and answers each with accept or hold, writes lines to the
media controller on a second valid/ready port, and is programmed over APB on
its own clock. The cache and media ports run on ``clk`` (800 MHz), and APB on
``pclk`` (100 MHz, asynchronous to ``clk``). All outputs come from registers,
ANDed with the domain's reset where noted, and none depends combinationally on
an input.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserts asynchronously, released through a
       two-flop synchronizer on ``clk``.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low. Asserts asynchronously, released through a
       two-flop synchronizer on ``pclk``.
   * - ``cache_st_valid``
     - in
     - 1
     - ``clk``
     - A store is offered.
   * - ``cache_st_ready``
     - out
     - 1
     - ``clk``
     - The engine takes a store at this edge. Register output ANDed with the
       synchronized core reset.
   * - ``cache_st_addr``
     - in
     - 34
     - ``clk``
     - Line address of the 64-byte line. Bits [33:2] are the block tag of
       the 256-byte media block and bits [1:0] the line within the block.
   * - ``cache_st_data``
     - in
     - 512
     - ``clk``
     - The whole current line. Byte i is bits [8i+7:8i].
   * - ``cache_st_be``
     - in
     - 64
     - ``clk``
     - Byte enables. Bit i is set when this store changed byte i.
   * - ``cache_st_txid``
     - in
     - 8
     - ``clk``
     - Transaction ID.
   * - ``cache_st_kind``
     - in
     - 2
     - ``clk``
     - 0 data, 1 undo-log, 2 commit, 3 reserved.
   * - ``cache_rsp_valid``
     - out
     - 1
     - ``clk``
     - A response is presented in this cycle. Register output (S3).
   * - ``cache_rsp_hold``
     - out
     - 1
     - ``clk``
     - 1 hold, 0 accept. 0 when ``cache_rsp_valid`` is 0.
   * - ``cache_rsp_txid``
     - out
     - 8
     - ``clk``
     - Transaction ID of the answered store. 0 when ``cache_rsp_valid`` is 0.
   * - ``media_wr_valid``
     - out
     - 1
     - ``clk``
     - A media write is offered. Register output ANDed with the synchronized
       core reset.
   * - ``media_wr_ready``
     - in
     - 1
     - ``clk``
     - The media controller takes the write at this edge.
   * - ``media_wr_addr``
     - out
     - 34
     - ``clk``
     - Line address of the write.
   * - ``media_wr_data``
     - out
     - 512
     - ``clk``
     - The whole line, byte i in bits [8i+7:8i].
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 write, 0 read.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address of the register.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Access complete. Register output ANDed with the synchronized APB
       reset.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Error response, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable and clock-gate test enable. 0 in functional mode.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Bypasses both reset synchronizers. 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``pclk``
     - Scan chain inputs. Bits [14:0] are chains on ``clk``, bit 15 the chain
       on ``pclk``.
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``pclk``
     - Scan chain outputs, numbered as ``scan_in``. 0 in the RTL, driven from
       the chains after scan insertion.

``media_wr_addr`` and ``media_wr_data`` are 0 in every cycle in which no media
write is offered. In the cycle in which ``rst_n`` falls they can still carry
the withdrawn write until the next ``clk`` edge.


Handshakes
==========

A store transfers at a rising ``clk`` edge at which ``cache_st_valid`` and
``cache_st_ready`` are both 1. The cache keeps the store's fields stable while
``cache_st_valid`` is 1 and ``cache_st_ready`` is 0. The cache may lower
``cache_st_valid`` without a transfer. ``cache_st_ready`` never depends on
``cache_st_valid`` in the same cycle.

A response is presented for one cycle with ``cache_rsp_valid`` set, and the
cache must take it in that cycle because the response has no ready. Each
transferred store gets one response, in transfer order, except for the
stores lost in a core reset.

A media write transfers at a rising ``clk`` edge at which ``media_wr_valid``
and ``media_wr_ready`` are both 1. Once ``media_wr_valid`` is 1, it stays 1
with the same address and data until the transfer, unless a core reset
asserts. The media controller must not rely on ``media_wr_valid`` falling
between writes, since the next line can follow in the next cycle.

APB accesses have a setup phase and an access phase. ``apb_pready`` comes from
a register, so an access has at least one access cycle and may have wait
states. ``apb_pslverr`` and ``apb_prdata`` are valid in the cycle in which
``apb_pready`` is 1. The number of wait states is free. While the core is up,
each access completes within 12 ``pclk`` cycles from the first cycle of its
setup phase, which covers a snapshot handshake and the return to zero of the
previous one.


Response timing
===============

A store that transfers at the edge ending cycle t0 is answered in cycle t0 + 3
when neither the store nor any store ahead of it in the input FIFO stalls.
Each stall cycle of the store, or of a store ahead of it, delays the response
by one cycle. A store is uncontended when its transaction holds a row cache
slot and, if it needs a new window entry, an entry, a staging block and (for a
commit) room in the walk queue are free. An uncontended store is answered in
exactly three cycles, within the limit of four cycles absent contention in the
Charadrius-LOE requirements (Fixed latencies).

A row cache miss stalls the store for two cycles. A full window, staging buffer or walk queue stalls the store until a
grant or a finished walk makes room. The stalls are described in the
specification (Store intake and responses).

The earliest media write of an accepted line is in cycle t0 + 7, when its
entry is eligible and ready as soon as it is inserted and nothing is ahead of
it in the drain queue or the media buffer.


Port contract of the cache
==========================

The engine decides on each store as it arrives and cannot recall a store it
has accepted, so it relies on the cache to keep the following rules. The
testbench's cache agent keeps them, and traffic that breaks them is outside
this specification.

1. The cache sends a data store of transaction T only after every earlier
   undo-log store of T has been answered accept, and a commit of T only after
   all earlier stores of T have been answered accept. It waits for the
   responses.
2. Bytes outside a store's byte enables carry only values of stores that have
   already been answered accept. For a byte whose store is unsent, unanswered
   or held, the cache presents the byte as the last accepted store left it.
3. A store answered hold is sent again later, at a time of the cache's
   choosing.

Earlier means earlier in the cache's program order, in which a held store keeps
its place. A held data store can therefore be sent again right behind a newer
undo-log store of its own transaction, before that store is answered. The S2
log-row bypass of the specification (Coalescing and holds) orders the two. The
cache may act on a response in the cycle in which the response appears, so a
store that waits for it can transfer at the edge that ends that cycle. It need
not do so. A cache with registered outputs forms the store that it offers in a
cycle at the edge that begins the cycle, before it sees that cycle's response.

Rule 2 lets a store be offered before an earlier store to the same line has
been answered, or in the cycle of that store's response by a cache that has not
yet seen it. Its bytes outside its enables then carry the line's value from
before that store. Such a store can reach the engine after the earlier
store's copy of the block has been granted, and it would then open the line in
a new copy with those older bytes. The engine holds it (the stale-line hold of
the specification, Coalescing and holds), and the cache sends it again with the
bytes that the earlier store left.

The engine's outputs then keep the ordering rules and the data rule of the
specification (Ordering rules). A media write is always a whole line and
carries no byte enables.


Meeting on one address or resource
===================================

The table gives the outcome wherever two requests can meet on one address or
resource. Where several rows apply to one store, a hold among them wins. A
held store has no effect except on the ``HELD`` counter and, after a row
cache miss, on the row cache.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Same block, pending entry not closed, both stores data
     - The store coalesces and is accepted, whatever the transactions.
   * - Same block, pending entry not closed, both undo-log of one transaction
     - The store coalesces and is accepted.
   * - Same block, any other pairing of kind and transaction, a commit, or a
       closed entry
     - Hold.
   * - Same block, block granted and lines still to be issued from staging,
       including the cycle in which the drain issues the last line
     - Hold.
   * - Same block, last line issued from staging but not yet written to media
     - The store opens a new entry, a new copy of the block. The old copy's
       lines reach media first, because the staging reads, the media buffer
       and the port are first in, first out.
   * - Same block, the earlier store allocates the entry in the cycle before
       (back to back)
     - As the rows above, against the new entry.
   * - Same line, two accepted stores into one copy of the block
     - The stores were accepted after the block's previous grant and before
       its next one. The media write carries the last of them, merged in
       acceptance order over the opening store's line and the enabled bytes
       of the stores between. The lines of one copy go out in ascending line
       order.
   * - Same line, the block granted between two accepted stores
     - Each store belongs to its own copy. The newer copy's write of the line
       carries both stores, merged in acceptance order, and the older copy's
       write reaches media first.
   * - Same line, a store that would open the line (a new entry, or its line
       bit clear) after an accepted store to the line that may not have been
       answered when it was offered
     - Hold (the stale-line hold of the specification, Coalescing and holds).
       The cache sends it again with the line's current bytes.
   * - Same transaction, data after undo-log
     - The data line reaches media after every log line of the transaction
       that was pending when the data store was accepted. Earlier log lines
       are already ahead of it.
   * - Same transaction, data coalesces into another transaction's data block
     - The block waits for the new store's pending log lines too, and the
       store's commit waits for the block.
   * - Same transaction, any store while a commit is in progress
     - Hold for each store of the transaction whose S1 cycle lies between
       the cycle in which S2 accepts the commit and the cycle at whose end the
       commit line transfers to media, both included.
   * - Commit with no records, or of an overflowed transaction
     - The commit entry is schedulable at once. An overflowed commit waits
       for all log and data entries pending at its allocation.
   * - A grant in the same cycle as a coalescing store
     - A store whose target was granted in its S1 cycle is held. The target
       cannot be granted in the store's S2 cycle. A log entry granted in the
       S1 or S2 cycle of a data store of its transaction is left out of the
       data entry's row, since it is already ahead in media order.
   * - Hot line written in each cycle
     - The entry closes after four eligible cycles, and later stores to the
       block are held until its last line has been issued from staging.
   * - Full window
     - A store that needs a new entry stalls until an entry is granted, and
       the stores behind it wait in the FIFO. When the window is within 8
       entries of full, all schedulable entries are eligible.
   * - Full drain queue
     - No entry is granted until the drain queue pops. Stores go on until the
       window fills.
   * - Full staging
     - As a full window. At 32 entries staging cannot fill, because the
       window and the drain queue hold at most 48 of its 64 blocks.
   * - Full walk queue (four jobs)
     - A commit that needs a new entry stalls until a walk finishes.
   * - Full record store
     - The log or data store that finds no free word is accepted without a
       record, and its transaction is marked overflowed until its commit.
   * - Table row cache miss
     - The store stalls for two cycles, as given under Response timing.
   * - More than 16 transactions interleaved
     - Correct, with misses delaying responses.
   * - Reserved kind
     - Hold, with no other effect and no row cache stall.
   * - Record word write and walker read on one bank
     - The write goes first and the walker retries. Only the time at which the
       commit becomes schedulable changes.
   * - Media ready low
     - Lines wait in the media buffer, and the drain stops issuing when four
       lines are in the buffer or in flight. Grants go on until the drain
       queue is full.
   * - Independent blocks
     - Blocks reach media in grant order, oldest eligible and ready entry
       first. In the ECO revision with ``LOG_FIRST`` set, log entries go
       first (specification, ECO revision). The ordering checks allow any
       order that keeps the rules, and the trace run takes the exact order
       from the reference model.
   * - APB write of ``CTRL`` against core traffic
     - The core sees the new value from the cycle that begins at the second
       or the third ``clk`` edge after the ``pclk`` edge that writes it.
       Which of the two is free. After ``ENABLE`` is cleared, stores can
       still transfer until ``cache_st_ready`` falls one cycle after the core
       sees the change.
   * - APB read of a core register against core events
     - The snapshot is taken in one ``clk`` cycle. Which of the events during
       the handshake it includes is free.
   * - APB read of a core register during a core reset or initialization
     - Completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. Within three
       ``pclk`` cycles after initialization ends, the outcome is free (error
       or data). ``CTRL`` accesses complete normally.
   * - Core reset during an APB read of a core register
     - Completes with the snapshot data when the acknowledge was already seen,
       and otherwise with ``apb_pslverr`` = 1. Which one is free.
   * - APB access during an APB reset
     - ``apb_pready`` stays 0 and the access is abandoned. The master starts
       it again with a setup phase after the reset.
   * - Store offered or media write pending when ``rst_n`` falls
     - No transfer at the following edge, because ready and valid fall with
       the reset.
   * - Both resets
     - Each domain behaves as when reset alone. ``CTRL`` returns to its reset
       values and the core restarts with initialization.

What each reset does at the ports, and its minimum length, is given in the
integration notes (Resets).


Registers
=========

The registers are 32 bits wide at word addresses. Any other value of
``apb_paddr``, including one with bits [1:0] not zero, completes with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0 and has no effect. A write to a
read-only register completes with ``apb_pslverr`` = 1 and has no effect.
Fields not listed read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0801
     - [0] ``ENABLE``, [1] ``LOG_FIRST`` (ECO revision only),
       [13:8] ``FLUSH_DELAY``
   * - 0x004
     - ``STATUS``
     - RO, core
     - 0x0000_0003 after initialization
     - [0] ``INIT_DONE``, [1] ``IDLE``, [14:8] ``VALID_COUNT``,
       [20:16] ``DRAIN_COUNT``
   * - 0x008
     - ``ACCEPTED``
     - RO, core
     - 0
     - [31:0] stores answered accept
   * - 0x00C
     - ``HELD``
     - RO, core
     - 0
     - [31:0] stores answered hold
   * - 0x010
     - ``COALESCED``
     - RO, core
     - 0
     - [31:0] accepted stores that coalesced into a pending entry
   * - 0x014
     - ``MEDIA_LINES``
     - RO, core
     - 0
     - [31:0] media write transfers
   * - 0x018
     - ``COMMITS``
     - RO, core
     - 0
     - [31:0] accepted commit stores
   * - 0x01C
     - ``OVERFLOWS``
     - RO, core
     - 0
     - [31:0] log and data stores accepted without a record

``ENABLE`` lets the intake take stores. While it is 0, ``cache_st_ready`` is 0
and the window drains. ``FLUSH_DELAY`` is the number of cycles after which a
partly written block becomes eligible, and it should be changed only while
``ENABLE`` is 0. ``LOG_FIRST`` exists in the ECO revision only and resets to
0. When it is 1, the window grants log entries ahead of the data and commit
entries whose wait is below 32, that is, in their first 32 cycles in the
window. The select, its exceptions and its wait bound are given in the
specification (ECO revision). The bit can be changed at any time. An APB
reset acts on the core like a write that clears it. In the base revision bit
1 reads 0 and a write to it is ignored. Firmware must write it as 0 on the
base revision, so that one image runs alike on both. ``CTRL`` is written at
the ``pclk`` edge that completes the access (``apb_pready`` = 1), and it is
reset by ``presetn`` only.

``INIT_DONE`` is set when table initialization is complete. ``IDLE`` is set
when the input FIFO, S2, S3 (the response register), the window, the drain
queue, the staging reads and the media buffer are all empty. It does not look at the walk queue, so
``IDLE`` does not include a release-only walk still in progress. Every other
walk keeps its commit entry in the window until it ends.
``VALID_COUNT`` is the number of valid window entries and ``DRAIN_COUNT`` the
number of drain queue entries.

The counters are 32 bits, wrap, and are reset by the core reset.
``OVERFLOWS`` counts the store that finds no free word and each later log or
data store of its overflowed transaction up to its commit.

The rows marked core are read through the snapshot handshake. The APB side
raises a request when its synchronized acknowledge is 0. The core, once
initialized, copies all core registers into the snapshot register in one cycle
and raises the acknowledge. The APB side completes the read with the
addressed word and lowers the request, and the core lowers the acknowledge when
it sees the request low. When the APB side sees the core down (reset or not yet
initialized) while it waits, it completes the access with ``apb_pslverr`` = 1
and then waits for the acknowledge to be 0 before it starts another read.
