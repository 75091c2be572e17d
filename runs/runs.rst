.. ==============================================================
.. runs.rst   Layout runs of the three levels
.. ==============================================================

======================
Zingel-CDS layout runs
======================

1 Runs
======

The pair slice (105.0 x 74.0 um, 7,770 um2), the mesh port unit
(49.4 x 295.9 um, 14,605 um2, 47.9 um wide before run
mesh_port_unit_route_4) and the top (186.9 x 299.2 um) are taken from
their netlists through placement, the clock tree, global and detailed
routing, fill, GDS and timing views, and each routed layout is judged by
a whole sign-off run. The runs
are listed below. Slack is sign-off's where the run reached it, and the
flow's own at the stage reached otherwise. Setup is at SS and hold at
FF, in ps. Cell area counts standard cells without fill and taps.

========================  ==============  ============  =======  =====  =======  ========  =====  ================
Run                       Level           Stage         Setup    TNS    Hold     Overflow  DRC    Cell area (um2)
                                          reached       WNS                      WNS
========================  ==============  ============  =======  =====  =======  ========  =====  ================
placement_1               pair_slice      place         +40.1    0               0
placement_1               mesh_port_unit  place         +56.5    0               0
placement_1               zingel_cds      place         -1.7     -1.7            0
pair_slice_cts_1          pair_slice      cts           +13.2    0      +10.0
pair_slice_cts_2          pair_slice      cts           +9.5     0      +10.0
pair_slice_route_1        pair_slice      sign-off      +54.8    0      +7.8     0         0      3,586
mesh_port_unit_route_1    mesh_port_unit  finish        +40.3    0      +8.4     0         0
mesh_port_unit_route_2    mesh_port_unit  sign-off      +56.5    0      +8.7     0         0      7,689
mesh_port_unit_route_3    mesh_port_unit  sign-off      +30.7    0      +9.1     0         0      7,664
zingel_cds_fixes_1        zingel_cds      place         +41.6    0      +19.9    0
zingel_cds_route_1        zingel_cds      sign-off      +46.7    0      +11.7    0         0      1,739
mesh_port_unit_route_4    mesh_port_unit  sign-off      +48.9    0      +7.8     0         0      7,887
zingel_cds_ir_1           zingel_cds      sign-off      +46.7    0      +11.7    0         0      1,739
signoff_clean_1           pair_slice      sign-off      +52.2    0      +7.3     0         0      3,399
signoff_clean_1           mesh_port_unit  sign-off      +23.3    0      +8.4     0         0      7,612
signoff_clean_1           zingel_cds      sign-off      +19.2    0      +8.2     0         0      1,641
eco_clean_1               pair_slice      sign-off      +35.1    0      +7.9     0         0      3,413
eco_clean_1               zingel_cds      sign-off      +15.1    0      +8.2     0         0      1,646
release_1                 pair_slice      sign-off      +52.2    0      +7.3     0         0      3,399
release_1                 mesh_port_unit  sign-off      +23.3    0      +8.4     0         0      7,612
release_1                 zingel_cds      sign-off      +19.2    0      +8.2     0         0      1,641
release_1 (ECO A)         pair_slice      sign-off      +35.1    0      +7.9     0         0      3,413
release_1 (ECO B)         zingel_cds      sign-off      +15.1    0      +8.2     0         0      1,646
f1125_1 (888 ps)          mesh_port_unit  route         -103.9                   0
f1125_2 (888 ps)          pair_slice      sign-off      +35.3    0      +0.3     0         0      3,445
f1125_2 (888 ps)          mesh_port_unit  sign-off      +37.5    0      +4.5     0         0      7,585
f1125_2 (888 ps)          zingel_cds      sign-off      +17.6    0      +10.4    0         0      1,705
eco_d_1 (metal-only)      pair_slice      finish        -9.7     -9.7   -1.6     0         0
eco_d_1 (ECO rules)       pair_slice      finish        +31.6    0      +6.6     0         0
f1125_r_3 (888 ps)        pair_slice      sign-off      +27.8    0      +4.9     0         0      3,572
f1125_r_3 (888 ps)        mesh_port_unit  sign-off      +37.5    0      +4.5     0         0      7,585
f1125_r_3 (888 ps)        zingel_cds      sign-off      +21.4    0      +9.8     0         0      1,727
base_r_1 (pass 2)         mesh_port_unit  route         -44.3    -8542  +10.0    0
base_r_1                  pair_slice      sign-off      +31.7    0      +7.6     0         0      3,540
base_r_1                  mesh_port_unit  sign-off      +26.5    0      +7.6     0         0      7,619
base_r_1                  zingel_cds      sign-off      +32.4    0      +8.2     0         0      1,720
========================  ==============  ============  =======  =====  =======  ========  =====  ================

2 Records
=========

The runs that changed the flow have records of their own:

* pair_slice_cts_1 and pair_slice_cts_2: the SRAM clock pins get buffers
  of their own on the level of the leaves.
* pair_slice_route_1: the pair slice from placement to SIGNOFF PASS.
* mesh_port_unit_route_2: the rail ends beside the remap SRAMs, the
  half-pitch M5 straps of the mesh port unit's grid in run
  mesh_port_unit_route_3, and the clock tree of that run.
