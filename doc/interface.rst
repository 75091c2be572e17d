.. ==============================================================
.. interface.rst   Zingel-CDS ports, registers and behaviour
.. ==============================================================

==========================
Zingel-CDS interface
==========================

1 Overview
==========

Zingel-CDS connects eight application cores, in four pairs, to four ports of
the coherent mesh. Pair p holds cores 2p and 2p+1 and uses mesh port p alone.
Each pair runs in split mode, in which both cores are independent coherent
agents, or in lockstep, in which core 2p leads and core 2p+1 checks it with a
lag of L cycles (1 to 4). This document gives what is seen at the ports and
registers, and is complete enough to verify the block from.

All flits move on credit-based links. A sender may present a flit only while it
holds a credit for that channel, and spends the credit by doing so. The
receiver returns one credit by a one-cycle pulse on the channel's credit
signal. Every signal except sclk, srst_n and the ``si_`` outputs is sampled or
driven on the rising edge of fclk.

2 Clocks, resets and test
=========================

2.1 Clock and reset ports
-------------------------

The clock, reset and test ports are listed below.

==============  =====  =====  ===================================================
Port            Dir    Width  Function
==============  =====  =====  ===================================================
fclk            in     1      fabric clock, 1.0625 GHz (941 ps)
sclk            in     1      safety-island clock, 250 MHz, asynchronous to fclk
frst_n          in     1      fclk-domain reset, active low
srst_n          in     1      sclk-domain reset and fault-aggregator reset, active low
test_mode       in     1      1 in scan shift and capture; holds resets inactive
scan_en         in     1      1 shifts the scan chains
scan_in         in     8      scan chain inputs
scan_out        out    8      scan chain outputs
==============  =====  =====  ===================================================

In functional operation test_mode and scan_en are 0. In scan shift both are 1
and fclk and sclk come from the tester at 100 MHz.

2.2 Resets
----------

Both resets are asynchronous inputs. Each is sampled by a two-stage
synchronizer in the clock domain that it resets, on assertion as on release.
The minimum length of each is stated below, and both may be asserted together
or alone in any order.

======  ===============================  ========================================  ========================================
Reset   Minimum length                   Resets                                    Keeps
======  ===============================  ========================================  ========================================
frst_n  4 fclk cycles                    the four pair slices, the mesh port       the fault aggregator (latched faults,
                                         unit, spine registers, mode controller,   FAULT_STATUS, si\_ outputs); SRAM
                                         AHB-Lite registers                        contents (never read before written)
srst_n  4 sclk cycles and 4 fclk cycles  the fault aggregator on both clocks       every fclk-domain function and register
======  ===============================  ========================================  ========================================

A reset of fclk alone never clears a latched fault. A reset by srst_n clears
every latched fault, on both sides, and sets si_fault and si_fault_status to 0.
In the ECO B revision the drain-mismatch flags (section 8.5) belong to the
aggregator, so srst_n clears them and frst_n alone keeps them.

The fclk logic is in reset at a rising edge k of fclk exactly when frst_n was
low at the rising edge k - 2. The reset therefore acts first at the third
rising edge of fclk at which frst_n is low, and last at the second rising edge
of fclk after frst_n rises. Each side of the aggregator follows the same rule
with srst_n and its own clock, fclk or sclk. In the two cycles before the reset
first acts the block runs on, and after power-up its outputs are undefined
until then. From the cycle that follows the last reset edge the block accepts
transfers on every port, and each core and each mesh port is taken to hold its
full credit count (section 3.4). From the first reset edge until the last one,
every credit and valid output is 0, every flit presented is ignored, and
AHB-Lite transfers complete with OKAY, read data 0 and no effect. While the
aggregator is in reset, FAULT_STATUS reads 0 and FAULT_CLEAR writes have no
effect, and si_fault and si_fault_status are 0 from the third rising edge of
sclk at which srst_n is low.

In the rest of this document, the edge at which the reset acts is the first
reset edge given above. A transfer whose address phase ends at that edge or
later, until the block leaves reset, has no effect. A FAULT_CLEAR or DRAIN_FLAG
write whose address phase ends before that edge takes effect in its data phase
even when frst_n falls during it, because the aggregator is not reset. A write
to any other register in that case is undone by the reset. Flits that a core
presents in the cycle that ends at that edge, or in the cycle before it, are
dropped like those presented during the reset, and a lockstep compare of them
raises no mismatch. A bench must change frst_n away from the rising edge of
fclk, so that the edge at which the reset acts is defined.

The cores of a pair must be reset together with frst_n, because the block
assumes that every core holds 4 credits on each input channel after reset.

3 Core ports
============

3.1 Signals
-----------

Each core c (0 to 7) has the ports below, all prefixed ``coreC_`` (for example
``core5_req_flit``).

================  =====  =====  ===========================================================
Port              Dir    Width  Function
================  =====  =====  ===========================================================
req_valid         in     1      request flit present
req_flit          in     96     request flit (section 3.2)
wdat_valid        in     1      write-data flit present
wdat_flit         in     144    write data: [127:0] data, [143:128] byte enables
srsp_valid        in     1      snoop-response flit present
srsp_flit         in     16     snoop response (section 3.2)
rsp_credit        in     1      the core frees one response buffer
snp_credit        in     1      the core frees one snoop buffer
rsp_valid         out    1      response flit present
rsp_flit          out    160    response flit (section 3.2)
snp_valid         out    1      snoop flit present
snp_flit          out    64     snoop flit (section 3.2)
req_credit        out    1      one request credit returned
wdat_credit       out    1      one write-data credit returned
srsp_credit       out    1      one snoop-response credit returned
================  =====  =====  ===========================================================

