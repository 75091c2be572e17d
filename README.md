# Zingel-CDS

Zingel-CDS is the lockstep-aware coherence domain splitter of an automotive
safety SoC. It sits between eight application cores, in four pairs, and four
ports of the coherent mesh. Each pair runs in lockstep, with the checker core
1 to 4 cycles behind the lead and every bundle compared, or as two independent
coherent agents. Mode and lag are set per pair over an AHB-Lite port, and
faults are reported to the safety island on its own clock. The block is
implemented in ASAP7 as three levels: the top `zingel_cds`, four `pair_slice`
partitions and one `mesh_port_unit` partition, with 20 two-port SRAMs. `make
handoff` delivers two revisions with the same ports and pins, both carrying
the repairs of the restart, the split-mode responses and the resets:
f1125_r, with ECOs A to D, at 1.125 GHz, and base_r, the base revision, at
the specification's 1.0625 GHz. Releases 1.0 and 1.1 (1.0625 GHz) and 2.0
(1.125 GHz) stay buildable at their commits.

![Routed top level of revision f1125_r with its five partitions](runs/zingel_cds_f1125_r.png)

## Status

- **Revisions f1125_r and base_r** carry the repairs. A RESTART holds the
  pair's snoops from the RESTART to the next RESUME in every state, while the
  released cores send as in RUN, so software may write RESUME at any time
  after the release; FENCE_IDLE waits until no snoop taken before the fence
  can still reach the cores; in split mode each core's responses leave the
  slice in order apart from the other core's credits; and each reset acts on
  every register of its domain at one timed edge, the third at which it is
  low (interface sections 2.2, 3.6, 6, 8.3, 8.4 and 9). f1125_r is f1125_d
  with the repairs, base_r the base RTL with the same RTL patch. The bench
  adds eight runs (seeds 27 to 34), each failing on the RTL without the repair
  that it tests; on f1125_r 37 runs pass and on base_r 20, in the simulator
  and in the sign-off command's Verilator build. `make reset-sync-check`
  fails on the asynchronous synchronizers of the earlier revisions.
- **f1125_r** (runs f1125_r_1 to f1125_r_3): every level laid out from
  synthesis at 888 ps with release 1.1's pins, the mesh port unit equal to
  release 2.0's by its DEF sums. Whole sign-off runs with --record: SIGNOFF
  PASS pair_slice_f1125_r (28 checks; +27.8 ps setup at SS, +8.0 and +4.9 ps
  hold at FF in func and shift, mutants 26 of 30 and 19 of 20),
  mesh_port_unit_f1125_r (28; +37.5 ps, mutants 30 of 30) and
  zingel_cds_f1125_r (29; +21.4 and +9.8 ps, 1.81% IR drop, 244.9 mW,
  mutants 27 of 30), with their records committed (run f1125_r_3). The own
  checks pass on the sign-off extraction: scan shift, four-state reset, flat
  timing (+6.8 ps setup at SS, +8.0 ps hold at FF), targets, spares, the
  top's pins, the reset check and the mesh port unit against release 2.0's.
- **base_r** (run base_r_1): every level laid out from synthesis at 941 ps
  with the base settings, the pins of releases 1.0 and 1.1, the grade's spread
  spares, the grade's port register gates, setup floor and mesh output hold
  setting, and 10% of slew margin at the top (flow/LEVEL/base_r.tcl).
  Whole sign-off runs with --record: SIGNOFF PASS pair_slice_base_r (28
  checks; +31.7 ps setup at SS, +7.9 and +7.6 ps hold at FF, mutants 26 of 30
  and 19 of 20), mesh_port_unit_base_r (28; +26.5 ps, mutants 30 of 30) and
  zingel_cds_base_r (29; +32.4 and +8.2 ps, 1.74% IR drop, 235.0 mW,
  mutants 27 of 30), with their records committed. The own checks pass on
  the sign-off extraction: scan shift, four-state reset, flat timing (+26.4
  ps setup at SS, +6.7 ps hold at FF), targets, spares, the top's pins
  against release 1.1's (0 of 6,039 differ) and the reset check.
- `make handoff` delivered every level of both revisions from these layouts
  and sign-off runs, and `make handoff-check` passed all six (run f1125_r_3).
  No release is named for f1125_r and base_r: their clean `make signoff
  SIGNOFF_FLAGS=--release` (about four hours for the two) has not been run.
- **Revisions base, eco, eco_c, eco_abc, f1125 and f1125_d** have left
  `make handoff`. Each stays buildable and deliverable at its commit (base and
  eco at f27b3fb, eco_c and eco_abc at fa5ad05, f1125 at becf710, f1125_d at
  1a1f600), and each has the faults that the repairs mend (interface,
  section 9).
