.. ==============================================================
.. f1125_r_1.rst   Layout of revision f1125_r from synthesis
.. ==============================================================

===========================================
f1125_r_1: layout of the repaired revision
===========================================

1 Run
=====

Revision f1125_r is f1125_d's RTL with the repairs of the RESTART snoop hold,
the split-mode response order and the reset synchronizers. The repairs change
the slice and the top, so every level was laid out again from synthesis at
888 ps with the grade's settings and release 1.1's pins: make f1125_r-synth,
make -j2 f1125_r-layout-partitions and make f1125_r-layout-zingel_cds at
commit f105068, 4 threads a level. The whole build took 6 minutes. The own
checks then ran with the flow's extraction (make f1125_r-checks).

A first pass of the slice on a draft of the response path closed at +27.4 ps,
so the layout was judged sound before the bench was final. The top's first
global placement stopped on three unconstrained endpoints, the data pins of
the reset synchronizers' first stages, which frst_n and srst_n now reach in
place of asynchronous clears. The top's constraints for f1125_r give both
resets an input delay of 0 on fclk beside their one-period bound
(constraints/f1125_r), and the scan stitch lets such a synchronizer settle
stage by stage under the held reset, so that a chain still ends on a flop that
resets. The f1125 layouts rebuilt with the changed stitch script still equal
release 2.0's (make eco-d-start-check).

2 Results
=========

The flow's own figures after detailed routing and extraction are listed
below beside f1125's, setup at SS and hold at FF in ps.

==============  ===================  ===================  ============  ============
Level           Setup f1125_r        Hold f1125_r         Cells         Cells f1125
==============  ===================  ===================  ============  ============
pair_slice      +20.1 (f1125 +31.6)  +9.7 (f1125 +6.6)    22,300        21,336
mesh_port_unit  +31.3                +9.1                 48,819        48,819
zingel_cds      +15.8 (f1125 +17.5)  +11.3 (f1125 +9.4)   14,716        14,819
==============  ===================  ===================  ============  ============

Synthesis gives 16,299 cells a slice (f1125: 15,545), 37,188 for the mesh port
unit and 4,842 for the top. The per-core response lists add about 100
registers to a slice. The mesh port unit's RTL is unchanged and its layout
equals release 2.0's by the sums of its DEF (make f1125_r-mesh-check). No
level has a router violation, DRC marker, antenna, slew or capacitance fault.

The own checks passed, with these lines from their reports:

.. code-block:: text

   scan-sim: 3 passed, 0 failed
   xcheck rtl: 75 control outputs, 0 failed
   xcheck netlist: 75 control outputs, 0 failed
   func   SS     setup        0.7           0  PASS
   func   FF     hold         9.1           0  PASS
   shift  FF     hold         9.1           0  PASS
   flat-timing: 6 passed, 0 failed
   targets: 6 passed, 0 failed
   spare-check: 3 passed, 0 failed
   top-pins: 6039 pins compared, 0 differences
   reset-check: f1125_r: 511 register cells in 39 modules, 0 asynchronous, 0 synchronizer faults
   f1125_r-mesh-check: the mesh port unit's layout is release 2.0's

3 Open
======

Flat setup is +0.7 ps at SS with the flow's extraction, and +5.5 ps with
the sign-off extraction once every level's run had written it (make
f1125_r-checks again, run f1125_r_2), on the AHB-Lite input ahb_haddr[3] into
u_ahb.write_clear, a top path that passes a hold buffer which the router's
repair put there for the port's minimum delay of 0. The top alone keeps +15.8
ps. The margin is thin but not negative, and the run did not try to raise it.
The partition budgets read again on these layouts are in the integration
notes, section 13.3.