The flits that a core presents in one cycle form a bundle of up to three flits
(259 bits with the valid bits). The two snp_flit outputs of a pair change only
in a cycle in which a snoop is presented to one of its cores, and hold the
last snoop presented otherwise.

3.2 Flit formats
----------------

The request flit is given below. Bit 9 (opcode[3]) marks a write, which is
followed by write-data flits.

=========  ======  ==========================================================
Bits       Field   Meaning
=========  ======  ==========================================================
[5:0]      txn     the core's transaction ID
[9:6]      opcode  0 to 7 read or dataless, 8 to 15 write (opcode[3] = 1)
[11:10]    len     number of 16-byte beats minus 1
[59:12]    addr    physical address
[95:60]    attr    attributes, carried unchanged
=========  ======  ==========================================================

A write of len + 1 beats is followed by exactly len + 1 write-data flits on the
same core, presented in the request's cycle or later, in the order of the
writes. A read is answered by len + 1 response flits, and a write or dataless
request by one. The txn IDs of a core's outstanding requests must differ.

The response flit is given below.

=========  ======  ==========================================================
Bits       Field   Meaning
=========  ======  ==========================================================
[5:0]      txn     transaction ID (the mesh ID at the mesh port, the core's at the core port)
[7:6]      status  0 OKAY, 1 EXOKAY, 2 data error, 3 error
[8]        last    the last flit of the transaction's response
[31:9]     attr    carried unchanged
[159:32]   data    128 bits of data
=========  ======  ==========================================================

The snoop flit carries the mesh's snoop ID in [5:0], the snoop opcode in
[9:6], the address in [57:10] and reserved bits in [63:58]. The block passes it
to the cores unchanged.

The snoop-response flit is given below.

=========  ======  ==========================================================
Bits       Field   Meaning
=========  ======  ==========================================================
[5:0]      snpid   the snoop's ID
[6]        shared  the agent still holds a copy
[7]        dirty   the agent passed dirty data
[8]        error   the agent found an error
[9]        poison  the response stands for an agent that could not answer
[15:10]    rsvd    carried, ORed on merge
=========  ======  ==========================================================

3.3 Behaviour in split mode
---------------------------

Each core of the pair is its own agent. Agent 0 is core 2p and agent 1 is core
2p+1. Every request and write-data flit of a core leaves on mesh port p in the
order in which the core sent it on that channel. Merged snoop responses leave
as section 4.4 gives. The block may interleave the two cores' bundles in any
order, so the order between the cores is free. Every flit leaves with its
core's agent number. A core's request flit leaves with its txn field replaced
by a mesh ID (section 4.3) and every other field unchanged. Write data and
snoop responses leave unchanged.

A response is delivered to the core that sent the request, with txn restored to
that core's ID and every other field unchanged. A snoop is delivered to each
core whose agent it targets.

3.4 Credits
-----------

After reset each core holds 4 credits on each of req, wdat and srsp, and the
block holds 4 credits for each core's rsp and snp channels. A credit pulse in
cycle t may be spent from cycle t + 1 on, on every link of the block in both
directions. The block never
returns more credits than a core has spent. A flit presented by a core with no
credit on its channel is a protocol error (section 7) and is discarded.

A request credit is returned to a core only while at least CREDIT_FREE_MIN
entries of its queue stay unreserved after it, and an entry of the outstanding
transaction tracker is free. CREDIT_FREE_MIN is 1 in the base revision and 4 in
the ECO A revision (section 9). The queue has 32 entries for each core in split
mode and 64 for the pair in lockstep. An entry is reserved while it holds a
bundle, and one entry is reserved for each credit of the core from its return
until its flit is written into the queue or bypasses it. Write-data and
snoop-response credits returned to the core in the same cycle are counted
first, so each raises the need of the request credit by one entry. The count is
kept cycle by cycle as the Zingel-CDS specification, section 13.1, gives. An
entry that leaves the queue counts as unreserved from the credit decision whose
pulse reaches the core 3 cycles before the entry's bundle is presented on mesh
port p. Write-data and snoop-response credits depend on buffer space alone and
never wait for the tracker.

In split mode the two cores of a pair share the tracker. When one entry is
free and both cores are owed a request credit, revisions with ECO C keep it
for the core whose turn it is, and the turn passes to the other core when that
core takes it. The turn is core 0's after reset, RESTART and a switch between
split mode and lockstep. Either core then waits for at most two released
entries and the cycles in which the core that holds the turn cannot yet take
its credit (the Zingel-CDS specification, section 13.4). Revisions without
ECO C give the entry to core 0, which can hold core 1 back without bound, and
the cluster must limit core 0 as the Zingel-CDS integration notes, section
4.1, give.

Revision f1125_d adds ECO D, which limits how long the entry is kept for the
core whose turn it is while its queue holds it back. A core can take its
request credit in a cycle when every condition of this section but the
tracker's holds for it. A held cycle is a cycle in which one entry is free, the
core that holds the turn is owed a request credit that the CREDIT_FREE_MIN
condition alone withholds, and the other core can take its credit. A cycle in
which the write port, the drain or a fence withholds the credit of the core
that holds the turn is not held, however long that lasts. The decision of the
second cycle after 24 consecutive held cycles is made as if the turn were the
other core's, and that cycle is not itself held. The other core takes the entry
in it if it can take its credit there, and the turn stays where it is.

With held cycles from cycle c, a core that can take its request credit in each
of the 24 held cycles and in cycle c + 25 therefore receives its pulse in cycle
c + 26, whatever the mesh does. It receives it later only if the core that
holds the turn can take its own credit in cycle c + 24 and takes the entry
then, after which the turn is the waiting core's. When the free entry is that
of a transaction whose last response reaches its core in cycle c, the first
held cycle is c, so the pulse comes 26 cycles after that response. A core that
holds all its request credits is owed none and makes no held cycle. If it then
sends a request while one entry is free and the queue of the core that holds
the turn holds it back, its credit comes 28 cycles after the request, where it
would come 3 cycles after it with entries to spare.

The core that holds the turn keeps it through a hand-over. Its own wait is the
one given above plus at most one release of the tracker, in one case only. If
it can first take its credit in the cycle of a hand-over while the other core
is owed one, it does not get the entry in that cycle. The other core takes the
entry if it can, and the core that holds the turn then takes the entry of the
next release. The held cycles count again from 0 after every cycle that is not
held, after each hand-over, and after reset, RESTART and every mode switch,
whose drain withholds the request credits of both cores (the Zingel-CDS
specification, section 13.5). In the other revisions with ECO C the entry
stays kept for as long as the core that holds the turn cannot take its credit,
so the other core's wait rests on the mesh's return of credits to that core,
which this document does not bound.

A credit that is withheld only by this condition is returned in the first cycle
in which the condition holds. A request credit that waits for the entry of a
bundle leaving the queue therefore reaches the core in cycle m - 3, where m is
the cycle in which that bundle is presented on mesh port p. At most one credit
a channel is returned to a core in a cycle. Credits are also withheld while the
condition holds, in the cases below:

* In a mode switch, no request credit pulse reaches a core of the pair from
  cycle d + 3, where d is the data phase of the PAIR_MODEp write, until no
  request of the pair is outstanding and its buffer is empty (section 6, step
  3).
* While the pair is fenced, no credit pulse reaches either core from cycle t +
  2, where t is the cycle in which the checker bundle that mismatched was
  presented. RESTART gives each core its full count back (section 3.6).
* In split mode, core 2p gets no credit back while flits of core 2p+1 wait for
  the buffer's write port, and core 2p+1 gets the credit of each such flit only
  once the flit has been written.

The cores must sink every response and snoop, and return their credits, without
waiting for any flit that they send. The mesh must return link credits on each
channel independently of the other channels and of protocol state.

3.5 Behaviour in lockstep
-------------------------

The pair is one agent, agent 0, and core 2p leads. The cluster delays every
input of the checker, core 2p+1, by L cycles, so the checker presents in cycle
t + L the bundle that the lead presented in cycle t. Every output of the block
to core 2p+1 equals, in the same cycle, its output to core 2p: credits,
responses and snoops. The checker's rsp_credit and snp_credit are ignored, and
so are its copies of the lead's pulses that come after a switch to split mode.

Every cycle the checker's bundle is compared with the lead's bundle of L cycles
earlier, empty cycles included. The two are equal when all three valid bits are
equal and the payload of every valid flit is equal. The payload of a flit whose
valid is 0 is not compared. An unequal pair of bundles is a mismatch: it
latches the pair's fault and fences the pair (section 3.6). A missing, extra or
late copy is therefore a mismatch too. A lead flit that is discarded for want of
a credit is a protocol error (section 7). Its checker copy is compared with it
as presented, so it raises no mismatch, and nothing is issued for it.

A lead bundle leaves on the mesh only after its checker copy has compared
equal. Latency in lockstep counts from the checker's copy.

3.6 Fence and restart
---------------------

A mismatch fences the pair at once. While the pair is fenced:

* no further request of the pair is issued, and every queued bundle is dropped;
* a write whose request has been issued but whose data beats have not all been
  issued is completed on the mesh with its remaining beats, each with data 0 and
  byte enables 0;
* every snoop to the pair that targets one of its agents and has not been
  answered, and every new one, is answered on the mesh exactly once with a
  response whose poison bit is 1, whose other bits of [15:6] are 0, and whose
  srsp_agents are the agents that the snoop targets, without reaching the cores
  and without core credits; any snoop response that the cores send is
  discarded;
* every response for the pair is accepted and discarded, without reaching the
  cores and without core credits;
* flits from the cores are discarded and no credit is returned to them.

Let t be the cycle in which the checker bundle that mismatched was presented.
From cycle t + 3 no response or snoop reaches a core of the pair. Bundles that
compared equal still leave on the mesh until cycle t + 5, and none leaves after
it. Without a backlog these are the bundles whose checker copies were presented
up to cycle t - 2, and every later one is dropped.

Once no transaction of the pair is outstanding and every completion beat has
left, PAIR_STATUS shows FENCE_IDLE. Restart is a joint procedure. Software
holds both cores in reset, waits for FENCE_IDLE, writes the pair's RESTART bit
in PAIR_CTRL and releases the cores, which may send from their release.
Software writes the pair's RESUME bit at any later time. On the RESTART the
block empties the pair's buffer and compare history, takes each core to hold 4
credits on every input channel, takes itself to hold 4 rsp and 4 snp credits
for each core, and clears the fence. A RESTART bit is taken only if a
PAIR_STATUS read whose address phase is the write's data phase would show
FENCE_IDLE for the pair, and is ignored otherwise. It is also ignored in the
two cycles after a RESTART that was taken, while FENCE_IDLE still shows. A
RESUME bit in the same write as the pair's RESTART bit is ignored, whether or
not the RESTART is taken.

From a RESTART to the pair's next RESUME, in whatever state the RESTART is
taken, the pair is restarted. A restarted pair holds its new snoops at mesh
port p from the cycle in which the fence stops answering them until the
RESUME. Once the fence has cleared, it takes the flits of its cores in
WAIT_RESUME as in RUN. They are issued and answered, their credits are
returned, and in lockstep they are compared, with the faults of section 7 as
in RUN. Taken while the pair is not switching, the RESTART puts the pair into
WAIT_RESUME, which only RESUME leaves. The cycles of a restart in that case are
listed below, with r the data phase of the RESTART write and u that of the
RESUME write. FENCED and FENCE_IDLE after a RESTART are given in section 8.3.

==========================================  ==============================================
Event                                       Cycle
==========================================  ==============================================
PAIR_STATUS shows WAIT_RESUME               from the read whose address phase is r, until
                                            RESUME
snoop answered poisoned                     enters in r + 4 or earlier
snoop held until RESUME                     enters in r + 5 or later
flit from a core discarded by the fence     presented in r + 1 or earlier
flit from a core taken as in RUN            presented in r + 2 or later
PAIR_MODEp write                            ERROR response until RESUME
first held snoop presented to the cores     u + 5, and the others after it in order
==========================================  ==============================================

Before their release the cores are in reset and send nothing. After it no
flit of the pair is a protocol error because RESUME has not yet been written,
so the cores may be released at any time after the RESTART write, provided
that neither presents a flit before cycle r + 2. No snoop reaches the cores
between the RESTART and the RESUME, and every snoop is answered exactly once.
Until the RESUME the mesh gets no answer from the cores to a held snoop. A
restart during a mode switch is given in section 6.

3.7 Order between responses and snoops
--------------------------------------

For each core, a snoop that enters mesh port p at least one cycle after a
response for that core is delivered to the core in a later cycle than that
response. A snoop
and a response that enter in the same cycle may reach the core in either order.
Responses to one core are delivered in the order in which they entered the
mesh port, and so are snoops. The pair's snoops reach its cores in the order in
which they entered, so in split mode a core that holds its snp credits also
holds back the other core's snoops.

4 Mesh ports
============

4.1 Signals
-----------

Each mesh port m (0 to 3) has the ports below, all prefixed ``meshM_``.

================  =====  =====  ===========================================================
Port              Dir    Width  Function
================  =====  =====  ===========================================================
req_valid         out    1      request flit present
req_flit          out    96     request flit, txn replaced by the mesh ID
req_agent         out    1      requesting agent (0 in lockstep)
wdat_valid        out    1      write-data flit present
wdat_flit         out    144    write data
wdat_agent        out    1      agent that sent the data
srsp_valid        out    1      merged snoop response present
srsp_flit         out    16     merged snoop response
srsp_agents       out    2      agents that the response answers for
rsp_credit        out    1      one response credit returned to the mesh
snp_credit        out    1      one snoop credit returned to the mesh
rsp_valid         in     1      response flit present
rsp_flit          in     160    response flit, txn is the mesh ID
snp_valid         in     1      snoop flit present
snp_flit          in     64     snoop flit
snp_agents        in     2      target agent mask
req_credit        in     1      the mesh returns one request credit
wdat_credit       in     1      the mesh returns one write-data credit
srsp_credit       in     1      the mesh returns one snoop-response credit
================  =====  =====  ===========================================================

4.2 Credits
-----------

After reset the block holds 16 credits on each of req, wdat and srsp of every
mesh port, and the mesh holds 8 rsp and 8 snp credits for every mesh port. A
response or snoop presented with no credit is a protocol error of the port's
pair and is discarded.

4.3 Transaction ID remap
------------------------

Each mesh port has 64 mesh IDs. An issued request takes a free mesh ID, which
replaces its txn field. The mesh answers with that ID. The ID is freed when the
response flit with last = 1 has passed, and may be reused from the next cycle.
A response whose mesh ID is not in use is a protocol error of the port's pair
and is discarded. Remap never blocks, because a pair has at most 64 requests
outstanding.

4.4 Snoops and merged responses
-------------------------------

A snoop's snp_agents mask names the agents that it targets. In split mode bit a
targets core 2p + a. In lockstep bit 0 targets both cores and bit 1 is ignored.
Each targeted agent answers once: in split mode one response from each targeted
core, in lockstep one response from the pair, which the lead sends and the
checker copies. The block merges the answers into one snoop response on the
mesh, with the snoop's ID, bits [15:6] ORed over the answers, and srsp_agents
equal to the agents that it answers for. A snoop that targets no agent reaches
no core and is answered with flags 0 and srsp_agents 0, also while the pair is
fenced. Like a merged response it waits for an srsp credit, 4 cycles after it
enters when uncontended, and while a switch or a RESTART holds the pair's
snoops it is held with them until RESUME. Snoop IDs of outstanding snoops on
one mesh port must differ. A snoop response from a core whose snoop ID has no
answer pending from that core's agent is discarded and raises no fault. Merged
responses of different snoops may leave in any order.

5 Latency and throughput
========================

Uncontended latencies, with every credit available and every queue empty, are
given below in fclk cycles from the cycle in which a flit is presented to the
cycle in which it is presented on the far side.

===================================  =======  ======  =============================================
Path                                 Cycles   Limit   Counted
===================================  =======  ======  =============================================
core to mesh: req, wdat, srsp        7        8       from the checker's copy in lockstep
mesh to core: response               6        7       to both cores in lockstep
mesh to core: snoop                  5        none
===================================  =======  ======  =============================================

Each pair slice passes one bundle a cycle, so a sustained stream of one write
data flit a cycle on each pair carries 64 bytes a cycle in all, or 68 GB/s at
1.0625 GHz. In split mode the two cores of a pair share that rate while both
send at full rate. When they send less, each core's own credit loop sets its
rate, and core 2p gets no credit while flits of core 2p+1 wait for the buffer's
write port (section 3.4), so the pair carries less than a bundle a cycle. With
each core offering 0.55 write beats a cycle, a pair carried 0.97 bundles and
0.90 write beats a cycle (run split_rate_1).

6 Mode switch
=============

The mode of a pair changes only through this sequence, which keeps both cores'
credit counts equal across the switch.

1. Software stops both cores' requests and cleans and invalidates their caches.
2. Software writes PAIR_MODEp with the new mode and lag. PAIR_STATUS shows
   SWITCHING.
3. The block stops returning request credits of the pair and keeps returning
   write-data and snoop-response credits. Once no request of the pair is
   outstanding and its buffer is empty, the block holds new snoops for the pair
   at mesh port p, together with any that have not yet passed its mask stage,
   such as one just released by RESUME, and masks them under the new mode when
   it releases them. It also returns the withheld request credits until each
   core holds 4.
4. The pair is drained when, in addition, no snoop of the pair is between the
   mesh port and its merged response, and each core holds 4 credits on every
   input channel and has returned every rsp and snp credit. The block then
   switches the pair's mode, lag and snoop masks together. PAIR_STATUS shows
   WAIT_RESUME.
5. Software sets the cluster to the new mode and lag and writes the pair's
   RESUME bit in PAIR_CTRL. The block releases the held snoops and turns the
   compare on in lockstep. PAIR_STATUS shows neither SWITCHING nor WAIT_RESUME.

Let w be the first cycle in which the address phase of a PAIR_STATUS read
shows WAIT_RESUME for the pair. The last checker bundle that the switch
compares is the one presented in cycle w - 1. When no RESTART has been taken
since the switch began, a flit from either core of the pair presented from
cycle w up to the data phase of the RESUME write is a protocol error and is
discarded, unless the pair is fenced. Its credit is neither returned nor
counted as spent, so until frst_n or a restart the block takes one flit more
on that channel than the core holds credits for, without an ERROR. A write to
PAIR_MODEp gets an ERROR response and has no effect when a read with the same
address phase would show SWITCHING or WAIT_RESUME for the pair, which is also
the case when its address phase is the data phase of a RESTART that is taken,
and when its address phase is the data phase of the pair's RESUME write. A
RESUME bit for a pair that is not in WAIT_RESUME is ignored. After reset every
pair is in split mode with L = 1, and shows neither SWITCHING nor WAIT_RESUME.

A fence during a switch has one of two outcomes, set by the cycle t in which
the checker bundle that mismatches is presented. Here w is the cycle that the
switch would have given if that bundle had compared equal.

* With t no later than w - 3, the fence stops the drain. PAIR_STATUS shows
  SWITCHING and FENCED, and the pair's snoops are answered poisoned (section
  3.6). After RESTART the switch goes on from step 3 and completes. The
  restarted pair is idle, and its snoops are held from the RESTART as section
  3.6 gives, also while the drain goes on. With r the data phase of the
  RESTART write, a snoop that enters mesh port p in cycle r + 4 or earlier is
  answered poisoned, and one that enters in cycle r + 5 or later is held until
  RESUME.
