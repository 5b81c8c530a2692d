=======================================
Write-ahead persistence buffer: design
=======================================

The write-ahead buffer (WAB) sits in the persistence domain of a CXL
persistent-memory controller. Hosts flush 64-byte lines into it as undo or redo
records, each tagged with a 16-bit epoch number. The top level steers each
record by its line address to one of four identical log banks. The epoch
sequencer drains the records to the media controller strictly in epoch order,
one line per cycle. Reads look up the newest redo record of a line and either
return it or forward the read to media, in at most 8 cycles. Configuration
arrives as in-band packets on the write channel.

With addresses spread over the banks, the block takes one line in, drains one
line and serves one read lookup per cycle, about 70 GB/s each way at 1.1 GHz.
Everything that is seen at the ports, including the ordering rules, is
specified in the interface specification (``interface.rst``).

Levels and units
================

The block is built in ASAP7 at 1.1 GHz (909 ps) as three hardened levels. The
bank is hardened once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 14 14 46 26

   * - Level
     - Instances
     - Units
     - Macros
   * - ``wab_top``
     - (top)
     - host write front end (input register, kind decode, epoch check, bank
       hash, credit counters), host read front end (bank select, ID and address
       delay line), config registers, steering spine (write and lookup
       broadcast, response and drain OR reduction), output registers, reset
       synchronizer
     - none
   * - ``wab_bank``
     - ``u_bank0`` to ``u_bank3``
     - write queue, index-work queue, log store (slot pointers, done bits,
       macro arbitration), index (hash, set read-modify-write, way flops,
       lookup compare, forwarding from queued writes), lookup pipeline, drain
       buffer and release
     - 4 x ``fakeram_256x128`` (line data), 1 x ``fakeram_256x64`` (metadata),
       1 x ``fakeram7_64x256`` (index)
   * - ``wab_seq``
     - ``u_seq``
     - epoch table, descriptor rings with pair bypass, drain selector, drain
       bus grant, reorder buffer, media write port, release return, durable
       epoch
     - 2 x ``fakeram7_256x32`` (descriptors)

There is one clock, ``clk`` (909 ps in the ``func`` mode, 10 ns in ``shift``),
and one reset, ``rst_n``. Every level has ``scan_en``, ``scan_in`` and
``scan_out``. The sizes of the design are localparams of the package
``wab_pkg``.

Each macro sits behind a wrapper (``wab_sram_line``, ``wab_sram_meta``,
``wab_sram_index``, ``wab_sram_desc``), as do the clock gate
(``wab_clock_gate``, an ``ICGx2`` cell with ``scan_en`` on its test enable) and
the reset synchronizer (``wab_reset_sync``). A macro has one port. Address and
data are sampled at the rising edge where ``ce`` is high, and the read word is
valid in the following cycle only. A write replaces the whole word. The
platform's simulation models OR a new word into the old one, so the project
keeps overwrite models of the four macros for simulation. The macros' Liberty
is typical only, so their timing (clock to output 218 ps, setup 50 ps) is an
estimate and carries a 10% derate in the budgets below.

Memories and traffic
====================

Log bank
--------

Each bank keeps a circular log of 256 slots in arrival order. A slot holds its
line in the four data macros (``u_data0`` holds bits [127:0], ``u_data3`` bits
[511:384]) and its metadata in one 64-bit word of ``u_meta``.

