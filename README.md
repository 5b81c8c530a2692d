# Write-ahead persistence buffer

The write-ahead buffer sits in the persistence domain of a CXL persistent-memory
controller. Hosts flush 64-byte lines into it as undo or redo records tagged with
an epoch. The top level steers each record by address to one of four log banks,
and the epoch sequencer drains the records to the media controller strictly in
epoch order, one line per cycle. Reads return the newest redo record of a line or
are forwarded to media, in at most 8 cycles. The block is built in ASAP7 at
1.1 GHz (909 ps) as three hardened levels: `wab_bank` (placed four times),
`wab_seq` and `wab_top`, about 112,000 cells and 26 SRAM macros. It ships in two
revisions: the base, and a change order built as an ECO on the base's routed
top, which gives the host inputs 52% of the period instead of 40% and moves the
media write bus to the north half of the east edge. From release 1.2 on, every
level carries clusters of general spare cells, and two more revisions of the
top add an error mask register by a metal-only ECO on the routed base and on
the routed change order.

| Base | Change order |
|---|---|
| <img src="doc/images/wab_top_routed.png" alt="Routed base top: four banks around the spine, the sequencer east of them, media write pins on the south half of the east edge" width="100%"> | <img src="doc/images/wab_top_eco_routed.png" alt="Routed change order top: the same layout with the media write pins on the north half of the east edge" width="100%"> |

The pictures show the routed tops of the current base and change order
(`make picture-routed` on the build of the clean `make signoff` run at
`351f12a`).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); [doc/index.rst](doc/index.rst) lists the
rest, and [doc/integration.rst](doc/integration.rst) tells chip integration how
to use the hand-off views. The tools that each step uses, and their versions,
are in [tools/README.rst](tools/README.rst).

## Status

| Release | Commit | Contents | State |
|---|---|---|---|
| 1.0 | `6c353b5` | base and change order | signed off (`runs/release.rst`) |
| 1.1 | `7b8f968` | 1.0's function, hold fixing recovered | signed off (`runs/release_1_1.rst`) |
| 1.2 | `1a0493a` | spare cells in every level; the error mask register in two more revisions of the top, by metal-only ECO | signed off (`runs/release_1_2.rst`) |
| main | `351f12a`, `bcc7dbc` | 1.2 with the bank's macro order and read hold mended for reads that nearly all hit and for reads of the lines just written; the top's routing stage estimates from the extraction rules; clock gates on the bank's index unit; every level rebuilt | not signed off: `make signoff` from a clean checkout of `351f12a` passed four configurations and failed the two error mask revisions; the mask ECO is mended at `bcc7dbc`, whose mask revisions pass by record runs (`runs/bank_power_signoff.rst`); no clean run of `bcc7dbc` yet |

A release is built from a clean clone checked out at its commit (`git
checkout 1a0493a`, say), with an empty build folder. For 1.0 and 1.1: `make
-j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release`. For
1.2 the same with `SIGNOFF_GROUPS="wab_bank,wab_seq wab_top wab_top_eco
wab_top_error_mask wab_top_eco_error_mask"`, which runs the four tops one at
a time (two side by side need more than this machine's 47 GB; it is the
default from `d68fb0c` on). The command rebuilds every level and revision to
GDS, runs the sign-off command with `--release` on each configuration
against the record committed with it, and then every own check.