* With t equal to w - 2 or w - 1, the fence comes too late to stop the switch.
  PAIR_STATUS shows WAIT_RESUME and FENCED together, the held snoops are
  answered poisoned, and the cores' credit counts are those of a fenced pair,
  not 4 on each channel. RESTART is taken in WAIT_RESUME once the pair is
  FENCE_IDLE, and the pair stays in WAIT_RESUME. RESUME is taken as in any
  WAIT_RESUME. Written before the RESTART, it returns the pair to RUN still
  fenced, and the RESTART then puts the pair back into WAIT_RESUME, so a second
  RESUME is needed.

After the RESTART the pair waits in WAIT_RESUME in the new mode and lag in
either outcome, and is restarted (section 3.6). Software holds both cores in
reset until a PAIR_STATUS read shows WAIT_RESUME without FENCED, then sets the
cluster to the new mode and lag and releases the cores. The cores may send in
the new mode from their release, and software writes RESUME at any later time.
Where the RESTART came before cycle w, a flit presented in cycle w or w + 1 is
still a protocol error, and the pair takes its cores' flits from cycle w + 2.
Where it came later, the pair takes them from cycle r + 2, as section 3.6
gives. No snoop reaches the cores between the RESTART and the RESUME.

The second outcome comes from the mode controller. Section 9 gives how the
revisions without the repairs differ in it.

