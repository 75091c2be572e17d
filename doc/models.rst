.. ==============================================================
.. models.rst   Murphi models of the messages and slice pipeline
.. ==============================================================

=============================
Zingel-CDS protocol models
=============================

1 Design
========

Two Murphi models check the block before its RTL. The message model
(model/cds_messages.m) holds one pair slice, its mesh port, a home for one
line and one other agent, and fires one message step at a time in any order.
The pipeline model (model/cds_slice_pipeline.m) holds the upstream path of one
pair slice and fires one rule per rising edge of fclk. Both run at the
smallest size at which requests collide. Both are checked with rumur, and
``make model`` generates, compiles and runs them (section 5).

In the message model a message that its receiver does not expect is an error.
Every receiver asserts the state it needs: a response must match a live
tracker entry and mesh ID, a snoop response must match an open snoop that
waits for that core, a merged response must match the snoop that the home
waits for, and write data must follow an issued write.

2 Message model
===============

2.1 Contents
------------

The parts of the message model are listed below.

======================  ============================================================
Part                    Holds
======================  ============================================================
pair cores              cache state and data of line A, one outstanding request,
                        one held snoop, req, wdat and srsp credits
pair slice              one bundle queue a core, owed credits, snp credits held for
                        each core, completion beats owed, compare state
tracker                 OTT entries with owner core and kind
mesh port unit          mesh IDs, snoop table with per-mode expected count, one
                        ordered input for responses and snoops, the snoop hold
home                    directory of line A (owner), memory, one transaction at a
                        time, snoops to every agent except the requester
other agent             a core of another pair with its own mesh port
software                stop, PAIR_MODE, RESUME, reset of fenced cores, RESTART
mode controller         RUN, DRAIN, HOLD, WAIT_RESUME (SWITCH is one step)
======================  ============================================================

Reads are ReadUnique with one response beat. A core cleans its line with a
write-back of two beats, sent with the request or later. A core that is
snooped while its write-back is outstanding answers dirty from the write-back
data, once. In lockstep the pair is agent 0, the lead's state stands for both
cores, and a checker copy either compares equal or fences the pair.

2.2 Size
--------

The sizes of the message model are listed below.

=========================  =====
Item                       Value
=========================  =====
pairs, lines               1, 1
other agents               1
lag L                      1
OTT entries, mesh IDs      2, 2
req credits a core         1
wdat, srsp credits a core  1, 1
snp credits a core         1
mesh rsp, snp credits      1, 1
write-back beats           2
snoop IDs                  2
=========================  =====

Runs in which a checker copy may mismatch are started apart from runs in which
it never does. A fence gives every state a way back to idle, so without this
split the progress checks could not see a state that is stuck for any other
reason.

2.3 Checks
----------

The message model checks the properties below.

=============================  ===============================================================
Check                          Meaning
=============================  ===============================================================
one writer per line            at most one live agent holds line A modified
every writer holds the latest  a modified copy, read data and write-back data equal the last
data                           value written (a line lost by a fence reads as lost)
unexpected message             every receiver assertion of section 1
credits                        no credit returned twice or above its count, no queue overflow
remap                          a free mesh ID and tracker entry exist at every issue
exactly-once answers           one merged response for each snoop, poisoned or not
switch                         both cores clean and holding every credit when the mode changes
progress                       from every state the other agent's request, the pair's
                               requests, the home and the mode switch can complete
deadlock                       no state without an enabled rule
=============================  ===============================================================

The progress checks are rumur liveness properties: from every reachable state
a state that satisfies them can be reached. They assume no fairness.

2.4 Left out
------------

The message model leaves out cycle timing and lags other than 1, more than
one line, pair or other agent, reads of more than one beat, and protocol
errors sent by the cores or the mesh. Cores sink a response and return its
credit in one step, and the mesh returns request and write-data credits on
arrival. A bundle holds a request with its first data beat, or one flit. A
mode switch only toggles the mode, with L kept at 1.

3 Pipeline model
================

3.1 Contents
------------

One firing of the rule ``fclk`` is one rising edge. The inputs of each cycle
are the bundle shape presented by each core (empty, request, write data,
snoop response, request with write data) and one mesh event that returns the
mesh's request and write-data credits and frees a tracker entry. Every
decision reads the registers as they were before the edge.

The registers of the pipeline model are listed below.

