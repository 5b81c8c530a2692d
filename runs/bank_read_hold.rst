Bank read hold
==============

A bank whose write or drain work has yielded to lookups in four cycles in a
row raises ``rd_hold``, and the top holds ``host_rd_ready`` low for as many
cycles as the bank asks. The capacity run failed on every seed because that
hold was too short to let the work through. With media ready, 400 redo
writes of one line streamed into bank 1 while the line was read in every
cycle, and the bank stopped draining::

   MISMATCH cycle 7327: 22 writes still not accepted after 4000 cycles

Cause
-----

The hold takes effect only after a round trip. If a bank starts a hold of
``H`` cycles in cycle ``T``, its ``rd_hold`` register rises at edge ``T+1``
and the top's ready register at ``T+2``, so reads are still accepted up to
edge ``T+2`` and refused at edges ``T+3`` to ``T+H+2``. A read accepted at
edge ``e`` takes the index macro in cycle ``e+1`` and claims the bank's line
port in cycle ``e+3``. A hit on a line still in the write queue claims the
port in cycle ``e+4`` as well. The index macro is therefore free for ``H``
cycles, but with hits on queued lines the line port is free for only
``H-1``.

The old rule counted one line cycle for each of a yielded log write and a
yielded drain read. A hold for a drain read alone (one cycle) gave the line
port no free cycle at all. A hold for a log write and a drain read gave one,
which the log write took. It also missed work that becomes ready during the
hold: a log write stalled on a full index-work queue, and a drain read
stalled on the slot at the head of that queue, are both freed by the index
update that the hold lets through, and the log write then takes the line
cycle ahead of the drain. On seed 1 of the failing run, bank 1 held reads
832 times for 1,356 cycles in all and still fell behind.

Fix
---

The bank now sizes the hold from the work that will be waiting once the
index update has run. While a lookup claims the line port, it counts one
line cycle for a log write (any record in the write queue and a free slot)
and one for a drain read (a request owed, an undrained slot and room in the
drain buffer). While a hit on a queued line is anywhere in the lookup
pipeline, it adds one cycle for the second claim. The hold is the larger of
that and the cycles of the index work that yielded (two for a set read and
write, one for a set write). It is at most three cycles.

In the failing run a hold now usually covers a log write and a drain read
behind queued-line hits, so it lasts three cycles. That gives the line port
two free cycles and the index macro three. When no queued-line hit is in
the pipeline, the hold is as long as before, which keeps the workload's
lookup rate where it was. The counting of yields and the start of a hold
are unchanged, and an accepted lookup still never waits.

The extra cycle is what clears the failure. A variant without it still
left 21 writes unaccepted after 4,000 cycles on seeds 1, 2 and 16. An
assertion in the bank now checks that no hold starts with zero cycles. It
failed on a copy whose hold ignored the index work.

Results
-------

Every run in the bench's list passes, along with seeds 1 to 40 of capacity
and seeds 1 to 10 of backpressure, workload and sets. The testbench was
compiled with Verilator from the committed bench. The same runs were
repeated with the working tree's bench, which held uncommitted edits by
others, and gave the same figures. The bench then gained a protocol run,
whose queued-line case had the same starvation, and a boundaries run. With
that bench the list and seeds 1 to 10 of capacity, protocol and boundaries
all pass after the change. The simulator that ``make bench`` uses also passed capacity
(seed 1), workload and sets.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Before
     - After
   * - capacity, seeds 1 to 40
     - 0 of 40 pass
     - 40 of 40 pass
   * - capacity, cycles to accept the 400 writes of one line
     - over 4,000 (22 left)
     - 2,903
   * - capacity, bank-full section on seeds 16 and 28
     - 6 and 12 writes left after 3,000 cycles
     - pass
   * - protocol, seeds 1 to 10
     - 0 of 10 pass (28 to 42 writes left after 6,000 cycles)
     - 10 of 10 pass
   * - capacity seed 1, holds of bank 1
     - 832 holds, 1,356 cycles
     - 498 holds, 1,069 cycles
   * - workload, seeds 1 to 10, write rate (%)
     - 99 to 100
     - 99 to 100
   * - workload, drain rate (%)
     - 97 to 98
     - 97 to 99
   * - workload, lookup rate (%)
     - 96 to 97
     - 96 to 98
   * - workload, lookup latency max
     - 7
     - 7
   * - backpressure, seeds 1 to 10, write rate (%)
     - 38 to 87
     - 38 to 87
   * - sets, seeds 1 to 10, write rate with reads to bank 0 (%)
     - 44 to 71
     - 50 to 70
   * - sets, lookup rate with reads to bank 0 (%)
     - 69 to 74
     - 70 to 74

The default workload run (seed 1) gives 100, 98 and 97 before and after.

Synthesis of the bank, from ``make synth-bank`` at 909 ps:

.. list-table:: Synthesis of ``wab_bank``
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Layout estimate (ps)
     - Ideal-clock worst slack (ps)
   * - before
     - 22,032
     - 8,821
     - -8
     - -7.2
   * - after
     - 22,059
     - 8,821
     - -5
     - -42.8

The estimate's worst path is still an ``lk_data`` output, and none of its
listed paths touch the hold logic. The ideal-clock worst path is the
``slots_used`` count in the log, whose carry chain starts at the log write
decision. That logic did not change, but the figure moves with small changes
elsewhere in the bank. Two trial variants of the hold logic gave -28 and
-53 ps there, with the estimate at -6 and -9 ps.

Open items
----------

- No layout, equivalence check or sign-off was run on the changed bank.
- The ideal-clock slack of the ``slots_used`` path before repair is
  -42.8 ps. A version that selected between precomputed counts moved the
  ideal-clock worst path into the write queue (-157 ps) and gave an
  estimate of -10 ps, so it was dropped.
- The interface and plan documents still give two cycles as the example
  hold, which is still right for an index update. A hold can now last three
  cycles.
- A log write still comes before a drain read within a hold. If the write
  queue refills during the hold, the drain waits for the next one, until
  the log fills.
