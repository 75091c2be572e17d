.. ==============================================================
.. handoff_1.rst   Hand-off of both revisions and its SDC check
.. ==============================================================

==================================================
handoff_1: hand-off of both revisions
==================================================

1 Run
=====

make handoff was run at commit 6cb5150 on the layouts and sign-off runs in
build/ as they stood, for the base and the ECO revision. No level of either
revision was delivered, and the run took 6 s, since every level stopped at the
check of its inputs. The causes that it printed are listed below, by level.

==========  ==============  ==========================================================
Revision    Level           Causes
==========  ==============  ==========================================================
base        pair_slice      the sign-off run of pair_slice_route_2 says FAIL (record).
                            The constraints changed after it and after the views
                            (commit 042486e), and so did the synthesized netlist and
                            rtl/mpu_merge_table.v after the run and
                            flow/pair_slice/settings.tcl after the views
base        mesh_port_unit  the sign-off run of mesh_port_unit_route_5 says FAIL
                            (gatesim, record). The constraints changed after it and
                            after the views, and the level's flow settings after the
                            views
base        zingel_cds      the sign-off run in place is that of zingel_cds_ir_1, on
                            the layout of run zingel_cds_route_1. The top's DEF and GDS
                            of run zingel_cds_route_2, both partitions' GDS and views
                            and rtl/mpu_merge_table.v have changed since, and the
                            top's flow settings after its views
eco         pair_slice      run pair_slice_eco_a_1 says FAIL (slack, record), and
                            flow/pair_slice/settings.tcl changed after its views
eco         mesh_port_unit  the base mesh port unit's causes, as it takes its files
eco         zingel_cds      the ECO top has no LEF or Liberty views, and its sign-off
                            run (build/signoff/eco_zingel_cds) had not finished
==========  ==============  ==========================================================

A few of the lines printed are given below.

.. code-block:: text

   handoff base/pair_slice: constraints/pair_slice.func.sdc changed after sign-off run build/signoff/pair_slice
   handoff base/zingel_cds: build/zingel_cds/final/zingel_cds.def changed after sign-off run build/signoff/zingel_cds
   handoff eco/pair_slice: sign-off run build/signoff/eco_pair_slice says FAIL, failed: slack, record
   handoff eco/zingel_cds: missing build/eco/zingel_cds/views/zingel_cds.lef
   handoff: 0 passed, 6 failed

make handoff-check then found nothing delivered and failed for all six.

2 Steps behind the input check
==============================

The recipe of each base level was run by hand with the input check left out,
into build/handoff_check/trial, to try the steps behind it on real files. The
three levels were assembled in 33 s, with the copies, the pin orders and the
two SDC sessions of each. Every port delay was resolved to one reference pin a
clock, as listed below.

==============  ===========  ===============================================
Level           Port delays  Reference pin (both modes)
==============  ===========  ===============================================
pair_slice      3,006        u_line.g_stage[3].req_q[78]$_DFF_P_/CLK
mesh_port_unit  8,074        u_port2.u_merge.pending[6]$_SDFF_PP0_/CLK
zingel_cds      12,062       u_spine_up0.out_wdat_flit[52]$_DFF_P_/CLK (fclk),
                             u_fault.u_sclk_side.u_set_request_sync.stage1[2]$_DFF_P_/CLK
                             (sclk, 14 delays)
==============  ===========  ===============================================

make handoff-check on that folder took 2 min 29 s. OpenSTA held the same
constraints as the generating session in all six files (4,527, 12,129 and
18,130 lines a mode), and the router's slacks on the delivered files matched the
generating session's to 0.000 ps. The worst setup slack at SS and hold slack at
FF are listed below, in ps.

==============  =====  ===============  ===============  =============  ===========
Level           Mode   Setup, router    Setup, OpenSTA   Hold, router   Hold,
                                                                        OpenSTA
==============  =====  ===============  ===============  =============  ===========
pair_slice      func   -22.879          7.000            7.764          6.000
pair_slice      shift  5,468.033        no session       7.764          no session
mesh_port_unit  func   -143.277         -108.286         7.951          7.194
mesh_port_unit  shift  5,467.104        5,467.015        6.436          6.329
zingel_cds      func   28.781           29.028           11.901         10.319
zingel_cds      shift  748.685          748.535          11.901         10.319
==============  =====  ===============  ===============  =============  ===========

The largest gap between the two timers over all corners was 35.0 ps (mesh port
unit, func, SS setup). The check lists these gaps and does not judge them, as
the Zingel-CDS integration notes, section 6.4, give.

The pair slice's shift file failed. Its reference register sits behind the
clock gate u_line.g_stage[3].u_gate_req.u_icg. With test_mode held at 1,
OpenSTA passes only the falling edge of fclk through that gate, and through the
gate of stage 2, which was read as well, so it sees no rising edge at the
reference pin and drops every port delay of the file:

.. code-block:: text

   handoff_check: reference pin u_line.g_stage[3].req_q[78]$_DFF_P_/CLK has no rising edge of fclk at the slow corner, so its port delays are dropped

Before the check looked at reference pins, OpenSTA's worst setup slack on that
file was 9,086.5 ps against the router's 5,468.0 ps, with no message. The router
passes both edges through the gate, so its helper could choose the register. The
file cannot be delivered to a team that times with OpenSTA until the shift
budgets of the slice count from a register that both timers see clocked.

3 Timing of the current constraints
===================================

The generating sessions time each base layout under the committed
constraints. Both partitions miss setup at SS under them, the mesh port unit
by 143.3 ps in the router and 108.3 ps in OpenSTA, and the pair slice by
22.9 ps in the router, where OpenSTA reads +7.0 ps. Their sign-off runs were made before commit 042486e
raised the partitions' core, mesh and status output budgets (the Zingel-CDS
specification, section 9), so both partitions must be laid out again against
those budgets, and the top after them, before a base hand-off.

4 Bad inputs
============

make handoff-selftest ran as follows:

.. code-block:: text

   PASS handoff_check_good: the delivered case passes
   PASS handoff_check_delay: failed as expected
   PASS handoff_check_pin: failed as expected
   PASS handoff_verify: failed as expected
   handoff-selftest: 4 passed, 0 failed

5 Not done or not checked
=========================

No level is delivered, for the causes of section 1. The ECO top's views are
not built by any make target yet. The ECO top was signed off against the mesh
port unit's saved copy (build/eco_base_s1), while the ECO revision takes the
mesh port unit from ECO_BASE_mesh_port_unit, and a sign-off run of that copy is
needed for the ECO mesh port unit to be delivered.

The generating session times every corner with the level's one SPEF file, of
maximum RC, as the views are timed. The trial of section 2 skipped the input
check by hand and is no delivery. OpenSTA's slacks are not held to the
generating session's within 1 ps.
