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

**Release 1.1 is signed off** at commit `7b8f968` (tag `v1.1`): release
1.0's function with the hold fixing recovered. One `make -j2 signoff
NUM_THREADS=4 SIGNOFF_CORES=7 SIGNOFF_OPTIONS=--release` in a clean checkout
of that commit, with an empty build folder, rebuilt every level and the
change order to GDS in 25 minutes, ran the sign-off command with `--release`
on all four configurations and then every own check, and passed in 1 hour
44 minutes (`runs/release_1_1.rst`, `runs/signoff/`). Every figure below
comes from that run unless a row names another; it found every figure of
the committed record again, and its final DEFs equal those of the record
run's build. Release 1.0 stays at commit `6c353b5` (tag `v1.0`,
`runs/release.rst`). Commits after `7b8f968` change records and documents
only.

The flow and layout constraints changed since release 1.0, the RTL and the
bench did not (`runs/recovery.rst`):

- scan chains are stitched by clock branch, then by location;
- every hold repair pads only the ends that miss its margin;
- the flat check counts output budgets from the top's sign-off register,
  and the top's output pads are the measured 12.0 ps (setup) and 0.45 ps
  (hold);
- the top's routed repair keeps 34 ps, the measured gap between the two
  extractions.

| Level | Sign-off | Setup at SS | Hold | Hold buffers | Cell area | Power |
|---|---|---|---|---|---|---|
| `wab_bank` | **SIGNOFF PASS** | +10.7 ps | +4.9 ps | 552 | 5,117 um2 | 46.05 mW |
| `wab_seq` | **SIGNOFF PASS** | +16.6 ps | +3.7 ps | 38 | 5,149 um2 | 23.42 mW |
| `wab_top` | **SIGNOFF PASS** | +7.2 ps | +7.2 ps | 2,892 | 2,880 um2 | 233.6 mW |
| `wab_top_eco` (change order) | **SIGNOFF PASS** | +7.4 ps | +6.1 ps | 2,892 | 2,885 um2 | 234.4 mW |

Release 1.0 for comparison: hold buffers 4,305 / 3,843 / 8,691 / 8,069,
cell area 5,371 / 5,432 / 3,484 / 3,447 um2, power 46.16 / 23.43 / 236.3 /
237.0 mW (bank, sequencer, top, change order).

Every own check passed in the same run, for both revisions: flat timing
across the levels, the flat clock tree, SLVT share, four-state reset, scan
flush of all twelve chains, the revision's pin sides and its changed
instances. Every target of both revisions is met at every level.

Open:

- The top keeps 2,678 hold buffers behind the host inputs. Their minimum
  input delay of 0 counts from the reference register, whose clock gets no
  pessimism removal against the capturing register's, so the whole derate
  of both clock paths counts. Clocking the input registers earlier was not
  tried (`runs/recovery.rst`).
- The top's routed repair keeps 34 ps of setup margin, the largest measured
  difference between its extraction and sign-off's (sign-off places the
  coupling behind a long wire's resistance). Letting the closing repair
  reroute long nets was not tried.
- Scan hops between gated branches see about 18 ps of derate at FF; the
  branches' mean arrivals lie within 3.8 ps, so the clock tree stage has
  nothing to balance. 12 to 17 such hops a level are left.
- The sequencer's power fell by 0.03% only, since its hold buffers sat on
  scan paths; its wire length rose by 6.6% with the longer scan hops.
- Sign-off still lists the `seed_q[6]` mutant as a survivor; the project's
  own proof of its equivalence covers the bank alone, from its all-zero
  start (`runs/mutants.rst`).
- The partitions' own mutant draws pass their bars. Of their nine
  survivors in the release 1.0 run, two are killed by the `epochs` bench
  phases, five are proved equivalent by the project, one (a reorder buffer
  valid bit stuck high) fails the bench only in four-state simulation, and
  one (descriptor ring 1's read arbitration flop) has no test that the
  specification's behaviour can show (`runs/mutants.rst`). Sign-off still
  counts the last seven as survivors.

## Targets and results

Sign-off runs are those of release 1.1, `make signoff` at `7b8f968` from a
clean checkout (`runs/signoff/`, `runs/release_1_1.rst`); own checks ran in
the same run.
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
| `eco/` | RTL and test patches of the change order (none: its function is the base's) |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `runs/` | the run table (`runs.csv`), sign-off figures (`signoff.csv`, `signoff/`) and run records |
| `doc/` | the specification, its review, verification and integration notes |
| `tests/` | inputs of the own checks' fault runs and of the mutant proofs |
| `tools/` | everything that names a particular tool |
