.. ==============================================================
.. zingel_cds_eco_b_1.rst   ECO B on the routed top
.. ==============================================================

===========================================
zingel_cds_eco_b_1: ECO B on the routed top
===========================================

1 Run
=====

ECO B adds a sticky drain-mismatch flag for each pair, set by a
mismatch while the pair's controller is in DRAIN or HOLD, read and
cleared at DRAIN_FLAG (0x20), and ORed into the pair's fclk fault bit.
The top's RTL of both ECOs was synthesized with the base's script, the
partitions kept as boxes (4,826 cells against the base's 4,795), and the
change was put into the routed top of run zingel_cds_route_1 (15,030
cells, from its saved copy) by make eco-layout-zingel_cds. The top was
built and is judged against the views and GDS of run pair_slice_eco_a_1
and the mesh port unit's base. make eco-equiv-zingel_cds proved the
final netlist equal to the patched RTL, with the five partitions
compared at their pins.

2 Patch
=======

z3 proved all 10,343 pairs that read equal on random words, and refuted
none. 12 registers take a new next state and 5 are new, as listed below.

=============================================  ====  =========================================
Registers                                      Bits  Cause
=============================================  ====  =========================================
u_ahb.read_live[3:0]                           4     DRAIN_FLAG read data
u_fault.u_fclk_side.clear_pending              4     a clear waits while the drain flag is set
u_fault.u_fclk_side.clear_request              4     a clear waits while the drain flag is set
u_fault.u_fclk_side.drain_flag (new)           4     the flags
u_ahb.write_flag (new)                         1     write strobe of DRAIN_FLAG
=============================================  ====  =========================================

The new cones were cut at 87 base nets, which left 55 gates and the five
registers. The four flags took the four spare flops of the fault
aggregator's kits, the nearest pairs first, and the write strobe, left
without one, became a new DFFHQNx1 beside the AHB-Lite decode. The spare
flops' clock pins are tied low in the base, so each new register takes
its clock from the leaf of the nearest fclk register (clknet_leaf_33,
34 and 38), and none of the five is on a scan chain.

11 of the 14 spare gates took a patch gate, 10 of them with a new master
of the same pin set. The other 44 gates were added and legalized with
every other cell locked (45 moved, the farthest 1.4 um). Repair of the
patch alone added 2 buffers and resized 11 cells. The 29 gates of the
old cones stay in place.

3 Routing
=========

Of the 163 nets whose pins changed or moved, 101 had wires, which were
taken out ahead of the incremental global route. Detailed routing
converged in four iterations (27, 5, 2, then 0 violations), and the
router's own check and the wiring check found nothing.

4 Results
=========

The base and the ECO are compared below. The flow's figures come from its
own extraction with the same constraints and the ECO slice's views for
both, and the base's sign-off figures from run zingel_cds_route_1. The
cell count is that of make eco-count-zingel_cds, which takes a spare
flop renamed in its own place as one change. Sign-off's frozen check
counts each of the four as a removed and an added cell (51 added, 4
removed, 11 resized, 0 moved).

=============================  ===========  ===========
Figure                         Base         ECO B
=============================  ===========  ===========
Setup WNS, SS (ps), flow       +45.5        +29.0
Hold WNS, FF (ps), flow        +12.3        +12.3
Setup slack (ps), sign-off     +46.7        +36.6
Hold slack (ps), sign-off      +11.7        +11.7
IR drop, VDD (%), sign-off                  2.18 (limit 2.2)
Cells                          15,030       15,077
Cells changed                               62 (0.41%)
Added / resized / renamed                   47 / 11 / 4
Removed / moved                             0 / 0
Limit of changed cells                      300 (2%)
Nets rerouted, sign-off                     181
Router violations                           0
=============================  ===========  ===========

The worst setup path after the ECO runs from ahb_haddr[6] through the
address decode and two new read-mux gates into u_ahb.read_live[2].

5 Sign-off
==========

The whole sign-off run of ECO B ended as follows:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  routing      6 of 6 items passed, 560 s
   PASS  clocks       16 of 16 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  bench        16 of 16 items passed, 1435 s
   PASS  drc          3 of 3 items passed, 2425 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail pair_slice: build/signoff/eco_pair_slice/report.json says FAIL
           fail mesh_port_unit: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zingel_cds_eco_b: run once with --record, and commit it
   SIGNOFF FAIL zingel_cds_eco_b (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

The run was given base, mesh_views and mesh_gds on the command line, for
the saved copies of the top and the mesh port unit. The bench item holds
the design's twelve runs and the four that both ECOs add
(credit_threshold, drain_full_rate, drain_flag, drain_flag_fault).

6 Open items
============

The ECO is not signed off. The items left are listed below.

* levels fails for the slices, whose run pair_slice_eco_a_1 fails on
  base slack and record, and for the mesh port unit, whose saved GDS no
  sign-off run of its own has judged. Both follow once the rebuilt bases
  are signed off and ECO A is rerun on its base.
* No figures are recorded for zingel_cds_eco_b, for the same reason as
  for ECO A.
* The spare flops of the base have their clock and scan pins tied low,
  so the provision that new flops reuse spares already on a clock tree
  buffer and a scan chain is not met. The five new registers add five
  sinks to fclk leaves, which the frozen table allows by name, and they
  are on no scan chain, so stuck-at faults in them are not testable by
  scan.
* No spare flop is left at the top, and 3 of its 14 spare gates.
* The IR drop of 2.18% is within 0.02 points of its limit with the
  top's current bump sources on the saved base's grid.
