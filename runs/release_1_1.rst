Release 1.1
===========

Release 1.1 is commit ``7b8f968``: release 1.0's function,
RTL and bench, with the hold fixing recovered (``runs/recovery.rst``). We
cloned it into an empty folder beside the specification's lock, with an
empty build folder and an empty home, and ran::

   make -j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release

The one run rebuilt synthesis of the three levels, both partitions, the base
top with its closing repair on sign-off's extraction, the change order
revision and its equivalence proof, then ran the sign-off command with
``--release`` on the four configurations and every own check. It began at
04:03 and ended at 05:47 on 2026-12-26, and every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Rebuild of every level and the change order to GDS
     - 04:28
     - PASS
   * - ``wab_bank``, ``wab_seq`` side by side
     - 04:37
     - SIGNOFF PASS, 29 checks each
   * - ``wab_top``, ``wab_top_eco`` side by side
     - 05:43
     - SIGNOFF PASS, 30 and 31 checks
   * - 23 own checks of both revisions
     - 05:47
     - PASS

Each sign-off report says ``release: true``, ``lock`` passes against the
specification's lock (which now holds the bench and the open-item list),
and ``record`` finds every figure of the committed record
(``runs/signoff.csv``, written by the record run on the working build of
``811acde``) again, each the same to its last digit. The four final DEFs
are byte for byte those of the working build folder.

.. list-table:: Sign-off (``runs/signoff/release_1_1/``)
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - IR drop (VDD, VSS)
     - Power
     - Mutants caught
   * - ``wab_bank``
     - +10.7 ps
     - +4.9 ps
     - 0.59%, 0.57%
     - 46.05 mW
     - 29 of 30, control 20 of 20
   * - ``wab_seq``
     - +16.6 ps
     - +3.7 ps
     - 0.85%, 0.93%
     - 23.42 mW
     - 28 of 30, control 16 of 20
   * - ``wab_top``
     - +7.2 ps
     - +7.2 ps
     - 1.30%, 1.35%
     - 233.59 mW
     - 29 of 30, control 20 of 20
   * - ``wab_top_eco``
     - +7.4 ps
     - +6.1 ps
     - 1.30%, 1.35%
     - 234.35 mW
     - 29 of 30, control 20 of 20

The own checks, from their logs under ``build/signoff_own/logs``::

   flat timing: func slow setup WNS 4.9 TNS 0.0, hold WNS 21.0 TNS 0.0 (ps)
   flat timing: func fast setup WNS 194.4 TNS 0.0, hold WNS 4.3 TNS 0.0 (ps)
   flat timing: shift slow setup WNS 5049.6 TNS 0.0, hold WNS 21.0 TNS 0.0 (ps)
   flat timing: shift fast setup WNS 5236.3 TNS 0.0, hold WNS 4.3 TNS 0.0 (ps)
   flat timing: eco_func slow setup WNS 5.2 TNS 0.0, hold WNS 21.0 TNS 0.0 (ps)
   flat timing: eco_func fast setup WNS 193.4 TNS 0.0, hold WNS 4.3 TNS 0.0 (ps)
   flat design: port budgets count from u_write_front.in_data_q[361]$_DFF_P_/CLK (slow), u_read_return.line_q[13]$_DFF_P_/CLK (fast), as in the top's sign-off
   clock tree: func slow, 46710 sinks, insertion 521.0 ps ... earliest 475.0 ps ..., skew 45.9 ps (limit 100)
   clock tree: func fast, 46710 sinks, insertion 339.8 ps ... earliest 304.1 ps ..., skew 35.7 ps (limit 100)
   eco changes: 576 of 158028 instances changed, 0.36% against a limit of 2.0%: PASS
   eco pins: 1891 pins on their edges, 593 media write pins in the north half of the east edge, moved 57.984 um north in the base's order
   fourstate: 137 writes, 73 reads, 3119 output samples, 0 unknown
   scan flush: PASS (twelve chains of the base top and of the revision, two of each partition)
   SLVT: bank 0.6%, sequencer 0.1%, top 0.0%, revision 0.0%

``make hold-buffers`` on the same build folder, after the run::

   wab_bank hold buffers: 552 in all (19 before scan inputs); 12 of 8821 scan inputs from another clock branch
   wab_seq hold buffers: 38 in all (10 before scan inputs); 17 of 9800
   wab_top hold buffers: 2892 in all (16 before scan inputs); 2 of 1600
   wab_top_eco hold buffers: 2892 in all (16 before scan inputs); 2 of 1600

.. list-table:: Against release 1.0 (``runs/release.rst``)
   :header-rows: 1

   * - Level
     - Hold buffers
     - Cell area (um2)
     - Power (mW)
   * - ``wab_bank``
     - 4,305 to 552
     - 5,370.6 to 5,117.1
     - 46.16 to 46.05
   * - ``wab_seq``
     - 3,843 to 38
     - 5,432.3 to 5,149.2
     - 23.43 to 23.42
   * - ``wab_top``
     - 8,691 to 2,892
     - 3,484.3 to 2,880.4
     - 236.31 to 233.59
   * - ``wab_top_eco``
     - 8,069 to 2,892
     - 3,447.0 to 2,885.5
     - 237.02 to 234.35

From the record run until shortly after this run began, ``make views`` and
``make eco-port-slack`` ran on the working build folder of ``811acde``,
whose final DEFs this run repeated, and passed.
The views' Liberty of the base gives a clock tree of 415.2 to 477.1 ps at SS
and 271.7 to 314.8 ps at FF. The revision's port slack on sign-off's
extraction::

   port slack: wab_top_eco slow host inputs setup 111.1 hold 42.0 ps
   port slack: wab_top slow media write outputs setup 68.8 hold 151.8 ps
   port slack: wab_top_eco slow media write outputs setup 38.7 hold 178.4 ps
   port slack: wab_top_eco fast media write outputs setup 236.4 hold 102.8 ps

The host inputs at 52% read 61 ps more setup slack than in release 1.0
(+50.1 ps); why was not traced.

What the release leaves open is listed in the README: the top's hold buffers
behind the host inputs, the routed repair's 34 ps margin, the derate on scan
hops between gated branches, sign-off's survivors (``seed_q[6]`` at the top,
one in the bank's draw, one in the sequencer's draw of 30 besides one that
sign-off proved equivalent, and four in its control draw), and the sequencer's
small power gain.
