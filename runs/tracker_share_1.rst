.. ==============================================================
.. tracker_share_1.rst   Request credit share with the tracker full
.. ==============================================================

====================================================
tracker_share_1: core 1 starved of tracker entries
====================================================

1 Run
=====

The Zingel-CDS specification (section 3.6) leaves open whether core 1 of a
split pair can be held back without bound while the tracker stays full,
because in a cycle in which core 0 takes a request credit core 1 takes one
only while 2 tracker entries are free. Run tracker_share puts both cores of
pair 1 in split mode at their full request rate, with reads only, and measures
each core once the tracker is full. It runs in two phases:

* mesh_model, with the mesh model as the random runs set it (R = 14, 6 cycles
  of jitter, 5% error responses) and reads of 1 to 4 beats
* back_to_back, with single-beat reads and no jitter, so that a response beat
  leaves the mesh in every cycle that the block's response credits allow.

Each phase waits until the bench counts 55 reads outstanding, lets one entry
hold of 36 cycles pass, then measures for 2,000 cycles. The run fails when
either core has no request on the mesh for longer than 365 cycles: a full
tracker turns over in 320 cycles (64 reads of up to 4 beats at 8 response
beats in 10 cycles), to which one entry hold of 16 + R cycles (R = 20 with the
jitter) and 9 cycles from credit to mesh port are added.

make bench-probe ran it in the simulator, and the Verilator bench built by
make bench-verilator gave the same figures. A copy of the bench and RTL with
both ECO patches applied gave them too. The design's run list still passes
in the simulator and in Verilator (12 of 12), and the ECO revision's 16 runs
pass in the simulator with the probe added. The sign-off command's own
Verilator build of the bench, which CI runs, did not compile the first version
of the run, whose longest gaps were kept by a shared helper with a reference
argument on an array element. The gaps are now kept inline, and CI passed 11
of 11 at commit b27c5ff, with the same figures from the run. With the bound
set to 1 cycle the run failed on both cores in both phases, as intended:

.. code-block:: text

   ERROR cycle 2119 [tracker_share] mesh_model: core 0 had no request on the mesh for 5 cycles, bound 1
   ERROR cycle 2119 [tracker_share] mesh_model: core 1 had no request on the mesh for 2000 cycles, bound 1
   BENCH FAIL (4 errors)

2 Results
=========

The figures of seed 1 are listed below. Seeds 2 to 4 gave the same core 1
figures. The outstanding count is the fewest reads that the bench saw in
flight during the window.

==================================  ===========  ============
Figure                              mesh_model   back_to_back
==================================  ===========  ============
fewest reads outstanding            62           62
response beats a cycle              0.800        0.800
core 0 requests on the mesh         722          1,597
core 1 requests on the mesh         0            16
core 0 longest gap on the mesh      5            3
core 1 longest gap on the mesh      2,000        1,970
core 0 longest stretch, no credit   5            2
core 1 longest stretch, no credit   2,000        2,000
==================================  ===========  ============

The 16 requests of core 1 in the second phase were queued before the window
opened and left in its first 30 cycles. Core 1 held no request credit in any
cycle of either window. With a window of 20,000 cycles the figures scale
with it (core 1 gaps of 20,000 and 19,970 cycles, 0 and 16 requests), so the
starvation lasts as long as core 0 keeps sending.

.. code-block:: text

   FIGURE back_to_back_core1_longest_no_credit_cycles 2000
   ERROR cycle 4479 [tracker_share] back_to_back: core 1 had no request on the mesh for 1970 cycles, bound 365
   BENCH FAIL (2 errors)

3 Cause
=======

The slice's free tracker count rises by at most one released entry a cycle.
A core sending at full rate is owed a request credit at every decision while
the tracker is full, because it gets at most one credit a cycle and its
4-cycle loop holds at most 3 of its 4 credits. Core 0 therefore takes each
entry in the cycle after its release, the free count stays at 0 or 1, and
core 1 never sees the 2 free entries that it needs. This is read from the
decision stage of the RTL and agrees with the figures, but the owed count
was not probed. The RTL is unchanged, and the run is listed in the bench's
pending items.

4 Not covered
=============

A stream of exactly one response a cycle cannot be sent, because the mesh
holds 8 response credits a port on a 10-cycle loop, so back_to_back runs at
0.8 beats a cycle. Writes, a core 0 below full rate, lockstep, traffic on the
other pairs at the same time and gate-level netlists were not run. The run
is not in the design's run list, so the sign-off bench does not include it.
