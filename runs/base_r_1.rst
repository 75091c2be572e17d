.. ==============================================================
.. base_r_1.rst   Layout and sign-off of revision base_r
.. ==============================================================

==================================================
base_r_1: layout and sign-off of the repaired base
==================================================

1 Run
=====

Revision base_r is the base RTL with the repairs of revision f1125_r, made
by the same RTL patch. Every level was laid out from synthesis at 941 ps
with make base_r-synth, make -j2 base_r-layout-partitions and make
base_r-layout-zingel_cds, 4 threads a level, in about 7 minutes a pass. The
kept layouts are those of commit a028bce, whose RTL also carries the restart
fixes of run f1125_r_3, and the sign-off runs were made at commit cbe6080,
which changes only a document.

2 Passes
========

Four passes were needed before the layouts were kept. Each ran from the stage
that its change touched.

1. The base settings alone. The flow closed every level, and sign-off's slack
   check read the mesh port unit at +23.3 ps, release 1.0's figure. But the
   pins were placed again, 11,675 differences over the top's 6,039 pins
   against release 1.1's abstract (make top-pins-check), and the spares were
   release 1.0's kits, none in the mesh port unit, which failed make
   spare-check at every level.
2. flow/LEVEL/base_r.tcl takes the grade's frozen pins and spread spares. The
   mesh port unit then stopped at global route, -44.3 ps against a floor of
   -20 ps, on the output budget paths of the mesh ports:

   .. code-block:: text

      Startpoint: u_port2.u_req_out.q[41]$_DFF_P_
      Endpoint: mesh2_req_flit[41] (output port clocked by fclk)
                                   -44.3   slack (VIOLATED)

   Their registers sit behind their clock gates' own buffer levels, about
   50 ps after the unit's mean arrival from which the budgets count (317 ps
   against 267 ps at the reference register), and the router reads these
   ports some 40 ps below sign-off. The unit took the grade's stronger port
   register gates (ICGx4) and its setup floor of -60 ps. Its flow then ended
   at -18.8 ps on the same ports, and sign-off's slack check read +17.7 ps
   of setup and +7.6 ps of hold. The top missed the spare share by 5 gates
   (84 of 17,722 cells, 0.474%), and took one gate kit more.
3. With the mesh port unit's port registers earlier, the router's hold repair
   at the top put chains of three hold cells on the chip's mesh outputs, and
   flat timing with the flow's extraction read -1.2 ps of setup:

   .. code-block:: text

      Startpoint: u_mesh/u_port1.mesh_req_valid$_SDFF_PP0_
      Endpoint: mesh1_req_valid (output port clocked by fclk)
        77.5  548.9 v hold9768/Y (HB3xp67_ASAP7_75t_R)
        84.9  633.8 v hold10053/Y (HB3xp67_ASAP7_75t_R)
       109.9  743.7 v hold10349/Y (HB4xp67_ASAP7_75t_R)
                -1.2   slack (VIOLATED)

   The top keeps the chip's mesh outputs out of hold repair, as the grade
   does (release 1.1 had 99 such cells, run port_buffers_1).
4. The kept layouts, with the RTL fixes of run f1125_r_3 in the slice and
   the top.

3 Results
=========

The flow's own figures of the kept layouts are listed below, setup at SS
and hold at FF in ps.

==============  ======  =====  ================  ============
Level           Setup   Hold   Synthesis cells   Final cells
==============  ======  =====  ================  ============
pair_slice      +24.6   +9.0   16,400            21,790
mesh_port_unit  -18.8   +9.8   36,782            49,078
zingel_cds      +31.4   +8.1   4,835             15,186
==============  ======  =====  ================  ============

The mesh port unit's -18.8 ps is the router's reading of its output budget
paths, which sign-off times at their late clock arrival. No level has a
router violation, DRC marker, antenna, slew or capacitance fault. The top's
pins equal release 1.1's (0 differences over 6,039), the spares pass at
every level, and flat timing with the flow's extraction passed with +17.5 ps
of setup at SS and +5.7 ps of hold at FF.

4 Sign-off
==========

Whole sign-off runs with --record judged every level: make
signoff-run-pair_slice_base_r (3 jobs) and make
signoff-run-mesh_port_unit_base_r (4 jobs) at commit a028bce, side by side
with the runs of f1125_r, then make signoff-run-zingel_cds_base_r (6 jobs) at
commit a2b98b1. The slice took 63 minutes, the mesh port unit 89 and the top
47. The last lines of the three runs are below.

.. code-block:: text

   SIGNOFF PASS pair_slice_base_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesh_port_unit_base_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zingel_cds_base_r: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first whole run, on the layout of pass 3, failed its electrical
check alone:

.. code-block:: text

   fail slew/func/SS: 38 pins over; worst u_spine_dn3.out_rsp_flit[134]$_DFF_P_/SE 0.3245 ns (at most 0.32)

The 38 pins are the scan enable inputs of one spine register group behind a
repair buffer (BUFx2, 37 loads) that the router's estimate had passed. The
top's repair on global routes now keeps 10% of slew margin (settings
repair_slew_margin, commit a2b98b1), the partitions routed again to the same
databases, and the top's run was started again from the start.

The main figures of each level are listed below beside release 1.0's base
revision (run release_1), setup at SS and hold at FF in ps, power at the
sign-off command's corner in mW with the SRAMs and, at the top, the
partitions.

==============  ==============  ====================  ===============  =====
Level           Setup           Hold, func and shift  IR drop VDD      Power
==============  ==============  ====================  ===============  =====
pair_slice      +31.7 (+52.2)   +7.9 and +7.6         0.47%            44.2
mesh_port_unit  +26.5 (+23.3)   +9.8 and +7.6         0.48%            49.5
zingel_cds      +32.4 (+19.2)   +8.2 and +8.2         1.74%            235.0
==============  ==============  ====================  ===============  =====

Coverage of the RTL's lines and branches is 100% at the slice and the mesh
port unit and 99.7% at the top, by the design's twelve runs. The drawn
mutants caught by the design's twelve runs are 26 of 30 and 19 of 20 in
control at the slice, 30 and 20 at the mesh port unit and 27 and 20 at the
top. The slice's survivors include a mutant of the response order's last
position, which no bench run can observe (the Zingel-CDS surviving mutants,
section 3.6).

The project's own checks then passed on the sign-off extraction (make
base_r-checks), with these lines from their reports:

.. code-block:: text

   scan-sim: 3 passed, 0 failed
   xcheck netlist: 75 control outputs, 0 failed
   func   SS     setup       26.4           0  PASS
   func   FF     hold         6.7           0  PASS
   shift  FF     hold         6.7           0  PASS
   targets: 6 passed, 0 failed
   spare-check: 3 passed, 0 failed
   top-pins: 6039 pins compared, 0 differences
   reset-check: base_r PASS

make handoff delivered every level of base_r, and make handoff-check passed
each (run f1125_r_3, section 4).

5 Open
======

The mesh port unit's output budget paths read -18.8 ps in the router and
+26.5 ps at sign-off, the router timing the budget's reference register
early. base_r keeps release 1.0's priority for the last tracker entry, so
the request share rule of the integration notes, section 4.1, binds it.
