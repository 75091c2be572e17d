.. ==============================================================
.. f1125_1.rst   Revision f1125 closed at 888 ps
.. ==============================================================

===========================================
f1125_1: the 1.125 GHz grade from synthesis
===========================================

1 Run
=====

Revision f1125 is the RTL of eco_abc built from synthesis at an fclk period of
888 ps (the Zingel-CDS specification, section 18). Each round below ran
make f1125-layout-partitions with 4 threads a level, then
f1125-layout-zingel_cds, f1125-flat-timing and f1125-port-budgets, from
synthesis to GDS and views. A round takes about 12 minutes. The rounds were
judged at the flow's own readings, by flat timing across the hierarchy, and
three times by the sign-off command's slack, electrical and clocks checks
alone. The last round is commit d1c1634, with the pins of commit 7a1b690.

The first round at 888 ps passed the pair slice and the top but stopped the
mesh port unit at global route, at -103.9 ps in the router's reading, all on
its mesh outputs. The output budget was 780 ps, from release 1.1's reading of
the top's share behind those outputs, which counted 99 hold cells of the top
(specification, 18.5). With 700 ps and its output gates one level up the tree
the unit passed, and the sign-off command's slack check read the three levels
as below, in ps.

==============  ============  ===========  ======================================
Level           Setup (SS)    Hold (FF)    Worst setup
==============  ============  ===========  ======================================
pair_slice      +34.2         +6.0 shift   ott_available, the decision loop
mesh_port_unit  +18.7         +6.9 shift   mesh3_srsp_credit input; outputs +49.1
zingel_cds      +13.6         +8.9         ahb_haddr[5] to u_ahb.write_clear
==============  ============  ===========  ======================================

Flat timing of the same layouts read -9.2 ps of setup, on the AHB-Lite
inputs, and OpenSTA read -9.1 ps on the same files. The top had balanced the
mesh port unit on its earliest register, which with the gates moved up led
its mean by 39 ps, so the unit's registers came 50 ps after the top's at SS.
Flat timing takes one mean over every level's registers, 21 ps later than
the top's own, and the AHB-Lite inputs, which count from it, lost that much.

2 Rounds
========

Each round's change and flat timing are listed below, in ps, with setup at SS
and hold at FF (both modes alike unless given).

=====  ==============================================================  ========  ==========
Round  Change                                                          Setup     Hold
=====  ==============================================================  ========  ==========
1      first pass; mesh output budget 700, gates up, mesh outputs      -9.2      +7.1
       out of hold repair
2      partitions balanced on their mean arrival, 12 ps of lead        +22.4     -1.8
3      lead 4 ps; the mesh outputs out of every repair of hold         +4.4      +7.1
4      ICGx4 on the gates in place of the move (review, RS-1); the     +15.1     +4.5
       top's own exclusion applied (RS-2)
5      budgets read again, 625, 615 and 615 ps (specification,         +0.4      +3.9
       18.3); the unit's mesh outputs back in hold repair
6      balance judged at SS and FF together                            +1.3      +1.8
7      slices' core inputs repaired 15 ps early                        +19.8     +7.1
8      release 1.1's pins, placed by command                           +11.7     +1.7, +3.2
                                                                                 shift
9      release 1.1's pin shapes exactly; no lead; AHB-Lite and scan    +7.9      -7.1
       inputs repaired 6 ps early
10     AHB-Lite inputs alone repaired 6 ps early                       +4.8      +8.7
=====  ==============================================================  ========  ==========

Round 2 left the AHB-Lite inputs short of hold: with the partitions 12 ps
ahead of the top, the flat mean came before the top's registers at FF. In
round 5 the worst setup paths were AHB-Lite inputs again (ahb_haddr[5] to
u_ahb.write_control among them), because the balance at FF left two slices 13
and 19 ps behind the top at SS. Round 6 balanced on the worse corner, and the
worst hold moved to a core input of a slice (core7_srsp_flit[1] to
u_slice3.port1_payload[241], +1.8 ps). Flat timing derates the top's 140 ps
share of the clock path to a slice, which the slice alone does not see, so its
core inputs read about 15 ps less hold there. Round 7 has the slice's flow
repair them 15 ps early, and its own sign-off keeps the interface's minimum of
0.

The top's pin check then failed with 19,046 differences. The partitions'
pins had been placed afresh from their new netlists, and the top's core and
mesh pins stand behind them. In round 8 every level took release 1.1's pins
by place_pin, which drew 2,264 shapes 1 nm longer or shorter than release
1.1's. From round 9 scripts/pin_freeze.py gives the shapes exactly, and the
check reads 0 differences. Round 9's scan_in pattern took scan_in[7], whose
chain runs on sclk, as an fclk input and left its hold unrepaired against
sclk, which flat timing caught at -7.1 ps on scan_in[7] to
u_fault.u_sclk_side.set_seen[0]. Round 10 is kept.

3 Result
========

The flow's own readings of round 10 and its partitions' clock balance are
listed below, in ps. Sign-off's are in run f1125_2.

==============  ==========  =========  ======  =======================================
Level           Setup (SS)  Hold (FF)  Cells   Clock balance at the top, FF and SS
==============  ==========  =========  ======  =======================================
pair_slice      +31.6       +6.6       21,336  slices -2.6 to +1.1 and -0.6 to +1.4
mesh_port_unit  +31.3       +9.1       48,819  +0.4 and +0.5
zingel_cds      +17.5       +9.4       14,819
==============  ==========  =========  ======  =======================================

Flat timing read +4.8 ps of setup at SS (ahb_hwdata[2] to u_ahb.read_live[6])
and +8.7 ps of hold at FF in both modes, with the routed flow's extraction.
The mesh port unit's output registers arrive within 10.4 ps of its mean at SS
and 9.2 ps at FF. The targets script read SLVT shares of 1.6%, 1.9% and 2.1%,
and the spare check and the top's pin check passed. The partitions' budget
readings are those of the specification, section 18.3.

No register-to-register path needed an RTL change, and no violation was left
for a closing ECO on the routed layouts.
