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

Figures below come from the runs recorded in `runs/runs.csv`, `runs/signoff/`
and `runs/layout_top_signoff.rst`, on the layouts of commits `3d03a44` (bank),
`9d27894` (sequencer) and `1dedf32` (top, run `top-9`). The RTL is frozen at
commit `2638417`: every later change needs a reason from a report, a review
or a failing test, written in its commit and in `runs/`.

| Level | Layout | Sign-off (`signoff run`) |
|---|---|---|
| `wab_bank` | routed, filled, GDS, views | **SIGNOFF PASS** (`runs/signoff/wab_bank.txt`) |
| `wab_seq` | routed, filled, GDS, views | **SIGNOFF PASS** (`runs/signoff/wab_seq.txt`) |
| `wab_top` | routed on the partitions' views, filled, GDS with the partitions merged, 728 spare cells | **SIGNOFF PASS** (`runs/signoff/wab_top.txt`) |

Every own check of the project (`make own-checks`, `runs/own_checks.rst`)
passes on these layouts, flat timing and the flat clock tree across the
levels included. Every target of the base revision is therefore met at
every level. These passes come from separate runs on the same layouts; the
design counts as signed off once one `make signoff` run from a clean
checkout repeats them, which has not been done at the final commit.

Open items:

- `make signoff` from a clean checkout was run once, on `f25fd1b`: it
  rebuilt every level, and the bank and sequencer passed. The sequencer's
  and the top's flows do not repeat their figures exactly from a clean
  checkout (`runs/layout_top_signoff.rst`), and no clean run has been made
  at the final commit.
- The change order revision (host inputs at 52%, media write bus on the
  north half of the east edge) has not been started. The north half of the
  east strip and the area north of the sequencer are kept free, with 728
  spare cells, and the base top meets a 52% host input budget with +120.3 ps
  (`runs/backend_top.rst`, an earlier layout).
- The partitions' clock tree and routing stages read their layout
  constraints before hold repair to free `scan_en`, but reading an SDC adds
  to the constraints and keeps the case analysis, so those repairs run in
  the functional mode only. The partitions meet hold in both modes at
  sign-off, so they were not rebuilt for it; the top's stages lift the case
  analysis where it matters.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, functional | 909 ps | setup at SS: bank +6.2 ps, sequencer +4.3 ps, top +16.1 ps; flat across the levels +19.2 ps | sign-off runs in `runs/signoff/`; own flat timing, `top-9` |
| Hold, SS and FF | 0 ps | bank +2.3 ps, sequencer +3.3 ps, top +1.8 ps; flat +2.6 ps | same |
| Scan shift | 10 ns | met at every level, flat +5,019.2 ps | same |
| Uncertainty, OCV | 27 / 8 ps, 5% (10% on SRAMs) | in every SDC, sdc check passes | same |
| Host inputs / outputs | 40% / 45% of the period | in the top's SDC, sdc check passes; the base top meets a 52% host input budget with +120.3 ps | same; `runs/backend_top.rst` |
| Insertion delay, skew | 595 ps, 100 ps flat | flat at SS: 466.0 to 526.2 ps, skew 60.2 ps; at FF skew 34.0 ps | own clock tree check, `top-9` |
| SLVT share | 28% per level | final netlists: bank 0.5%, sequencer 0.1%, top 0.0% | own check, `top-9` |
| Utilization | 53% per partition | placed 52.9% / 52.2%; routed 55.6% / 57.1% | `place-1`, sign-off |
| Channels | 12 um | 11.9 um | `make check-floorplan-top` |
| Outline | 2.2:1 | 637.96 x 289.98 um | `place-4` |
| Pin sides | host west, media south half of east | pass | `make check-floorplan-top` |
| Routing layers | M1-M6 partitions, M1-M7 top | pass | sign-off routing |
| Static IR drop | 3% per rail, 1% partition and 2% top | bank 0.59%, sequencer 0.91%, top 1.73% (VDD) and 1.60% (VSS) | sign-off ir |
| Throughput | 95% write, drain, lookup | 100 / 98 / 97% | bench `+test=workload` |
| Read latency | 8 cycles | 7 | bench `+test=workload` |
| Cells | about 117,000 | 114,248 after synthesis (bank 22,053 x 4, sequencer 21,270, top 4,766); `EPOCHS` = 24 | `runs/synthesis.rst` |
| Bench, coverage, mutants | all runs pass, 90% lines and branches | 12 of 12 runs; 96.7% / 95.1% lines / branches at the top; mutants pass | sign-off, `top-9` |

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