**Main is not signed off.** One `make -j2 signoff NUM_THREADS=4
SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--record` from a clean clone of `351f12a`,
with an empty build folder and an empty home, rebuilt every level and all
four top revisions and gave SIGNOFF PASS for `wab_bank`, `wab_seq`, `wab_top`
and `wab_top_eco`, and SIGNOFF FAIL for `wab_top_error_mask` and
`wab_top_eco_error_mask`: on the new base top the metal-only patch fed one
spare gate from a weak driver 112 um away, and its inputs saw a slew of
354 ps at SS against the limit of 320 (`electrical`). `bcc7dbc` mends the
patch and has the mask stage fail on any pin over its limit; both mask
revisions, built again with it on that run's build folder, pass the
sign-off command with `--record` (`runs/bank_power_signoff.rst`,
`runs/signoff/`). The design counts as signed off only once one `make
signoff` from a clean checkout passes at every configuration, which for
`bcc7dbc` has not run yet. Release 1.2 (`1a0493a`) is the last release;
since then the bank's RTL changed three times and the top's routing stage
once. The table under "Targets and results" gives these runs' figures; the
records before them are `runs/newest_reads_signoff.rst` and
`runs/read_hits_signoff.rst`, and release 1.2's excerpts are in
`runs/signoff/release_1_2/`.

### Since release 1.2

- **Rates with nearly every read hitting** (`runs/read_hits.rst`). The
  workload goals hold for any mix of hits and misses. In release 1.2, with
  every read on one of the 32 lines written last, lookups fell to 92% and
  drains to 92 to 96%. In each bank, a drain read that the sequencer waits
  for now goes ahead of the log write, a hit on a line still in the write
  queue no longer keeps drain reads off, buffered lines are announced to the
  sequencer before their requests, and the read hold counts the yields of
  the index and of the data macros apart.
- **Rates with every read on a line just written** (`runs/newest_reads.rst`).
  With every read on one of the four lines written last, lookups still fell
  to 87 to 90%: such reads nearly all match a record still queued in their
  bank, yet each read that bank's index set, and a hit on a queued line held
  the log write off for two cycles, so the bank's waiting work yielded in
  runs that started read holds. A lookup that matches a queued record now
  reads no set, and a hit on a queued line claims the write queue's read
  port for its one cycle, and not against a log write of its own entry.
  `read_hold` now ends with a window of that traffic. Its two windows give
  writes, drains and lookups 99 / 99 / 98% and 99 / 98 / 99% (goals 95), the
  workload run 100 / 98 / 99%. Only `wab_bank`'s RTL changed, and no port:
  the interface specification gives the read hold's rule, and the plan says
  how the macros are shared.
- **Bank power** (`runs/bank_power.rst`). The newest-lines change left the
  bank at 46.40 mW, over release 1.0's 46.16 mW. Against the layout of
  46.02 mW, rebuilt in a scratch clone, the rise was 0.14 mW of hold
  buffers at the data macros' write data pins (703 against 377), which the
  routing stage's setup repair pads on its own reading of hold, and about
  0.2 mW of the workload's activity, which now serves 43 more hits. The
  index unit's 1,688 flops, all on the ungated clock, drew 2.35 mW. Its
  load-enabled flops now sit behind clock gates (one for each index-work
  record, one for the held set words, four for the slot way numbers), and
  the bank draws 44.67 mW.
- **Error mask patch on the new base** (`runs/bank_power_signoff.rst`). On
  the base top of `351f12a` the metal-only patch fed one spare gate from an
  `AND5x2` 112 um away (the input of the inverter that drives a masked
  term), and sign-off found a slew of 354 ps at SS against 320 at its
  inputs. The patch takes an inverter's input now only from a driver
  stronger than 2 or within 25 um of the cluster, and the mask stage fails
  on any pin over its slew or capacitance limit on sign-off's extraction.
  It rewires 32 spares and routes 53 nets again on each revision.
- **Hold buffers at the top** (`runs/newest_reads_signoff.rst`). The top's
  routing stage timed its clock tree on global routes with the kit's layer
  values, which put the register tree's upper nets at about twice their
  extracted delay: the read return's registers seemed clocked 72 ps late at
  FF, and the stage padded lookup data and media write outputs that met hold
  by up to 76 ps once extracted (1,866 buffers). The stage now takes its
  estimates from the extraction rules (`tools/README.rst`): it inserted 7
  hold buffers, and the top held 2,376 in every revision against the 4,392
  of the record before and the target of 4,345; its setup at sign-off rose
  from +35.2 to +79.9 ps and its cell area fell by a quarter. On the
  layouts of `351f12a` the top holds 2,749, 2,740 of them behind the host
  inputs, which its clock tree stage pads (2,745 there, against 2,364).
