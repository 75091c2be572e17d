.. ==============================================================
.. handoff_6.rst   Hand-off of release 1.1
.. ==============================================================

==================================
handoff_6: hand-off of release 1.1
==================================

1 Run
=====

In the checkout of run release_2, at commit fa5ad05, make handoff delivered
every level of both release 1.1 revisions, eco_c and eco_abc, after checking
that each level's sign-off run had read its files as they stand and passed,
and make handoff-check read every delivered SDC back in OpenSTA and in the
router.

.. code-block:: text

   handoff eco_c/zingel_cds: inputs current, sign-off run build/signoff/zingel_cds_eco_c PASS
   handoff eco_abc/pair_slice: inputs current, sign-off run build/signoff/pair_slice_eco_ac PASS
   handoff: 6 passed, 0 failed
   handoff-check eco_abc/zingel_cds/shift: PASS
   handoff-check: 6 passed, 0 failed

The hand-off took 1 minute 36 seconds and the check about 6 minutes. The
router's reading of the mesh port unit's output delays is that of run
handoff_5, and the files are unchanged from release 1.0's for that level.
make handoff-unclocked was not run on these files.
