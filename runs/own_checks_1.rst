.. ==============================================================
.. own_checks_1.rst   Own checks on the routed levels
.. ==============================================================

=======================================
own_checks_1: own checks on the layouts
=======================================

1 Run
=====

The project's own checks were run with ``make scan-sim xcheck targets
flat-timing`` on the routed layouts of runs pair_slice_route_1,
mesh_port_unit_route_4 and zingel_cds_route_1, with the parasitics of each
level's sign-off extraction. All four passed.

2 Scan shift
============

Every chain returned its pattern after its length. The chains invert an
even or odd number of times, as read from each chain.

=====  ==============  ======  ==========  ======
Chain  Through         Flops   Inversions  Result
=====  ==============  ======  ==========  ======
0-3    u_slice0 to 3   5,365   5,389       PASS
4-5    u_mesh          6,162   6,162       PASS
6      top, fclk       2,173   2,173       PASS
7      top, sclk       21      21          PASS
=====  ==============  ======  ==========  ======

3 Four-state reset check
========================

All 75 control outputs of zingel_cds were known after both resets, in the
RTL and in the routed netlist.

4 Flat timing
=============

The top's netlist was linked to the partitions' routed netlists, with each
partition's parasitics read under its instance. The worst slack of each
check is listed below, in ps.

=====  ======  =====  =====  ===========
Mode   Corner  Check  Worst  Unannotated
=====  ======  =====  =====  ===========
func   SS      setup  +37.4  0
func   SS      hold   +20.6  0
func   FF      hold   +7.8   0
shift  SS      setup  +757   0
shift  SS      hold   +20.6  0
shift  FF      hold   +7.8   0
=====  ======  =====  =====  ===========

5 Targets
=========

The figures that the sign-off command does not measure are listed below.

==============  ===========  ===========  ==========================================
Level           Utilization  SLVT share   fclk arrival at SS, min to max (mean)
==============  ===========  ===========  ==========================================
pair_slice      58.2%        1.4%         204 to 239 ps (208), skew 36 ps
mesh_port_unit  60.4%        0.6%         273 to 320 ps (280), skew 47 ps
zingel_cds      17.0%        1.1%         145 to 411 ps (406), skew 266 ps
==============  ===========  ===========  ==========================================

The SLVT share is within the specification's 32% at every level. The
channels between the slices are 0.13 um, within 12 um, and the spine column
is 23.92 um. The top's fclk spread counts its own registers only. The mean
lies at 406 ps, and which registers arrive as early as 145 ps was not
examined in this run. The specification sets no limit on insertion delay or
skew, so these rows are reported and not judged, and the sign-off command's
clocks check judges the port registers.
