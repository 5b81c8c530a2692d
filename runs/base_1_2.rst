Base of release 1.2: sign-off with spare cells
==============================================

Release 1.2 starts from a base that carries general spare cells in every
level (``runs/spare_cells.rst``), with the RTL and the bench of release 1.1.
This record is the sign-off of that base, which the error mask revisions
start from. It ran as one ``make -j2 signoff NUM_THREADS=4
SIGNOFF_OPTIONS=--record`` on the working build, in two parts: the
partitions at commit ``63f5284`` (``SIGNOFF_CORES=6``), then the top and the
change order at ``b20286f`` (``SIGNOFF_CORES=7``) with every own check of
the four configurations. Between the two commits only the top's sign-off
configurations (the scan inputs' static crossing, below), the error mask
stage and the make files changed, none of which the partitions read. Both
parts left the error mask revisions out (``SIGNOFF_GROUPS`` and
``OWN_CHECKS`` named the base's four configurations and checks,
``MASK_TARGETS`` was empty). The rebuild found every stage up to date: the
layouts are those of the spare cells record's second rebuild, rebuilt once
more with the same final figures.

.. list-table:: Sign-off (``runs/signoff/base_1_2/``)
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - IR drop
     - Power (TT)
     - Cell area
     - Hold buffers
   * - ``wab_bank``
     - +18.3 ps
     - +3.1 ps
     - 0.57%
     - 46.19 mW
     - 5,145.7 um2
     - 669
   * - ``wab_seq``
     - +2.4 ps
     - +3.0 ps
     - 0.98%
     - 23.61 mW
     - 5,208.2 um2
     - 94
   * - ``wab_top``
     - +17.9 ps
     - +6.7 ps
     - 1.37%
     - 234.93 mW
     - 2,944.8 um2
     - 2,844
   * - ``wab_top_eco``
     - +17.9 ps
     - +6.7 ps
     - 1.37%
     - 235.69 mW
     - 2,950.8 um2
     - 2,844

All four say SIGNOFF PASS, and every own check passed: SLVT share, four-state
reset on the RTL and on both tops' netlists, scan flush of all twelve chains
on both tops, flat timing (+16.2 ps setup at SS, +4.1 ps hold at FF, the
same on the change order), the flat clock tree (insertion up to 514.5 ps at
SS, skew 45.8 ps at SS and 35.3 ps at FF), clock slew, the change order's
pins and its changed instances (588 of 159,569, 0.37%). Mutants: bank 29 of
30 and 20 of 20 in control logic, sequencer 28 of 30 and 16 of 20, top 29 of
30 and 20 of 20, as in release 1.1.

The first top run failed ``crossings``: with setup from ``scan_in`` cut in
the functional constraints (``runs/scan_input_path.rst``), the search took
the ten partition scan inputs as asynchronous::

   fail unlisted/func: 10 crossings with no [[crossing]] entry: scan_in[11] (asynchronous) to u_seq.scan_in[1] (clk)

They are now a static crossing in the functional mode, with that reason
(``d2d77a4``). A crossings run with the entry passed before the top's
record run started again. The top's worst functional setup at SS is now
+17.9 ps, against +7.2 ps in release 1.1, whose worst end was such a scan
input.

Against release 1.1's targets
-----------------------------

Every target is met but one. Power on the workload must stay below release
1.0's at every level. The top (234.93 mW against 236.31 mW) and the change
order (235.69 against 237.02) stay below, but the bank reads 46.19 mW against
46.16 mW and the sequencer 23.61 against 23.43. In sign-off's instance
power, the sequencer's 208 spares take 0.128 mW, almost all of it the clock
power of its 92 spare flops, and the bank's 117 more hold buffers, 104 of
them at its SRAM inputs (630, against 526 in release 1.1), take about
0.06 mW. A
sequencer with fewer spares moved the top's register tree above its
insertion limit (``runs/spare_cells.rst``), so this base keeps them. The
miss stays open.

Not run here: the error mask revisions' whole sign-off, ``make views`` and
``make eco-port-slack`` on this base, and a release run.

The top rebuilt with anchored spares
------------------------------------

The error mask ECO did not close on this base (doc/plan.rst, "Error mask
ECO"), so the top's spares changed: four clusters at the config registers,
10 um clear of the partitions, and routing room over every spare gate's
output (``runs/spare_cells.rst``, rebuild 8; ``d7e41bb``). The partitions'
final DEFs are byte for byte those of the record above, so their record
stands. The four top configurations were signed off again on the working
build of ``d7e41bb`` with ``--record``, one or two runs at a time
(``make signoff-NAME SIGNOFF_OPTIONS=--record``, ``SIGNOFF_CORES`` 6 or 7),
and their own checks ran on those runs' extractions:

.. list-table:: Sign-off of the rebuilt top (``runs/signoff/base_1_2/``)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold
     - Power (TT)
     - Cell area
   * - ``wab_top``
     - SIGNOFF PASS
     - +38.4 ps
     - +5.1 ps
     - 234.21 mW
     - 3,003.7 um2
   * - ``wab_top_eco``
     - SIGNOFF PASS (a run of its own, below)
     - +38.4 ps
     - +5.2 ps
     - 235.03 mW
     - 3,016.6 um2
   * - ``wab_top_error_mask``
     - SIGNOFF PASS (the record run failed only on its two pending rows,
       under which nothing failed any more; a second run after they went
       passed every check, the record included)
     - +38.4 ps
     - +5.1 ps
     - 234.22 mW
     - 3,003.7 um2
   * - ``wab_top_eco_error_mask``
     - SIGNOFF PASS
     - +38.4 ps
     - +5.2 ps
     - 235.04 mW
     - 3,016.6 um2

The first run of ``wab_top_eco_error_mask``, side by side with
``wab_top_error_mask`` and started with it, was killed for memory near its
end (two top runs at their last checks at once); the run above started
23 minutes after ``wab_top``'s. The top has 2,813 hold buffers (2,783 behind
the host inputs), and 38 of 160,059 instances change in each error mask
revision (34 spares and 4 existing cells rewired). Own checks on the base
top and both error mask revisions: SLVT 0.0%, four-state reset with no
unknown output, scan flush of all twelve chains, the flat clock tree
(insertion up to 505.1 ps at SS, skew 66.2 ps at SS and 50.7 ps at FF) and
flat timing (+36.4 ps setup at SS, +4.1 ps hold at FF; the change order with
the mask +22.4 ps and +4.1 ps) pass on each. The change order with the mask
keeps its pins (593 media write pins in the north half of the east edge),
and against the base top it changes 626 of 160,059 instances (0.39%:
``scripts/eco_check.py changes`` with the base's DEF and netlist, run by
hand; the own check ``eco-changes-wab_top_eco_error_mask`` compares it with
the change order, 38 instances).

The first run of ``wab_top_eco`` was killed for memory 331 s in, after
``frozen`` passed, while the views' extractions, own checks and the run of
``wab_top_eco_error_mask`` ran beside it. A run of its own on the working
build of ``45b6cab`` (the flow as at ``d7e41bb``, ``SIGNOFF_CORES=8``) passed
every check. Its own checks pass as well: SLVT 0.0%, four-state reset, scan
flush of all twelve chains, flat timing +22.4 ps at SS and +4.1 ps at FF,
the flat clock tree (505.1 ps, skew 66.2 ps at SS), its pins (593 media
write pins in the north half of the east edge) and 588 of 160,059
instances changed against the base (0.37%).

The second run of ``wab_top_error_mask`` (without ``--record``, on the
working build of ``031575f``, alone on the machine) said SIGNOFF PASS, and
its record check found all 48 figures within 2% of the first run's.

Not run on the rebuilt top: a release run and ``make eco-port-slack``.
