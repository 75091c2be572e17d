.. ==============================================================
.. split_rate_1.rst   Rate of a split pair below full rate
.. ==============================================================

==================================================
split_rate_1: rate of a split pair below full rate
==================================================

1 Run
=====

The Zingel-CDS interface, section 5, gave the two cores of a split pair a
share of one bundle a cycle, which holds only while both send at full rate.
When they send less, each core's rate is set by its own 4-credit loop, and
core 2p gets no credit back while flits of core 2p+1 wait for the buffer's
write port. The pair can then carry less than a bundle a cycle although the
two cores together offer more.

make probe-split-rate runs the directed bench tests/probes/split_rate_tb.sv
on revision f1125_d. Pair 0 stays in split mode after reset and both of its
cores send 4-beat writes. In each cycle in which a core has a beat to send,
a draw decides whether it offers the beat, and it presents the beat if it
holds a write-data credit. A core sends its next request when at most one
beat of its writes is left and it holds a request and a write-data credit.
The mesh model returns every request and write-data credit 2 cycles after
the flit, and answers each write 14 cycles after its fourth beat within its
8 response credits. The cores return their response credits at once.

The bench counts, over a 4,000-cycle window after 400 cycles of warm-up, the
beats that each core offers and sends, and the bundles and write beats on
mesh port 0. A bundle is a cycle in which the port carries a request, a
write-data flit or a snoop response. The run fails if a beat reaches the
mesh out of order, if a response comes for a write that is not outstanding,
if the traffic does not drain, or if FAULT_STATUS or si_fault shows a fault.
An early version that spent a credit in the cycle of its pulse failed on the
ERROR that this raised and on the beats that the block discarded.
tests/probes/split_rate.py fails on a run without PROBE PASS or without its
figures.

.. code-block:: sh

   make probe-split-rate

The 15 runs (5 settings, seeds 1 to 3) took 10 seconds.

2 Results
=========

The figures are listed below, in beats or bundles a cycle, for each setting
of the two cores' offers and each seed. A core offers only while a beat of
its writes waits, so at full rate core 1 offers in 0.78 of the cycles.

=========  ====  =======  =======  =======  =======  =====  =======
Offers     Seed  Offered  Offered  Sent     Sent     Pair   Pair
(%)              core 0   core 1   core 0   core 1   beats  bundles
=========  ====  =======  =======  =======  =======  =====  =======
100:100    1     1.000    0.778    0.462    0.538    1.000  1.000
75:75      1     0.745    0.711    0.399    0.557    0.956  1.000
55:55      1     0.561    0.542    0.405    0.495    0.899  0.973
55:55      2     0.560    0.532    0.412    0.483    0.896  0.968
55:55      3     0.539    0.542    0.399    0.497    0.898  0.965
55:0       1     0.550    0.000    0.550    0.000    0.550  0.618
40:40      1     0.409    0.392    0.388    0.387    0.774  0.868
=========  ====  =======  =======  =======  =======  =====  =======

Seeds 2 and 3 of the other settings are within 0.03 of seed 1. With each
core offering 0.55 beats a cycle, 1.10 in all, the pair carried 0.97 bundles
and 0.90 write beats a cycle, and core 0 sent only 0.40 of its 0.55. Core 0
alone at the same offer sends all of it. The shortfall is read from the
decision stage, which returns no credit to core 0 while the other core's
flits wait for the write port, and was not probed inside the slice. At full
rate the pair carries one bundle and one write beat a cycle, as the
throughput run expects.

.. code-block:: text

   NOTE pair 0 in split mode, core offers 55% and 55% of cycles, seed 1, window 4000 cycles
   FIGURE pair_bundles_per_cycle 0.973
   FIGURE pair_beats_per_cycle 0.899
   PROBE PASS

3 Not covered
=============

Only write streams of 4-beat writes on pair 0 were run, with the mesh
returning credits after 2 cycles. Reads, snoop traffic, other mesh delays,
the other pairs, lockstep and the Verilator bench were not run. The bench is
not the design's bench and has no reference model, so it checks the order
and number of the beats and the faults, not the flits' contents.
