.. ==============================================================
.. eco_checks_1.rst   Reset and targets checks on the ECO revision
.. ==============================================================

==========================================================
eco_checks_1: reset and targets checks of the ECO revision
==========================================================

1 Run
=====

The make signoff of run release_1 checked the ECO revision with the scan shift
simulation and flat timing only. The four-state reset check and the targets
script, which the base revision passed in the same run, had no ECO item. Both
now run on the ECO revision (make eco-xcheck and eco-targets, items of make
signoff from commit 9837ba3), and were run in the checkout of run release_1
on its ECO layouts, at that commit.

The reset check takes the ECO revision's RTL (both ECOs) and the ECO netlists
of the top and slices with the base mesh port unit. The targets script reads
the ECO layouts with the sign-off extraction of the ECO runs.

2 Results
=========

.. code-block:: text

   xcheck rtl: 75 control outputs, 0 failed
   xcheck netlist: 75 control outputs, 0 failed
   pair_slice      SLVT share                   1.7% of 20955                                        32%     PASS
   zingel_cds      channel u_slice1/u_slice0    0.13 um                                              12 um   PASS
   zingel_cds      clock fclk SS                2190 registers, 382 to 389 ps, mean 386, skew 7      none    report
   zingel_cds      SLVT share                   2.4% of 13861                                        32%     PASS
   mesh_port_unit  SLVT share                   5.6% of 48672                                        32%     PASS
   targets: 6 passed, 0 failed

Every control output of the ECO revision leaves X within its bound after
reset, in the RTL and in the netlists, and every target that the script
judges passes. The top's fclk count rises from 2,185 to 2,190 with ECO B's
five flops.
