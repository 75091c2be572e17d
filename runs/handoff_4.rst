.. ==============================================================
.. handoff_4.rst   Hand-off with shift SDCs timed in OpenSTA
.. ==============================================================

===================================================
handoff_4: hand-off with the gates' test pins freed
===================================================

1 Run
=====

The layouts are those of run release_1, in its checkout, moved to commit
9ef196b. That commit differs from f27b3fb in documents, in bench runs kept out
of the design's run list, in own checks and in the hand-off's scripts. The
RTL, constraints, flow scripts and sign-off configurations are unchanged.

The hand-off delivers a level only while its sign-off run has read every file
as it now stands. A bench file had changed since release_1, so every level of
both revisions was judged again by a whole sign-off run with the release bars
(make signoff-run-LEVEL SIGNOFF_FLAGS=--release), on the same layouts. Each
compared its figures with the committed record and passed.

.. code-block:: text

   SIGNOFF PASS pair_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mesh_port_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pair_slice_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS zingel_cds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS zingel_cds_eco_b: 31 passed; not applicable: antenna, rebuilt, faults

The slice and the mesh port unit ran side by side, then ECO A and the top,
then ECO B, with 4 threads each (22, 45, 25, 37 and 43 minutes).

2 Change
========

In run handoff_3, OpenSTA left most of the partitions' registers without a
clock in shift mode and the partitions' shift SDCs failed make handoff-check.
The committed shift constraints hold test_mode at 1, and test_mode drives the
test enable of every clock gate: 34 in a slice, directly, and 332 in the mesh
port unit, 282 of them behind an inverter pair. OpenSTA passes no clock edge
through a gate whose test enable is held at 1.

The generator now moves such a case analysis to the other pins that the port
reaches through buffers and inverters, and leaves the gates' test enables free.
In both partitions test_mode reaches nothing else, so its case analysis is
left out of the delivered shift SDC and the header says so. The generator stops
if any gate's test enable is still held at 1 afterwards. The self-test has a
delivered file that holds the test enable again, which the check must fail,
and a netlist whose test enable reaches the gate through a NAND gate, which the
generator must refuse. Both fail as expected.

.. code-block:: text

   handoff_sdc: test_mode held on 0 pins, 34 clock gate test pins left free
   handoff_sdc: test_mode held on 0 pins, 332 clock gate test pins left free
   PASS handoff_check_gate: failed as expected
   PASS handoff_generate_held: failed as expected
   handoff-selftest: 6 passed, 0 failed

3 Results
=========

make handoff delivered all six levels, and make handoff-check passed every
one in both modes. The router times each delivered file exactly as the
generating session did (largest gap 0.000 ps). OpenSTA holds the same
constraint lines and sees the rising clock edge at every reference pin.

.. code-block:: text

   handoff: 6 passed, 0 failed
   handoff-check: 6 passed, 0 failed

The worst slacks below, in ps, are those of the hand-off sessions on the
delivered files, not sign-off's figures (run handoff_3 gives the reasons).

================  ========  ======  ==========  ==========  ========  ========
Level             Revision  Mode    Setup, SS   Setup, SS   Hold, FF  Hold, FF
                                    router      OpenSTA     router    OpenSTA
================  ========  ======  ==========  ==========  ========  ========
pair_slice        base      func    40.4        44.4        9.3       8.2
pair_slice        base      shift   5488.2      5497.2      7.0       7.1
mesh_port_unit    both      func    -17.0       20.4        9.0       7.3
mesh_port_unit    both      shift   5453.3      5453.4      5.4       4.1
zingel_cds        base      func    16.8        17.0        9.2       7.7
pair_slice        ECO       func    25.1        25.5        9.3       8.2
pair_slice        ECO       shift   5484.5      5493.6      7.0       7.2
zingel_cds        ECO       func    11.7        12.5        9.3       7.9
================  ========  ======  ==========  ==========  ========  ========

make handoff-unclocked now finds the same registers without a clock in both
timers and both modes: the slice's 4 spare flops, whose clock pins are tied
low, and none in the mesh port unit.

.. code-block:: text

   base/pair_slice/shift (OpenSTA) 4 of 5373 register clock pins carry no rising fclk edge
   base/mesh_port_unit/shift (OpenSTA) 0 of 12328 register clock pins carry no rising fclk edge
   eco/pair_slice/shift (OpenSTA) 4 of 5373 register clock pins carry no rising fclk edge
   eco/mesh_port_unit/shift (OpenSTA) 0 of 12328 register clock pins carry no rising fclk edge

4 Repeat
========

The bench gained run tracker_share_rate afterwards (run tracker_share_2), so
the five sign-off runs were made again in the same way at commit fac6cb4 (21,
41, 21, 30 and 36 minutes). Each ended with SIGNOFF PASS and passed its record
check. make handoff at commit 0f45c15 then delivered all six levels, and make
handoff-check passed all six with the same slacks as in the table above.

5 Still open
============

The router reads the mesh port unit's delivered functional constraints at
-17.0 ps of setup slack at SS, on output budget paths that OpenSTA reads at
+20.4 ps and sign-off at +23.3 ps. The hand-off check compares the router only
with its own generating session. OpenSTA's hold slack at FF lies up to 1.7 ps
below the router's, and the mesh port unit's shift hold reads 4.1 ps in
OpenSTA, against the sign-off run's +8.4 ps over both modes.
