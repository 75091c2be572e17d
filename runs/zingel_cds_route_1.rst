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
partitions' GDS, and signed off. The partitions are those of run
pair_slice_route_1 and the mesh port unit's layout of the same day,
read through their routed timing views. Setup was repaired at the slow
corner and hold at the fast one, with both corners' libraries and
views loaded, a setup margin of 15 ps after the tree and 5 ps on
global routes, and a hold margin of 10 ps. Signals route on M2 to M7
and clocks on M4 to M7. M8 and M9 hold only the supply mesh.

2 Port channels
===============

A first sign-off run of the partial checks on a layout with every
partition flush with the die edge failed on two counts. The 5,904 core
and mesh ports had no buffer of their own, since each port shape lay on
the partition pin behind it, and the same nets carried no parasitics,
since abutting shapes need no wire. The partitions' abstracts show no
cell behind a pin, so neither count can pass at the top while the
shapes meet. Every partition now stands 4.32 um (80 sites) in from its
die edge, and each core and mesh port has a buffer in that channel.
The spine column narrows from 34.0 to 25.3 um, and the die keeps its
1.6:1 outline. The hold of the core inputs, which the slices alone had
to cover before, can now be padded at the top as well.

This departs from the Zingel-CDS specification, section 8.2, which
places each slice flush with the die's west edge, and the floorplan
check reports it (run zingel_cds_fixes_1, section 4).

3 Clock trees
=============

The tree builder balances the top's registers against the latest path
inside each partition, which is the SRAMs' clock. Its first tree
clocked the partitions' registers 41 to 53 ps ahead of the top's at
the fast corner, so every partition clock pin then gets one delay
buffer, whose size and threshold are chosen for the partition's
earliest register to lead the top's mean by 12 ps at the fast corner.
That lead covers the hold of the core inputs. The insertion delay
inside a partition is read from the min_clock_tree_path of its view.
The extracted balance is listed below.

=========  ===============  ===============  ================  ================
Partition  Pin, SS (ps)     Inside, SS (ps)  Lead, SS (ps)     Lead, FF (ps)
=========  ===============  ===============  ================  ================
u_slice0   176.9            171.3            17.5              6.9
u_slice1   180.1            171.3            14.3              7.3
u_slice2   181.2            171.3            13.2              6.2
u_slice3   176.9            171.3            17.5              6.8
u_mesh     99.2             252.3            14.2              2.6
=========  ===============  ===============  ================  ================

The fclk tree has 90 buffers in 11 levels, and the top's 2,185 fclk
registers arrive at 365.7 ps (SS) and 219.3 ps (FF) on average, with
6.5 ps of skew. The sclk tree is four buffers for the aggregator's 31
registers.

The partitions' views would let the top spend on frst_sync_n and the
ctl\_ pins the slack that lies inside a partition, while the
partitions' SDC leaves the top 300 ps. Behind the tree the flow holds
each such path, from its launching clock pin, to 288 ps (the 300 ps
less the 12 ps lead) with a path delay of its own sessions. The
sign-off SDC is unchanged.

4 Results
=========

The stage summaries below are the flow's own. Slack at cts and global
route is estimated, and at finish it is read on the extracted layout.

===================  =======  =======  ============  =======
Figure               place    cts      global route  finish
===================  =======  =======  ============  =======
Setup WNS, SS (ps)   +41.6    +3.0     +28.7         +33.5
Hold WNS, FF (ps)    +19.9    +10.8    +11.2         +9.9
Cells                12,155   11,614   15,103        15,103
Overflow             0                 0
Router violations                                    0
===================  =======  =======  ============  =======

After the tree, repair took out 744 buffers of the placement and added
57 hold buffers. On global routes it added 2,251 buffers on long nets
and 1,238 hold buffers. After extraction the longest frst_sync_n path
is 195.5 ps and the longest ctl\_ path 229.0 ps, each counted from the
launching clock pin.

The merged GDS holds the top, both partitions' GDS and the kit's
cells. The SRAMs stay empty cells, as the partitions' GDS leave them.
Each cell that appears in more than one GDS is read once.