.. list-table:: Metadata word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [39:0]
     - line address (byte address bits [45:6])
   * - [55:40]
     - transaction ID
   * - [60:56]
     - epoch index (entry of the sequencer's epoch table)
   * - [61]
     - kind (0 redo, 1 undo)
   * - [63:62]
     - zero

The index ``u_index`` holds 64 sets of four ways, one way per redo line held in
the bank. Way ``w`` of a set word sits at bits [64w+63:64w] and holds the line
address tag in [39:0] and the slot in [47:40]. The way valid bits, and each
slot's way number and indexed bit, are flops, so a release does not touch the
index macro. Undo records are logged and drained, but they are not indexed and
not returned to a read.

The index unit's load-enabled flops sit behind clock gates: one gate for each
record of the index-work queue, which opens when a record is queued there, one
for the set words held from a set read, and four for the slots' way numbers,
one for each quarter of the slots by the slot's upper two bits. A slot's way
number is written only by a set write, which comes only in a set step, so the
gate of the work slot's quarter is open for the whole step and its enable comes
from flops. The way valid and slot indexed bits are valid bits and stay on the
ungated clock.

At full load each bank sees a quarter of the traffic. Per bank and cycle that
is at most 0.75 accesses on the index (a set read and a set write for each redo
write, one set read for each lookup), 0.75 on the data macros (log write, drain read,
hit read) and 0.5 on the metadata macro (log write, drain read). An accepted
lookup does not wait, so lookups have priority on all macros. After lookups,
a drain read whose line the sequencer already waits for comes first, then the
log write of a queued record, then a drain read ahead of its request. A hit on
a line still in the write queue reads no macro: in the one cycle in which it
takes the line through the write queue's read port it holds off a log write of
another entry, and drain reads go on beside it. A lookup that matches a record
still in the write queue or the index-work queue takes that record, the newest
for its line, and reads no set, so reads of lines just written leave the index
macro to the index work. With nearly every read hitting, these orders keep
writes, drains and lookups at 96 to 99% of cycles over five seeds, where a log
write first and drains held off by every hit gave 92 to 96% drains
(``runs/read_hits.rst``). With every read on one of the four lines written
last, they keep writes at 99%, drains at 98 to 99% and lookups at 99% over eight
seeds, where a set read for every lookup and a queued-line hit that held the
log write for two cycles gave 89% lookups (``runs/newest_reads.rst``).

If a bank's work on the index macro, or its work on the data macros, has
yielded to lookups in four cycles in a row, the bank raises ``rd_hold`` and the
top holds ``host_rd_ready`` low for as many cycles as the waiting work needs.
Only yields to lookups count, and each macro counts its own, since work on one
goes on while lookups hold the other. Counted in one run, the yields of two
reads to one bank in a row made four, and reads fell to 92% of cycles with
nearly every read hitting.

The hold takes effect only after two registers (the bank's ``rd_hold`` and the
top's ready), so the reads accepted just before it still use the macros during
the hold. We therefore size it for the work that will be waiting once those
reads have passed. While a lookup claims the line port, the bank counts one
cycle for a waiting log write and one for a waiting drain read, including a log
write held by a full index-work queue and a drain read held by the undone slot
at the head of that queue, since the index update that the hold lets through
frees both. A hit on a queued line claims the port a cycle later than a hit in
the log, so while such a hit is anywhere in the lookup pipeline one more cycle
is added. Index work that yielded needs two cycles for a set read
and write, or one for a set write alone, and the hold is the larger of the two
counts. It is never longer than three cycles. For example, a bank with a record
in its write queue, a drain request owed and a queued-line hit in the pipeline
holds reads for three cycles, which leaves the line port two free cycles and
the index macro three.

Sequencer
---------

The sequencer keeps one 16-bit descriptor per record (epoch index in [4:0],
kind in [5], zero above) in four per-bank rings of 256. Each
``fakeram7_256x32`` serves two banks with 128 rows each and two descriptors per
row. ``u_desc0`` holds the rings of banks 0 and 1, and ``u_desc1`` those of
banks 2 and 3. Descriptors are paired in flops before a row is written, and
each bank has a two-row prefetch in flops, so the selector sees the head
descriptor of each bank in each cycle. When a ring holds no full row, its head
comes straight from the pair flops, so a lone descriptor cannot be stranded.

The epoch table has ``EPOCHS`` entries in ring order. Each entry holds the
16-bit epoch number, a closed flag and the count of records not yet selected.

Operation
=========

Writes
------

``host_wr_ready`` comes from a register, so it cannot depend on the bank of the
next write. The top keeps credits for the write queue of each bank
(``WQ_LINES`` each), the descriptor ring of each bank (256 each) and the epoch
table (``EPOCHS``). Ready is high only if, after counting the write that sits
in the input register, each bank still has a write-queue and a descriptor
credit and an epoch entry is free. An accepted write therefore does not wait in
the top.

A write is accepted at edge 0 into the top's input register. In that cycle the
front end decodes its kind and checks its epoch against the current one (see
`Epochs`_). A record that passes reaches its bank's input register and its
descriptor (bank, epoch index, kind) reaches the sequencer at edge 1. A record
that fails the check is dropped here, before anything goes to a bank or the
sequencer.

The bank moves the record into its write queue and logs the line and metadata
at its log tail at the first macro cycle that lookups leave free. The queue
entry is then freed and ``wr_credit`` is pulsed. For a redo record the bank
also queues index work (line address and slot) in its index-work queue of
``IQ_RECORDS`` entries. The log write of a redo record waits while that queue
is full, so every logged redo record has its place there. Undo records are
logged regardless.

The index work installs one record at a time, in log order. It reads the set,
replaces the way that holds the same line (the supersede check) or takes a free
way, and writes the set back. Every set write sets the way's valid flop and the
slot's way and indexed flops. On a supersede it also clears the indexed flop of
the old slot, so that the old record's release later leaves the way alone. A
full set holds only the index update, never the log write. The record stays at
the head of the queue with its set word held in flops, and no set read is
issued behind it, until a release frees one of its ways. A set write and a
release that meet on one way in the same cycle (the write supersedes the
released record) leave the way valid, because the set write wins.

Because no second set read can overlap a waiting set write, two cases that the
protocol models found cannot arise in this bank: two set writes choosing the
same free way, and a supersede of a line whose own set write is still in
flight. A bank that pipelines its index work must skip ways reserved by set
writes in flight and compare the line with those writes (see the protocol
models).

A slot is done when its line, its metadata and (for a redo record) its index
update are all written. A write stays in the lookup compare set from its
arrival in the bank until it is done.

Epochs
------

The epoch check is made in the top's write front end, which keeps the current
epoch number, whether it is closed, and its table entry. The first record after
reset opens its epoch without an age check. A record with a newer epoch opens a
new table entry (``ep_open``), which closes the current epoch if it is still
open. A close packet for the current open epoch closes it (``ep_close``). A
record with an older or closed epoch, and a close packet that does not name the
current open epoch, are dropped with a ``stat_error`` bit. The exact rules and
their examples are in the interface specification.

Drain
-----

In each cycle the selector takes the oldest table entry that still has
unselected records and picks one bank whose head descriptor belongs to it,
rotating among the eligible banks. It decrements that entry's count, advances
the bank's ring head, pulses ``drain_req`` to the bank and ``desc_free`` to the
top, and takes a reorder buffer entry in which it records the 16-bit epoch
number. Selection needs a free reorder buffer entry. A fixed priority would
cost 10 to 20% of the drain rate, which is why the selector rotates.

Once the oldest entry is closed and has no unselected records, it retires
(``ep_retire``) and selection moves on to the next entry in the same cycle.
Retirement is a state, so an entry that drained to zero while open retires when
it closes. The oldest epoch drains even while it is open, because nothing older
remains, so draining never waits on the write channel. Lines in flight carry
their epoch number, so a retired entry can be reused at once.

Drain requests always reach a bank in log order, so the bank need not wait for
them. It reads done slots ahead into its drain buffer of ``DRAIN_LINES`` = 4
lines, whenever the data and metadata macros are free of lookups and log
writes, and ahead of a log write once the sequencer waits for the line. Its
drain pointer never passes a slot that is not done, and it stops reading ahead
once ``DRAIN_AHEAD`` = ``ROB_LINES`` + ``DRAIN_LINES`` = 16 of its slots are
drained and not yet released. The bank pulses ``drain_ready`` once for each
line in the buffer, at most one a cycle and at the earliest in the cycle in
which the line enters the buffer, before the line's ``drain_req`` if the line
is there first. The sequencer grants each bank's lines in log order, so the
announcement need not wait for the request, and a buffered line is granted as
soon as its selection reaches the reorder buffer. The bank counts the requests
that it owes beyond its announced lines, so it knows when the sequencer waits
for a line that is not yet buffered.

The bank drives the drain bus only in a cycle that the sequencer grants, and
the sequencer grants one bank per cycle, the one whose oldest outstanding
selection is oldest. It counts each bank's announced lines (``drain_ready``
pulses less grants) and grants only a bank with a line announced. The granted
line reaches the sequencer a fixed number of cycles after the grant, and the
sequencer knows which reorder buffer entry it fills. The reorder buffer
(``ROB_LINES`` = 12) sends lines to the media output register in selection
order.

``media_wr_ready`` drives the media output register enable and the reorder
buffer pop directly (see `Timing budgets`_). When media accepts a line, the
sequencer pulses ``release_valid`` to the line's bank. The bank frees its
oldest drained slot and clears the index way if that slot is still the indexed
one. A released slot counts as used for three more cycles, so it is reused no
sooner than the lookup pipeline's depth after its release. The sequencer sends
the line address to the top as 40 bits (``media_wr_line_addr``), and the top
appends the six zero bits of ``media_wr_addr``.

The durable epoch is kept by the sequencer. It is the newest closed epoch whose
records, and those of every earlier epoch, have all been accepted by media. The
line in the media output register counts as not accepted until its acceptance
edge. The sequencer keeps the numbers of retired epochs in a FIFO, and moves
the head into the durable register once no record of that epoch or an older one
is left in the reorder buffer or the media output register.

The sequencer's durable register sits at the east edge, about 520 um from the
status ports, and a path straight across the die does not fit in the output
budget. The top therefore registers the status once more beside its pins on the
west edge (``durable_valid_q`` and ``durable_epoch_q``), which adds one cycle
of lag. The bench now measures the full lag that the interface specification
allows, so another stage on this path would need the specification changed.

Hash seed changes
-----------------

A ``HASH_SEED`` packet is applied only while the buffer is empty, which the top
judges from a count of the records held. It adds each record sent to a bank and
takes one off for each ``release_valid`` pulse on its way from the sequencer to
the bank, not at media acceptance. The reason is the first counterexample of
the protocol models: a bank answers lookups for a slot until it has freed it,
so a seed change counted from media acceptance could send a later read of the
same line back to a bank that still holds the old record after a second seed
change. The bank captures the pulse at the same edge as the top's counter and
frees the slot at the next one, before the new seed reaches it. In the RTL a
packet accepted at the edge at which media accepts the last record is dropped,
and one accepted at the next edge or later is applied, which lies inside the
window that the interface specification allows.

Reads
-----

A read is accepted at edge 0 into the top's input register and goes to one
bank, chosen by the same hash as the writes. The bank checks the writes that
are queued or between set read and set write, and reads the set and compares
its tags unless one of them matches. The newest match wins. A hit reads the slot (or takes the queued line)
and returns it on ``host_rsp``. A miss goes out on ``media_rd``. The top keeps
the read's ID and address in a delay line and ORs the four banks' results into
the ``host_rsp`` and ``media_rd`` output registers. The latencies are in the
interface specification.

Queue depths
------------

The write queue is sized for the credit loop. Because ``host_wr_ready`` is
registered, it cannot know the bank of the next write, so each bank must hold a
credit for it. A credit spent by a write accepted at edge 0 comes back about 4
cycles later (bank input register at edge 1, log write from edge 2,
``wr_credit`` output register, top counter), and one more write is accepted
before the registered ready can react. The loop is thus 5 cycles, and up to 5
writes can be on their way to one bank before its credit returns. With
addresses spread over the banks, a bank gets all 5 of them in about 0.4% of
windows, but log writes also yield to lookup hits on the data macros, which
stretches the loop. With two lines the channel stalls whenever two of the last
few writes go to one bank, which limits writes to about half the rate.

The reference model's cycle model (``model/credit_model.py``) offers a write
and a read in each cycle, with half the reads hitting, and gives these write
rates:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``WQ_LINES``
     - loop of 5 cycles
     - 6 cycles
     - 7 cycles
   * - 2
     - 54.3%
     - 46.5%
     - 40.6%
   * - 4
     - 98.1%
     - 94.5%
     - 89.1%
   * - 6
     - 100.0%
     - 100.0%
     - 99.8%

Four lines would do at the planned loop of 5 cycles but fall below 95% if the
loop turns out one or two cycles longer, so we set ``WQ_LINES`` = 6. The
workload run measures the rate on the RTL.

The other depths follow the same aim of at least 95% on each channel.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Parameter
     - Value
     - Reason
   * - ``WQ_LINES``
     - 6
     - credit round trip of about 4 cycles plus the write accepted before ready
       falls, with margin for yields to lookups
   * - ``IQ_RECORDS``
     - 8
     - redo records waiting for their index update while lookups win the index
       (6 gave 94% of the write rate in the review's model, 8 gave 99%)
   * - ``DRAIN_LINES``
     - 4
     - covers the turnaround of a buffer line (see below)
   * - ``DRAIN_AHEAD``
     - 16
     - ``ROB_LINES`` + ``DRAIN_LINES``: drained, unreleased slots per bank,
       room for a full buffer and a full reorder buffer
   * - ``ROB_LINES``
     - 12
     - covers the grant and drain bus loop (10 gave 95%, 12 gave 98%)
   * - Drain requests
     - counted
     - each bank counts the requests it owes, and the reorder buffer bounds
       them to 12, so a selection never waits for a bank
   * - ``EPOCHS``
     - 24
     - see below

The drain buffer is sized from its own loop. A buffer line turns around in
about six cycles: the fill after the macro read, the bank's ``drain_ready``
register, the sequencer's input and grant registers, the bank's grant input
register and the drive onto the bus. With two lines a bank could drain only
about a third of a line per cycle, and the reorder buffer, whose entries live
9 to 10 cycles from selection to the media register, stayed nearly full.
Draining then lagged, records piled up in the banks, full index sets held back
the index updates, and the write rate fell too. Four lines cover the loop when
the banks share the drain bus evenly, and the workload run then meets its goals
(``runs/throughput.rst``):

.. list-table:: Workload rates (percent of cycles)
   :header-rows: 1

   * - ``DRAIN_LINES``
     - Write
     - Drain
     - Lookup
   * - 2 (seeds 1 and 2)
     - 91, 97
     - 85, 87
     - 97, 97
   * - 4 (seeds 1 to 5)
     - 99 to 100
     - 97 to 98
     - 96 to 97

The two extra lines cost about 2,400 cells per bank.

Epoch table size
----------------

``EPOCHS`` sets the number of epochs that can be open or waiting to drain.
Entries retire at selection, not at media acceptance, so the table only has to
cover the epochs whose records are still waiting to be selected, and any value
from 8 to 24 leaves the throughput unchanged. The epoch index field stays 5
bits wide. We synthesized the sequencer and the top at five sizes
(``runs/synthesis.rst``). The bank does not depend on ``EPOCHS``, so each total
counts four banks of 22,059 cells.

.. list-table:: Cells by epoch table size
   :header-rows: 1

   * - ``EPOCHS``
     - Sequencer
     - Whole buffer
   * - 8
     - 19,395
     - 112,376
   * - 16
     - 20,228
     - 113,182
   * - 24
     - 21,776
     - 114,753

Every size stays under the specification's estimate of about 117,000 cells,
and 24 comes nearest (1.9% under), so ``EPOCHS`` = 24. The workload run gives the same
rates with 24 entries as with 16.

Floorplan
=========

The top is a rectangle 2.2 times as wide as it is high. The host ports are on
the west edge, the media ports on the south half of the east edge, and clock,
reset and scan at the southwest corner. The figures below are those of the
floorplan settings (``flow/wab_bank.tcl``, ``flow/wab_seq.tcl`` and
``flow/wab_top.tcl``), in um.

::

    x=0  35                 258 269               492 504      617  638
    +----+------------------+---+-----------------+---+--------+----+ y=290
    |    | u_bank2 (R0)     |   | u_bank3 (R0)    |   | spare  |    |
    |host| pins on south    |   | pins on south   |   | area   | e  |
    |    | edge             |   | edge            |   +--------+ a  | y=195
    |rsp +------------------+---+-----------------+---+ u_seq  | s  |
    |    | spine (65 um): write and lookup broadcast, | drain  | t  |
    |stat| response and drain OR reduction            | pins W |    |
    |    +------------------+---+-----------------+---+ media  | s  |
    |    | u_bank0 (MX)     |   | u_bank1 (MX)    |   | pins E | t  |
    |    | pins on north    |   | pins on north   |   +--------+ r  | y=95
    |clk*| edge             |   | edge            |   | media  | i  |
    |    |                  |   |                 |   | ports  | p  |
    +----+------------------+---+-----------------+---+--------+----+ y=0

.. figure:: images/wab_top_placed.png
   :width: 100%

   The placed top, with the partitions' outlines and the placement density of
   the top's own cells in the west strip, the spine and the channels.

The banks form a 2 by 2 array on each side of a horizontal spine of top logic
that carries the 512-bit buses. The south banks are mirrored copies (MX), so
all four banks face the spine with their bus pins. Over the banks the top owns
only M7, which is vertical, so all east-west wires of the top stay in the
spine. The host front end is a strip along the west edge. The sequencer sits
across the middle of the die height, east of the banks, with a strip of top
area between it and the east edge. Its media wires run in that strip to the
south half of the east edge, and after the change order to the north half.
The buffers of the media write ports stand in the south half of the strip,
beside the sequencer's pins. The north half and the area north of the
sequencer are kept free of logic for the change order and hold its spare
cells.

Sizes
-----

The partitions are sized at 53% utilization from a placement of their
netlists, and the top is sized from the partitions. A scan flop (``SDFHx1``,
0.3645 um2) is 0.0729 um2 larger than the flop that synthesis maps, and
placement adds taps and repair buffers, so a size taken from synthesis alone
comes out too small.

The spine is sized from the wires that cross it between the two bank columns.

.. list-table:: Wires at the cut between the bank columns
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Direction
     - Wires
   * - write broadcast to the east banks (payload 574, two valids)
     - east
     - 576
   * - lookup broadcast (address 40, two valids)
     - east
     - 42
   * - response reduction of the east banks (data 512, hit and miss)
     - west
     - 516
   * - drain reduction of the west banks (valid, kind, address, ID, data)
     - east
     - 570
   * - media read forward (valid, address 40, ID)
     - east
     - 57
   * - descriptors and epoch events to the sequencer
     - east
     - 27
   * - hash seed, credits, holds, drain control of the west banks, status,
       reset fan-out
     - both
     - about 60
   * - Total
     -
     - about 1,850

East-west wires use M4 (48 nm pitch) and M6 (64 nm pitch), 36.5 tracks per um
together. At 75% of them for signals, leaving the rest to power straps and
detours, 1,850 wires would need 68 um. The floorplan sets a spine of at least
65 um, the figure of the design review (from its count of about 1,780 wires),
and the partition grid makes it 65.2 um. Our count then takes 78% of the
M4 and M6 tracks in the spine, which leaves less room for straps and detours
than planned. The global route of the top with the current settings ends
without overflow, in the spine or elsewhere.

A bank is sized from its flops and its macros. Its flop count follows from the
queue depths above.

.. list-table:: Flops in one bank
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - write queue, 6 entries of 574 bits (also the write input register)
     - 3,444
   * - drain buffer, 4 lines of 569 bits
     - 2,276
   * - drain bus output register
     - 570
   * - lookup output register (data, hit, miss)
     - 514
   * - index-work queue, 8 x (address 40, slot 8)
     - 384
   * - way valid (256), slot indexed (256) and slot way number (512)
     - 1,024
   * - lookup pipeline, pointers, counters and control (the rest)
     - 609
   * - Total, as synthesized
     - 8,821

The sequencer's flops are mostly its reorder buffer (12 lines of about 585
bits, about 7,000 flops) and its drain input and media output registers (about
570 each). The placements of the current settings give these areas:

.. list-table:: Partition sizes at 53%
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Bank
     - Sequencer
   * - Scan flops
     - 8,821
     - 9,800
   * - Standard cells after placement, with taps
     - 4,833 um2
     - 5,000 um2
   * - Macros
     - 7,876 um2
     - 702 um2
   * - Core
     - 220.21 x 109.08 um, 24,021 um2
     - 111.13 x 98.28 um, 10,922 um2
   * - Utilization
     - 52.9%
     - 52.2%
   * - Die (core and a 1.08 um margin)
     - 222.37 x 111.24 um
     - 113.29 x 100.44 um

The first estimates were far smaller, about 190 x 106 um for the bank (from
about 3,300 flops) and 70 x 100 um for the sequencer.

The top's height is the two bank rows, the spine and the core margin: 2 x
111.24 + 65.2 + 2.3 = 290.0 um (289.98), and at 2.2:1 its width is 637.96
um. From west to east it holds:

.. list-table:: Top floorplan, west to east
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Width
   * - host strip, from the die edge
     - 35.1 um
   * - bank column (``u_bank0``, ``u_bank2``)
     - 222.4 um
   * - channel
     - 11.9 um
   * - bank column (``u_bank1``, ``u_bank3``)
     - 222.4 um
   * - channel
     - 11.9 um
   * - sequencer, y 94.7 to 195.1 um
     - 113.3 um
   * - east strip
     - 21.0 um
   * - Total
     - 638.0 um

Partitions sit on a 0.144 x 0.192 um grid, which keeps their edge pins on the
top's tracks, so the 12 um channels come out at 11.9 um. The channels between
partitions are plain.

The bank's height is a choice. Its core area is fixed near 24,000 um2 by the
53% target, so a taller bank is narrower, and it also makes the top taller and
so wider at 2.2:1. With a host strip of 40 um, a core of 404 rows (109.08 um)
is the lowest that leaves the east strip at least 13 um wide beside a sequencer
of 113.3 um, which is what 24 epoch entries take. With 16 entries the sequencer
was 108.1 um wide, and a bank of 402 rows (110.70 um high) in a top of 635.6 x
288.9 um was enough. The host strip was then narrowed to 34 um, which the host
input registers allow (the farthest stays 8 um from its pin), to give the east
strip the room that routing showed it needs (below).

The east strip carries the media write wires from the sequencer's east edge to
their pins. The sequencer drives 587 of them (valid, ready, kind, 40 address
bits, ID, epoch and data), and the top ties the six low address bits to zero.
Past the sequencer's south edge they all run north to south on the vertical
layers M3, M5 and M7, which give 27.8 + 20.8 + 15.6 = 64.2 tracks per um, or
48 wires per um at 75%. The 587 wires need 12.2 um there, so the strip must be
at least 13 um wide. That count leaves out the corner at the sequencer's
southeast edge, where the wires leave the sequencer eastward and turn south.
With a 14.9 um strip the top's global route ended with 347 tracks of overflow
at that corner, and with 21.0 um it has none, so the strip is 21.0 um. The
same width carries the wires north after the change order.

The media read ports come first from the south end of the pin block and the
media write ports above them, so the write bus lies level with the
sequencer's media pins (116 to 172 um) and its port buffers sit beside them.
The read output registers then stand near the southeast corner, which is
also the end of the top's register tree that lies farthest from the clock
port. With the read registers at the middle of the edge that tree came out
100 ps deeper.

Macro placement
---------------

In a bank the six macros stand upright (pins on their long side) along the edge
away from the spine, in pairs that face each other's pins across a shared
channel: ``u_data0`` with ``u_data1``, ``u_data2`` with ``u_data3``, and
``u_meta`` with ``u_index``. Every macro pin edge thus faces logic. The logic
lies between the macros and the spine edge, and room for about five hold
buffers per macro input is left beside the pins. The bank's bus pins are on its
spine edge, and its clock pin is at the middle of that edge.

The sequencer's two macros stand at the north and south ends of its west edge,
mirrored (MY) so that their pins face east into the logic. Its drain bus pins
are on the west edge and its media pins on the east edge, facing the east
strip.

Clocking
========

There is one clock domain. The clock enters at the southwest corner. A trunk on
upper layers with a non-default rule runs up the host strip and along the spine
to a hub between the two bank columns. From there one branch goes to each bank
column and one to the sequencer, and each ends at a partition's clock pin,
which is placed at the middle of the partition's spine edge (the west edge for
the sequencer). The longest branch runs to the sequencer, about 505 um east and
145 um north of the corner. The top's own registers get a tree of their own,
after each clock gate has been moved to the registers that it clocks. It
starts at the trunk's third cell, about 76 ps up the host strip, because the
partitions' registers lie a partition's own latency (about 185 ps) behind
their clock pins and the top's registers must come out level with them. Its
leaf clusters span at most 50 um and 32 registers. Without that limit the
tree builder made the tree 8 to 12 levels deep from one placement to the
next, 396 to 471 ps from the port; with it the depth stayed at 10 to 11.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Limit
   * - Insertion delay, pin to any sink
     - 595 ps
   * - of which in the top
     - 320 ps
   * - of which inside a partition
     - 220 ps
   * - Skew, flat over all levels
     - 100 ps, aimed at 60 ps

