.. ==============================================================
.. zingel_cds_ir_1.rst   Static IR drop of the top
.. ==============================================================

================================================
zingel_cds_ir_1: static IR drop at the bump pads
================================================

1 Run
=====

The routed top of run zingel_cds_route_1 was judged by the sign-off
command's power and IR checks (``--only power,ir``) with the workload run's
activity, 238.99 mW in all, each partition counted with the power of its
own run and each SRAM at 3 mW. The top's share of the 3% limit is 2.2%.
The drop adds up through the top's M8 and M9 mesh and the partitions'
grids, and the worst points lie inside the slices, between bump sites.

2 Causes and fixes
==================

The first whole run of the top fed nine VDD and nine VSS sites on a 60 by
100 um grid, each taken as one point on one M9 strap. With straps at the
first width the drop was 8.1%, and with the M8 and M9 straps widened to
2 um on a 6 um pitch, the kit's widest, it was 4.2% on VDD and 3.6% on VSS.
A single point on a 2 um strap overstates the drop at a bump, since a 16 um
pad lands on every strap of its net beneath it, so each site was then taken
as such a pad, three points along each of its straps. That left 2.5% on
VDD. The drop was then spread between the pads of one net, which were too
far apart for 4.3 W/mm2, so the pads were laid as a checkerboard of VDD and
VSS, first at 50 um and then at 40 um. The grid itself was not changed. The
integration notes give the final pattern.

3 Results
=========

The worst drop of each net, as the sign-off command reports it, is listed
below.

=======================================  ===========  ===========  =============
Sources                                  VDD (%)      VSS (%)      Folder
=======================================  ===========  ===========  =============
9 sites a net, one point, narrow straps  8.1          not read     first run
9 sites a net, one point, wide straps    4.16         3.58         zingel_cds
9 sites a net as 16 um pads              2.54         1.74         ir_try3
50 um checkerboard of 16 um pads         2.33         1.69         ir_try4
40 um checkerboard of 16 um pads         1.79         1.26         ir_try5
=======================================  ===========  ===========  =============

The worst VDD point of the last run lies in u_slice0 at (56.8, 261.9) um,
12.5 mV below the supply. Lines from the report:

.. code-block:: text

   PASS  power        4 of 4 items passed, 148 s
   drop/VDD | 1.7871 % (at most 2.2), 12.5 mV at u_slice0 (56.835, 261.943)
   drop/VSS | 1.2604 % (at most 2.2), 8.82 mV at u_slice0 (56.835, 261.916)

4 Whole run
===========

A whole sign-off run of the top with these sources and --record followed,
on the same layout. Every check passed or had nothing to judge, and its
figures were written to runs/signoff.csv. Lines from the report:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 68 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 574 s
   PASS  drc          3 of 3 items passed, 818 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS zingel_cds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

5 Unchecked
===========

The pads are an assumption of the integration notes, not a chip's bump map.
Current density is not judged by the sign-off command, and was not checked
here.
