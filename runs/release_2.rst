.. ==============================================================
.. release_2.rst   Release 1.1 from a clean checkout
.. ==============================================================

=============================================
release_2: release 1.1 from a clean checkout
=============================================

1 Run
=====

Release 1.1 is commit fa5ad05. A fresh clone of that commit, with build/ on an
empty folder, ran make signoff SIGNOFF_FLAGS=--release. It synthesized and laid
out the three base levels, laid ECO A on the slice and ECO B on the top,
laid ECO C on both slices and proved each equal to its patched RTL, carried
both tops over with new views and GDS, ran the whole sign-off command with
the release bars at every level of both release 1.1 revisions, and ran the
project's own checks on both. All 9 items passed in 101 minutes of wall time,
with the partitions' sign-off runs three side by side and the tops' two, at
four threads each.

=====================  ========  ===========================================================
Item                   Time (s)  Verdict
=====================  ========  ===========================================================
synthesis              7         PASS
layout of partitions   125       PASS
layout of the top      144       PASS
ECO A layout           179       PASS
ECO B layout           119       PASS
ECO C layouts          290       PASS, both slices proved equal to their RTL, both tops
sign-off, partitions   2,397     SIGNOFF PASS mesh_port_unit, pair_slice_eco_c,
                                 pair_slice_eco_ac
sign-off, tops         2,739     SIGNOFF PASS zingel_cds_eco_c, zingel_cds_eco_abc
own checks             79        PASS, both revisions
=====================  ========  ===========================================================

The base slice and the ECO C slices came out byte-identical to the layouts of
release 1.0 and of run eco_c_1.

The first such run, at commit 25df2c9, failed at the eco_abc top. Its sign-off
run found no file build/eco/eco_abc/rtl/*.v, because nothing in make signoff
made that revision's RTL copy; its slice takes the RTL of eco_ac. Commit
fa5ad05 makes each revision's top make it, and the run was started again from
a fresh clone. In the first run the three partitions had passed as they did
here.

2 Verdicts
==========

The last line of each sign-off run and its record check are listed below.

.. code-block:: text

   SIGNOFF PASS pair_slice_eco_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mesh_port_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zingel_cds_eco_c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pair_slice_eco_ac: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zingel_cds_eco_abc: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s

The main figures, in ps and percent of VDD, are listed below.

==================  =====  =====  ========  ========
Level               Setup  Hold   IR, VDD   IR, VSS
==================  =====  =====  ========  ========
pair_slice_eco_c    +52.7  +8.1   0.47      0.44
pair_slice_eco_ac   +33.2  +7.9   0.47      0.44
mesh_port_unit      +23.3  +8.4   0.48      0.47
zingel_cds_eco_c    +19.2  +8.2   1.73      1.47
zingel_cds_eco_abc  +15.1  +8.2   1.73      1.47
==================  =====  =====  ========  ========

3 Own checks
============

Flat timing across the hierarchy read the sign-off extraction of every level,
in ps:

==========  =====  ==========  ==========  =========  ==========
Revision    Mode   SS setup    SS hold     FF hold    Verdict
==========  =====  ==========  ==========  =========  ==========
eco_c       func   +18.1       +22.9       +2.2       PASS
eco_c       shift  +756.4      +22.9       +2.2       PASS
eco_abc     func   +15.4       +22.9       +1.0       PASS
eco_abc     shift  +756.4      +22.9       +1.1       PASS
==========  =====  ==========  ==========  =========  ==========

Scan shift passed through every chain of both revisions (the top's fclk chain
holds 2,173 flops in eco_c and 2,178 in eco_abc), the four-state reset check
found all 75 control outputs known after reset in the RTL and the netlists of
both, and the targets script passed, with SLVT shares of 1.7% and 1.8% in the
slices, 5.6% in the mesh port unit and 2.3% and 2.4% at the top.

4 Not covered
=============

The zingel_cds_eco_c top has no frozen table (run eco_c_1). The flat hold
margin of eco_abc at FF is +1.0 ps, the thinnest of any revision.
