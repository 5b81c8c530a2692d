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

The pictures show the routed tops of release 1.2's base (`make
picture-routed` on the working build of `d7e41bb`, whose final DEFs release
1.2's run at `1a0493a` repeated byte for byte).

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

A release is built from a clean clone checked out at its commit (`git
checkout 1a0493a`, say), with an empty build folder. For 1.0 and 1.1: `make
-j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release`. For
1.2 the same with `SIGNOFF_GROUPS="wab_bank,wab_seq wab_top wab_top_eco
wab_top_error_mask wab_top_eco_error_mask"`, which runs the four tops one at
a time (two side by side need more than this machine's 47 GB; it is the
default from `d68fb0c` on). The command rebuilds every level and revision to
GDS, runs the sign-off command with `--release` on each configuration
against the record committed with it, and then every own check.

**Release 1.2 is signed off** at commit `1a0493a`. That command in a clean
checkout of the commit rebuilt every level and all four top revisions to GDS
in 39 minutes and passed in 4 hours 30 minutes (`runs/release_1_2.rst`, `runs/signoff/`); its
six final DEFs are byte for byte those of the record runs. The table under
"Targets and results" gives its figures. Commits after `1a0493a` are
records, documents and the items below marked as later.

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

Later than `1a0493a` (not in the release run): the project's own
equivalence job on both mask revisions (`make equiv-top-error-mask`,
`equiv-top-eco-error-mask`) now compares from the reset and passes on each,
where from any power-up it had ended undecided (plan, "Error mask ECO"); it
joins the rebuild, and `make own-faults` sees it fail on the base's netlist.
The tops run one at a time in `make signoff` by default.

Open:

- **Power of the partitions.** Release 1.1's targets ask for less power
  than release 1.0 at every level. The tops meet it (234.21 and 235.03 mW
  against 236.31 and 237.02), the bank misses by 0.03 mW (46.19 against
  46.16) and the sequencer by 0.18 mW (23.61 against 23.43). The
  sequencer's 92 spare flops take 0.128 mW, and the bank has 117 more hold
  buffers than in release 1.1 at its SRAM inputs. Fewer sequencer spares
  moved the top's register tree above its limit (`runs/spare_cells.rst`).
  The partition flow has no power recovery step; adding one changes the
  base, which then needs its whole sign-off with `--record` and a release
  run again.
