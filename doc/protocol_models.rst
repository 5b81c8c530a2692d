===============
Protocol models
===============

Two Murphi models check the buffer's ordering protocol before and beside the
RTL. The messages model follows records, descriptors, epochs and releases
between the host, the top, two banks and the sequencer, with every step an
independent event. The bank pipeline model follows one bank cycle by cycle,
with its index read-modify-write, lookups, drain and release, and the macro
port priorities of the plan. Both are kept at the smallest size at which
requests collide, and both are checked exhaustively by Rumur.

``make model`` (or ``make -C protocol model``) builds and runs them. It needs
the Debian package ``rumur``, fails with a message if it is missing, and
installs nothing. Each verifier is generated with 4 threads, compiled with
``cc -O2 -mcx16`` and run with a limit of 300 s. Build files and logs go to
``build/protocol/``. The run fails on any error, on a time-out, and when a
variant with a fix switched off does not find its counterexample.

Messages model
==============

``protocol/wab_messages.m`` contains the host, the top's front end, two banks
and the sequencer. The host writes redo and undo records of any line with any
epoch number, closes epochs and flips the hash seed. The top decides to open,
accept or drop each write as the specification says, takes a write-queue
credit, a descriptor credit and an epoch entry, and hands the record to its
bank and the descriptor to the sequencer. The bank logs the record at its
tail, reads drained slots into its drain buffer in log order, and frees the
oldest sent slot when a release arrives. The sequencer keeps the epoch table
(retirement is a state: closed with no unselected records, and the entry is
reused at once), selects any bank whose head descriptor belongs to the oldest
epoch with unselected records, allocates a reorder buffer entry with the epoch
number, grants the bank whose oldest outstanding selection is oldest, loads
the media output register in selection order, and sends the release when media
accepts. Media acceptance is a rule of its own, so ``media_wr_ready`` may stay
low for any time. The durable epoch follows the retired-epoch list of the
sequencer.

.. list-table:: Size of the messages model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - banks, lines
     - 2, 2 (the seed picks which bank a line goes to)
     - 4, 2^40
   * - log slots, write queue per bank
     - 3, 1 line
     - 256, 6 lines
   * - descriptor ring per bank
     - 3
     - 256
   * - epoch table entries, epoch numbers
     - 2, 0 to 2
     - ``EPOCHS``, 16 bits with wrap
   * - reorder buffer, drain buffer
     - 2, 2
     - 12, 4
   * - host operations
     - 4 writes (accepted or dropped) and 2 close or seed packets
     - unbounded

A message that a state does not expect stops the run: a record at a full write
queue, an open into a live table entry, a close with no open epoch, a
descriptor for an epoch other than the open one, a full descriptor ring or
drain request queue, a grant to an empty drain buffer, a drained line whose
epoch differs from its selection, and a release of a slot that was not sent.
The model also checks the following:

- every record accepted by the top reaches media exactly once,
- no record of epoch e+1 reaches media before every record of epoch e, and no
  record is accepted into an epoch older than one already on media,
- records of one line reach media in their order of acceptance,
- in every state, a read of each line hits the newest redo write of that line
  in its bank, or misses only when media has accepted that write,
- the durable epoch is never open and never ahead of media, and once the
  buffer has drained it is the newest closed epoch,
- no deadlock: every state has an enabled rule, and the only state allowed to
  stay put is a drained buffer.

The model leaves out the following:

- cycle timing. Every step is an event with any delay, except the transfers
  from the top to the banks and the sequencer, which happen at acceptance
  because they are a fixed one-cycle pipe. Credit returns are also counted at
  once, which only lets the host write more often.
- reads as messages. A read is checked as an invariant in every state instead,
  which covers a read at any point between two events.
- the epoch number wrap, ``stat_error`` and ``ERROR_CLEAR``, other config
  registers, reset, and the read hold.
- the descriptor macros, their pair flops and prefetch (review finding 3). The
  ring is a plain queue.
- the drain bus pipeline. The grant moves the line into its reorder buffer
  entry in one step.

An earlier version, in which the transfers to the banks and the reads were
messages, did not finish in 300 s (about 82 million states with 4 writes and 2
reads), so those were cut as above.

Bank pipeline model
===================

``protocol/wab_bank_pipeline.m`` contains one bank. A single rule is one clock
cycle, and its parameters are that cycle's inputs: a redo write of any line or
an undo write, a lookup of any line, a drain request and a release. The
sequencer grants every buffered line at once. Inside the cycle every register
is computed from the state at the start of the cycle, as the RTL does.

