.. ==============================================================
.. handoff_7.rst   Hand-off of release 2.0
.. ==============================================================

==================================
handoff_7: hand-off of release 2.0
==================================

1 Run
=====

In the checkout of run release_3, at commit becf710, make handoff delivered
every level of revision f1125 after checking that each level's sign-off run
had read its files as they stand and passed, and make handoff-check read every
delivered SDC back in OpenSTA and in the router.

.. code-block:: text

   handoff f1125/zingel_cds: inputs current, sign-off run build/signoff/zingel_cds_f1125 PASS
   handoff_sdc: zingel_cds.func.sdc, 12062 port delays, reference pins resolved
   handoff: 3 passed, 0 failed
   handoff-check f1125/mesh_port_unit/shift: PASS
   handoff-check: 3 passed, 0 failed

The hand-off took 49 seconds and the check 3 minutes 22 seconds. The
delivered constraints are those of constraints/f1125. OpenSTA's slacks on the
delivered SDCs differ from the generating session's by up to 26.0 ps, on the
mesh port unit in functional mode, for the reasons of the integration notes,
section 6.4, and are listed but not judged. make handoff-unclocked was not
run on these files.
