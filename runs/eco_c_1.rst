.. ==============================================================
.. eco_c_1.rst   ECO C on both released pair slices
.. ==============================================================

========================================
eco_c_1: ECO C on both released slices
========================================

1 Run
=====

ECO C gives the last free tracker entry of a split pair to its two cores by
turns (the Zingel-CDS specification, section 13.4). It was laid out by
flow/pair_slice/eco_c.tcl on the two routed, signed-off slices of release 1.0,
the base slice for revision eco_c (base + C) and the ECO A slice for revision
eco_abc (A + B + C), both from the checkout of run release_1 at f27b3fb. The
make targets were eco-c-build-eco_c and eco-c-build-eco_abc at commit 8efef09,
with 4 threads, and gave DEFs byte-identical to those of an earlier pass with
the same patch from another build folder. The tops of both revisions carry their release 1.0
layouts over and get their views and GDS again with the new slices. The four
levels were then judged by whole sign-off runs with --record, the slices at
commit 8efef09 and the tops at f0bbee3.

The first patch for A + C failed the cone generator's own check at 30
endpoints, ott_available and the new turn register among them. The ECO A base
already held nets named eco_net_N from ECO A's patch, and the new patch reused
those names, so two drivers met on one net. The generator now skips names that
the base holds, and ECO C's cells carry the prefix eco_c.

2 Patch
=======

Both patches change the same 24 endpoints: the two free-entry counts, the
request credit counts and pulses of both cores, and the new turn register,
which takes a spare scan flop, is clocked from the nearest fclk leaf
(clknet_leaf_51_fclk, one added sink) and joins the fclk chain ahead of
u_ott.txn[18][2]. The lines below are from the ECO logs.

.. code-block:: text

   eco_c   patch: 24 endpoints, 1 registers, 122 gates; 13 spares used, 110 cells added, 85 dead, 0 removed
   eco_c   repair: 25 cells added, 58 resized, setup 31.9 ps, hold 10.2 ps by placement estimates
   eco_c   wires taken out on 99 of 257 touched nets
   eco_abc patch: 24 endpoints, 1 registers, 119 gates; 1 spares used, 119 cells added, 98 dead, 0 removed
   eco_abc repair: 61 cells added, 40 resized, setup 27.9 ps, hold 10.2 ps by placement estimates
   eco_abc wires taken out on 86 of 286 touched nets

The ECO A slice had only 2 spare gates left, which fit none of the patch's
gates, so A + C used one spare flop and added every gate. Both detailed routes
ended with no marker, and both netlists were proved equal to their patched RTL
by the equivalence checker.

3 Results
=========

The cell counts are those of scripts/eco_count.py against the starting DEF,
and the rerouted nets those of the sign-off command's frozen check. Slack is
the sign-off command's at SS (setup) and over the corners (hold), before and
after.

==========================  ===================  ===================
Figure                      eco_c (base + C)     eco_abc (A + C)
==========================  ===================  ===================
starting cells              20,818               20,959
cells changed               142 (0.68%)          162 (0.77%)
added, resized, moved       129, 11, 4           161, 0, 0
nets rerouted               260                  290
setup, before and after     +52.2, +52.7 ps      +35.1, +33.2 ps
hold, before and after      +7.3, +8.1 ps        +7.9, +7.9 ps
spare gates, flops left     2, 3                 2, 3
sign-off verdict            SIGNOFF PASS         SIGNOFF PASS
==========================  ===================  ===================

The decision cone was read in the router at SS on the flow's extraction,
worst slack to each group of endpoints, in ps:

=================================  ====  =====  ======  ======
Endpoints                          base  ECO A  base+C  A + C
=================================  ====  =====  ======  ======
ott_available                      55.0  25.1   55.1    22.9
free0                              57.3  34.8   79.7    52.7
free1                              46.5  63.6   64.0    29.4
request pulse, core 0              280.8 241.8  246.9   144.9
request pulse, core 1              258.8 254.7  254.4   249.8
req_turn1                          none  none   229.1   119.9
=================================  ====  =====  ======  ======

The slowest decision endpoint stays ott_available, whose cone the turn does
not lengthen. In A + C the worst path of the slice is to ott_available[5] at
+33.2 ps in sign-off, against +35.1 ps for ECO A, so ECO C costs 1.9 ps there.

The tops were judged with the new slices:

.. code-block:: text

   SIGNOFF PASS pair_slice_eco_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pair_slice_eco_ac: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zingel_cds_eco_c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS zingel_cds_eco_abc: 30 passed; not applicable: antenna, rebuilt, faults, record

zingel_cds_eco_c reads +19.2 ps setup and +8.2 ps hold with 1.73% VDD drop,
and zingel_cds_eco_abc +15.1 ps and +8.2 ps, the figures of their release
1.0 tops. The record column is not applicable in these recorded runs, which
wrote runs/signoff.csv.

4 Not met or unchecked
======================

The top of eco_c has no frozen table. Its layout is the base top's routed
database itself, and the sign-off command stops with "frozen.start is the
final layout itself" when asked to compare it. make eco-count-zingel_cds
counts 0 cells changed against the base, and the eco_abc top is compared with
the base top as ECO B's own run compares it.

The first recorded runs of both tops failed two checks. frozen compared the
eco_c top with itself as above, and levels found no run of the mesh port unit
in the development build folder, which then held only the slices. Both tops
were run again with the configurations of f0bbee3, which give the mesh port
unit its run ahead of the tops in make signoff.

The sign-off command's draw of 50 mutants put none in ECO C's lines, so ECO
C's logic is graded by make eco-c-mutants (doc/mutants.rst, section 3.4).
Dead gates of the old cones stay in place, 85 in eco_c and 98 in eco_abc.