The two parts leave 55 ps of margin. The registers of the top itself are
balanced to the partitions' registers, not to the partition pins. Clock gates
(``wab_clock_gate``) sit on the wide load-enabled register groups (write queue,
drain buffer, reorder buffer, input and output data registers, and the bank's
index-work queue, held set words and slot way numbers), one gate per group,
and count in the budget of their level. Insertion delay and skew are
measured on the flat design by the project's scripts.

The macros' clock pins stay on the clock net while a partition's tree is built,
so the tree builder balances them with the flops. We first took them off the
net, built the register tree and then hung each macro on a nearby leaf net.
That clocked the data macros 90 to 110 ps later than the registers (296 to 315
ps against a register mean of about 210 ps), which left hold at their inputs
about 75 ps short. The nearest leaf of the data macros also turned out to lie
behind a drain line's clock gate. Left on the net, they are clocked at 218 to
232 ps.

A partition's tree uses LVT buffers, with a skew target of 30 ps. Measured from
the partition's clock pin at the slow corner, the trees come out as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition tree
     - Bank
     - Sequencer
   * - Mean insertion delay at the registers
     - 191 ps
     - 201 ps
   * - Skew
     - 19 ps
     - 12 ps
   * - Worst clock pin slew (typical corner)
     - 33 ps
     - 33 ps