7 Faults
========

7.1 Fault sources
-----------------

Each pair has one fault, latched in the fclk domain and reported to the safety
island on sclk. The causes are listed below.

===========  ===============================================================
Cause        Set by
===========  ===============================================================
MISMATCH     a lockstep compare mismatch (section 3.5)
ERROR        a protocol error: a flit from a core or the mesh with no credit, a
             flit from a core at the end of a switch in the cycles that section
             6 gives, or a response with a mesh ID that is not in use
===========  ===============================================================

A cause shows in FAULT_STATUS from the read whose address phase is t + 2,
where t is the cycle in which the flit that raised it was presented: the
checker bundle for MISMATCH (section 8.5), and for ERROR the flit from the
core or the response or snoop from the mesh.

7.2 Safety-island outputs
-------------------------

The ports toward the safety island are listed below. Both are driven from sclk
registers.

=================  =====  =====  ===========================================================
Port               Dir    Width  Function
=================  =====  =====  ===========================================================
si_fault           out    1      OR of si_fault_status
si_fault_status    out    4      per-pair fault as seen on sclk
=================  =====  =====  ===========================================================

A fault of pair p sets si_fault_status[p] within 12 sclk cycles. The bit stays
set until a FAULT_CLEAR write for pair p has completed, and at least until the
sclk side has seen the fault: a fault that is set and cleared at once, or set
just before frst_n, still reaches si_fault_status. After a FAULT_CLEAR write,
FAULT_STATUS[p] reads 0 from the next access and si_fault_status[p] falls within
12 sclk cycles, unless a new fault of the pair arrives. A fault in the same
cycle as the clear write wins, and stays latched. si_fault follows
si_fault_status with one sclk cycle of delay at most.

