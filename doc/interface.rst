==========================================
Write-ahead persistence buffer: interface
==========================================

The buffer has a host side on the west edge and a media side on the east edge.
The host writes 64-byte lines, config packets and epoch close packets on one
valid/ready write channel, and reads on a second valid/ready channel. A read
that hits returns on ``host_rsp``, and a read that misses is forwarded on
``media_rd``. The buffer drains its records to media on the valid/ready media
write channel. Everything is synchronous to the rising edge of ``clk``.

Addresses are byte addresses. The line address is ``addr[45:6]``. The buffer
ignores ``addr[5:0]`` on its inputs and drives them as zero on its outputs.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 16 44

   * - Name
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``host_wr_valid``
     - 1
     - in
     - west
     - a write channel transfer is offered
   * - ``host_wr_ready``
     - 1
     - out
     - west
     - the buffer can accept a write channel transfer (registered)
   * - ``host_wr_kind``
     - 2
     - in
     - west
     - 0 redo, 1 undo, 2 config, 3 epoch close
   * - ``host_wr_addr``
     - 46
     - in
     - west
     - byte address of the line, or the config register number in [13:6]
   * - ``host_wr_id``
     - 16
     - in
     - west
     - transaction ID, passed to media with the record
   * - ``host_wr_epoch``
     - 16
     - in
     - west
     - epoch number of a record or of a close packet
   * - ``host_wr_data``
     - 512
     - in
     - west
     - line data, or the config value in [63:0]
   * - ``host_rd_valid``
     - 1
     - in
     - west
     - a read is offered
   * - ``host_rd_ready``
     - 1
     - out
     - west
     - the buffer can accept a read (registered)
   * - ``host_rd_addr``
     - 46
     - in
     - west
     - byte address of the line to read
   * - ``host_rd_id``
     - 16
     - in
     - west
     - read ID, returned with the result
   * - ``host_rsp_valid``
     - 1
     - out
     - west
     - a read hit is returned (no ready)
   * - ``host_rsp_id``
     - 16
     - out
     - west
     - ID of the read
   * - ``host_rsp_data``
     - 512
     - out
     - west
     - line data of the newest redo record
   * - ``stat_durable_valid``
     - 1
     - out
     - west
     - ``stat_durable_epoch`` holds a durable epoch
   * - ``stat_durable_epoch``
     - 16
     - out
     - west
     - newest durable epoch (see `Durable epoch`_)
   * - ``stat_error``
     - 4
     - out
     - west
     - sticky error bits (see `Status`_)
   * - ``media_wr_valid``
     - 1
     - out
     - east, south half
     - a record is offered to media
   * - ``media_wr_ready``
     - 1
     - in
     - east, south half
     - media accepts the record (used without a register)
   * - ``media_wr_kind``
     - 1
     - out
     - east, south half
     - 0 redo, 1 undo
   * - ``media_wr_addr``
     - 46
     - out
     - east, south half
     - byte address of the line, [5:0] zero
   * - ``media_wr_id``
     - 16
     - out
     - east, south half
     - transaction ID of the record
   * - ``media_wr_epoch``
     - 16
     - out
     - east, south half
     - epoch number of the record
   * - ``media_wr_data``
     - 512
     - out
     - east, south half
     - line data
   * - ``media_rd_valid``
     - 1
     - out
     - east, south half
     - a read miss is forwarded (no ready)
   * - ``media_rd_addr``
     - 46
     - out
     - east, south half
     - byte address of the line, [5:0] zero
   * - ``media_rd_id``
     - 16
     - out
     - east, south half
     - ID of the read
   * - ``clk``
     - 1
     - in
     - southwest corner
     - clock, 909 ps in functional use, 10 ns in scan shift
   * - ``rst_n``
     - 1
     - in
     - southwest corner
     - reset, asynchronous, active low
   * - ``scan_en``
     - 1
     - in
     - southwest corner
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - 12
     - in
     - southwest corner
     - scan chain inputs
   * - ``scan_out``
     - 12
     - out
     - southwest corner
     - scan chain outputs