- **Layouts**: the bank's worst setup at SS is +6.8 ps, on the path from
  `scan_in[0]` to its chain's first flop; the sequencer's final DEF is
  byte for byte that of the last records and of release 1.2.
- **Documents**: the interface specification's workload table has the
  newest-lines window, its read hold rule and the plan follow the new
  macro use, and the integration notes take every figure from these runs.

Open:

- **A clean sign-off run of `bcc7dbc`.** `make signoff` from a clean
  checkout has passed at `351f12a` for the partitions, the top and the
  change order only; the mask revisions' mend has record runs alone.
- **Power of the sequencer.** Release 1.1's target asks for less power than
  release 1.0 at every level. The bank (44.67 mW against 46.16) and the tops
  (224.99 and 225.76 mW against 236.31 and 237.02, and 225.00 and 225.77 mW with
  the mask) meet it; the sequencer draws 23.64 mW against 23.43, with its 92
  spare flops taking 0.128 mW. The partition flow has no power recovery
  step.
- **Hold padding at the bank's data macros.** 669 of the bank's 708 hold
  buffers stand before the data macros' write data pins. The routing stage's
  setup repair pads those ends on its own reading of hold, which on the same
  parasitics takes some cells' conditional arcs faster than sign-off does
  (`OA332x1` 11.1 ps against 18.8 ps at FF); sign-off gives the ends left
  unpadded 8 ps and more (`runs/bank_power.rst`). They cost about 0.33 mW
  of the bank's 44.67.
- **Mutant survivors**: the top's control survivor in the bank's macro
  order (99) changes only rates, which the locked bench does not fail on
  (`doc/verification.rst`, "Not covered"); the seed mutant at the top and
  the partitions' seven (bank 25, numbered 23 before `351f12a`; sequencer
  22, 29, 95, 101, 103 and 104), of which 25, 29, 101, 103 and 104 are
  proved equivalent and 22 fails only in four-state simulation
  (`runs/mutants.rst`). The seed and bank proofs were run again on the RTL
  of `351f12a`.
- From release 1.1, still open: the routed repair's margin, the derate on
  scan hops between gated branches.

### Release 1.2

What changed against release 1.1 (RTL, bench and model of the base are
unchanged):