The macros are shared in this order of priority. The model's bank reads a slot
for draining only once it is requested, so every drain read in the model is
one that the sequencer waits for, which the bank puts ahead of the log write.

.. list-table:: Port priority per cycle
   :header-rows: 1

   * - Port
     - First
     - Second
     - Third
   * - index macro
     - lookup set read, unless a queued record matches
     - set write of the oldest decided record
     - set read of the oldest waiting record
   * - data and metadata macros
     - lookup data read of a hit
     - drain read at the drain pointer
     - log write at the tail

A lookup moves through four stages. It is captured, reads the set, compares in
the next cycle, and reads the slot of a hit in the cycle after that. The
compare looks at the write queue, then the index-work queue (including set
writes in flight), then the valid ways of the set, and the newest match wins.
A redo record is logged at once and then waits in the index-work queue. The
set read of a record comes back in the next cycle, where the way is chosen,
and the set write goes out no earlier than the cycle after that. A second
set read can therefore be in flight while the first set write waits, which is
why the free-way choice must skip reserved ways. The drain pointer stops at a
slot that is not done, and a released slot is written again no sooner than
``REUSE_GAP`` cycles later.

.. list-table:: Size of the bank pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - log slots
     - 3
     - 256
   * - index
     - one set of 2 ways, 3 lines that all map to it
     - 64 sets of 4 ways
   * - write queue, index-work queue
     - 1 line, 2 records
     - 6 lines, 8 records
   * - drain buffer, outstanding drain requests
     - 2, 2
     - 4, 12 (the reorder buffer)
   * - host operations
     - 4 writes (redo of any line, undo of one line) and 2 lookups
     - unbounded

The model checks the following:

- a lookup hit reads a slot that holds the line it matched, a redo record, and
  a write at least as new as the newest redo write accepted before the lookup,
- a queued hit is at least that new too, and a miss happens only when media
  has accepted every earlier redo write of the line,
- at most one valid way holds a line,
- every valid way points at a used slot whose indexed flop is set and whose
  way flop names that way, and every indexed slot has its valid way,
- the drain bus carries the records in log order, none skipped or repeated,
- from every state, with writes and lookups stopped and a sequencer that
  requests, grants and releases as early as it may, the bank empties within
  40 cycles. This is the deadlock and way-leak check. Rumur's own liveness
  check ran past 300 s on an earlier, larger version of this model.

The model leaves out the read hold (two lookups cannot starve the write and
drain work), the credit and release latencies between the bank and the top,
more than one set and the hash, and the other banks. The data and metadata
macros count as one port, because the log write and the drain read use both
and a lookup uses only the data macros.

Results
=======

The runs below are those of ``make model`` on this machine. The two models run
on 4 threads. The variants are the same model with one constant set to false,
so each fix is seen to matter, and they run on one thread so that they find
the same counterexample every time. A whole ``make model`` takes about five
minutes.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``wab_messages``
     - no error
     - 24,261,919
     - 154 s
   * - ``wab_bank_pipeline``
     - no error
     - 4,114,473
     - 65 s
   * - ``wab_messages`` without ``EMPTY_AFTER_FREE``
     - read returns an older line (finding 1)
     - 2,241,802
     - 34 s
   * - ``wab_bank_pipeline`` without ``DONE_GATE``
     - valid way points at a freed slot (finding 2)
     - 89
     - 0 s
   * - ``wab_bank_pipeline`` without ``SET_WRITE_SETS_VALID``
     - indexed slot without a valid way (finding 3)
     - 413,449
     - 7 s
   * - ``wab_bank_pipeline`` without ``SKIP_RESERVED_WAYS``
     - indexed slot without a valid way (finding 4)
     - 177,844
     - 4 s
   * - ``wab_bank_pipeline`` without ``SUPERSEDE_IN_FLIGHT``
     - two valid ways hold one line (finding 5)
     - 177,480
     - 4 s
   * - ``wab_bank_pipeline`` without ``CLEAR_SUPERSEDED_INDEXED``
     - indexed slot without a valid way (finding 6)
     - 177,306
     - 4 s

We also ran the bank pipeline model once by hand with ``REUSE_GAP`` set to 0,
on one thread. It found no error in 3,296,628 states and 226 s.

Counterexamples and decisions
=============================

**1. Seed change while a bank still holds a released slot.** A redo write of
line 0 went to bank 0, drained, and media accepted it. Before the release
reached bank 0, the top counted the buffer empty and applied a seed change. A
second write of line 0 then went to bank 1, drained and was accepted, and a
second seed change moved line 0 back to bank 0. A read of line 0 hit the first
write, which bank 0 still held. We decided that the top may count a record as
gone only when its bank has stopped answering lookups for it, which is the
release at the bank, not media acceptance. In the RTL the top counts the
release pulse on its way to the bank, and a read can only reach the stale bank
after a second seed change, which needs another record to pass through a bank
and media first. The margin is therefore many cycles, and the bench test below
checks it.

