.. ==============================================================
.. hold_repair_1.rst   Hold buffers by path class and their causes
.. ==============================================================

==================================================
hold_repair_1: hold buffers by path class
==================================================

1 Run
=====

Hold repair had added 4,355 buffers to a slice (19% of its 22,554 cells),
7,555 to the mesh port unit and 1,184 to the top, 26,159 over the block with
four slices. scripts/hold_classes.tcl sorts the hold buffers of a final DEF by
the chain that each belongs to, and classes the chain by what feeds its first
buffer (an input port, a register, an SRAM or partition, or logic) and what its
last buffer drives (a register's D pin, a scan flop's SI pin, an SRAM or
partition pin, an output port or logic). The layouts before are those of runs
pair_slice_route_1, mesh_port_unit_route_4 and zingel_cds_route_1, and the
layouts after are those of the clean make signoff run signoff_clean_1
(commit 703516f).

2 Classes before
================

Two classes held most of the buffers, listed below (buffers, with chains in
parentheses).

=================================  ===============  ===============  ============
Class                              pair_slice       mesh_port_unit   zingel_cds
=================================  ===============  ===============  ============
input port to register             2,351 (801)      5,824 (2,001)    0
register to scan flop SI           1,123 (1,045)    1,154 (1,131)    27 (27)
logic to SRAM                      280 (120)        1 (1)            0
register to SRAM                   0                374 (94)         0
partition output to register       0                0                1,097 (395)
other                              601              202              60
all                                4,355            7,555            1,184
=================================  ===============  ===============  ============

3 Causes and fixes
==================

Port inputs took about three BUFx4 cells a chain. Each BUFx4 adds about 18 ps
at FF. The kit's hold buffers HB1xp67 to HB4xp67 add 12 to 34 ps for the same
area or less, but the dont-use list barred every cell named \*xp\*, and these
with them. They are now let in for hold repair alone (flow_repair_hold in the
flow library), so that setup and slew repair never pick a slow cell.

The partitions' spine and control inputs leave registers in the top, yet their
-min input delay was 0. Flat timing at FF (scripts/port_budgets.tcl) put their
earliest arrival at 6.3 ps (mesh port unit spine inputs), 13.7 ps (slice spine
inputs) and 14.8 ps (control inputs) after the partition's mean clock arrival,
so the -min of the spine inputs is now 5 ps and of the control inputs 10 ps.
The core and mesh inputs arrive up to 22 and 28 ps before that mean and keep
-min 0, so their hold stays with the partitions.

The scan hops were checked for the chain order. In the slice, 98% of the hops
see less than 5 ps between their two clock arrivals, and a quarter of the hops
with less than 5 ps still take one buffer. The SI pin's hold time with the
8 ps hold uncertainty and the 10 ps hold margin exceeds the clock-to-output at
FF, so the order of the chains is not the cause, and the hops keep one small
buffer each.

4 Results
=========

The classes after are listed below.

=================================  ===============  ===============  ============
Class                              pair_slice       mesh_port_unit   zingel_cds
=================================  ===============  ===============  ============
input port to register             326 (321)        1,366 (1,356)    0
register to scan flop SI           1,101 (1,068)    1,519 (1,397)    11 (11)
logic to register                  363 (363)        785 (625)        13 (8)
partition output to register       0                0                61 (18)
partition output to port           0                0                99 (35)
other                              558              335              13
all                                2,348            4,005            197
=================================  ===============  ===============  ============

Over the block the hold buffers fell from 26,159 to 13,594, and the cells of a
slice from 22,554 to 20,814. The top's fall, from 1,184 to 197, came with its
hold margin cut from 10 to 5 ps: the partitions keep 10 ps for the paths
inside them that flat timing reads worse than a partition alone, while the
top's own paths are timed whole. Hold in flat timing across the hierarchy
stayed non-negative at FF in both modes, as listed below.

=====================  ===================  ====================================
Flat timing            Before               After
=====================  ===================  ====================================
func hold at FF        +7.8 ps              +2.7 ps
shift hold at FF       +7.8 ps              +2.7 ps
func setup at SS       +37.4 ps             +17.0 ps
=====================  ===================  ====================================

The figures before are those of run own_checks_1, and after those of the
clean run's flat timing, both with sign-off's extraction. Setup fell because
the hold buffers are slower at SS than the BUFx4 cells that they replace, and
every level still meets it. Flat hold fell to +2.7 ps, against +7.3 ps (slice)
and +8.4 ps (mesh port unit) in the partitions' own runs: a path inside a
partition reads about 5 ps worse in flat timing, as the partitions' 10 ps hold
margin allows for, and the margin left is thin.

5 Open
======

The scan hops keep one small hold buffer each where they need one. Which of
the two cells of a hop shares a leaf of the clock tree was not used to order
the chains, since the skew across a hop is already under 5 ps for nearly all
of them.