In the change order revision the media write ports (``media_wr_*``) move to the
north half of the east edge. The media read forward stays on the south half.

Handshakes
==========

A transfer on a valid/ready channel takes place at a rising edge at which valid
and ready are both high.

``host_wr_ready`` and ``host_rd_ready`` come from registers and do not depend
on the valid of the same cycle. The host may offer, change or withdraw a
transfer in any cycle, and an offer that has not been accepted has no effect.
Ready may fall while valid is high. ``host_wr_ready`` falls when any bank's
write queue, any bank's descriptor ring or the epoch table could not take one
more write, so it can fall even for a write whose bank has room.
``host_rd_ready`` falls while a bank asks for cycles for its waiting write or
drain work. A bank asks once its work on the index macro, or its work on the
data macros, has yielded to reads in four cycles in a row, and each request
holds ``host_rd_ready`` low for one to three cycles. A read that matches no
record still queued in its bank makes index work yield in the cycle in which it
reads the bank's index. On a hit it makes a log write yield in the cycle in
which it reads the line (for a line still in the write queue, in the cycle in
which it takes the line, unless the log write is of that same record), and a
drain read that the sequencer waits for in the cycle in which it reads the line
from the data macros (none for a line still in the write queue). So reads to
one bank in four cycles in a row can start a request. The same bank asks again only after its work has yielded in four
more cycles in a row, but requests of different banks can follow one another.

``media_wr_valid`` comes from the media output register. Once a record is
offered, it stays offered with the same payload until media accepts it.
``media_wr_ready`` may change in any cycle, also while valid is low. It is used
without a register, so a record is accepted at the edge at which both are high,
and the next record may be offered in the following cycle.

``host_rsp`` and ``media_rd`` have no ready. Each can carry one transfer per
cycle, and the receiver must take each one.

Write channel
=============

``host_wr_kind`` selects what a transfer carries.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Kind
     - Name
     - Fields used
   * - 0
     - redo
     - address, ID, epoch, data. Logged, drained to media, and returned by
       reads of its line.
   * - 1
     - undo
     - address, ID, epoch, data. Logged and drained to media, not returned by a
       read.
   * - 2
     - config
     - register number in ``host_wr_addr[13:6]``, value in
       ``host_wr_data[63:0]``. Other address bits, ID and epoch are ignored.
   * - 3
     - close
     - epoch. Closes the current epoch (see `Epochs`_).

A redo or undo transfer is called a record. Every accepted record that is not
dropped for its epoch reaches media exactly once, unless a reset comes first.
Config and close packets do not reach media.

Bank and set hash
-----------------

A line goes to one bank, and within it to one index set, by a hash of its line
address ``a`` (``host_wr_addr[45:6]`` or ``host_rd_addr[45:6]``) and the hash
seed ``s``::

    bank = a[1:0] ^ s[1:0]
    set  = a[7:2] ^ a[13:8] ^ a[19:14] ^ s[7:2]

The set hash leaves out the bank-select bits, so all sets of a bank are used.
Seed bits [15:8] have no effect. A set has four ways, so a bank holds at most
four different redo lines of one set at a time. For example, with seed 0 the
line addresses 0x0, 0x4100 and 0x8200 (byte addresses 0x0, 0x104000 and
0x208000) all go to bank 0, set 0.

Config registers
================

A config packet writes one register. The registers cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 10 50

   * - Number
     - Name
     - Value bits
     - Reset
     - Effect
   * - 0
     - ``HASH_SEED``
     - [15:0]
     - 0
     - sets the hash seed, only while the buffer is empty. Otherwise the packet
       is dropped and ``stat_error[1]`` is set.
   * - 1
     - ``ERROR_CLEAR``
     - [3:0]
     - (none)
     - clears each ``stat_error`` bit whose value bit is 1
   * - 2 to 255
     - (none)
     -
     -
     - the packet is dropped and ``stat_error[2]`` is set

Value bits above those listed are ignored. A config packet takes effect for the
writes and reads accepted after it, and after all writes accepted before it.