In the ECO B revision the pair's drain-mismatch flag (section 8.5) also holds
si_fault_status[p]. While FLAG[p] is 1, a FAULT_CLEAR write for pair p clears
FAULT_STATUS[p] as usual, but si_fault_status[p] stays set. The bit falls only
once both FAULT_CLEAR and DRAIN_FLAG have been written for the pair after the
mismatch, in either order, within 12 sclk cycles of the later write, unless a
new fault of the pair arrives. Clearing the flag alone never clears
si_fault_status[p]. Once the mismatch has set si_fault_status[p], the bit stays
set while FLAG[p] is 1. A clear of an earlier fault whose FAULT_CLEAR write came
before the mismatch may still let the bit fall once, in which case the mismatch
sets it again within the limits above, as for any new fault during a clear.

8 AHB-Lite registers
====================

8.1 Port
--------

The AHB-Lite slave port is listed below.

==============  =====  =====  ==========================================
Port            Dir    Width  Function
==============  =====  =====  ==========================================
ahb_hsel        in     1      slave select
ahb_haddr       in     32     address; bits [7:0] are decoded
ahb_htrans      in     2      transfer type
ahb_hwrite      in     1      1 for a write
ahb_hsize       in     3      transfer size
ahb_hwdata      in     32     write data
ahb_hready      in     1      the bus is ready
ahb_hreadyout   out    1      this slave is ready
ahb_hrdata      out    32     read data
ahb_hresp       out    1      0 OKAY, 1 ERROR
==============  =====  =====  ==========================================

