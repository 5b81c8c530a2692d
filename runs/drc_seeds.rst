DRC on more windows
===================

Sign-off's drc check runs the kit's deck on a draw of 10 um windows, a fifth
of the die or 36, whichever is more, since the deck would take hours on a
whole top. Each level's drc was run twice more with other draws
(``signoff run signoff/LEVEL.toml --only drc --seed N``, each into its own
folder under ``build/signoff_drc/``) on the layouts of ``close-4`` (the
partitions of ``5e23f9b``, the top of ``9919ead``), which the clean build of
``8cf17e9`` repeats.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows checked
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - ``wab_bank``
     - 2
     - 56 of 276
     - pass
     - 25,941
   * - ``wab_bank``
     - 3
     - 56 of 276
     - pass
     - 25,210
   * - ``wab_seq``
     - 2
     - 36 of 132
     - pass
     - 14,874
   * - ``wab_seq``
     - 3
     - 36 of 132
     - pass
     - 14,371
   * - ``wab_top``
     - 2
     - 372 of 1,856
     - pass
     - 93,494
   * - ``wab_top``
     - 3
     - 372 of 1,856
     - pass
     - 91,504

No marker was found in a judged rule, so nothing needed a fix. The first
bank runs failed instead on ``gds/wires`` and ``gds/cells``: the bank's GDS
was older than its DEF, because ``make views-bank`` had rebuilt the layout
and views but not the GDS, and the top's stages did not ask for it. The
top's stages now bring the partitions' GDS up to date as well
(``36a2fb1``), and the runs were repeated on the fresh GDS.

Windows drawn by different seeds may overlap, so the three draws together
cover less than three fifths of each die. The change order revision's drc
was run only in its whole sign-off, with the default draw.
