# Write-ahead persistence buffer

The write-ahead buffer sits in the persistence domain of a CXL persistent-memory
controller. Hosts flush 64-byte lines into it as undo or redo records tagged with
an epoch. The top level steers each record by address to one of four log banks,
and the epoch sequencer drains the records to the media controller strictly in
epoch order, one line per cycle. Reads return the newest redo record of a line or
are forwarded to media, in at most 8 cycles. The block is built in ASAP7 at
1.1 GHz (909 ps) as three hardened levels: `wab_bank` (placed four times),
`wab_seq` and `wab_top`, about 114,000 cells and 26 SRAM macros. It ships in two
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
(`make picture-routed` on the working build of the files of `65109e3`).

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
| main | `f4ff3d4` | 1.2 with the bank's macro order and read hold mended for reads that nearly all hit and for reads of the lines just written; the top's routing stage estimates from the extraction rules; every level rebuilt | signed off by record runs on the working build (`runs/newest_reads_signoff.rst`); no release run yet |

A release is built from a clean clone checked out at its commit (`git
checkout 1a0493a`, say), with an empty build folder. For 1.0 and 1.1: `make
-j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release`. For
1.2 the same with `SIGNOFF_GROUPS="wab_bank,wab_seq wab_top wab_top_eco
wab_top_error_mask wab_top_eco_error_mask"`, which runs the four tops one at
a time (two side by side need more than this machine's 47 GB; it is the
default from `d68fb0c` on). The command rebuilds every level and revision to
GDS, runs the sign-off command with `--release` on each configuration
against the record committed with it, and then every own check.

**Main is signed off at commit `f4ff3d4`** by record runs on the working
build (later commits add only these records and documents), and has had no
release run from a clean checkout yet. Release 1.2 (`1a0493a`) is the last
release. Since then the bank's RTL changed twice and the top's routing stage
once, so every level and all four top revisions were rebuilt from the files
of `65109e3` (`make -j2 rebuild-levels NUM_THREADS=4`), and each of the six
configurations passed the sign-off command with `--record` (`make
signoff-NAME SIGNOFF_OPTIONS=--record`) and every own check
(`runs/newest_reads_signoff.rst`, `runs/signoff/`). The table under "Targets
and results" gives these runs' figures; the record before them is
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
- **Hold buffers at the top** (`runs/newest_reads_signoff.rst`). The top's
  routing stage timed its clock tree on global routes with the kit's layer
  values, which put the register tree's upper nets at about twice their
  extracted delay: the read return's registers seemed clocked 72 ps late at
  FF, and the stage padded lookup data and media write outputs that met hold
  by up to 76 ps once extracted (1,866 buffers). The stage now takes its
  estimates from the extraction rules (`tools/README.rst`): it inserts 7 hold
  buffers, and the top holds 2,376 in every revision against the 4,392 of
  the last record and the target of 4,345. Its setup at sign-off rose from
  +35.2 to +79.9 ps and its cell area fell by a quarter.
- **Layouts**: the bank's worst setup at SS is +11.1 ps, again on the path
  from `scan_in[1]` to its chain's first flop; the sequencer's final DEF
  is that of the last record.
- **Documents**: the interface specification's workload table has the
  newest-lines window, its read hold rule and the plan follow the new
  macro use, and the integration notes take every figure from these runs.

Open:

- **Power of the bank and the sequencer.** Release 1.1's target asks for
  less power than release 1.0 at every level. The tops meet it (231.81 and
  232.59 mW against 236.31 and 237.02, and 231.83 and 232.61 mW with the
  mask); the bank draws 46.40 mW against 46.16 (46.02 in the last record), and the
  sequencer 23.64 mW against 23.43, with its 92 spare flops taking 0.128 mW.
  The bank's new layout has 703 hold buffers (377 before; limit 2,152), 656
  of them at the data macros' write data pins, which account for about
  0.16 mW of its rise; the rest was not traced. The partition flow has no
  power recovery step.
- **Mutant survivors**: the top's control survivor in the bank's macro
  order changes only rates, which the locked bench does not fail on
  (`doc/verification.rst`, "Not covered"); the seed mutant at the top and
  the partitions' seven (bank 23; sequencer 22, 29, 95, 101, 103 and 104),
  as in the last record, of which 23, 29, 101, 103 and 104 are proved
  equivalent and 22 fails only in four-state simulation (`runs/mutants.rst`).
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

This table gives the record runs on the working build whose layouts were
built from the files of `65109e3` (`runs/signoff/`,
`runs/newest_reads_signoff.rst`): the partitions and the top at `2867fa0`,
the change order at `6a32de0`, the mask revisions at `f4ff3d4`; own checks and `make hold-buffers`
ran on the same build. "Base" covers the three levels, "change order" the
revision of the top on the same partitions, and "error mask" the two
revisions with the mask register, on the base and on the change order.