The buffer is empty when every record accepted, and not dropped, before the
packet has been accepted by media and its bank has freed the record's slot. The
bank frees the slot a few cycles after media acceptance, so the outcome of a
``HASH_SEED`` packet depends on the edge ``A`` at which media accepted the last
record that was accepted, and not dropped, before the packet:

- a packet accepted while any such record still waits for media (before ``A``)
  is dropped and sets ``stat_error[1]``,
- a packet accepted at ``A`` or at one of the three edges after it (``A`` to
  ``A + 3``) is either applied or dropped, and ``stat_error[1]`` tells which,
- a packet accepted at ``A + 4`` or later is applied.

A packet with no record accepted before it since reset is applied. A read
accepted in the same cycle as an applied ``HASH_SEED`` packet finds the buffer
empty, so it misses under either seed and the order between them is free.

Status
======

.. list-table:: ``stat_error`` bits
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set when
   * - 0
     - a record is dropped for its epoch: it is older than the current epoch,
       equal to the current epoch after that epoch was closed, or exactly 2^15
       away from it
   * - 1
     - a ``HASH_SEED`` packet is dropped because the buffer is not empty
   * - 2
     - a config packet names a register other than 0 and 1
   * - 3
     - a close packet is dropped: no epoch has been opened since reset, the
       current epoch is already closed, or the packet's epoch is not the
       current epoch

The bits are sticky. They are cleared by reset and by ``ERROR_CLEAR``.
Transfers act on the bits in the order in which the channel accepted them, so
``ERROR_CLEAR`` clears the events of every transfer accepted before it and of
none accepted after it. A bit is set, or cleared by ``ERROR_CLEAR``, no later
than 2 cycles after the edge ``t`` that accepted the transfer, so the host sees
it when it samples at edge ``t + 3`` at the latest. A dropped
transfer completes its handshake and has no other effect. The top decides the
drop before anything reaches a bank or the sequencer, so a dropped record is
not logged, drained or returned to a read, and it does not count as held in the
buffer.

Error mask
==========

The error mask revisions of the top, ``wab_top_error_mask`` (built on the
base) and ``wab_top_eco_error_mask`` (built on the change order revision),
have one more config register. With it the host can keep an error that it
expects, such as the stale records of a replay, out of ``stat_error`` while
the other bits go on reporting. Every other section holds for these revisions
as written, except that register 2 is no longer unknown. The base and the
change order revision have no mask, and a packet to register 2 sets
``stat_error[2]`` there.

.. list-table:: Config registers added or changed in the error mask revisions
   :header-rows: 1
   :widths: 10 18 12 10 50

   * - Number
     - Name
     - Value bits
     - Reset
     - Effect
   * - 2
     - ``ERROR_MASK``
     - [3:0]
     - 0
     - while a value bit is 1, the event that sets the ``stat_error`` bit of the
       same number does not set it
   * - 3 to 255
     - (none)
     -
     -
     - the packet is dropped and ``stat_error[2]`` is set

A packet to register 2 writes all four mask bits and never sets
``stat_error[2]`` itself, whatever the mask. Like the other registers, the
mask cannot be read back.

The mask acts on the status alone. A masked event has all its other effects.
A stale record or a bad close packet is dropped, a ``HASH_SEED`` packet is
refused while the buffer is not empty, and a packet to an unknown register is
dropped, just as without the mask. A bit that is already set stays set
whatever the mask, until ``ERROR_CLEAR`` or a reset clears it.
``ERROR_CLEAR`` clears a masked bit like any other, and the bit then stays
clear for as long as the mask holds.

For example, a host that replays its log after a crash expects stale records.
It writes 0x1 to ``ERROR_MASK``, replays, and then writes 0x0. A stale record
of the replay is dropped and leaves ``stat_error[0]`` as it was, a close packet
for the wrong epoch during the replay still sets ``stat_error[3]``, and a stale
record accepted after the second mask packet sets ``stat_error[0]`` again. If
``stat_error[0]`` was set before the replay, it stays set until the host
clears it.

When the mask applies
---------------------