Both stay under the 220 ps of a partition. On the routed design, the
project's flat clock check (``make own-checks``, run ``top-9`` in
``runs/layout_top_signoff.rst``) reads every register and macro clock pin of
all levels:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat clock tree, func mode
     - Slow corner
     - Fast corner
   * - Latest sink
     - 526.2 ps
     - 336.6 ps
   * - Earliest sink
     - 466.0 ps
     - 302.6 ps
   * - Skew
     - 60.2 ps
     - 34.0 ps

The trunk reaches the partitions' clock pins at 270 to 310 ps at the slow
corner, and the top's own registers, 1,600 of the 46,710 sinks, average
490 ps on the router's extraction.

Reset and scan
==============

``rst_n`` is asynchronous and active low. It passes the two-stage synchronizer
in the top (``rst_meta_q``, ``rst_sync_q``) and one fan-out register
(``rst_fanout_q``) that drives the ``rst_n`` pin of each partition. Each
partition registers it once more (``rst_q``), and that register clears the
other flops synchronously. The remaining flops of the top use a local ``rst_q``
fed from ``rst_fanout_q`` in the same way. All flops at all levels are thus
four registers away from the pin, and no part leaves reset before another. The
``rst_q`` of a partition fans out to several thousand flops in one cycle, and
this net is timed and buffered as a normal path.

