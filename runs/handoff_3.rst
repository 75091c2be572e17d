.. ==============================================================
.. handoff_3.rst   Hand-off of both revisions at release 1.0
.. ==============================================================

==================================================
handoff_3: hand-off views of both revisions at 1.0
==================================================

1 Run
=====

make handoff ran in the checkout of run release_1, on its layouts and sign-off
runs, at commit 44123e6. That commit differs from f27b3fb only in documents,
in the hand-off make file and in a measurement script: the hand-off now writes the ECO top's timing
views itself, since make signoff does not, and the first attempt at f27b3fb
stopped on their absence.

.. code-block:: text

   handoff eco/zingel_cds: missing build/eco/zingel_cds/views/zingel_cds.lef
   handoff eco/zingel_cds: FAIL, 5 problems
   handoff: 5 passed, 1 failed

With the views written first, one corner a session, every level of both
revisions was delivered, each only after its inputs were found current and
its sign-off run passing:

.. code-block:: text

   handoff eco/zingel_cds: inputs current, sign-off run build/signoff/zingel_cds_eco_b PASS
   handoff eco/zingel_cds: delivered in build/handoff/eco/zingel_cds
   handoff: 6 passed, 0 failed

2 Standalone SDC
================

make handoff-check reads each delivered SDC in OpenSTA and in the router,
with nothing of the sign-off helper loaded. The router times every file as
the generating session does (largest gap 0.000 ps), and OpenSTA holds the
same constraint lines for every file that it reads. The partitions' shift SDCs
fail the check in both revisions, so 2 of 6 levels pass.

The worst slacks below are the generating session's and OpenSTA's on the
delivered files of the base revision, in ps. They are not sign-off's figures:
the router's delays run higher than sign-off's on the mesh port unit's output
paths, and its setup slack there is negative while sign-off reads +23.3 ps
and OpenSTA +20.4 ps on the same files. OpenSTA's hold slack at the fast corner
lies 1.1 to 1.7 ps below the router's at every level.

================  ======  ============  ============  ===========  ===========
Level             Mode    Setup, SS     Setup, SS     Hold, FF     Hold, FF
                          router        OpenSTA       router       OpenSTA
================  ======  ============  ============  ===========  ===========
pair_slice        func    40.4          44.4          9.3          8.2
mesh_port_unit    func    -17.0         20.4          9.0          7.3
zingel_cds        func    16.8          17.0          9.2          7.7
zingel_cds        shift   754.8         754.8         9.2          7.7
================  ======  ============  ============  ===========  ===========

3 Registers without a clock
===========================

make handoff-unclocked counts, on the delivered partitions, the register
clock pins at which each timer sees no rising edge of fclk at the slow corner.

.. code-block:: text

   base/pair_slice/func (OpenSTA) 4 of 5373 register clock pins carry no rising fclk edge
   base/pair_slice/func (router) 4 of 5373 register clock pins carry no rising fclk edge
   base/pair_slice/shift (OpenSTA) 3628 of 5373 register clock pins carry no rising fclk edge
   base/pair_slice/shift (router) 4 of 5373 register clock pins carry no rising fclk edge
   base/mesh_port_unit/func (OpenSTA) 0 of 12328 register clock pins carry no rising fclk edge
   base/mesh_port_unit/shift (OpenSTA) 11076 of 12328 register clock pins carry no rising fclk edge
   base/mesh_port_unit/shift (router) 0 of 12328 register clock pins carry no rising fclk edge

The ECO revision gives the same counts. The four in the slice are its spare
flops, whose clock pins are tied low. In shift mode the test enable holds
every clock gate open, and OpenSTA passes no edge through a gate whose enable
is held at 1, so it leaves every register behind a gate untimed. The shift
SDCs' reference registers are among them, which is why the check fails, but no
choice of reference register would let OpenSTA time those partitions in shift
mode. The sign-off runs time them, and the router does.
