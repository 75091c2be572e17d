.. ==============================================================
.. port_budgets_1.rst   Partition budgets and clock arrivals, flat
.. ==============================================================

====================================================
port_budgets_1: partition budgets against flat timing
====================================================

1 Run
=====

The partitions' port budgets were first derived with the slices flush with
the die edge and about 20 ps of top wiring. The partitions now stand 4.32 um
in, behind one port buffer of the top a port, so the budgets were read again
off flat timing of the layout as it stands. make port-budgets runs the flat
sessions of the flat timing check at SS and FF with scripts/port_budgets.tcl,
which reports for every partition pin group the latest input arrival and the
longest time that the top takes behind an output, both against the mean clock
arrival at that partition's registers, and the earliest input arrival at FF.
The figures below come from the layout and sign-off extraction of run
signoff_clean_1 (commit 703516f).

2 What the top takes
====================

Three rounds were needed. The first reading (layout of commit 1a2c98e, the
flow's extraction) showed the top taking up to 477 ps of the slices' core
inputs and 561 ps of their core outputs, against budgets of 400, and 620 ps
of the mesh outputs against 490. Flat timing still passed, because the
partitions' own paths had slack to spare, but the budgets no longer described
the layout. Each budget was raised to its reading with about 10 ps to spare.
The readings then moved with the top's own hold buffers ahead of the chip's
outputs, so they were read again, and the top's hold margin was cut from 10 to
5 ps (run hold_repair_1). The budgets and the last reading are listed below, in
ps, at SS for the latest arrival and at FF for the earliest.

==============================  ========  ========  ==========  ==========  ========  ========
Pins                            Budget    Budget    Read in     Read out    Min in    Read min
                                in        out       (SS)        (SS)        budget    (FF)
==============================  ========  ========  ==========  ==========  ========  ========
slice core0\_, core1\_          490       600       476         567         0         -20.5
mesh port unit meshM\_          545       780       522         768         0         -22.6
slice dn\_ and up\_             470       470       202         266         5         15.9
mesh port unit sP\_             470       470       139         278         5         11.1
ctl\_ and frst_sync_n           300       none      216         none        10        21.5
slice sts\_                     none      590       none        527         none      none
mesh port unit sts\_            none      545       none        433         none      none
==============================  ========  ========  ==========  ==========  ========  ========

Every reading lies within its budget. A core or mesh port takes the
interface's outside budget (380 or 470 ps), the top's port buffer and its wire
into the partition, the offset of the partition's mean clock arrival from the
top's, and the 5% derate on the top's share of the clock path, which a
partition alone does not see. On the outputs the top also adds the hold
buffers ahead of the chip's ports, whose minimum output delay is 0. The core
and mesh inputs can arrive up to 23 ps before the partition's mean at FF, so
their minimum input delay stays 0 and the partitions keep the hold of those
paths, which flat timing confirms (+2.7 ps).

3 Clock arrivals
================

Run own_checks_1 had the top's fclk registers arriving from 145 to 411 ps at
SS. The early entries were the five partitions' clock pins, which the targets
script counted as registers: each partition's own tree adds 170 to 290 ps
behind its pin, so its pin is clocked that much ahead of the top's registers
by design. The arrivals at the registers themselves are listed below, in ps.

==========  ============================  ============================
Registers   SS: min, mean, max            FF: min, mean, max
==========  ============================  ============================
top         407.3, 412.8, 415.7           247.5, 253.0, 256.6
u_slice0    407.9, 414.1, 443.8           242.5, 247.6, 267.0
u_slice1    406.3, 412.5, 442.2           242.3, 247.4, 266.8
u_slice2    406.9, 413.1, 442.8           241.9, 247.0, 266.4
u_slice3    399.0, 405.2, 434.9           241.6, 246.7, 266.1
u_mesh      412.1, 421.9, 453.2           241.3, 249.5, 271.0
==========  ============================  ============================

The top's own registers spread over 8.4 ps at SS, and the partitions' mean
arrivals lie within 8 ps before and 9 ps after the top's mean at SS and within
6.3 ps of it at FF. The top's balance stage already delays each partition's
clock pin to its views' insertion, so no change was made to the tree. The
sign-off command reads the top's skew as 8.6 ps.

4 Targets script
================

The targets script's clock line now leaves out the partitions' and SRAMs'
clock pins. On the layout of run signoff_clean_1 it reads the top's 2,185 fclk
registers from 381 to 389 ps at SS (mean 386 ps) and from 232 to 240 ps at FF,
where it read 116 to 389 ps with the partitions' pins counted.
