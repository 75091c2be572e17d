.. ==============================================================
.. port_buffers_1.rst   The top's port buffers, release 1.1 and f1125
.. ==============================================================

================================================
port_buffers_1: what the top's buffers stand for
================================================

1 Run
=====

Release 1.1's top held 5,935 buffers named for the ports, 43% of its 13,810
final cells in run signoff_clean_1, most in front of partition pins that the
partitions buffer again. scripts/port_buffer_classes.py sorts every buffer,
inverter and hold cell of a top netlist by the terminals that its tree joins,
with the roles that their names give (port buffer, repair, hold, synthesis),
the chain lengths, the wire from source to sink in the DEF, whether the
partition's own first cell at the pin is a buffer, and the sign-off slack of
the feed-through ports. It ran on release 1.1's top with the partitions'
final netlists and abstracts and the sign-off run zingel_cds_eco_abc of run
release_2, and on revision f1125's top with the sign-off run zingel_cds_f1125
of run f1125_2, 7.5 s each. The clock trees and spares are left out.

2 Release 1.1
=============

The classes of release 1.1's top are listed below. Counts are cells and
areas are um2.

===============================  =====  =====  ====  ======  ====  =========  =====  ==========
Class                            Trees  Cells  Port  Repair  Hold  Synthesis  Area   Wire (um)
===============================  =====  =====  ====  ======  ====  =========  =====  ==========
chip input to partition pin      3012   3042   3012  30      0     0          222.3  4.3
partition pin to chip output     2892   3019   2892  28      99    0          221.4  4.3
chip port to top logic           58     175    27    99      9     40         12.9   0.3 to 93
partition pin to top logic       3447   4415   0     2278    72    2065       275.7  0.3 to 201
other (scan, test, resets)       166    437    11    302     17    102        39.1   0.3 to 306
===============================  =====  =====  ====  ======  ====  =========  =====  ==========

5,904 of the 5,942 port buffers (99.4%) stand on a pure feed-through from a
chip port to a partition pin 4.3 um away, and the partition's own netlist has
a buffer at every such pin. They stay. The sign-off command's electrical check
asks a buffer or a pad at every chip port that switches, and a partition pin
is neither, while each partition's own run asks the same of its pins. On the
inputs the port buffer also carries hold: with the minimum input delay of 0,
7 core inputs would fall under the top's 5 ps of hold margin without it. A
port buffer costs 27 to 58 ps at SS on an input (median 33) and about 41 ps on
an output, against setup slacks of at least 99 ps on the inputs and 129 ps on
the outputs at 941 ps, so at least 46 and 76 ps at 888 ps. The other classes
are not port buffers. 2,065 are inverters from synthesis on registers' QN
outputs, and 2,278 repair buffers drive the spine wires of up to 201 um.

The 99 hold cells on 35 mesh request and snoop response outputs were surplus.
Sign-off passed those ports with 56 to 104 ps of hold at FF, and without the
cells their hold would still be 44 to 48 ps, while they cost up to 150 ps of
setup. 96 of them came at the route stage, where the router padded 157 ends
that already met hold. The router reads an output's hold against the
reference register's late arrival (tools/README, section 5).

3 Revision f1125
================

The grade's top keeps the chip's mesh outputs out of the router's hold repair
(specification, 18.5). Its classes are listed below.

===============================  =====  =====  ====  ======  ====  =========  =====
Class                            Trees  Cells  Port  Repair  Hold  Synthesis  Area
===============================  =====  =====  ====  ======  ====  =========  =====
chip input to partition pin      3012   3031   3012  19      0     0          221.9
partition pin to chip output     2892   3001   2892  0       109   0          217.7
chip port to top logic           58     170    26    77      26    41         12.4
partition pin to top logic       3727   5318   0     2309    942   2067       327.7
other (scan, test, resets)       203    479    10    308     46    105        38.7
===============================  =====  =====  ====  ======  ====  =========  =====

No mesh output carries a hold cell. The 109 hold cells of the outputs stand
in chains of three on 36 of slice 2's core snoop outputs (core4_snp_flit and
core5_snp_flit), which sign-off passes with 97 to 103 ps of hold at FF and
169 ps or more of setup at SS, so they are surplus as the mesh outputs' were,
and cost no failing path. The core outputs were not kept out of hold repair,
which is listed as open in the README. The partition-to-top-logic class grew
by 870 hold cells, on 294 paths from partition outputs into the top's spine
registers, 227 of them from the mesh port unit's spine outputs
(s1_dn_rsp_flit, s3_dn_snp_flit and others). Why the router padded those
paths more than at release 1.1 was not analysed. The top passes sign-off
with them (run f1125_2).

The top's 5,904 feed-through port buffers stay for the reasons of section 2.
At 888 ps the feed-through inputs keep 77 ps or more of setup slack at SS and
20 ps or more of hold at FF, and the outputs 169 ps and 53 ps.