Each event that sets a ``stat_error`` bit belongs to one transfer of the write
channel: a stale record, a refused ``HASH_SEED`` packet, a packet to an unknown
register or a bad close packet. The event is judged against the value of the
last mask packet that was accepted at an earlier edge than its own transfer,
or against 0 if there is none since reset. The channel accepts at most one
transfer per edge, so for a mask packet accepted at edge ``t`` the rule gives
the following for all four bits alike.

.. list-table:: Mask seen by the event of a transfer, for a mask packet at edge ``t``
   :header-rows: 1
   :widths: 40 60

   * - Offending transfer accepted at
     - Mask applied to its event
   * - ``t - 1`` or earlier
     - the old mask
   * - ``t``
     - none, as the mask packet itself sets no bit
   * - ``t + 1`` or later
     - the new mask

There is no window in which the order is free, even for a transfer accepted at
the very next edge. An unmasked event sets its bit no later than 2 cycles after
the edge that accepted its transfer, as in `Status`_, and a masked event
leaves ``stat_error`` unchanged in every cycle.

.. list-table:: A mask packet ``M`` accepted at edge ``t`` next to other transfers
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - an offending transfer at ``t - 1``, and ``M`` masks its bit
     - the bit is set, and stays set after ``M``
   * - ``M`` masks a bit, and an offending transfer of that bit follows at
       ``t + 1``
     - the transfer is dropped, and the bit keeps its value
   * - ``M`` clears a mask bit, and an offending transfer of that bit follows
       at ``t + 1``
     - the bit is set
   * - ``ERROR_CLEAR`` at ``t - 1`` or ``t + 1``
     - the bits that its value names are cleared, masked or not
   * - ``M`` masks a set bit, ``ERROR_CLEAR`` of that bit follows at
       ``t + 1``, and an offending transfer of the bit at ``t + 2``
     - the bit is cleared, and stays clear
   * - ``ERROR_CLEAR`` of a bit at ``t - 1``, ``M`` masks it, and an
       offending transfer of the bit follows at ``t + 1``
     - the bit is cleared, and stays clear
   * - ``M`` masks bit 1, and a ``HASH_SEED`` packet follows at ``t + 1`` while
       records accepted before it still wait for media
     - the packet is dropped, the seed is unchanged, and ``stat_error[1]``
       keeps its value
   * - a ``HASH_SEED`` packet at ``t - 1`` is dropped while bit 1 is not
       masked, and ``M`` masks bit 1
     - ``stat_error[1]`` is set, and stays set after ``M``
   * - bit 1 is masked, and a ``HASH_SEED`` packet is accepted at one of the
       edges ``A`` to ``A + 3`` of `Config registers`_
     - the packet is applied or dropped, and no output tells which. A host
       that masks bit 1 and must know the outcome sends the packet at
       ``A + 4`` or later, where it is always applied.
   * - a second mask packet at ``t + 1``
     - its value applies from ``t + 2`` on, and the value of ``M`` to no
       event

A reset sets the mask to 0 at the edge at which it clears ``stat_error``, the
fifth edge at which ``rst_n`` is sampled low (see `Reset`_). No mask value
survives a reset, including that of a packet accepted in the two cycles before
the synchronizer's output edge, so after reset every event sets its bit until
the next mask packet. The first transfer after reset may be a mask packet. It
is accepted at the first edge at which ``host_wr_ready`` is high, like any
other transfer, and its value applies to the events of the transfers accepted
after it.

Epochs
======

Epoch numbers are 16 bits wide and compared modulo 2^16 within half the range.
An epoch ``E`` is newer than the current epoch ``C`` if ``(E - C) mod 2^16``
lies between 1 and 2^15 - 1. The host must not let its epoch numbers decrease
in this sense. The buffer keeps one current epoch, which is open or closed.

.. list-table:: Outcome of a record with epoch ``E``
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - first record after reset
     - ``E`` opens as the current epoch with no age check, record accepted
   * - ``E`` equals the current epoch, which is open
     - record accepted into the current epoch
   * - ``E`` is newer than the current epoch
     - the current epoch closes if it is open, ``E`` opens, record accepted
   * - ``E`` equals the current epoch, which is closed
     - dropped, ``stat_error[0]``
   * - ``E`` is older, or exactly 2^15 away
     - dropped, ``stat_error[0]``

