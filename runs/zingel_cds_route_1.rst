.. ==============================================================
.. zingel_cds_route_1.rst   Top from placement to sign-off
.. ==============================================================

===============================================
zingel_cds_route_1: top routed and signed off
===============================================

1 Run
=====

The top of run zingel_cds_fixes_1 was taken through the stages cts,
route and finish of its own scripts, streamed to GDS together with the
partitions' GDS, and signed off. The top was synthesized again first,
since the mode controller's RTL had changed after the netlist of run
placement_1. The partitions are the pair slice's and the mesh port
unit's layouts from the new stitch, read through their routed timing
views. Setup was repaired at the slow corner and hold at the fast one,
with both corners' libraries and views loaded, a setup margin of 15 ps
after the tree and 5 ps on global routes, and a hold margin of 10 ps.
Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 hold only
the supply mesh.

2 Decisions
===========

2.1 Port channels
-----------------

A partial sign-off of a layout with every partition flush with the die
edge failed on two counts, both on the 5,904 core and mesh ports. Each
port shape lay on the partition pin behind it, so no port had a buffer
of its own and their nets carried no parasitics, since abutting shapes
need no wire. The partitions' abstracts show no cell behind a pin, so
neither count can pass at the top while the shapes meet. Every
partition now stands 4.32 um (80 sites) in from its die edge, and each
core and mesh port has a buffer in that channel. The spine column
narrows from 34.0 to 25.3 um, and the die keeps its 1.6:1 outline. The
hold of the core inputs, which only the slices covered before, can now
also be padded at the top.

This departs from the Zingel-CDS specification, section 8.2, which
places each slice flush with the die's west edge, and the floorplan
check reports it (run zingel_cds_fixes_1, section 4).

2.2 Clock balance with the partitions
-------------------------------------

The tree builder balances the top's registers against the latest path
inside each partition, which is the SRAMs' clock, and its tree clocked
the partitions' registers 41 to 53 ps ahead of the top's at the fast
corner. Each partition clock pin then gets one to three delay buffers,
of the size and threshold that bring the partition's earliest register
(the min_clock_tree_path of its view) nearest to 12 ps ahead of the
top's mean at the fast corner. That lead pays for the hold of the core
inputs. The balance of the final layout, extracted, is listed below.

=========  ============  ===============  =============  =============
Partition  Pin, SS (ps)  Inside, SS (ps)  Lead, SS (ps)  Lead, FF (ps)
=========  ============  ===============  =============  =============
u_slice0   225.3         171.3            4.5            10.7
u_slice1   224.9         171.3            4.9            11.6
u_slice2   217.7         171.0            12.4           10.1
u_slice3   210.7         173.3            17.1           11.0
u_mesh     143.1         252.6            5.4            11.0
=========  ============  ===============  =============  =============

The fclk tree has 107 buffers in 13 levels. The top's 2,185 fclk
registers arrive at 401.1 ps (SS) and 243.8 ps (FF) on average, with
8.8 ps of skew. The sclk tree is four buffers for the aggregator's 31
registers.

2.3 Control budgets in the flow
-------------------------------

Through the partitions' views the top could spend on frst_sync_n and
the ctl\_ pins the slack that lies inside a partition, where the
partitions' SDC leaves the top 300 ps. Behind the tree the flow holds
each such path, from its launching clock pin, to 288 ps (the 300 ps
less the 12 ps lead) with a path delay of its own sessions. The
sign-off SDC is unchanged. Before this, routed paths reached 331.6 ps
on frst_sync_n and 361.0 ps on ctl_lag.

2.4 Supply mesh
---------------

The first whole sign-off found no M9 wire at the bump sites, since the
grid had VSS straps to the left of VDD. With the sites on the straps
the drop was 8.1% against the specification's 2.2%, each bump feeding
one point of one strap as the Zingel-CDS integration notes, section 7,
describe. M8 and M9 now carry 2 um straps, the kit's widest, a VDD and
VSS pair every 6 um, with a VDD strap over each VDD site and a VSS
strap over each VSS site. That brought the drop to 3.9% (VDD) and 3.2%
(VSS) with the same sources and power, still over the limit (section 5).

