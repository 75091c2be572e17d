.. ==============================================================
.. signoff_clean_1.rst   Base revision from a clean checkout
.. ==============================================================

==================================================
signoff_clean_1: make signoff from a clean checkout
==================================================

1 Run
=====

A fresh clone of the repository at commit 703516f, with build/ linked to an
empty folder, ran make signoff once. It synthesized the three levels, laid out
both partitions side by side and then the top, to GDS and timing views, ran a
whole sign-off run of each level with --record (the two partitions side by
side, four jobs each), and then the project's own checks: the scan shift
simulation, the four-state reset check, flat timing across the hierarchy and
the targets script. Every item passed, in 74 minutes of wall time on this
machine. The ECO revision was not part of this run.

=======================  ==========  ===============================================
Item                     Time (s)    Verdict
=======================  ==========  ===============================================
synthesis                6           PASS
layout of partitions     133         PASS
layout of the top        159         PASS
sign-off of partitions   2,403       SIGNOFF PASS pair_slice, SIGNOFF PASS
                                     mesh_port_unit
sign-off of the top      1,741       SIGNOFF PASS zingel_cds
scan shift simulation    14          PASS, 8 chains
four-state reset         1           PASS, 75 control outputs, RTL and netlist
flat timing              23          PASS, 6 sessions
targets                  9           PASS
=======================  ==========  ===============================================

2 Verdicts
==========

The last line of each level's run is listed below.

.. code-block:: text

   SIGNOFF PASS pair_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesh_port_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zingel_cds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because the run wrote its figures to
runs/signoff.csv. The kit has no antenna rules, and no level lists a fault of
its own or a committed view to rebuild.

3 Figures
=========

The main figures of each level are listed below, from the runs' reports.
Setup is at SS and hold at FF, with 5% derates and the specification's
uncertainty.

=====================  ==============  ==============  ==============
Figure                 pair_slice      mesh_port_unit  zingel_cds
=====================  ==============  ==============  ==============
setup slack            +52.2 ps        +23.3 ps        +19.2 ps
hold slack             +7.3 ps         +8.4 ps         +8.2 ps
static IR drop, VDD    0.47%           0.48%           1.73%
static IR drop, VSS    0.44%           0.47%           1.47%
power (TT, workload)   44.1 mW         49.8 mW         234.9 mW
synthesized cells      15,396          36,782          4,795
placed cells           20,814          48,672          13,810
die area               7,770.1 um2     14,605 um2      55,927 um2
clock skew             11.1 ps         18.2 ps         8.6 ps
=====================  ==============  ==============  ==============

The top's drop is taken at the feed model of the integration notes, 16 um
bump pads on a 50 um checkerboard, with each partition counted at the power of
its own run. The top's clock skew counts its own registers only. The project's
own checks gave these lines:

.. code-block:: text

   mode   corner check   worst ps unannotated  result
   func   SS     setup       17.0           0  PASS
   func   FF     hold         2.7           0  PASS
   shift  SS     setup      756.4           0  PASS
   shift  FF     hold         2.7           0  PASS
   scan-sim: zingel_cds scan_in[6] to scan_out[6], 2173 flops, 2173 inversions
   xcheck netlist: 75 control outputs, 0 failed
   zingel_cds      SLVT share                   2.3% of 13810           32%     PASS

4 Not run or open
=================

The ECO revision was not built or judged in this run. Hold in flat timing is
+2.7 ps at FF, a thin margin. The partitions' own runs read the SRAMs through
their typical-only views, so paths that touch them are estimates, as the
sign-off command notes.
