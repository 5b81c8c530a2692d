Hold buffer recovery (release 1.1)
==================================

Release 1.0 (``6c353b5``) met every target, but 29,754 of its 181,329
instances were hold buffers (instances named ``hold*``): 4,305 in each
bank, 3,843 in the sequencer and 8,691 in the top. This record traces
where they came from, what changed in the flow and the layout constraints,
and the figures before and after. The RTL and the testbench are unchanged.

Figures named "v1.0" are from the release 1.0 layouts, which the working
build still held at the start (the same final DEFs as the release run,
``runs/release.rst``). Figures named "r1.1" are from the layouts that
``make`` builds from the commits of this record on. Hold buffers are
counted by ``scripts/hold_buffers.tcl`` on each stage's database::

   ODB=build/wab_bank/final/final.odb $PNR_SHELL -threads 1 -no_init -exit scripts/hold_buffers.tcl

(``make hold-buffers`` runs it on every level's final layout.) It sorts
each buffer by the endpoint behind it (a scan input, a register's data
input, an output port, a macro or partition pin, other logic) and by the
source in front of it through buffers, and counts the scan flops whose scan
input comes from a flop on another clock branch, a branch being the clock
gate or the clock port that the flop's clock pin reaches through the tree.
It fails on a buffer that drives nothing or a clock net without a source.

.. list-table:: Hold buffers in the final layouts
   :header-rows: 1

   * - Level
     - v1.0
     - r1.1
     - Target (half of v1.0)
   * - ``wab_bank`` (each)
     - 4,305
     - 552
     - 2,152
   * - ``wab_seq``
     - 3,843
     - 38
     - 1,921
   * - ``wab_top``
     - 8,691
     - 2,892
     - 4,345
   * - ``wab_top_eco``
     - 8,069
     - 2,892
     - (no target)

.. list-table:: Hold buffers by the endpoint behind them, v1.0 / r1.1
   :header-rows: 1

   * - Endpoint
     - Bank
     - Sequencer
     - Top
   * - Scan input
     - 3,685 / 19
     - 3,808 / 10
     - 91 / 16
   * - Register data input
     - 97 / 7
     - 6 / 5
     - 4,976 / 2,861
   * - Output port
     - 0 / 0
     - 0 / 0
     - 2,639 / 0
   * - Macro or partition pin
     - 483 / 526
     - 20 / 20
     - 2 / 1
   * - Other logic
     - 40 / 0
     - 9 / 3
     - 983 / 14

.. list-table:: Sign-off figures, v1.0 / r1.1 (slack in ps, functional mode)
   :header-rows: 1

   * - Figure
     - Bank
     - Sequencer
     - Top
     - Change order
   * - Instances, fill and taps left out
     - 30,928 / 27,505
     - 28,268 / 24,429
     - 29,349 / 23,579
     - 28,724 / 23,578
   * - Cell area (um2)
     - 5,370.6 / 5,117.1
     - 5,432.3 / 5,149.2
     - 3,484.3 / 2,880.4
     - 3,447.0 / 2,885.5
   * - Setup at SS
     - 13.7 / 10.7
     - 20.2 / 16.6
     - 17.1 / 7.2
     - 17.1 / 7.4
   * - Setup at FF
     - 83.4 / 83.4
     - 83.4 / 85.0
     - 200.9 / 195.2
     - 200.9 / 194.3
   * - Hold at SS
     - 7.1 / 7.1
     - 13.1 / 4.0
     - 27.3 / 27.8
     - 27.3 / 27.8
   * - Hold at FF
     - 3.9 / 4.9
     - 4.4 / 3.7
     - 7.0 / 7.2
     - 7.0 / 6.1
   * - Power, TT on the workload (mW)
     - 46.162 / 46.053
     - 23.430 / 23.423
     - 236.31 / 233.59
     - 237.02 / 234.35
   * - Wire length (mm)
     - 245.8 / 248.5
     - 205.1 / 218.6
     - 1,301.7 / 1,301.6
     - 1,341.8 / 1,336.9

The r1.1 figures are those of the record run (``make -j2 signoff NUM_THREADS=4
SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--record`` on the working build of
``811acde``, every configuration SIGNOFF PASS and every own check passing;
``runs/signoff.csv`` at ``d80e64d``). The v1.0 setup at SS, hold at the
worst corner, power, cell area and wire length are the release 1.0 record;
the other v1.0 slacks come from ``signoff run --only slack`` on the v1.0
layouts (a checkout of ``6c353b5`` whose build folder held the saved v1.0
layouts). Instances are counted in the final DEFs without fill, tap and
decap cells. Power falls least in the sequencer (0.03%): its hold buffers
sat on scan hops, whose nets switch only as often as the flops before them,
and the longer scan wires of the new order add 6.6% of wire length there.
The top's setup at SS falls from 17.1 to 7.2 ps. Its worst end is now the
path from ``scan_in[10]`` to the sequencer's ``scan_in[0]``, the 594 um
scan wire behind the 40% input budget, which no hold buffer sat on; the
input budget counts from a reference register that each layout picks
anew. Release 1.0's worst end was a path of the same kind
(``scan_in[11]`` to ``u_seq/scan_in[1]``, +17.1 ps); why it lost 10 ps was
not traced.

Own checks of the same run: flat timing +4.9 ps setup at SS and +4.3 ps
hold at FF (release 1.0: +19.2 and +3.9 ps), with the output budgets
counted from the top's sign-off register (``u_write_front.in_data_q[361]``
at SS, ``u_read_return.line_q[13]`` at FF); the change order +5.2 and
+4.3 ps. Flat clock tree: 475.0 to 521.0 ps at SS with 45.9 ps of skew,
35.7 ps of skew at FF (release 1.0: 54.2 and 43.6 ps). The change order
changes 576 of 158,028 instances (0.36%; release 1.0: 1,234 of 181,329).

