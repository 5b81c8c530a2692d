Release 1.2
===========

Release 1.2 is commit ``1a0493a``: release 1.1's function, RTL and bench,
with general spare cells in every level (``runs/spare_cells.rst``), and two
more revisions of the top, ``wab_top_error_mask`` and
``wab_top_eco_error_mask``, which add the error mask register (config
register 2, ``doc/interface.rst``, "Error mask") by a metal-only ECO on the
routed base and on the routed change order (``runs/error_mask_eco.rst``).

The commit was cloned into an empty folder beside the specification's lock,
with an empty build folder and an empty home, and this ran::

   make -j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release \
      SIGNOFF_GROUPS="wab_bank,wab_seq wab_top wab_top_eco wab_top_error_mask wab_top_eco_error_mask"

``SIGNOFF_GROUPS`` ran the four tops one at a time, since two top runs side
by side had been killed for memory on this machine's 47 GB; it is the
default from ``d68fb0c`` on. The one run rebuilt synthesis of the three
levels, both partitions, the base top with its closing repair on sign-off's
extraction, the change order revision and its equivalence proof, the patched
RTL's reference synthesis and both error mask revisions with their timing
reports, then ran the sign-off command with ``--release`` on the six
configurations and every own check. It began at 19:55 on 2026-12-26 and
ended at 00:25 on 2026-12-27:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Rebuild of every level and the four top revisions to GDS
     - 20:34
     - PASS
   * - ``wab_bank``, ``wab_seq`` side by side
     - 20:43
     - SIGNOFF PASS, 29 checks each
   * - ``wab_top``
     - 21:33
     - SIGNOFF PASS, 30 checks
   * - ``wab_top_eco``
     - 22:20
     - SIGNOFF PASS, 31 checks
   * - ``wab_top_error_mask``
     - 23:13
     - SIGNOFF PASS, 31 checks
   * - ``wab_top_eco_error_mask``
     - 00:14
     - SIGNOFF PASS, 31 checks
   * - 32 own checks of both partitions and the four top revisions
     - 00:25
     - PASS

Each sign-off report says ``release: true``, ``lock`` passes against the
specification's lock, and ``record`` finds every figure of the committed
record (``runs/signoff.csv``) again within its tolerance. The six final DEFs
are byte for byte those of the working build folder from which the record
was written (SHA-1 ``7f555b20b41c`` bank, ``23d1f830af2d`` sequencer,
``9fc0c8309fc0`` base top, ``293cef3b75bc`` change order,
``22cccd54ed8c`` base with the mask, ``f73b61a07c47`` change order with the
mask, first twelve digits).

The first start of the release run, at ``dead6d0``, stopped in its rebuild:
in an empty build folder the mask stages found no rule for the routed top's
``final.spef``, which the final stages wrote without declaring it, and the
mask revisions' sign-off reads the patched RTL's synthesis, which only the
equivalence targets built. ``ba9ea5e`` and ``1a0493a`` mend both; the working
build had had the files from earlier runs.

.. list-table:: Sign-off (``runs/signoff/``)
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - IR drop (VDD, VSS)
     - Power
     - Cell area
     - Mutants caught
   * - ``wab_bank``
     - +18.3 ps
     - +3.1 ps
     - 0.57%, 0.54%
     - 46.19 mW
     - 5,145.7 um2
     - 29 of 30, control 20 of 20
   * - ``wab_seq``
     - +2.4 ps
     - +3.0 ps
     - 0.98%, 0.91%
     - 23.61 mW
     - 5,208.2 um2
     - 28 of 30 (1 more proved equivalent), control 16 of 20
   * - ``wab_top``
     - +38.4 ps
     - +5.1 ps
     - 1.39%, 1.42%
     - 234.21 mW
     - 3,003.7 um2
     - 29 of 30, control 20 of 20
   * - ``wab_top_eco``
     - +38.4 ps
     - +5.2 ps
     - 1.39%, 1.42%
     - 235.03 mW
     - 3,016.6 um2
     - 29 of 30, control 20 of 20
   * - ``wab_top_error_mask``
     - +38.4 ps
     - +5.1 ps
     - 1.39%, 1.42%
     - 234.22 mW
     - 3,003.7 um2
     - 29 of 30, control 20 of 20
   * - ``wab_top_eco_error_mask``
     - +38.4 ps
     - +5.2 ps
     - 1.39%, 1.42%
     - 235.04 mW
     - 3,016.6 um2
     - 29 of 30, control 20 of 20

On both mask revisions sign-off's ``frozen`` finds 0 changes in
``base_layers``, ``clock_tree``, ``ports``, ``pins`` and ``outline`` against
the pre-ECO top, ``equiv`` and ``rtl`` prove 1,207 of 1,207 outputs and
1,613 of 1,613 registers' next states equal to the patched synthesis and the
patched RTL, and ``gatesim`` runs the patched bench's twelve runs on the
synthesized and on the final netlist, ``errors`` and the two ``reset`` runs
among them, which hold the mask cases.