A transfer is taken when ahb_hsel, ahb_hready and ahb_htrans[1] are 1 in its
address phase. OKAY transfers have no wait state: read data is driven and
write data is taken in the next cycle. A write takes effect at the end of its
data phase, and a read whose address phase is that data phase returns what the
write left. A transfer whose ahb_hsize is not 2 or whose address is not
word-aligned, and a refused PAIR_MODE write, get a two-cycle ERROR response
(ahb_hreadyout 0 then 1, ahb_hresp 1 in both) and have no effect. Addresses not
listed read 0 and ignore writes with OKAY.

8.2 Register map
----------------

The registers are listed below, with their offsets and reset values.

======  ============  ======  ==========  ===============================================
Offset  Name          Access  Reset       Fields
======  ============  ======  ==========  ===============================================
0x00    PAIR_MODE0    RW      0x0         [0] LOCKSTEP, [2:1] LAG = L - 1
0x04    PAIR_MODE1    RW      0x0         as PAIR_MODE0
0x08    PAIR_MODE2    RW      0x0         as PAIR_MODE0
0x0C    PAIR_MODE3    RW      0x0         as PAIR_MODE0
0x10    PAIR_CTRL     WO      0x0         [3:0] RESTART per pair, [7:4] RESUME per pair
0x14    PAIR_STATUS   RO      0x0         byte p for pair p (section 8.3)
0x18    FAULT_STATUS  RO      0x0         [3:0] FAULT, [7:4] MISMATCH, [11:8] ERROR
0x1C    FAULT_CLEAR   WO      0x0         [3:0] write 1 to clear pair p's fault and causes
0x20    DRAIN_FLAG    RW1C    0x0         [3:0] FLAG per pair in the ECO B revision
                                          (section 8.5). Reserved in the base revision
                                          and reads 0