Scan order by clock branch
--------------------------

``flow/scan_stitch.tcl`` ordered each chain by location alone, in columns
of 10 um. The placer interleaves the registers of different clock gates
(each write queue entry, drain line and media entry has its own gate, and
bit *i* of every entry sits by the same bus bit), so most neighbours in a
chain were on different branches of the clock tree:

.. list-table:: Scan inputs fed from another clock branch
   :header-rows: 1

   * - Level
     - Clock branches
     - v1.0
     - r1.1
   * - ``wab_bank``
     - 13 (12 gates and the port)
     - 5,099 of 8,821
     - 12
   * - ``wab_seq``
     - 15 (14 gates and the port)
     - 7,329 of 9,800
     - 17
   * - ``wab_top``
     - 3 (2 gates and the port)
     - 113 of 1,600
     - 2

The stitch now groups the scan flops by the net on their clock pin (the
gate's output, or the clock port's net, before the tree is built), orders
the groups by the median x of their flops, snakes through each group's own
columns in placement order, starting each group at the end where the one
before it stopped, and cuts the one sequence into chains of equal length.
The chain ends stay the flops nearest the scan ports, so the chain count,
ports and balance are those of the plan (bank 4,411 and 4,410 flops,
sequencer 4,900 and 4,900, top 795 and 795, plus the partition chains'
end stages). ``check_floorplan.py`` and the scan flush pass on the new
chains.

The first stage that shows the change is the routing stage, whose hold
repair first sees the scan hops. Hold buffers after it, with the earlier
hold repair settings:

.. list-table:: Routing stage, scan order alone
   :header-rows: 1

   * - Level
     - v1.0
     - Scan order by branch
   * - ``wab_bank``
     - 2,944 (2,355 at scan inputs)
     - 969 (48 at scan inputs)
   * - ``wab_seq``
     - 2,688 (2,660 at scan inputs)
     - 335 (126 at scan inputs)

No lockup element was added on the hops left between groups: 12 to 17 a
partition remain, and the final layouts hold 19 buffers at the bank's scan
inputs and 10 at the sequencer's, placed by the hold repairs on the ends
that missed.

Skew between gated branches
---------------------------

