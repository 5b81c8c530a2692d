Sign-off after the bank's index unit clock gates
================================================

The bank's RTL changed at ``351f12a`` (``runs/bank_power.rst``), so every
level and all four top revisions were built again and signed off:

- a clean clone of ``351f12a`` in an empty folder beside the
  specification's lock, with an empty build folder and an empty home, ran
  ``make -j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--record``
  (the tops one at a time, the default) from 17:48 to 21:43 on 2026-12-27.
  It rebuilt synthesis of the three levels, both partitions, the base top
  with its closing repair on sign-off's extraction, the change order
  revision and its equivalence proof, the patched RTL's reference synthesis
  and both error mask revisions, ran the sign-off command on the six
  configurations and then every own check. Four configurations passed; both
  error mask revisions failed ``electrical``, so the run ended with exit 2;
- ``make hold-buffers``, ``make eco-port-slack``, ``make picture-routed``
  and ``make views`` ran on that run's build folder, which they read without
  building anything again;
- ``bcc7dbc`` mends the mask ECO. Its layout folders were copied into the
  working build folder, ``make error-mask-layouts NUM_THREADS=4`` built both
  mask revisions again there (29 minutes), and ``make
  signoff-wab_top_eco_error_mask`` and ``make signoff-wab_top_error_mask``
  ran with ``SIGNOFF_OPTIONS=--record`` at ``bcc7dbc`` (the change order with the mask from 22:44 to 23:36, beside the base with the mask from 22:25 to 23:16, 5 cores each; a first start of the base with the mask, beside the clean run's last checks, was killed for memory; a first run of the change order with the mask failed ``levels`` and counted the top's power without the partitions, since that build folder held no sign-off run of the partitions, so the partitions' run folders were copied from the clean run's and a second start of the base with the mask was stopped), followed
  by the mask revisions' own checks on that build.

``runs/signoff.csv`` is the record that the clean run's ``--record`` wrote,
with the rows of the two mask revisions written again by their record runs.
``bash .ci/run`` with an empty home passed 8 of 8 in a clean clone of
``351f12a`` (28 minutes, beside the rebuild). No clean ``make signoff`` of
``bcc7dbc`` has run, so the design is not signed off.

.. list-table:: Steps of the run
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Rebuild of every level and the four top revisions to GDS
     - 18:24
     - PASS
   * - ``wab_bank``, ``wab_seq`` side by side
     - 18:33
     - SIGNOFF PASS, 28 checks each
   * - ``wab_top``
     - 19:14
     - SIGNOFF PASS, 29 checks
   * - ``wab_top_eco``
     - 19:59
     - SIGNOFF PASS, 30 checks
   * - ``wab_top_error_mask``
     - 20:39
     - SIGNOFF FAIL: ``electrical`` (2 pins over the slew limit), 29 checks passed
   * - ``wab_top_eco_error_mask``
     - 21:35
     - SIGNOFF FAIL: ``electrical`` (the same 2 pins), 29 checks passed
   * - 32 own checks of both partitions and the four top revisions
     - 21:43
     - PASS (those of the mask revisions on the failed patch)

The failed excerpts of the clean run are in
``runs/signoff/clean_351f12a/``.

.. list-table:: Sign-off (``runs/signoff/``): the clean run, and the mask revisions' record runs at ``bcc7dbc``
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - IR drop (VDD, VSS)
     - Power (TT)
     - Hold buffers
   * - ``wab_bank``
     - +6.8 ps (+11.1)
     - +4.4 ps (+3.0)
     - 0.44%, 0.45%
     - 44.67 mW (46.40)
     - 708 (703)
   * - ``wab_seq``
     - +2.4 ps (+2.4)
     - +3.0 ps (+3.0)
     - 0.99%, 0.91%
     - 23.64 mW (23.64)
     - 94 (94)
   * - ``wab_top``
     - +66.8 ps (+79.9)
     - +5.0 ps (+6.1)
     - 1.22%, 1.28%
     - 224.99 mW (231.81)
     - 2,749 (2,376)
   * - ``wab_top_eco``
     - +66.8 ps (+72.0)
     - +5.0 ps (+6.1)
     - 1.22%, 1.28%
     - 225.76 mW (232.59)
     - 2,749 (2,376)
   * - ``wab_top_error_mask``
     - +66.7 ps (+69.9)
     - +5.0 ps (+6.1)
     - 1.22%, 1.28%
     - 225.00 mW (231.83)
     - 2,749 (2,376)
   * - ``wab_top_eco_error_mask``
     - +66.6 ps (+69.9)
     - +5.0 ps (+6.1)
     - 1.22%, 1.28%
     - 225.77 mW (232.61)
     - 2,749 (2,376)

Figures in brackets are those of the last record
(``runs/newest_reads_signoff.rst``). The top revisions' power is that of the
whole block with its partitions.