- From release 1.1, still open: the top's hold buffers behind the host
  inputs (2,783 of 2,813; the target, half of release 1.0's 8,691, is met),
  the routed repair's 34 ps margin, the derate
  on scan hops between gated branches, sign-off's `seed_q[6]` survivor at
  the top and the partitions' survivors (`runs/mutants.rst`).

## Targets and results

This table is release 1.2's: `make signoff` at `1a0493a` from a clean
checkout (`runs/signoff/`, `runs/release_1_2.rst`); own checks ran in the
same run, and `make hold-buffers` on its build folder after it. "Base"
covers the three levels, "change order" the revision of the top on the same
partitions, and "error mask" the two revisions with the mask register, on
the base and on the change order.

| Target | Limit | Base | Change order | Error mask (base, change order) | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | bank PASS, sequencer PASS, top PASS | PASS | PASS, PASS | `runs/signoff/*.txt` |
| Clock `clk`, setup at SS | 909 ps, 27 ps uncertainty | bank +18.3 ps, sequencer +2.4 ps, top +38.4 ps; flat +36.4 ps | top +38.4 ps; flat +22.4 ps | top +38.4 ps, +38.4 ps; flat +36.4 ps, +22.4 ps | sign-off slack; own flat timing |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | bank +3.1 ps, sequencer +3.0 ps, top +5.1 ps; flat +4.1 ps | top +5.2 ps; flat +4.1 ps | top +5.1 ps, +5.2 ps; flat +4.1 ps, +4.1 ps | same |
| Scan shift | 10 ns | met at every level | met | met | same |
| Host inputs | 40% (base), 52% (change order) of the period | in the SDC, sdc check passes | 52% entry, sdc check passes; host input slack +129.9 ps at SS (release 1.1: +111.1 ps) | 40%, 52%; sdc check passes | sign-off sdc; `make eco-port-slack` after the release run |
| Read response and media outputs | 45% | sdc check passes | sdc check passes | sdc check passes | sign-off sdc |
| Insertion delay, skew | 595 ps, 100 ps flat | flat at SS: 438.9 to 505.1 ps, skew 66.2 ps; at FF 284.6 to 335.3 ps, skew 50.7 ps | unchanged tree: the same figures | the same figures on both | own clock tree check |
| SLVT share | 28% per level | final netlists: bank 0.7%, sequencer 0.1%, top 0.0% | top 0.0% | 0.0%, 0.0% | own check |
| Utilization | 53% per partition, spares included | placed 52.96% / 52.60%; routed 54.21% / 54.11% | unchanged partitions | unchanged partitions | place and final stages of each partition |
| Outline | 2.2:1, die area goals | 637.96 x 289.98 um; bank 24,737, sequencer 11,379, top 184,994 um2 | same | same | sign-off goals |
| Pin sides | host west; media south half of east (base), media write north half (change order) | pass | pass | pass; the change order's with the mask | `make check-floorplan-top`; own `eco-pins` |
| Changed instances | 2% of the chip | | 588 of 160,059 (0.37%) | 38 each against its pre-ECO top (0.02%); 626 of 160,059 (0.39%) of the change order with the mask against the base | own `eco-changes` |
| Clock tree frozen, logic equivalent | unchanged tree, RTL equivalence | | frozen check passes; equivalent to the unchanged RTL | `frozen` with `base_layers`, `clock_tree`, `ports`, `pins`, `outline`: 0 changes; `equiv`, `rtl` pass against the patched synthesis and RTL | sign-off frozen, equiv, rtl; `make equiv-top-eco` |
| Spare cells | clusters within about 50 um; 53% placed per partition | bank 8 clusters, 104 cells, 9.80 um2; sequencer 4, 208, 44.96 um2; top 23, 391, 39.91 um2 | the base's | 34 of the top's spares used | `make spare-report` |
| Routing layers | M1-M6 partitions, M1-M7 top | pass | pass | pass; the ECO's nets on M2 to M7 | sign-off routing |
| Static IR drop | 3% per rail: 1% partition, 2% top | bank 0.57% (VDD), 0.54% (VSS), sequencer 0.98%, 0.91%, top 1.39%, 1.42% | top 1.39%, 1.42% | top 1.39%, 1.42%; 1.39%, 1.42% | sign-off ir |
| Power (TT, workload) | lower than release 1.0 | bank 46.19 mW (1.0: 46.16), sequencer 23.61 mW (23.43), top 234.21 mW (236.31) | 235.03 mW (237.02) | 234.22 mW, 235.04 mW | sign-off power |
| Hold buffers | half of release 1.0 | bank 669 (limit 2,152), sequencer 94 (1,921), top 2,813 (4,345) | 2,813 | 2,813 each: the ECO adds no cell | `make hold-buffers` |
| Throughput | 95% write, drain, lookup | 100 / 98 / 97% | same RTL | 100 / 98 / 97% on the patched RTL | bench `+test=workload` |
| Read latency | 8 cycles | 7 | same RTL | 7 | bench `+test=workload` |
| Cells | about 117,000 | 114,248 after synthesis (bank 22,053 x 4, sequencer 21,270, top 4,766); 160,059 instances after layout | same | the patched top's synthesis 4,790; 160,059 after layout | `runs/synthesis.rst`; own `eco-changes` |
| Bench, coverage, mutants | every run passes, 90% lines and branches | every run passes on RTL and netlists; 96.7% / 95.1% lines / branches at the top; mutants 29 of 30 caught at the top (survivor `seed_q[6]`, `runs/mutants.rst`), bank 29 of 30, sequencer 28 of 30 | same | patched bench: every run passes on the patched RTL and both final netlists; 96.7% / 95.1%; 29 of 30; own mask mutants 14 of 14 killed | sign-off; own `error-mask-mutants` |
| DRC, LVS | no class beyond a stock block's | pass at every level | pass | pass | sign-off |
| Scan flush, four-state reset | every chain, no unknown control output | twelve chains of the top and two of each partition flush; four-state reset with no unknown output on the RTL and the netlists | pass | pass on both | own checks |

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
