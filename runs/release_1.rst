.. ==============================================================
.. release_1.rst   Release 1.0: both revisions from a clean checkout
.. ==============================================================

==================================================================
release_1: make signoff of both revisions with release bars
==================================================================

1 Run
=====

A fresh clone of the repository at commit f27b3fb, with build/ linked to an
empty folder, ran ``make signoff SIGNOFF_FLAGS=--release`` once. It
synthesized the three levels, laid out both partitions side by side and then
the top to GDS and timing views, ran a whole sign-off run of each base level,
the project's own checks on the base, then built the ECO layouts on the routed
databases just made (ECO A in the pair slice, ECO B in the top), ran a whole
sign-off run of each ECO configuration, the scan shift simulation and flat
timing on the ECO netlists. The four-state reset check and the targets script
had no ECO item at this commit; they were run on these ECO layouts afterwards
(run eco_checks_1).
Every sign-off run used ``--release``: nothing may be open, and the record
check compares the run's figures with runs/signoff.csv as committed, which
holds the base figures of run signoff_clean_1 and the ECO figures of run
eco_clean_1. All 15 items passed, in 144 minutes of wall time on this machine,
with the two partitions' layouts and sign-off runs side by side at four
threads each.

=========================  ========  ==================================================
Item                       Time (s)  Verdict
=========================  ========  ==================================================
synthesis                  8         PASS
layout of partitions       150       PASS
layout of the top          146       PASS
sign-off of partitions     2,481     SIGNOFF PASS pair_slice, SIGNOFF PASS mesh_port_unit
sign-off of the top        1,922     SIGNOFF PASS zingel_cds
scan shift simulation      15        PASS, 8 chains
four-state reset           2         PASS, 75 control outputs, RTL and netlist
flat timing                33        PASS, 6 sessions
targets                    15        PASS
ECO A layout               196       PASS, 152 cells changed, proved equal to its RTL
ECO B layout               118       PASS, 65 cells changed, proved equal to its RTL
sign-off of ECO A slice    1,320     SIGNOFF PASS pair_slice_eco_a
sign-off of ECO B top      2,234     SIGNOFF PASS zingel_cds_eco_b
ECO scan shift simulation  11        PASS, top chain of 2,178 flops
ECO flat timing            29        PASS, 6 sessions
=========================  ========  ==================================================

2 Verdicts
==========

The last line of each sign-off run, and its record check, are listed below.

.. code-block:: text

   SIGNOFF PASS pair_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mesh_port_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zingel_cds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pair_slice_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zingel_cds_eco_b: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s

The kit has no antenna rules, no level lists a fault of its own or a committed
view to rebuild, and the frozen check applies to the ECO configurations only.

3 Figures
=========

The sign-off figures of this run equal those recorded by runs signoff_clean_1
and eco_clean_1 to the digits given, since no input of the flow changed
between their commits and this one. Slack is in ps, setup at SS and hold at
FF, worst over both modes; IR drop is the worst static drop of VDD.

================  ========  =======  =======  ==========  =============
Configuration     Setup     Hold     IR drop  Power (mW)  Placed cells
================  ========  =======  =======  ==========  =============
pair_slice        +52.2     +7.3     0.47%    44.1        20,814
mesh_port_unit    +23.3     +8.4     0.48%    49.8        48,672
zingel_cds        +19.2     +8.2     1.73%    234.9       13,810
pair_slice_eco_a  +35.1     +7.9     0.47%    44.1        20,955
zingel_cds_eco_b  +15.1     +8.2     1.73%    234.8       13,861
================  ========  =======  =======  ==========  =============

Flat timing across the hierarchy, worst over the sessions, in ps:

.. code-block:: text

   base  func  SS setup  17.0   FF hold 2.7   shift SS setup 756.4   FF hold 2.7
   eco   func  SS setup  12.3   FF hold 1.2   shift SS setup 756.4   FF hold 1.3

4 Release
=========

Commit f27b3fb is release 1.0 of Zingel-CDS: the one make signoff above built
both revisions from a clean checkout of it, and every level of both ended its
whole sign-off run with SIGNOFF PASS under the release bars. The commits after
it leave the RTL, constraints, flow scripts and sign-off configurations
unchanged.
