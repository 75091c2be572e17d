.. ==============================================================
.. handoff_5.rst   Reference pin in the router and OpenSTA
.. ==============================================================

======================================================
handoff_5: the reference pin in the router and OpenSTA
======================================================

1 Run
=====

The mesh port unit's functional SDC of the hand-off at commit 0f45c15 (run
handoff_4) was read again in the router and in OpenSTA 3.1.0, on the delivered
netlist and SPEF. The unit is the same in both revisions. Each timer ran
scripts/handoff_check.tcl as make handoff-check runs it, one thread a session,
and then report_checks and report_arrival at the slow corner in the same
session. Both gave the figures of run handoff_4 again, and the check's
comparison of the released outputs reads as follows.

.. code-block:: text

   handoff-check base/mesh_port_unit/func: 12129 constraint lines, the same in OpenSTA's reading
     slow     setup     -17.016    -17.016     20.388
     slow     hold       22.443     22.443     22.420
     OpenSTA on the delivered SDC: largest gap 37.404 ps, not within 1 ps; not judged, the two timers differ

2 Failing paths
===============

The router fails 905 endpoints at SS, all of them mesh output ports. Most are
write data ports (144 on each side) and request flits (94 or 95 on sides 0, 2
and 3), and the rest are snoop response flits and single control bits.
OpenSTA fails none. The five worst paths are listed below, in ps, each from the
output register of its own bit.

==========================================  ====================  ========  ========
Startpoint                                  Endpoint              Router    OpenSTA
==========================================  ====================  ========  ========
u_port3.u_wdat_out.q[10]$_DFF_P_            mesh3_wdat_flit[10]   -17.02    23.42
u_port3.u_wdat_out.q[36]$_DFF_P_            mesh3_wdat_flit[36]   -16.61    23.82
u_port3.u_wdat_out.q[12]$_DFF_P_            mesh3_wdat_flit[12]   -16.44    23.99
u_port3.u_wdat_out.q[144]$_DFF_P_           mesh3_wdat_agent      -16.41    24.02
u_port3.u_wdat_out.q[138]$_DFF_P_           mesh3_wdat_flit[138]  -16.37    24.07
==========================================  ====================  ========  ========

OpenSTA's worst setup slack (+20.4 ps) is a register path, from
u_port0.u_merge.u_arbiter.last_id[3]$_SDFFE_PP1P_ to
u_port0.u_merge.srsp_flit[14]$_DFF_P_/D, which the router reads at +20.35 ps.
The 37.4 ps between the two worst slacks thus compares two different paths.
On the same output path the timers are 40.4 ps apart.

3 Worst path, arc by arc
========================

Both timers load the same SS libraries for the slow corner, hold the same
12,129 constraint lines (as make handoff-check compares them) and leave the
same 218 drivers without parasitics, none on these paths (205 unused read data
pins of the register files and 13 full adder carry pins). The SPEF holds 50,806 nets.
The worst path is compared below, in ps. The clock is propagated with no
source latency, and derates are 1.05 late and 0.95 early in both.

========================================  ===========  ===========
Item                                      Router       OpenSTA
========================================  ===========  ===========
launch clock at the register's CLK        317.181      317.296
clock to QN (SDFHx1_ASAP7_75t_L)          64.494       64.478
_35145_ (INVx2_ASAP7_75t_SL)              11.484       11.481
output2944 (BUFx3_ASAP7_75t_SL)           31.644       31.640
wire to the port                          1.999        1.999
slew at the port                          42.580       42.568
load on the port net (fF)                 10.781       10.781
data arrival                              427.005      427.096
reference pin arrival, early:late         264.712:     264.719:
                                          317.536      317.512
reference pin arrival taken               264.712      317.512
reconvergence credit                      12.277       0.000
clock uncertainty                         -28.000      -28.000
output external delay                     -780.000     -780.000
data required                             409.989      450.512
slack                                     -17.016      23.416
========================================  ===========  ===========

Every arc agrees within 0.12 ps, and so does the clock arrival at every pin
of the tree down to the reference pin (within 0.03 ps). The first clock buffer
shows it:

.. code-block:: text

                       router early  router late  OpenSTA early  OpenSTA late
   clkbuf_0_fclk A->Y  27.488        30.920       27.497         30.932

The router's capture path takes the early delay of this arc, and OpenSTA's
takes the late one.

4 Cause
=======

Every output delay of the delivered file counts from the clock arrival at
u_port2.u_merge.g_entry[27].u_entry.q[6]$_DFF_P_/CLK (-reference_pin). The
router treats that arrival as a capture clock. A setup check takes its early
arrival, 264.7 ps at SS, with credit for the 12.3 ps of clock path that it
shares with the launching register down to clkbuf_1_0_0_fclk/Y. OpenSTA takes
the arrival of the data path's own side, the late one at 317.5 ps, with no
credit. The spread of 52.8 ps between the two arrivals, less the credit, is the
40.5 ps by which the required times differ. Hold is read the other way
round. The router takes the late arrival less the credit and OpenSTA the early
one, so the router's output hold slack is also the lower (12.5 against 35.9 ps
at FF).

Neither file nor session causes this. The two timers read the same delivered
line differently, and the sign-off run, which times in openroad, reads it as
OpenSTA does (+23.3 ps). A port delay with no reference pin holds one number
for all three corners, while the reference pin's arrival runs from 151 ps
early at FF to 318 ps late at SS, so the delivered file keeps the reference
pin and is not changed.

5 Trial
=======

In a copy of the delivered file, every -max output delay lost its reference
pin and took OpenSTA's late arrival at SS off its value (780 ps became
462.488 ps), on all 2,018 outputs. The table below compares it with the
delivered file at SS, in ps.

==================  ===============  ===============  =============  =============
File                Worst output     Worst output     Failing        Failing
                    setup, router    setup, OpenSTA   outputs,       outputs,
                                                      router         OpenSTA
==================  ===============  ===============  =============  =============
delivered           -17.016          23.416           905            0
trial               23.507           23.416           0              0
==================  ===============  ===============  =============  =============

With the clock arrival given as a number, the two timers agree within 0.1 ps,
so the reference pin accounts for the whole gap. The trial holds for setup at
SS only and is not delivered.

6 Corners
=========

The table below gives the reference pin's arrival and the worst output slacks
at each corner, in ps.

========  ===============  ===============  =========  =========  ========  ========
Corner    Arrival,         Arrival,         Setup      Setup      Hold      Hold
          router           OpenSTA          router     OpenSTA    router    OpenSTA
========  ===============  ===============  =========  =========  ========  ========
slow      264.712:317.536  264.719:317.512  -17.016    23.416     31.413    71.802
typical   197.797:235.536  193.054:230.866  27.403     55.949     20.282    48.729
fast      160.838:190.332  151.212:179.925  51.173     70.853     12.512    35.857
========  ===============  ===============  =========  =========  ========  ========

7 Still open
============

The arrivals agree at SS but differ by 4.7 ps at TT and up to 10.4 ps at FF.
At FF the router warns that 56 cells take their delays from the later of two
libraries read. Neither difference was traced. The sign-off figure of
+23.3 ps rests on the late arrival at the reference pin. Counted from the mean
of the early and late arrival (291.1 ps), which is how the committed
constraints measure a register's clock arrival, the worst output path would
read -3.0 ps at SS. The shift SDC, the other levels and the ECO revision's
other files were not read again.