======  ============  ======  ==========  ===============================================

PAIR_MODEp reads the last value written, whether or not the switch has
completed. Bits other than the fields read 0. PAIR_CTRL and FAULT_CLEAR read 0.

8.3 Pair status
---------------

Byte p of PAIR_STATUS holds the fields below for pair p.

=====  ===========  ====================================================
Bit    Name         Meaning
=====  ===========  ====================================================
0      LOCKSTEP     the mode in force
2:1    LAG          the lag in force, L - 1
3      SWITCHING    a switch is draining the pair
4      WAIT_RESUME  the pair waits for RESUME at the end of a switch, or
                    after a RESTART outside one (sections 3.6 and 6)
5      FENCED       the pair is fenced
6      FENCE_IDLE   fenced, and nothing of the pair is outstanding
7      rsvd         0
=====  ===========  ====================================================

Let t be the cycle in which the checker bundle that mismatched was presented,
and e the cycle in which the last response of the pair enters mesh port p.
FENCED shows from the read whose address phase is t + 3. FENCE_IDLE shows from
the read whose address phase is e + 7, once every completion beat has left,
and no earlier than t + 9, by which time no snoop that the block took before
the fence can still reach the cores. Responses that wait in the block for core
rsp credits when the fence comes, and snoops that wait for core snp credits,
are discarded one a cycle, so with k of either FENCE_IDLE shows no earlier
than the read whose address phase is t + 3 + k.
After RESTART, with r the data phase of the RESTART write, FENCE_IDLE reads 0
from the read whose address phase is r + 3 and FENCED from r + 4.

8.4 Conflicts
-------------

Where a register write and a hardware event meet in one cycle, the outcome is
given below.

========================================  ======================================================
Case                                      Outcome
========================================  ======================================================
fault set and FAULT_CLEAR in one cycle    the fault stays latched
RESTART and a new mismatch                RESTART is ignored if the pair is not FENCE_IDLE
RESTART and RESUME in one write           RESTART is taken if the pair is FENCE_IDLE, and
                                          RESUME is ignored in either case. The pair waits
                                          in WAIT_RESUME for a later RESUME, and its cores
                                          may send from their release (section 3.6)
PAIR_MODEp write in the data phase of a   ERROR response and no effect if the RESTART is
RESTART of the pair                       taken, since a read then shows WAIT_RESUME
                                          (section 6)
PAIR_MODE writes to two pairs             each pair switches on its own, in either order
mesh responses for both cores             split mode: a core without rsp credits holds back
                                          none of the other core's responses. A response
                                          reaches its core 6 cycles after it entered mesh
                                          port p when that core holds an rsp credit and no
                                          older response for a core that holds one is still
                                          in the block. The two cores share the 8 entries
                                          and the port's 8 mesh rsp credits, so responses
                                          that wait for one core can take all 8, and the
                                          mesh then waits for a credit before it sends the
                                          other core's (specification, section 3.8). A
                                          snoop that waits behind its core's responses
                                          (section 3.7) also holds back the pair's later
                                          snoops
both cores of a split pair send           both bundles are accepted, in either order on the mesh
unexpected snoop answer from a core       discarded, no fault (section 4.4)
drain mismatch in a DRAIN_FLAG write      ECO B: the flag stays set (section 8.5)
FAULT_CLEAR while DRAIN_FLAG[p] is 1      ECO B: si_fault_status[p] stays set until DRAIN_FLAG
                                          is cleared too (section 7.2)
mismatch in the last two compare cycles   the switch completes, and PAIR_STATUS shows
of a switch                               WAIT_RESUME and FENCED together (section 6). ECO B:
                                          the flag stays 0
RESUME while fenced in WAIT_RESUME        taken, and the pair stays fenced in RUN until
                                          RESTART, which puts it back into WAIT_RESUME
                                          (section 6)
flit from a core while the pair waits     after a RESTART, taken as in RUN from the cycle
for RESUME                                that section 3.6 or 6 gives. At the end of a
                                          switch with no RESTART since it began, a protocol
                                          error (section 6)
frst_n falls in the data phase of a       the write takes effect (section 2.2)
FAULT_CLEAR or DRAIN_FLAG write
========================================  ======================================================

8.5 Drain-mismatch flag
-----------------------

In the ECO B revision DRAIN_FLAG holds one sticky flag for each pair. Bit p
records a lockstep mismatch of pair p that arrives while the pair drains for a
mode switch. FAULT_STATUS latches such a mismatch as MISMATCH too, and the flag
tells it apart from a mismatch in normal operation. In the base revision the
register is reserved and reads 0. The fields are listed below.

======  ======  ======  =====  ==========================================================
Bits    Name    Access  Reset  Meaning
======  ======  ======  =====  ==========================================================
[3:0]   FLAG    RW1C    0x0    bit p for pair p, set by a drain mismatch and cleared by
                               writing 1
[31:4]  rsvd    RO      0x0    read 0, writes ignored
======  ======  ======  =====  ==========================================================

