.. ==============================================================
.. f1125_2.rst   Sign-off of revision f1125, recorded
.. ==============================================================

==========================================
f1125_2: sign-off of the 1.125 GHz grade
==========================================

1 Run
=====

The layouts of run f1125_1 (flow of commit d1c1634) were judged by whole
sign-off runs with --record, make signoff-run-f1125-partitions with both
partitions side by side and then make signoff-run-zingel_cds_f1125, 4 jobs
each, the partitions at commit acf7315 and the top at 646e37f, whose
configurations are the same. The partitions took 44 minutes and the top 49. The
figures went into runs/signoff.csv (commit becf710), and every level passed.
The last lines of the three runs are below.

.. code-block:: text

   SIGNOFF PASS pair_slice_f1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesh_port_unit_f1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zingel_cds_f1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Results
=========

The main figures of each level are listed below beside release 1.1's
revision eco_abc (run release_2), setup at SS and hold at FF in ps, power at
the sign-off command's corner in mW with the SRAMs and, at the top, the
partitions.

==============  ===============  ====================  ===========  ============  ===========
Level           Setup            Hold, func and shift  IR drop VDD  Power         Power, 1.1
==============  ===============  ====================  ===========  ============  ===========
pair_slice      +35.3 (+33.2)    +8.3 and +0.3         0.48%        45.9          44.2
mesh_port_unit  +37.5 (+23.3)    +9.0 and +4.5         0.50%        51.7          49.8
zingel_cds      +17.6 (+15.1)    +10.4 and +10.4       1.80%        244.3         234.9
==============  ===============  ====================  ===========  ============  ===========

The worst setup paths are a spine input of the slice (dn_wdat_credit to
mesh_wdat_count[4]), a mesh input of the mesh port unit (mesh1_rsp_valid to
u_port1.rsp_in_valid) and an AHB-Lite input at the top (ahb_hwdata[2] to
u_ahb.read_live[10]). The slice's decision loop keeps +56.2 ps (ott_available,
against +33.2 ps at 941 ps in release 1.1), since synthesis at 888 ps maps it
for the shorter period. The slice's worst hold, +0.3 ps, is a control input
in shift mode (ctl_lag[1] to lag[1] at FF), whose minimum input delay is 0 in
shift and 10 ps in functional mode, where the flow repairs it. In flat timing
across the hierarchy that input leaves a top register, and the check below
reads at least +8.3 ps.

The mesh port unit's request and write data output registers, on their ICGx4
clock gates, arrive 11.0 ps before the unit's mean at SS (u_port2.u_req_out,
282.5 against 293.5 ps). Its mesh outputs keep +66.0 ps of setup against the
615 ps budget and +42.8 ps of hold at FF, and the chip's mesh outputs +53.3 ps
of hold at FF at the top, where the router does not repair them. Every level's
port registers lie within 11.0 ps of its mean at every corner, against 44.4 ps
allowed.

The project's own checks ran on the same layouts with the sign-off
extraction (make f1125-checks). The scan shift simulation passed on all 8
chains, the four-state reset check on 75 control outputs of the RTL and the
netlists, flat timing with +9.7 ps of setup at SS and +8.3 ps of hold at FF
in both modes, the targets with SLVT shares of 2.3%, 1.9% and 1.6%, the spare
check at every level and the top's pin check with 0 differences over 6,039
pins. The coverage, mutant and bench checks of each level passed as listed in
the README.

3 Excerpts
==========

.. code-block:: text

   pair_slice_f1125 ir    drop/VDD 0.48314 % (at most 0.8), 3.38 mV at u_buffer.g_bank[2].u_sram.u_macro
   mesh_port_unit_f1125   drop/VDD 0.49686 % (at most 0.8), 3.48 mV at u_port0.u_remap.u_macro
   zingel_cds_f1125 ir    drop/VDD 1.8016 % (at most 2.2), 12.6 mV at u_slice0; drop/VSS 1.5311 %
   zingel_cds_f1125 clocks port_skew/func/SS/fclk 0.0018374 ns (at most 0.0444), 0 of 99 port registers over
   mesh_port_unit_f1125 clocks port_skew/func/SS/fclk 0.010972 ns (at most 0.0444), 0 of 4989 port registers over
   pair_slice_f1125 mutants all 86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20 caught
   mesh_port_unit_f1125 mutants all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
   zingel_cds_f1125 mutants all 90 %, 27 of 30 caught; control 100 %, 20 of 20 caught
   flat-timing (sign-off extraction): func SS setup 9.7, func FF hold 8.3, shift FF hold 8.3, 6 passed

The layout pictures are runs/pair_slice_f1125.png, runs/mesh_port_unit_f1125.png
and runs/zingel_cds_f1125.png.
