.. ==============================================================
.. zingel_cds_fixes_1.rst   Top outline, reset path and scan ends
.. ==============================================================

===============================================================
zingel_cds_fixes_1: top outline, reset path and scan chain ends
===============================================================

1 Run
=====

Run placement_1 left three faults in the placed top. The top was taken
again through floorplan, scan, global and place with the fixes below,
against the partitions' routed timing views and on the synthesis of
run placement_1. Timing was read at SS with ideal clocks and placement
parasitics. The same stages of the earlier flow were run on the same
netlist and views, so that both columns of the table in section 3 are
read alike.

2 Causes and fixes
==================

Outline. The die was sized from a fixed 20 um spine column, and the
mesh port unit came out 47.9 um wide against the planned 31 um, which
gave 1.73:1. The width now follows from the height (1,108 rows, 299.16
um) and the aspect of 1.6, and the spine column takes what the
partitions leave. Each partition's origin is put on a multiple of the
M4 and M6 pitch (0.192 um), since its side pins lie on its own tracks
and the router found no access to 3,087 of them otherwise. The slices
therefore stand 0.13 um apart.

Reset path. The top's frst_sync_n net fed the five partition pins and
about 2,200 synchronous resets of the top as one net, so the partition
pins ended deep in its buffer tree. The partition pins now have a
driver of their own, a copy of the gate that drives frst_sync_n. The
fclk reset synchronizer, that copy and the four mode controllers are
fenced during global placement in the spine column, midway between the
lowest and the highest frst_sync_n pin. Mode controllers placed level
with their own pairs were tried first, and missed setup by 40 ps on
the AHB-Lite write data that they decode, 240 um from the north pins.
No budget and no RTL was changed.

Scan ends. The stitch ordered each chain by location only, so chains
4 to 6 ended on data flops without a reset, and scan_out[4] to [6] stayed
unknown after reset with scan_en low. The stitch now holds the resets
asserted by case analysis, with each reset synchronizer's output at the
value that its asynchronous pin forces, and takes a flop whose D input
then settles to a constant as one that resets. If a chain's serpentine
does not end on such a flop, the one nearest its end is moved to the
end. No logic is added. The pair slice's chain already ended on a flop
that resets, and its global stage came out identical with the new
stitch. The mesh port unit's two chains did not, and its layout has
been run again from the global stage since.

3 Results
=========

The figures below are from the placed top, with the earlier flow in the
first column.

=======================================  ================  ================
Figure                                   Before            After
=======================================  ================  ================
Die (um)                                 173.0 x 298.9     186.9 x 299.2
Height to width                          1.73              1.60
Spine column width (um)                  20.0              25.3
Worst frst_sync_n arrival (ps)           351.6 (u_mesh)    274.3 (u_mesh)
Worst ctl\_ arrival (ps)                 371.0             301.3
Setup WNS, SS (ps)                       +46.9             +41.6
Hold WNS (ps)                            +20.5             +19.9
Placed cells                             5,861             12,153
scan_out bits unknown after reset        4, 5, 6           none
=======================================  ================  ================

Arrivals count from the launching clock edge with ideal clocks. Run
placement_1 read 491.6 ps for frst_sync_n against the placed
partitions' views. The cells after the fix include the 5,904 port
buffers of run zingel_cds_route_1, whose floorplan these figures come
from. That run gives the routed paths against the 300 ps of the
Zingel-CDS specification, section 9.

Lines from the four-state reset check, before on the placed netlists
and after on the final netlists of all three levels, the mesh port unit
laid out again with the new stitch:

.. code-block:: text

   before  FAIL netlist scan_out[4]: unknown in 64 of 64 cycles after reset
   before  FAIL netlist scan_out[5]: unknown in 64 of 64 cycles after reset
   before  XPORT scan_out[6] unknown 64 of 64
   after   xcheck netlist: 75 control outputs, 0 failed

The scan shift simulation passed on all eight chains of the final
netlists, with the mesh port unit's chains of 6,162 flops each.

The chain report of the top after the fix:

.. code-block:: text

   chain 0  scan_in[6]   scan_out[6]  clock fclk  flops  2173  resets   181  first u_spine_dn0.out_rsp_flit\[120\]$_DFF_P_  last u_spine_up0.out_wdat_valid$_DFF_P_
   chain 1  scan_in[7]   scan_out[7]  clock sclk  flops    21  resets    21  first u_fault.u_sclk_side.si_fault$_DFF_P_  last u_fault.u_sclk_side.set_seen\[2\]$_DFF_P_

4 Not done or not checked
=========================

Before the mesh port unit was laid out again in the build tree, a run
of its stages outside it with the new stitch reached detailed routing
with no violation, and setup +16.3 ps and hold +10.0 ps at global
route, against +14.7 and +10.0 ps with the old chains.

The floorplan check of the final top misses six items. The five
partitions no longer stand flush with the die edges (run
zingel_cds_route_1 gives the reason), and one mesh port
(mesh0_srsp_credit) lies outside the height of its slice by less than
0.2 um, since the slices stand a pitch step apart while the mesh port
unit's port bands do not.
