.. ==============================================================
.. release_4.rst   Release run of revision f1125_d, not passed
.. ==============================================================

==============================================
release_4: make signoff of f1125_d, not passed
==============================================

1 Run
=====

A fresh clone of commit 4dcd950, with build/ on an empty folder, ran make
signoff SIGNOFF_FLAGS=--release. It built revision f1125 from synthesis to its
routed layouts, showed them equal to release 2.0's by their DEF sums, laid ECO
D on the slice under the ECO rules, carried the top over with new views and
GDS, and started the sign-off command on the partitions of f1125_d. The slice's
run failed, so release 2.1 was not named. The run was stopped while the mesh
port unit's sign-off run was still going, before the top's run and the own
checks. Three earlier release runs had been stopped on faults that were then
fixed: --record cannot go with --release, the slice's frozen clock tree did
not allow the two renamed spare flops, and ECO D's runs failed in the
sign-off command's own build of the second bench.

=====================  ========  ===============================================
Item                   Time (s)  Verdict
=====================  ========  ===============================================
RTL                    2         PASS
synthesis              11        PASS
layout of partitions   160       PASS
layout of the top      200       PASS
start layouts          1         PASS, all three DEFs equal release 2.0's
ECO D on the slice     288       PASS, proved equal to its RTL
top carried over       122       PASS
sign-off, partitions   -         FAIL pair_slice_f1125_d; mesh_port_unit_f1125
                                 stopped
sign-off, top          -         not run
own checks             -         not run
=====================  ========  ===============================================

The slice's layout came out byte-identical to the development layout of run
eco_d_1.

2 The slice's sign-off
======================

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2283 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 29 (all): pair_slice.v:606: turn_other_ready stuck at 1 in
                 'tracker_one && !tracker_two && turn_holder_wait && turn_other_ready', in the logic of turn_held
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pair_slice_f1125_d: run once with --record, and commit it
   SIGNOFF FAIL pair_slice_f1125_d (not signed off): 28 passed; failed: mutants, record

The other 28 checks passed: setup +35.0 ps at SS, hold +0.9 ps at FF, power
45.9 mW, coverage, the bench, DRC, LVS, IR drop and the frozen table among
them. Two faults remain:

* At a release the mutant bar counts the design's own bench alone, the
  locked bench's 12 runs. Of the 30 mutants that the command draws on the
  f1125_d slice, one lands in ECO D's held condition, which those runs never
  reach, so 25 are caught where 26 are needed (f1125 had 26). ECO D's own runs
  catch that mutant in the project's bench (hand-made mutant
  count_other_not_ready, make eco-d-mutants), but they cannot join the
  design's bench yet: under the sign-off command's own Verilator build of the
  bench, tracker_turn_threshold fails from its first check and
  tracker_turn_skid crashes, for a cause not yet found, though both pass in
  the project's simulator and Verilator benches.
* The record: a development run with --record was made (same layout), but it
  failed on the same mutant bar, and a record from a failing run was not
  committed.

The locked tb/pending is the command's one list of open items, and it cannot
take a new row, so these stand in the README's open list.
