.. ==============================================================
.. mesh_port_unit_route_2.rst   Rail ends beside the remap SRAMs
.. ==============================================================

==================================================
mesh_port_unit_route_2: IR drop beside remap SRAMs
==================================================

1 Run
=====

The mesh port unit (47.9 x 295.9 um) was rebuilt from synthesis after
the merge table and port RTL had changed, since run mesh_port_unit_route_1
had been laid out from the earlier RTL and its sign-off was stopped. The
flow was the same as for the pair slice: a tree of about 900 buffers,
eight levels deep, with one BUFx8 for each remap SRAM, repair at the slow and
fast corners, and no overflow at global route. Detailed routing converged
in seven iterations with no violation left.

2 Clock tree
============

The insertion delay and skew that sign-off read on the final layout (run
mesh_port_unit_route_3) are listed below. Port spread is the largest
distance of a port register (4,729 of 12,040) from the mean arrival, and
its bar is 47 ps.

========  =====================  ================  =================
Corner    Mean insertion (ps)    Port spread (ps)  Clock slew (ps)
========  =====================  ================  =================
SS        287.0                  5.9
TT        214.8                  6.9               23.1 (limit 60)
FF        174.9                  7.9
========  =====================  ================  =================

The largest register skew over all corners is 13.3 ps.

3 Cause
=======

Sign-off failed on the static drop of VDD, 0.897% against the
specification's 0.8%, at a BUFx16f clock root (``clkbuf_0__12610_``, the
root below the clock gate of ``u_port3.u_wdat_mid``) at (20.9, 30.0) um.
The rows west of each remap SRAM end at x = 21.79 um, the halo's edge,
and the nearest M5 strap of the cell grid lies at x = 21.90 um, over the
halo, where it meets no rail. The last 5.3 um of every such rail thus hung
from the single strap at x = 16.50 um. The map of the worst drop in
6 x 20 um bins showed 6.3 mV in that bin and 3.9 mV at most elsewhere.

4 Fix
=====

The mesh port unit has a power grid of its own in which the M5 straps of
the cell grid run at 2.7 um instead of 5.4 um. Every rail end then lies
within 2.7 um of a strap. The other straps, the SRAM grid and the pins on
M6 are unchanged. The straps take about four more M5 tracks in every
5.4 um.

5 Reports
=========

Lines from the sign-off report of this run:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 850 s
           fail drop/VDD: 0.89657 % (at most 0.8), 6.28 mV at clkbuf_0__12610_ (20.898, 29.97)
   PASS  slack        36 of 36 items passed, 269 s
   PASS  clocks       10 of 10 items passed, 1951 s

6 Before and after
==================

The two layouts are compared below. The drop at placement is the flow's
own estimate at default activity. The others are sign-off's. The worst
drop of run mesh_port_unit_route_3 lies inside an SRAM, whose 3 mW the
drop budget assumes.

=========================  ======================  ======================
Figure                     mesh_port_unit_route_2  mesh_port_unit_route_3
=========================  ======================  ======================
IR drop at placement (%)   0.38                    0.19
IR drop, VDD (%)           0.897                   0.478
Setup WNS, SS (ps)         +56.5                   +30.7
Hold WNS, FF (ps)          +8.7                    +9.1
Port spread (ps)           8.5                     7.9
Clock slew, TT (ps)        23.7                    23.1
Cell area (um2)            7,689                   7,664
Router violations          0                       0
=========================  ======================  ======================

Port spread is the worst corner's. Setup slack fell by 26 ps with the new
grid. The worst path of run mesh_port_unit_route_3 runs inside the merge
table of port 3 (``u_merge.u_arbiter.last_id`` to ``u_merge.srsp_flit``).
Whether the straps or the new placement cost the time was not studied.
The sign-off report of run mesh_port_unit_route_3 read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1152 s
   drop/VDD | 0.47843 % (at most 0.8), 3.35 mV at u_port0.u_remap.u_macro (26.968, 260.16)
   setup/func/SS | 0.030667 ns (at least 0), u_port3.u_merge.u_arbiter.last_id[1]$_SDFFE_PP1P_/QN to u_port3.u_merge.srsp_flit[13]$_DFF_P_/D
   SIGNOFF FAIL mesh_port_unit (not signed off): 26 passed; failed: gatesim

7 Not checked
=============

The gatesim item of the reset test failed on both runs from a random and
an all-ones start, on the synthesized and the final netlist alike, with
the bench's mesh model reporting extra credits at cycle 51. The layout
plays no part in it, and it was left to the RTL and testbench.