Own checks of the clean run: flat timing of the three levels +36.4 ps of
setup at SS and +4.1 ps of hold at FF in the base, +29.6 and +4.1 ps in the
change order; flat clock tree at SS 455.2 to 509.9 ps (skew 54.7 ps) in the
base and 454.8 to 509.9 ps (55.1 ps) in the change order, at FF 281.6 to
334.9 ps (53.3 ps) and 281.4 to 334.9 ps (53.5 ps); the change order changes
588 of 155,826 instances (0.38%); every scan chain flushes. On the rebuilt
mask revisions: all 14 of their own checks pass (SLVT share, four-state reset,
scan flush, flat timing, clock tree, changed instances, the change order's
pins and the mask mutants): flat timing +36.4 ps (base with the mask) and
+29.5 ps (change order with the mask) of setup at SS and +4.1 ps of hold at
FF, the flat trees as their tops', and 36 instances changed in each against
its top without the mask (0.02%: the 32 spares and 4 existing cells).

The bank
--------

The bank's power fell from 46.40 to 44.67 mW, under release 1.0's 46.16 mW:
its index unit's flops from 2.35 to 1.01 mW and its clock buffers from 2.05
to 1.69 mW, with 576 clock buffers against 336, since each new gate has a
tree of its own (``runs/bank_power.rst``). Its IR drop fell from 0.62% and
0.64% to 0.44% and 0.45%. Synthesis gives 21,415 cells (21,984) and 25 clock
gates (12); the layout has 27,060 cells and 53.96% utilization. Its worst
setup at SS is +6.8 ps on the path from ``scan_in[0]`` to its chain's first
flop, and its hold +4.4 ps. The final DEF is byte for byte that of the
working build on which ``runs/bank_power.rst`` measured the new layout.
Sign-off's bank draw keeps one mutant, the same as before, now numbered 25.

The sequencer
-------------

The sequencer's inputs did not change, and its final DEF is byte for byte
that of the last records and of release 1.2 (SHA-1 ``23d1f830af2d``, first
twelve digits). Its power stays at 23.64 mW, over release 1.0's 23.43 mW.

The tops
--------

The top's worst setup at SS is +66.8 ps, from bank 1's lookup data output to
the read return register ``rsp_data_q[412]``; the write front's epoch path,
the worst before, follows at +75.1 ps. Its hold is +5.0 ps; its power fell by 6.8 mW, the four banks' 6.9 mW less what the top
added. The top's clock tree stage padded 649 host input ends with 2,745 hold
buffers (669 ends and 2,362 buffers in the last record), and the top holds
2,749 in every revision, under the target of 4,345; why the same inputs need
more buffers each on the new layout was not traced. ``make eco-port-slack``
on sign-off's extraction: host inputs at the change order's 52% budget
+135.2 ps (base) and +135.4 ps (change order) at SS (+126.4 ps before), media
write outputs +79.6 and +35.4 ps at SS and +83.0 and +109.5 ps of hold at
FF, ``media_wr_ready`` +103.8 and +82.8 ps. The change order and both mask
revisions passed ``frozen`` with 0 changes in every class. The mask ECO
rewired 32 spares and routed 54 nets again on each (34 and 57 in the last
record), since the base top's layout is a new one.

The error mask revisions
------------------------

In the clean run the sign-off command failed both mask revisions on
``electrical``: ``spare_c1_aoi21_0/A1`` and ``A2`` saw a slew of 354.3 ps at
SS against the limit of 320 ps (``runs/signoff/clean_351f12a/``). The patch
had used that spare as a NOR2 that sets error bit 1 where the mask is off,
and fed it the other polarity of the bit's masked term, which it took from
the input of the inverter that drives the term (``_07490_``). On the new
base top that net's driver is an ``AND5x2`` at x = 317.4 um, 112 um from the
config registers' spare cluster, and the new wire to the spare gate reached
its pins with that slew. The mask stage's own timing report, which reads
sign-off's extraction, had checked setup and hold only.

``bcc7dbc`` has the patch take an inverter's input only where its driver is
stronger than 2 or stands within 25 um of the cluster, the rule that the
patch's other taps keep; else it gates the term itself, with a NAND2 on the
mask flop and an inverter. The mask timing stage now counts the pins over
their slew and capacitance limits on sign-off's extraction and fails on
any. Run on the failed layout of ``351f12a`` it stops with the two pins
(354.29 ps against 320); on the new patch it counts none. The new patch
rewires 32 spares and routes 53 nets again (1,398.4 um of wire, on M2 to M7)
on each revision; its error bits and mask flops keep +66.1 ps (base) and
+35.4 ps (change order) of setup at SS and +5.0 ps of hold at FF on
sign-off's extraction, and the project's equivalence job proves both
revisions equal to the patched RTL from the reset.
