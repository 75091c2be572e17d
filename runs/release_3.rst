.. ==============================================================
.. release_3.rst   Release 2.0 from a clean checkout
.. ==============================================================

=============================================
release_3: release 2.0 from a clean checkout
=============================================

1 Run
=====

Release 2.0 is commit becf710. A fresh clone of that commit, with build/ on an
empty folder, ran make signoff SIGNOFF_FLAGS=--release. It made the RTL of
revision f1125 (A + B + C), synthesized its three levels at 888 ps, laid them
out to GDS and views, ran the whole sign-off command with the release bars at
every level, and ran the project's own checks. All 7 items passed in 114
minutes of wall time, with the partitions' sign-off runs side by side at four
threads each.

=====================  ========  ===========================================================
Item                   Time (s)  Verdict
=====================  ========  ===========================================================
RTL of f1125           1         PASS
synthesis              12        PASS
layout of partitions   127       PASS
layout of the top      180       PASS
sign-off, partitions   3,244     SIGNOFF PASS pair_slice_f1125, mesh_port_unit_f1125
sign-off, top          3,228     SIGNOFF PASS zingel_cds_f1125
own checks             107       PASS
=====================  ========  ===========================================================

The final DEFs of all three levels came out byte-identical to those of runs
f1125_1 and f1125_2. The GDS files differ in their bytes from those of the
earlier build folder, and each passed the sign-off command's DRC, LVS and
GDS checks in its own run.

2 Verdicts
==========

The last line of each sign-off run and its record check are listed below.

.. code-block:: text

   SIGNOFF PASS pair_slice_f1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mesh_port_unit_f1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zingel_cds_f1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s

Every figure matched the record of run f1125_2, so the slacks are those of
that run: +35.3, +37.5 and +17.6 ps of setup at SS, and +0.3, +4.5 and +10.4
ps of hold at FF.

3 Own checks
============

The project's checks ran with the sign-off extraction of these runs.

.. code-block:: text

   scan-sim: 3 passed, 0 failed          (8 chains at the top, 2,178 and 21 flops on the top's own)
   xcheck rtl: 75 control outputs, 0 failed
   xcheck netlist: 75 control outputs, 0 failed
   func   SS     setup        9.7           0  PASS
   func   FF     hold         8.3           0  PASS
   shift  FF     hold         8.3           0  PASS
   flat-timing: 6 passed, 0 failed       (least hold slack that passes: 3 ps)
   targets: 6 passed, 0 failed           (SLVT 2.3%, 1.9% and 1.6%)
   spare-check: 3 passed, 0 failed
   top-pins: 6039 pins compared, 0 differences