The reset is synchronous because the ASAP7 scan flops have no asynchronous
reset. Only valids, pointers, counters and control state are reset. Data
registers and macro contents are not, and the design does not use a macro word
before writing it. Valid and control bits do not sit behind a clock gate, so a
gated group still resets.

The readys and the output valids of the top are ANDed with ``rst_sync_q``, so
they fall at the synchronizer's output edge. The minimum reset length and the
behaviour of transfers around a reset are given in the interface specification.

Full scan uses muxed scan flops. Each partition has two chains and the top has
two more, twelve in all, brought out as ``scan_in[11:0]`` and
``scan_out[11:0]``. Chains are stitched after the first global placement,
by clock branch and then by location: the registers behind one clock gate
follow each other in placement order, and the groups follow each other
along the partition, so that a chain changes branch of the clock tree only
a dozen times or so (``runs/recovery.rst``). No chain ends on the synchronizer's first stage, so that stage
drives only the second stage and has a whole cycle to settle. In the ``shift``
mode ``scan_en`` is 1 and ``rst_n`` is 1 by case analysis, and ``scan_en`` is
also the test enable of all clock gates.

The scan ports sit at the southwest corner, up to 594 um from a partition's
scan pins, and the functional constraints hold them to the port budgets
too. Each partition chain therefore ends on one scan flop of the top
(``scan_out_stage_2`` to ``scan_out_stage_11``), placed beside its
``scan_out`` port. The flop takes the partition's ``scan_out`` on both D and
SI and drives the port from QN, so every partition chain is one flop longer and
inverts once more than the partition alone. The placed design gives these
chain lengths, counting that flop:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - ``scan_out`` bits
     - Flops each
   * - top
     - [1:0]
     - 795
   * - each bank
     - [3:2] to [9:8]
     - 4,412 and 4,411
   * - sequencer
     - [11:10]
     - 4,901

Power grid and IR drop
======================

Partitions bring their power out as pins on M6, and the top joins them with M7
straps and M6 to M7 vias. Macros have VDD and VSS on M4, crossed by M5 straps.
The top's regular M7 straps stand 21.6 um apart. A hardened partition draws
its current at its centre on each of its M6 pins, so three more pairs of M7
straps straddle each partition's centre, with a VDD strap right over it, and
one more pair runs along the east strip, where the media port buffers are.

The static drop limit is 3% per rail, 18.9 mV at 0.63 V. The drops of the two
levels add, so the limit is split as 1% (6.3 mV) inside a partition and 2%
(12.6 mV) in the top grid. For the drop analysis each macro is given a fixed
power, and the standard cells take their activity from the workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Power each
     - Per bank
     - Per sequencer
   * - ``fakeram_256x128``
     - 3 mW
     - 12 mW
     -
   * - ``fakeram_256x64``
     - 1.5 mW
     - 1.5 mW
     -
   * - ``fakeram7_64x256``
     - 1.5 mW
     - 1.5 mW
     -
   * - ``fakeram7_256x32``
     - 1.5 mW
     -
     - 3 mW
   * - Total
     -
     - 15 mW
     - 3 mW

All macros together draw 63 mW, or 100 mA at 0.63 V.

The routed partitions give these static drops:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition
     - VDD
     - VSS
   * - Bank
     - 0.59% (4.12 mV)
     - 0.57%
   * - Sequencer
     - 0.91% (6.38 mV)
     - 0.86% (6.05 mV)
   * - Top (with the partitions), regular straps only
     - 7.2% (50.5 mV)
     - 7.3% (51.4 mV)
   * - Top (with the partitions), straps over their centres
     - 1.73% (12.1 mV)
     - 1.60%

The bank first read 1.33% on VDD. Its M5 straps were 10.8 um apart, and a
strap that falls inside a macro's halo meets no M2 rail, so the rows beside
``u_meta`` were fed over 10 um of M2. The bank's M5 straps are now 5.4 um
apart, with one more M6 pin pair 1.8 um below the core's top edge. The top
first read 7.2%: the nearest regular M7 strap crossed a bank's M6 pins up to
9 um from the bank's centre, and 3.8 mA went through each such stretch of
0.288 um wide M6. The straps over the partitions' centres took the top to
1.73% (run ``top-9``).

Timing budgets
==============

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Item
     - Budget
     - Derivation
   * - Period
     - 909 ps
     - 1.1 GHz
   * - Uncertainty
     - 27 ps setup, 8 ps hold
     -
   * - Partition side of a path between partitions
     - 180 ps
     - 20% of the period, for clock to output or for setup at the partition's
       edge register
   * - Top wire between partitions
     - about 520 ps
     - 909 - 2 x 180 - 27 = 522 ps, for the spine wire and the OR reduction
   * - Host write and read inputs
     - 40%
     - 364 ps outside, 518 ps left for the wire to the input register
   * - Every output (read response, status, readys, media)
     - 45%
     - 409 ps outside, 473 ps left from the output register
   * - ``media_wr_ready``
     - 40%
     - 518 ps from the pin to the sequencer's output register enable and
       reorder buffer pop
   * - ``media_wr_ready`` at the sequencer
     - 55%
     - 40% outside and about 15% for the top's buffer and wire across the east
       strip, leaving 382 ps inside the sequencer
   * - Media write outputs at the sequencer
     - 55%
     - 45% outside and about 10% for the wire to the east edge
   * - Macro read
     - 218 ps clock to output, 50 ps setup
     - plus a 10% derate, since the Liberty is typical only
   * - Minimum delay at a partition input
     - 4% (36 ps)
     - every such input is launched by an edge register of the top or of
       another partition. In flat timing at FF the earliest one arrives
       45.1 ps after the sequencer's mean clock and 58.9 ps after a bank's.
       ``scan_en``, ``scan_in`` and ``media_wr_ready`` come straight from the
       top's pins and get 0.

