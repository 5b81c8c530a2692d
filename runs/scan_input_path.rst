Scan input paths into the partitions
====================================

The top's ports ``scan_in[2]`` to ``scan_in[11]`` start the partitions'
chains. Each one runs from the southwest corner across the top to a
partition's ``scan_in`` pin, and inside the partition through an input
buffer and one or two hold buffers to the SI pin of the chain's first flop.
For the sequencer, that flop is ``u_media.drain_record_q[543]`` (chain 0) or
``[528]`` (chain 1) in both releases. The functional constraints give these
ports the same 40% input budget as the host inputs. In release 1.1
(``7b8f968``), the top's worst setup end at SS in functional mode is
``scan_in[10]`` to ``u_seq/scan_in[0]`` at +7.2 ps. Release 1.0
(``6c353b5``) had +17.1 ps on ``scan_in[11]`` to ``u_seq/scan_in[1]``. We
traced the 9.9 ps and checked whether these paths belong in the functional
mode at all. The trace itself changed no constraint, script or layout. Its
answer, a setup-only false path from the scan inputs in the functional
mode, was added afterwards.

The path at both releases
-------------------------

The figures come from sign-off's ``timing/func/SS/setup.rpt`` and its table
of ends, ``sta.tsv``, of each release. Times are in ps. The partition's
setup arc is negative (its view holds the clock latency inside the
partition), so it adds to the required time.

.. list-table:: Setup at SS, functional mode
   :header-rows: 1

   * - Stage
     - 1.0, ``[11]`` to ``u_seq/scan_in[1]``
     - 1.0, ``[10]`` to ``u_seq/scan_in[0]``
     - 1.1, ``[10]`` to ``u_seq/scan_in[0]``
     - 1.1, ``[11]`` to ``u_seq/scan_in[1]``
   * - Budget's reference register
     - ``u_read_return.rsp_data_q[329]``
     - same
     - ``u_write_front.in_data_q[361]``
     - same
   * - Its late clock arrival
     - 492.6
     - 492.6
     - 500.7
     - 500.7
   * - Input delay (40%)
     - 363.6
     - 363.6
     - 363.6
     - 363.6
   * - Driving cell and port
     - 12.6
     - 7.8
     - 11.6
     - 12.7
   * - First buffer
     - 25.5 (BUFx12f)
     - 26.0 (BUFx6f)
     - 25.5 (BUFx12f)
     - 23.9 (BUFx12f)
   * - Inverter repeaters
     - 309.6 (14)
     - 303.8 (14)
     - 311.0 (12)
     - 300.8 (12)
   * - Last wire into the pin
     - 2.4
     - 3.4
     - 2.3
     - 5.5
   * - Port to partition pin
     - 350.2
     - 341.0
     - 350.4
     - 342.9
   * - Data arrival
     - 1206.4 (fall)
     - 1197.2 (fall)
     - 1214.7 (fall)
     - 1207.2 (rise)
   * - Period plus early arrival at ``u_seq/clk``
     - 909 + 270.8
     - 909 + 270.8
     - 909 + 271.6
     - 909 + 271.6
   * - Uncertainty, pessimism removal
     - -27.0, 0.0
     - -27.0, 0.0
     - -27.0, 0.0
     - -27.0, 0.0
   * - Partition view's setup arc
     - +70.7
     - +67.5
     - +68.3
     - +63.8
   * - Slack
     - **+17.1**
     - +23.0
     - **+7.2**
     - +10.2

The lines of release 1.1's report that carry the change::

   0.0008    0.5007 ^ u_write_front.in_data_q[361]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.3636    0.8643 v input external delay
   0.0023    1.2147 v u_seq/scan_in[0] (wab_seq)
   0.0115    1.1806 ^ u_seq/clk (wab_seq)
   0.0683    1.2219   library setup time
             0.0072   slack (MET)

and of release 1.0's::

   0.0019    0.4926 ^ u_read_return.rsp_data_q[329]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.3636    0.8562 v input external delay
   0.0024    1.2064 v u_seq/scan_in[1] (wab_seq)
   0.0089    1.1798 ^ u_seq/clk (wab_seq)
   0.0707    1.2234   library setup time
             0.0171   slack (MET)