.. list-table:: Outcome of a close packet with epoch ``E``
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``E`` equals the current epoch, which is open
     - the current epoch closes
   * - no epoch since reset, the current epoch is closed, or ``E`` differs from
       the current epoch
     - dropped, ``stat_error[3]``, the current epoch is unchanged

For example, after reset a record with epoch 0x9000 opens epoch 0x9000. A
record with 0x9001 then closes 0x9000 and opens 0x9001, and a later record with
0x9000 is dropped. With current epoch 0xFFFF, epoch 0x0001 is newer and opens,
while with current epoch 0x0000, epoch 0x8000 is exactly 2^15 away and is
dropped. A close packet with epoch 0x0001 while 0x0001 is open closes it, and a
second close packet for 0x0001 is dropped.

Every epoch is opened by a record, so no epoch is ever without records. If all
records of the current epoch have already drained when its close packet
arrives, the epoch closes and retires at once, and it becomes durable as below.

The epoch table holds ``EPOCHS`` (24) epochs that are open or still have
records to select for draining. While it is full,
``host_wr_ready`` is low, even for a write that would not open a new epoch.

Durable epoch
=============

``stat_durable_epoch`` is the newest closed epoch ``E`` such that every record
of ``E`` and of every earlier epoch has been accepted by media. A record in the
media output register counts as not accepted until the edge at which media
accepts it. ``stat_durable_valid`` is low from reset until such an epoch
exists. An open epoch is not reported, even when all its records have been
accepted. Once valid, the durable epoch only moves forward, and it stays valid
until the next reset.

The status does not run ahead of media. It may lag, but it reaches ``E`` (or a
newer epoch) no later than 4 cycles after the later of two edges: the edge at
which media accepted the last record of ``E`` or of an earlier epoch, and the
edge at which the host channel accepted the transfer that closed ``E`` (its
close packet or the first record of the next epoch). Reaching ``E`` at edge
``t`` means that the status shows ``E`` when sampled at edge ``t + 1``.

For example, the host writes three records in epoch 7, then one in epoch 8,
then closes epoch 8. Once media has accepted the three records of epoch 7 and
the record of epoch 8 has closed it, the status becomes 7. It becomes 8 once
the record of epoch 8 is accepted as well. If media accepts that record before
the close packet arrives, the status moves to 8 only after the close.

Ordering rules
==============

Wherever two requests can meet on one line or resource, the outcome is as
follows.

1. **Read after write.** Let ``W`` be the newest redo record of a line that was
   accepted, and not dropped, in an earlier cycle than a read of that line or
   in the same cycle (a write and a read accepted in the same cycle are ordered
   write first). The read returns the data of ``W`` or of a redo record of the
   line accepted after the read. The order between a read and a write accepted
   in a later cycle is free until the read's result is out. A read of a line
   with no redo record in the buffer misses, unless it meets such a later
   write. Undo records are not returned.

2. **Drain order.** No record of an epoch reaches media before every record of
   every earlier epoch. Records of one line reach media in the order in which
   they were accepted. Records of different lines in one epoch may reach media
   in any order.

3. **Readable until accepted.** A redo record stays readable until media has
   accepted it, so a read accepted before that edge hits. A read accepted at
   that edge or later may hit or miss. A miss is forwarded on ``media_rd`` only after media has
   accepted every redo record of that line that the read must see, and media
   must order the forwarded read after every write that it accepted earlier.

4. **Slot reuse.** A hit always returns a line of the address that was read,
   not the data of a slot that was freed and reused.

5. **Config.** A config packet takes effect after all earlier writes and before
   all later writes and reads (see `Config registers`_). The hash seed changes
   only while the buffer is empty.

6. **Reset.** A reset clears the whole buffer, as described in `Reset`_.

7. **No unknown state.** After the synchronizer's output edge all valid and
   ready outputs are low, not unknown, until the cleared state drives them.

Read latency
============

