Drain throughput
================

The sustained workload run must keep writes, drains and lookups each at 95%
of cycles or more. Before this change it reached write 91, drain 85 and
lookup 97 on seed 1, and failed.

Cause
-----

The drain loop set the limit. A slot of a bank's drain buffer turns around
in about six cycles: the fill, the ``drain_ready`` register, the
sequencer's input and grant registers, the bank's grant input register and
the drive onto the bus. With two lines a bank could therefore drain about a
third of a line per cycle, and the reorder buffer (12 lines, held for 9 to
10 cycles from selection to the media register) stayed nearly full.
Because draining lagged, records piled up in the banks, full index sets
held back the index updates, and the write rate fell as well.

Fix
---

Each bank now has four drain buffer lines (``DRAIN_LINES = 4``), which
covers the six-cycle loop when the banks share the drain bus evenly. The
buffer pointers, the bank's line counts and the sequencer's per-bank line
counts take their width from ``DRAIN_LINES``. The read-ahead limit is now
``DRAIN_AHEAD = ROB_LINES + DRAIN_LINES`` drained, unreleased slots per
bank. That is 16, as before, and the bank's table of index sets for
drained slots is sized from it. We stopped after this step, because it
clears the goals with margin. The other options (a 16-line reorder buffer,
or a register fewer in the drain loop) were not needed and were not tried.

Two smaller fixes went in alongside. The release port is now called
``release_valid`` on both levels, replacing the escaped ``\release``. The
spine's lookup check fired on legal traffic, because a miss (latency 2)
can land in the same cycle as an earlier lookup's hit (latency 4) from
another bank. It now allows at most one hit and at most one miss per
cycle. A scratch bench drove the spine with a hit and a miss together,
which passed, and then with two hits and with two misses, which each
failed the check.

Results
-------

The rates come from the testbench's workload run (2,400-cycle window),
built with Verilator. The baseline was measured at
the port rename, with the spine check already split in a scratch copy,
because the single check stopped the workload run in its first cycles.

.. list-table:: Workload rates (percent of cycles)
   :header-rows: 1

   * - Run
     - Write
     - Drain
     - Lookup
     - Lookup latency max
   * - seed 1, before
     - 91
     - 85
     - 97
     - 7
   * - seed 2, before
     - 97
     - 87
     - 97
     - 7
   * - seed 1, after
     - 100
     - 98
     - 97
     - 7
   * - seed 2, after
     - 100
     - 98
     - 97
     - 7

Seeds 3, 4 and 5 gave 99/98/97, 100/97/97 and 100/98/96 after the change.
The seed 1 window went from 2,189 writes and 2,047 drained lines to 2,400
and 2,366::

   workload window 2400 cycles: 2189 writes, 2047 drained, 2334 reads (1307 hits, 1316 misses so far)
   workload window 2400 cycles: 2400 writes, 2366 drained, 2335 reads (1288 hits, 1341 misses so far)

Every other run passes before and after: backpressure (seeds 1 and 2),
reset (seed 3), errors, epochs, capacity and sets. Seeds 1 and 2 of the
workload were also run in the simulator that ``make bench`` uses, with
the same rates.

Synthesis of the two levels, from ``make synth-bank synth-seq`` at 909 ps,
gave these figures. The estimate includes wires, the clock tree and port
buffers. The ideal-clock slack leaves those out.

.. list-table:: Synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Layout estimate (ps)
     - Ideal-clock worst slack (ps)
   * - ``wab_bank`` before
     - 19,610
     - 7,679
     - -5
     - -17.7
   * - ``wab_bank`` after
     - 22,032
     - 8,821
     - -8
     - -7.2
   * - ``wab_seq`` before
     - 20,128
     - 9,540
     - +1
     - -22.2
   * - ``wab_seq`` after
     - 20,228
     - 9,544
     - +2
     - -42.7

Most of the bank's 2,422 added cells are the two extra lines of 569 bits
and the wider output multiplexer. The drain paths are not among the bank's
worst paths. The sequencer's ideal-clock worst path is the epoch table's
count update, which this change does not touch. The estimate for that
level is unchanged.

Open items
----------

- The bank is now 32 cells over its 22,000-cell estimate, and the four
  banks add about 9,700 cells to the chip.
- No layout, equivalence check or sign-off was run on the changed levels.
- The bench builds used the working tree, which held uncommitted top-level
  edits by others. A second build from the committed files alone gave the
  same rates and passes.