Cause of the 9.9 ps
-------------------

Worst end against worst end, the launch moved 8.1 ps later, the wire got
0.2 ps slower, the capture clock came 0.8 ps later (a gain), and the
setup arc at the other pin and edge gave 2.4 ps less. That adds up to 9.9 ps.
Only the launch moved on every such path. The rest is a swap of the worst
pin between two wires of about equal length.

The launch is the input budget's reference register, which
``at_mean_arrival`` picks anew on each layout as the register nearest the
mean clock arrival of the top's own 1,600 registers. That mean, taken midway
between early and late arrival, rose from 459.4 to 467.3 ps at SS. The
registers of ``u_read_return`` (791) moved from 456.2 to 464.7 ps and those
of ``u_write_front`` (616) from 460.5 to 471.0 ps. The earliest register
moved from 436.6 to 460.6 ps. The capture end does not follow it, because
``u_seq/clk`` hangs off the trunk through ``clock_hub`` and
``clock_sequencer``, apart from the register tree, and it arrives within
0.8 ps of where it was. Any path from a top input port straight to a
partition pin therefore gains or loses exactly what the top's register tree
moves. The clock tree stage's script is the same at both commits apart from
its hold repair call, so the tree builder produced a different result on
the new placement. The top's own chains had been restitched by clock branch
in between. We did not trace it further.

Nothing else on the path changed. ``scan_in[10]``, ``scan_in[11]`` and
``u_seq`` have the same positions in both final DEFs, and no hold buffer
sits on the top's part of either wire. The routed repair buffered the two
wires differently (14 inverters each in 1.0, 12 in 1.1). This made
``scan_in[10]`` 9.4 ps slower and ``scan_in[11]`` 7.3 ps faster, so the
worst end moved from chain 1 to chain 0. The sequencer's views give the same
arc within 0.8 ps for one pin and edge (``scan_in[0]`` falling, 67.5 and
68.3 ps). The 6.9 ps at ``scan_in[1]`` comes from its worst edge turning
from fall to rise. The views report the same clock latency inside the
sequencer (150.3 to 193.6 ps, and 150.4 to 193.0 ps).

