# Zingel-CDS

Zingel-CDS is the lockstep-aware coherence domain splitter of an automotive
safety SoC. It sits between eight application cores, in four pairs, and four
ports of the coherent mesh. Each pair runs in lockstep, with the checker core
1 to 4 cycles behind the lead and every bundle compared, or as two independent
coherent agents. Mode and lag are set per pair over an AHB-Lite port, and
faults are reported to the safety island on its own clock. The block is
implemented in ASAP7 at 1.0625 GHz as three levels: the top `zingel_cds`, four
`pair_slice` partitions and one `mesh_port_unit` partition, with 20 two-port
SRAMs.

![Routed top level with its five partitions](runs/zingel_cds.png)

## Targets and results

Every level ends its whole sign-off run with `SIGNOFF PASS`: the pair slice
in run pair_slice_route_1, the mesh port unit in mesh_port_unit_route_4 and
the top, with both partitions merged, in zingel_cds_ir_1. The project's own
checks (scan shift, four-state reset, flat timing across the hierarchy,
targets) pass on the same layouts in run own_checks_1. Each level was built
and signed off on its own; one `make signoff` from a clean checkout, which
rebuilds all three in a row, has not been run yet, so the block is not yet
declared signed off. The RTL is frozen at
commit abadd5b. The ECO revisions are not built yet. Two sizes differ from
the plan: the mesh port unit synthesizes to 35,691 cells against 19,000
(its merge tables and snoop hold queues are flops), and the pair slice to
15,358 against 20,000 with the tracker at its largest accepted depth of 64.

The table gives each target of the specification against its measured
figure, with the run that made it (records in `runs/`) and the commit that
the run was built from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| fclk, setup at SS with 5% OCV | 941 ps, 28 ps uncertainty | +54.8 ps slice, +48.9 ps mesh port unit, +46.7 ps top | pair_slice_route_1 3f4d225, mesh_port_unit_route_4 a5ce878, zingel_cds_ir_1 5cd222e |
| flat timing across the hierarchy | no negative slack | setup +37.4 ps (SS), hold +7.8 ps (FF) | own_checks_1 b101612 |
| hold at FF | no negative slack | +7.8 ps slice, +7.8 ps mesh port unit, +11.7 ps top | as above |
| sclk and scan shift | 4 ns; 10 ns | met in both modes at every level | as above |
| write throughput | 64 bytes a cycle (68 GB/s) | 64.0 bytes a cycle | bench test=workload, 3a2e6ee |
| request latency, core to mesh | at most 8 cycles | 7 cycles | bench test=latency, 3a2e6ee |
| response latency, mesh to both cores | at most 7 cycles | 6 cycles | bench test=latency, 3a2e6ee |
| static IR drop, partitions | 0.8% each | 0.47% slice, 0.48% mesh port unit | pair_slice_route_1, mesh_port_unit_route_4 |
| static IR drop, top | 2.2% | 1.79% VDD, 1.26% VSS at 16 um bump pads on a 40 um checkerboard | zingel_cds_ir_1 5cd222e |
| SLVT share | at most 32% of cells | 1.4% slice, 0.6% mesh port unit, 1.1% top | own_checks_1 b101612 |
| top outline | 1.6:1, taller than wide | 186.948 x 299.16 um (1.600:1) | zingel_cds_ir_1 5cd222e |
| plain channels between partitions | at most 12 um | 0.13 um | own_checks_1 b101612 |
| routing layers | partitions M1 to M6, top M1 to M7 | held, sign-off routing check passes | all three runs |
| placed cells | about 110,000 | 102,927 over all levels (22,554 a slice, 51,608 mesh port unit, 15,030 top) | zingel_cds_ir_1 5cd222e |
| DRC, LVS, router violations | none | none at every level | all three runs |
| testbench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass; coverage 99.6% and more; 26, 26 and 27 of 30 | CI, 3a2e6ee |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: architecture, clocking, budgets, floorplan, power, scan |
| `doc/interface.rst` | ports, flit formats, registers and behaviour, complete enough to verify from |
| `doc/partitions.rst` | ports between the top and its partitions, pipeline stages |
| `doc/design_review.rst` | review findings with their fixes and covering tests or runs |
| `doc/models.rst` | Murphi models of the message protocol and the slice pipeline |
| `doc/integration.rst` | integration notes: edges, clocks and resets, obligations of cores and mesh with the mode switch and restart, hand-off views, revisions |
| `runs/runs.rst` | table of layout runs, with a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on sources only (lock, design, bench, mutants) at every level, the
pair slice's flow through global placement, the equivalence of that netlist
with the RTL, the early sign-off of every level, and the floorplan and scan
check with its self-test. Its last line is the tally of the steps.

| Target | What it does |
|---|---|
| `make bench` | all testbench runs in the simulator (`make bench-verilator` as the sign-off command builds them) |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make synth-LEVEL` | synthesis of one level |
| `make place-LEVEL`, `make gds-LEVEL` | layout of one level to placement or to GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, standalone SDC by mode, pin orders and sign-off timing and IR summaries of every level of both revisions in `build/handoff`, from current, signed-off inputs only |
| `make handoff-check` | each delivered SDC read back without the sign-off helper, in OpenSTA and the router (`make handoff-selftest` runs its bad inputs) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level, and the project's own checks |

`build/` holds everything that is generated. The flow reruns a stage only when
the content of one of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, placement and routing,
simulation and equivalence checking use the team's tools, whose versions,
commands and roles are given in `tools/README.rst`. The open tools OpenROAD,
OpenSTA, Yosys, Verilator and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), are used where they lie.
