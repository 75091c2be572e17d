.. ==============================================================
.. handoff_2.rst   Hand-off of both revisions from the clean checkout
.. ==============================================================

==================================================
handoff_2: hand-off views of both revisions
==================================================

1 Run
=====

make handoff ran in the checkout of runs signoff_clean_1 and eco_clean_1, at
commit abd2800 with two make changes of the following commit: the ECO
revision's sign-off folders are those that make signoff writes
(build/signoff/pair_slice_eco_a and zingel_cds_eco_b), and the ECO top's LEF
and Liberty views are written by the ECO flow, one corner a session, with the
ECO slice's and the base mesh port unit's views. Every level of both revisions
was delivered, each only after its inputs were found current and its sign-off
run passing:

.. code-block:: text

   handoff base/pair_slice: delivered in build/handoff/base/pair_slice
   handoff base/mesh_port_unit: delivered in build/handoff/base/mesh_port_unit
   handoff base/zingel_cds: delivered in build/handoff/base/zingel_cds
   handoff eco/pair_slice: delivered in build/handoff/eco/pair_slice
   handoff eco/mesh_port_unit: delivered in build/handoff/eco/mesh_port_unit
   handoff eco/zingel_cds: delivered in build/handoff/eco/zingel_cds
   handoff: 6 passed, 0 failed

Each folder holds GDS, LEF, Liberty for each corner, netlist, SPEF, the
standalone SDC by mode, pin orders, timing and IR summaries of the sign-off
run, its sources and a checksum manifest (860 MB in all).

2 Standalone SDC
================

make handoff-check reads each delivered SDC without the sign-off helper. The
router times every file as the original session does (largest gap 0.000 ps).
OpenSTA holds the same constraints for every functional SDC and the top's
shift SDC, and its slacks differ from the router's by up to 2.4 ps there, which
is listed and not judged. The partitions' shift SDCs fail the check in both
revisions, so 4 of the 6 levels fail it: their reference register sits behind a clock gate whose
enable test_mode holds at 1, where OpenSTA sees no rising edge, so it drops
every port delay of those files.

.. code-block:: text

   handoff_check: reference pin u_line.g_stage[0].srsp_q[14]$_DFF_P_/CLK has no rising edge of fclk at the slow corner, so its port delays are dropped
   handoff-check: 2 passed, 4 failed

The shift budgets of the partitions would need a reference
register that both timers see clocked, which is open.
