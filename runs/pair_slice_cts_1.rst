.. ==============================================================
.. pair_slice_cts_1.rst   SRAM clock pins on the register tree
.. ==============================================================

===========================================
pair_slice_cts_1: SRAM clock pins on leaves
===========================================

1 Cause
=======

The four buffer SRAMs of the pair slice are taken off fclk before the
tree is built and joined to the register tree afterwards. In this run
both clock pins of each SRAM (wclk and rclk) were joined to the nearest
leaf net that drives registers. Each SRAM clock pin loads 25 fF, as much
as about fifty register clock pins, so the four leaves that took an SRAM
ran up to 50 ps later than the rest of the tree. The registers on those
leaves include port registers (``u_snp.core1_valid``, ``u_rsp.core0_valid``),
which ended 42.7 ps from the mean arrival at the slow corner. One SRAM had
been joined to a leaf that feeds clock gates, which is clocked 70 ps ahead
of the registers to balance the gated branches, and its read path
started correspondingly early.

2 Fix
=====

Each SRAM now gets a BUFx8 of its own (``clkbuf_sram_N``), placed 3 um
west of its clock pins and fed from the net that feeds the nearest leaf
buffer. The SRAM thus sits on the level of the leaves, and no leaf
carries an SRAM. Only leaves whose path back to fclk passes through
buffers alone are considered, so no SRAM is clocked from behind a clock
gate or from the gates' early branch.

3 Reports
=========

The clock table of the cts stage before the change (register arrivals
in ps, midway between early and late, SRAM pins included) read:

.. code-block:: text

   state     corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_ps
   tree      slow     5369    152.4    221.6    273.8    121.5   1773     42.7
   tree      fast     5369     87.3    126.6    168.5     81.2   1773     30.7

and after it (run pair_slice_cts_2):

.. code-block:: text

   state     corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_ps
   tree      slow     5369    216.4    220.4    254.2     37.8   1773      6.7
   tree      fast     5369    119.5    126.2    148.1     28.6   1773      8.9

The highest arrivals after the change are the SRAM pins themselves,
which sign-off leaves out of the register spread.

4 Before and after
==================

The figures of the two runs are compared below. Port spread is the
largest distance of a port register from the mean arrival, against
sign-off's bar of 47 ps (5% of 941 ps).

============================  ================  ================
Figure                        pair_slice_cts_1  pair_slice_cts_2
============================  ================  ================
Port spread, slow (ps)        42.7              6.7
Port spread, fast (ps)        30.7              8.9
Register spread, slow (ps)    121.5             37.8
Hold buffers after tree       3,450             3,253
Setup WNS after repair (ps)   +13.2             +9.5
============================  ================  ================

5 Not checked
=============

Run pair_slice_cts_1 was not routed, so its spread was not confirmed by
sign-off. The 25 fF pin load is the Liberty view's figure, and that view
is typical only.
