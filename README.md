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
media write bus to the north half of the east edge.

| Base | Change order |
|---|---|
| <img src="doc/images/wab_top_routed.png" alt="Routed base top: four banks around the spine, the sequencer east of them, media write pins on the south half of the east edge" width="100%"> | <img src="doc/images/wab_top_eco_routed.png" alt="Routed change order top: the same layout with the media write pins on the north half of the east edge" width="100%"> |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); [doc/index.rst](doc/index.rst) lists the
rest, and [doc/integration.rst](doc/integration.rst) tells chip integration how
to use the hand-off views. The tools that each step uses, and their versions,
are in [tools/README.rst](tools/README.rst).

## Status

**Release 1.0 is signed off** at commit `6c353b5` (tag `v1.0`). One `make -j2
signoff NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release` in a clean
checkout of that commit, with an empty build folder, rebuilt every level and
the change order to GDS in 27 minutes, ran the sign-off command with
`--release` on all four configurations and then every own check, and
passed in 1 hour 38 minutes (`runs/release.rst`). Every figure below comes
from that run unless a row names another. The run repeats the clean build
of `8cf17e9` and the working build folder to the last byte of every final
DEF (`runs/repeatability.rst`).

| Level | Sign-off | Setup at SS | Hold | Static IR drop |
|---|---|---|---|---|
| `wab_bank` | **SIGNOFF PASS** (`runs/signoff/wab_bank.txt`) | +13.7 ps | +3.9 ps | 0.59% |
| `wab_seq` | **SIGNOFF PASS** (`runs/signoff/wab_seq.txt`) | +20.2 ps | +4.4 ps | 0.87% |
| `wab_top` | **SIGNOFF PASS** (`runs/signoff/wab_top.txt`) | +17.1 ps | +7.0 ps | 1.67% (VDD), 1.60% (VSS) |
| `wab_top_eco` (change order) | **SIGNOFF PASS** (`runs/signoff/wab_top_eco.txt`) | +17.1 ps | +7.0 ps | 1.68% (VDD), 1.58% (VSS) |

Every own check passed in the same run, for both revisions: flat timing
across the levels, the flat clock tree, SLVT share, four-state reset, scan
flush of all twelve chains, the revision's pin sides and its changed
instances. Every target of both revisions is met at every level. The RTL is
frozen at commit `2638417`; the change order needs no RTL change. The
hand-off views of both revisions (`make views`, `doc/integration.rst`) and
the change order's port slack (`make eco-port-slack`) were built on the
release run's build folder.

Commits after `6c353b5` add bench phases, mutant proofs, documents and
records only; the design, its constraints and its flow are those of the
release. The bench phases were run by sign-off's bench, mutation and
gate-level checks on their own (`runs/mutants.rst`), not in a whole
sign-off run.

Open:

- The output pads of the top's layout constraints stay at 30 ps (setup)
  and 15 ps (hold). The clock arrival that they stand for is 12.0 ps at SS
  and 0.45 ps at FF; the rest covers the flat check's reference register,
  which is not the one that the top's sign-off counts from. On the release
  build the flat check reads the outputs at +29.6 ps (setup, SS) and
  +15.8 ps (hold, FF), the top alone at +37.0 and +39.5 ps, and single
  outputs up to 53 and 36 ps worse in the flat check, most of it pessimism
  removal lost to a reference register in a bank (`runs/clock_arrival.rst`,
  `runs/base_closure.rst`).
- The top's routed repair keeps its 35 ps setup margin: with 5 ps the
  closing repair, which only resizes, could not make up the gap between
  the two extractions (`runs/base_closure.rst`, run `close-3`).
- Sign-off still lists the `seed_q[6]` mutant as a survivor; the project's
  own proof of its equivalence covers the bank alone, from its all-zero
  start (`runs/mutants.rst`).
