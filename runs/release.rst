Release 1.0
===========

Release 1.0 is commit ``6c353b5``. We cloned it into an empty
folder beside the specification's lock, with an empty build folder and an
empty home, and ran::

   make -j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release

The one run rebuilt synthesis of the three levels, both partitions, the base
top with its closing repair on sign-off's extraction, the change order
revision and its equivalence proof, then ran the sign-off command with
``--release`` on the four configurations and every own check. It began at
20:13 and ended at 21:51 on 2026-12-25, and every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Rebuild of every level and the change order to GDS
     - 20:40
     - PASS
   * - ``wab_bank``, ``wab_seq`` side by side
     - 20:52
     - SIGNOFF PASS, 29 checks each
   * - ``wab_top``, ``wab_top_eco`` side by side
     - 21:47
     - SIGNOFF PASS, 30 and 31 checks
   * - 18 own checks of both revisions
     - 21:51
     - PASS

Each sign-off report says ``release: true``, ``lock`` passes against the
specification's lock, and ``record`` finds every figure of the committed
record (``runs/signoff.csv``) again. Every recorded figure is the same to its
last digit as in the clean build of ``8cf17e9``, and the four final DEFs are
byte for byte those of that build and of the working build folder
(``runs/repeatability.rst``).

.. list-table:: Sign-off (``runs/signoff/``)
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - IR drop (VDD, VSS)
     - Power
     - Mutants caught
   * - ``wab_bank``
     - +13.7 ps
     - +3.9 ps
     - 0.59%, 0.57%
     - 46.2 mW
     - 29 of 30, control 20 of 20
   * - ``wab_seq``
     - +20.2 ps
     - +4.4 ps
     - 0.87%, 0.83%
     - 23.4 mW
     - 26 of 30, control 16 of 20
   * - ``wab_top``
     - +17.1 ps
     - +7.0 ps
     - 1.67%, 1.60%
     - 236.3 mW
     - 29 of 30, control 20 of 20
   * - ``wab_top_eco``
     - +17.1 ps
     - +7.0 ps
     - 1.68%, 1.58%
     - 237.0 mW
     - 29 of 30, control 20 of 20

The own checks, from their logs under ``build/signoff_own/logs``::

   flat timing: func slow setup WNS 19.2 TNS 0.0, hold WNS 14.6 TNS 0.0 (ps)
   flat timing: func fast setup WNS 195.0 TNS 0.0, hold WNS 3.9 TNS 0.0 (ps)
   flat timing: shift slow setup WNS 5029.7 TNS 0.0, hold WNS 14.6 TNS 0.0 (ps)
   flat timing: shift fast setup WNS 5208.9 TNS 0.0, hold WNS 3.9 TNS 0.0 (ps)
   flat timing: eco_func slow setup WNS 19.2 TNS 0.0, hold WNS 14.6 TNS 0.0 (ps)
   clock tree: func slow, 46710 sinks, insertion 512.7 ps ... earliest 458.6 ps ..., skew 54.2 ps (limit 100)
   clock tree: func fast, 46710 sinks, insertion 339.1 ps ... earliest 295.5 ps ..., skew 43.6 ps (limit 100)
   eco changes: 1234 of 181329 instances changed, 0.68% against a limit of 2.0%: PASS
   eco pins: 1891 pins on their edges, 593 media write pins in the north half of the east edge, moved 57.984 um north in the base's order
   fourstate: 137 writes, 73 reads, 3119 output samples, 0 unknown
   scan flush: PASS (twelve chains of the base top and of the revision, two of each partition)
   SLVT: bank 0.7%, sequencer 0.1%, top 0.0%, revision 0.0%

The clock slew check found no ``set_max_transition -clock_path`` in any
level's constraints, so it had nothing of its own to judge, and says so in
its log. Sign-off's ``clocks`` and ``electrical`` checks judge the clock
slew at every level.

After the run, ``make views`` and ``make eco-port-slack`` ran on the same
build folder and passed. The views' checks read the same clock tree arcs as
before (402.6 to 468.3 ps at SS, 262.1 to 312.8 ps at FF, both revisions),
and their files differ from the working build's views only in the date
lines of the GDS and SPEF files. The revision's port slack on sign-off's
extraction::

   port slack: wab_top_eco slow host inputs setup 50.1 hold 48.5 ps
   port slack: wab_top slow media write outputs setup 37.0 hold 222.6 ps
   port slack: wab_top_eco slow media write outputs setup 29.7 hold 235.5 ps
   port slack: wab_top_eco fast media write outputs setup 211.5 hold 135.0 ps

What the release leaves open is listed in the README: the output pads of
the top's layout constraints, the routed repair's 35 ps margin, sign-off's
survivors (``seed_q[6]`` at the top, one in the bank's draw and eight in the
sequencer's), and the hold buffers on scan hops.