3 Results
=========

The stage summaries below are the flow's own. Slack at cts and global
route is estimated, and at finish it is read on the extracted layout.

===================  =======  =======  ============  =======
Figure               place    cts      global route  finish
===================  =======  =======  ============  =======
Setup WNS, SS (ps)   +74.3    +7.2     +47.8         +45.5
Hold WNS, FF (ps)    +19.6    +10.2    +11.2         +12.3
Cells                11,940   12,101   15,030        15,030
Overflow             0                 0
Router violations                                    0
===================  =======  =======  ============  =======

On global routes repair added 1,788 buffers on long nets and 1,141 hold
buffers, after 43 hold buffers behind the tree. After extraction the
longest frst_sync_n path is 198.4 ps (u_slice3) and the longest ctl\_
path 222.0 ps (u_slice2/ctl_lag[0]), each from its launching clock pin.

The project's flat timing of all three levels' final netlists, with
the flow's extraction, passed in both modes:

.. code-block:: text

   func   SS     setup       29.5           0  PASS
   func   FF     hold         7.9           0  PASS
   flat-timing: 6 passed, 0 failed

The merged GDS holds the top, both partitions' GDS and the kit's
cells. The SRAMs stay empty cells, as the partitions' GDS leave them.
A cell that appears in more than one GDS is read once.

4 Sign-off
==========

The first whole run, on the netlist of run placement_1 and the 20 um
mesh, failed rtl and gatesim on the changed mode controller (pair 0
mode changed before the drain ended), structure on the unused AHB-Lite
address and data bits, electrical on the slew of test_mode at the mesh
port unit (0.274 ns against 0.2671), and ir on the sources. It was
stopped during drc once those were known. Each was then mended: the top
was synthesized again, the unused bits are listed under [[allow]] with
their reason, test_mode gets a strong buffer at its port, and the mesh
was redrawn (section 2.4).

The whole run of the final layout, after both partitions' own whole
runs had passed on the GDS that the top merges, gave these lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 197 s
   PASS  electrical   13 of 13 items passed, 197 s
   PASS  rtl          6 of 6 items passed, 182 s
   PASS  gatesim      24 of 24 items passed, 1023 s
   PASS  clocks       16 of 16 items passed, 1022 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  drc          3 of 3 items passed, 2171 s
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  ir           0 of 2 items passed, 663 s
           fail drop/VDD: 4.1559 % (at most 2.2), 29.1 mV at u_slice2 (56.835, 113.719)
           fail drop/VSS: 3.5846 % (at most 2.2), 25.1 mV at u_slice3 (56.835, 39.58)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL zingel_cds (not signed off): 28 passed; failed: record; open: ir

Its figures are a setup slack of +46.7 ps, a hold slack of +11.7 ps, a
clock skew of 9.2 ps over the top's registers, 239.0 mW with each
partition at the power of its own run, 15,030 placed cells and no
router violation. The drop with the 20 um mesh, read with the mesh
port unit's power taken from Liberty alone, was 8.1%.

5 Not done or not checked
=========================

The static drop stays over the limit with the bump sites as given, and
is pending with that reason. The spreading from each single feed point
through M8 and M9 is most of it, and their straps are already at the
kit's widest. Meeting 2.2% needs more sites, or each site over several
straps, which the Zingel-CDS integration notes would have to state.

The record check failed because runs/signoff.csv holds no figures of
the top. The run was made without --record, and the next whole run
takes it.

The DRC deck ran on 114 of the die's 570 windows, as the sign-off
command chooses. No run of the project's own checks was made on the
sign-off extraction, and flat timing used the flow's.
