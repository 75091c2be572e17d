.. ==============================================================
.. pair_slice_eco_a_1.rst   ECO A on the routed pair slice
.. ==============================================================

==================================================
pair_slice_eco_a_1: ECO A on the routed pair slice
==================================================

1 Run
=====

ECO A raises CREDIT_FREE_MIN from 1 to 4 in the pair slice. Its RTL copy
was synthesized with the base's script, libraries and constraints
(15,398 cells against the base's 15,358), and the change was put into
the routed base of run pair_slice_route_1 (22,554 cells, from its saved
copy) by make eco-layout-pair_slice with ECO_BASE_pair_slice pointing at
that copy. The slice's views, GDS and cell count were made in the same
target, and make eco-equiv-pair_slice proved the final netlist equal to
the patched RTL.

2 Patch
=======

The base's final netlist and the new synthesis were compared register
by register. Words on random inputs showed which next-state functions
differ, and z3 proved each pair that read equal: 6,809 pairs were
proved, and 41 that read equal on 65,536 random words were refuted.
A first patch built on random words alone missed some of these (free0[3]
and free1[3] to free1[6] among them, whose next state differs only in
rare counter states), and the equivalence check refuted it, which is
why every equal pair is now proved. 26 registers take a new next state,
listed below by group.

=======================================  ====  ===================================
Registers                                Bits  Cause
=======================================  ====  ===================================
free0 (core 0 free entries)              4     request grant at the new threshold
free1 (core 1 free entries)              7     request grant at the new threshold
owed_count and pulse, request, core 0    4     credits held back
owed_count and pulse, request, core 1    4     credits held back
ott_available                            7     tracker entries taken by grants
=======================================  ====  ===================================

The new cones were cut wherever a base net was proved to carry the same
function, at 72 base nets, which left 126 gates (4 of them inverters
from a complemented base net). Most of the patch is the counters' adder
logic (12 full adders among it), which synthesis rebuilt around the new
grant, rather than the compare itself.

12 of the 14 spare gates took a patch gate, 10 of them with a new master
of the same pin set (NAND2x1 to AND2x2 or OR2x2, NOR2x1 to XOR2x2,
XOR2x1 to AND2x2, BUFx2 and INVx2 to INVx1, OA21x2 to AO21x1). The other
114 gates were added beside the base cells on their nets and legalized
with every other cell locked (116 moved, the farthest 6.0 um). Repair of the patch alone, with every base
cell and untouched net held, added 8 buffers and resized 39 cells. The
105 gates whose outputs no longer reach a register stay in place, since
the frozen placement allows no base cell to be removed.

3 Routing
=========

Of the 246 nets whose pins changed or moved, 95 had wires, which were
taken out ahead of the incremental global route. Detailed routing went
on from the rest of the base's wiring and converged in four iterations
(21, 7, 3, then 0 violations). The router's own check, the wiring check
and the antenna check found nothing.

4 Results
=========

The base and the ECO are compared below. The flow's figures come from
its own extraction with the current constraints, read in the same way
for both. The base's sign-off figures are those of a run of the slack
checks alone on the base with the same constraints. The cell count is
that of make eco-count-pair_slice, and sign-off's frozen check counted
the same 122, 0, 10 and 3.

=============================  ===========  ===========
Figure                         Base         ECO A
=============================  ===========  ===========
Setup WNS, SS (ps), flow       -18.5        -18.6
Setup TNS (ps), flow           -44.6        -45.0
Hold WNS, FF (ps), flow        +8.2         +8.2
Setup slack (ps), sign-off     -5.4         -3.6
Hold slack (ps), sign-off      +7.8         +7.7
Cells                          22,554       22,676
Cells changed                               133 (0.59%)
Added / resized / moved                     122 / 10 / 3
Removed                                     0
Limit of changed cells                      451 (2%)
Nets rerouted, sign-off                     253
Router violations                           0
=============================  ===========  ===========

The setup misses of both columns are base paths from the response
registers to core*_rsp_flit, which the core output budget of 600 ps,
raised from 400 ps after the base was routed, no longer fits. No patch
cell lies on them, and the ECO leaves their slack within 0.4 ps.

5 Sign-off
==========

The whole sign-off run of ECO A ended as follows:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 91 s
   FAIL  slack        35 of 36 items passed, 169 s
           fail output_setup/func/SS: -0.003573 ns (at least 0), u_rsp.flit[66]$_DFF_P_/QN to core1_rsp_flit[66]; 2 of 736 endpoints miss, by 0.007066 ns in all
   PASS  routing      5 of 5 items passed, 752 s
   PASS  rtl          6 of 6 items passed, 756 s
   PASS  bench        15 of 15 items passed, 765 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1285 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pair_slice_eco_a: run once with --record, and commit it
   SIGNOFF FAIL pair_slice_eco_a (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

The bench item holds the design's twelve runs and the two of ECO A
(credit_threshold and drain_full_rate) as a second bench. An earlier
whole run of the same patch, made before the core and status output
budgets were raised and before the patch's repair held the base's
nets, passed every check but record, with a setup slack of +41.1 ps
and a hold slack of +7.7 ps.

6 Open items
============

The ECO is not signed off. The items left are listed below.

* Slack fails on two base paths to core1_rsp_flit and core0_rsp_flit,
  which the base alone misses by 5.4 ps under the current output
  budget. The base must be rebuilt against the current constraints,
  and the ECO then rerun on it with make eco-layout-pair_slice.
* No figures are recorded for pair_slice_eco_a, because those of a base
  that misses its budget would be replaced at once. The run on the
  rebuilt base is to be made with --record, and its row committed.
* The 105 gates of the old cones stay in place and still switch with
  their inputs. Two spare gates and all four spare flops are left.
* The run was made on the saved copy of the base, so the configuration
  was given base=build/eco_base_s1/pair_slice/final on the command line
  in place of its default build/pair_slice/final.
