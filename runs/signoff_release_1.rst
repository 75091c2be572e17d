.. ==============================================================
.. signoff_release_1.rst   Release runs of the base revision
.. ==============================================================

==================================================
signoff_release_1: release runs of the base levels
==================================================

1 Run
=====

A second fresh clone, at commit abd2800, ran make signoff with build/ on an
empty folder. Its layouts of all three levels, the scan shift simulation, the
four-state reset check, flat timing, the targets script and the ECO layouts
passed. Its sign-off runs had been asked for with --record and --release
together, which the sign-off command refuses: a release run compares its
figures with the committed record, which a run of its own must write. The
sign-off items of the base levels were then run again on the same layouts with
--release alone, comparing with the figures that run signoff_clean_1 recorded,
and every level passed, the record check included. The base layouts at
abd2800 reproduce those of 703516f, since no input of the base flow changed
between them. The two partitions ran side by side, then the top, in 66
minutes.

.. code-block:: text

   SIGNOFF PASS pair_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mesh_port_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zingel_cds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s

2 Not run
=========

The ECO configurations were not run with --release: their figures were first
recorded in run eco_clean_1 in the other checkout, and no release run followed.
So release 1.0, which needs a recorded and then a release run of every level
of both revisions from one clean checkout, is not named.
