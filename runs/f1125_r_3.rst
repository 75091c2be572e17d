.. ==============================================================
.. f1125_r_3.rst   Restart fixes of f1125_r, laid out and signed off
.. ==============================================================

=========================================================
f1125_r_3: restart fixes of f1125_r, layout and sign-off
=========================================================

1 Run
=====

Revision f1125_r as recorded in run f1125_r_2 took a restarted pair in RUN
to WAIT_RESUME with its take gates shut, so a core released before RESUME,
which software can only write after the release, had its first flit
discarded as a protocol error and never answered. The same held after a
RESTART during a switch. The mode controller now keeps ctl_run high in
WAIT_RESUME while its restarted flag is set (commit 457b7ec), and the bench
runs restart_early_read and restart_switch_early_read, which fail before
that commit, pass after it.

A review of the restart then worked concrete cases through the RTL and
found four more faults, all present in base_r too. Each is fixed in the
same RTL patch (commit 21bc3da) and has a bench check that fails before the
fix (runs restart_fence_idle and restart_writes, commit 1f58bc6).

======================================  =============================================  ====================================
Case                                    Outcome before the fix                         Fix
======================================  =============================================  ====================================
RESTART written as soon as FENCE_IDLE   3 snoops presented to core 0 from t + 8,       FENCE_IDLE after six cycles of
shows, 8 snoops waiting in the slice    answered poisoned already; the next switch     fence and an empty snoop path
                                        never reached WAIT_RESUME
PAIR_MODE write in the data phase of    OKAY, PAIR_MODE took the value, the mode in    refused with ERROR
a RESTART taken in RUN                  force stayed
RESTART and RESUME in one write,        RESUME taken, 4 snoops presented to cores      RESUME ignored beside any RESTART
repeated within two cycles              in reset                                       of the pair
flit in the first WAIT_RESUME cycle     lost, or a healthy pair fenced, on a change    ctl_run low in that cycle, so the
after a RESTART in a switch             of LOCKSTEP (read off the RTL)                 flit is a reported protocol error
======================================  =============================================  ====================================

The last case is not run: the bench cannot see the first WAIT_RESUME cycle in
time to present a flit in it. The review also showed that held snoops,
which the mesh gets no answer to until RESUME, can hold a restarted pair's
progress, or any agent's, until RESUME. That is a rule for software in the
integration notes, section 4.3, and not a change of the design.

The fixes change the slice and the top. The slice and the top of f1125_r were
laid out again from synthesis at 888 ps (make f1125_r-synth, make -j2
f1125_r-layout-partitions, make f1125_r-layout-zingel_cds, 4 threads a
level), and the mesh port unit, whose RTL is unchanged, came out equal to
release 2.0's by the sums of its DEF (make f1125_r-mesh-check).

2 Layout
========

The flow's own figures are listed below beside those of run f1125_r_1,
setup at SS and hold at FF in ps.

==============  ======  =====  ================  ============  ======================
Level           Setup   Hold   Synthesis cells   Final cells   f1125_r_1 setup, hold
==============  ======  =====  ================  ============  ======================
pair_slice      +20.2   +3.9   16,284            22,174        +20.1, +9.7
mesh_port_unit  +31.3   +9.1   37,188            48,819        +31.3, +9.1
zingel_cds      +21.2   +7.2   4,850             15,085        +15.8, +11.3
==============  ======  =====  ================  ============  ======================

No level has a router violation, DRC marker, antenna, slew or capacitance
fault. Flat timing with the flow's extraction passed with +6.1 ps of setup at
SS and +8.6 ps of hold at FF.

3 Sign-off
==========

Whole sign-off runs with --record judged every level: make
signoff-run-pair_slice_f1125_r (3 jobs) and make
signoff-run-mesh_port_unit_f1125_r (4 jobs) at commit a028bce, side by side
with the runs of base_r and with CI, then make signoff-run-zingel_cds_f1125_r
(6 jobs) at commit a2b98b1, whose route script runs the same commands for
f1125_r (its layouts rebuilt to the same DEF, GDS and Liberty sums). The
slice took 105 minutes, the mesh port unit 98 and the top 66. Earlier runs
of this session, on the RTL before the review's fixes, were stopped once the
fixes were made. The last lines of the three runs are below.

.. code-block:: text

   SIGNOFF PASS pair_slice_f1125_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesh_port_unit_f1125_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zingel_cds_f1125_r: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of each level are listed below beside those of run
f1125_r_2, setup at SS and hold at FF in ps, power at the sign-off command's
corner in mW with the SRAMs and, at the top, the partitions.

==============  =============  ====================  ===========  =====
Level           Setup          Hold, func and shift  IR drop VDD  Power
==============  =============  ====================  ===========  =====
pair_slice      +27.8 (+22.1)  +8.0 and +4.9         0.48%        46.1
mesh_port_unit  +37.5 (+37.5)  +9.0 and +4.5         0.50%        51.7
zingel_cds      +21.4 (+15.8)  +9.8 and +9.8         1.81%        244.9
==============  =============  ====================  ===========  =====

Coverage of the RTL's lines and branches is 100% at the slice and the mesh
port unit and 99.7% at the top, by the design's twelve runs. The drawn
mutants caught by the design's twelve runs are 26 of 30 and 19 of 20 in
control at the slice, 30 and 20 at the mesh port unit (29 in run f1125_r_2)
and 27 and 20 at the top (19 in control in run f1125_r_2). The survivors are
those of the Zingel-CDS surviving mutants, sections 3.3 and 3.6.

The project's own checks then passed on the sign-off extraction (make
f1125_r-checks), with these lines from their reports:

.. code-block:: text

   scan-sim: 3 passed, 0 failed
   xcheck netlist: 75 control outputs, 0 failed
   func   SS     setup        6.8           0  PASS
   func   FF     hold         8.0           0  PASS
   shift  FF     hold         8.0           0  PASS
   targets: 6 passed, 0 failed
   top-pins: 6039 pins compared, 0 differences
   reset-check: f1125_r PASS
   f1125_r-mesh-check: the mesh port unit's layout is release 2.0's

Flat setup is thin: +6.8 ps on the AHB-Lite input ahb_haddr[7] into
u_ahb.read_live[0].

4 Hand-off
==========

make handoff then delivered every level of f1125_r and base_r from these
layouts and sign-off runs, and make handoff-check passed every delivered
SDC in both modes:

.. code-block:: text

   handoff: 6 passed, 0 failed
   handoff-check: 6 passed, 0 failed

The router's reading of each delivered SDC matched its generating session
within 1 ps. OpenSTA's readings differ by up to 40.6 ps, as in run
handoff_5, and are listed but not judged.

5 Open
======

A flit in the first WAIT_RESUME cycle after a RESTART in a switch is not run
(section 1). Held snoops wait for RESUME, which the integration notes,
section 4.3, make a rule for software. The protocol models do not model the
restart's flits or hold.
