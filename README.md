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
picture-routed` on the working build of `d7e41bb`, whose sign-off is in
`runs/base_1_2.rst`).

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
| 1.2 | not yet | spare cells in every level, error mask revisions | in progress, see below |

A release is built from a clean clone checked out at its commit (`git
checkout 7b8f968`, say), with an empty build folder: `make -j2 signoff
NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release` rebuilds every
level and revision to GDS, runs the sign-off command with `--release` on
each configuration against the record committed with it, and then every
own check.

**Release 1.1 is signed off** at commit `7b8f968`: release 1.0's function
with the hold fixing recovered. That command in a clean checkout of the
commit rebuilt every level and the change order to GDS in 25 minutes and
passed in 1 hour 44 minutes (`runs/release_1_1.rst`, `runs/signoff/`). The
table under "Targets and results" gives its figures. Commits after
`7b8f968` belong to release 1.2.

### Release 1.2, in progress

Figures in this section come from the record run of the partitions at
`63f5284` (`runs/base_1_2.rst`; their final DEFs are unchanged since, byte
for byte), from whole sign-off runs of the top configurations with
`--record` on the working build of `d7e41bb` (`runs/base_1_2.rst`, "The top
rebuilt with anchored spares") and from the error mask stage
(`doc/plan.rst`, "Error mask ECO").

Closed:

- **Spare cells** in every level (`runs/spare_cells.rst`, plan "Spare
  cells"): clusters of flops, NAND2, NOR2, inverters, AOI21/OAI21, AOI22,
  AO22, XOR2 and buffers in each netlist's proportions, placed after the
  placement's repair so that every logic cell has a cluster within about
  56 um. Spare flops are clocked from the ungated root beside a register and
  stitched into the scan chains. The top's config registers take four
  clusters of their own, 10 um clear of the partitions, and every spare
  gate's output keeps one M2 and one M3 track free through the base's
  routing for a later metal-only change.

  | Level | Clusters | Cells | Flops | Area | Pitch | Placed utilization |
  |---|---|---|---|---|---|---|
  | `wab_bank` | 8 | 104 | 8 | 9.80 um2 | 37.5 um | 52.92% before, 52.96% with |
  | `wab_seq` | 4 | 208 | 92 | 44.96 um2 | 33.8 um | 52.19% before, 52.60% with |
  | `wab_top` | 23 | 391 | 23 | 39.91 um2 | 41.2 um | (no limit) |

- **The base with spares, signed off again:** the partitions at `63f5284`,
  the rebuilt top and its change order on the working build of `d7e41bb`
  (the change order's run at `45b6cab`, with the same flow), each SIGNOFF
  PASS with its own checks passing.

  | Level | Setup at SS | Hold | Hold buffers | Cell area | Power | IR drop |
  |---|---|---|---|---|---|---|
  | `wab_bank` | +18.3 ps | +3.1 ps | 669 | 5,146 um2 | 46.19 mW | 0.57% |
  | `wab_seq` | +2.4 ps | +3.0 ps | 94 | 5,208 um2 | 23.61 mW | 0.98% |
  | `wab_top` | +38.4 ps | +5.1 ps | 2,813 | 3,004 um2 | 234.2 mW | 1.42% |
  | `wab_top_eco` | +38.4 ps | +5.2 ps | 2,813 | 3,017 um2 | 235.0 mW | 1.42% |

  Flat timing +36.4 ps (SS) and +4.1 ps (FF), +22.4 ps at SS on the change
  order; flat clock tree up to 505.1 ps with 66.2 ps of skew at SS; 588 of
  160,059 instances changed by the change order (0.37%).

- **The error mask revisions close** (config register 2, `doc/interface.rst`,
  "Error mask"). The metal-only stage (`flow/eco_mask.tcl`) builds both from
  the same patch: 34 spares in the four clusters at the config registers, 3
  to 20 um from the config logic, and 58 rerouted nets (1.73 mm on M2 to M7
  and V1 to V6, each spare and net by name in `runs/error_mask_eco.rst`);
  no other wire moves. 38 of 160,059 instances change
  (0.02%). The change order with the mask keeps the change order's targets:
  its pins, the frozen clock tree, the 52% host input budget (sign-off
  `sdc`), and 626 of 160,059 instances changed against the base (0.39%).

  | Revision | Verdict | Setup at SS | Hold | Power |
  |---|---|---|---|---|
  | `wab_top_error_mask` | SIGNOFF PASS (a second run, after its two stale pending rows went) | +38.4 ps | +5.1 ps | 234.2 mW |
  | `wab_top_eco_error_mask` | SIGNOFF PASS | +38.4 ps | +5.2 ps | 235.0 mW |

  Sign-off's `frozen` (base layers, clock tree, ports, pins, outline: no
  cell added, removed, moved or resized), `equiv` and `rtl` pass on both,
  and the patched bench runs on each revision's final netlist (`gatesim`).
  The error bits keep +46.5 ps and more of setup, the mask flops +37.7 ps.
  The patch in `eco/`, the patched bench and model and 14 own mutants that
  the patched bench kills (`make error-mask-mutants`) come with it, and CI
  runs the patched bench.
- **The scan input finding:** the top's 9.9 ps fall at `scan_in[10]` came from
  the port budget's reference register, 8.1 ps later in the top's register
  tree, while the partition captures on the trunk
  (`runs/scan_input_path.rst`). Scan inputs carry no data in the functional
  mode, so its constraints cut their setup and keep hold, and sign-off lists
  them as a static crossing there.
- **Hand-off views** of all four top revisions: `make views` builds the
  base's, the change order's and both error mask revisions' GDS, netlist,
  abstract LEF, Liberty at three corners and SPEF, each Liberty written in a
  session of its own corner (run on the working build of `8764abd`,
  `build/views/*/manifest.txt`).

Open:

- **Release 1.2 has no release run yet.** Every configuration now has a
  record of its own layouts in `runs/signoff.csv`, so the release run
  (`make -j2 signoff NUM_THREADS=4 SIGNOFF_CORES=7
  SIGNOFF_OPTIONS=--release` from a clean checkout, about three hours for
  the six configurations) can start from the commit that holds them. Two top
  runs side by side came close to the machine's 47 GB: two were killed for
  memory, each with other work beside it or at the same last checks.
- **Power of the partitions.** Release 1.1's targets ask for less power than
  release 1.0 at every level. The tops meet it (234.2 and 235.0 mW against
  236.3 and 237.0), the bank misses by 0.03 mW (46.19 against
  46.16) and the sequencer by 0.18 mW (23.61 against 23.43). The sequencer's
  92 spare flops take 0.128 mW of clock power, and the bank has 117 more
  hold buffers than in release 1.1 at its SRAM inputs. Fewer sequencer
  spares moved the top's register tree above its limit
  (`runs/spare_cells.rst`).
- The project's own equivalence job (`make equiv-top-error-mask`) ends
  undecided on both mask revisions: it pairs no register with the mask
  flops. Sign-off's `equiv` and `rtl` pass on both.
- From release 1.1, still open: the top's hold buffers behind the host
  inputs (2,783 of 2,813 now), the routed repair's 34 ps margin, the derate
  on scan hops between gated branches, sign-off's `seed_q[6]` survivor at
  the top and the partitions' survivors (`runs/mutants.rst`).

## Targets and results

This table is release 1.1's: `make signoff` at `7b8f968` from a clean
checkout (`runs/signoff/`, `runs/release_1_1.rst`); own checks ran in the
same run. Release 1.2's base figures are in its section above.
"Base" covers the three levels, "change order" the revision of the top on the
same partitions.

| Target | Limit | Base | Change order | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | bank PASS, sequencer PASS, top PASS | PASS | `runs/signoff/*.txt` |
| Clock `clk`, setup at SS | 909 ps, 27 ps uncertainty | bank +10.7 ps, sequencer +16.6 ps, top +7.2 ps; flat +4.9 ps | top +7.4 ps; flat +5.2 ps | sign-off slack; own flat timing |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | bank +4.9 ps, sequencer +3.7 ps, top +7.2 ps; flat +4.3 ps | top +6.1 ps; flat +4.3 ps | same |
| Scan shift | 10 ns | met at every level | met | same |
| Host inputs | 40% (base), 52% (change order) of the period | in the SDC, sdc check passes | 52% entry, sdc check passes; host input slack +111.1 ps at SS (release 1.0: +50.1 ps) | sign-off sdc; `make eco-port-slack` |
| Read response and media outputs | 45% | sdc check passes | sdc check passes | sign-off sdc |
| Insertion delay, skew | 595 ps, 100 ps flat | flat at SS: 475.0 to 521.0 ps, skew 45.9 ps; at FF skew 35.7 ps | unchanged tree: 475.1 to 521.0 ps, skew 45.9 ps; at FF 35.5 ps | own clock tree check |
| SLVT share | 28% per level | final netlists: bank 0.6%, sequencer 0.1%, top 0.0% | top 0.0% | own check |
| Utilization | 53% per partition | placed 52.9% / 52.2%; routed 54.1% / 53.6% | unchanged partitions | final stage of each partition |
| Outline | 2.2:1, die area goals | 637.96 x 289.98 um; bank 24,737, sequencer 11,379, top 184,994 um2 | same | sign-off goals |
| Pin sides | host west; media south half of east (base), media write north half (change order) | pass | pass | `make check-floorplan-top`; own `eco-pins` |
| Changed instances | 2% of the chip | | 576 of 158,028 instances (0.36%): 1 removed, 70 resized, 504 moved, 1 rewired | own `eco-changes` |
| Clock tree frozen, logic equivalent | unchanged tree, RTL equivalence | | frozen check passes; equivalent to the unchanged RTL | sign-off frozen; `make equiv-top-eco` |
| Routing layers | M1-M6 partitions, M1-M7 top | pass | pass | sign-off routing |
| Static IR drop | 3% per rail: 1% partition, 2% top | bank 0.59%, sequencer 0.85% (VDD), 0.93% (VSS), top 1.30% (VDD), 1.35% (VSS) | top 1.30% (VDD), 1.35% (VSS) | sign-off ir |
| Power (TT, workload) | lower than release 1.0 | bank 46.05 mW, sequencer 23.42 mW, top 233.6 mW | 234.4 mW | sign-off power |
| Hold buffers | half of release 1.0 | bank 552 (2,152), sequencer 38 (1,921), top 2,892 (4,345) | 2,892 | `make hold-buffers` |
| Throughput | 95% write, drain, lookup | 100 / 98 / 97% | same RTL | bench `+test=workload` |
| Read latency | 8 cycles | 7 | same RTL | bench `+test=workload` |
| Cells | about 117,000 | 114,248 after synthesis (bank 22,053 x 4, sequencer 21,270, top 4,766); 158,028 after layout | same | `runs/synthesis.rst`; own `eco-changes` |
| Bench, coverage, mutants | every run passes, 90% lines and branches | every run passes on RTL and netlists; 96.7% / 95.1% lines / branches at the top; mutants 29 of 30 caught at the top, the survivor `seed_q[6]` proved equivalent by the project (`runs/mutants.rst`); bank 29 of 30, sequencer 28 of 30 | same | sign-off |
| DRC, LVS | no class beyond a stock block's | pass at every level | pass | sign-off |
| Scan flush, four-state reset | every chain, no unknown control output | twelve chains pass; RTL and netlist pass | pass | own checks |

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
SIGNOFF_OPTIONS=--release` from a clean checkout; it compares every figure
with the committed record, which a run of its own writes with `--record`.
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