A read is accepted at edge 0. A hit is sampled by the host at edge 7 and a miss
by media at edge 5, inside the limit of 8. Every accepted read gives one
result, either on ``host_rsp`` or on ``media_rd``, with its ID and (on a miss)
its address. Results on each port leave in the order in which the reads were
accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 0
     - host read input register (top, west strip)
   * - 1
     - bank lookup input register
   * - 2
     - index macro address
   * - 3
     - hit, miss and slot (compare and forwarding), bank output register on a
       miss
   * - 4
     - data macro address, ``media_rd`` output register on a miss
   * - 5
     - bank output register on a hit, media samples a miss
   * - 6
     - ``host_rsp`` output register
   * - 7
     - the host samples a hit

The exact figures are set by the package constants ``LK_HIT_LATENCY`` (4) and
``LK_MISS_LATENCY`` (2), counted from the bank's lookup input register to its
output register. The host samples a hit at edge ``3 + LK_HIT_LATENCY`` and
media samples a miss at edge ``3 + LK_MISS_LATENCY``. Both must stay at or
below 8.

Reset
=====

``rst_n`` may fall at any time. It must stay low for at least 8 rising edges of
``clk``, which covers the two synchronizer stages, the fan-out register, each
level's reset register and the clearing of all pipelines and handshakes.

The readys and the output valids fall at the synchronizer's output edge, the
second edge at which ``rst_n`` is sampled low. A transfer offered in the two
cycles before that edge may still be accepted. It is then lost with the rest of
the buffer, so the host must not count on it. No port accepts a transfer while
the logic behind it is in reset.

Counting the edges at which ``rst_n`` is sampled low from 1, the outputs are
defined as follows. Before the edge given, an output still follows the logic
behind it, and after a power-up it may be unknown.

.. list-table:: Outputs after ``rst_n`` falls
   :header-rows: 1
   :widths: 50 14 36

   * - Outputs
     - From edge
     - Value in reset
   * - ``host_wr_ready``, ``host_rd_ready``, ``host_rsp_valid``,
       ``media_rd_valid``, ``media_wr_valid``, ``stat_durable_valid``
     - 2
     - 0
   * - ``stat_error``
     - 5
     - 0
   * - ``host_rsp_id``, ``host_rsp_data``, ``media_rd_addr``,
       ``media_rd_id``, ``media_wr_kind``, ``media_wr_addr``,
       ``media_wr_id``, ``media_wr_epoch``, ``media_wr_data``,
       ``stat_durable_epoch``
     - none
     - defined only while their valid is high

``stat_error`` is a register behind the synchronizer, the fan-out register and
the top's own reset register, so it clears three edges after the readys fall.
Every flop that has a reset clears at that same fifth edge, at every level.

A reset loses all buffered records. Records not yet accepted by media do not
reach it, and reads not yet answered get no result. A record that media
accepted at or before the synchronizer's output edge has reached media. After
reset the hash seed and ``stat_error`` are zero, ``stat_durable_valid`` is low,
and no epoch is current, so the next record opens its epoch with no age check.

After ``rst_n`` rises, the readys rise no earlier than the fourth and no later
than the eighth edge at which ``rst_n`` is sampled high. The first write or
read may be offered in any cycle and is accepted normally at the first edge at
which its ready is high.

Capacity
========

A bank holds 256 records in its log, and at most four different redo lines of
each of its 64 index sets. Because ``host_wr_ready`` needs room in every bank,
the first bank or set that fills stops the whole write channel until media
accepts records and frees room.

With media stalled (``media_wr_ready`` low) and distinct redo lines spread at
random, the first full set comes long before the logs fill: the first fifth
line of a set arrives at a median of about 237 of the 1,024 records that the
logs could hold. The write channel stops some 50 records later, once that
bank's index-work and write queues are full behind it, and may stay stopped
for good. Before that, with no reads offered, ``host_wr_ready`` is not low
for more than 8 cycles in a row unless a log, a descriptor ring or the epoch
table is full. Writes to lines that are already held (supersedes) and undo
records take no new way.

