.. ==============================================================
.. flat_opensta_1.rst   Flat timing in OpenSTA at release 1.0
.. ==============================================================

==================================================
flat_opensta_1: flat timing read by a second timer
==================================================

1 Run
=====

Flat hold across the hierarchy is the thinnest margin of the block, +2.7 ps on
the base revision and +1.2 ps on the ECO revision in the router (run
release_1), and the hand-off check had shown OpenSTA's hold slack 1.1 to 1.7
ps below the router's at each level (run handoff_3). The flat sessions were
therefore run again in OpenSTA, in the checkout of run release_1 at commit
087d6ed, with the same netlists, sign-off extraction and constraints (make
flat-timing-opensta and eco-flat-timing-opensta). Only the functional mode was
read, since OpenSTA leaves the partitions' gated registers without a clock in
shift mode. The router's sessions were run again at the same commit and gave
the figures of run release_1 unchanged. The flat-timing self-test with
OpenSTA as the timer failed its bad case as expected.

2 Results
=========

The worst slack of each session is given below, in ps.

========  ======  ======  ============  ============
Revision  Corner  Check   Router        OpenSTA
========  ======  ======  ============  ============
base      SS      setup   +17.0         +17.8
base      FF      hold    +2.7          +1.2
ECO       SS      setup   +12.3         +15.8
ECO       FF      hold    +1.2          +1.6
========  ======  ======  ============  ============

Both timers find no negative slack in either revision. OpenSTA's worst hold
path on the base revision runs from the AHB-Lite address input to a register
of the top's AHB-Lite decode, through two of the kit's hold buffers:

.. code-block:: text

   213.5  213.5   clock network delay (propagated)
    21.5  270.6 v hold7352/Y (HB2xp67_ASAP7_75t_R)
          270.6   data arrival time
   254.6  254.6   clock network delay (propagated)
     6.7  269.4   library hold time
            1.2   slack (MET)

The margin stays thin under both timers. It was not widened, since that needs
another hold round at the top and a new sign-off of both revisions.
