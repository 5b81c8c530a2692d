Base layout: causes behind the closure settings
===============================================

The base passed sign-off at every level with three settings that covered a
cause instead of fixing it: hold repair in the functional mode only, a
35 ps setup margin in the top's routed repair, and output pads in the top's
layout constraints. This record gives what each stood for, what changed,
and the figures before (run ``top-9`` on the partitions of ``3d03a44`` and
``9d27894``) and after (``close-4`` below, the layout that ``make`` builds from
commit ``9919ead`` on).

Hold repair in both modes
-------------------------

Reading an SDC adds to the constraints, so the routing and ECO stages,
which read the layout SDC (``scan_en`` free) after the functional one,
still held ``scan_en`` at 0 during their hold repair. The repairs now lift
that case analysis, leave out the paths from ``scan_en`` itself (sign-off
holds it constant in every mode), and print the hold at the scan inputs,
which only the shift mode times, before and after (``flow/corners.tcl``,
``report_hold_by_mode``). From the stage logs::

   wab_seq  route: before hold repair: hold at scan inputs -18.5 ps (663 ends below 0), worst of all ends -18.5 ps
   wab_seq  route: after hold repair: hold at scan inputs 3.0 ps (0 ends below 0), worst of all ends 3.0 ps
   wab_seq  eco: before hold repair: hold at scan inputs -0.1 ps (1 ends below 0), worst of all ends -0.1 ps
   wab_seq  eco: after hold repair: hold at scan inputs 4.7 ps (0 ends below 0), worst of all ends 4.7 ps
   wab_bank route: before hold repair: hold at scan inputs -0.2 ps (18 ends below 0), worst of all ends -0.2 ps
   wab_bank route: after hold repair: hold at scan inputs 3.0 ps (0 ends below 0), worst of all ends 3.0 ps
   wab_bank eco: before hold repair: hold at scan inputs 0.6 ps (0 ends below 0), worst of all ends 0.6 ps
   wab_bank eco: after hold repair: hold at scan inputs 4.0 ps (0 ends below 0), worst of all ends 4.0 ps
   wab_top  eco: before hold repair: hold at scan inputs 7.1 ps (0 ends below 0), worst of all ends 1.1 ps
   wab_top  eco: after hold repair: hold at scan inputs 7.1 ps (0 ends below 0), worst of all ends 4.6 ps

In the sequencer 663 scan-input ends missed hold at global route and were
left to a repair that did not time them. Why the ``9d27894`` sequencer
passed sign-off's shift mode all the same was not traced.

Router and sign-off extraction
------------------------------

``runs/extraction_correlation.rst`` compares the two extractions of the
``top-9`` layout net by net. Wire resistance agrees within 0.1% on every
layer. The gap is coupling: sign-off lumps each wire's coupling at its far
end, behind the wire's whole resistance, where the router spreads it along
the wire. The long bank-to-response paths read up to 37.6 ps better on the
router's extraction. No layer factor can mend where the coupling sits, so
the top now ends with a closing repair stage that reads sign-off's own
extraction of the repaired layout (``signoff run --only parasitics``) at
both corners, as the partitions' hold ECO already did, with a 5 ps setup
margin (``flow/top_closure.tcl``, ``TOP_CLOSURE_SETUP_MARGIN``). On the same
SPEF the router's timer read at most 3.0 ps better than sign-off, and the
nets that the stage changes are routed on estimates, hence the 5 ps.

The routed repair's own margin was then lowered from 35 to 5 ps (run
``close-3``). The closing repair met sign-off's parasitics at -10.9 ps, on
the media write outputs under the layout constraints' padding, and won back
only 2.6 ps, since it resizes in place while the routed repair reroutes as
it goes. The routed repair therefore keeps 35 ps, and the closing stage
takes the residual (``close-4``).

.. list-table:: Top setup at SS (ps)
   :header-rows: 1

   * - Run
     - Routed repair margin
     - Closing repair
     - Router's extraction, final
     - Sign-off's extraction, before closing
     - After closing (layout constraints)
   * - ``top-9``
     - 35
     - none
     - +27.2
     - not run
     - sign-off +16.1
   * - ``close-3``
     - 5
     - 5 ps margin
     - +18.3
     - -10.9
     - -8.3
   * - ``close-4``
     - 35
     - 5 ps margin
     - +25.2
     - +2.5
     - +2.5

The layout constraints pad the outputs by 30 ps, so +2.5 ps there is
+32.5 ps on the sign-off constraints' outputs. ``close-4`` repeated
``close-2``, built with the same settings before ``close-3``, to the last
byte of its DEF.

Output pads and partition input minimum
---------------------------------------

``runs/clock_arrival.rst`` measures the clock arrivals behind the pads. The
mean arrival over every register of the flat design lies 12.0 ps before
the top's own mean at SS and 0.45 ps after it at FF, against pads of 30 and
15 ps. The rest of the pads covered the flat check itself: it read its
constraints before the parasitics, so its budgets' reference register was
picked on an unannotated tree (7.7 ps at SS, 13.3 ps at FF), and it counts
the budgets from a register that is not the top's own, which costs outputs
launched in the top up to 42 ps of pessimism removal. The flat check now
reads the parasitics first (``scripts/flat_design.tcl``). Its reference
register was not changed, so the pads stay at 30 and 15 ps. Setting them to
the measured 12.0 and 0.45 ps stays open until the flat check counts from
the same register as the top's sign-off.

The partitions assumed every input at least 3% of the period (27 ps) after
their own mean clock. Flat timing shows the earliest at 45.1 ps (sequencer)
and 58.9 ps (banks) at FF, so the minimum is now 4% (36 ps).

Most hold buffers sit on scan hops between registers on different clock
gates, about 18 ps apart at FF, which neither change touches.

.. list-table:: Hold buffers in the final layouts (instances named ``hold*``)
   :header-rows: 1

   * - Level
     - ``top-9`` layouts
     - ``close-4`` layouts
   * - ``wab_bank`` (each)
     - 4,520
     - 4,305
   * - ``wab_seq``
     - 4,346
     - 3,843
   * - ``wab_top``
     - 9,042
     - 8,691

The counts fell by 215, 503 and 351, after the scan-input repair above had
added its own buffers. They are not the reduction that the measurement
projected for the input minimum alone (557 per bank, 780 in the
sequencer), since the two changes came in one rebuild.
