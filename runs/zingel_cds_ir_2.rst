.. ==============================================================
.. zingel_cds_ir_2.rst   Top IR drop on one feed model, with sensitivity
.. ==============================================================

=====================================================
zingel_cds_ir_2: top IR drop on one feed model
=====================================================

1 Run
=====

Run zingel_cds_ir_1 met the top's 2.2% share only after its sources were moved
from 9 sites to a 40 um checkerboard of 16 um pads, with the grid unchanged.
The chip's bump map is not known, so the integration notes now state one feed
model, a 50 um checkerboard of 16 um pads, and the grid was strengthened where
the worst drop lay. The sources of the top's configuration are written by
scripts/bump_sources.py, and make ir-sensitivity judges the same layout under
other patterns with the sign-off command's power and IR checks. The layout is
that of run signoff_clean_1 (commit 703516f), with each partition counted at
the power of its own run there (234.9 mW in all).

2 Cause and fix
===============

The worst point of every pattern lies inside a slice, where the slice's whole
current enters through the top's M7 straps and their vias onto the slice's M6
supply pins. The M7 straps stood at a 10.8 um pitch, so only every other pair
of the slice's M6 straps (5.4 um pitch) took vias from the mesh. M7 now has the
partitions' own pitch of 5.4 um. A trial of that change alone, on the earlier
layout with the mesh port unit's power missing, read 1.31% at the 40 um pattern
against 1.79% before, so the change was kept. M8 and M9 were already at the
kit's widest straps.

3 Results
=========

The drop of each net under each pattern, as the sign-off command reports it,
is listed below.

=============================================  =======  =======  ==============  ================
Bumps                                          VDD (%)  VSS (%)  Grid            Run
=============================================  =======  =======  ==============  ================
9 sites, 16 um pads                            2.54     1.74     M7 at 10.8 um   ir_try3 (ir_1)
40 um checkerboard                             1.79     1.26     M7 at 10.8 um   ir_try5 (ir_1)
50 um checkerboard (feed model)                1.73     1.47     M7 at 5.4 um    signoff_clean_1
40 um checkerboard                             1.33     1.14     M7 at 5.4 um    this run
60 um checkerboard                             2.23     2.00     M7 at 5.4 um    this run
9 sites, 16 um pads                            1.98     1.48     M7 at 5.4 um    this run
=============================================  =======  =======  ==============  ================

Lines from the runs:

.. code-block:: text

   ir-sensitivity sites: drop/VDD 1.9767 % (at most 2.2), 13.8 mV at u_slice2 (56.835, 113.719); drop/VSS 1.475 % (at most 2.2), 10.3 mV at u_slice3 (56.835, 39.58)
   ir-sensitivity checkerboard40: drop/VDD 1.3333 % (at most 2.2), 9.33 mV at u_slice0 (56.835, 261.943); drop/VSS 1.1419 % (at most 2.2), 7.99 mV at u_slice0 (56.835, 261.916)
   ir-sensitivity checkerboard60: drop/VDD 2.2306 % (at most 2.2), 15.6 mV at u_slice2 (56.835, 113.719); drop/VSS 2.003 % (at most 2.2), 14 mV at u_slice0 (56.835, 261.916)

The feed model leaves 0.47% of the share, and the 9-site pattern, which missed
before, now passes with 0.22% to spare. A 60 um checkerboard misses by 0.03%.

4 Not checked
=============

The power is not cut: the SRAMs (3 mW each, and their Liberty power) carry
most of the block's 235 mW, and the hold buffers that run hold_repair_1 removed
were not measured apart. Current density is not judged by the sign-off command
and was not checked here. The pads are a model, not a chip's bump map.
