Clean build and sign-off of 8cf17e9
===================================

``make -j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7`` was started in a fresh
clone of ``8cf17e9`` with an empty build folder and an empty home. The
rebuild (synthesis of the three levels, both partitions, the top with its
closing repair on sign-off's extraction, the change order revision and its
equivalence proof) passed in 25 minutes, and its final DEFs equal those of
the working build folder (``runs/repeatability.rst``).

The sign-off runs on that build took three attempts, none of which changed
the layout:

1. With ``--release --record`` every run stopped at once:
   ``SIGNOFF ERROR: CI and releases compare figures with the record; write it
   in a run of your own``. A release run needs a committed record.
2. With ``--record``, the partitions failed their sdc check, since their
   configuration still allowed a minimum input delay of 3% while the
   constraints now give 4%::

      fail input_delay/func: cfg_seed[2], cfg_seed[3], cfg_seed[4] and 623 more: [0.03636, 0.7272] ns against the mean clock arrival at SS (min at most 0.02727, max at least 0.7272)

   The entry was corrected in ``5f00ff3`` and the partitions' runs repeated
   with it (``make signoff-wab_bank signoff-wab_seq``, both SIGNOFF PASS).
   The revision's run, started beside the first partition runs, passed 28
   checks and failed ``levels`` alone::

      fail wab_bank: no run of its own has judged this GDS; see 'signoff help levels'

   since no passing run of the partitions stood under ``build/signoff`` when
   it began. The top's run was stopped for the same reason.
3. The top's and the revision's runs were repeated side by side, then
   ``make own-checks`` ran every own check of both revisions.

.. list-table:: Sign-off on the clean build (``runs/signoff/``)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold
     - IR drop (VDD, VSS)
     - Power
   * - ``wab_bank``
     - SIGNOFF PASS, 27 checks
     - +13.7 ps
     - +3.9 ps
     - 0.59%, 0.57%
     - 46.2 mW
   * - ``wab_seq``
     - SIGNOFF PASS, 27 checks
     - +20.2 ps
     - +4.4 ps
     - 0.87%, 0.83%
     - 23.4 mW
   * - ``wab_top``
     - SIGNOFF PASS, 28 checks
     - +17.1 ps
     - +7.0 ps
     - 1.67%, 1.60%
     - 236.3 mW
   * - ``wab_top_eco``
     - SIGNOFF PASS, 29 checks (``frozen`` too)
     - +17.1 ps
     - +7.0 ps
     - 1.68%, 1.58%
     - 237.0 mW

``make own-checks`` ran beside the last two runs, on the same build and
their extraction, and every check passed::

   flat timing: func slow setup WNS 19.2 TNS 0.0, hold WNS 14.6 TNS 0.0 (ps)
   flat timing: func fast setup WNS 195.0 TNS 0.0, hold WNS 3.9 TNS 0.0 (ps)
   clock tree: func slow, 46710 sinks, insertion 512.7 ps ... earliest 458.6 ps ..., skew 54.2 ps (limit 100)
   clock tree: func fast, 46710 sinks, insertion 339.1 ps ... earliest 295.5 ps ..., skew 43.6 ps (limit 100)
   eco changes: 1234 of 181329 instances changed, 0.68% against a limit of 2.0%: PASS
   eco pins: 1891 pins on their edges, 593 media write pins in the north half of the east edge, moved 57.984 um north in the base's order
   scan flush: PASS (each of the twelve chains, both revisions)
   fourstate: 137 writes, 73 reads, 3119 output samples, 0 unknown

The revision's flat timing reads the same worst ends as the base's (+19.2 ps
setup at SS, +3.9 ps hold at FF), since the paths that it changed keep more
slack. ``make own-faults`` passed in the working build folder: every own
check, the revision's two included, fails on its bad input.

Against the last signed-off layouts (``top-9``), the top's setup went from
+16.1 to +17.1 ps and its hold from +1.8 to +7.0 ps, the flat skew from 60.2
to 54.2 ps at SS, and the flat hold from +2.6 to +3.9 ps.

``lock`` is not applicable in this clone, which stands outside the
project's folder; CI runs it on every landing.
