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

## Status

Release 1.0 is commit f27b3fb. Both revisions are signed off: one `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit (run
release_1, 144 minutes) synthesized and laid out all three levels, built the
ECO layouts (ECO A in every pair slice, ECO B in the top) on the routed
databases it had just made, ended the whole sign-off run of every level of
both revisions (pair_slice, mesh_port_unit and zingel_cds; pair_slice_eco_a
and zingel_cds_eco_b) with `SIGNOFF PASS` under the release bars, and passed
the project's own checks: scan shift, four-state reset, flat timing across the
hierarchy and targets on the base, scan shift and flat timing on the ECO
revision. The four-state reset check and the targets script had no ECO item
then; both were run on the ECO revision afterwards, on the same layouts, and
passed (run eco_checks_1). Each release run compared its figures with
the committed record, made by runs signoff_clean_1 (base, at 703516f) and
eco_clean_1 (ECO revision, at abd2800), and each record check passed. Both ECO
netlists were proved equal to their patched RTL. `make handoff` then delivered
every level of both revisions from the same checkout (run handoff_3), with
shift SDCs of the partitions that OpenSTA could not time. Commits
after f27b3fb leave the RTL, constraints, flow scripts and sign-off
configurations unchanged. They add documents, the hand-off's writing of the
ECO top's views, readings by a second timer and bench runs kept out of the
design's run list, which found that core 1 of a split pair can be held back
without bound and measured the limit on core 0 that avoids it (listed below). The flat-timing script, which now runs in
OpenSTA too, gave the router's figures of run release_1 unchanged (run
flat_opensta_1). Since the bench had changed, every level of both revisions
was judged again on the release layouts by a whole sign-off run with the
release bars at commit 9ef196b. All five ended with `SIGNOFF PASS` and matched
the record, and `make handoff` then delivered every level of both revisions
with shift SDCs that OpenSTA times too. `make handoff-check` passes all six
(run handoff_4). The same was repeated after the last bench change, with the
sign-off runs at fac6cb4 and the hand-off at 0f45c15, with the same results.

The RTL was frozen at commit abadd5b. One change followed, with a failing
test as its reason: commit 4b7c1b4 makes the mesh port unit's merge table
drop a snoop answer from an agent that owes none (bench run stray_merge,
interface section 4.4).

## Targets and results

The table gives each target of the specification against its measured
figure, with the run that made it (records in `runs/`) and the commit that
the run was built from.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| fclk, setup at SS with 5% OCV | 941 ps, 28 ps uncertainty | +52.2 ps slice, +23.3 ps mesh port unit, +19.2 ps top (signoff_clean_1, 703516f; the same in release_1, f27b3fb) | +35.1 ps slice, +15.1 ps top; mesh port unit unchanged (eco_clean_1, abd2800; the same in release_1, f27b3fb) |
| hold at FF | no negative slack | +7.3 ps slice, +8.4 ps mesh port unit, +8.2 ps top (signoff_clean_1, release_1) | +7.9 ps slice, +8.2 ps top (eco_clean_1, release_1) |
| flat timing across the hierarchy | no negative slack | setup +17.0 ps (SS), hold +2.7 ps (FF), both modes (signoff_clean_1, release_1) | setup +12.3 ps (SS), hold +1.2 ps (FF) func, +1.3 ps shift (eco_clean_1, release_1) |
| sclk and scan shift | 4 ns; 10 ns | met in both modes at every level (signoff_clean_1) | met in both modes (eco_clean_1) |
| write throughput | 64 bytes a cycle (68 GB/s) | 64.0 bytes a cycle (bench test=workload, signoff_clean_1) | 64.0 bytes a cycle (bench on the ECO RTL, 49acbdb) |
| request latency, core to mesh | at most 8 cycles | 7 cycles (bench test=latency) | 7 cycles |
| response latency, mesh to both cores | at most 7 cycles | 6 cycles (bench test=latency) | 6 cycles |
| static IR drop, partitions | 0.8% each | 0.47% slice, 0.48% mesh port unit (signoff_clean_1) | 0.47% slice (eco_clean_1) |
| static IR drop, top | 2.2% | 1.73% VDD, 1.47% VSS at the feed model of 16 um bumps on a 50 um checkerboard (signoff_clean_1); 1.73% VDD in release_1; 9-site sensitivity in zingel_cds_ir_2 | 1.73% VDD, 1.47% VSS (eco_clean_1); 1.73% VDD in release_1 |
| SLVT share | at most 32% of cells | 1.4% slice, 5.6% mesh port unit, 2.3% top (signoff_clean_1) | 1.7% slice, 2.4% top (eco_checks_1) |
| top outline | 1.6:1, taller than wide | 186.948 x 299.16 um (1.600:1) | frozen |
| die area at RTL freeze | 7,771, 14,606 and 55,928 um2 | 7,770.1, 14,605 and 55,927 um2 | frozen |
| plain channels between partitions | at most 12 um | 0.13 um (signoff_clean_1) | frozen |
| routing layers | partitions M1 to M6, top M1 to M7 | held, sign-off routing check passes | held (eco_clean_1) |
| placed cells | about 110,000 | see below | 152 cells changed in a slice (0.73%), 65 at the top (0.47%), limit 2% (eco_clean_1) |
| DRC, LVS, router violations | none | none at every level (signoff_clean_1, release_1) | none (eco_clean_1, release_1) |
| testbench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass; coverage 99.6% and more; mutants 26, 30 and 27 of 30, controls 19, 20 and 20 of 20 (signoff_clean_1, doc/mutants.rst) | 16 runs pass on the ECO RTL (eco_clean_1) |

### Cell counts

The specification's "about 110,000 placed cells" is the sum of its planned
level sizes (20,000 a slice, 19,000 for the mesh port unit and 11,000 for the
top), which are counts of synthesized logic. The same kind of count over the
block, with each slice counted four times, is 102,242 (the sign-off command's
all_levels_cells, run signoff_clean_1): 15,169 a slice, 36,778 for the mesh
port unit and 4,788 for the top. The layout then adds the scan swap, clock
tree, port and hold buffers, as scripts/cell_counts.py counts from the same
run's DEFs:

| Count (signoff_clean_1) | pair_slice | mesh_port_unit | zingel_cds | block, 4 slices |
|---|---|---|---|---|
| synthesized netlist | 15,400 | 36,786 | 4,800 | 103,186 |
| placed, before the clock tree | 17,931 | 42,483 | 12,013 | 126,220 |
| final, without fill and taps | 20,814 | 48,672 | 13,810 | 145,738 |
| of which hold buffers | 2,348 | 4,005 | 197 | 13,594 |
| of which port buffers | 1,501 | 4,033 | 5,935 | 15,972 |

The 102,927 that an earlier version of this file gave was the sign-off
command's all_levels_cells of the earlier layouts, a count of synthesized
logic, set beside final placed counts of the levels. The mesh port unit
synthesizes to about twice its planned size (its merge tables and snoop hold
queues are flops) and a slice to three quarters of its plan with the tracker at
its largest accepted depth of 64. Neither was padded or cut.

### Open, weak or unchecked

- Hold in flat timing across the hierarchy is +2.7 ps at FF on the base (run
  signoff_clean_1) and +1.2 ps on the ECO revision (run eco_clean_1), a thin
  margin, though each level alone keeps 7 ps or more. OpenSTA, as a second
  timer on the same files, reads +1.2 ps and +1.6 ps (run flat_opensta_1).
- The ECO patches leave the gates of the old cones in place, driving nothing
  (116 in a slice, 27 at the top), because the frozen placement allows no base
  cell to be removed; they cost leakage and some switching power. The slice has
  2 spare gates and 4 spare flops left, the top 3 gates and no flop.
- The bump pattern is the feed model of the integration notes, not a chip's
  bump map. A 60 um checkerboard misses the top's IR share by 0.03% (run
  zingel_cds_ir_2).
- The base layout's spare flops have their clock and scan pins tied low, so an
  ECO flop is clocked from the nearest leaf of the existing tree and stitched
  into a chain by the ECO script, not found already on them.
- In split mode core 0 has priority for tracker entries at the slice's credit
  decision, and this holds core 1's requests back without bound while core 0
  keeps the tracker full: with both cores of a split pair sending reads at full
  rate, core 1 sent no request to the mesh in a 2,000-cycle window while core
  0 sent 722 (bench run tracker_share, run tracker_share_1, on both
  revisions). The run fails and is listed in tb/pending. It was found after
  release 1.0, whose RTL has this behaviour. Curing it needs an RTL change (for
  example a turn for core 1 when both are owed a credit) and a new layout.
  Until then the cluster must hold core 0 of a split pair to at most 2
  requests in any 8 cycles while core 1 has requests to send (integration
  notes, section 4.1). At that rate core 1 waited at most 69 cycles, and at 3
  in 8 up to 453 (bench run tracker_share_rate, run tracker_share_2). The
  limit was measured with reads of 1 to 4 beats on seeds 1 to 3 and is not
  shown for a stream of 4-beat reads alone.
- The bench does not check whether a request credit spent on a read that is
  discarded as a protocol error at the end of a switch is returned, since the
  interface leaves it open, and the reference model leaves a mismatch in the
  last two cycles before frst_n acts to the next register reads; only
  test=drain_flag_fault checks that case exactly.
- The slice pipeline model at the ECO A threshold was checked in split mode
  without snoop responses. With them, the searches with queues of 8 and 6
  entries were stopped past 168 and 226 million states and are unchecked. A
  5-entry queue passes without the liveness property (make model-split-snoop,
  run model_split_1), but at that size a spent request credit is never
  returned, so only the withheld side of the threshold is checked (Zingel-CDS
  protocol models, section 5).
- The SRAM timing views are typical only, so paths that touch an SRAM are
  estimates at SS and FF, as the sign-off command notes.
- On the delivered files the router's worst slacks differ from OpenSTA's by up
  to 8.5 ps at the top and 37.4 ps at the mesh port unit, whose output budget
  paths the router reads at -17.0 ps of setup slack at SS, where OpenSTA reads
  +20.4 ps and sign-off +23.3 ps (runs handoff_3 and handoff_4). The hand-off
  check compares only the router with its own generating session.
- The comments in the partitions' constraints give the flat-timing readings of
  the round that set each budget, a few ps from the final readings in the
  specification's section 9 (run port_budgets_1).
- Surviving mutants that the specification leaves free are listed in
  doc/mutants.rst.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: architecture, clocking, budgets, floorplan, power, scan |
| `doc/interface.rst` | ports, flit formats, registers and behaviour, complete enough to verify from |
| `doc/partitions.rst` | ports between the top and its partitions, pipeline stages |
| `doc/design_review.rst` | review findings with their fixes and covering tests or runs |
| `doc/models.rst` | Murphi models of the message protocol and the slice pipeline |
| `doc/mutants.rst` | testbench mutants that survive, each with the reason the specification leaves it free |
| `doc/integration.rst` | integration notes: edges, clocks and resets, obligations of cores and mesh with the mode switch and restart, hand-off views, revisions |
| `runs/runs.rst` | table of layout runs, with a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on sources only (lock, design, bench, mutants) at every level, the
pair slice's flow through global placement, the equivalence of that netlist
with the RTL, the early sign-off of every level, the floorplan and scan
check with its self-test, and the self-tests of the project's other scripts and
of the hand-off SDC. Its last line is the tally of the steps.

| Target | What it does |
|---|---|
| `make bench` | all testbench runs in the simulator (`make bench-verilator` as the sign-off command builds them) |
| `make bench-probe` | the runs listed in tb/pending, which fail on the current RTL and stay out of the design's run list |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make synth-LEVEL` | synthesis of one level |
| `make place-LEVEL`, `make gds-LEVEL` | layout of one level to placement or to GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, standalone SDC by mode, pin orders and sign-off timing and IR summaries of every level of both revisions in `build/handoff`, from current, signed-off inputs only |
| `make handoff-check` | each delivered SDC read back without the sign-off helper, in OpenSTA and the router (`make handoff-selftest` runs its bad inputs) |
| `make handoff-unclocked` | the delivered partitions' registers that OpenSTA and the router see no clock edge at, in each mode (a measurement, not a check) |
| `make signoff` | both revisions from a clean checkout: every level to GDS, the ECO layouts on the bases just built, the sign-off command at every level of both (with `--record`; `SIGNOFF_FLAGS=--release` for a release run, which compares with the committed record), and the project's own checks on both |
| `make flat-timing-opensta`, `make eco-flat-timing-opensta` | flat timing of either revision in OpenSTA, functional mode |
| `make port-budgets`, `make ir-sensitivity` | the partitions' budget use in flat timing; the top's IR drop under other bump patterns |
| `make eco-build-LEVEL` | one ECO's synthesis, patch, layout on the routed base, views, cell count and equivalence |

`build/` holds everything that is generated. The flow reruns a stage only when
the content of one of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, placement and routing,
simulation and equivalence checking use the team's tools, whose versions,
commands and roles are given in `tools/README.rst`. The open tools OpenROAD,
OpenSTA, Yosys, Verilator and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), are used where they lie.
