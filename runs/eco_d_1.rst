.. ==============================================================
.. eco_d_1.rst   ECO D on the f1125 slice, metal-only and laid
.. ==============================================================

==================================================
eco_d_1: ECO D on release 2.0's routed pair slice
==================================================

1 Run
=====

ECO D (specification 13.5) was first laid as a metal-only change on the
routed f1125 slice of release 2.0, using only the spare cells that the
slice carries (specification 18.6): 132 gates of 12 kinds in 11 kits and 8
spare scan flops. Three different attempts, each with its own cause and
fix, did not close the slice at 888 ps. D was then laid under the
specification's ECO rules (section 13), which closed it with margin. Both
stages are scripted: make eco-d-slice-route ECO_D_MODE=metal runs the
metal-only stage into build/f1125_d_metal, and make eco-d-slice runs the
release's stage into build/f1125_d. Timing below is the flow's own after
detailed routing and extraction, setup at SS and hold at FF in ps.

2 Metal-only attempts
=====================

Every attempt puts the effective turn on those two loads of the turn
register that feed the decision (scripts/eco_cones.py --substitute), so
that the decision's own cones stay as routed, and builds the count and the
held condition from base nets. No cell is added, moved or resized: the
script stops if any base cell changes. The slice has two gate kits and two
spare flops within 10 um of the decision logic, at (91, 37) and (94, 37)
um, against the logic at (86, 34) um; the other kits lie 25 to 75 um away.

==========  ===============================================  ========  ========  ===========================================
Attempt     Patch and choice of spares                       Setup     Hold      What bound it
==========  ===============================================  ========  ========  ===========================================
1           5-bit binary count with the hand-over compared   -314.8    +23.4     hand-over compare four gates deep on x1
            combinationally; patch mapped for area; nearest                      spares 40 to 60 um apart, ahead of the
            spare of each kind                                                   decision loop
2           held cycle and hand-over each in a register of   -60 to    +23.4     held condition six gates deep after the
            its own (three registers, 7 flops); spares       -116                decision's latest nets (640 to 670 ps), and
            chosen by criticality                                                held register on a far spare flop
3           count as a shift register; patch mapped for      -3.4      +6.7      the patch must read both cores' readiness,
            the base's arrival and required times; spares                        which exists only on the decision's critical
            chosen on a delay model and refined on timing;                       nets (48 ps of slack in the base), driven by
            base nets under 40 to 80 ps of slack not read                        AO32x1, AO331x1 and INVx1 cells that a 10 um
                                                                                 wire to the nearest kit slows by 10 to 25 ps
==========  ===============================================  ========  ========  ===========================================

In attempt 3 the best result (-3.4 ps at SS, on the sts_req_idle output
against its 590 ps budget, decision loop +25.6 ps, 3 slew faults on a far
kit) came with base nets under 50 ps of slack left unread. With the floor
at 40 ps the decision's paths through owed_count lost 5.4 ps, with no slew
fault; at 80 ps the patch grew to 46 gates on far kits and lost 39 ps.
Reading a critical net's inverse instead, where the base has one, did not
remove the loss, because both outputs of those pairs carry the same path.
The committed metal-only stage keeps attempt 3's scripts at a floor of 40 ps
and reads a critical net's inverse where the base has one; at 6 threads it
ends at -9.7 ps of setup, -1.6 ps of hold and 4 slew faults. make
eco-d-metal-check counted its change as 7 cells, the spare flops renamed to
the registers they hold, with none added, removed, resized or moved, and make
gds-base-xor found the slice's GDS equal to f1125's on all 17 base layers
that its cells use (the wells, fins, gates, active, selects, local
interconnect, trench contacts, V0, threshold implants and markers below M1),
so the stage changes metal and vias only:

.. code-block:: text

   eco_count: PASS 7 cells changed, within 2% of 21340
   gds-base-xor: PASS pair_slice, 17 base layers equal, 20 absent from both and unused by the placed cells (36 s)

3 Laid under the ECO rules
==========================

flow/pair_slice/eco_d_all.tcl applies the same patch: gates on spares
within 20 um of their logic, other cells added beside it, the registers on
spare flops where one is within reach, then legalization of the new cells
and repair. No base cell moved, and the floorplan, pins, SRAM places and
clock tree are those of release 2.0.

=====================================  ==============  =================
Figure                                 f1125 (start)   f1125_d
=====================================  ==============  =================
cells (without fill and taps)          21,336          21,363
cells changed (make eco-count)         -               41 (0.19%)
patch gates / registers                -               36 / 7
spares used / cells added              -               20 / 23
repair: cells added / resized          -               4 / 11
base cells moved                       -               0
worst setup (SS)                       +31.6           +31.6
worst hold (FF)                        +6.6            +6.6
decision loop setup / hold             +44.8 / +23.4   +40.9 / +23.6
router markers                         0               0
=====================================  ==============  =================

make eco-equiv-pair_slice proved the routed netlist equal to the RTL of
f1125_d (the equivalence checker, exit 0). The seven registers take their clocks from fclk
leaf buffers of the ungated tree within 20 um, the leaf whose arrival lies
nearest to the turn register's, and each joins an fclk scan chain ahead of
a flop clocked no later than itself.

.. figure:: pair_slice_f1125_d.png

   The f1125_d slice with ECO D laid under the ECO rules (layout of this run,
   byte-identical to run release_4's).
