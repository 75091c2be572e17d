.. ==============================================================
.. tracker_share_2.rst   Request share with core 0 below full rate
.. ==============================================================

====================================================
tracker_share_2: core 0 held below full request rate
====================================================

1 Run
=====

Run tracker_share (run tracker_share_1) starves core 1 of a split pair while
core 0 sends reads at full rate and the tracker is full. Run
tracker_share_rate repeats it with core 0 held to at most N requests in any
8 consecutive cycles, while core 1 stays at full rate. Pair 1, reads only,
the two phases (mesh_model and back_to_back), the fill, the 2,000-cycle
window and the bound of 365 cycles on the longest gap of each core on the
mesh are those of run tracker_share.

The limit is applied in the bench's core model, not in the RTL. A core sends a
request only while it sent fewer than N in the 7 cycles before, so it sends as
soon as the limit and its credits allow. N is given as +core0_rate=N, from 1
to 8, and defaults to 2, the rate stated to the cluster. A value outside 1 to
8 fails the run (seen with 0 and 9). At N = 8 the limit never acts, and the
random draws are made before it, so the design's 12 runs gave the same logs
as before the change, and run tracker_share gave the same log as in run
tracker_share_1. It stays a listed miss.

The sweep ran 8 rates and seeds 1 to 3 in the simulator, on two cores:

.. code-block:: sh

   taskset -c 0,1 make BENCH_DIR=build/bench_share BENCH_PROBE_DIR=build/bench_share/sweep \
     BENCH_THREADS=2 bench-probe BENCH_PROBES="$(for r in 8 7 6 5 4 3 2 1; do for s in 1 2 3; do
       printf '+test=tracker_share_rate@+core0_rate=%s@+seed=%s ' $r $s; done; done)"

The run at the stated rate is the one that asserts the bound:

.. code-block:: sh

   taskset -c 0,1 make BENCH_DIR=build/bench_share BENCH_PROBE_DIR=build/bench_share/stated \
     BENCH_THREADS=2 bench-probe \
     BENCH_PROBES='+test=tracker_share_rate@+seed=1 +test=tracker_share_rate@+seed=2 +test=tracker_share_rate@+seed=3'

It passed 3 of 3. The Verilator bench built by make bench-verilator gave
the same figures and verdicts for rate 8 on seed 1, rate 3 on seed 2 and the
stated rate on seeds 1 to 3. make bench passed 12 of 12 and make
bench-verilator 12 of 12, with the same BENCH_DIR and BENCH_THREADS.
At full rate the run fails as run tracker_share does:

.. code-block:: text

   NOTE pair 1 in split mode, core 0 at most 8 requests in 8 cycles, share bound 365 cycles
   ERROR cycle 2119 [tracker_share_rate] mesh_model: core 1 had no request on the mesh for 2000 cycles, bound 365
   ERROR cycle 4479 [tracker_share_rate] back_to_back: core 1 had no request on the mesh for 1970 cycles, bound 365
   BENCH FAIL (2 errors)

2 Results
=========

The requests on the mesh and core 1's longest gap on the mesh, in cycles,
are listed below for each rate (requests of core 0 in any 8 cycles) and seed.
A run passes when both cores meet the bound of 365 cycles in both phases.

======  ====  ======  ======  ======  ======  ======  ======  =======
Core 0  Seed  mesh_model              back_to_back            Verdict
------  ----  ----------------------  ----------------------  -------
rate          Core 0  Core 1  Core 1  Core 0  Core 1  Core 1
              req     req     gap     req     req     gap
======  ====  ======  ======  ======  ======  ======  ======  =======
8       1     722     0       2,000   1,597   16      1,970   fail
8       2     697     0       2,000   1,597   16      1,970   fail
8       3     698     0       2,000   1,597   16      1,970   fail
7       1     722     0       2,000   1,597   16      1,970   fail
7       2     697     0       2,000   1,597   16      1,970   fail
7       3     698     0       2,000   1,597   16      1,970   fail
6       1     722     0       2,000   1,464   149     25      fail
6       2     697     0       2,000   1,464   149     25      fail
6       3     698     0       2,000   1,464   149     25      fail
5       1     687     0       2,000   1,248   364     11      fail
5       2     689     0       2,000   1,248   364     11      fail
5       3     683     0       2,000   1,248   364     11      fail
4       1     699     2       1,997   1,000   616     8       fail
4       2     675     1       1,715   1,000   616     8       fail
4       3     679     0       2,000   1,000   616     8       fail
3       1     674     14      354     750     864     5       pass
3       2     679     20      453     750     864     5       fail
3       3     693     25      396     750     864     5       fail
2       1     500     192     49      500     1,113   4       pass
2       2     500     190     69      500     1,113   4       pass
2       3     500     184     62      500     1,113   4       pass
1       1     250     431     15      250     1,361   2       pass
1       2     250     423     15      250     1,361   2       pass
1       3     250     459     15      250     1,361   2       pass
======  ====  ======  ======  ======  ======  ======  ======  =======

Core 0's longest gap stayed within 8 cycles and the fewest reads outstanding
within 58 to 62 in every run, so the tracker stayed full. The pass at rate 3
on seed 1 does not last: over a 20,000-cycle window the same run left core 1
1,033 cycles without a request in mesh_model. At rate 2 on seed 1 the longer
window gave core 1 gaps of 92 and 4 cycles, with 1,862 and 11,013 requests.

.. code-block:: text

   ERROR cycle 2119 [tracker_share_rate] mesh_model: core 1 had no request on the mesh for 453 cycles, bound 365
   ERROR cycle 20118 [tracker_share_rate] mesh_model: core 1 had no request on the mesh for 1033 cycles, bound 365

3 Rule
======

The highest rate at which core 1 met the bound in both phases on every seed
is 2 requests in any 8 cycles, a quarter of full rate. Core 1 takes a request
credit only at a decision at which core 0 is owed none, or while 2 entries are
free. In mesh_model the tracker frees about 0.35 entries a cycle (core 0 took
697 to 722 of them at full rate), which is 2.8 in 8 cycles. A limit of 3 lies
above that, so core 0 is still owed a credit at almost every release and
core 1 gets only a few entries. At 2, core 0 takes 500 entries and the rest go
to core 1, whose longest gap (69 cycles) is a fifth of the bound. In
back_to_back the tracker frees 0.8 entries a cycle and a limit of 6 is
enough. The figures of both phases fit a limit that stays below the rate at
which the tracker frees entries, which depends on the read lengths and on the
mesh's response rate. That reading was not probed beyond these two phases.

4 Not covered
=============

Only reads of 1 to 4 beats at up to 0.8 response beats a cycle were run. A
stream of 4-beat reads alone frees about 1.6 entries in 8 cycles, less than
the limit, so the rule is not shown to hold there and was not run. Other
patterns under the same limit (evenly spaced or random requests), seeds
above 3, writes, core 1 below full rate, lockstep, traffic on the other
pairs, the ECO revision and gate-level netlists were not run. The
sign-off's own Verilator build was not run. The run is not in the design's
run list, so the sign-off bench does not include it.