===================  ==============================================================
Register             Function
===================  ==============================================================
port                 core port register of each core
delay                one-stage delay line of the lead (lockstep)
queue                buffer with head, tail and count, two queues in split mode
verifiedAt           verified pointer of the lockstep buffer
skid                 bundles that lost the single write port (split mode)
owed, pulse          credits owed to each core and the credit flop of each channel
issue                issue register toward the mesh port unit
roundRobin           split-mode issue arbiter
turn                 core for which the last free tracker entry is kept (CREDIT_TURN = 1)
turnWait             held cycles in a row, up to HOLD (CREDIT_HOLD = 1)
ottLive              live tracker entries
meshReq, meshWdat    mesh request and write-data credits
===================  ==============================================================

In lockstep the lead's bundle is written when it leaves the port register and
enters the delay line, and the checker's copy is compared with the delay line
one cycle later and marks the entry at the verified pointer. The head issues
only when verified. In split mode the skid head has the write port first. A
core's bundle is written only when none of its bundles waits in the skid, and
otherwise joins the skid. When a core's queue is empty and it has nothing in
the skid, its bundle may bypass the SRAM into the issue register. The issue
register holds its bundle until the mesh credits for its flits are available.

Each bundle carries a tag that counts from the next bundle due from its core.
The tag of the bundle that leaves the issue register must be 0, so a lost,
repeated or reordered bundle is caught at once.

3.2 Credit rules
----------------

A credit becomes owed when its bundle is written to the buffer or bypassed,
and is returned by one pulse a channel a cycle. The reservation of a core is
the sum of its queue entries, its skidded bundles, its port register, the
credits it holds and the pulses in flight. A write-data or snoop-response
credit is returned while the reservation is below the queue size. A request
credit is returned while the queue size less the reservation is at least
CREDIT_FREE_MIN and the tracker entries live or promised are fewer than the
OTT size. A skidded bundle keeps its credits until it is written.

A core claims the last tracker entry while it is owed a request credit, and
is ready for it when its reservation also meets CREDIT_FREE_MIN as above. F is the OTT size less the tracker entries
live or promised, which are the live entries, the request credits held by
the cores or in their credit flops, and every request in a port register, the
skid, a queue or the issue register. The RTL keeps F as a registered count
(the Zingel-CDS specification, section 3.7). That count starts at the OTT size
less the request credits of the cores, falls by each request credit returned
and rises by each released entry, so it equals the model's F at every edge.
A release raises the model's F before the decision of the same firing, which
stands for the RTL's decision in the cycle after the release edge.

The request credits of both cores are decided from one F as listed below. With
CREDIT_TURN = 0 core 0 takes the last entry first, which is the base revision's
rule, and with CREDIT_TURN = 1 the entry is kept for core ``turn`` while it
claims, which is ECO C.

=========  ==========================  ====================================  ========================
F          Claims                      Request credits returned              turn at the next edge
=========  ==========================  ====================================  ========================
0          any                         none                                  unchanged
1          one core                    to that core if it is ready           unchanged
1          both                        ECO C: to core ``turn`` if it is      ECO C: passes to the
                                       ready, else none. Base: to core 0 if  other core if core
                                       it is ready, else to core 1 if it is  ``turn`` took the entry
                                       ready
2 or more  any                         to each ready core                    unchanged
=========  ==========================  ====================================  ========================

The turn is core 0's at reset. With CREDIT_TURN = 0 it never moves, so the
model has the states of the base revision. Lockstep has one agent, so core 1
never claims there and the turn never moves either. With CREDIT_HOLD = 1 one
decision is made with the roles of the cores swapped after HOLD held cycles,
which is ECO D (section 3.6).

3.3 Size and checks
-------------------

The configurations that are run are listed below.

=========================  ======  ===============  ==============  ==========  ======  ==========
Configuration              Mode    CREDIT_FREE_MIN  Buffer entries  Skid depth  Shapes  Last entry
=========================  ======  ===============  ==============  ==========  ======  ==========
split, minimum 1           split   1                2 x 3           3           4 of 5  core 0
split, turn, minimum 1     split   1                2 x 3           3           4 of 5  turn
split, turn, minimum 5     split   5                2 x 6           3           3 of 5  turn
split, hold, minimum 1     split   1                2 x 3           3           4 of 5  turn, hold
split, hold, minimum 5     split   5                2 x 7           3           3 of 5  turn, hold
lockstep, minimum 1        lock    1                8               none        5 of 5  core 0
lockstep, minimum 4        lock    4                8               none        5 of 5  core 0
=========================  ======  ===============  ==============  ==========  ======  ==========