Every partition scan input at SS (setup slack, ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - 1.0
     - 1.1
   * - ``u_bank0/scan_in[0]``, ``[1]``
     - 222.7, 232.9
     - 218.5, 222.9
   * - ``u_bank1/scan_in[0]``, ``[1]``
     - 121.7, 118.1
     - 94.4, 80.6
   * - ``u_bank2/scan_in[0]``, ``[1]``
     - 194.1, 227.1
     - 195.4, 195.0
   * - ``u_bank3/scan_in[0]``, ``[1]``
     - 114.9, 123.5
     - 55.3, 30.5
   * - ``u_seq/scan_in[0]``, ``[1]``
     - 23.0, 17.1
     - 7.2, 10.2

The only other input that runs straight to a partition and switches in
functional mode is ``media_wr_ready``. Its slack rose from 43.6 to 63.3 ps.

Scan inputs in functional mode
------------------------------

These paths carry no functional data. In functional mode ``scan_en`` is 0
by case analysis, and it drives SE of every scan flop at every level
through buffers. Every flop then takes D, and SI cannot change what it
captures. The RTL reads ``scan_in`` nowhere (the partitions only declare
it). Sign-off's ``equiv`` and ``rtl`` checks prove each level's final
netlist equal to its synthesized netlist and its RTL with ``scan_en`` held
at 0 and ``scan_in`` free (``runs/signoff/*.txt``: "compared only with
scan_en = 0"). So with ``scan_en`` at 0, no register or output depends on
``scan_in``. Case analysis makes these paths false in logic, but the timer
still times them.

The cause lies in the scan flop's library, not only in the partitions'
views. The SDFHx1 cell has its SI setup and hold checks twice, once under
the conditions ``D * SE`` and ``!D * SE``, and once more with no condition.
Case analysis on SE turns off the conditional arcs and keeps the other one.
We timed the sequencer alone with its functional constraints. The path from
``scan_in[0]`` to ``u_media.drain_record_q[543]/SI`` is timed at +33.5 ps,
although the timer holds SE of that flop at 0. Within the top, sign-off
times ``scan_in[0]`` to ``u_read_return.rsp_data_q[0]/SI`` (+268.1 ps) in
the functional mode too. The flat check of the record run, whose final
DEFs release 1.1 repeats, has its worst functional end at SS on
``scan_in[10]`` to ``u_seq/u_media.drain_record_q[543]/SI`` (+4.95 ps),
where it sees the real flop. With OpenSTA's
``sta_cond_default_arcs_enabled`` set to 0, the sequencer alone has no
setup path from either scan input.

The views are written by ``write_timing_model`` from the layout constraints,
with ``scan_en`` free, and keep a setup and a hold arc at each ``scan_in``
pin. A model has no internal logic that the top's constant on the
partition's ``scan_en`` pin could reach, so the top cannot remove that arc.
A view that we wrote from the sequencer's functional constraints
(``scan_en`` at 0) still has both arcs at each ``scan_in`` pin. Only with
the default arcs off does the view lose them. Writing the views with
``scan_en`` at 0 is therefore no cure by itself. Sign-off also reads one
view per partition and corner for both of the top's modes, so a view
without these checks would drop the shift mode's checks at the partition
scan inputs too, hold included.

A setup-only false path from the ``scan_in`` ports now stands in
``constraints/wab_top_func.sdc``, with its reason beside it, and the plan
lists it beside the ``rst_n`` exceptions. Hold stays,
because sign-off keeps a clocked port's hold check. The shift mode times
the same paths with the same tree and 0 minimum delay. The exception also
covers ``scan_in[0]`` and ``[1]`` to the top's own first flops, which are
false for the same reason. The layout constraints time the shift paths at
the functional clock on purpose, and stay as they are. The partitions'
functional constraints need nothing, since their scan inputs meet the
budget. Left out of sign-off's tables, the scan inputs leave the top's
worst functional setup at SS at +19.3 ps in release 1.1
(``u_write_front.in_epoch_q[5]`` to ``u_bank3/wr_valid``) and +25.6 ps in
release 1.0, and the flat check's next end at +18.6 ps. These are readings
of the tables, not a run with the exception.

Commands
--------

Each release's constraints were taken from git (``git archive 6c353b5
constraints`` and the same for ``7b8f968``) into the scratch folder
``/var/cache/wab/scanpath``. Short scripts of our own, kept there and not
in the project, ran in the router's timer with one thread each::

   RELEASE=v1.1 OUT=top_v1.1 VIEWS="<v1.1 bank and sequencer views>" \
     ODB=<v1.1 top final.odb> SPEF=<v1.1 sign-off SS.spef> SDC=constraints/wab_top_func.sdc \
     $PNR_SHELL -threads 1 -no_init -exit top_scan_paths.tcl
   OUT=seq_v1.1 ODB=<v1.1 sequencer final.odb> SPEF=<its final.spef> SDC=constraints/wab_seq_func.sdc \
     $PNR_SHELL -threads 2 -no_init -exit seq_scan_input.tcl

The first loads the kit's SS Liberty, the macros' and the release's
partition views, the top's final layout and sign-off's SS extraction, then
the functional constraints. It reports the paths above and the value at
``u_seq/scan_en``. The second times the sequencer's scan inputs, writes its
view with the functional constraints, then repeats both with the default
arcs off. The saved layouts and views of each release under
``/var/cache/wab`` were read. The top reproduced sign-off within 0.2 ps
(1.0: 22.8 and 16.9 ps, 1.1: 7.1 and 10.1 ps). A first try read the
constraints before the extraction, which picked the reference register on
wires without parasitics and gave 28.0, 22.1, 9.8 and 12.8 ps. Module means
of the register tree come from the sink rows of sign-off's ``sta.tsv``.

Not checked
-----------

- Why the top's register tree arrives 8 ps later. The clock tree stage was
  not replayed on either placement.
- Sign-off with the exception, at the time of the trace. Neither its
  constraint and exception checks nor the figure of +19.3 ps were run then.
- Why some bank scan inputs lost 27 to 93 ps (``u_bank3`` the most). They
  keep 30 ps or more.
- A view written with the default arcs off was only read as text. It was not
  loaded at the top.
- The hold side and the fast corner. Hold at these pins is 34 ps or more in
  both releases.
