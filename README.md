# Write-ahead persistence buffer

The write-ahead buffer sits in the persistence domain of a CXL persistent-memory
controller. Hosts flush 64-byte lines into it as undo or redo records tagged with
an epoch. The top level steers each record by address to one of four log banks,
and the epoch sequencer drains the records to the media controller strictly in
epoch order, one line per cycle. Reads return the newest redo record of a line or
are forwarded to media, in at most 8 cycles. The block is built in ASAP7 at
1.1 GHz (909 ps) as three hardened levels: `wab_bank` (placed four times),
`wab_seq` and `wab_top`, about 114,000 cells and 26 SRAM macros.

![Placed top: four banks around the spine, the sequencer east of them](doc/images/wab_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); [doc/index.rst](doc/index.rst) lists the
rest. The tools that each step uses, and their versions, are in
[tools/README.rst](tools/README.rst).

## Status

Figures below come from the runs recorded in `runs/runs.csv` and `runs/signoff/`, on the
layouts of commits `3d03a44` (bank), `9d27894` (sequencer) and `e48de4b` (top). The RTL
is frozen at commit `2638417`: every later change needs a reason from a report,
a review or a failing test, written in its commit and in `runs/`.

| Level | Layout | Sign-off (`signoff run`) |
|---|---|---|
| `wab_bank` | routed, filled, GDS, views | **SIGNOFF PASS** (`runs/signoff/wab_bank.txt`) |
| `wab_seq` | routed, filled, GDS, views | **SIGNOFF PASS** (`runs/signoff/wab_seq.txt`) |
| `wab_top` | routed on the partitions' views, filled, GDS with the partitions merged | FAIL: slack, ir, electrical, structure; DRC not judged (`runs/signoff/wab_top.txt`) |

The design is **not signed off**: the top level misses its targets as listed
under open items, and only SIGNOFF PASS at every level counts. The change
order (host inputs at 52%, media write bus on the north half of the east edge)
has not been started.

Open items:

- Top setup: `rst_n` to the first synchronizer stage -100.5 ps, and 49 media write
  outputs -32.0 ps, whose wires detour through the crowded strip south of `u_seq`.
- Top IR drop 7.2% (limit 2%): the top feeds the banks only where its M7 straps
  cross their M6 pins.
- Top electrical: the `scan_en` tree is over the slew limit at 21 pins (409.7 ps
  against 302.7 ps).
- Top structure: the byte offsets that the specification ties to 0 or ignores need
  `[[allow]]` entries, and seven `scan_out` ports are left as assignments by the
  scan stitch.
- Top DRC has not been judged on the fixed GDS (LVS passes on it), and the
  `levels` check needs the partitions' runs on the same GDS that the top merges.
- The project's flat timing and flat clock-tree checks have not yet been run on the
  routed levels. The flat register span read from the views is about 404 to 490 ps
  (limit 595 ps total, 100 ps skew), which is an estimate, not a flat run.
- The change order revision has not been started. The base top meets a 52% host
  input budget with +120.3 ps at the slow corner (`runs/backend_top.rst`).

Every open sign-off item is a row of `signoff/pending` with its figure.


## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, functional | 909 ps | bank +6.2 ps, sequencer +4.3 ps setup at SS; top -100.5 ps (reset input), -32.0 ps (media outputs) | full sign-off runs, `runs/signoff/` |
| Hold, SS and FF | 0 ps | bank +2.3 ps, sequencer +3.3 ps, top passes | same |
| Scan shift | 10 ns | met at every level | same |
| Uncertainty, OCV | 27 / 8 ps, 5% (10% on SRAMs) | in every SDC, sdc check passes | same |
| Host inputs / outputs | 40% / 45% of the period | in the top's SDC, early and full sdc checks pass | same |
| Insertion delay, skew | 595 ps, 100 ps flat | partitions 189 / 201 ps, skew 19 / 12 ps; top registers 404 to 450 ps, partition pins 272 to 298 ps | `runs/backend_partitions.rst`, `runs/backend_top.rst` (flat check not run) |
| SLVT share | 28% per level | final netlists: bank 0.5%, sequencer 0.1%, top 0.0% (synthesis: 9.8%, 1.4%, 0.2%) | cell count of `build/<level>/final/final.v` |
| Utilization | 53% per partition | placed 52.9% / 52.2%; routed 55.6% / 57.1% | `place-1`, sign-off |
| Channels | 12 um | 11.9 um | `make check-floorplan-top` |
| Outline | 2.2:1 | 637.96 x 289.98 um | `place-4` |
| Pin sides | host west, media south half of east | pass | `make check-floorplan-top` |
| Routing layers | M1-M6 partitions, M1-M7 top | pass | sign-off routing |
| Static IR drop | 1% partition, 2% top | bank 0.59%, sequencer 0.91%, top 7.2% | sign-off ir |
| Throughput | 95% write, drain, lookup | 100 / 98 / 97% | bench `+test=workload` |
| Read latency | 8 cycles | 7 | bench `+test=workload` |
| Cells | about 117,000 | 114,248 after synthesis (bank 22,053 x 4, sequencer 21,270, top 4,766); `EPOCHS` = 24 | `runs/synthesis.rst` |
| Bench, coverage, mutants | all runs pass, 90% lines and branches | 12 of 12 runs, 99.8% / 99.4%, mutants pass | CI |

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
| `make bench` | the twelve bench runs in the simulator |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make signoff` | rebuilds every level from a clean checkout and runs the sign-off command on each, then the project's own checks |
| `make own-checks` | the project's own checks alone |

The project needs the machine's `signoff` command (the sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Results go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the write-credit model |
| `protocol/` | the Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS stages |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `runs/` | the run table (`runs.csv`) and run records |
| `doc/` | the specification and its review |
| `tools/` | everything that names a particular tool |