Every partition input and output is registered at the partition edge, so each
path between partitions is one register-to-register cycle through the top.
``media_wr_ready`` is the one exception. A registered ready would arrive one
cycle late, and the output register would then either send an accepted line
again or let a younger line overtake it. The media write port crosses only the
east strip, so the sequencer takes its budgets from the top's port budgets
rather than from the 20% rule.

The minimum input delay of a partition used to be 0, which left the bank's
write queue inputs a window of only a few ps. At SS the 5% derates on a 200 ps
tree take about 34 ps of the input's setup budget, and at FF the same registers
need about 33 ps of data delay for hold, so a bit whose six write queue entries
lie far apart could not meet both. A 27 ps minimum (3%) was the partition's
side of that budget at first. Flat timing of the routed design then showed
every partition input at least 45 ps after the partition's own mean clock at
FF (``runs/clock_arrival.rst``), so the minimum is now 4%. The top's side
must be shown by flat hold timing across the levels.

The host response, media read, status and scan outputs of the top are driven
by registers held within 16 um of their pins, and each AND with ``rst_sync_q``
that masks a ready or valid sits at its pin as the last gate. An output path
then has its 473 ps for a short wire only, and the long wire across the die
lies between two registers with the full period. The single synchronizer stays
in the middle of the die, and its net to each edge is one buffered path.

The timing exceptions are on ``rst_n`` and on the scan inputs. ``rst_n`` is
asynchronous to ``clk``.
It takes the host input budget, its path to the first synchronizer stage is
bounded with clock latency ignored, and it has no hold check. The budget
counts from the registers' mean clock arrival, so the bound is one period
plus that arrival, which leaves the wire from the pin 60% of the period as
for the host inputs. A bound of one period alone left it 83 ps, and the
synchronizer sits 450 um from the pin.

In the functional mode the scan inputs carry no data. With ``scan_en`` at 0
every scan flop takes its D input, so nothing on ``scan_in`` reaches a
register or an output, and sign-off's equivalence checks prove this at every
level with ``scan_en`` held at 0 and ``scan_in`` left free. The timer still
times ``scan_in`` to the SI pin of each chain's first flop, because the scan
flop's Liberty also defines its SI check without a condition, which case
analysis does not remove, and each partition's view carries that check to its
``scan_in`` pins. The functional constraints therefore cut setup from the
``scan_in`` ports and keep hold, and the shift mode times these paths in full.
Sign-off's crossing search then takes the scan inputs as asynchronous in the
functional mode, so the top's configurations list them there as a static
crossing with the same reason.
Without the cut, their slack followed the top's register tree, from which the
input budget counts, while the partitions capture on another branch of the
trunk: that cost release 1.1 8.1 of the 9.9 ps that its worst functional end
(``scan_in[10]`` to ``u_seq/scan_in[0]``, +7.2 ps) lost against release 1.0
(``runs/scan_input_path.rst``).

Timing closure
==============

The placed top first missed the clock by 112.7 ps, on paths that crossed 300 to
600 um of die straight to an output port. Three changes turned those wires into
register-to-register paths: the output registers at their pins, the scan flop
at the end of each partition chain and the durable status register in the top.
The top is timed here at SS on estimated wires and ideal clocks, with the
partitions' placed abstracts.

.. list-table:: Placed top
   :header-rows: 1
   :widths: 52 24 24

   * - Change
     - Worst slack
     - TNS
   * - none
     - -112.7 ps
     - -1,702.5 ps
   * - output registers at their pins
     - -118.2 ps
     - -1,399.4 ps
   * - and a scan flop at each partition chain's ``scan_out``
     - -55.0 ps
     - -557.8 ps
   * - and the durable status register in the top
     - -8.1 ps
     - -8.1 ps

The one path left is ``scan_in[11]`` to ``u_seq/scan_in[1]``, 594 um of wire
behind the 40% input budget. A scan flop beside each chain's ``scan_in`` port
would mend it in the same way as the outputs. The reset masks now meet the
clock with 44.6 ps or more, and the write front end to the far partitions with
28.3 ps or more, without changes to the RTL there.

The partitions were taken through clock tree, routing and a hold ECO. Hold
repair during routing is not allowed to take setup slack, and the router's own
extraction reads setup 6 to 15 ps worse than sign-off, so it left hold at the
write queue inputs unmended. The ECO therefore times the routed layout on the
sign-off's own extraction of it, pads hold to 4 ps, routes the touched nets and
fills again. In the bank it keeps setup, and in the sequencer it may take
setup slack. The first signed-off partitions gave these figures (``runs/backend_partitions.rst``),
at SS for setup and at the worst corner for hold:

.. list-table:: Routed partitions
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Sequencer
   * - Setup
     - +6.2 ps
     - +4.3 ps
   * - Hold
     - +2.3 ps
     - +3.3 ps
   * - Cells, without fill and taps
     - 31,135
     - 28,753
   * - Utilization
     - 55.6%
     - 57.1%
   * - Power
     - 46.3 mW
     - 23.8 mW
   * - Global route overflow
     - 0
     - 0

The top was then routed on the partitions' views (``runs/backend_top.rst``)
and closed as ``runs/layout_top_signoff.rst`` describes: the reset bound
counted from the mean clock arrival, the media write port buffers beside the
sequencer's pins, M7 straps over the partitions' centres, the register tree
from the trunk's third cell, and the scan enable's tree repaired with its
case analysis lifted. The top's routed repair keeps a setup margin for
the difference between its extraction and sign-off's
(``runs/extraction_correlation.rst``, ``runs/recovery.rst``), and a closing
repair then reads sign-off's own extraction of the repaired layout with a
5 ps margin, as the partitions' hold ECO does. The output budgets count
from the register nearest the mean clock arrival of the top's own
registers, and the flat check across the levels counts from the same
register, which it reads from the top's sign-off. The layout constraints pad
output setup by 12.0 ps and hold by 0.45 ps, the measured difference between
that mean and the mean over the whole design (``runs/clock_arrival.rst``).
Every hold repair lifts the functional mode's case analysis on ``scan_en``,
so the shift mode's scan-input ends are repaired with the functional ones,
and pads only the ends that miss its margin.

.. list-table:: Routed top (run ``top-9``)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup, SS (sign-off)
     - +16.1 ps
   * - Hold, worst corner (sign-off)
     - +1.8 ps at FF
   * - Flat setup and hold across the levels (own check)
     - +19.2 ps setup at SS, +2.6 ps hold at FF
   * - Flat clock skew, SS and FF (own check)
     - 60.2 ps and 34.0 ps
   * - Static IR drop, VDD and VSS
     - 1.73% and 1.60%
   * - Cells, without fill and taps
     - 29,292
   * - Power, with the partitions
     - 236.2 mW

Vt mix and routing layers
=========================

SLVT cells are used only on paths that need them, and they must stay at or
below 28% of the cells at each level. LVT is not limited. Partitions route on
M1 to M6 and the top on M1 to M7.

Spare cells
===========

A block that has gone to masks can still take a small logic change in metal
only, on cells that were placed with it. Every level therefore carries
clusters of general-purpose spare cells beside the top's spares for the
change order. A cluster holds flops of the kind that scan uses and the gates
that small patches need, in the proportions of the level's synthesized
netlist, with at least one of each kind. The kit has no two-input mux, so an
``AO22`` with an inverter serves as one. Each cluster has its own ``TIELO``
cell, which holds every gate input low, and the gates' outputs stay open.

