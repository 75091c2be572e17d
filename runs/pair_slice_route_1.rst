.. ==============================================================
.. pair_slice_route_1.rst   Pair slice from placement to sign-off
.. ==============================================================

====================================================
pair_slice_route_1: pair slice routed and signed off
====================================================

1 Run
=====

The placed pair slice (105.0 x 74.0 um, 17,943 cells, setup WNS +40 ps at
placement) was taken through the stages cts, route and finish, streamed
to GDS and written as timing views at the slow, typical and fast corners.
The clock tree uses the SRAM clock buffers of run pair_slice_cts_2. Setup
was repaired at the slow corner and hold at the fast one, with both
libraries loaded, a setup margin of 15 ps after the tree and 5 ps on
global routes, and a hold margin of 10 ps. Global routing ended with no
overflow and a setup WNS of +35.7 ps, so detailed routing went ahead. It
converged in seven iterations (1,563, 360, 168, 50, 30, then 0
violations). No ECO stage was needed.

2 Clock tree
============

The tree has 331 buffers (BUFx8, BUFx12f and BUFx16f in LVT), six
levels deep, and four BUFx8 of its own for the SRAMs. The insertion delay
and skew read by sign-off are listed below. Port spread is the largest
distance of a port register (1,773 of 5,365) from the mean arrival, and
its bar is 47 ps.

========  =====================  ================  =================
Corner    Mean insertion (ps)    Port spread (ps)  Clock slew (ps)
========  =====================  ================  =================
SS        207.6                  6.7
TT        150.8                  6.9               30.3 (limit 60)
FF        119.7                  7.9
========  =====================  ================  =================

The largest register skew over all corners is 14.4 ps.

3 Results
=========

The stage summaries and sign-off figures are compared below. Slack at
place, cts and global route is the flow's estimate. The last column is
the sign-off run of the routed layout.

==================  =======  =======  =============  ========
Figure              place    cts      global route   sign-off
==================  =======  =======  =============  ========
Setup WNS, SS (ps)  +40.1    +9.5     +35.7          +54.8
Setup TNS (ps)      0        0        0              0
Hold WNS, FF (ps)   +20.3    +10.0    +11.2          +7.8
Cells               17,943   21,451   22,554         22,554
Overflow            0                 0
Router violations                                    0
DRC markers                                          0
IR drop, VDD (%)    0.43                             0.47
==================  =======  =======  =============  ========

Hold repair at the fast corner added 4,355 buffers in all, 3,253 after the
tree and 1,102 on global routes.

4 Sign-off
==========

Lines from the sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 98 s
   PASS  clocks       10 of 10 items passed, 482 s
   PASS  routing      5 of 5 items passed, 319 s
   PASS  drc          3 of 3 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  ir           2 of 2 items passed, 477 s
   setup/func/SS | 0.054837 ns (at least 0), head0[2]$_SDFFE_PP0P_/QN to count0[5]$_SDFF_PP0_/D
   drop/VDD | 0.46529 % (at most 0.8), 3.26 mV at u_buffer.g_bank[2].u_sram.u_macro (62.716, 35.52)

Every layout, timing and logic check passed in each of three sign-off
runs on this layout. The first failed on bench, coverage, gatesim and
mutants, which follow the testbench and the RTL faults that it found
then, and on record, since no figures had been recorded. The second,
after the RTL fixes of the top and the mesh port unit, failed only on the
gatesim item of the reset test, which begins with 30 cycles in which
nothing is reset and whose mesh model counted the credits returned in
that time. Once the bench ignored outputs until the first reset had
acted, the third run passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 713 s
   PASS  drc          3 of 3 items passed, 724 s
   PASS  ir           2 of 2 items passed, 737 s
   SIGNOFF PASS pair_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run was made with --record, and later runs are compared with its
figures.

5 Not checked
=============

Paths through the SRAMs are timed by their typical-only view, with the
10% derate. The hold slack of 7.8 ps at FF is the block alone. Flat timing
at the top, which has read hold inside a block some 5 ps worse, was not
run.
