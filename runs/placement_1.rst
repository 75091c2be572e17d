.. ==============================================================
.. placement_1.rst   First placement of the three levels
.. ==============================================================

=============================
Run placement_1: trial layout
=============================

1 Setup
=======

Each level was synthesized from the first full RTL (commit 4ab9408) and taken
through floorplan, scan swap, global placement, scan stitch and detailed
placement with ``make place-LEVEL``. Timing was read at SS with the functional
constraints, 5% derates, uncertainty, scan flops and clock gates in, and ideal
clocks, after placement parasitics. Congestion was read from global routing on
the placed design.

2 Results
=========

The figures of each level are given below.

==============  ============  ===========  ======  ========  =========  ==========
Level           Die (um)      Util. (%)    Cells   WNS (ps)  TNS (ps)   Overflow
==============  ============  ===========  ======  ========  =========  ==========
pair_slice      105.0 x 74.0  45.0 / 52.5  17,943  +40.1     0          0
mesh_port_unit  47.9 x 295.9  45.0 / 54.1  41,283  +56.5     0          0
zingel_cds      173.0 x 298.9 15.9         5,816   -1.7      -1.7       0
==============  ============  ===========  ======  ========  =========  ==========

Utilization is given at the floorplan and after placement. The top's figure
counts its own cells over the area outside the partitions. The worst paths
were the tracker's live bits in the slice (+37 to +45 ps), the merged
snoop-response flit in the mesh port unit, and the synchronized reset into
u_mesh at the top (-1.7 ps), which needs 491 ps of top wiring against a
300 ps budget outside the partition. The densest global-route cells were at
114% (slice) and 117% (mesh port unit), on under 1% of the area.

3 Decisions
===========

Every level is within the 47 ps (5% of the period) that placement may miss
by, so the RTL needed no timing change at this stage. Two faults of the top
followed from the run:

* The top came out 1.73:1 against the specification's 1.6:1, because the
  mesh port unit is 47.9 um wide rather than the planned 31 um. Its first
  synthesis gave 35,691 cells against 19,000, mostly the merge tables and
  snoop hold queues in flops. The die keeps 1.6:1 by widening the spine
  column, which holds logic and is not a plain channel.
* The reset path is shortened by placing the fclk reset synchronizer in the
  middle of the spine column.

The slice is under its planned size (15,358 synthesized cells against 20,000)
with OTT_ENTRIES at its largest accepted value of 64. Nothing was added to
reach the planned size.