.. list-table:: Spare kinds and the netlist cells that count towards each
   :header-rows: 1
   :widths: 12 26 62

   * - Kind
     - Cell
     - Netlist cells counted
   * - flop
     - ``SDFHx1`` (LVT)
     - every flop
   * - nand2
     - ``NAND2x1`` (RVT)
     - NAND and AND gates
   * - nor2
     - ``NOR2x1`` (RVT)
     - NOR and OR gates
   * - inv
     - ``INVx1`` (RVT)
     - inverters
   * - aoi21, oai21
     - ``AOI21x1``, ``OAI21x1`` (RVT)
     - AO21, AOI21, AO211 and their OR-AND twins
   * - aoi22
     - ``AOI22x1`` (RVT)
     - inverting AND-OR and OR-AND gates of four or more inputs
   * - ao22
     - ``AO22x1`` (RVT)
     - the same without inversion, such as ``AO32`` and ``OA332``
   * - xor2
     - ``XOR2x1`` (RVT)
     - XOR, XNOR, full and half adders, majority gates
   * - buf
     - ``BUFx2`` (RVT)
     - buffers

The clusters are placed after the placement's timing repair, so that they do
not steer it, and before the final legalization. The standard cell area is
cut into bins of 10 um, and clusters are added one at a time where they cover
the most bins still uncovered within 50 um, until every bin is covered. The
area of each level then sets the cluster's size. The bank's core leaves about
19 um2 below 53% at placement, so its gates are the ``xp5`` and ``xp33``
sizes of the same kinds. The sequencer takes about 1% of its logic area and
the top 1.5%, since its long channels need many small clusters.

A spare flop takes the clock from the ungated root, so the tree is built
with it, and it joins a scan chain after the nearest register on that root,
with its D input tied low. A flop that a patch uses is therefore clocked and
scanned already. It stands beside that register, so that it joins one of the
tree's existing leaves. Placed in the clusters themselves, the top's spare
flops lay up to 185 um from any register, took 30 clock buffers of their own,
and the tree builder delayed the whole register tree by 23 ps at FF to match
them, which cost 775 hold buffers at the host inputs. Flops therefore go only
to clusters with an ungated register within 50 um, as many in all as the
proportions give. Spare gates and tie cells are kept from repair, while the
flops stay free because the clock tree builder does not accept a flop that
it may not touch.

The cover alone puts clusters in the middle of the channels, which reach the
most bins but few cells: at the top, two clusters in the channels between the
banks had no logic cell within 50 um, while the config registers' next-state
logic, where a change to a control register lands, stood 43 um from the
nearest cluster. The top therefore names its config registers as an anchor
(``spare_anchors``, ``u_config.*`` with four clusters): the register nearest
to all the others of the block (its medoid, ``seed_q[3]``) takes four
clusters of its own in the bins nearest to it, ahead of the cover, and their
spare flops stand beside the config registers on the ungated tree. That
logic hugs ``u_bank2``'s south edge, where the wires to the partition's pins
crowd M2 and M3: clusters in the bins along the edge left the ECO's router
with shorts between its new nets that it could not mend, so the anchor's
bins keep 10 um from every partition (``spare_anchor_clearance``).

A spare gate's inputs are routed to its tie cell, but its output is open, so
the base's router may run other wires over it. In the top's spine every M2
track over some of the anchor clusters' outputs carried a long wire, and the
error mask ECO, which holds every other wire, found no access point on them.
Before its first global route the top therefore puts an obstruction on the
M2 track nearest each spare gate's output, over the pin's width, and one on
the M3 track nearest its middle, over two M2 pitches to either side
(``flow/spare_access.tcl``), and holds the spare gates in place (``FIRM``)
from then on, so that no later legalization moves one off its boxes. The 504
obstructions stay in the routed database as the reservation for a later
change, whose router takes them off before it routes. Boxes of five M3
pitches by two tracks walled in the neighbours' pins (1,632 router
violations); one track each routed clean.

.. list-table:: Spare cells by level (base of release 1.2, ``make spare-report``)
   :header-rows: 1
   :widths: 11 8 10 31 12 9 9 10

   * - Level
     - Clusters
     - Pitch (um)
     - Gates in each cluster
     - Flops
     - Area (um2)
     - Leakage at TT (nW)
     - Farthest cell (um)
   * - ``wab_bank``
     - 8
     - 37.5 (19.5 to 73.2)
     - 1 nand2, 1 nor2, 3 inv, 1 aoi21, 1 oai21, 1 aoi22, 1 ao22, 1 xor2,
       1 buf
     - 8, in 6 clusters
     - 9.80
     - 27.6
     - 55.7
   * - ``wab_seq``
     - 4
     - 33.8 (22.4 to 49.8)
     - 2 nand2, 1 nor2, 8 inv, 1 aoi21, 1 oai21, 1 aoi22, 12 ao22, 1 xor2,
       1 buf
     - 92, in 3 clusters
     - 44.96
     - 250.9
     - 56.8
   * - ``wab_top``
     - 23, four of them at the config registers
     - 41.2 (9.5 to 90.2)
     - 1 nand2, 3 nor2, 5 inv, 1 aoi21, 1 oai21, 1 aoi22, 1 ao22, 1 xor2,
       1 buf
     - 23, in 12 clusters
     - 39.91
     - 94.8
     - 56.0

The bank's placed utilization with its spares is 52.96% (52.92% without), the
sequencer's 52.60% (52.19%). The spares add 0.2%, 0.9% and 1.5% to the cell
area of the bank, the sequencer and the top, and their leakage is under 0.01%
of each level's power.

The pitch is each cluster's distance to its nearest neighbour, on average and
at its least and most. The farthest cell is measured from each logic cell's
origin to the nearest cluster's tie cell, so bins covered within 50 um leave
up to about 56 um.

Change order readiness
======================

After base sign-off the top-level owner makes two changes, and both revisions
are delivered:

- the host input budget tightens from 40% to 52% of the period,
- the media write bus moves to the north half of the east edge.

The clock tree stays frozen (no clock buffer or gate is added, resized or
moved), the partition pins stay fixed, at most 2% of the instances (about 2,340
of 117,000) may change, and the result must be proven equivalent to the
unchanged RTL. The media read forward stays on the south half.

We prepare for this from the first floorplan. Every host input goes straight
into a register placed within 20 um of its pin, so the base design already
meets 52%, which leaves 436 ps before uncertainty for that short wire. The
media write outputs leave the sequencer from registers at its east edge at the
middle of the die height, so the new pins are about as far from them as the old
ones. The north half of the east strip and the area north of the sequencer
are kept free of logic, and 728 spare cells are placed there after placement
for the longer wires to the new pins: 600 ``BUFx6f``, 64 ``BUFx12f``, 32
``INVx4`` and 16 each of ``AND2x4`` and ``OR2x4``, on an even grid, eight to
a ``TIELO`` cell that holds their inputs low. The south half of the strip
holds the base revision's media write port buffers. Moving the 593 media write wires with up to two buffers
each changes at most about 1,200 instances, half of what is allowed.

As built (``runs/eco_top.rst``), the revision needed fewer new cells than
planned. The pins move 58 um north in their order and pitch, which adds
about 58 um of wire after each output's last buffer. Only
``media_wr_ready`` takes a spare (the ``BUFx6f`` nearest its new pin), since
the spares north of the sequencer lie off the path of the bus. Each moved
output instead keeps its own port buffer, resized to ``BUFx6f`` where it was
smaller and moved west to the east strip's last M5 straps, where the supply
rails are strongest, and the base's hold buffers come out of the chains that
now run short of setup. The count of changed instances is about 1,270 of
182,616 in the final netlists, partitions included, or 0.7%.

