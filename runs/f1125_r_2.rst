.. ==============================================================
.. f1125_r_2.rst   Sign-off of revision f1125_r, recorded
.. ==============================================================

============================================
f1125_r_2: sign-off of the repaired revision
============================================

1 Run
=====

The layouts of run f1125_r_1 were judged by whole sign-off runs with
--record: make signoff-run-pair_slice_f1125_r (6 jobs) and make
signoff-run-mesh_port_unit_f1125_r (4 jobs) side by side at commit f1e799f,
then make signoff-run-zingel_cds_f1125_r (6 jobs) at 0d47543, whose
configurations and bench are the same. The slice took 45 minutes, the mesh
port unit 89 and the top 51. The figures went into
runs/signoff.csv. The last lines of the three runs are below.

.. code-block:: text

   SIGNOFF PASS pair_slice_f1125_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesh_port_unit_f1125_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zingel_cds_f1125_r: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run of the slice, at commit fc6b6a2, failed the mutant bar alone: 25
of 30 drawn mutants caught by the design's twelve runs, against 26. One
survivor was the snoop flit's clock gate held open, which changes snp_flit
while no snoop is presented. The interface now gives that value (section 3.1)
and the reference model checks it; the check fails with the gate held open in
the simulator. ECO D's bench was mended for the sign-off command's own
Verilator build in the same interval, so its runs joined the second bench, and
the slice and the mesh port unit were judged again from the start.

2 Results
=========

The main figures of each level are listed below beside release 2.0's
revision f1125 (run f1125_2), setup at SS and hold at FF in ps, power at the
sign-off command's corner in mW with the SRAMs and, at the top, the
partitions.

==============  =============  ====================  ===========  =====  ==========
Level           Setup          Hold, func and shift  IR drop VDD  Power  Power f1125
==============  =============  ====================  ===========  =====  ==========
pair_slice      +22.1 (+35.3)  +9.5 and +6.2         0.48%        46.0   45.9
mesh_port_unit  +37.5 (+37.5)  +9.0 and +4.5         0.50%        51.7   51.7
zingel_cds      +15.8 (+17.6)  +10.8 and +10.8       1.80%        244.6  244.3
==============  =============  ====================  ===========  =====  ==========

The slice's shift-mode hold rose from +0.3 to +6.2 ps. The project's own
checks were then run again on the sign-off extraction (make f1125_r-checks):
scan shift, four-state reset, flat timing (+5.5 ps setup at SS and +9.1 ps
hold at FF in both modes), targets, spares, the top's pins, the reset check
and the mesh port unit against release 2.0's all passed. make handoff and make
handoff-check then ran on these layouts (section 3).

Coverage of the RTL's lines and branches is 100% at the slice and the mesh
port unit and 99.7% at the top, by the design's twelve runs. The drawn
mutants caught by the design's twelve runs, which is what binds at a release,
are listed below; the survivors of the slice are in the Zingel-CDS surviving
mutants, section 3.6.

==============  =============  =============
Level           All, of 30     Control, of 20
==============  =============  =============
pair_slice      26             19
mesh_port_unit  29             20
zingel_cds      27             19
==============  =============  =============

3 Hand-off and open items
=========================

make handoff then delivered every level of f1125_r from these layouts and
sign-off runs, and make handoff-check and make handoff-selftest passed:

.. code-block:: text

   handoff: 3 passed, 0 failed
   handoff-check: 3 passed, 0 failed
   handoff-selftest: 6 passed, 0 failed

The first make handoff stopped at the top, because the hand-off SDC generator
required a reference pin on every port delay, and frst_n and srst_n now carry
a plain delay on fclk beside their set_max_delay bound. The generator now
passes such a delay on an input that a set_max_delay bounds, and still fails
on any other port delay without a reference pin (scripts/handoff_sdc.tcl).

No release run was made of f1125_r: a clean make signoff with release bars
takes about two hours on this machine and did not fit after these runs. The
records are committed, so such a run compares with them.
