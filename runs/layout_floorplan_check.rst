Floorplan check on bad layouts
==============================

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings
of its level to the floorplan and scan targets: utilization, macro
keep-outs, pin sides, macro orientation, channels and strips at the top,
routing layers, scan chains and, at the top, the host input registers.
``make check-floorplan-LEVEL`` runs it after placement, and
``make ci-place-bank`` ends with it. Before it was trusted, we ran it on
the placed bank (``build/wab_bank/place/placed.def``, commit 1879bb7) and
on three broken copies of it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Input
     - Exit
     - Result
   * - The placed bank as it is
     - 0
     - 6 passed, 0 failed
   * - ``wr_data[7]`` moved from the south edge to the west edge
     - 1
     - ``FAIL pin sides wr_data[7] is on the left edge, not the bottom``
   * - The NETS section removed
     - 1
     - ``FAIL inputs ... no_nets.def: no NETS section``
   * - A DEF that does not exist
     - 1
     - ``FAIL inputs build/dryrun/bad/missing.def is missing``

Before the runs above, the scan part was tried on a copy with one scan
flop's SE pin taken off its net, which it reported as ``1 scan flops have
SE off the scan_en tree``. A settings file that is missing, or lacks a
setting that the check reads, also ends in ``FAIL inputs`` and exit 1.

Stage checks
------------

The placement stage itself (``flow/checks.tcl``, after the placed DEF and
netlist are written) fails on a constraint that matches nothing, an
unconstrained endpoint, a macro outside the die, off its grid or on another
macro, and a supply pin off its net or a grid that is not connected. A
scratch session read the placed bank with one extra constraint on a pin
that does not exist, moved ``u_data1.u_ram`` 5 nm off its grid onto
``u_data2.u_ram``, moved ``u_index.u_ram`` past the east edge and took one
cell's VDD pin off its net. The checks listed seven faults and stopped:

::

   check: constraint: [WARNING STA-0363] pin 'u_no_such_cell/D' not found.
   check: constraint: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.
   check: macro: u_data1.u_ram at (60001 26160) is off its placement grid
   check: macro: u_index.u_ram lies outside the die
   check: macro: u_index.u_ram at (215000 26160) is off its placement grid
   check: macro: u_data1.u_ram overlaps u_data2.u_ram
   check: supply: _26883_/VDD is not on a POWER net

The unconstrained-endpoint check failed for real on a top netlist of 05:05,
whose ``media_wr_addr[5:0]`` came from the sequencer's tied outputs; the
RTL of 01e1c26 drives them in the top, and that check now passes.

What the check does not cover
-----------------------------

- It reads the placement only: the global route's overflow is judged by
  ``make route-check-LEVEL``, and slack by the placement reports.
- At the top it does not look at the area north of the sequencer or the
  east strip, which are to stay free for spare cells; no cell rule keeps
  the placer out of them yet.
- The keep-out is the rows cut around each macro (1.08 um), with no
  placement blockage on top; cells can't enter it because no row does.