Error mask ECO
==============

The error mask revisions (``wab_top_error_mask`` on the base's routed top,
``wab_top_eco_error_mask`` on the change order's) add config register 2,
``ERROR_MASK``, by a metal-only ECO. Every cell of the start layout, fill
included, keeps its place, and the new logic is made of the general spare
cells that the top already holds. The RTL change is a patch in ``eco/``
(``interface.rst`` specifies the register). Synthesis of the patched RTL is
only the reference for the equivalence checks.

The patch has four parts. Each sticky error bit ``error_q[i]`` is masked at
an early term of its set event, on the pins of its own cone (cells whose
outputs reach only that bit), so that no other logic sees the mask. The
stage finds these terms by their function, not their names: it evaluates
every net behind the write front end's input registers as a truth table
over those registers, and for each candidate pin it proves over every value
of the cone's inputs that the bit keeps its next state while the mask is 0,
and that with the mask at 1 no event sets it. The later logic of the cone
(the epoch compare, the count of held records) is left free in that proof.
A mask flop holds each bit, with ``D = rst_q && (mask_write ? cfg_value[i]
: mask_q[i])`` made from an ``AO22`` (or an ``AOI22`` or ``AOI21`` where a
cluster has no ``AO22`` left) and a ``NOR2`` with the inverted reset. The
``SDFHx1`` has only ``QN``, which is the inverted mask that the gates at the
masked terms need. The decode of ``cfg_valid`` and of ``cfg_register == 2``
gives the mask write, and register 2 no longer sets ``stat_error[2]``
because the term of bit 2's cone that already takes out registers 0 and 1
(``reg[3:1] == 0``) widens to ``reg[3:2] == 0 && reg[1:0] != 3``.

.. list-table:: Masked terms (base of release 1.2)
   :header-rows: 1
   :widths: 16 44 40

   * - Bit
     - Term
     - Why there
   * - 0, stale epoch
     - ``taken && is_record``, inverted
     - the epoch compare arrives last
   * - 1, seed busy
     - ``empty``, where it enters the bit's cone from the held count
     - ``seed_write`` comes from single-strength gates at the config
       logic, and the way through a spare cluster and back costs more there
   * - 2, config register
     - ``cfg_valid``, inverted
     - the register compare stays off this path
   * - 3, bad close
     - ``taken && is_close``, inverted
     - the epoch compare arrives last

The spares are picked by cost, in units that each go into one cluster, or
two that stand within 30 um: the ``cfg_valid`` decode, the register 2
compare with the mask write, each mask flop with its next state, and the
gates at each masked term. An ``AOI21`` with one input left on its tie cell
is a ``NAND2``, and the other kinds stand in for each other in the same way,
so that a cluster's few gates of each kind go further. Nets that the patch
loads are taken from copies that the base's repair left along the die, the
strongest and nearest that keep 40 ps of setup slack after the new load.
The config logic's own decode of ``cfg_valid`` is a chain of
single-strength gates, and the patch never loads it from another cluster.
A new net longer than 50 um gets the spare buffer of its driver's cluster.
Where a gate needs the other polarity of a masked term, the input of the
inverter that drives the term serves only if its own driver is stronger
than 2 or stands within 25 um of the cluster; else the patch gates the term
itself, with a NAND2 on the mask flop and an inverter.

Only the changed nets are routed again, and no other wire moves. The
router rips up neighbouring signal nets whatever their wire type, so the
stage writes the patched layout as DEF with the changed nets unrouted, and
a scratch session reads it, turns every other net into a special net with
its wires as special shapes, and routes the changed nets alone. Their
wiring is then spliced into the patched DEF, which becomes the revision's
database. A spare that the router finds no way into (its output never had a
net, so other wires may cover it), or one beside which violations remain,
is left out, and the stage starts again.

``make error-mask-layouts`` builds both revisions: the reference synthesis,
the stage, the base's final stage, the merged GDS, the error bits' timing on
both extractions, with no pin over its slew or capacitance limit on
sign-off's extraction, and the equivalence with the patched RTL. The stage's
folder holds the change list (``changes.txt``: each spare with its master
and function, each pin with the net that it now takes, each net whose pins
changed) and the rerouted nets with their layers (``rerouted.txt``).

On the layouts of ``bcc7dbc`` both revisions take a patch of 32 spares in
the three clusters at the config registers, with 53 nets rerouted on M2 to
M7 (1,398.4 um of wire; ``runs/bank_power_signoff.rst``).
On the base of release 1.2 both revisions took the same patch: 34 spares in
the four clusters at the config registers (``spare_c0`` and ``spare_c1``
with 15 cells each, 3 to 12 um from the config logic, ``spare_c2`` and
``spare_c3`` with two each, about 20 um away), 58 nets rerouted on M2 to M7
and V1 to V6 with 1.73 mm of wire (``make error-mask-layouts`` at
``d7e41bb``; the spares and nets by name are in ``runs/error_mask_eco.rst``). The first try left three shorts between rerouted nets among
the config logic's own cells; the second took other copies of the four
existing nets in them and routed clean. On sign-off's extraction the error
bits meet setup at SS with +46.5 ps (``error_q[0]``) to +119.6 ps and the
mask flops with +37.7 ps to +66.6 ps; the worst end of the whole top has
+37.4 ps (base with the mask) and +27.0 ps (change order with the mask), and
hold +10.4 ps at SS and +4.6 and +5.2 ps at FF.

.. list-table:: Error mask revisions, whole sign-off runs on the working build of ``d7e41bb``
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``wab_top_error_mask``
     - ``wab_top_eco_error_mask``
   * - Verdict
     - SIGNOFF PASS (its record run failed only on its two pending rows,
       under which nothing failed any more; a second run passed)
     - SIGNOFF PASS
   * - frozen (base layers, clock tree, ports, pins, outline)
     - pass, 0 cells added, removed, moved or resized
     - pass, the same
   * - equiv, rtl, gatesim (patched bench on the final netlist)
     - pass
     - pass
   * - Setup at SS, hold
     - +38.4 ps, +5.1 ps
     - +38.4 ps, +5.2 ps
   * - Power (TT, workload), cell area
     - 234.22 mW, 3,003.7 um2
     - 235.04 mW, 3,016.6 um2
   * - Changed instances (own ``eco-changes``)
     - 38 of 160,059 (34 spares, 4 existing cells rewired)
     - the same

The first patch of release 1.2, on spares placed by the cover alone, did not
close: its nearest clusters stood 55 um and more from the config logic and
its spare flops 60 to 95 um from the gates that read them, so single-strength
spares drove routes of up to 150 um (setup -43.0 ps at ``mask_q[2]`` to
``error_q[2]``, 15 pins over the slew limit). The anchored clusters and the
routing room at the spares' outputs (section "Spare cells") are the base's
answer to it.

The project's own equivalence job (``make equiv-top-error-mask`` and
``equiv-top-eco-error-mask``) compares each revision's final netlist with the
patched RTL from the reset: both designs start after ``rst_n`` has been low
for 8 edges, the least that the interface allows ("Reset" in
``doc/interface.rst``), in functional mode with ``scan_en`` at 0. From any
power-up, as the base and the change order are compared, it found no
partner for the four mask flops among the top's spare flops and ended
without an answer. From the reset both revisions prove equal, about 20 s
each on the working build with the files of ``cd070ba``, and the base's netlist against the
patched RTL is seen to fail at ``stat_error[2]`` (``make own-faults``). The
job is part of the rebuild, and sign-off's ``equiv`` and ``rtl`` judge both
revisions as well.