- **Spare cells** in every level (`runs/spare_cells.rst`, plan "Spare
  cells"): clusters of flops, NAND2, NOR2, inverters, AOI21/OAI21, AOI22,
  AO22, XOR2 and buffers in each netlist's proportions, placed after the
  placement's repair so that every logic cell has a cluster within about
  56 um. Spare gates have tied inputs and open outputs and are kept from
  repair. Spare flops are clocked from the ungated root beside a register
  and stitched into the scan chains with their data input tied. The top's
  config registers take four clusters of their own, 10 um clear of the
  partitions, and every spare gate's output keeps one M2 and one M3 track
  free through the base's routing for a later metal-only change. The top's
  change-order spares stay as they were.

  | Level | Clusters | Cells | Flops | Area | Pitch | Placed utilization |
  |---|---|---|---|---|---|---|
  | `wab_bank` | 8 | 104 | 8 | 9.80 um2 | 37.5 um | 52.92% before, 52.96% with |
  | `wab_seq` | 4 | 208 | 92 | 44.96 um2 | 33.8 um | 52.19% before, 52.60% with |
  | `wab_top` | 23 | 391 | 23 | 39.91 um2 | 41.2 um | (no limit) |

- **The error mask register** (config register 2, `ERROR_MASK`,
  `doc/interface.rst`, "Error mask") in two more revisions:
  `wab_top_error_mask` (the base with the mask) and `wab_top_eco_error_mask`
  (the change order with the mask). `wab_top` and `wab_top_eco` do not have
  it. The change to the RTL, bench and model is the patch in `eco/`, which
  make applies to a copy under `build/error_mask/`; the patched bench and 14
  own mutants of the mask logic run in CI.
- **The metal-only ECO** (`flow/eco_mask.tcl`, `runs/error_mask_eco.rst`)
  builds both revisions from the same patch on the routed base and on the
  routed change order: 34 spares, all in the four clusters at the config
  registers, 3 to 20 um from the config logic, and 58 rerouted nets
  (1.73 mm on M2 to M7 and V1 to V6, each spare and net by name in the run
  record); no other wire moves. Sign-off's `frozen` finds no cell added,
  removed, moved or resized, and no change in the clock tree, ports, pins or
  outline; `equiv` and `rtl` prove each revision equal to the patched
  synthesis and the patched RTL. 38 instances are rewired in each (0.02%:
  the 34 spares and 4 existing cells); the change order with the mask
  changes 626 of 160,059 against the base (0.39%), and keeps the change
  order's pins, frozen tree and 52% host input budget. The error bits keep +46.5 ps and more of setup on sign-off's
  extraction, the mask flops +37.7 ps.
- **The base signed off again with the spares** (step 2): the record runs
  of the partitions at `63f5284` and of the tops on the working build of
  `d7e41bb` (`runs/base_1_2.rst`); the release run repeated their final
  DEFs and figures.
- **The scan input finding** of release 1.1: the top's 9.9 ps fall at
  `scan_in[10]` came from the port budget's reference register, 8.1 ps later
  in the top's register tree, while the partition captures on the trunk
  (`runs/scan_input_path.rst`). Scan inputs carry no data in the functional
  mode, so its constraints cut their setup and keep hold, and sign-off lists
  them as a static crossing there.
- **Hand-off views** of all four top revisions: `make views` builds each
  one's GDS, netlist, abstract LEF, Liberty at three corners (each written in
  a session of its own corner) and SPEF (run on the working build of
  `8764abd`, whose final DEFs the release repeated; `build/views/*/manifest.txt`).

After `1a0493a`, and in the runs above: the project's own equivalence job
on both mask revisions (`make equiv-top-error-mask`,
`equiv-top-eco-error-mask`) compares from the reset and passes on each, where
from any power-up it had ended undecided (plan, "Error mask ECO"); it joins
the rebuild, and `make own-faults` sees it fail on the base's netlist. The
tops run one at a time in `make signoff` by default.

## Targets and results

This table gives the clean `make signoff` run at `351f12a` for the
partitions, the top and the change order, and the record runs at `bcc7dbc`
for the two error mask revisions, built again with the mended patch on that
run's build folder (`runs/bank_power_signoff.rst`, `runs/signoff/`); the own
checks of the mask revisions ran on the rebuilt ones. `make hold-buffers`,
`make eco-port-slack` and `make views` ran on the clean run's build folder.
"Base" covers the three levels, "change order" the revision of the top on
the same partitions, and "error mask" the two revisions with the mask
register, on the base and on the change order.

