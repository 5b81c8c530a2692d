Rates with nearly every read hitting
====================================

The workload goals (writes, drains and lookups each in at least 95% of
cycles) hold for any mix of read hits and misses. The ``read_hold`` run now
ends with the workload's traffic (a write and a read offered in every cycle,
``media_wr_ready`` high) in which every read names one of the redo lines
written last, so that nearly every read hits, and prints the three rates of
its last 2,400 cycles. At ``8318d27`` (release 1.2's RTL) it gave writes
100%, drains 95% and lookups 92% at the default seed, and failed the lookup
goal.

All figures below are from the simulator on the RTL, one run per seed
(``+test=read_hold +seed=N``). The 20,000-cycle figures come from a scratch
copy of the bench whose last window starts after 10,000 cycles and lasts
20,000; it is not part of the project.

Cause
-----

Three things cost cycles, found by counting, cycle by cycle, the reorder
buffer's grants and each bank's drain buffer and line port in the window.

- **Read hold.** A bank counted the cycles in which its work yielded to
  lookups in one run, over the index and the data macros together. A lookup
  takes the index in one cycle and, on a hit, the data macros two cycles
  later, so two reads to one bank in a row already made four yields, and the
  bank held reads to all four banks. With about a third of the reads hitting
  this cost 2 to 3% of the lookups; with nearly all hitting, 8%.
- **Hits on queued lines.** A hit on a line still in the write queue reads
  no macro, but it claimed the line port for two cycles, which kept drain
  reads off as well as the log write.
- **The drain loop.** A buffered line was announced only once its request
  had arrived, so every line's trip from selection to the media register
  went through the request path, and the reorder buffer (12 lines) was full
  in 6 to 7% of the window's cycles with no line that it could grant. Drain
  reads also came after log writes even while the sequencer waited for them.

Fix
---

In the bank (``rtl/wab_bank_log.sv``, ``rtl/wab_bank_drain.sv``):

- the index macro and the data macros each count their own run of yields,
  and either run of four starts a read hold, as before;
- a drain read waits only for a lookup that reads the data macros, so a hit
  on a queued line holds off only the log write;
- a line is announced on ``drain_ready`` as soon as it is in the drain
  buffer, since requests and grants both keep each bank's log order; the
  bank counts the requests that it owes beyond its announced lines;
- a drain read whose line the sequencer already waits for goes ahead of the
  log write.

No size, port or other level changed.

Figures
-------

.. list-table:: Write, drain and lookup rates (percent of cycles), last 2,400 cycles of ``read_hold``
   :header-rows: 1

   * - Seed
     - ``8318d27``
     - One run for each macro
     - and announced once buffered
     - and queued hits leave drains free
     - All four (``8485654``)
   * - 1 (default)
     - 100 / 95 / 92
     - 99 / 93 / 97
     - 99 / 94 / 98
     - 99 / 95 / 97
     - 99 / 99 / 97
   * - 2
     - 97 / 92 / 93
     - 97 / 93 / 97
     - 98 / 94 / 97
     - 99 / 96 / 97
     - 98 / 97 / 96
   * - 3
     - 99 / 93 / 92
     - 96 / 91 / 97
     - 98 / 96 / 97
     - 99 / 95 / 97
     - 97 / 97 / 97
   * - 4
     - 99 / 94 / 92
     -
     -
     -
     - 99 / 98 / 96
   * - 5
     - 99 / 96 / 92
     -
     -
     -
     - 97 / 96 / 97

The column "and queued hits leave drains free" also has drain reads ahead of
log writes, but only while the drain buffer is empty; seeds 4 and 5 were run
at the two ends only.

.. list-table:: The same traffic over 20,000 cycles after the first 10,000
   :header-rows: 1

   * - Seed
     - ``8318d27``
     - ``8485654``
   * - 1
     - 94 / 94 / 92
     - 99 / 98 / 97
   * - 2
     - 95 / 95 / 93
     - 99 / 98 / 97

The sustained workload run (about a third of the reads hitting) gives 100 /
98 / 97 at ``8318d27`` and 100 / 98 / 98 at ``8485654``. Every other run of
the bench gives the same or higher rates (``backpressure`` seed 1: 61 / 57
before, 64 / 59 after; ``sets``, all reads to bank 0: writes 53 and lookups
72 before, 56 and 74 after), and all twelve runs pass.

The layouts of the bank and of every top revision are rebuilt with this RTL;
their results are in the README and ``runs/runs.csv``.