Every configuration has 1 credit a channel, 2 OTT entries, 1 credit on each
mesh channel and L = 1. The split runs leave out the request with write data,
to keep them under five minutes, and the run at 5 leaves out the snoop
response as well. That run stands for ECO A with ECO C (section 3.5).

The pipeline model checks that every credit is held by the core, in flight,
owed or in a port register or skid (so none goes negative, above its count or
missing), that a core's queue entries, skidded bundles, port register and
credits never exceed the queue size, that no write hits a full queue or skid,
that the lockstep compare always finds its lead bundle at the verified
pointer, and that every bundle leaves in order exactly once. A liveness
property requires that from every state all sent bundles can have left.

With TURN_CHECK = 1 the model counts, for each core, the decisions at which
both cores claimed, F was 1 and the other core took the entry. The count is
cleared when the core gets a request credit, and the invariant "last tracker
entry given by turns" allows at most 1. This is the bound of the Zingel-CDS
specification, section 13.4, that a claiming core loses at most one entry to
the other core before the turn is its own. At the model's sizes one mesh
event frees at most one entry a cycle, and nothing but a request credit lowers
F, so every release reaches the next decision with F at least 1. A lost
decision is therefore one released entry that went to the other core, and a
count of 2 means the core saw two go by. A claim ends only when the core gets
its credit, so the count covers the whole wait, including the decisions at
which the core was not ready.

The sizes suffice for the base rule to break the bound, although each core
holds one request credit and the tracker 2 entries. Core 0 takes the entry
that core 1's request released, sends its next request before its previous
one completes, and is owed a credit again, so the release of that previous
request brings F back to 1 with both cores ready (fault 10). Runs by hand,
each with one added invariant that required a core's count to stay 0 or the
turn to stay with core 0, failed within 4 to 9 cycles in both turn
configurations, so contests are reached there and both cores reach the bound
of 1.

The counts feed no decision, so the state graph with them maps onto the graph
without them and the liveness property holds in both or in neither. The
bound is therefore checked in runs without the liveness property (section 5),
and the liveness property in the turn run without the counts. With both, the
minimum 1 run searched its 1.6 million states in 91 s and its liveness proof
still had 913,828 constraints left at the 300 s limit.

3.4 Skid depth
--------------

The skid fills only in a cycle in which both cores present a bundle and
neither is bypassed, and it drains one bundle a cycle through the write port.
A skidded bundle holds at least one credit, so the skid can never hold more
bundles than the credits of both cores, 2 x 3 x C for C credits a channel. At
C = 1 the model needs a depth of 3 and overflows a depth of 2 (fault 9 in
section 6). The sequence that fills it, with the mesh stalled, is one
write-data flit from each core in turn, then three cycles in which both cores
send (two requests, then a snoop response and write data, then write data and
a snoop response). At the full size of 4 credits a channel the bound is 24 bundles,
which is more than the four stages of the delay line.

3.5 Left out
------------

The pipeline model leaves out the response and snoop direction, mismatches
(the checker always copies the lead), fences and mode switches, lags other
than 1, and split mode at the threshold that stands for the RTL's
CREDIT_FREE_MIN = 4 with all bundle shapes. The model counts the threshold
before the request credit and the RTL after it, so the model at 5 stands for
the RTL at 4. Split mode at 5 was checked with an 8-entry queue and with
requests and write data only. With snoop responses as well, the searches with
8 and 6 entries were stopped past 168 and 226 million states and are
unchecked. A 5-entry queue was searched to the end for the invariants and
assertions, without the liveness property, but at that size a spent request
credit is never returned (section 5). The three mesh
inputs are joined into one event. An empty queue restarts at entry 0, which
the RTL need not do, so pointer wrap is checked only while a queue stays busy.
Credits are 1 a channel instead of 4.

The turn is cleared only at reset, because the model has no restart or mode
switch, and the drain and fence that end a claim are left out. Readiness
follows the model's threshold, which decides the request credit before the
write-data and snoop-response credits of the same cycle, and core 0 is not held
back while core 1 has flits in the skid as it is in the RTL, so the cases in
which the turn's core claims but is not ready come from the threshold alone.
Lockstep was not run with CREDIT_TURN = 1.