The 18 ps by which a scan hop's capture clock followed its launch clock at
FF (``runs/clock_arrival.rst``) is not skew between the branches' mean
arrivals. On the r1.1 bank at FF, on the final stage's extraction, with the
functional constraints' derates:

.. list-table:: Clock arrival by branch, ``wab_bank`` at FF (ps)
   :header-rows: 1

   * - Branch
     - Registers
     - Late arrival, mean (range)
     - Early arrival, mean (range)
   * - Clock port (ungated)
     - 2,020
     - 118.5 (113.1 to 121.7)
     - 102.6 (97.5 to 105.3)
   * - 12 gates
     - 512 to 574 each
     - 120.5 to 122.3 (117.6 to 126.2)
     - 102.6 to 104.3 (100.3 to 107.5)

The branches' means lie within 3.8 ps of each other, and every gate's
output switches within 2.5 ps of the others (59.5 to 62.0 ps, late).
The tree below each gate is one buffer level deeper than the ungated
branch (6 against 5), which the tree builder balanced. What a hold check
between two branches sees is the derate: late capture against early launch
differs by about 18 ps over a 120 ps tree (the 5% on each side), and
pessimism removal takes back only the part of the tree that the two flops
share, which for different gates ends above the gates, about half-way down.
Within one branch the shared part reaches the last buffer level. The cause
is therefore the gated structure itself, which the clock tree stage cannot
change without giving up the gates; placing the gates or clustering their
registers differently would not move the derate. No clock tree change was
made: with the scan order by branch, 12 to 17 scan hops a level are left
that see it.

The top's routing-stage hold repair
-----------------------------------

In v1.0 the top's routing stage added 5,216 hold buffers (the 5,534 of
``runs/clock_arrival.rst`` counts the buffers of the later stages too). A
replay of that stage's steps on the v1.0 clock tree database, with the
same settings, gave the same 5,216 buffers, and showed the cause: the
slack of the ends before the repair was

.. list-table:: Hold slack before the routing stage's repair (v1.0, FF, global-route estimates)
   :header-rows: 1

   * - Slack
     - Ends
   * - -5 to 0 ps
     - 1
   * - 0 to 5 ps
     - 58
   * - 5 to 10 ps
     - 465
   * - 10 to 15 ps
     - 824
   * - 15 to 20 ps
     - 930

and only 14 ends missed the 3 ps margin, the worst by 0.03 ps. The repair
went on for 62 passes after the margin was met, since by default it also
keeps slack in hand at ends that meet the margin narrowly. It took media
write outputs from +27.6 ps to +77.0 ps and ``rsp_data_q[86]`` from 0.0 to
+77.8 ps, with four to seven buffers each. The same replay with that
padding turned off added 50 buffers and left no end under the margin.

Every hold repair of the flow now pads only the ends that miss its margin
(``repair_hold`` in ``flow/corners.tcl``, whose setting of the router lies
in ``tools/backend_hooks.tcl``; the top's routed repair in
``tools/top_repair_hooks.tcl``). The later stages repair hold again on
extracted wires and on sign-off's extraction, so nothing needs to be kept
in hand early. Hold buffers added by each stage of the top:

.. list-table:: Hold buffers of the top after each stage
   :header-rows: 1

   * - Stage
     - v1.0
     - r1.1
   * - Clock tree
     - 3,389
     - 2,755
   * - Routing
     - 8,676
     - 2,888
   * - Closing repair and final
     - 8,691
     - 2,892

In the partitions, with the new scan order, the same change took the
routing stage from 969 to 529 buffers (bank) and from 335 to 29
(sequencer).

The 2,678 buffers left in the top sit behind the host input ports, in front
of the input registers. Their budget has a minimum input delay of 0 from the
reference register, and the timer gives a port's reference clock no
pessimism removal against the capturing register's clock, so the whole
derate of both clock paths counts (at FF the input registers' late arrival
is 301 ps against an early 256 ps at the reference, though their mean
arrivals lie 6 ps apart). Clocking the input registers earlier than the
rest would trade these buffers against the hold of their paths into the
banks; that was not tried.