- **Release 2.1** (revision f1125_d, f1125 with ECO D in every pair slice) was
  not named, and f1125_r has taken its place. ECO D is specified (specification 13.5, interface 3.4),
  reviewed (design review RD-1 to RD-5), patched and tested: its four runs
  that test the hand-over fail on f1125, all 29 runs pass on f1125_d, its 11
  hand-made mutants are caught, and the slice pipeline model checks both
  bounds. It is laid under the ECO rules on release 2.0's slice (41 cells
  changed, no base cell moved, proved equal to its RTL; run eco_d_1), its
  metal-only form having missed 888 ps by 3.4 ps at best. The release run at
  commit 4dcd950 rebuilt f1125's layouts equal to release 2.0's and laid ECO
  D, but the slice's sign-off failed: at a release the mutant bar counts the
  locked bench alone, 25 of 30 where 26 are needed, because one drawn mutant
  lands in ECO D's logic that only ECO D's runs reach, and those fail under
  the sign-off command's own build of the bench (run release_4). The
  slice's other 28 checks passed (+35.0 ps setup at SS, +0.9 ps hold at
  FF). ECO D's layout route from release 2.0's layouts (`make
  eco-d-start-check`, `make eco-d-build`, `make eco-d-checks`, and the
  metal-only stage) stays in the tree, outside `make signoff` and CI; it ran
  at commit 84f374b, where f1125's rebuilt layouts equalled release 2.0's and
  the f1125_d slice passed its frozen table.