With the turn at the threshold of 5, only the 6-entry queue with requests and
write data was searched, without the liveness property. Contests are reached
there, because a claim needs no room in the queue: runs by hand with one added
invariant that required the turn to stay with core 0, or both counts to stay
0, failed at 584 and 121 states. The base rule at the same size fails the
bound at 1,699 states. A 7-entry queue with the turn timed out at 300 s, and
the 8-entry queue of section 5 is unchecked. Snoop responses and the request
with write data at the threshold of 5 remain unchecked with the turn.

3.6 Hold on the turn
--------------------

With CREDIT_HOLD = 1 the model adds the count of ECO D (the Zingel-CDS
specification, section 13.5) to the turn, as the register turnWait. A held
cycle is a decision at which F is 1, the core whose turn it is claims and is
not ready, and the other core is ready. The count rises at each held cycle and
returns to 0 after any other decision. Once it has reached HOLD, the next
decision is the hand-over, which is made with the roles of the cores swapped
in the table of section 3.2. The turn does not move, and the count returns to
0 whatever the decision gave. The RTL holds for 24 cycles, above the 18 cycles
for which its skid can hold a core back. The model uses HOLD = 4, one more
than the 3 cycles in which its skid of 3 bundles drains. Readiness in the
model never waits for the skid (section 3.5), so the model itself sets no
lower limit on HOLD.

With HOLD_CHECK = 1 two counts are kept for each core, and the invariants
below check them. With TURN_CHECK = 1 the count of section 3.3 is kept as
well, but an entry given in a hand-over is not counted there.

==================================  ============================================  =====
Invariant                           Count                                         Limit
==================================  ============================================  =====
last tracker entry handed over      decisions in a row at which the core claims   HOLD
                                    and is ready, F is 1, the other core holds
                                    the turn, claims and is not ready, and the
                                    core does not get the entry
ready core loses one entry at most  entries that the other core takes while the   1
                                    core claims and is ready, cleared when the
                                    core gets its credit or is not ready
last tracker entry given by turns   entries that the turn's core takes from a     1
                                    claiming core until it gets its credit,
                                    hand-overs left out
==================================  ============================================  =====

The first invariant is the hold's own bound. A ready core that the turn keeps
waiting gets the entry after at most HOLD held cycles, in the hand-over, as
long as it stays ready. The count reaches HOLD at both sizes (runs by hand
below), so the limit is reached.

The other two bound the wait of the core that holds the turn. Every entry
handed over follows HOLD decisions in a row at which that core was not ready,
and it could have used the entry only if it became ready in the hand-over
cycle itself. It then keeps the turn, no held cycle can follow while it stays
ready, and it takes the next entry. A ready core without the turn loses at
most the one entry that the turn's core takes, and then holds the turn itself.
A ready core therefore loses at most one entry before its credit, as long as
it stays ready. Over a whole claim, entries given in hand-overs are not
bounded by the rule, because the other core gets one after every HOLD held
cycles for as long as the turn's core is not ready. That count is not in the
runs. A run by hand that counted every lost entry over the claim found at most
2 at minimum 1 (1,680,733 states), which is a limit of the model's size rather
than a bound of the rule.

The run at minimum 1 has queues of 3 entries, as for ECO C. At the threshold
of 5, queues of 6 entries leave the first invariant with nothing to check. A
core is ready there only with a reservation of 1 or less, but a core that
holds its write-data and snoop-response credits has 2, so it is ready only at
a decision at which one of them is owed, and no held cycle follows another.
ECO C's rule passes the first invariant at that size (1,696,930 states), and
with the hold the search gave exactly the 2,537,586 states of ECO C's run,
because the count never reached HOLD. The run at 5 therefore has queues of 7
entries, the smallest at which a core that holds its credits is ready and one
bundle more holds it back. ECO C's count at that size did not finish within
300 s (past 5.6 million states, 200,000 still queued), so that run checks the
first two invariants only.

Runs by hand, each with one added invariant or assertion that must fail, show
that the checked cases are reached. They are listed below.

===============================================================  =========  =========
Case reached                                                     Minimum 1  Minimum 5
===============================================================  =========  =========
HOLD held cycles in a row                                        63,967     5,482
turn's core loses the entry in the hand-over while it is ready   133,662    11,278
hand-over with the turn's core ready and neither core taking it  126,081    13,806
===============================================================  =========  =========