Output pads and the flat check's reference
------------------------------------------

The flat check (``scripts/flat_design.tcl``) read the top's constraints on
the flat design, where the port budgets' reference register is picked over
every register, the partitions' included. That register sits in a bank,
and its clock path shares little of the tree with the top's output paths,
so single outputs lost up to 53 ps (setup) and 36 ps (hold) of pessimism
removal against the top alone (``runs/clock_arrival.rst``). The layout
constraints padded every output by 30 ps of setup and 15 ps of hold to pass
that check.

The flat check now reads the register that the top's sign-off named in its
effective constraints at the same mode and corner
(``SIGNOFF_DIR/wab_top/timing/MODE/CORNER/effective.sdc``), and reads the
constraints again with it (``port_reference_pin`` in
``constraints/top_ports.sdc``, which sign-off's own reading never sets). It
fails when the file is missing, when a port delay in it has no reference
register, or when it names more than one. Run on the release 1.0 layouts at
FF it picked ``u_read_return.rsp_data_q[195]``, the register of the top's
sign-off, and passed with +3.9 ps of hold; with no sign-off timing beside it,
it stopped with "no constraints of the top's sign-off".

The pads in ``constraints/wab_top_flow.sdc`` are now the measured
difference between the mean clock arrival of the top's own registers and
that of the whole design: 12.0 ps of setup at SS and 0.45 ps of hold at FF
(``runs/clock_arrival.rst``). The top's hold buffers before output ports
fell from 2,639 to none; most of them had come from the routing stage's
padding above.

The routed repair's setup margin
--------------------------------

The top's routed repair kept 35 ps of setup margin because its extraction
read the long paths up to 37.6 ps better than sign-off's
(``runs/extraction_correlation.rst``). ``scripts/extraction_gap.tcl`` now
measures that difference end by end on the repaired layout: it times the
layout on the router's extraction and on sign-off's extraction of the same
layout (the closing stage's input), with the layout constraints at SS.
On the r1.1 layout (repaired with the 35 ps margin):

.. list-table:: Setup slack on the two extractions, largest differences (ps)
   :header-rows: 1

   * - End
     - Router's extraction
     - Sign-off's
     - Difference
   * - ``u_reset.u_reset_sync.rst_meta_q/D`` (from ``rst_n``)
     - 61.4
     - 27.4
     - 34.0
   * - ``u_seq/drain_data[297]``
     - over 80
     - 56.3
     - at least 23.7
   * - ``u_bank3/scan_in[1]``
     - 49.7
     - 27.0
     - 22.7
   * - ``u_seq/ep_open``
     - 72.6
     - 51.5
     - 21.1
   * - ``u_bank3/wr_valid``
     - 39.3
     - 18.4
     - 20.9

Worst setup was 18.2 ps on the router's extraction and 3.7 ps on sign-off's
(``u_seq/scan_in[0]``, the 594 um scan wire). Only 51 ends lie within 80 ps
at sign-off. The difference is still the coupling that sign-off places
behind each long wire's resistance, and no setting of the router's
extraction moves it, so the margin stays at the largest measured
difference, now 34 ps (``tools/top_repair_hooks.tcl``). On the layout
repaired with 34 ps, which release 1.1 builds, the same script reads 33.5 ps
at the same end, 23.7 ps and less elsewhere, and worst setup of 24.0 ps on
the router's extraction against 9.8 ps on sign-off's (81 ends within 80 ps). It costs almost
nothing on this layout: the repair changed 7 cells (0.6 um2 of the top's
2,879 um2 of cells) with either margin, because the ends under it are port
and partition-pin paths that it cannot shorten further, and it stops where
its steps cost more area than they gain. The closing repair on sign-off's
parasitics then read +9.8 ps of setup with the layout constraints.
Letting the closing repair reroute long nets as the routed repair does was
not tried.

Tool names
----------

``flow/*.mk`` called the layout shell through a variable named after the
tool, and two run records named that variable. The make files and records
now use ``PNR_SHELL``, which ``tools/tools.mk`` sets from the tool's name.