A drain mismatch of pair p is a compare mismatch (section 3.5) of a checker
bundle, an empty one included, presented in a cycle t with a <= t <= w - 3.
Here a is the cycle of the address phase of the PAIR_MODEp write that starts
the switch, and w is the first cycle in which the address phase of a
PAIR_STATUS read would show WAIT_RESUME for the pair if that bundle had
compared equal (section 6). A fence and RESTART during the drain leave the
window open, so a mismatch after RESTART still counts. A reset by frst_n ends
the window. A bundle is compared only if the reset has not acted at the rising
edges of fclk that end cycles t and t + 1, that is if frst_n was high at the
rising edges that end cycles t - 2 and t - 1 (section 2.2), and a mismatch
that is compared sets the flag by the rule above even when the reset acts at
the next edge. A pair in split mode has no compare, so a switch from split mode
never sets its flag. A mismatch outside the window is latched as MISMATCH
alone.

The cycle rules of the flag are listed below, in fclk cycles.

==============================================  ==================================================
Event                                           Outcome
==============================================  ==================================================
drain mismatch of a checker bundle presented    FLAG[p] reads 1 in a read whose address phase is
in cycle t                                      in cycle t + 2 or later, the first read in which
                                                FAULT_STATUS shows the MISMATCH
DRAIN_FLAG write with bit p set                 FLAG[p] is 0 from the end of the data phase, so a
                                                read right behind the write reads 0
drain mismatch of a checker bundle presented    the set wins and FLAG[p] stays 1
in the cycle before the write's address phase
DRAIN_FLAG write with bit p clear, FAULT_CLEAR  no effect on FLAG[p]
write
srst_n                                          every flag is 0. While the aggregator is in reset,
                                                DRAIN_FLAG reads 0, writes have no effect, and a
                                                drain mismatch is not flagged
frst_n alone                                    every flag is kept and reads back after the reset.
                                                A DRAIN_FLAG write whose address phase ends
                                                before the edge at which the reset acts takes
                                                effect, and a later transfer until the block
                                                leaves reset has none (section 2.2)
==============================================  ==================================================

9 Revisions
===========

The block has a base revision and four functional ECOs, A, C and D in the pair
slice and B in the top. ECO A, B and C can each be applied alone, and ECO D
only after ECO C. Release 1.0 ships the base and eco (A and B), and release 1.1
ships eco_c (base and C) and eco_abc (A, B and C). Release 2.0 ships f1125, the
RTL of eco_abc built for an fclk of 1.125 GHz (888 ps), and revision f1125_d is
f1125 with ECO D. Revision f1125_r is f1125_d with three repairs, and revision
base_r is the base revision with the same repairs, for an fclk of 1.0625 GHz.
The mesh port unit is the same in every revision. The revisions are listed
below.

========  ==========  ======  ===============  ====================  ============================
Revision  Pair slice  Top     CREDIT_FREE_MIN  DRAIN_FLAG            Last tracker
                                                                     entry
========  ==========  ======  ===============  ====================  ============================
base      base        base    1                reserved, reads 0     core 0 first
eco_a     ECO A       base    4                reserved, reads 0     core 0 first
eco_b     base        ECO B   1                drain-mismatch flags  core 0 first
eco       ECO A       ECO B   4                drain-mismatch flags  core 0 first
eco_c     base + C    base    1                reserved, reads 0     by turns
eco_ac    A + C       base    4                reserved, reads 0     by turns
eco_abc   A + C       ECO B   4                drain-mismatch flags  by turns
f1125     A + C       ECO B   4                drain-mismatch flags  by turns
f1125_d   A + C + D   ECO B   4                drain-mismatch flags  by turns, handed over after
                                                                     24 held cycles
f1125_r   A + C + D   ECO B   4                drain-mismatch flags  by turns, handed over after
                                                                     24 held cycles
base_r    base        base    1                reserved, reads 0     core 0 first
========  ==========  ======  ===============  ====================  ============================

ECO A changes only the request credit threshold of section 3.4. The ports,
the register map, and the latencies and throughput of section 5 are unchanged.
ECO B adds the flags of section 8.5 and their hold on si_fault_status
(section 7.2), and changes nothing else. ECO C changes only which core of a split pair
takes the last free tracker entry (section 3.4). ECO D changes only how long
that entry is kept for a core that its queue holds back. After 24 held cycles
the entry goes to the other core, whose credit pulse comes 26 cycles after the
first held cycle (section 3.4). In revision f1125_d no port changes, and the
register map, the port timing and the latencies and throughput of section 5
are those of f1125.

Revisions f1125_r and base_r carry the repairs, and this document gives their
behaviour. A RESTART holds the pair's snoops until RESUME in every state while
the released cores send as in RUN (section 3.6), each core's responses leave
the slice in order apart from the other core's (section 8.4), and both resets
are sampled on assertion (section 2.2). Outside the repairs, revision base_r
behaves as the base revision and f1125_r as f1125_d.

Every other revision differs in these three. A RESTART taken in RUN leaves the
pair in RUN, so the cores' flits are taken from r + 2 as section 3.6 gives,
but it holds no snoop, so a snoop can reach the cores that software holds in
reset. This is also the case when a RESUME written before the RESTART of a
pair fenced in WAIT_RESUME has returned the pair to RUN (section 6). After a
RESTART during a switch the pair takes no flit in WAIT_RESUME, and a flit from
a core is a protocol error from cycle w, or from cycle r + 2 when the RESTART
came in WAIT_RESUME, up to the data phase of the RESUME write (section 6). The
slice's responses leave in the order in which they entered, so a core without
rsp credits holds back the other core's responses and snoops. A reset acts at
the first rising edge of its clock at which its input is low.