| Target | Limit | Base | Change order | Error mask (base, change order) | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | bank PASS, sequencer PASS, top PASS | PASS | PASS, PASS | `runs/signoff/*.txt` |
| Clock `clk`, setup at SS (estimate) | 909 ps, 27 ps uncertainty | bank +6.8 ps, sequencer +2.4 ps, top +66.8 ps; flat +36.4 ps | top +66.8 ps; flat +29.6 ps | top +66.7 ps, +66.6 ps; flat +36.4 ps, +29.5 ps | sign-off slack; own flat timing |
| Hold, SS and FF (estimate) | 0 ps, 8 ps uncertainty | bank +4.4 ps, sequencer +3.0 ps, top +5.0 ps; flat +4.1 ps | top +5.0 ps; flat +4.1 ps | top +5.0 ps, +5.0 ps; flat +4.1 ps, +4.1 ps | same |
| Scan shift | 10 ns | met at every level | met | met | same |
| Host inputs | 40% (base), 52% (change order) of the period | in the SDC, sdc check passes | 52% entry, sdc check passes; host input slack +135.4 ps at SS (last record +126.4 ps) | 40%, 52%; sdc check passes | sign-off sdc; `make eco-port-slack` |
| Read response and media outputs | 45% | sdc check passes | sdc check passes | sdc check passes | sign-off sdc |
| Insertion delay, skew | 595 ps, 100 ps flat | flat at SS: 455.2 to 509.9 ps, skew 54.7 ps; at FF 281.6 to 334.9 ps, skew 53.3 ps | unchanged tree: flat at SS 454.8 to 509.9 ps, skew 55.1 ps; at FF 281.4 to 334.9 ps, skew 53.5 ps | the base's and the change order's figures | own clock tree check |
| SLVT share | 28% per level | final netlists: bank 0.6%, sequencer 0.1%, top 0.0% | top 0.0% | 0.0%, 0.0% | own check |
| Utilization | 53% per partition, spares included | placed 52.86% / 52.60%; routed 53.96% / 54.11% | unchanged partitions | unchanged partitions | place and final stages of each partition |
| Outline | 2.2:1, die area goals | 637.96 x 289.98 um; bank 24,737, sequencer 11,379, top 184,994 um2 | same | same | sign-off goals |
| Pin sides | host west; media south half of east (base), media write north half (change order) | pass | pass | pass; the change order's with the mask | `make check-floorplan-top`; own `eco-pins` |
| Changed instances | 2% of the chip | | 588 of 155,826 (0.38%) | 36 each against its top without the mask (0.02%: the 32 spares and 4 existing cells) | own `eco-changes` |
| Clock tree frozen, logic equivalent | unchanged tree, RTL equivalence | | frozen check passes (clock tree, ports, outline, logic, pin order: 0 changes); equivalent to the unchanged RTL | `frozen` with `base_layers`, `clock_tree`, `ports`, `pins`, `outline`: 0 changes; `equiv`, `rtl` pass against the patched synthesis and RTL | sign-off frozen, equiv, rtl; `make equiv-top-eco` |
| Spare cells | clusters within about 50 um; 53% placed per partition | bank 8 clusters, 104 cells, 9.80 um2; sequencer 4, 208, 44.96 um2; top 23, 391, 39.91 um2 | the base's | 32 of the top's spares used | `make spare-report` |
| Routing layers | M1-M6 partitions, M1-M7 top | pass | pass | pass | sign-off routing |
| Static IR drop (estimate) | 3% per rail: 1% partition, 2% top | bank 0.44% (VDD), 0.45% (VSS), sequencer 0.99%, 0.91%, top 1.22%, 1.28% | top 1.22%, 1.28% | top 1.22%, 1.28% on both | sign-off ir |
| Power (TT, workload; estimate) | lower than release 1.0 | bank 44.67 mW (1.0: 46.16), **sequencer 23.64 mW (23.43): missed**, top 224.99 mW (236.31) | 225.76 mW (237.02) | 225.00 mW, 225.77 mW | sign-off power |
| Hold buffers | half of release 1.0 | bank 708 (limit 2,152), sequencer 94 (1,921), top 2,749 (4,345) | 2,749 | 2,749 each: the ECO adds no cell | `make hold-buffers` |
| Throughput | 95% write, drain, lookup | workload 100 / 98 / 99%; `read_hold`'s windows with nearly every read hitting 99 / 99 / 98% and with every read on the four lines written last 99 / 98 / 99% | same RTL | the same figures on the patched RTL | sign-off bench and goals |
| Read latency | 8 cycles | 7 | same RTL | 7 | bench `+test=workload` |
| Cells | about 117,000 | 111,696 after synthesis (bank 21,415 x 4, sequencer 21,270, top 4,766); 155,826 instances after layout | same synthesis; 155,825 after layout | the patched top's synthesis 4,790; 155,826 and 155,825 after layout | sign-off size; own `eco-changes` |
| Bench, coverage, mutants | every run passes, 90% lines and branches | every run passes on RTL and netlists; 96.7% / 95.0% lines / branches at the top; mutants 29 of 30 and 19 of 20 in control logic at the top (survivors `seed_q[6]` and a rates-only change of the macro order), bank 29 of 30 and 20 of 20, sequencer 28 of 30 and 16 of 20 | same | patched bench: every run passes on the patched RTL and the final netlist; 96.7% / 95.1%; 29 of 30 and 19 of 20 (the same survivors); own mask mutants 14 of 14 killed | sign-off; own `error-mask-mutants` |
| DRC, LVS | no class beyond a stock block's | pass at every level | pass | pass | sign-off |
| Scan flush, four-state reset | every chain, no unknown control output | twelve chains of the top and two of each partition flush; four-state reset with no unknown output on the RTL and the netlists | pass | pass on both | own checks |