Workload figures
================

The sustained workload run offers a write and a read in each cycle with
addresses spread over the banks, and keeps ``media_wr_ready`` high. The rate
goals below are sustained rates, for any mix of read hits and misses: over at
least 20,000 cycles once the fill has settled, about 10,000 cycles after the
start. Drains run slightly slower than the offered writes, so the fill grows
until then, and a single window of 2,000 cycles can fall below the goals while
a full set holds the write channel. Over a window of at least 2,000 cycles the
run prints these lines, with ``N`` an integer:

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - Line
     - Measures
     - Goal
   * - ``FIGURE write_rate_pct N``
     - cycles with an accepted host write, percent of the window
     - at least 95
   * - ``FIGURE drain_rate_pct N``
     - cycles with a record accepted by media, percent of the window
     - at least 95
   * - ``FIGURE lookup_rate_pct N``
     - cycles with an accepted host read, percent of the window
     - at least 95
   * - ``FIGURE lookup_latency_max N``
     - largest number of edges from a read's acceptance to the edge at which
       its result is sampled, over the whole run
     - at most 8
   * - ``FIGURE hits_write_rate_pct N``, ``FIGURE hits_drain_rate_pct N``,
       ``FIGURE hits_lookup_rate_pct N``
     - the first three rates in a window of 2,400 cycles of the ``read_hold``
       run, with the same traffic but every read on one of the 32 redo lines
       written last, so that nearly every read hits
     - at least 95 each
   * - ``FIGURE newest_write_rate_pct N``, ``FIGURE newest_drain_rate_pct N``,
       ``FIGURE newest_lookup_rate_pct N``
     - the same three rates in the ``read_hold`` run's last window of 2,400
       cycles, after 300 cycles more, with every read on one of the four redo
       lines written last, so that each read reaches its line's bank with that
       line's write or a few cycles after it
     - at least 95 each

Partition interfaces
====================

Every partition input and output is registered at the partition edge (one flop
right behind an input, one right before an output), except ``media_wr_ready``
into the sequencer. A path between partitions is thus one cycle through the
top. Every bus below is driven to zero while its valid is low, because the top
ORs the buses of the four banks. Pulses are one cycle wide and each stands for
one event. Every partition also has ``clk``, ``rst_n``, ``scan_en``,
``scan_in[1:0]`` and ``scan_out[1:0]``.

Log bank
--------

The top drives the valid and pulse inputs of each bank separately, and
broadcasts the payload buses to all four banks.

.. list-table:: ``wab_bank`` (``u_bank0`` to ``u_bank3``)
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Meaning
   * - ``cfg_seed[15:0]``
     - in
     - hash seed, unchanged while the buffer holds any record
   * - ``wr_valid``
     - in
     - a record for this bank
   * - ``wr_kind``
     - in
     - 0 redo, 1 undo
   * - ``wr_line_addr[39:0]``, ``wr_id[15:0]``, ``wr_eidx[4:0]``,
       ``wr_data[511:0]``
     - in
     - record payload (broadcast)
   * - ``wr_credit``
     - out
     - pulse: one write queue entry freed. The top starts with ``WQ_LINES``
       credits per bank.
   * - ``lk_valid``, ``lk_line_addr[39:0]``
     - in
     - a lookup for this bank (address broadcast)
   * - ``lk_hit``
     - out
     - pulse ``LK_HIT_LATENCY`` cycles after the lookup is captured: the line
       is in the bank, and ``lk_data`` is valid in the same cycle
   * - ``lk_miss``
     - out
     - pulse ``LK_MISS_LATENCY`` cycles after the lookup is captured: no redo
       record of the line is in the bank
   * - ``lk_data[511:0]``
     - out
     - hit data, zero otherwise
   * - ``rd_hold``
     - out
     - level: asks the top to hold ``host_rd_ready`` low, for one to three
       cycles at a time
   * - ``drain_req``
     - in
     - pulse: the sequencer selected this bank's next record, in log order
   * - ``drain_ready``
     - out
     - pulse: one more line is in the drain buffer and may be granted
   * - ``drain_grant``
     - in
     - pulse: drive the oldest drain buffer line on the drain bus in the next
       cycle
   * - ``drain_valid``, ``drain_kind``, ``drain_line_addr[39:0]``,
       ``drain_id[15:0]``, ``drain_data[511:0]``
     - out
     - drain bus
   * - ``release_valid``
     - in
     - pulse: media accepted this bank's oldest drained record that is not yet
       released, so its slot is freed