The last case follows from ECO D's rule. When the other core stops being ready
in the hand-over cycle, the entry stays unused for that cycle even though the
turn's core is ready, and that core takes it one cycle later.

The hold was not run in lockstep, where no cycle is held. The model has no
restart, mode switch, drain or fence, so the clear of the count at those
events is unchecked, and readiness never waits for the skid, so the margin of
24 over the skid's 18 cycles is not checked by the model either. The liveness
property with the hold was run at minimum 1 only, and snoop responses and the
request with write data at the threshold of 5 remain unchecked.

4 Decisions for the specification
=================================

The models needed the rules below, which the specification must state.

1. A snoop never passes an earlier response for a core that it targets, in
   the mesh port unit or in the slice. In the mesh port unit the response path
   is one stage longer than the snoop path (ID lookup), so a snoop that enters
   one cycle after a response would reach the core in the same cycle. The
   mesh port unit stalls such a snoop at the mask stage, and the slice holds a
   snoop for a core while an earlier response for that core waits for an rsp
   credit. The first run of the message model failed without this (case
   TB-1).
2. The drain waits only for snoops between the mask stage and the merged
   response. A snoop held at the mesh port is not counted, because it is
   released only after RESUME (fault 5). The held snoops are masked under the
   new mode.
3. While a pair is fenced, the snoop hold does not apply: every new snoop is
   answered poisoned at once, so that a fenced pair that is draining never
   holds another agent's request.
4. FENCE_IDLE also requires that no snoop response of the pair is between the
   slice and the merge stage. Otherwise a late answer from before the fence is
   merged into a new snoop with the same ID after RESTART (fault 6).
5. During a drain only request credits are withheld (fault 2), and write-data
   and snoop-response credits never wait for the tracker (fault 3).
6. The lockstep merge expects one answer for agent 0, whatever bit 1 of
   snp_agents holds (fault 4).
7. Software waits for the cores' outstanding reads before it writes
   PAIR_MODE. A read that completes after the caches are cleaned leaves a
   modified line at the switch.
8. RESTART does not recover the lines that the pair held modified. The mesh
   sees them as lost through the poisoned answers, and a home that still
   records the pair as owner after RESTART gets a clean answer with no data.
   The model's home treats that answer as lost data.
9. A skidded bundle keeps its credits until it is written, and the skid is
   sized from the credits (section 3.4).
10. The issue stage never reads an SRAM entry in the cycle in which it is
    written. The bypass from the port register serves a core whose queue is
    empty and which has nothing in the skid (fault 7).
11. The reservation counts every entry that a core may still fill: queue,
    skid, port register, credits held and credit pulses in flight (fault 8).

5 Runs
======

The runs below were made with ``make model`` (rumur 2025.02.02, 2 threads,
cc -O2 -mcx16, time limit 300 s a run). Each reported no error.

==================================  ==========  ===========  ========
Run                                 States      Rules fired  Time (s)
==================================  ==========  ===========  ========
messages                            1,686,012   6,420,364    161
pipeline, split min 1               584,829     2,230,961    124
pipeline, split turn min 1          1,033,283   3,975,829    227
pipeline, split turn bound min 1    1,457,259   5,593,990    95
pipeline, split turn bound min 5    2,537,586   8,092,917    135
pipeline, split hold min 1          1,104,698   4,249,121    239
pipeline, split hold bound min 1    1,586,376   6,149,978    106
pipeline, split hold bound min 5    4,278,661   13,979,649   237
pipeline, lockstep 1                1,529,909   4,101,942    167
pipeline, lockstep 4                1,254,469   3,418,398    172
==================================  ==========  ===========  ========

The four runs without the turn first took 9 minutes 46 seconds together. Up to
half of each time is spent on the liveness properties after the search. The
bound runs leave the liveness property out (section 3.3). The turn and then
the hold were added to the model without changing the states or rules fired
of any earlier run, so those check what they checked before. The times above
are those of the last make model, which took 29 minutes 7 seconds for the ten
runs. The runs with the hold at minimum 1 with liveness and at 5 take about
four fifths of the time limit.

Two further runs at CREDIT_FREE_MIN = 5, which stands for the RTL's 4, were
made with the same command and the sizes set on its command line. They are
listed below and are recorded in the Zingel-CDS specification, section 13.1.
Each reported no error. The split run exceeds the five-minute limit, so it is
not in the list of make model. The request with write data in split mode at 5
remains unchecked.

