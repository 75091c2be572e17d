.. ==============================================================
.. tracker_share_3.rst   Core 1's wait under the request share rule
.. ==============================================================

=====================================================================
tracker_share_3: core 1's wait under release 1.0's request share rule
=====================================================================

1 Run
=====

Release 1.0 asks the cluster to hold core 0 of a split pair to 2 requests in
any 8 cycles while core 1 has requests to send (the Zingel-CDS integration
notes, section 4.1). Run tracker_share_2 found core 1's longest wait for the mesh at that
rate to be 69 cycles over three seeds, and the integration notes gave that
figure as if it were a limit. The rule has no bound behind it. Core 1 takes
a request credit only at a decision at which core 0 takes none or 2 tracker
entries are free (the Zingel-CDS specification, section 3.6), so its wait
rests on how core 0's requests fall against the tracker's releases.

This run measures the wait over more seeds and longer windows. make
probe-share-wait runs the bench's tracker_share_rate with +core0_rate=2 on
the patched copies of both release 1.0 revisions, base and eco. Each
revision gets 48 seeds of the run's 2,000-cycle window and 4 seeds of a
20,000-cycle window, one thread a run. The mesh_model phase is the rule's
traffic: reads of 1 to 4 beats, answered 14 to 20 cycles after the request
with 5% error responses, at 8 response beats in 10 cycles. The
back_to_back phase sends single-beat reads without jitter.
tests/probes/share_wait.py reads each log and fails on a missing figure or
on a window in which fewer than 55 reads were outstanding. The run's own
bound of 365 cycles is not its verdict here.

.. code-block:: sh

   make probe-share-wait

The 104 runs took 2 minutes 31 seconds.

2 Results
=========

Base and eco gave the same figures in every run, since neither ECO A's
threshold nor ECO B acts on this traffic. The mesh_model figures are listed
below. The wait is core 1's longest stretch without a request on the mesh,
in cycles, and the requests are core 1's in the window.

==============  ====  ==============  ============  =================
Window          Runs  Longest wait    Median wait   Core 1 requests
==============  ====  ==============  ============  =================
2,000 cycles    48    113 (seed 6)    55            168 to 213
20,000 cycles   4     92 (seed 1)     79            1,862 to 1,957
==============  ====  ==============  ============  =================

Core 0 sent 499 to 501 requests in each 2,000-cycle window, as the rule
allows, and the tracker never held fewer than 58 reads. Core 1's longest
stretch without a request credit was as long as its longest wait. In
back_to_back core 1 never waited longer than 4 cycles. The two longest waits
came from short windows:

.. code-block:: text

   window2000_seed27           2000     58    500    180    102
   window2000_seed6            2000     58    500    202    113
   share_wait: mesh_model: core 1 waited at most 113 cycles for the mesh over 52 runs (window2000_seed6)

Against the record of run tracker_share_2, the figures are as below.

=====================  ===================  =====================
Figure                 tracker_share_2      tracker_share_3
=====================  ===================  =====================
runs at 2 in 8         3 (seeds 1 to 3)     52 a revision
longest wait           69 cycles            113 cycles
=====================  ===================  =====================

The rule therefore shortens core 1's wait, from the whole window at full
rate (run tracker_share_1) to about a hundred cycles, and gives no bound
for it. The Zingel-CDS integration notes, section 4.1, now say so.

3 Not covered
=============

No run exceeded the bench's bound of 365 cycles, so the runs show no wait
beyond it. That the rule gives no bound is read from the decision stage and
is not shown by a run. Streams of 4-beat reads alone, writes, other spacings
of core 0's requests, lockstep, traffic on the other pairs, the Verilator
bench and gate-level netlists were not run. The run is not in the design's
run list.