The own checks, from their logs under ``build/signoff_own/logs``::

   flat timing: func slow setup WNS 36.4 TNS 0.0, hold WNS 10.4 TNS 0.0 (ps)
   flat timing: func fast setup WNS 222.2 TNS 0.0, hold WNS 4.1 TNS 0.0 (ps)
   flat timing: shift slow setup WNS 5050.6 TNS 0.0, hold WNS 10.4 TNS 0.0 (ps)
   flat timing: shift fast setup WNS 5222.2 TNS 0.0, hold WNS 4.1 TNS 0.0 (ps)
   flat timing: eco_func slow setup WNS 22.4 TNS 0.0, hold WNS 10.4 TNS 0.0 (ps)
   flat timing: eco_func fast setup WNS 222.2 TNS 0.0, hold WNS 4.1 TNS 0.0 (ps)
   clock tree: func slow, 46857 sinks, insertion 505.1 ps ... earliest 438.9 ps ..., skew 66.2 ps (limit 100)
   clock tree: func fast, 46857 sinks, insertion 335.3 ps ... earliest 284.6 ps ..., skew 50.7 ps (limit 100)
   eco changes: 588 of 160059 instances changed, 0.37% against a limit of 2.0%: PASS
   eco changes: 0 added, 0 removed, 0 resized (0 of them moved, 0 rewired), 0 moved, 38 rewired
   eco changes: 38 of 160059 instances changed, 0.02% against a limit of 2.0%: PASS
   eco pins: 1891 pins on their edges, 593 media write pins in the north half of the east edge, moved 57.984 um north in the base's order
   fourstate: 137 writes, 73 reads, 3119 output samples, 0 unknown
   scan flush: PASS (twelve chains of each top revision, two of each partition)
   SLVT: bank 0.7%, sequencer 0.1%, each top revision 0.0%
   error mask mutants: 14 of 14 killed

The flat timing and clock tree figures of both error mask revisions equal
those of the layout each was made from, but for a few port and shift lines
that differ by 0.1 to 0.2 ps (fast response setup 443.5 against 443.7 ps;
not traced); the second ``eco
changes`` pair is the base with the mask against the base, and the change
order with the mask against the change order gives the same 38 (of 160,058,
since the change order removed one instance). ``clock-slew`` does not apply,
as no constraint sets a clock-path transition limit.

``make hold-buffers`` on the same build folder, after the run::

   wab_bank hold buffers: 669 in all
   wab_seq hold buffers: 94 in all
   wab_top hold buffers: 2813 in all
   wab_top_eco hold buffers: 2813 in all

(the mask revisions are not in its list; their ECO adds no cell).

.. list-table:: Against release 1.1 (``runs/release_1_1.rst``) and release 1.0
   :header-rows: 1

   * - Level
     - Hold buffers (1.1)
     - Cell area, um2 (1.1)
     - Power, mW (1.1; 1.0)
   * - ``wab_bank``
     - 669 (552)
     - 5,145.7 (5,117.1)
     - 46.19 (46.05; 46.16)
   * - ``wab_seq``
     - 94 (38)
     - 5,208.2 (5,149.2)
     - 23.61 (23.42; 23.43)
   * - ``wab_top``
     - 2,813 (2,892)
     - 3,003.7 (2,880.4)
     - 234.21 (233.59; 236.31)
   * - ``wab_top_eco``
     - 2,813 (2,892)
     - 3,016.6 (2,885.5)
     - 235.03 (234.35; 237.02)

The partitions' power is above release 1.0's, by 0.03 mW in the bank and
0.18 mW in the sequencer, against release 1.1's target of less power than
release 1.0 at every level; the README lists it as open, with the rest that
the release leaves open.

``make eco-port-slack`` on the same build folder, after the run: the
host inputs and media ports of the base and of the change order, both under
the change order's constraints, on sign-off's extraction::

   port slack: wab_top slow host inputs setup 129.9 hold 50.2 ps
   port slack: wab_top slow media write outputs setup 46.6 hold 159.7 ps
   port slack: wab_top_eco slow host inputs setup 129.9 hold 50.2 ps
   port slack: wab_top_eco slow media write outputs setup 25.6 hold 199.6 ps
   port slack: wab_top_eco fast host inputs setup 268.9 hold 10.9 ps
   port slack: wab_top_eco fast media write outputs setup 226.5 hold 105.1 ps

The host inputs at 52% have 129.9 ps of setup slack (release 1.1: 111.1 ps),
and the change order's moved media write outputs 25.6 ps (release 1.1:
38.7 ps); neither was traced further.

Not run on this build folder: ``make views`` (run on the working build of
``8764abd``, whose final DEFs this run repeated).