Figures marked as estimates rest on the SRAM macros' typical-only Liberty
views, which the constraints derate by 10% at SS and FF: timing of the paths
that start or end at a macro pin (in the bank, the index, data and metadata
macros' address, write data and enable inputs and their read data into the
lookup, index and drain registers; in the sequencer, the two descriptor
macros' ports), and the power and IR drop, which count the macros only as
their Liberty views state. The worst setup path of each level touches no
macro: in the bank it runs from `scan_in[0]` and in the sequencer from
`scan_in[1]` to the chain's first flop, and at the top from bank 1's lookup
data output to the read return register (`rsp_data_q[412]`), through the
top's wires. The top's sign-off figures read the partitions
through their Liberty views; the flat figures read every level's netlist
and extraction.

## Building and testing

The test command is `bash .ci/run`. It runs the bench, coverage and mutants
through the sign-off command on the RTL and on the error mask's patched RTL,
with the mask's own mutants, the bank through global placement with its
floorplan check and an equivalence proof of the placed netlist, and the early
constraint checks of every level.

| Command | What it does |
|---|---|
| `make synth` | synthesis of the three levels |
| `make place-bank`, `place-seq`, `place-top` | floorplan, power grid, scan and global placement |
| `make final-bank`, `final-seq`, `layout-top` | clock tree, routing, fill, GDS and the partitions' views |
| `make final-top-eco`, `equiv-top-eco` | the change order revision on the base's routed top, and its equivalence with the RTL |
| `make error-mask-sources`, `error-mask-bench`, `error-mask-mutants` | the patched copy of the RTL, bench and model in `build/error_mask/`, sign-off's function checks on it, and the own mask mutants |
| `make error-mask-layouts` | both error mask revisions: the patched RTL's reference synthesis, the metal-only stage, final files, GDS, timing and own equivalence |
| `make spare-report` | each level's general spare cells: kinds, area, leakage and cluster pitch |
| `make bench` | the bench runs in the simulator |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make signoff` | rebuilds every level and revision from a clean checkout, runs the sign-off command on the six configurations, then the project's own checks |
| `make own-checks`, `make own-faults` | the project's own checks alone, and each of them on a bad input |
| `make views` | the hand-off views of both revisions in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) |
| `make picture-routed` | the pictures above |
| `make hold-buffers` | each final layout's hold buffers by cause, and its scan hops between clock branches |

The release run is `make -j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7
SIGNOFF_OPTIONS=--release` from a clean checkout (about 4 hours 30 minutes
for the six configurations, the tops one at a time); it compares every
figure with the committed record, which a run of its own writes with
`--record`.
The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Results go to `build/`, which is
never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the write-credit model |
| `protocol/` | the Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC by level and mode, and the change order's |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, change order and view stages |
| `eco/` | the error mask patch of the RTL, bench and model, and its make rules |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `runs/` | the run table (`runs.csv`), sign-off figures (`signoff.csv`, `signoff/`) and run records |
| `doc/` | the specification, its review, verification and integration notes |
| `tests/` | inputs of the own checks' fault runs and of the mutant proofs |
| `tools/` | everything that names a particular tool |