- The partitions' own mutant draws pass their bars. Of their nine
  survivors in the release run, two are now killed by new phases of the
  `epochs` bench run (sequencer 28 of 30 caught, was 26), five are proved
  equivalent by the project, one (a reorder buffer valid bit stuck high)
  fails the bench only in four-state simulation, and one (descriptor ring
  1's read arbitration flop) has no test that the specification's
  behaviour can show (`runs/mutants.rst`). Sign-off still counts the last
  seven as survivors.
- The partitions keep about 4,300 (bank) and 3,800 (sequencer) hold
  buffers, most on scan hops between clock gates.

## Targets and results

Sign-off runs are those of release 1.0, `make signoff` at `6c353b5` from a
clean checkout (`runs/signoff/`, `runs/release.rst`); own checks ran in the
same run. "Base" covers the three levels, "change order" the revision of the
top on the same partitions.

| Target | Limit | Base | Change order | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | bank PASS, sequencer PASS, top PASS | PASS | `runs/signoff/*.txt` |
| Clock `clk`, setup at SS | 909 ps, 27 ps uncertainty | bank +13.7 ps, sequencer +20.2 ps, top +17.1 ps; flat +19.2 ps | top +17.1 ps; flat +19.2 ps | sign-off slack; own flat timing |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | bank +3.9 ps, sequencer +4.4 ps, top +7.0 ps; flat +3.9 ps | top +7.0 ps; flat +3.9 ps | same |
| Scan shift | 10 ns | met at every level | met | same |
| Host inputs | 40% (base), 52% (change order) of the period | in the SDC, sdc check passes | 52% entry, sdc check passes; host input slack +50.1 ps at SS (base layout at 52%: +50.1 ps) | sign-off sdc; `runs/eco_top.rst` |
| Read response and media outputs | 45% | sdc check passes | sdc check passes | sign-off sdc |
| Insertion delay, skew | 595 ps, 100 ps flat | flat at SS: 458.6 to 512.7 ps, skew 54.2 ps; at FF skew 43.6 ps | unchanged tree: 458.6 to 512.7 ps, skew 54.2 ps; at FF 43.6 ps | own clock tree check |
| SLVT share | 28% per level | final netlists: bank 0.7%, sequencer 0.1%, top 0.0% | top 0.0% | own check |
| Utilization | 53% per partition | placed 52.9% / 52.2%; routed 55.2% / 56.2% | unchanged partitions | `place-1`, `close-2` |
| Outline | 2.2:1, die area goals | 637.96 x 289.98 um; bank 24,737, sequencer 11,379, top 184,994 um2 | same | sign-off goals |
| Pin sides | host west; media south half of east (base), media write north half (change order) | pass | pass | `make check-floorplan-top`; own `eco-pins` |
| Changed instances | 2% of the chip | | 1,234 of 181,329 instances (0.68%): 625 removed, 366 resized, 238 moved, 5 rewired | own `eco-changes` |
| Clock tree frozen, logic equivalent | unchanged tree, RTL equivalence | | frozen check passes; equivalent to the unchanged RTL | sign-off frozen; `make equiv-top-eco` |
| Routing layers | M1-M6 partitions, M1-M7 top | pass | pass | sign-off routing |
| Static IR drop | 3% per rail: 1% partition, 2% top | bank 0.59%, sequencer 0.87%, top 1.67% (VDD), 1.60% (VSS) | top 1.68% (VDD), 1.58% (VSS) | sign-off ir |
| Power (TT, workload) | none | bank 46.2 mW, sequencer 23.4 mW, top 236.3 mW | 237.0 mW | sign-off power |
| Throughput | 95% write, drain, lookup | 100 / 98 / 97% | same RTL | bench `+test=workload` |
| Read latency | 8 cycles | 7 | same RTL | bench `+test=workload` |
| Cells | about 117,000 | 114,248 after synthesis (bank 22,053 x 4, sequencer 21,270, top 4,766) | same | `runs/synthesis.rst` |
| Bench, coverage, mutants | every run passes, 90% lines and branches | every run passes on RTL and netlists; 96.7% / 95.1% lines / branches at the top; mutants 29 of 30 caught at the top, the survivor `seed_q[6]` proved equivalent by the project (`runs/mutants.rst`); bank 29 of 30, sequencer 26 of 30 (28 of 30 with the `epochs` phases added after the release, `runs/mutants.rst`) | same | sign-off |
| DRC, LVS | no class beyond a stock block's | pass at every level; drc on two more draws of windows pass | pass | sign-off; `runs/drc_seeds.rst` |
| Scan flush, four-state reset | every chain, no unknown control output | twelve chains pass; RTL and netlist pass | pass | own checks |

## Building and testing

The test command is `bash .ci/run`. It runs the bench, coverage and mutants
through the sign-off command, the bank through global placement with its
floorplan check and an equivalence proof of the placed netlist, and the early
constraint checks of every level (about 12 minutes on 15 cores).

| Command | What it does |
|---|---|
| `make synth` | synthesis of the three levels |
| `make place-bank`, `place-seq`, `place-top` | floorplan, power grid, scan and global placement |
| `make final-bank`, `final-seq`, `layout-top` | clock tree, routing, fill, GDS and the partitions' views |
| `make final-top-eco`, `equiv-top-eco` | the change order revision on the base's routed top, and its equivalence with the RTL |
| `make bench` | the bench runs in the simulator |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make signoff` | rebuilds every level and the change order from a clean checkout, runs the sign-off command on the four configurations, then the project's own checks |
| `make own-checks`, `make own-faults` | the project's own checks alone, and each of them on a bad input |
| `make views` | the hand-off views of both revisions in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) |
| `make picture-routed` | the pictures above |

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
| `eco/` | RTL and test patches of the change order (none: its function is the base's) |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `runs/` | the run table (`runs.csv`), sign-off figures (`signoff.csv`, `signoff/`) and run records |
| `doc/` | the specification, its review, verification and integration notes |
| `tests/` | inputs of the own checks' fault runs and of the mutant proofs |
| `tools/` | everything that names a particular tool |
