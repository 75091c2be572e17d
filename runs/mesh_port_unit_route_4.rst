.. ==============================================================
.. mesh_port_unit_route_4.rst   Mesh port unit signed off
.. ==============================================================

==================================================
mesh_port_unit_route_4: mesh port unit signed off
==================================================

1 Run
=====

The mesh port unit was rebuilt from synthesis once a mesh ID counted as
in use only after its request had been presented, which adds a 64-bit
register of presented IDs to each port. Synthesis gave 37,619 cells
against 35,500 before, and the floorplan, sized at 45%
utilization, grew from 47.95 to 49.36 um wide at the same height of
295.9 um. The flow and its settings were those of run
mesh_port_unit_route_3, with the half-pitch M5 straps. Global routing
ended with no overflow and a setup WNS of +28.9 ps, and detailed routing
converged in eight iterations (2,770, 777, 366, 70, 39, then 0
violations). No ECO stage was needed.

2 Clock tree
============

The tree has 880 buffers, seven levels deep, and one BUFx8 for each remap
SRAM. The insertion delay and skew read by sign-off are listed below.
Port spread is the largest distance of a port register (4,989 of 12,324)
from the mean arrival, and its bar is 47 ps.

========  =====================  ================  =================
Corner    Mean insertion (ps)    Port spread (ps)  Clock slew (ps)
========  =====================  ================  =================
SS        280.3                  6.0
TT        210.4                  6.4               23.8 (limit 60)
FF        171.4                  10.7
========  =====================  ================  =================

The largest register skew over all corners is 18.9 ps.

3 Results
=========

The stage summaries and sign-off figures are compared below. Slack at
place, cts and global route is the flow's estimate.

==================  =======  =======  =============  ========
Figure              place    cts      global route   sign-off
==================  =======  =======  =============  ========
Setup WNS, SS (ps)  +56.4    +13.8    +28.9          +48.9
Setup TNS (ps)      0        0        0              0
Hold WNS, FF (ps)   +15.2    +10.0    +10.0          +7.8
Cells               43,206   51,010   51,608         51,608
Overflow            0                 0
Router violations                                    0
DRC markers                                          0
IR drop, VDD (%)    0.22                             0.48
==================  =======  =======  =============  ========

Hold repair at the fast corner added 7,555 buffers in all. Cell area is
7,887 um2 and utilization, macros and taps included, 61.1%.

4 Sign-off
==========

Lines from the sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 202 s
   PASS  ir           2 of 2 items passed, 1027 s
   setup/func/SS | 0.048942 ns (at least 0), u_port2.u_merge.u_arbiter.last_id[4]$_SDFFE_PP1P_/QN to u_port2.u_merge.srsp_flit[9]$_DFF_P_/D
   drop/VDD | 0.47843 % (at most 0.8), 3.35 mV at u_port0.u_remap.u_macro (27.67, 260.16)
   SIGNOFF PASS mesh_port_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run was made with --record, and later runs are compared with its
figures.

5 Not checked
=============

The wider die changes the mesh port unit's abstract, which the top's
floorplan reads. Paths through the SRAMs are timed by their typical-only
view. The hold slack of 7.8 ps at FF is the block alone, and flat timing
at the top was not run.