- **Release 2.0** is commit becf710 (run release_3). Revision f1125, the
  RTL of A + B + C built from synthesis at 888 ps for the SoC's 1.125 GHz
  speed grade, pin-compatible with release 1.1: SIGNOFF PASS at every level
  (pair_slice_f1125, mesh_port_unit_f1125 and zingel_cds_f1125), each record
  check matching, and the project's own checks (scan shift, four-state reset,
  flat timing with at least 3 ps of hold, targets, spares, the top's pins
  against release 1.1's) passing, from one clean `make signoff
  SIGNOFF_FLAGS=--release` in 114 minutes, and `make handoff` delivered
  every level (run handoff_7).
- **Release 1.1** is commit fa5ad05 (run release_2). Revisions eco_c (base +
  C) and eco_abc (A + B + C), with ECO C in every pair slice: SIGNOFF PASS at
  every level of both (pair_slice_eco_c, mesh_port_unit and zingel_cds_eco_c;
  pair_slice_eco_ac, mesh_port_unit and zingel_cds_eco_abc), each record check
  matching, and the project's own checks (scan shift, four-state reset, flat
  timing, targets) passing on both, from one clean `make signoff
  SIGNOFF_FLAGS=--release` in 101 minutes.
- **Release 1.0** is commit f27b3fb (run release_1). Revisions base and eco (A
  + B): SIGNOFF PASS at every level of both and the own checks passing, from
  one clean `make signoff SIGNOFF_FLAGS=--release` in 144 minutes. It stays
  buildable at its commit and carries the request share rule of the
  integration notes, section 4.1.
- **Open**, each detailed under "Open, weak or unchecked" below:
  - f1125_r: thin flat setup of +6.8 ps on an AHB-Lite input path;
    the protocol models do not model the repairs (run f1125_r_1)
  - the restart: snoops held until RESUME can hold any coherent access that
    needs one until RESUME, so software must not make RESUME wait for such
    an access (integration notes, section 4.3); a flit in the first
    WAIT_RESUME cycle after a restart in a switch is not run (run f1125_r_3)
  - base_r: release 1.0's core-1 starvation and request share rule, since
    base_r has no ECO C (runs tracker_share_1 to tracker_share_3); the
    router reads its mesh port unit's output budget paths at -18.8 ps, which
    sign-off passes (run base_r_1)
  - f1125_d: the slice's mutant bar at release and its record (run
    release_4); the top's sign-off of f1125_d not run
  - at 888 ps, five partition budget classes whose context lies outside
    (run f1125_r_3); at f1125, the slice's shift-mode hold of +0.3 ps on a
    control input and 109 surplus hold cells on core outputs (runs f1125_1,
    f1125_2, port_buffers_1)
  - thin flat hold margins of releases 1.0 and 1.1 (runs signoff_clean_1,
    eco_clean_1, release_2)
  - ECO B's flops were not found on connected spare flops (run
    zingel_cds_eco_b_1), and the eco_c top has no frozen table (run eco_c_1)
  - ECO D was laid under the ECO rules, because its metal-only form missed
    888 ps by 3.4 ps at best (run eco_d_1)
  - in releases 1.1 and 2.0 a core held back by its queue threshold keeps the
    last tracker entry from the other core for as long as the mesh withholds
    its credits (bench run tracker_turn_threshold, run eco_c_1); revision
    f1125_d bounds it (ECO D)
  - the router reads the mesh port unit's delivered output delays 40.5 ps
    lower than OpenSTA and sign-off (run handoff_5)
  - the bump pattern is a model (run zingel_cds_ir_2), dead old-cone gates and
    few spares remain (run eco_c_1), and the SRAM views are typical only
  - models checked only at small sizes (runs model_split_1, and the
    protocol models' section 5)
  - release 1.0's and base_r's core-1 starvation (runs tracker_share_1 to
    tracker_share_3)

Release 2.0 is the 1.125 GHz speed grade (specification, section 18). The
timing plan lists the worst path of each class at 888 ps from release 1.1's
sign-off and its lever, and was reviewed independently before any layout was
kept (design review, RS-1 to RS-5). Every level was laid out again from
synthesis at 888 ps with release 1.1's pins, taken from its layouts by
`scripts/pin_freeze.py` and checked by `make top-pins-check` (0 differences
over 6,039 pins). No RTL change was needed, so every latency and the
one-cycle decision stand, and the locked bench passes unchanged on f1125 (25
runs). The mesh port unit's output registers take stronger clock gates that
bring them to the unit's mean arrival (R5-2), the partitions' budgets were
read again off flat timing, the top balances its partitions on their mean
arrival, and the chip's mesh outputs stay out of the router's hold repair,
which had put 99 surplus hold cells on them at release 1.1 (R5-1, run
port_buffers_1). Each level carries spare gates of at least 0.5% of its cells,
of the kinds that ECOs A to C took, and spare scan flops, spread over its core
(`make spare-check`, integration notes section 11.2). Sign-off slack is
+35.3, +37.5 and +17.6 ps at SS and flat timing +9.7 ps of setup and +8.3 ps
of hold at FF (run f1125_2).

Release 1.1 adds ECO C, a functional ECO in the pair slice that gives the last
free tracker entry of a split pair to its two cores by turns, so that neither
core's requests can be held back without bound (specification, section 13.4).
It was reviewed independently (design review, RC-1 to RC-5), patched in
`eco/`, tested by nine bench runs that fail without it and eleven hand-made
mutants that they all catch, taken into the slice pipeline model, and laid
out by `flow/pair_slice/eco_c.tcl` on both signed-off slices of release 1.0,
142 and 162 cells changed (0.68% and 0.77%), each proved equal to its patched
RTL (run eco_c_1). The tops and the mesh port unit are release 1.0's, judged
with the new slices. The release run rebuilt release 1.0's layouts
byte-identical before laying ECO C on them. `make handoff` delivered every
level of both revisions and `make handoff-check` passed them (run handoff_6).

The RTL was frozen at commit abadd5b. Two changes followed, each with a
failing test as its reason: commit 4b7c1b4 makes the mesh port unit's merge
table drop a snoop answer from an agent that owes none (bench run
stray_merge, interface section 4.4), and ECO C is a patch to the frozen RTL
(bench run tracker_share).

## Targets and results

The table gives each target of the specification against its measured
figure, with the run that made it (records in `runs/`) and the commit that
the run was built from.

| Target | Specification | Base revision | ECO revision | base + C | A + B + C | f1125 at 1.125 GHz (commit becf710) | f1125_r at 1.125 GHz (layout and sign-off at a028bce to a2b98b1) | base_r at 1.0625 GHz (layout and sign-off at a028bce to a2b98b1) |
|---|---|---|---|---|---|---|---|---|
| fclk, setup at SS with 5% OCV | 941 ps, 28 ps uncertainty | +52.2 ps slice, +23.3 ps mesh port unit, +19.2 ps top (signoff_clean_1, 703516f; the same in release_1, f27b3fb) | +35.1 ps slice, +15.1 ps top; mesh port unit unchanged (eco_clean_1, abd2800; the same in release_1, f27b3fb) | +52.7 ps slice, +23.3 ps mesh port unit, +19.2 ps top (release_2, fa5ad05) | +33.2 ps slice, +23.3 ps mesh port unit, +15.1 ps top (release_2, fa5ad05) | 888 ps: +35.3 ps slice, +37.5 ps mesh port unit, +17.6 ps top (f1125_2, becf710; release_3) | 888 ps: +27.8 ps slice, +37.5 ps mesh port unit, +21.4 ps top (f1125_r_3) | 941 ps: +31.7 ps slice, +26.5 ps mesh port unit, +32.4 ps top (base_r_1) |
| hold at FF | no negative slack | +7.3 ps slice, +8.4 ps mesh port unit, +8.2 ps top (signoff_clean_1, release_1) | +7.9 ps slice, +8.2 ps top (eco_clean_1, release_1) | +8.1 ps slice, +8.4 ps mesh port unit, +8.2 ps top (release_2) | +7.9 ps slice, +8.4 ps mesh port unit, +8.2 ps top (release_2) | +8.3 ps func and +0.3 ps shift slice, +9.0 and +4.5 ps mesh port unit, +10.4 ps top (f1125_2, release_3) | +8.0 ps func and +4.9 ps shift slice, +9.0 and +4.5 ps mesh port unit, +9.8 ps top (f1125_r_3) | +7.9 ps func and +7.6 ps shift slice, +9.8 and +7.6 ps mesh port unit, +8.2 ps top (base_r_1) |
| flat timing across the hierarchy | no negative slack | setup +17.0 ps (SS), hold +2.7 ps (FF), both modes (signoff_clean_1, release_1) | setup +12.3 ps (SS), hold +1.2 ps (FF) func, +1.3 ps shift (eco_clean_1, release_1) | setup +18.1 ps (SS), hold +2.2 ps (FF), both modes (release_2, fa5ad05) | setup +15.4 ps (SS), hold +1.0 ps (FF) func, +1.1 ps shift (release_2, fa5ad05) | setup +9.7 ps (SS), hold +8.3 ps (FF), both modes, at least 3 ps of hold asked (f1125_2, release_3) | setup +6.8 ps (SS), hold +8.0 ps (FF), both modes, at least 3 ps of hold asked (f1125_r_3) | setup +26.4 ps (SS), hold +6.7 ps (FF), both modes (base_r_1) |
| sclk and scan shift | 4 ns; 10 ns | met in both modes at every level (signoff_clean_1) | met in both modes (eco_clean_1) | met in both modes at every level (release_2) | met in both modes at every level (release_2) | met in both modes at every level (f1125_2) | met in both modes at every level (f1125_r_3) | met in both modes at every level (base_r_1) |
| write throughput | 64 bytes a cycle (68 GB/s) | 64.0 bytes a cycle (bench test=workload, signoff_clean_1) | 64.0 bytes a cycle (bench on the ECO RTL, 49acbdb) | 64.0 bytes a cycle (bench test=workload on the eco_c RTL, release_2) | 64.0 bytes a cycle (eco_abc RTL, release_2) | 64.0 bytes a cycle, 72 GB/s at 1.125 GHz (f1125_2) | 64.0 bytes a cycle, 72 GB/s at 1.125 GHz (f1125_r_3) | 64.0 bytes a cycle (base_r_1) |
| request latency, core to mesh | at most 8 cycles | 7 cycles (bench test=latency) | 7 cycles | 7 cycles (release_2) | 7 cycles (release_2) | 7 cycles (f1125_2) | 7 cycles (f1125_r_3) | 7 cycles (base_r_1) |
| response latency, mesh to both cores | at most 7 cycles | 6 cycles (bench test=latency) | 6 cycles | 6 cycles (release_2) | 6 cycles (release_2) | 6 cycles (f1125_2) | 6 cycles (f1125_r_3) | 6 cycles (base_r_1) |
| static IR drop, partitions | 0.8% each | 0.47% slice, 0.48% mesh port unit (signoff_clean_1) | 0.47% slice (eco_clean_1) | 0.47% slice, 0.48% mesh port unit (release_2) | 0.47% slice, 0.48% mesh port unit (release_2) | 0.48% slice, 0.50% mesh port unit (f1125_2) | 0.48% slice, 0.50% mesh port unit (f1125_r_3) | 0.47% slice, 0.48% mesh port unit (base_r_1) |
| static IR drop, top | 2.2% | 1.73% VDD, 1.47% VSS at the feed model of 16 um bumps on a 50 um checkerboard (signoff_clean_1); 1.73% VDD in release_1; 9-site sensitivity in zingel_cds_ir_2 | 1.73% VDD, 1.47% VSS (eco_clean_1); 1.73% VDD in release_1 | 1.73% VDD, 1.47% VSS (release_2) | 1.73% VDD, 1.47% VSS (release_2) | 1.80% VDD, 1.53% VSS at the same feed model (f1125_2) | 1.81% VDD, 1.54% VSS at the feed model of 16 um bumps on a 50 um checkerboard (f1125_r_3) | 1.74% VDD, 1.48% VSS at the feed model of 16 um bumps on a 50 um checkerboard (base_r_1) |
| SLVT share | at most 32% of cells | 1.4% slice, 5.6% mesh port unit, 2.3% top (signoff_clean_1) | 1.7% slice, 2.4% top (eco_checks_1) | 1.7% slice, 5.6% mesh port unit, 2.3% top (release_2) | 1.8% slice, 5.6% mesh port unit, 2.4% top (release_2) | 2.3% slice, 1.9% mesh port unit, 1.6% top (f1125_2) | 2.7% slice, 1.9% mesh port unit, 1.7% top (f1125_r_3) | 1.6% slice, 5.5% mesh port unit, 1.1% top (base_r_1) |
| top outline | 1.6:1, taller than wide | 186.948 x 299.16 um (1.600:1) | frozen | frozen | frozen | release 1.1's outline and pins, 0 differences over 6,039 pins (make top-pins-check, f1125_2) | release 1.1's outline and pins, 0 differences over 6,039 pins (make top-pins-check, f1125_r_3) | release 1.0's outline and pins, 0 differences over 6,039 pins against release 1.1's (make top-pins-check, base_r_1) |
| die area at RTL freeze | 7,771, 14,606 and 55,928 um2 | 7,770.1, 14,605 and 55,927 um2 | frozen | frozen | frozen | 7,770.1, 14,605 and 55,927 um2 (f1125_2) | 7,770.1, 14,605 and 55,927 um2 (f1125_r_3) | 7,770.1, 14,605 and 55,927 um2 (base_r_1) |
| plain channels between partitions | at most 12 um | 0.13 um (signoff_clean_1) | frozen | frozen | frozen | 0.13 um (f1125_2) | 0.13 um (f1125_r_3) | 0.13 um (base_r_1) |
| routing layers | partitions M1 to M6, top M1 to M7 | held, sign-off routing check passes | held (eco_clean_1) | held (release_2) | held (release_2) | held (f1125_2) | held (f1125_r_3) | held (base_r_1) |
| placed cells | about 110,000 | see below | 152 cells changed in a slice (0.73%), 65 at the top (0.47%), limit 2% (eco_clean_1) | 142 cells changed in a slice (0.68%), none at the top, limit 2% (eco_c_1, release_2) | 162 cells changed in a slice against ECO A's (0.77%), none at the top beyond ECO B (eco_c_1, release_2) | 103,269 synthesized logic cells over the block; final 21,336 a slice, 48,819 mesh port unit, 14,819 top (f1125_2) | 106,256 synthesized logic cells over the block; final 22,174 a slice, 48,819 mesh port unit, 15,085 top (f1125_r_3) | 106,299 synthesized logic cells over the block; final 21,790 a slice, 49,078 mesh port unit, 15,058 top (base_r_1) |
| DRC, LVS, router violations | none | none at every level (signoff_clean_1, release_1) | none (eco_clean_1, release_1) | none at every level (release_2) | none at every level (release_2) | none at every level (f1125_2) | none at every level (f1125_r_3) | none at every level (base_r_1) |
| testbench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass; coverage 99.6% and more; mutants 26, 30 and 27 of 30, controls 19, 20 and 20 of 20 (signoff_clean_1, doc/mutants.rst) | 16 runs pass on the ECO RTL (eco_clean_1) | 21 runs pass on the eco_c RTL; coverage 100% slice, 99.7% top; mutants 26 and 27 of 30, controls 19 and 20 of 20; ECO C's 11 hand-made mutants all caught (release_2, doc/mutants.rst) | 25 runs pass on the eco_abc RTL; coverage 100% slice, 99.7% top; mutants 26 and 27 of 30, controls 19 and 20 of 20; 11 of 11 ECO C mutants caught (release_2) | 25 runs pass on the f1125 RTL; coverage 100% slice and mesh port unit, 99.7% top; mutants 26, 30 and 27 of 30, controls 19, 20 and 20 of 20 (f1125_2) | 37 runs pass on the f1125_r RTL, its eight new runs failing on f1125_d; coverage 100% slice and mesh port unit, 99.7% top; mutants 26, 30 and 27 of 30, controls 19, 20 and 20 of 20 (f1125_r_3) | 20 runs pass on the base_r RTL, its eight new runs failing on the base RTL; coverage 100% slice and mesh port unit, 99.7% top; mutants 26, 30 and 27 of 30, controls 19, 20 and 20 of 20 (base_r_1) |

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
|---|---|---|---|---|---|
| synthesized netlist | 15,400 | 36,786 | 4,800 | 103,186 |
| placed, before the clock tree | 17,931 | 42,483 | 12,013 | 126,220 |
| final, without fill and taps | 20,814 | 48,672 | 13,810 | 145,738 |
| of which hold buffers | 2,348 | 4,005 | 197 | 13,594 |
| of which port buffers | 1,501 | 4,033 | 5,935 | 15,972 |

Revision f1125 synthesizes to 15,545 cells a slice, 37,188 for the mesh port
unit and 4,820 for the top, and ends with 21,336, 48,819 and 14,819 placed
cells without fill and taps, spares included; the sign-off command counts
103,269 synthesized logic cells over the block (run f1125_2).

The 102,927 that an earlier version of this file gave was the sign-off
command's all_levels_cells of the earlier layouts, a count of synthesized
logic, set beside final placed counts of the levels. The mesh port unit
synthesizes to about twice its planned size (its merge tables and snoop hold
queues are flops) and a slice to three quarters of its plan with the tracker at
its largest accepted depth of 64. Neither was padded or cut.

### Open, weak or unchecked

- Flat timing on f1125_r keeps +6.8 ps of setup at SS with the sign-off
  extraction on the AHB-Lite input ahb_haddr[7] into u_ahb.read_live[0],
  whose port budget leaves the top little room at 888 ps (run f1125_r_3).
- The repairs' runs check what the interface gives, with these limits: run
  rsp_independent does not fill the 8 shared entries with one core's
  responses, so the case in which the other core then waits for the mesh's
  credit is not run, and its bound of 20 cycles for the waiting core's last
  beats after it returns credits is the bench's own; run restart_snoop
  requires WAIT_RESUME within 8 cycles of the RESTART, not from the read at r
  that the interface gives; run restart_fence_idle writes RESTART in every
  other cycle, once from each offset, not in every cycle; and a flit in the
  first WAIT_RESUME cycle after a RESTART in a switch, which the RTL now flags
  as a protocol error (interface, section 6), is not run, because the bench
  cannot see that cycle in time. The Zingel-CDS protocol models and the slice
  pipeline model do not model the RESTART hold, the restarted pair's flits,
  the per-core response order or the reset's entry edge.
- Held snoops are answered only after RESUME, so a coherent access that needs
  a snoop of a restarted pair, the restarted cores' own included, waits for
  the RESUME, and 8 held snoops take all of the port's mesh snoop credits.
  Software must write RESUME without waiting for such an access (integration
  notes, section 4.3). A block that answered a restarted agent's snoops
  itself until that agent's first request would not need the rule; it would
  change the mesh port unit, and was not built.
- The revisions of earlier releases, and f1125_d, have the faults that the
  repairs mend (interface, section 9), and are delivered only at their own
  commits. The frozen tables of release 1.1's ECO levels keep placement but
  excuse every spare cell (spare_*), and were not narrowed to the spares that
  each ECO used, because those revisions are built and signed off at their
  own commits.
- Revision base_r is the base revision apart from the repairs, so it keeps
  core 0's priority for the last tracker entry (release 1.0's core-1
  starvation, below) and needs the request share rule of the integration
  notes, section 4.1. ECO C, which cures it, is in f1125_r. The router reads
  base_r's mesh port unit at -18.8 ps of setup on its output budget paths,
  which sign-off times at their late clock arrival and passes at +26.5 ps
  (run base_r_1).
- The partitions' port budgets were read again on the f1125_r layouts of run
  f1125_r_3 with the sign-off extraction (make f1125_r-port-budgets). Five
  classes have a context outside their budget: the slice's scan inputs (534.2
  against 355 ps), its earliest core inputs (45.3 ps before the mean against
  a minimum of 0) and, in slices 2 and 3, its core outputs (663.4 against
  625 ps), the mesh port unit's scan inputs (386.5 against 355 ps) and its
  earliest mesh inputs (51.9 ps before the mean). The budgets stand, and the
  integration notes, section 13.3, give each context figure beside its
  budget; flat timing and the top's sign-off run judge these paths whole. The
  slice's status outputs (576.0 against 590 ps), the mesh port unit's mesh
  outputs (588.0 against 615 ps) and its spine inputs at FF (8.5 against a
  minimum of 5 ps) lie inside their budgets. base_r's budgets were not read
  again.
- The slice's own sign-off reads +0.3 ps of hold in shift mode at FF on
  ctl_lag[1], at f1125 and at f1125_d, whose ECO leaves that path as it was.
  The cause: shift mode gives the ctl_* inputs no minimum input delay, where
  functional mode gives 10 ps, and the flow repairs hold on functional
  constraints only. It stands because the reading is against the partition's
  standalone budget: in its context the path leaves a top register and keeps
  at least +8.3 ps in flat timing (run f1125_2). An attempt to repair it in
  ECO D's layout, with the ctl_* inputs taken 10 ps early, was not kept,
  because ECO repair holds the base's nets and left the lead unrepaired.
- The f1125 top carries 109 hold cells in chains of three on 36 of slice 2's
  core snoop outputs, which sign-off passes with 97 ps or more of hold and
  169 ps or more of setup. They are surplus, as the mesh outputs' were at
  release 1.1, because only the chip's mesh outputs were kept out of the
  router's hold repair (run port_buffers_1).
- The grade's flow repairs hold on the slices' core inputs as if they came
  15 ps before the mean and on the AHB-Lite inputs 6 ps, and keeps the chip's
  mesh outputs out of hold repair, in its own sessions only. The committed
  constraints, which sign-off and the hand-off read, keep the interface's
  minimum delays (specification, section 18.4).
- Hold in flat timing across the hierarchy is +2.7 ps at FF on the base (run
  signoff_clean_1), +1.2 ps on the ECO revision (run eco_clean_1), and +2.2
  ps on eco_c and +1.0 ps on eco_abc (run release_2), a thin margin, though
  each level alone keeps 7 ps or more. OpenSTA, as a second
  timer on the same files, reads +1.2 ps and +1.6 ps (run flat_opensta_1).
- The ECO patches leave the gates of the old cones in place, driving nothing
  (116 in a slice and 27 at the top for ECO A and B, 85 and 98 more in the
  slices of eco_c and eco_abc for ECO C), because the frozen placement allows
  no base cell to be removed; they cost leakage and some switching power. In
  release 1.1 a slice has 2 spare gates and 3 spare flops left, the top 14
  gates and 4 flops in eco_c and 3 gates in eco_abc, and the mesh port unit
  none (run eco_c_1, integration notes section 10).
- The bump pattern is the feed model of the integration notes, not a chip's
  bump map. A 60 um checkerboard misses the top's IR share by 0.03% (run
  zingel_cds_ir_2).
- The base layout's spare flops have their clock and scan pins tied low, so an
  ECO flop is clocked from the nearest leaf of the existing tree and stitched
  into a chain by the ECO script, not found already on them. ECO B asked for
  flops already on a tree buffer and a chain, which is not met as written (run
  zingel_cds_eco_b_1). ECO C's turn register joins an existing fclk leaf and
  the chain in this way (run eco_c_1).
- The eco_c top has no frozen table: its layout is the base top's own, which
  the sign-off command will not compare with itself ("frozen.start is the
  final layout itself"). make eco-count-zingel_cds counts 0 cells changed (run
  eco_c_1).
- Release 1.0 (revisions base and eco) keeps core 0's priority for the last
  tracker entry, which holds core 1's requests back without bound while core
  0 keeps the tracker full (bench run tracker_share, run tracker_share_1), so
  the cluster must hold core 0 to 2 requests in any 8 cycles there, which
  shortens core 1's wait and does not bound it (integration notes, section
  4.1, runs tracker_share_2 and tracker_share_3). Release 1.1 cures it with
  ECO C, whose runs pass on both revisions.
- In releases 1.1 and 2.0, ECO C keeps the last free tracker entry for the
  core whose turn it is while that core is owed a request credit, even while
  its queue threshold holds the credit back. If the mesh withholds that core's
  write-data credits, the other core gets no credit for the last entry for as
  long (more than 300 cycles in bench run tracker_turn_threshold), which the
  interface does not bound (specification, section 13.4). Revision f1125_d
  cures it with ECO D, which hands the entry over after 24 held cycles (the
  reader's credit 26 cycles after the entry is freed); its four runs that test
  the hand-over fail on f1125.
- ECO D was meant as a metal-only change on release 2.0's spare cells. Three
  attempts missed 888 ps, the best by 3.4 ps on the slice's sts_req_idle
  output with 3 slew faults, and the committed metal-only stage ends at -9.7
  ps of setup, -1.6 ps of hold and 4 slew faults (run eco_d_1). What binds
  it: the count's held condition reads both cores' readiness, which the slice
  has only on the decision stage's critical nets (48 ps of slack, driven by
  AO32x1, AO331x1 and INVx1 cells), and the two gate kits and two spare flops
  nearest to that logic lie 8 to 10 um away. That stage is metal-only by its
  cell count (7 spare flops renamed, nothing added, moved or resized) and by
  the GDS base-layer XOR (make eco-d-metal-check). Revision f1125_d is laid
  under the specification's ECO rules instead: 41 cells changed, no base cell
  moved. The sign-off command keeps one list of open items and the locked
  tb/pending is that list, so this miss stands here and in the run record,
  not on a signoff/pending row.
- ECO D's five runs and tracker_turn_threshold now run in the second
  sign-off bench of f1125_d and f1125_r, and the split run of both revisions
  reaches ECO D's held condition and checks the idle reader's credit, which
  catches the drawn mutant in ECO D's logic with the design's twelve runs
  alone (26 of 30 on f1125_d, from the sign-off command's mutant check with
  that bench). The last release run of f1125_d (run release_4) predates both,
  and f1125_d has not been judged again; the locked tb/pending keeps its rows
  for f1125_d's mutant bar and record until then.
- The f1125_d slice has no committed record: its development run with
  --record failed on the same mutant bar, and its figures were not committed.
  The top's whole sign-off run of f1125_d was not made.
- ECO D's clears of its count at RESTART, a mode switch and frst_n cannot be
  seen at the ports (design review RD-2); a probe of the project's own runs
  reads the registers there, and the mutant without the RESTART and switch
  clears is kept apart as equivalent. The turn holder's wait is ECO C's bound
  plus one release when it becomes ready in a hand-over cycle (RD-4), which no
  run singles out. The slice pipeline model does not catch a count that runs
  while the other core is not ready (Zingel-CDS protocol models, 3.6).
- The bench does not check that the credit of a flit discarded between w and
  the RESUME write is neither returned nor counted as spent (interface,
  section 6); only a directed run outside the bench showed it. The reference
  model leaves a mismatch in the last two cycles before frst_n acts to the
  next register reads; only test=drain_flag_fault checks that case exactly.
- The slice pipeline model checks ECO C's rule in split mode at thresholds 1
  and 5 (queues of 3 and 6 entries), the latter without the liveness property
  and without snoop responses; the restart, the mode switch, the drain and the
  skid's hold on core 0 are outside the model (Zingel-CDS protocol models,
  sections 3.5 and 5).
- The slice pipeline model at the ECO A threshold was checked in split mode
  without snoop responses. With them, the searches with queues of 8 and 6
  entries were stopped past 168 and 226 million states and are unchecked. A
  5-entry queue passes without the liveness property (make model-split-snoop,
  run model_split_1), but at that size a spent request credit is never
  returned, so only the withheld side of the threshold is checked (Zingel-CDS
  protocol models, section 5).
- The SRAM timing views are typical only, so paths that touch an SRAM are
  estimates at SS and FF, as the sign-off command notes.
- On the delivered files the router reads the mesh port unit's output budget
  paths at -17.0 ps of setup slack at SS, where OpenSTA reads +23.4 ps and
  sign-off +23.3 ps. Cell and wire delays agree; the router takes the early
  clock arrival at the output delays' reference pin with reconvergence credit,
  OpenSTA and sign-off the late one (run handoff_5, integration notes section
  6.4). The hand-off check compares only the router with its own generating
  session.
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

The test command is `make ci`, which `.ci/run` calls. On the two revisions
that `make handoff` delivers, f1125_r and base_r, it runs the pair slice's
flow through global placement (placement for base_r, whose floorplan and scan
check follows), the equivalence of that netlist with the RTL, the early
sign-off of every level, the bench in the simulator, and the sign-off command
on sources (lock and design, and for f1125_r's slice the bench, coverage and
drawn mutants in the sign-off command's own Verilator build); and the reset
synchronizer check with its self-test. On the base revision it runs the
sign-off command on sources at every level with the locked bench. It also
runs the floorplan and scan check's self-test, the self-tests of the
project's other scripts and of the hand-off SDC, the order check of the ECO
patches, the benches of both release 1.1 revisions, of f1125 and of f1125_d,
the mutants of ECO C and ECO D with their self-tests and ECO D's equivalent
mutant, the self-tests of the spare and pin checks, and the lock and design
checks of the sign-off configurations of f1125 and f1125_d. Its last line is
the tally of the steps. From a clean clone at commit b122224 it passed 44 of
44 steps in 22 minutes; the later commits change only documents.

| Target | What it does |
|---|---|
| `make bench` | all testbench runs in the simulator (`make bench-verilator` as the sign-off command builds them) |
| `make bench-probe` | the runs listed in tb/pending, which fail on the current RTL and stay out of the design's run list |
| `make probe-share-wait`, `make probe-split-rate` | measurements outside the design's run list: core 1's wait under release 1.0's request share rule (run tracker_share_3), and the rate of a split pair whose cores send below full rate (run split_rate_1) |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make synth-LEVEL` | synthesis of one level |
| `make place-LEVEL`, `make gds-LEVEL` | layout of one level to placement or to GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, standalone SDC by mode, pin orders and sign-off timing and IR summaries of every level of revisions f1125_r and base_r in `build/handoff`, from current, signed-off inputs only (`HANDOFF_REVISIONS=f1125_r` or `base_r` for one of them). The revisions of earlier releases are delivered by `make handoff` at their commits: base and eco at f27b3fb, eco_c and eco_abc at fa5ad05, f1125 at becf710, f1125_d at 1a1f600 |
| `make handoff-check` | each delivered SDC read back without the sign-off helper, in OpenSTA and the router (`make handoff-selftest` runs its bad inputs) |
| `make handoff-unclocked` | the delivered partitions' registers that OpenSTA and the router see no clock edge at, in each mode (a measurement, not a check) |
| `make signoff` | revisions f1125_r and base_r from a clean checkout: every level of both from synthesis to GDS and views, the sign-off command at every level (`SIGNOFF_FLAGS=--release` for a release run, which compares with the committed record; records are written by runs of their own with `--record`), and the project's own checks on each (scan shift, four-state reset, flat timing, targets, spares, the top's pins against release 1.1's, the reset synchronizers, and for f1125_r the mesh port unit against release 2.0's). Releases 1.0, 1.1 and 2.0 are built by the same command at their commits, f27b3fb, fa5ad05 and becf710 |
| `make f1125_r-TARGET`, `make base_r-TARGET` | any target of the level flows and checks (`f1125_r-layout-pair_slice`, `base_r-flat-timing`, `f1125_r-port-budgets` ...) on revision f1125_r in `build/f1125_r` or base_r in `build/base_r`, with their constraints in `constraints/f1125_r` and `constraints/base_r` and base_r's settings in `flow/LEVEL/base_r.tcl` |
| `make reset-sync-check` | every register of a revision's RTL (`RESET_CHECK_REVISION`, f1125_r by default) clocked only, and each reset synchronizer a chain of plain flops (`make reset-sync-check-selftest` runs it on f1125_d, where it must fail) |
| `make eco-d-slice`, `make eco-d-top`, `make eco-d-checks` | outside `make signoff` and CI, last run at commit 84f374b: ECO D on f1125's slice under the ECO rules with its views, GDS, cell count and equivalence; the top carried over with new views and GDS; scan shift, four-state reset, flat timing, targets, spares after the ECO and the top's pins on f1125_d |
| `make eco-d-slice-route ECO_D_MODE=metal`, `make eco-d-metal-check` | ECO D's metal-only stage on the spare cells alone in `build/f1125_d_metal`, and its cell count and GDS base-layer XOR against f1125 (`make gds-base-xor`) |
| `make eco-d-start-check`, `make eco-d-budgets` | f1125's layouts against release 2.0's sums; the partition budgets read off f1125_d's flat timing |
| `make f1125-TARGET` | any target of the level flows and checks (`f1125-layout-pair_slice`, `f1125-flat-timing`, `f1125-port-budgets` ...) on revision f1125 in `build/f1125`, with its constraints in `constraints/f1125` and settings in `flow/LEVEL/f1125.tcl` |
| `make spare-check`, `make top-pins-check` | the grade's spares at every level; its top's outline and pins against release 1.1's (each with a `-selftest` target that runs its bad input) |
| `make flat-timing-opensta`, `make eco-flat-timing-opensta` | flat timing of either revision in OpenSTA, functional mode |
| `make port-budgets`, `make ir-sensitivity` | the partitions' budget use in flat timing; the top's IR drop under other bump patterns |
| `make eco-build-LEVEL` | outside `make signoff` and CI, last run at release 1.0's commit f27b3fb: one ECO's synthesis, patch, layout on the routed base, views, cell count and equivalence |
| `make eco-c-build-REVISION` | outside `make signoff` and CI, last run at release 1.1's commit fa5ad05: ECO C on the slice of eco_c or eco_abc, with its equivalence, and that revision's top carried over with new views and GDS |
| `make bench-eco REVISION=NAME` | the bench of a patched revision (eco_a, eco_b, eco, eco_c, eco_ac, eco_abc, f1125, f1125_d, f1125_r, base_r) with its ECOs' and repairs' runs |
| `make eco-check`, `make eco-c-mutants`, `make eco-d-mutants` | the ECO patches applied in reverse order (D after C); ECO C's and ECO D's runs against their hand-made mutants (`make eco-d-mutants-equivalent` runs the one kept apart as equivalent) |

`build/` holds everything that is generated. The flow reruns a stage only when
the content of one of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, placement and routing,
simulation and equivalence checking use the team's tools, whose versions,
commands and roles are given in `tools/README.rst`. The open tools OpenROAD,
OpenSTA, Yosys, Verilator and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), are used where they lie.
