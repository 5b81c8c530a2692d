Rates with every read on a line just written
============================================

The workload goals (writes, drains and lookups each in at least 95% of
cycles) hold for any mix of read hits and misses. The ``read_hold`` run now
ends with a further window of the workload's traffic (a write and a read
offered in every cycle, ``media_wr_ready`` high) in which every read names one
of the four redo lines written last, so that each read reaches its line's bank
with that line's write or a few cycles after it. It prints the three rates of
its last 2,400 cycles as ``newest_*``. At ``435246e`` (release 1.2's RTL with
the mend of ``runs/read_hits.rst``) it gave writes 98%, drains 98% and
lookups 89% at the default seed, and failed the lookup goal.

All figures below are from the simulator on the RTL, one run per seed
(``+test=read_hold +seed=N``). The 20,000-cycle figures come from a scratch
copy of the bench whose last window starts after 10,000 cycles of this
traffic and lasts 20,000; it is not part of the project. The per-bank counts
come from a scratch copy of the bench with counters on the banks' internal
signals over the whole newest-lines traffic (300 cycles and the window); it is
not part of the project either.

Cause
-----

A read of a line just written goes to the bank whose write queue or
index-work queue still holds that line's record. Two things made such reads
cost the bank's waiting work cycles:

- **Index reads that were not needed.** Every lookup read its set from the
  index macro in its capture cycle, although a match in the write queue or
  the index-work queue wins over the index. Each such read made waiting
  index work (a set read and a set write for every redo record) yield.
- **Two-cycle claims of queued-line hits.** A hit on a record still in the
  write queue claimed the data macros' port in lookup stages 3 and 4, and
  held the log write off in both, although it only uses the write queue's
  read port, and only in stage 4.

Four yields in a row on either macro start a read hold, and each hold drops
``host_rd_ready`` for all four banks.

.. list-table:: Counts per bank over 2,768 to 2,783 cycles of the newest-lines traffic, seed 1
   :header-rows: 1

   * - Count
     - ``435246e``
     - ``351ddaf``
   * - read holds started (from the data macros / the index)
     - 33 to 41 (11 to 22 / 19 to 25)
     - 1 to 7 (1 to 7 / 0)
   * - cycles of read hold
     - 61 to 82
     - 2 to 9
   * - cycles in which index work yielded to a lookup
     - 474 to 597
     - 25 to 36
   * - cycles in which a log write yielded to a lookup
     - 285 to 396
     - 229 to 286
   * - cycles with ``host_rd_ready`` high
     - 2,490 of 2,768
     - 2,763 of 2,783

Fix
---

In the bank (``rtl/wab_bank.sv``, ``rtl/wab_bank_lookup.sv``):

- a lookup that matches a queued record reads no set, and leaves the index
  macro to index work in that cycle (``lk_index``);
- a hit on a queued line claims the port in stage 4 only, and not against a
  log write of its own entry, which reads the same line from the same port.
  An entry logged in stage 3 or 4 still holds its line at the edge that takes
  it, since a popped entry is loaded again at that edge at the earliest.

Each change alone gave lookups of 91% (index reads only) and 93% (claims
only) at the default seed. No size, port or other level changed.

Figures
-------

.. list-table:: Write, drain and lookup rates (percent of cycles), ``read_hold``'s windows of 2,400 cycles
   :header-rows: 1

   * - Seed
     - hits, ``435246e``
     - newest, ``435246e``
     - hits, ``351ddaf``
     - newest, ``351ddaf``
   * - 1 (default)
     - 99 / 99 / 97
     - 98 / 98 / 89
     - 99 / 99 / 98
     - 99 / 98 / 99
   * - 2
     - 98 / 97 / 96
     - 98 / 98 / 90
     - 99 / 98 / 98
     - 99 / 98 / 99
   * - 3
     - 97 / 97 / 97
     - 94 / 95 / 89
     - 98 / 97 / 99
     - 99 / 98 / 99
   * - 4
     - 99 / 98 / 96
     - 95 / 97 / 89
     - 99 / 97 / 99
     - 99 / 99 / 99
   * - 5
     - 97 / 96 / 97
     - 95 / 95 / 89
     - 99 / 98 / 98
     - 99 / 99 / 99
   * - 6
     - 98 / 97 / 97
     - 98 / 98 / 90
     - 99 / 98 / 98
     - 99 / 98 / 99
   * - 7
     - 98 / 97 / 96
     - 94 / 94 / 87
     - 99 / 98 / 98
     - 99 / 98 / 99
   * - 8
     - 98 / 98 / 97
     - 96 / 95 / 88
     - 98 / 98 / 98
     - 99 / 99 / 99

.. list-table:: Newest-lines traffic over 20,000 cycles after the first 10,000
   :header-rows: 1

   * - Seed
     - ``435246e``
     - ``351ddaf``
   * - 1
     - 97 / 97 / 90
     - 99 / 99 / 98
   * - 2
     - 97 / 97 / 89
     - 99 / 99 / 99
   * - 3
     - 96 / 96 / 89
     - 99 / 99 / 99
   * - 4
     - 97 / 97 / 89
     - 99 / 99 / 99
   * - 5
     - 96 / 96 / 89
     - 99 / 99 / 99
   * - 6
     - 97 / 97 / 90
     - 98 / 98 / 98
   * - 7
     - 97 / 97 / 89
     - 99 / 99 / 99
   * - 8
     - 96 / 96 / 89
     - 99 / 99 / 99

The sustained workload run (about a third of the reads hitting) gives 100 /
98 / 99 at the default seed and 99 to 100 / 98 to 99 / 98 to 99 over seeds 1
to 8. All bench runs, coverage and mutants pass in ``signoff run
signoff/wab_top.toml --only lock,design,bench,coverage,mutants``; its two
mutant survivors are those listed in ``doc/verification.rst`` before the
change. The bank pipeline model gives the index port to a lookup only when no
queued record matches; ``make model`` passes and its variants still find their
counterexamples.

The layouts of the bank and of every top revision are rebuilt with this RTL;
their results are in the README and ``runs/runs.csv``.