======================  ============================  =========  ===========  ========
Run                     Sizes                         States     Rules fired  Time (s)
======================  ============================  =========  ===========  ========
pipeline_lockstep_min5  8 entries, 5 of 5 shapes      1,045,976  2,843,378    130
pipeline_split_min5     queue of 8, requests and      5,510,906  17,926,234   1,868
                        write data only
======================  ============================  =========  ===========  ========

Split mode at 5 with snoop responses as well (SHAPES = 3) was not settled at the
queue of 8 entries. The first run, by make model, was stopped past 9.5 million
states with its search still growing, and a second, run by hand with rumur's
5 threads and no time limit, passed 168 million states in 61 minutes with 19
million states still queued and was stopped as its memory grew. With the
liveness property a state of this model takes 112 bytes, so the 30 GB that
such a run may use holds about 250 million states. Smaller queues were
therefore run with ``make model-split-snoop``, which uses 6 threads, rumur's
``--pointer-bits 48`` and a seen-state set allocated whole at the start, and
leaves the liveness property out of the generated copy. rumur proves that
property after the search on one thread, and the split run with requests and
write data spent 26 of its 31 minutes there. The runs are listed below, on
rumur v2025.02.02-1 with cc -O2 -mcx16 (run model_split_1).

=========================  =====  ================  ===========  ========  ========
Run                        Queue  States            Rules fired  Time (s)  Memory
=========================  =====  ================  ===========  ========  ========
pipeline_split_snoop_q6    6      past 226,540,000  not reached  4,804     22.7 GiB
pipeline_split_snoop_q5    5      95,725,358        412,685,704  2,327     8.5 GiB
=========================  =====  ================  ===========  ========  ========

The 6-entry run was stopped with about 66 million states still queued. The
5-entry run reported no error, and the target, with a time limit of 3,600 s,
is not in the list of make model.

The 5-entry run is a weak reduction. A request credit is returned while the
queue size less the reservation is at least 5, so with 5 entries only at a
reservation of 0, which needs the core's write-data and snoop-response
credits to be owed at the same decision with its queue, skid and port
register empty. An owed credit of either kind is returned at the first
decision with a reservation of 4 or less, and the reservation falls by at
most one a cycle, so at most one of them is owed when it reaches 0. A spent
request credit is therefore never returned, which an added invariant
confirmed over the whole search, and each core sends at most one request. The run checks the withheld side of the threshold, with snoop
responses and write data from both cores, which a witness run reached in 4
cycles. With 6 entries a request credit is returned at a reservation of 0 or
1, and a witness run returned one at 1 in 4 cycles while the other core held
its credits, so 6 entries is the smallest queue that exercises both sides of
the threshold, and it is unchecked.

Still unchecked in split mode at 5 with snoop responses are queues of 6 to 8
entries, and with them every request credit returned at the threshold, the
liveness property at any queue size, and the request with write data.

6 Broken rules
==============

Each rule that the models check was broken once, in a variant that
``make model-fault MODEL_FAULT=n`` builds and runs. The target fails when the
model catches the broken rule, which it did for every variant below.

=====  ======================================================  =========================================
Fault  Broken rule                                             Caught by
=====  ======================================================  =========================================
1      snoops may pass earlier responses in the mesh port      one writer per line, or latest data
       unit and the slice
2      the drain withholds every credit                        deadlock
3      write-data and snoop-response credits wait for the OTT  deadlock
4      the lockstep merge expects one answer a mask bit        deadlock
5      held snoops count as in flight for the drain            deadlock
6      FENCE_IDLE ignores snoop responses in flight            snoop response that no snoop expects
7      no bypass: the issue stage reads the entry being        bundle lost, repeated or out of order
       written (the read returns X)
