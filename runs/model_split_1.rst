.. ==============================================================
.. model_split_1.rst   Split pipeline model with snoop responses
.. ==============================================================

=====================================================================
model_split_1: split-mode pipeline model at the threshold with snoops
=====================================================================

1 Run
=====

The slice pipeline model in split mode at CREDIT_FREE_MIN = 5, which stands
for the RTL's 4 after ECO A, was run with snoop responses among the bundle
shapes (SHAPES = 3). The earlier attempts with a queue of 8 entries were
stopped past 9.5 and then 168 million states. Every run here used 6 threads,
rumur v2025.02.02-1 and cc -O2 -mcx16, with its files in a build folder
outside the checkout.

A short first run of the 8-entry model showed 757 bits (95 bytes) of state
and about 62,000 states a second. The 6- and 5-entry models hold 77 and 65
bytes. With the liveness property each state also carries a word of liveness
bits and is rounded up to 8 bytes, 112 bytes at 8 entries, so 30 GB holds
about 250 million states of that model at most. rumur proves the liveness
property after the search on one thread, and the split run with requests and
write data spent 26 of its 31 minutes there on 5.5 million states.

The runs with 6 and 5 entries were therefore made with make
model-split-snoop, which drops the liveness property from the generated copy
and keeps every invariant, assertion and the deadlock check. It gives rumur
the flags below. Pack-state and field reordering are rumur's defaults and are
given to fix them. The pointer bits are 48 because this machine maps 48-bit
virtual addresses. No hash compaction and no bound were used.

.. code-block:: text

   make model-split-snoop MODEL_BUILD=<build folder>
   rumur --threads 6 --pack-state on --reorder-fields on --pointer-bits 48
         --set-capacity 154618822656

The 6-entry run used the same target, as it stood before it was set to 5
entries, with QUEUE=6 and a set of 2^29 slots (--set-capacity
360777252864). A 5-entry run with the liveness property, made by hand to
measure, was stopped after 20 minutes at 52 million states.

The model has no scalarset, so symmetry reduction does not apply. The two
cores are not interchangeable in any case, because core 0 is served first at
the credit decision.

2 Results
=========

The runs are listed below. Memory is the peak resident size.

=======  =============================  ===========  ========  ========  ===============
Queue    States                         Rules fired  Time (s)  Memory    Result
=======  =============================  ===========  ========  ========  ===============
8        past 168 million               not given    3,660     not kept  stopped (earlier
                                                                         attempt)
6        past 226,540,000, about 66     not given    4,804     22.7 GiB  stopped
         million still queued
5        95,725,358                     412,685,704  2,327     8.5 GiB   no error
=======  =============================  ===========  ========  ========  ===============

The 6-entry run was stopped by hand. Its open states had stayed between 56
and 66 million for the last 20 minutes while the seen states grew by 44,000 a
second, and at about 88 bytes a state it would have filled 30 GB near 290
million states. The last lines were these:

.. code-block:: text

   thread 5: 226540000 states explored in 4804s, with 138859111 rules fired and 12041784 states in the queue.
   model pipeline_split_snoop_q6: FAIL (, 4809 s)

The 5-entry run ended with these lines:

.. code-block:: text

   Status:
           No error found.
   State Space Explored:
           95725358 states, 412685704 rules fired in 2327s.
   model pipeline_split_snoop_q5: PASS (95725358 states, 412685704 rules fired, 2329 s)

The target fails on a broken rule. With the skid depth set to 2 at the same
sizes it reported FAIL after 38,276 states with "skid overflow". At the sizes
of the split run at 1 it gave 584,829 states and 2,230,961 rules fired, the
figures of make model for that run.

3 Queue size
============

A request credit is returned while the queue size less the reservation is at
least CREDIT_FREE_MIN, so at 5 it is withheld once the reservation reaches
the queue size less 4. The reservations at which an owed request credit is
returned are listed below.

=====  ================  ===============
Queue  Credit returned   Credit withheld
=====  ================  ===============
8      0 to 3            4 to 7
6      0 to 1            2 to 5
5      0                 1 to 4
=====  ================  ===============

With 5 entries a spent request credit is never returned. A reservation of 0
means that the core's write-data and snoop-response credits are both owed at
the same decision, with its queue, skid and port register empty. An owed
credit of either kind is returned at the first decision with a reservation
of 4 or less, and the reservation falls by at most one a cycle, so at most
one of them can be owed when the reservation reaches 0 (the one whose bundle
bypassed the queue in that cycle). With 6 entries the credit is returned at a
reservation of 0 or 1.

The 5-entry run therefore checks the withheld side of the threshold only,
with each core sending at most one request. Three copies of the generated
models, each with one added invariant, were run to show which side each size
reaches, with the other core holding its credits in every trace:

=====  =============================================  ==========================
Queue  Invariant added                                Result
=====  =============================================  ==========================
5      no core is owed a request credit withheld at   fails after 4 cycles: core
       a reservation of 1 with the tracker not        0 sends a request, waits,
       full, while the other core reserves an entry   sends write data, and the
                                                      mesh returns its credits
6      no request credit is returned at a             fails after 4 cycles: core
       reservation of 1 while the other core          1 sends a request, write
       reserves an entry                              data and a snoop response,
                                                      then the mesh returns its
                                                      credits
5      no request credit is ever returned             holds in the full search,
                                                      95,725,358 states in
                                                      2,276 s
=====  =============================================  ==========================

4 Not covered
=============

Split mode at the threshold with snoop responses stays unchecked for queues
of 6 to 8 entries, and so does every request credit returned there. The
liveness property is unchecked with snoop responses at any queue size. The
request with write data (SHAPES = 4) in split mode at the threshold was not
run. The 8-entry run was not tried again. Even without the liveness bits its
states take 102 bytes, so 30 GB holds about 250 million of them, and the
6-entry search alone was past 226 million with 66 million still queued.