* mesh_port_unit_route_4: the mesh port unit after its last RTL change,
  from synthesis to SIGNOFF PASS.
* placement_1: the first placement of all three levels at 941 ps.
* zingel_cds_fixes_1: the top's outline, reset path and scan chain ends.
* zingel_cds_route_1: the top from placement to its whole sign-off run.
* zingel_cds_ir_1: the top's static IR drop against the bump pattern.
* own_checks_1: the project's own checks on the routed levels.
* signoff_clean_1: one make signoff from a clean checkout at commit 703516f,
  every level SIGNOFF PASS and the own checks passing, in 74 minutes.
* hold_repair_1: the hold buffers by path class, the kit's hold buffers let
  into hold repair, and the partitions' hold budgets from flat timing.
* port_budgets_1: the partitions' port budgets and clock arrivals against
  flat timing of the layout as it stands.
* eco_clean_1: ECO A and ECO B on the clean base, both SIGNOFF PASS with
  the own checks on the ECO netlists.
* signoff_release_1: release runs of the three base levels at abd2800.
* handoff_2: the hand-off of both revisions and the check of its SDC.
* release_1: release 1.0, one make signoff with release bars from a clean
  checkout at f27b3fb, both revisions SIGNOFF PASS at every level and the own
  checks passing on both, in 144 minutes.
* handoff_3: the hand-off of both revisions at release 1.0, the check of its
  SDC and the registers that each timer leaves unclocked.
* flat_opensta_1: flat timing of both revisions read again in OpenSTA.
* tracker_share_1: the request credit share of a split pair with the tracker
  full, in which core 1 is held back without bound (a listed miss).
* eco_checks_1: the four-state reset check and the targets script on the ECO
  revision.
* handoff_4: every level of both revisions signed off again with the release
  bars on the release layouts, and the hand-off with the clock gates' test
  enables left free in the shift SDCs, which now pass the check in OpenSTA.
* zingel_cds_ir_2: the top's IR drop on one feed model, with the M7 straps at
  the partitions' pitch, and its sensitivity to other bump patterns.
* tracker_share_2: the request credit share of a split pair with core 0 held
  below full rate, in which core 1 meets its bound at 2 requests in 8 cycles.
* model_split_1: the slice pipeline model in split mode at the threshold
  with snoop responses, stopped at queues of 8 and 6 entries and passing at 5
  without the liveness property.
* handoff_5: the cause of the router's and OpenSTA's different readings of the
  mesh port unit's delivered output delays.
* eco_c_1: ECO C laid out on both released slices, proved equal to its RTL
  and judged with both tops.
* release_2: release 1.1, both revisions built and signed off from a clean
  checkout at fa5ad05 in 101 minutes.
* handoff_6: the hand-off of both release 1.1 revisions and its check.
* f1125_1: revision f1125 laid out from synthesis at 888 ps, in ten rounds
  judged by flat timing, the pin check and three partial sign-off runs.
* f1125_2: whole sign-off runs of every level of f1125, recorded.
* port_buffers_1: the top's buffers by the terminals that they join, on
  release 1.1 and on f1125.
* release_3: release 2.0, revision f1125 built and signed off from a clean
  checkout at becf710 in 114 minutes.
* handoff_7: the hand-off of release 2.0 and its check.
* eco_d_1: ECO D on release 2.0's slice, three metal-only attempts on its
  spare cells, and the layout under the ECO rules that closed.
* release_4: the release run of f1125_d at 4dcd950, which failed the
  slice's mutant bar and was stopped.
* tracker_share_3: core 1's wait under release 1.0's request share rule over
  52 runs of each release 1.0 revision, shorter than at full rate and not
  bounded by the rule.
* split_rate_1: the rate of a split pair whose cores send below full rate,
  less than a bundle a cycle while the two offer more.
* f1125_r_1: every level of the repaired revision f1125_r laid out again
  from synthesis at 888 ps, with the own checks on the flow's extraction.
* f1125_r_2: the recorded sign-off of every level of f1125_r, all three
  passing, with the own checks on the sign-off extraction.
* f1125_r_3: the restart of f1125_r mended and four faults that a review of
  it found fixed, the slice and the top laid out again, and every level
  signed off again with --record.
* base_r_1: the base RTL with the repairs laid out from synthesis at 941 ps
  with the pins of releases 1.0 and 1.1, in four passes, and every level
  signed off with --record.

Run mesh_port_unit_route_1 was laid out from the RTL as it stood before
a change to the merge table and the mesh port, and its sign-off
was stopped once that change was seen.

3 Pictures
==========

The pictures of the routed layouts, with the supply nets hidden, are
those of run signoff_clean_1 (pair_slice.png, mesh_port_unit.png and
zingel_cds.png).
The grade's are those of run f1125_2 (pair_slice_f1125.png,
mesh_port_unit_f1125.png and zingel_cds_f1125.png), the slice of ECO D's
that of run eco_d_1 (pair_slice_f1125_d.png), and the repaired revision's
those of run f1125_r_3 (pair_slice_f1125_r.png and zingel_cds_f1125_r.png;
its mesh port unit is release 2.0's), and revision base_r's those of run
base_r_1 (pair_slice_base_r.png, mesh_port_unit_base_r.png and
zingel_cds_base_r.png).