| Target | Limit | Base | Change order | Error mask (base, change order) | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | bank PASS, sequencer PASS, top PASS | PASS | PASS, PASS | `runs/signoff/*.txt` |
| Clock `clk`, setup at SS (estimate) | 909 ps, 27 ps uncertainty | bank +11.1 ps, sequencer +2.4 ps, top +79.9 ps; flat +36.4 ps | top +72.0 ps; flat +19.8 ps | top +69.9 ps, +69.9 ps; flat +36.4 ps, +20.0 ps | sign-off slack; own flat timing |
| Hold, SS and FF (estimate) | 0 ps, 8 ps uncertainty | bank +3.0 ps, sequencer +3.0 ps, top +6.1 ps; flat +4.1 ps | top +6.1 ps; flat +4.1 ps | top +6.1 ps, +6.1 ps; flat +4.1 ps, +4.1 ps | same |
| Scan shift | 10 ns | met at every level | met | met | same |
| Host inputs | 40% (base), 52% (change order) of the period | in the SDC, sdc check passes | 52% entry, sdc check passes; host input slack +126.4 ps at SS (last record +113.9 ps) | 40%, 52%; sdc check passes | sign-off sdc; `make eco-port-slack` |
| Read response and media outputs | 45% | sdc check passes | sdc check passes | sdc check passes | sign-off sdc |
| Insertion delay, skew | 595 ps, 100 ps flat | flat at SS: 453.9 to 510.2 ps, skew 56.4 ps; at FF 286.2 to 335.3 ps, skew 49.1 ps | unchanged tree: flat at SS 454.0 to 510.1 ps, skew 56.1 ps; at FF 286.2 to 335.2 ps, skew 49.0 ps | the base's and the change order's figures | own clock tree check |
| SLVT share | 28% per level | final netlists: bank 0.7%, sequencer 0.1%, top 0.0% | top 0.0% | 0.0%, 0.0% | own check |
| Utilization | 53% per partition, spares included | placed 52.98% / 52.60%; routed 54.02% / 54.11% | unchanged partitions | unchanged partitions | place and final stages of each partition |
| Outline | 2.2:1, die area goals | 637.96 x 289.98 um; bank 24,737, sequencer 11,379, top 184,994 um2 | same | same | sign-off goals |
| Pin sides | host west; media south half of east (base), media write north half (change order) | pass | pass | pass; the change order's with the mask | `make check-floorplan-top`; own `eco-pins` |
| Changed instances | 2% of the chip | | 588 of 155,433 (0.38%) | 38 each against its top without the mask (0.02%) | own `eco-changes` |
| Clock tree frozen, logic equivalent | unchanged tree, RTL equivalence | | frozen check passes (clock tree, ports, outline, logic, pin order: 0 changes); equivalent to the unchanged RTL | `frozen` with `base_layers`, `clock_tree`, `ports`, `pins`, `outline`: 0 changes; `equiv`, `rtl` pass against the patched synthesis and RTL | sign-off frozen, equiv, rtl; `make equiv-top-eco` |
| Spare cells | clusters within about 50 um; 53% placed per partition | bank 8 clusters, 104 cells, 9.80 um2; sequencer 4, 208, 44.96 um2; top 24, 384, 39.54 um2 | the base's | 34 of the top's spares used | `make spare-report` |
| Routing layers | M1-M6 partitions, M1-M7 top | pass | pass | pass | sign-off routing |
| Static IR drop (estimate) | 3% per rail: 1% partition, 2% top | bank 0.62% (VDD), 0.64% (VSS), sequencer 0.99%, 0.91%, top 1.19%, 1.21% | top 1.19%, 1.21% | top 1.19%, 1.21%; 1.19%, 1.21% | sign-off ir |
| Power (TT, workload; estimate) | lower than release 1.0 | **bank 46.40 mW (1.0: 46.16): missed**, **sequencer 23.64 mW (23.43): missed**, top 231.81 mW (236.31) | 232.59 mW (237.02) | 231.83 mW, 232.61 mW | sign-off power |
| Hold buffers | half of release 1.0 | bank 703 (limit 2,152), sequencer 94 (1,921), top 2,376 (4,345) | 2,376 | 2,376 each: the ECO adds no cell | `make hold-buffers` |
| Throughput | 95% write, drain, lookup | workload 100 / 98 / 99%; `read_hold`'s windows with nearly every read hitting 99 / 99 / 98% and with every read on the four lines written last 99 / 98 / 99% | same RTL | the same figures on the patched RTL | sign-off bench and goals |
| Read latency | 8 cycles | 7 | same RTL | 7 | bench `+test=workload` |
| Cells | about 117,000 | 113,998 after synthesis (bank 21,990 x 4, sequencer 21,272, top 4,766); 155,433 instances after layout | same synthesis; 155,432 after layout | the patched top's synthesis 4,790; 155,433 and 155,432 after layout | sign-off size; own `eco-changes` |
| Bench, coverage, mutants | every run passes, 90% lines and branches | every run passes on RTL and netlists; 96.7% / 95.1% lines / branches at the top; mutants 29 of 30 and 19 of 20 in control logic at the top (survivors `seed_q[6]` and a rates-only change of the macro order), bank 29 of 30 and 20 of 20, sequencer 28 of 30 and 16 of 20 | same | patched bench: every run passes on the patched RTL and the final netlist; 96.7% / 95.1%; 29 of 30 and 19 of 20 (the same survivors); own mask mutants 14 of 14 killed | sign-off; own `error-mask-mutants` |
| DRC, LVS | no class beyond a stock block's | pass at every level | pass | pass | sign-off |
| Scan flush, four-state reset | every chain, no unknown control output | twelve chains of the top and two of each partition flush; four-state reset with no unknown output on the RTL and the netlists | pass | pass on both | own checks |

Figures marked as estimates rest on the SRAM macros' typical-only Liberty
views, which the constraints derate by 10% at SS and FF: timing of the paths
that start or end at a macro pin (in the bank, the index, data and metadata
macros' address, write data and enable inputs and their read data into the
lookup, index and drain registers; in the sequencer, the two descriptor
macros' ports), and the power and IR drop, which count the macros only as
their Liberty views state. The worst setup path of each level touches no
macro: in the bank and the sequencer it runs from `scan_in[1]` to its
chain's first flop, and at the top inside the write front, from a host
epoch input register to the next epoch index register. The top's sign-off figures read the partitions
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