The lookup latencies are counted from the edge at which the bank's lookup input
register captures the lookup to the edge at which its output register holds the
result. ``LK_HIT_LATENCY`` may be raised to 5 if the bank's timing needs it,
which puts a hit at edge 8.

The bank reads done slots into its drain buffer of ``DRAIN_LINES`` (4) lines
before they are requested. It announces each line with one ``drain_ready``, in
log order, at most one a cycle, in the cycle after the line enters the buffer
at the earliest, and before the line's ``drain_req`` if the line is there
first. Requests and grants both follow each bank's log order, so the ``n``-th
grant to a bank takes its ``n``-th line. The sequencer may grant a bank only as
many lines as it has announced and not yet had granted. The bank never holds more than
``DRAIN_AHEAD`` (16) drained slots that are not yet released.

The log write of a redo record waits while the bank's index-work queue
(``IQ_RECORDS``, 8) is full, so its ``wr_credit`` waits too. Undo records do not
wait for that queue.

Sequencer
---------

.. list-table:: ``wab_seq`` (``u_seq``)
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Meaning
   * - ``desc_valid``, ``desc_bank[1:0]``, ``desc_kind``, ``desc_eidx[4:0]``
     - in
     - one record accepted for bank ``desc_bank`` in epoch entry ``desc_eidx``
   * - ``ep_open``, ``ep_number[15:0]``
     - in
     - pulse: a new epoch with number ``ep_number`` opens in the next table
       entry in ring order. The current epoch, if open, is closed first.
   * - ``ep_close``
     - in
     - pulse: the current epoch closes, and no new one opens
   * - ``ep_retire``
     - out
     - pulse: one table entry retired. The top starts with ``EPOCHS`` entries.
   * - ``desc_free[3:0]``
     - out
     - pulse per bank: one descriptor left that bank's ring. The top starts
       with 256 per bank.
   * - ``drain_req[3:0]``
     - out
     - per bank, as in the bank
   * - ``drain_ready[3:0]``
     - in
     - per bank, passed from the banks by the top without a register
   * - ``drain_grant[3:0]``
     - out
     - at most one bit set in a cycle
   * - ``drain_valid``, ``drain_kind``, ``drain_line_addr[39:0]``,
       ``drain_id[15:0]``, ``drain_data[511:0]``
     - in
     - OR of the four banks' drain buses
   * - ``release_valid[3:0]``
     - out
     - pulse per bank in the cycle after media accepts one of that bank's lines
   * - ``media_wr_valid``, ``media_wr_kind``, ``media_wr_line_addr[39:0]``,
       ``media_wr_id[15:0]``, ``media_wr_epoch[15:0]``,
       ``media_wr_data[511:0]``
     - out
     - media output register at the east edge. The top drives
       ``media_wr_addr`` as ``media_wr_line_addr`` followed by six zero bits.
   * - ``media_wr_ready``
     - in
     - not registered: enables the media output register and the reorder buffer
       pop directly
   * - ``stat_durable_valid``, ``stat_durable_epoch[15:0]``
     - out
     - durable epoch (registered)

In one cycle ``ep_open`` or ``ep_close`` acts before ``desc_valid``, so a
descriptor that arrives with ``ep_open`` belongs to the new epoch. The top
sends a record to its bank and its descriptor to the sequencer in the same
cycle, and does not send ``ep_open`` and ``ep_close`` together. A grant that
leaves the sequencer's output register at edge ``g`` is taken by the bank's
input register at ``g + 1``. The bank drives the line from its drain output
register at ``g + 2``, so the line is on the drain bus two cycles after the
grant, and the sequencer's drain input register captures it at ``g + 3``.