8      the reservation leaves out skidded bundles              buffer never overbooked
9      skid depth 2                                            skid overflow
10     the last tracker entry always goes to core 0, with the  last tracker entry given by turns
       counts of section 3.3 kept (the base revision's rule)
11     the turn without the hold (ECO C's rule), with the      last tracker entry handed over
       counts of section 3.6
12     a hand-over passes the turn to the core that got the    ready core loses one entry at most
       entry
=====  ======================================================  =========================================

Fault 10 failed at 22,582 states, in 1 s, with core 1 twice losing the last
entry to core 0 while both claimed. The same rule at the threshold of 5 with
the 6-entry queue failed at 1,699 states.

Fault 11 failed at 130,699 states, in 5 s, with core 1 ready and kept waiting
while core 0 held the turn and the mesh returned nothing. By hand, at the
threshold of 5 with 7-entry queues, it failed at 6,967 states. Fault 12 failed
at 575,445 states, in 31 s, and by hand at 5 with 7-entry queues at 51,070
states. With only the count of section 3.3 it failed "last tracker entry given
by turns" at 1,506,204 states. States at which a run fails vary a little from
run to run with the two threads.

A third variant, in which the count also runs while the other core is not
ready (FAULT = 4), is not in the list, because it breaks neither bound. It
hands over sooner, and in a hand-over in which the other core is not ready the
entry stays unused for one cycle, which ECO D's own rule also allows (section
3.6). It passed every check at minimum 1 (3,356,666 states, 212 s, make model
with MODEL_RUNS set to that one configuration without the liveness property).
At 5 with 7-entry queues no error was found in 5.66 million states before the
300 s limit.

7 Testbench cases
=================

Each counterexample is replayed by a directed case of the top-level
testbench, listed below with its steps. Mesh port p and pair p are those of
the pair under test, and line A is any line.

TB-1, response then snoop to one core (first message run, fault 1)
   Split mode. Core 2p+1 reads A, and the mesh returns the response on mesh
   port p in cycle t. In cycle t + 1 the mesh snoops A with only bit 1 of snp_agents set.
   Repeat with the response entering in cycle t and the snoop in t + 1 to t +
   8, and with core 2p+1 holding back rsp_credit so that the response waits in
   the slice. Core 2p+1 must receive the response in an earlier cycle than
   the snoop every time.

TB-2, write across a drain (fault 2)
   Split mode. Core 2p spends all but one wdat credit, then sends a write of
   two beats with only the first beat in the request's cycle. Software writes
   PAIR_MODEp before the second beat. The second beat must leave, the write
   must complete, and PAIR_STATUS must reach WAIT_RESUME.

TB-3, snoops with the tracker full (fault 3)
   Split mode. Both cores hold read requests that fill the OTT, the mesh
   answers none of them, and it sends two snoops in turn to both cores of the
   pair. Both snoops must be answered, which needs srsp credits returned while
   the OTT is full.

TB-4, lockstep snoop to both agent bits (fault 4)
   Lockstep. The mesh sends a snoop with snp_agents = 11. Exactly one merged
   response must leave, with srsp_agents = 01.

TB-5, snoop at the start of the hold (fault 5)
   Split mode. The mesh sends a snoop to the pair, and software writes
   PAIR_MODEp in the same cycle, so that the snoop arrives as the controller
   enters HOLD. The switch must reach WAIT_RESUME, and the snoop must be
   delivered and answered after RESUME under the new mode.

TB-6, restart with a snoop answer in flight (fault 6)
   Lockstep. The pair answers a snoop, and the checker mismatches in the
   cycle in which the answer leaves the slice. Software resets the cores and
   writes RESTART as soon as FENCE_IDLE reads 1, and the mesh then sends a
   new snoop with the same snoop ID. Each snoop must get exactly one merged
   response, the first one poisoned.

TB-7, single write-data flit on an empty queue (fault 7)
   Split mode, every queue empty. Core 2p+1 presents one write-data flit
   with nothing before or after it. The flit must leave on mesh port p
   unchanged, 7 cycles later.

TB-8, both cores streaming into a stalled mesh (faults 8 and 9)
   Split mode, the mesh returning no request or write-data credit. Core 2p
   sends a request and core 2p+1 write data in cycle 1, core 2p write data
   and core 2p+1 a snoop response in cycle 2, and core 2p+1 a request in
   cycle 3, then both cores send every flit that their credits allow. No
   flit may be lost or reordered, no credit may be returned that the buffer
   cannot hold, and every flit must leave once the mesh returns credits.

TB-9, both cores owed a request credit with one tracker entry free (fault 10)
   Split mode, ECO C. Both cores of pair p hold read requests that fill the
   tracker and keep sending reads, and the mesh answers one read at a time.
   Every released entry must go to the only claiming core, or by turns
   starting with core 0 when both claim, which the ECO C bench runs
   test=tracker_turn_order and test=tracker_turn_threshold check.
