====================================================
Write-ahead persistence buffer: design review record
====================================================

The plan was reviewed before any design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults they could show. Cases 1 to
19 come from that review, and the plan was fixed for each of them. A second
review of the same kind, made after those fixes, gave cases 20 to 23, and the
plan was fixed again. The review found no fault in the change order's plan: the
host input registers meet 52% with 436 ps left, and the media write registers
sit at the middle of the east edge.

The last column names the bench run (``+test=NAME``) or layout run that covers
each case. Their results are kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Media back-pressure filled a bank's log, and a write accepted for that
       bank waited in the top. A read of the same line accepted a cycle later
       reached the bank first and returned the old line or missed.
     - serious
     - ``host_wr_ready`` comes from registered credits for every bank, the
       descriptor rings and the epoch table, so an accepted write does not wait
       in the top. A write stays in the lookup compare set until its slot is
       done.
     - ``+test=capacity``: one bank (and, separately, the epoch table) filled
       with media stalled, then writes of one line accepted as credits return
       while that line is read in every cycle. Every read returns the newest
       write. ``+test=protocol``: a line rewritten while its first record
       waits at media, and read in every cycle.
   * - 2
     - The selector picked bank 0 and then bank 1. A lookup hit delayed bank
       0's drain read by a cycle, both banks drove the OR-reduced drain bus in
       the same cycle, and media got the OR of two lines.
     - serious
     - Each bank keeps a drain buffer (four lines, see 17) and drives the bus
       only in a cycle that the sequencer grants. The reorder buffer restores
       selection order.
     - ``+test=workload`` and ``+test=backpressure``, with hits on the draining
       banks and a scoreboard on every media line, and the sequencer's
       assertion that at most one bank is granted in a cycle
   * - 3
     - One write to bank 2, a close, then the host waited for the durable
       epoch. The descriptor sat in the pair flops, no row was written, the
       selector saw no head and the epoch never retired.
     - serious
     - The ring head comes straight from the pair flops when the ring holds no
       full row.
     - ``+test=epochs``: a lone write in each bank, a close, and a wait for
       the durable epoch under a watchdog
   * - 4
     - ``media_wr_ready`` was registered at the partition edge and arrived a
       cycle late, so the output register either sent an accepted line again or
       let a younger epoch overtake.
     - serious
     - ``media_wr_ready`` drives the output register enable and the reorder
       buffer pop directly, with 518 ps from the pin.
     - ``+test=backpressure``: random ``media_wr_ready`` in every cycle, with a
       scoreboard for loss, duplicates and epoch order.
   * - 5
     - A full set held a fifth redo write ahead of its log write, or lookups
       kept a bank's data macros busy. The drain read that slot first, sent the
       slot's previous record to media and released it, and the new record was
       never drained.
     - serious
     - Records are logged at once, and only the index update waits for a way.
       The drain pointer never passes a slot that is not done (see 16).
     - ``+test=sets``: five lines of one set rewritten while they drain, and
       all reads to one bank while it drains. ``+test=protocol``: index updates
       of one set falling behind their log writes under reads in every cycle.
   * - 6
     - With media stalled and the epoch table full, an epoch retired when its
       last record was selected and its entry was reused before media took the
       lines. Lines in flight then carried the new epoch's index, and the
       durable epoch was reported early. An epoch drained to zero while open
       never retired after it closed.
     - serious
     - The reorder buffer records the 16-bit epoch number at selection, so an
       entry retires at selection and is reused at once. Retirement is a state
       (closed, nothing unselected). Retiring at media acceptance instead lost
       10 to 40% of throughput with one-line epochs in the review's model. The
       durable epoch was defined again in 20 and 22.
     - ``+test=epochs``: a full table with media stalled for a long time, an
       epoch drained to zero while open and then closed, and the durable epoch
       checked against media acceptances in every run
   * - 7
     - The valid bits of clock-gated groups were reset only through the gated
       clock, whose enable came from those valids, so they left reset unknown.
     - serious
     - Valid and control bits sit on ungated flops, or the reset is ORed into
       the gate enable.
     - four-state simulation after reset (no control output unknown), and the
       gate-level runs from random start states
   * - 8
     - The readys stayed high through the synchronizer and fan-out cycles after
       ``rst_n`` fell, and the top left reset a cycle before a bank. A write
       went into a bank still in reset and its credit was lost.
     - serious
     - Readys fall at the synchronizer's output edge, all flops see the same
       reset depth, and the interface specification states what happens in the
       synchronizer window.
     - ``+test=reset``: reset in mid-traffic at the minimum length from a
       random start state, an access in the first cycle after reset, and an
       assertion that no handshake completes in reset.
   * - 9
     - After reset the current epoch was 0, so a host resuming at epoch 0x9000
       counted as older and its writes were dropped. The durable epoch showed a
       value before any record existed.
     - serious
     - The first record after reset opens its epoch with no age check, and
       ``stat_durable_valid`` qualifies the durable epoch.
     - ``+test=reset`` and ``+test=epochs``: first record after reset at 0x9000
       and at 0xFFFF, durable valid low until the first closed epoch is fully
       accepted. ``+test=boundaries``: every bit of the epoch age compare.
   * - 10
     - With reads hammering one bank, a one-cycle read hold freed one index
       access, but a redo write needs two.
     - minor
     - The hold lasts as many cycles as the waiting work needs. It counts the
       waiting log write and drain read, also those that wait on the index
       update, and one more cycle while a hit on a queued line is in the lookup
       pipeline, so it lasts at most three cycles (``runs/bank_read_hold.rst``).
     - ``+test=sets``: every read to bank 0 with writes over all banks, and a
       bound on write progress. ``+test=capacity``: a line streamed into one
       bank and read in every cycle. ``+test=protocol``: a bank draining while
       every read hits one of its waiting records.
   * - 11
     - The platform's simulation models OR a write into the old word, so the
       first reuse of a slot read corrupt data.
     - minor
     - The project keeps overwrite models of the macros for simulation.
     - ``+test=capacity``: more than 256 writes to one bank with every read
       checked. ``+test=protocol``: a released slot reused by the bank's log
       wrapping round. The gate-level runs use the same macro models.
   * - 12
     - At the cut between the bank columns the spine carries about 1,780 wires,
       against 1,640 M4 and M6 tracks in the 45 um first planned, before power
       straps.
     - serious
     - The spine is sized from its wire count, and the top grows with it. The
       floorplan has a 65.2 um spine, in which our count of about 1,850 wires
       takes 78% of the M4 and M6 tracks, in a top of 638.0 x 290.0 um.
     - top global route with no overflow in the spine, and its congestion map.
       The global route of the placed top after timing closure ends with no
       overflow anywhere, using 13.55% of the routing resources. The
       routed top's first global route (run ``top-9``) uses 13.9% of the
       resources and overflows by 2 tracks at one M4 gcell edge beside the
       north edge of ``u_bank0``, outside the spine's cut between the bank
       columns, and its detailed route ends with no violation.
   * - 13
     - At 190 x 100 um and 53%, the bank left 0.053 um2 for each cell after its
       3,300 scan flops, less than the smallest gate.
     - serious
     - The bank is sized from its flop count and its macros, and from its
       placement after that. It is 222.4 x 111.2 um, at 52.9% with 8,821 scan
       flops.
     - cell area of the placement, and the utilization script at 53%. The
       floorplan check's utilization test (53 +- 2%) passes on the placed bank
       at 52.91% and the placed sequencer at 52.21%. The clock tree and hold
       buffers bring the routed partitions to 55.4% and 56.7%.
   * - 14
     - Partition sides budgeted at half a period each left nothing for the
       top's wire (up to about 400 ps on the spine), so the bank to sequencer
       and bank to ``host_rsp`` paths failed.
     - serious
     - Each partition side gets 20% of the period (180 ps), and the top about
       520 ps.
     - placed timing of the top, and flat timing on the drain and response
       paths. The placed top misses by 8.1 ps on one scan input path only,
       and the paths between partitions meet the clock. Flat timing on the
       routed levels (run ``top-9``, sign-off's extraction of each level)
       gives the drain paths +60.5 ps of setup at SS and +51.8 ps of hold
       at FF, and the response paths +21.9 ps and +66.4 ps.
   * - 15
     - The sequencer abutted the east edge, so its 593 media pins had no room
       to reach the south-half ports, and none to move north in the change
       order.
     - serious
     - A strip of top area at least 13 um wide runs between the sequencer and
       the east edge. At 14.9 um the top's global route overflowed by 347
       tracks where the media wires turn south at the sequencer's southeast
       corner, so the strip is now 21.0 um.
     - top global route and the pin-side check, in both revisions. In the
       base revision the placed top's global route has no overflow (see 12),
       and the floorplan check's pin-side test, which keeps the media ports on
       the south half of the east edge, passes. The change order revision
       has not been built, so neither check has run on it.
   * - 16
     - A redo write's index update fell behind its log write. Its record was
       drained and released before the set write, which then installed a way
       that pointed at the freed slot. After reuse a read returned another
       line, and the leaked ways filled the sets until the write channel
       stopped (about 35,000 cycles in the review's model). Also, a release of
       a line's older record between the newer write's set read and set write
       cleared the way that the write was about to reuse.
     - serious
     - A slot is done only when its index update is written, and the drain
       pointer never passes a slot that is not done. Every set write sets the
       way's valid flop and the slot's way and indexed flops, and the choice of
       a free way skips ways reserved by set writes in flight.
     - ``+test=sets``: one set filled and rewritten while its ways drain, and
       random supersedes mixed with releases. ``+test=protocol``: the cases of
       the protocol models (two new lines into a set with one free way,
       back-to-back writes of a line, a superseded record released and its
       slot reused).
   * - 17
     - The plan lacked the queue sizes and selector policy that the throughput
       needs. In the review's model, 6 records of index work gave 94% of the
       write rate and 8 gave 99%, a reorder buffer of 10 gave 95% and 12 gave
       98%, and a fixed-priority selector gave 79 to 91%.
     - minor
     - 8 records of index work per bank (address and slot only), a reorder
       buffer of 12 lines, drain requests counted in the bank and bounded by the
       reorder buffer, and a rotating selector. The workload run later showed
       that a two-line drain buffer drained only 85 and 87% of cycles (seeds 1
       and 2), because a buffer line takes about six cycles to turn around. The
       drain buffer is four lines, which gives 97 to 98% on seeds 1 to 5
       (``runs/throughput.rst``).
     - ``+test=workload`` and its goals
   * - 18
     - With media busy and distinct redo lines, the first fifth line of an
       index set arrives at a median of 237 of the 1,024 records, and some 50
       records later, once that bank's queues are full behind it, the full
       set blocks its bank and, through the in-order front end, every bank.
     - minor
     - The interface specification states this effective capacity, and the set
       hash uses no bank-select bits.
     - ``+test=capacity``: media stalled, counting the lines accepted before
       ``host_wr_ready`` stays low. ``+test=boundaries``: 256 lines of one bank
       packed four to a set under a seed that uses every hash bit.
   * - 19
     - Ordering rule 1 spoke of any write, but undo records are never returned
       to a read. The read hold also counted yields to drains and writes, not
       only to lookups.
     - minor
     - Rule 1 speaks of redo writes, and the hold counts only yields to
       lookups.
     - ``+test=capacity`` and ``+test=sets`` (the runs of 1 and 10)
   * - 20
     - ``stat_durable_epoch`` reported an epoch as durable while its last line
       waited in the media output register with ``media_wr_ready`` low.
     - serious
     - Fixed. The line in the media output register counts as not accepted, and
       the durable epoch is the newest closed epoch whose records, and those of
       every earlier epoch, are all accepted.
     - ``+test=epochs``: the last line of a closed epoch held in the media
       output register
   * - 21
     - A write dropped for its epoch was still logged by its bank, which
       shifted all later drains of that bank.
     - serious
     - Fixed. The drop is decided in the top's write front end, which keeps the
       current epoch and its closed flag, before anything goes to a bank or the
       sequencer.
     - ``+test=epochs``: a late write to a closed epoch, then a newer write to
       the same bank. ``+test=errors``: stale writes. ``+test=boundaries``:
       records one bit away from the open epoch, each accepted or dropped.
   * - 22
     - Once the last closed epoch had drained, the durable epoch was undefined.
     - serious
     - Fixed. The status reports the newest closed, fully accepted epoch, and
       never an open one.
     - ``+test=epochs``: an epoch drained while open, then closed
   * - 23
     - Write queues of two lines limited host writes to about half the rate,
       because a registered ready needs a credit in each bank for a write whose
       bank it cannot see.
     - serious
     - Fixed. ``WQ_LINES`` is 6 per bank, sized for the credit round trip plus
       the write accepted before ready falls. With a two-line drain buffer the
       workload run still gave 91 and 97% of writes, because slow draining held
       back the index updates. With four drain lines it gives 99 to 100%.
     - ``+test=workload`` and the reference model's cycle model