**2. Drain before the index update (review findings 5 and 16).** Without the
done gate, a redo record was drained, accepted and released while its set
write still waited, and the set write then made a way valid for a freed slot.
That way leaks, and after reuse a lookup would read another line. The drain
pointer stops at a slot whose index update is not written.

**3. Release between the set read and the set write (review finding 16).** A
second write of a line chose the way of the first record. Before its set
write, the first record was released and cleared that way's valid flop, and a
set write that did not set the flop left the new record indexed but
invisible. A lookup would then miss while media did not yet have the line.
Every set write sets the valid flop. A set write and a release that touch one
way in the same cycle are also possible, and we decided that the set write
wins.

**4. Two set writes in flight choose one way (review finding 16).** Without
skipping reserved ways, a write of another line chose the free way that an
earlier set write had already reserved, and the second set write overwrote
the first. The free-way choice skips every way with a set write in flight.

**5. Supersede of a line whose set write is still in flight.** This case is
not in the plan. Two redo writes of one line came one behind the other, and
the second set read returned before the first set write. The set read showed
no way with that line, so the second record took another free way, and two
valid ways held one line. A lookup could then return the older record, and
the first way would only be cleared by its own release. We decided that the
supersede check also compares the line with every set write in flight and
takes that way, with that record's slot as the one superseded. The bank RTL
installs one record at a time (set read, then set write), so findings 4 and 5
cannot arise there. They apply as soon as a set read may overlap a waiting set
write.

**6. Release of a superseded slot.** When a set write supersedes a way, the
old slot's indexed flop must be cleared, or the later release of the old slot
clears the way that now holds the newer record. The slot to clear is recorded
when the way is chosen, and the set write clears it only if that slot is still
indexed in that way, because the slot may have been released and reused in
between.

Other points had to be decided while writing the bank model, and no
counterexample was needed for them:

- a set read that was issued behind a record whose set turned out full is
  cancelled, so index work stays in log order,
- the log write of a redo record waits while the index-work queue is full,
- with the hit's data read in the cycle after its compare, and that read ahead
  of the log write, a slot can be written again in the cycle after its release
  (the run with ``REUSE_GAP`` 0). The bank keeps a longer gap, which also
  covers a bank that adds a stage between compare and data read.

Bench tests
===========

Each counterexample above calls for one directed test on the top-level bench,
and the testbench's protocol run (``+test=protocol``) holds all six. A read is
checked against the reference model in every case.

.. list-table:: Tests called for by the models
   :header-rows: 1

   * - Finding
     - Scenario
     - Expected outcome
   * - 1
     - Write redo line A with seed 0 and let media accept it. Send
       ``HASH_SEED`` 1 in one of the cycles 0 to 6 after that acceptance (one
       run per cycle). Write A again, send ``HASH_SEED`` 0 as soon as media
       has accepted it, and read A in each of the next 8 cycles.
     - Every read returns the second write, from the bank or from media, and
       none hits the first record. A packet that finds the buffer busy is
       dropped and sets ``stat_error[1]``.
   * - 2
     - Write redo lines of one set to one bank with media ready high, while
       reads to the same bank arrive every cycle, so that its index updates
       fall behind its log writes and the drain catches up with them.
     - No record is drained before its index update (bank assertion), and
       after more than 256 writes to the bank every read returns its own
       line.
   * - 3
     - Write redo A, drain it with ``media_wr_ready`` low, write A again, then
       raise ``media_wr_ready`` in each of the next 8 cycles (one run per
       cycle). Read A every cycle.
     - Every read returns the second write, and no read is forwarded to media
       before media accepts the second write.
   * - 4
     - Fill three ways of one set, then write two new lines of that set in
       consecutive cycles with a lookup to the bank in the cycle between.
     - The second line waits for a free way and both lines read back. After
       draining, every way of the set is free.
   * - 5
     - Write redo A twice in consecutive cycles with lookups to the bank
       spaced so that the second set read returns before the first set write.
       Read A in each of the next 8 cycles.
     - Every read returns the second write. An assertion in the bank sees at
       most one valid way per line.
   * - 6
     - Write redo A, then A again so that it supersedes, then drain and
       release the first record with media ready, then write other lines of
       the set into the reused slot.
     - A reads back as the second write until media accepts it, and no way
       is cleared by the first record's release.
