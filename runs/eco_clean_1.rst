.. ==============================================================
.. eco_clean_1.rst   ECO revision on the clean base
.. ==============================================================

=================================================
eco_clean_1: ECO A and ECO B on the clean base
=================================================

1 Run
=====

The ECO revision (ECO A in every pair slice, ECO B in the top, the mesh port
unit unchanged) was built on the routed bases of run signoff_clean_1, in the
same checkout brought to commit abd2800. The make signoff items of the ECO
revision ran alone: each ECO's synthesis of its patched RTL, patch of the
changed cones into the routed base, incremental routing, fill, views, GDS,
cell count and equivalence, then the whole sign-off of each ECO configuration
with --record, the scan shift simulation and flat timing on the ECO netlists.
Every item passed, in 64 minutes. The base's layouts were not touched: the
sign-off command's frozen check found no change to the floorplan, pins,
macros or clock tree at either level. Runs pair_slice_eco_a_1 and
zingel_cds_eco_b_1 record the same scripts on an earlier base.

.. code-block:: text

   SIGNOFF PASS pair_slice_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zingel_cds_eco_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: 6 passed, 0 failed

2 Changes
=========

The changes of each ECO against its base, as scripts/eco_count.py and the
sign-off command count them, are listed below.

=============================  ==================  ==================
Figure                         ECO A (pair slice)  ECO B (top)
=============================  ==================  ==================
base cells                     20,818              13,815
cells added                    141                 51
cells renamed (spare flops)    0                   4
cells resized (spares)         11                  10
cells moved                    5                   0
cells changed                  152 (0.73%)         65 (0.47%)
limit (2%)                     416                 276
flops added to scan chains     0                   5
equivalence with patched RTL   proved              proved
=============================  ==================  ==================

ECO B's four flag registers take the base's spare flops and its write strobe
a new scan flop. Each is clocked from the nearest leaf of the existing fclk
tree and inserted into the top's fclk chain ahead of the nearest chained flop,
which grew from 2,173 to 2,178 flops. The patch gates that no longer drive a
register stay in place (116 in the slice, 27 at the top), because the frozen placement allows
no base cell to be removed.

3 Timing and drop
=================

Slack before and after each ECO is listed below, in ps. Before is the routed
base in the flow's own timing, and after is the ECO's whole sign-off run.

=============================  ==================  ==================
Figure                         ECO A (pair slice)  ECO B (top)
=============================  ==================  ==================
setup at SS, base (flow)       +40.4               +16.8
setup at SS, ECO (flow)        +25.1               +11.9
setup at SS, ECO (sign-off)    +35.1               +15.1
hold at FF, ECO (sign-off)     +7.9                +8.2
static IR drop, VDD            0.47%               1.73%
flat timing, func              setup +12.3, hold +1.2 at FF
flat timing, shift             hold +1.3 at FF
=============================  ==================  ==================

The router rerouted only the nets whose pins changed or moved: in the slice
260 nets were touched, of which 85 had their wires taken out and routed again,
and at the top 105 of 177. Flat hold across the hierarchy is +1.2 ps at FF on the ECO revision, a
thin margin.

4 Not run
=========

The ECO revision has not been through a release run (--release), and no
single make signoff from a clean checkout has built and passed both revisions
in one run.
