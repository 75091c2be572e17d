.. ==============================================================
.. plan.rst   Zingel-CDS specification and implementation plan
.. ==============================================================

==========================
Zingel-CDS specification
==========================

1 Design
========

Zingel-CDS is the coherence domain splitter of an automotive safety SoC. It
sits between eight application cores, in four pairs, and four ports of the
coherent mesh, and the chip has one instance. Each pair runs in lockstep, with
the checker core 1 to 4 cycles behind the lead, or as two independent coherent
agents. What is seen at the ports and registers is specified in the Zingel-CDS
interface.

The block is built in ASAP7 at 1.0625 GHz as three levels. The partitions are
hardened once and placed as macros in the top. The levels are listed below with
their planned sizes.

==============  ===============  ===========================  =============  =========
Level           Module           Instances                    Planned cells  SRAMs each
==============  ===============  ===========================  =============  =========
top             zingel_cds       1                            11,000         0
pair slice      pair_slice       4 (u_slice0 to u_slice3)     20,000         4
mesh port unit  mesh_port_unit   1 (u_mesh)                   19,000         4
==============  ===============  ===========================  =============  =========

The whole block holds about 110,000 placed cells and 20 SRAMs. The only sizing
parameter is OTT_ENTRIES, the depth of the slice's outstanding transaction
tracker (section 3.7). Nothing else is padded or trimmed to reach a size.

The SRAM is the platform's fakeregfile_64x64, 64 words of 64 bits with one read
and one write port. It is 8.36 um wide and 28 um tall, with all 208 signal pins
on M4 along its west edge, and it blocks M1 to M4 over its whole area. Its
Liberty view is typical only (0.7 V, 25 C), so its delays are derated by 10%
instead of 5%, and the figures in this document that rest on it are
estimates. It has no layout, so it is a black box in DRC and LVS. The macro is
instantiated only inside the wrapper sram_64x64_1r1w. A read of the word being
written in the same cycle returns X, and the design does not depend on such a
read.

2 Clocks and modes
==================

The block has two asynchronous clocks and two modes, func and shift. The
clocks are listed below.

=====  ==========  ===============  ==========  ================================================
Clock  Frequency   Period (func)    Period      Drives
                                    (shift)
=====  ==========  ===============  ==========  ================================================
fclk   1.0625 GHz  941 ps           10 ns       datapath, AHB-Lite port, fclk side of the fault
                                                aggregator
sclk   250 MHz     4.0 ns           10 ns       sclk side of the fault aggregator only
=====  ==========  ===============  ==========  ================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in both
modes. Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5%
OCV on cells and nets. In shift, scan_en and test_mode are 1 and both clocks
come from the tester at 100 MHz. Clock gates are ICGx1 cells behind the wrapper
clock_gate, with test_mode on the test enable. Synchronizers are the wrapper
sync_2ff, and reset synchronizers the wrapper reset_sync.

3 Data path
===========

3.1 Flits and bundles
---------------------

The flit fields are given in the Zingel-CDS interface, section 3.2. Each core
presents up to one request (96 bits), one write-data flit (144 bits) and one
snoop response (16 bits) a cycle. These form a bundle of 256 payload bits and
3 valid bits, 259 bits in all. A bundle takes one buffer entry, which is one
word in each of the slice's four SRAMs (4 x 64 = 256 bits), with the three
valid bits in flops beside them.

Slice p serves cores 2p and 2p+1 and mesh port p, and nothing else. Within the
slice the lead of a lockstep pair is local core 0 and the checker local core 1.

3.2 Credit loops
----------------

Every link is credit-based, and the credit counts are those of the Zingel-CDS
interface, sections 3.4 and 4.2. A credit loop is counted in fclk cycles from the register
that returns a credit to the register that can return the same credit again.
Both the cores and the mesh register a credit on arrival and use it to send in
the next cycle. The loops and the counts that cover them are listed below.

==================================  ======  ============  ========================================
Loop                                Cycles  Credits       Path
==================================  ======  ============  ========================================
core req, wdat, srsp (each)         4       4 a core      slice credit flop, core credit register,
                                                          core flit register, slice port register,
                                                          slice decision stage
core rsp, snp (each)                3       4 a core      slice output register, core credit
                                                          register, slice port register
mesh req, wdat (each)               9 + m   16 a port     decision stage, issue register, spine,
                                                          mesh port input, remap, mesh port output,
                                                          mesh (m cycles), mesh port input, spine,
                                                          slice counter
mesh srsp                           3 + m   16 a port     merged response register to the mesh and
                                                          back to the mesh port unit's counter
mesh rsp                            10      8 a port      mesh, mesh port input, ID lookup, output,
                                                          spine, slice input, slice output and
                                                          credit flop, spine, mesh port output, mesh
mesh snp                            9       8 a port      as rsp, without the ID lookup
==================================  ======  ============  ========================================

A core's loop on each input channel is 4 cycles, so its 4 credits carry one
flit a cycle and no more. One added cycle in the slice would make the loop 5
cycles and cut the rate to 4 flits in 5 cycles. The slice's compare, pop and
credit decision is therefore one register-to-register stage (section 3.3). The
rsp and snp credits that the block holds for each core cover their 3-cycle
loop with one to spare.

On the mesh side, m is the number of cycles that the mesh takes from the flit
at its input to the credit at its output, at least 2. The 16 request and
write-data credits of each port cover m up to 7 at one flit a cycle, and carry
16 flits in 17 cycles at m = 8. The mesh port unit holds the mesh's
snoop-response credits itself, and its merge table of 64 entries, indexed by
snoop ID, always has room for the slices' answers, so a slice issues snoop
responses without mesh credits.

The mesh holds 8 rsp and 8 snp credits for each port, which cover loops of 8
cycles. The response loop is 10 cycles and the snoop loop 9, so a sustained
stream on one port carries at most 8 response flits in 10 cycles and 8 snoops
in 9 cycles. This is the specification's response rate, 0.8 flits a cycle per
port. It does not limit the stated write throughput, because a write of 4 beats
carries one response for four write-data flits. A stream of single-beat reads
or writes at one request a cycle is limited to 0.8 requests a cycle by it, and
the read-stream run expects that rate.

3.3 Decision stage
------------------

The decision stage is the register after the core port registers (cycle 2 of
the request path). In one cycle it takes the port registers of both cores, the
tail of the delay line and the buffer state, and it loads:

* the mismatch flag and the verified bit of the lead's entry, from the compare
  of 259 bits with masking (section 3.4)
* the pop of the head entry and the next SRAM read address
* the count of unreserved buffer entries, its compare with CREDIT_FREE_MIN, the
  OTT free check (with ECO C, and the turn for its last entry, which ECO D
  hands over), and the six credit flops of the two cores (req, wdat, srsp)
* the SRAM write of an arriving lead bundle, whose enable, address and data the
  SRAM takes at this edge straight from the port register, so the write adds
  no register.

The cone is planned at about 16 logic levels. The compare takes one level of
XOR, one of masking and five of 4-input OR reduction (259, 65, 17, 5, 2, 1).
Pop, free count and threshold take about 7 and the read address 2. At about
40 ps a level for RVT cells at SS (the SS library's NAND2x1 at 40 ps input slew
and 3 fF), plus about 60 ps of wire along the slice's 74 um west edge, the path
comes to about 700 ps of the 913 ps left after uncertainty. These are planned
figures. In the base revision the stage keeps at least 47 ps of slack (5% of
the period) for the threshold change of ECO A (section 13).

The credit decision uses the registered count of unreserved entries alone.
The pop is registered and reaches the count one edge later, so an entry popped
in cycle t counts first for the decision of cycle t + 2 (section 13.1). Neither
the pop nor a credit returned in the same cycle is bypassed into the count, to
keep the cone short.

3.4 Lockstep compare and delay line
-----------------------------------

In lockstep with lag L, the lead's bundle is written into the buffer when it
reaches the decision stage, and it also enters a delay line of L stages of 259
flops, empty cycles included. The delay line has 4 stages (1,036 flops). Each
cycle the checker's bundle in its port register is compared with the lead's
bundle of L cycles earlier at the tail of the delay line. The bundles are equal
when the three valid bits are equal and the payload of every valid flit is
equal. A payload whose valid bit is 0 is masked. A missing, extra or late copy
shows as a valid-bit difference.

An equal compare sets the verified bit of the lead's entry, and the buffer
issues its head only when it is verified. Latency in lockstep therefore counts
from the checker's copy. With L = 1 the lead's bundle is written one edge
before the read of the same entry is launched, so a read does not meet a write
of the same word. No register may be added on the 256-bit write path, since it
would turn L = 1 into a read during a write.

3.5 Fence
---------

A mismatch fences the pair at the decision stage. What the ports show while a
pair is fenced is given in the Zingel-CDS interface, section 3.6. The slice
stops issuing, drops its queued bundles and its delay line, completes a partly
issued write with data 0 and byte enables 0, discards core flits without
returning credits, and accepts and discards responses without using core
credits until its tracker is empty. The slice signals the mismatch on
sts_mismatch, apart from its other faults on sts_error, and shows sts_fenced
and, once idle, sts_fence_idle. Idle here also means six cycles of fence and
an empty snoop path. The mesh port unit takes ctl_fence three cycles after
the slice fences, so a snoop that it sent before then reaches the slice up to
the sixth cycle of the fence, and the slice discards it unanswered, as the
unit answers it. A RESTART before that would unfence the slice with such a
snoop still to deliver to cores in reset.

The snoops of a fenced pair are answered in the mesh port unit, not in the
slice (section 3.9). While ctl_fence is 1, the mesh port unit drops every snoop
response of the pair, and answers once, poisoned, each snoop of the pair whose
merged response has not yet left. A snoop whose merged response has left is not
answered again. ctl_fence takes precedence over ctl_snp_hold, so snoops held
for a switch are answered poisoned too.

3.6 Split mode queues and skid
------------------------------

In split mode the buffer is two queues of 32 entries, one a core, issued
round-robin into the one issue register. When a core's queue is empty, its
bundle bypasses the SRAM into the issue register. The SRAM has one write port
and takes one bundle a cycle. The write port is not arbitrated round-robin.
Core 0 has priority, and core 1 waits in a skid whenever both cores present a
bundle that must be written.

The skid is the delay line, which is idle in split mode. It holds only core
1's flits, as three queues of 4 flits, one for each channel, in the columns of
the delay line's 4 stages, each with its own read and write pointer. In every
cycle in which core 0 writes no bundle, the buffer takes core 1's bundle,
formed on each channel from the oldest skid flit or, where that channel's skid
is empty, from core 1's port register. A core 1 flit that is not written in
its cycle joins its channel's skid, so the flits of core 1 keep their order on
each channel. Write data is held in the skid until its own request has left,
because the request can still be queued behind other requests. The order
between channels is otherwise free, as the Zingel-CDS interface, section 3.3,
allows.

Write arbitration is as follows:

* A core 0 bundle that does not bypass is written whenever it is presented.
* Core 1's bundle is written in each cycle in which core 0 writes none.
* A core 1 flit keeps its credit while it is in the skid, and the credit is
  returned only once the flit is written. A core holds 4 credits on each
  channel, so a channel's skid never holds more than 4 flits, which is the
  depth of the delay line.
* Core 0 gets no credit back on any channel while the skid holds a flit.

Core 1 cannot be starved. Once a flit is in the skid, core 0 can present only
the credits that it holds, at most 11 flits (4 on each of 3 channels, less the
flit that it wrote in the cycle that filled the skid), so it takes the write
port in at most 11 more cycles. A request or snoop response then leaves the
skid within 4 of the other cycles, and write data within 7, since it can wait
for its request 3 places back in the request skid. A core 1 flit is therefore
written at most 15 cycles after it enters the skid, and write data at most 18.

Core 0 is held back only while the skid holds flits. In each cycle in which
core 0 writes nothing the skid's head bundle is written, and core 1 refills a
channel only through its 4-cycle credit loop, from credits that are not held
by flits in the skid. A request or snoop-response channel of the skid is
therefore empty 4 cycles after core 0's last write, and the write-data channel
4 cycles after the requests that it waits for have left. Core 0's credits flow
again at most 8 cycles after its last write.

Each core alone passes one bundle a cycle. When both cores send and the mesh
limits the rate, both queues stay backed up and the round-robin issue gives
each core half of the pair's one bundle a cycle. When the credit loops limit
the rate instead, the share follows the two waits above and is not fixed by
the design, but neither core can be held without bound by the write port.

Request credits share the tracker as well. In the base revision, in a cycle
in which core 0 gets a request credit, core 1 gets one only while at least 2
tracker entries are free. This can hold back core 1's requests without bound
while the tracker stays full. The free count rises by at most one released
entry a cycle, and a core that sends at full rate is owed a request credit at
every decision, so core 0 takes each entry in the cycle after its release and
the count never reaches 2. The bench run tracker_share shows it: with both
cores of a split pair sending reads at full rate, core 1 sent no request to
the mesh for the whole 2,000-cycle window while core 0 sent 722 (run
tracker_share_1). With core 0 held to 2 requests in any 8 cycles, core 1's
wait for the mesh is shorter but not bounded, and the integration notes give
that limit to the cluster for release 1.0 (runs tracker_share_2 and
tracker_share_3). ECO C gives the last free entry to the two cores by turns
and bounds the wait of both (section 13.4). ECO D limits how long the entry is
kept for a core that its queue threshold holds back (section 13.5). The
statement above that core 1 cannot be starved concerns the write port only.

Credits reserve buffer space when they are returned. In split mode each core
reserves at most 12 entries (4 credits on 3 channels) of its 32, and in
lockstep the lead reserves at most 12 of 64. The slice pipeline model checks
that no bundle is lost and that the skid holds at most 4 flits a channel.

3.7 Outstanding transaction tracker
-----------------------------------

The OTT holds, in flops, the core ID, owner core and kind of each request from
the credit that reserves its entry until its last response leaves the slice.
Counting from the decision stage that returns the credit, the entry is held for:

* 3 cycles to the core port register (core credit register, core flit
  register, port register)
* L more cycles for the checker's copy in lockstep
* 6 cycles through the block to the mesh port (section 7)
* R cycles of mesh round trip, from the request at the mesh port to its last
  response at the mesh port
* 6 cycles back to the slice's output register
* 1 cycle before the decision stage returns the credit again.

The entry is held 16 + R cycles in split mode and 16 + L + R in lockstep, about
18 + R at L = 2. To sustain one request a cycle, OTT_ENTRIES must be at least
that hold time. The round trips that a size covers are listed below.

===========  ============  ===============  ===============
OTT_ENTRIES  Split mode    Lockstep, L = 2  Lockstep, L = 4
===========  ============  ===============  ===============
32           R = 16        R = 14           R = 12
48           R = 32        R = 30           R = 28
64           R = 48        R = 46           R = 44
===========  ============  ===============  ===============

OTT_ENTRIES is planned at 48, which covers R = 30 at L = 2 and R = 28 in all
modes. It will be set once after the first synthesis, between 32 and 64, to the
value that brings the slice nearest 20,000 cells, and this table then gives the
R that it covers. The throughput and read-stream runs use that R in the mesh
model. Note that one request a cycle also needs responses at one a cycle, which
the mesh's response credits do not allow (section 3.2).

A request credit reserves one buffer entry and one OTT entry. It is returned
only while at least CREDIT_FREE_MIN buffer entries remain unreserved (1 in the
base revision, 4 after ECO A) and an OTT entry is unreserved. When only one
entry is unreserved and both cores of a split pair could take it, the base
revision gives it to core 0 and ECO C to the cores by turns (section 13.4),
and ECO D hands it to the other core after 24 held cycles (section 13.5).
Write-data and snoop-response credits reserve buffer space only and do not wait
for the OTT.
Write data and snoop responses therefore make progress when requests cannot.

3.8 Responses and snoops in the slice
-------------------------------------

The slice holds one response buffer and one snoop queue of 8 entries each, in
flops, matching the mesh's 8 rsp and 8 snp credits. A response goes to its
owner core, or to both cores in lockstep, when the core holds an rsp credit.
The 8 entries are shared, and each core has a list of its own entries in the
order of their arrival. The head of each list, or the input register while that
core's list is empty, may leave when its core holds a credit, and one response
leaves a cycle. While both cores hold a credit, or neither does, the older head
leaves first, as from one queue, and otherwise the head whose core holds one.
Responses to one core therefore leave in the order in which they entered, and a
core that waits for a credit does not hold back the other core's responses.
While the pair is fenced every head leaves, one a cycle. In lockstep every
response is on core 0's list, the lead's credits are used and the checker's
ignored. A snoop goes to each core in its dn_snp_cores mask, and its entry is
freed when all its targets have taken it. The snoop queue has one head for both
cores, so the pair's snoops reach its cores in the order in which they entered,
and in split mode a core that holds its snp credits also holds back the other
core's snoops.

A snoop that enters the mesh port at least one cycle after a response for the
same core is delivered after it (the Zingel-CDS interface, section 3.7). The
response path is one cycle longer than the snoop path, so such a snoop reaches
the slice's input register no earlier than the response. The slice counts
each core's responses apart and presents a snoop to a core only in a cycle
after every response for that core that reached its input register in the same
or an earlier cycle. A snoop to both cores waits for the responses of both.
This holds when the response waits for a core credit. Snoops are not held
behind responses that arrive later, nor behind the other core's responses, and
the cores sink responses without waiting for any flit that they send, so the
rule cannot deadlock.

3.9 Mesh port unit
------------------

Each mesh port has 64 mesh IDs. The free IDs are a 64-bit flop vector, and the
remap table is one SRAM a port. An issued request takes the lowest free ID, and
the word at that ID holds the core's transaction ID, the owner core and the
slice's OTT index (13 bits of the 64). The response path reads the word in its
ID lookup stage and restores the core's ID. The ID is freed when the response
with last = 1 passes, and it can be taken again in the next cycle. A slice has
at most OTT_ENTRIES (at most 64) requests outstanding, so remap does not block.
The word is written at remap, and the earliest response to it is read at least
two edges later, so the SRAM does not read a word in the cycle it is written.

The mesh sees one requester agent a core. In split mode agent a is core 2p + a,
and in lockstep the pair is agent 0. The remap stage sets req_agent and
wdat_agent from the owner core.

A snoop's target mask is turned into the cores that receive it by the per-mode
domain mask, and into the number of answers expected by a per-mode count. Both
are listed below.

==============  ==========  ======================  ================
Mode            snp_agents  Cores that receive it   Answers expected
==============  ==========  ======================  ================
split           01          core 2p                 1
split           10          core 2p+1               1
split           11          both                    2
lockstep        x1          both                    1
split           00          none                    0, answered by the port
lockstep        x0          none                    0, answered by the port
==============  ==========  ======================  ================

The merge table has one entry for each snoop ID. It counts the answers against
the expected number, ORs bits [15:6] of the answers and records the agents, and
sends one merged response when the count is reached. A per-pair count of snoops
between the mask stage and the merged response drives sts_snp_idle. Snoops held
for a switch wait ahead of the mask stage and are not counted, because the
switch must be able to complete while they wait. They hold their mesh snp
credits, so at most 8 are held a port.

4 Mode switch and restart
=========================

4.1 Drain and switch
--------------------

The software sequence is given in the Zingel-CDS interface, section 6. Each pair
has a mode controller in the top with the states RUN, DRAIN, HOLD, SWITCH and
WAIT_RESUME. The steps and their conditions are listed below.

===========  ===================================  ==================================================
State        Entered when                         Action
===========  ===================================  ==================================================
RUN          reset, or RESUME in WAIT_RESUME      normal operation
DRAIN        PAIR_MODEp written in RUN, or        request credits are withheld, and write-data and
             sts_fenced in HOLD                   snoop-response credits returned
HOLD         sts_req_idle while sts_fenced is 0   new snoops of the pair are held at the mesh port,
                                                  and the withheld request credits are returned
                                                  until each core holds 4
SWITCH       sts_idle, sts_snp_idle and           mode, lag and snoop masks changed together in
             sts_credits_home together while      one cycle
             sts_fenced is 0, after at least
             four cycles in HOLD
WAIT_RESUME  the cycle after SWITCH, always, or   snoops stay held. Without a RESTART since the
             RESTART taken in RUN                 switch began, the compare is off and core flits
                                                  are protocol errors. After one, core flits are
                                                  taken and compared as in RUN
===========  ===================================  ==================================================

Each control is a register that the controller loads on the same edge as its
state, so it changes in the cycle in which the state does. The controls of each
state are listed below.

===========  ===================  =========  ============
State        ctl_run              ctl_drain  ctl_snp_hold
===========  ===================  =========  ============
RUN          1                    0          0
DRAIN        1                    1          0
HOLD         1                    0          1
SWITCH       0                    0          1
WAIT_RESUME  0, 1 after RESTART   0          1
===========  ===================  =========  ============

A RESTART that is taken sets the controller's restarted flag, which stays set
until the controller returns to RUN on RESUME. While the flag is set,
ctl_snp_hold is 1 in every state, DRAIN included, and ctl_run is 1 in
WAIT_RESUME, so the slice takes the released cores' flits while their snoops
stay held. ctl_run is 0 in SWITCH with or without the flag, and in the first
WAIT_RESUME cycle after it, since the slice takes a new mode in the cycle
after that and clears its compare history and credit counts then.

The slice registers ctl_lockstep, ctl_lag, ctl_drain, ctl_run and ctl_restart
once more, so it acts on a state one cycle after the controller enters it. Its
compare therefore still runs in the first SWITCH cycle and stops in the second,
and the checker bundle presented in the last HOLD cycle is the last one that is
compared (section 13.2). ctl_fence follows sts_fenced one cycle later in every
state and takes precedence over ctl_snp_hold in the mesh port unit (section
3.5).

An empty tracker means that no request is live, so once sts_req_idle holds, no
withheld request credit is still needed by the drain. The credits are returned
in HOLD to avoid a drain that waits for credits that it withholds itself. In
WAIT_RESUME the held snoops stay held and the compare stays off until software
has set the cluster to the new mode and lag and written RESUME. Without this
step, a snoop released into a new lockstep pair before the cluster has changed
its lag reaches the two cores out of step, and the compare fences a healthy
pair. A restarted pair compares in WAIT_RESUME instead, and its cores stay in
reset until software has set the cluster to the new mode and lag (section
4.2), so the snoops held until RESUME still reach both cores in step.

Both cores leave the switch with 4 credits on each input channel and all rsp
and snp credits returned, so a new lockstep pair starts with equal counts. A
pair that is fenced at the very end of the drain is the exception (section
4.2).

4.2 Restart
-----------

Restart after a fence is a joint procedure of software and the block (the
Zingel-CDS interface, section 3.6). Software holds both cores in reset and waits
for FENCE_IDLE. A RESTART write then pulses ctl_restart for one cycle, and the
slice empties its buffer, delay line and compare history, sets its view of each
core's credits to 4 on each channel and its rsp and snp credits for each
core to 4, and clears the fence. The mesh port unit's ctl_fence falls with it.
A missing or extra copy leaves the two cores' counts unequal, and only this
reset of the slice's view makes them equal again. RESTART for a pair that is
not FENCE_IDLE is ignored.

Taken in RUN, a RESTART moves the controller to WAIT_RESUME with the restarted
flag set (section 4.1). ctl_run stays 1 through the RESTART, and the slice's
fence clears at the edge that ends the second cycle after the write's data
phase, so the slice takes every flit that reaches its port register after
that edge as in RUN. Software releases the cores at any time after the
RESTART write and writes RESUME at any later time. The cycles at the ports are
given in the Zingel-CDS interface, section 3.6. A RESUME in the same write as
a RESTART that is taken is ignored, since it comes before the release.

A fence during a switch stops the drain only if it comes before the
controller leaves HOLD. In DRAIN the controller waits while sts_fenced is 1, and
in HOLD sts_fenced takes it back to DRAIN. That releases the held snoops, which
the mesh port unit answers poisoned while ctl_fence is 1. The restarted flag
raises ctl_snp_hold on the RESTART, so the snoop hold takes over from the fence
in the mesh port unit without a gap, and no snoop reaches the cores between
RESTART and RESUME. The fenced pair is idle after RESTART, so the controller
reaches HOLD again in the cycle in which ctl_fence falls, and the switch
completes after at least four more cycles in HOLD. ctl_run is 1 again in the
WAIT_RESUME that ends it, from its second cycle.

A mismatch in the last two compare cycles of a switch, the last HOLD cycle and
the first SWITCH cycle, fences the pair too late to stop it. The controller
took sts_idle from the slice's state of the cycle before that compare, and
sts_fenced arrives in WAIT_RESUME, which only RESUME leaves. The pair then
waits in WAIT_RESUME while fenced, with the cores' credit counts those of a
fenced pair. RESUME is taken as in any WAIT_RESUME and leaves the pair fenced
in RUN. RESTART is taken in either state once the pair is FENCE_IDLE. Taken in
WAIT_RESUME, it leaves the controller there and sets the restarted flag, which
raises ctl_run. Taken in RUN, it moves the controller to WAIT_RESUME with the
flag set. In both cases software restarts the pair, sets the cluster to the
new mode and lag, releases the cores and writes RESUME at any later time, and
a RESUME written before the RESTART needs a second one after it.

5 Faults
========

Each pair has one fault, set from the slice's sts_mismatch and sts_error and
the mesh port unit's sts_error for that port. The causes are given in the
Zingel-CDS interface, section 7. The fault aggregator has an fclk side and an
sclk side, and both are reset by srst_n alone, through separate reset
synchronizers. frst_n does not reset it.

On the fclk side each pair has the MISMATCH and ERROR cause bits, whose OR is
the pair's fault, and two four-phase handshakes toward sclk, one that reports a
set and one that reports a clear. Each request leaves its own flop, crosses
through sync_2ff, and the synchronized request is both the sclk side's input
and the acknowledge, which crosses back through sync_2ff. A request falls once
its acknowledge is seen, and a new request of the same kind starts only once
the acknowledge has fallen again. On sclk, the rising edge of the set request
sets si_fault_status[p] and that of the clear request clears it, and a set
wins when both arrive at one edge.

A fault starts a set request, or leaves one pending while the set handshake is
busy. A FAULT_CLEAR write clears the readable status at once and starts a
clear request, or leaves it pending. Sets and clears reach sclk in the order in
which they happened, because a request starts only while the other handshake
has no request waiting for its acknowledge. A pending set starts ahead of a
pending clear, so a clear never reaches sclk before the set of a fault that
came earlier, and a fast clear cannot lose a fault. A fault in the same cycle
as the clear write, or while the clear is still pending, cancels the clear, so
a set wins over a clear. A fault that meets a clear request already started
waits for it, and si_fault_status[p] can then fall once before the set
follows.

sts_mismatch and sts_error are registers in the partitions, reset by frst_n,
and reach the aggregator with no further register. A reset by frst_n acts on
them at the edge given in section 6.1, the edge that also returns the mode
controllers to RUN, and at that edge the aggregator still latches what they
show in the cycle that it ends. A fault raised in the cycle before that edge is
therefore latched, together with ECO B's flag when the controller was then in
DRAIN or HOLD. A mismatch compared in the cycle that this edge ends is lost,
and sets neither.

The timing of si_fault_status[p] is derived below, against the interface's
limit of 12 sclk cycles. A change crosses sync_2ff in up to 2 cycles of the
receiving clock. One leg of a handshake, from a request's change to the next
change of a request on fclk, takes up to 2 sclk and 3 fclk cycles, less than 3
sclk cycles.

==============================  ====================================================  ======
Event                           Path                                                  sclk
==============================  ====================================================  ======
fault set, handshakes idle      request flop (under 1), sync_2ff (2), status          4
                                register (1)
fault set, worst case           a clear request just started and the last set's       6
                                acknowledge still high, both waited for in
                                parallel (under 3), then as above (3)
fault cleared, handshakes idle  request flop (under 1), sync_2ff (2), status          4
                                register (1)
fault cleared, worst case       a set request just started and a second fault         11
                                pending behind it: the first set's two legs and
                                the second set's leg (under 8 from the write),
                                then the clear request to the status register (3)
==============================  ====================================================  ======

si_fault is the OR of si_fault_status, registered on sclk, so it follows within
one sclk cycle. ECO B's flag holds back the pair's clear request and adds no
gate ahead of a synchronizer (section 13.2).

6 Resets
========

6.1 Each reset alone and together
---------------------------------

frst_n resets the fclk domain and srst_n the fault aggregator on both clocks.
What each keeps is given in the Zingel-CDS interface, section 2.2. Both resets
are sampled by reset_sync in the clock domain that they reset, on assertion as
on release, so that each acts on every register of its domain at one clock edge
that timing covers. A domain is in reset at a rising edge k of its clock
exactly when its reset input was low at the rising edge k - 2. The reset
therefore acts first at the third rising edge at which the input is low, and
last at the second rising edge after it rises. There are three reset
synchronizers, all at the north end of the spine column. They take frst_n on
fclk, srst_n on sclk, and srst_n on fclk for the aggregator's fclk side. No
flop has an asynchronous set or reset, the synchronizers' stages included,
since no ASAP7 scan flop has one. Every other flop with a reset takes it
synchronously from its synchronized reset. make reset-sync-check fails on any
register with an asynchronous set or reset and on any synchronizer stage that
anything but its clock can clear. test_mode holds every synchronized reset
inactive in shift. The partitions take frst_sync_n only.

The two resets are independent and may be asserted alone, together, or
overlapping in any order. The effect of each case is listed below.

=====================  ==================================================================
Case                   Effect
=====================  ==================================================================
frst_n alone           slices, mesh port unit, spine, mode controllers and AHB-Lite
                       registers reset. Latched faults, FAULT_STATUS and si\_ outputs
                       kept. The aggregator keeps taking faults raised before the reset.
srst_n alone           aggregator reset on both clocks, faults cleared, si\_ outputs 0.
                       Traffic, modes, fences and switches in progress go on. A fault
                       raised while the aggregator is in reset is not latched.
both                   each does its own part, and the order of release is free
=====================  ==================================================================

No port accepts a transfer while the logic behind it is in reset. While
frst_sync_n is low, all credit and valid outputs are 0, each flit presented
is ignored, and the partitions' port registers take no valid bit. AHB-Lite
transfers complete with OKAY and no effect. A FAULT_CLEAR write while the
aggregator's fclk side is in reset has no effect, and FAULT_STATUS reads 0. The
first transfer is accepted in the cycle after the second rising edge of fclk
after frst_n rises, and from the first reset edge until then no port accepts
one.

6.2 Minimum lengths
-------------------

Every clock gate is forced open while its domain's reset is asserted, so that
gated flops take their synchronous reset too. The minimum length of each reset
is the sum of the steps below, in cycles of each clock that it resets.

=============  ========  ========  ========  ====================================================
Step           frst_n    srst_n    srst_n    Reason
               (fclk)    (sclk)    (fclk)
=============  ========  ========  ========  ====================================================
synchronizer   2         2         2         the two stages of reset_sync, which sample the reset
reset edge     1         1         1         one edge at which every synchronous reset is taken,
                                             gated flops included
handshakes     1         1         1         one edge for the registered signals between levels
                                             and across the clear crossing to carry their reset
                                             values
total          4         4         4
=============  ========  ========  ========  ====================================================

frst_n must therefore be low for at least 4 fclk cycles (3.8 ns), and srst_n
for at least 4 sclk cycles and 4 fclk cycles, which is 16 ns in func. Both
sides of the clear crossing are in reset together while srst_n is low, and the
request, acknowledge and synchronizer flops are all cleared in that time, so no
handshake in flight completes after the release. These are the lengths that the
interface states.

7 Latency
=========

The uncontended latencies are given in the Zingel-CDS interface, section 5, and
the registers on each path in the Zingel-CDS partition interfaces, section 2.
The stage count of each path is listed below.

=============================  ======  =====  ======  ================================
Path                           Stages  Limit  Margin  Stages by level
=============================  ======  =====  ======  ================================
core to mesh: req, wdat, srsp  7       8      1       slice 3, spine 1, mesh port unit 3
mesh to core: response         6       7      1       mesh port unit 3, spine 1, slice 2
mesh to core: snoop            5       none   none    mesh port unit 2, spine 1, slice 2
=============================  ======  =====  ======  ================================

In lockstep the request latency counts from the checker's copy, which meets the
lead's verified entry at the decision stage, so it is 7 at each lag. In split
mode with an empty queue the bundle bypasses the SRAM, which keeps 7. The
latency run measures both modes and L = 1 and 4.

8 Floorplan
===========

8.1 Areas
---------

The areas are recomputed from the planned cell and flop counts. A flop is an
SDFHx1 (1.35 x 0.27 um, 0.365 um2), other cells are taken at 0.08 um2 on
average (NAND2xp5 is 0.058 um2, AO22x1 and XOR2xp5 0.131 um2), and an SRAM is
234 um2. The results are listed below, with areas in um2.

==============  ======  =====  ======  ======  ======  ======  =======  ===========
Level           Cells   Flops  Flop    Other   SRAM    Total   Area     Utilization
                               area    area    area            given
==============  ======  =====  ======  ======  ======  ======  =======  ===========
pair_slice      20,000  7,000  2,552   1,040   936     4,528   10,064   45%
mesh_port_unit  19,000  5,800  2,114   1,056   936     4,106   9,269    44%
top logic       11,000  2,200  802     704     0       1,506   5,980    25%
==============  ======  =====  ======  ======  ======  ======  =======  ===========

The top's flops are mostly the spine registers, 507 a slice (270 up, 237 down),
or 2,028, with about 170 in the controllers, registers and aggregator.
Utilization counts macros with cells. The whole block comes to about 23,700 um2,
42% of the die. The mesh port unit was first given a 29 um column (8,671 um2, 47%)
and is widened to 31 um, taken from the spine column.

8.2 Outline and regions
-----------------------

The die is 187 um wide and 299 um tall (55,913 um2, 1.60:1). Partition sizes
snap to the 0.054 um site and the 0.27 um row. The regions are listed below,
with x from the west edge and y from the south edge.

==============  ==========  ==============  ===============================================
Region          x (um)      y (um)          Contents
==============  ==========  ==============  ===============================================
u_slice0        0 to 136    223.5 to 297.5  slice 0, cores 0 and 1, mesh port 0
u_slice1        0 to 136    149.5 to 223.5  slice 1, cores 2 and 3, mesh port 1
u_slice2        0 to 136    75.5 to 149.5   slice 2, cores 4 and 5, mesh port 2
u_slice3        0 to 136    1.5 to 75.5     slice 3, cores 6 and 7, mesh port 3
spine column    136 to 156  0 to 299        spine registers level with each slice. Mode
                                            controllers, AHB-Lite registers, reset
                                            synchronizers and aggregator at the north end
u_mesh          156 to 187  0 to 299        mesh port p level with slice p
==============  ==========  ==============  ===============================================

The slices abut one another, so there is no channel between them, and they need
none because they exchange no signal. The spine column is the top's placement
area, not a plain channel. No plain channel is wider than 12 um. Each slice is
flush with the die's west edge, so its core pins face the core ports directly.
Data enters on the west edge and leaves on the east edge.

8.3 Pair slice arrangement
--------------------------

The port registers, the delay line and the compare sit along the west edge,
with the two cores' bits of each field side by side. The issue register, the
OTT and the spine-side registers sit along the east edge. The four buffer SRAMs
stand side by side in one row in the middle of the slice, unrotated (R0), each
with its pin edge west and a 6 um channel on that edge. The row is 4 x (8.36 +
6) = 57.4 um wide and 28 um tall, which leaves 23 um of rows above and below
it. The channels are held at half density, which leaves room for the hold
buffers of the SRAM inputs. Stacked, the four SRAMs would need 112 um of a
74 um slice, and rotated their M4 pins could not escape, so one row is used.

The 208 pins of each SRAM escape west on M4 and turn to M5 in the channel
(125 M5 tracks), or climb to M6 to cross the row. M5 and M6 pass over the
SRAMs. The 256 read-data bits reach the issue register on the east side over
the row on M6, which has 437 tracks over the 28 um row height.

In the mesh port unit each port's remap SRAM stands in the middle of the
port's band, unrotated, pin edge west, with the same 6 um channel. The spine
side registers are west of it and the mesh side registers east of it.

8.4 Pins
--------

Side pins use the horizontal layers M4 (pitch 48 nm) and M6 (pitch 64 nm), and
north pins the vertical layers M5 (48 nm) and M7 (64 nm, top only). Pins are
placed on every second track. On a 74 um edge that gives 770 slots on M4 and
578 on M6, 1,348 in all. The pin counts and the share of slots that they use
are listed below.

==================================  =====  =======  =======  ======  =====
Edge                                Pins   Layers   Length   Slots   Used
                                                    (um)
==================================  =====  =======  =======  ======  =====
slice west (core ports)             980    M4, M6   74       1,348   73%
slice east                          526    M4, M6   74       1,348   39%
mesh port unit east, each port      496    M4, M6   74       1,348   37%
mesh port unit west, each band      514    M4, M6   74       1,348   38%
top north                           133    M5, M7   20       364     37%
==================================  =====  =======  =======  ======  =====

A core has 490 signal pins (261 in, 229 out), so a slice's west edge holds 980,
13.2 pins a micron. Neither layer alone has enough slots, so both are used.
The slice's east edge holds the up\_ (270) and dn\_ (237) ports, the control
and status ports (13) and clock, reset and scan (6). A mesh port has 496 pins,
and the mesh port unit's west band for each slice 507 spine ports plus its
share of the control, status, clock, reset and scan ports. The top's north pins
are the AHB-Lite port (106), the si\_ outputs (5), clocks and resets (4),
scan_en and test_mode (2) and the scan chains (16), placed over the spine
column.

8.5 Floorplan at RTL freeze
---------------------------

The first synthesis moved two sizes away from the plan. The mesh port unit
came to 35,691 cells with 12,036 flops, because its merge tables and snoop
hold queues are flops, so at 45% it needs a column about 49 um wide. The
pair slice came to 15,358 cells with OTT_ENTRIES at 64, the largest value
accepted, so it needs only about 105 um of width. The die keeps its 1.6:1
outline, with its width derived from its height, and the spine column takes
what the partitions leave.

Every partition also stands 4.32 um (80 sites) in from its die edge. With
the partitions flush with the edge, each core and mesh port drove a
partition pin with no wire and no cell between them, so the top could give
no port a buffer of its own. The channel holds one buffer for each core and
mesh port. The outline at RTL freeze is listed below, from the routed
layouts of runs pair_slice_route_1, mesh_port_unit_route_4 and
zingel_cds_route_1.

==============  ================  ================  ===============================
Block           Size (um)         Origin (um)       Note
==============  ================  ================  ===============================
die             186.948 x 299.16  0, 0              1.600:1
u_slice0        105.03 x 73.98    4.32, 225.02      u_slice1 to u_slice3 below it,
                                                    0.13 um apart
u_slice3        105.03 x 73.98    4.32, 2.69
spine column    23.9 x 299.16     109.35, 0         top cells, not a plain channel
u_mesh          49.356 x 295.92   133.27, 2.88      mesh port p level with slice p
==============  ================  ================  ===============================

The channels between the slices are 0.13 um wide, and no plain channel is
wider than 12 um.

8.6 Routing layers
------------------

The partitions route signals on M2 to M6 and clocks on M4 to M6, with power on
M1, M2, M5 and M6. The top routes on M1 to M7 and uses M7 over the partitions,
which leave it free. M8 and M9 carry the top's power grid.

9 Port budgets
==============

Port delays count from the mean clock arrival at the level's registers, so
clock insertion delay is not part of a budget. The top's budgets are those of
the Zingel-CDS interface. The partitions' budgets follow from them and from the
layout as it stands, with each partition 4.32 um in from the die edge behind
one port buffer of the top a port. They are read off flat timing across the
hierarchy (make port-budgets), which reports for every group of partition pins
the latest input arrival and the longest time that the top takes behind an
output, both against the partition's own mean clock arrival, and the earliest
input arrival at FF. The budgets are listed below with the readings of run
port_budgets_1, in ps.

====================================  =======  ========  =========  =========  ========
Partition ports                       In       Out       Read in    Read out   Min in
====================================  =======  ========  =========  =========  ========
slice core0\_ and core1\_             490      600       476        567        0
mesh port unit meshM\_                545      780       522        768        0
slice dn\_ and up\_                   470      470       202        266        5
mesh port unit sP\_                   470      470       139        278        5
ctl\_ inputs and frst_sync_n          300      none      216        none       10
slice sts\_ outputs                   none     590       none       527        none
mesh port unit sts\_ outputs          none     545       none       433        none
scan_in and scan_out                  40%      40%       shift      shift      0
====================================  =======  ========  =========  =========  ========

A core or mesh port's budget is the interface's outside budget (380 or 470 ps)
and what the top adds ahead of the partition: its port buffer and the wire into
the partition, the offset of the partition's mean clock arrival from the top's,
and the 5% derate on the top's share of the clock path, which a partition alone
does not see. On the outputs the top adds the hold buffers ahead of the chip's
ports as well, whose minimum output delay is 0. Each budget is its reading
rounded up with about 10 ps to spare. The spine ports keep half of the cycle
each, since a register stands at each end, and read well under it. The control
inputs carry up to 300 um of wire from the north end of the spine column.

The spine and control inputs leave registers in the top, so they come no
earlier than a clock-to-output after the mean arrival. Flat timing at FF reads
their earliest arrival at 11.1 ps (mesh port unit spine inputs), 15.9 ps (slice
spine inputs) and 21.5 ps (control inputs), so their minimum input delay is 5
and 10 ps. The core and mesh inputs arrive up to 23 ps before the partition's
mean and keep 0, and so do the outputs. Flat timing checks every path that
crosses a partition edge whole.

10 Clock tree
=============

fclk and sclk enter on the north edge over the spine column. The top's fclk tree
runs as a trunk down the spine column and branches west to each slice's clock
pin, at the middle of its east edge, and east to the mesh port unit's clock pin,
at the middle of its west edge. Each partition builds a tree from that
pin, and the top balances its branches against the partitions' insertion delays
from their timing views. The port registers of each level are placed on the
tree's common level, so that they are clocked near the level's mean arrival, as
the port budgets assume. The sclk tree is local to the aggregator's sclk side
at the north end, about 40 flops.

Clock gates are placed on the delay line, the response and snoop queues, and
the OTT entries. Their enables come from registers or short cones, so the
gating check stays off the decision stage. Clocks route on M4 to M6 in the
partitions and M4 to M7 at the top. The clock tree is frozen after the base
revision.

11 Power
========

The static IR-drop limit of 3% a rail is shared between the levels, because
their drops add. The shares are listed below, with their values at 0.63 V.

==============  =====  ==========
Level           Share  At 0.63 V
==============  =====  ==========
each partition  0.8%   5.0 mV
top             2.2%   13.9 mV
total           3.0%   18.9 mV
==============  =====  ==========

Each SRAM is taken as 3 mW, an estimate since its Liberty view is typical only.
The 20 SRAMs come to 60 mW, 12 mW in each slice's SRAM row and in the mesh port
unit. The power of the logic is taken from the workload run's activity.

The partitions' grid has M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch,
and its power pins on M6. The top's grid is M8 (horizontal) and M9 (vertical),
with via stacks from M8 through short M7 pads to the partitions' M6 straps. It
is fed at the bump sites that the Zingel-CDS integration notes give, not along
its whole straps, and the IR analysis takes those sites as its sources.

SLVT cells are at most 32% of each level's cells. Synthesis maps to RVT, and
SLVT is used only where placed timing needs it, first on the decision stage and
the SRAM read path to the issue register.

12 Scan
=======

There are eight scan chains, listed below.

=====  ==================  ================  ============
Chain  Level               Flops             Clock
=====  ==================  ================  ============
0-3    u_slice0 to 3       about 7,000 each  fclk
4-5    u_mesh              about 2,900 each  fclk
6      top                 about 2,200       fclk
7      top                 about 40          sclk
=====  ==================  ================  ============

Flops are swapped to SDFHx1 after the floorplan and stitched by location after
global placement. SDFHx1 has only a QN output, so each chain inverts at every
flop, and the scan shift simulation expects that. The three reset
synchronizers and the first stage of every sync_2ff stay off the chains. Each
chain lies in one level and one clock, so no lock-up latch is needed. The
longest chain, about 7,000 flops, shifts in 70 us at 100 MHz.

13 ECO provisions
=================

Four functional ECOs follow the base revision. Each is a script on the frozen
database with a patch to a copy of the RTL, and the floorplan, pins, SRAM
placement and clock tree stay frozen. A and B make release 1.0, and C, which
applies to the slices of both release 1.0 revisions, makes release 1.1. D
follows C and is laid on the slices of release 2.0 (section 13.5). Each adds or
moves at most 2% of its level's cells, 400 in a slice and 220 in the top. The
ECOs are listed below.

====  =======  ============================================================================
ECO   Level    Change
====  =======  ============================================================================
A     slice    CREDIT_FREE_MIN from 1 to 4, so that request credits leave 4 entries free
               and a mode switch drains cleanly. The compare of the unreserved count
               against the constant changes in one small cone of the decision stage.
B     top      A sticky flag a pair, set by sts_mismatch while the pair's controller is in
               DRAIN or HOLD, cleared by writing 1 to its bit at DRAIN_FLAG (0x20) and read
               back there. While it is set, the pair's fault clear request does not start,
               so si_fault_status stays set. It is reset by srst_n, like the rest of the
               aggregator.
C     slice    A turn bit for the last free tracker entry, so that both cores of a split
               pair at full rate get request credits (section 13.4).
D     slice    A count of the cycles in which the last free tracker entry is kept for a
               core that waits on its queue threshold, so that the other core gets it
               after 24 such cycles (section 13.5).
====  =======  ============================================================================

The layout carries spare cells from the first placement, in kits of gates and
flops around the slice's decision stage and the top's aggregator and AHB-Lite
registers. New flops reuse spare flops that are already on a clock tree buffer
and on a scan chain, so the tree and the chain order are unchanged. The spare
cells are listed as expected constant outputs in the structure check. Each ECO
has a sign-off configuration with the same limits and a table of what
stays frozen, and is proved equivalent to its patched RTL.

13.1 ECO A
----------

ECO A sets the default of pair_slice's CREDIT_FREE_MIN from 1 to 4. The
parameter reaches only the two credit decisions of the decision stage (section
3.3), which compare the registered count of unreserved entries against
CREDIT_FREE_MIN + 1, + 2 and + 3. The constants become 5, 6 and 7 instead of
2, 3 and 4. No register is added and no port changes, so the core's credit
loop stays 4 cycles with 4 credits (section 3.2). The timing of the changed
cone rests on the 47 ps that the base keeps for it and has not been measured on
the ECO layout.

In each cycle the stage returns to each core at most one credit a channel, in
the order below:

* a write-data credit while at least 1 entry is unreserved
* a snoop-response credit while 1 more entry is unreserved than the write-data
  credit took
* a request credit while at least CREDIT_FREE_MIN + 1 + k entries are
  unreserved, with k the write-data and snoop-response credits of the same
  cycle, and the tracker and drain conditions of sections 3.7 and 4.1 hold.

The unreserved count of each queue is a register. It is 20 after reset, after
RESTART in split mode and after a switch into split mode, and 52 for the lead
after RESTART in lockstep or a switch into lockstep. These are the queue's 32 or
64 entries less 12 for the core's 4 credits on each of 3 channels. At each edge
the count rises by the flits that the core's port register or skid hands to
the queue or the bypass, and by the entry popped in the cycle before, and it
falls by the bundle written and by the credits returned. An entry popped in
cycle t leaves the queue's count at the edge that ends cycle t and joins the
unreserved count one edge later, to keep the pop off the decision path. It
counts first for the decision of cycle t + 2, whose credit reaches the core in
cycle t + 3, 3 cycles before the popped bundle is presented on the mesh port.

Request credits therefore never take the last CREDIT_FREE_MIN entries of a
queue, which stay open to write data and snoop responses. With ECO A that is 4
entries, a full set of one channel's credits. When the mesh stops taking
requests and the core keeps its 4 write-data and 4 snoop-response credits, a
queue of S entries fills with S - CREDIT_FREE_MIN - 8 requests. The depths are
listed below.

================  =====  ===========  ==============  ===============
Mode              Queue  Unreserved   Requests        Requests
                         at start     queued, base    queued, ECO A
================  =====  ===========  ==============  ===============
split, each core  32     20           23              20
lockstep          64     52           55              52
================  =====  ===========  ==============  ===============

In split mode, with the mesh returning no request credit and the other core
idle, a core that sends only reads has 16 requests issued on the slice's mesh
credits and 20 queued, 36 in all, against 39 in the base revision. In lockstep
the 64 OTT entries stop the requests first in both revisions, at 16 issued and
48 queued.

A request credit waits on the threshold only while fewer than 7 entries
(CREDIT_FREE_MIN + 3) are unreserved. The core's credits reserve at most 12
entries and a pop is counted a cycle late, so the queue then holds at least 13
bundles in split mode and 45 in lockstep. That is more than the 4-cycle credit
loop needs to refill it, so the slice still passes one bundle a cycle whenever
the mesh takes them, and the block still carries 64 bytes of write data a
cycle (the Zingel-CDS interface, section 5). Run test=workload with seed 7 on
the eco revision printed FIGURE write_bytes_per_cycle 64.000, as on the base.
Its split of write beats between the two agents of each pair moved from
896/1104 to 925/1075, which shows that the threshold binds in that run.

Uncontended latency is measured with empty queues, where at least 20 entries
are unreserved, and ECO A adds no stage on any path. Request latency stays 7
cycles against the limit of 8, and response latency 6 against 7 (section 7).
Run test=latency with seed 8 on the eco revision printed 7, 6 and 5 cycles for
request, response and snoop, as on the base.

Request credits are withheld in DRAIN anyway, so ECO A acts before the drain,
on the requests that it must wait for. When PAIR_MODE is written, a queue holds
at most 20 requests a core in split mode (23 in the base revision) and 52 in
lockstep (55), and its last 4 entries stay open to the write data and snoop
responses that the drain still takes in. In HOLD the queues are empty and at
least 20 entries are unreserved, so the withheld request credits go back one a
cycle as in the base revision.

The base run test=switch, the drain with a full tracker included, takes the
same cycles on ECO A as on the base, so none of its drains reaches the
threshold. ECO A's own runs do. test=credit_threshold moves the count of one
queue across the threshold a pop at a time, in split mode and in lockstep at
L = 1 and 4. test=drain_full_rate writes PAIR_MODE behind queues filled at full
rate, with 20 requests a core in split mode and 52 in lockstep and the write
data held back, and expects the drain to complete with every flit checked and
each core holding 4 credits on every channel at WAIT_RESUME. Both pass on
eco_a and eco (section 13.3).

The slice pipeline model counts the threshold before the request credit and the
RTL after it, so the model at CREDIT_FREE_MIN = 5 stands for the RTL at 4, and
the runs of make model stop at 4, which stands for the RTL at 3 (the Zingel-CDS
protocol models, sections 3.3 and 5). The model was therefore run at 5 in both
modes, by make model with MODEL_RUNS and MODEL_BUILD set on the command line,
since each size is a constant that the run list overrides. The split run needs
a queue of 8 entries, room for the core's 3 credits and for CREDIT_FREE_MIN at
1 credit a channel. With the snoop response in as well (SHAPES = 3, as in the
split run at 1), its search passed 9.5 million states in 8 minutes with the
list of open states still growing, and it was stopped. A second attempt at the
same sizes, generated with the same overrides and run by hand with 5 threads and
no time limit, passed 168 million states in 61 minutes with 19 million still
queued, and was stopped as its memory grew, and a 6-entry queue was stopped
past 226 million states. Those cases remain unchecked. A 5-entry queue passes
the invariants and assertions at 95,725,358 states, without the liveness
property, but at that size a spent request credit is never returned (the
Zingel-CDS protocol models, section 5). The run below leaves out
the snoop response and the request with write data (SHAPES = 2), so its
bundles are requests and write data. The runs are listed below, with 2
threads.

======================  ========  ================================  =========  ===========  ========
Run                     Mode      Overrides                         States     Rules fired  Time (s)
======================  ========  ================================  =========  ===========  ========
pipeline_lockstep_min5  lockstep  CREDIT_FREE_MIN=5, FIRST_MODE=1,  1,045,976  2,843,378    130
                                  LAST_MODE=1
pipeline_split_min5     split     QUEUE=8, SHAPES=2,                5,510,906  17,926,234   1,868
                                  CREDIT_FREE_MIN=5, FIRST_MODE=0,
                                  LAST_MODE=0
======================  ========  ================================  =========  ===========  ========

Both runs reported no error. At the model's sizes, with the threshold that
stands for the RTL's 4, no bundle is lost, repeated or reordered, the skid
stays within its depth, every credit is accounted for, no queue is overbooked,
and every bundle can leave, in both modes. The split run took 31 minutes, of
which the search took 5 and the liveness property the rest. That is longer than
the five minutes to which the models are held (section 15.1), so the run stays
out of make model's list and is recorded here. Split mode at this threshold
remains unchecked with requests with write data, and with snoop responses at
queues of 6 or more entries.

13.2 ECO B
----------

ECO B adds the drain-mismatch flag of the Zingel-CDS interface, section 8.5,
from signals that already reach the top, the slice's sts_mismatch port and the
state of the pair's mode controller. No partition port changes. The patch
touches the top's own modules, as listed below.

==============  ==================================================================
Module          Change
==============  ==================================================================
top_mode_ctrl   output draining, 1 while the state is DRAIN or HOLD
top_ahb_regs    a data-phase strobe for DRAIN_FLAG writes, like that of FAULT_CLEAR
top_fault_fclk  the four flags, their set and clear, and the hold on the clear
                request
top_fault_agg   the flag signals passed through
zingel_cds      the wiring, with the flags in the DRAIN_FLAG read data in place of
                the constant 0
==============  ==================================================================

The ECO adds five flops. The four flags sit in the aggregator's fclk side and
are reset by srst_n through its fclk reset synchronizer, like the fault latches.
The write strobe is reset by frst_n, like the other AHB-Lite strobes.

Flag p is set at an fclk edge when sts_mismatch[p] is 1 and pair p's controller
is in DRAIN or HOLD in the same cycle. A DRAIN_FLAG write clears it in its data
phase, and a set in the same cycle wins, as for FAULT_STATUS. sts_mismatch
reaches the top one cycle after the slice's compare, and the slice takes its
controls one cycle after the controller. The flag takes the controller state of
the cycle in which sts_mismatch arrives, with no delay register, to stay within
its four flops. Counted in the slice's compare cycles, the window therefore
runs from the cycle before the controller's first DRAIN cycle to the cycle
before its last HOLD cycle. The cycles at its two ends are listed below, with d the data
phase of the PAIR_MODEp write and h the last cycle in HOLD.

=============  ===================  ================  =======
Slice compare  sts_mismatch at top  Controller state  Flag
=============  ===================  ================  =======
d - 1          d                    RUN               not set
d              d + 1                DRAIN             set
h - 1          h                    HOLD              set
h              h + 1                SWITCH            not set
h + 1          h + 2                WAIT_RESUME       not set
=============  ===================  ================  =======

The Zingel-CDS interface counts the same cycles from the cycle in which the
checker presents its bundle, one cycle before the compare, and from w, the
first cycle in which a PAIR_STATUS read shows WAIT_RESUME, which is h + 1.

The slice's last compare of the switch is in cycle h + 1, because it sees
ctl_run fall one cycle after the controller enters SWITCH (section 4.1). A flit
that reaches the slice's port register from cycle h + 2 up to the cycle after
the data phase of the RESUME write is a protocol error instead, unless the pair
is fenced. After a RESTART during the switch this holds for cycles h + 2 and
h + 3 alone, since ctl_run is 0 in SWITCH and in the first WAIT_RESUME cycle
only (section 4.1).

A mismatch cannot in fact reach the top in cycle h. Its compare held a valid
bundle, which keeps sts_idle at 0 in cycle h, so the controller stays in HOLD,
and the fence then takes it back to DRAIN, where the switch waits for RESTART
(section 4.2). A mismatch in compare cycle h or h + 1 meets the end of the
drain. It reaches the top in SWITCH or WAIT_RESUME, is latched as MISMATCH and
fences the pair, and the flag stays 0. The switch still completes, because
SWITCH always moves on to WAIT_RESUME, as in the base revision, and the pair
waits there while fenced until software restarts it and then writes RESUME
(section 4.2).

The flag is not ORed into any signal and adds no gate ahead of a
synchronizer. Its set always comes with the mismatch that sets MISMATCH in the
same cycle, so the existing set request carries the fault to sclk and
si_fault_status[p] rises within 12 sclk cycles (section 5). Its one effect on
the report is on the clear. The registered flag joins the condition that starts
the pair's clear request, and the request still leaves its own flop toward
sync_2ff. A clear request therefore starts only while the flag is 0, and once
the mismatch has set si_fault_status[p], the bit stays set while the flag is 1.
A clear request that had started before the flag was set completes first, and
the mismatch's set request follows it, as for any fault that meets a clear. A
FAULT_CLEAR write while the flag is 1 clears the readable status at once, and
its clear request stays pending. The request can start in the cycle after the
data phase of the DRAIN_FLAG write and then takes the path of section 5, so
si_fault_status[p] falls within 12 sclk cycles of the later of the two writes.
A new fault while the clear is pending cancels it, as in the base revision.
Clearing the flag when no clear is pending leaves si_fault_status[p] set until
FAULT_CLEAR is written. Nothing crosses to sclk outside the existing
handshake, so the unsynchronized crossing of DR-11 does not arise.

srst_n alone clears the flags. While the aggregator's fclk side is in reset,
DRAIN_FLAG reads 0, a DRAIN_FLAG write has no effect, and a drain mismatch is
not flagged, as no fault is latched then (section 6.1). frst_n alone keeps the
flags, as it keeps every latched fault (the Zingel-CDS design review, DR-12).
The edge at which frst_n acts (section 6.1) returns the controllers to RUN and
the slice's sts_mismatch to 0, which ends the window. At that same edge the
flags, like the fault latches, still take sts_mismatch and the controller state
of the cycle that the edge ends (section 5). A mismatch is therefore latched
together with the flag that its window calls for, or lost with it. A checker
bundle presented in cycle t is compared and latched only if that edge ends
cycle t + 2 or a later cycle. A DRAIN_FLAG or FAULT_CLEAR write whose address
phase ends before that edge takes effect in its data phase, because its strobe
is reset only at that edge and the aggregator not at all. A transfer whose
address phase ends at that edge or later has no effect.

13.3 Revisions
--------------

The RTL of each revision is the frozen RTL with its patches applied, which make
writes into a folder of its own. The patches of ECO A, B and C each apply
alone, and every set of them gives the same RTL in any order. ECO D is written
on ECO C's lines of the decision stage, so it applies only after C. The
repairs of revision f1125_r follow D, as the last patch, and revision base_r
takes the same repairs patch alone. The mesh port unit is the same in every
revision. The revisions are listed below.

========  ==========================  ==========  ======  =======
Revision  Patches                     Pair slice  Top     Release
========  ==========================  ==========  ======  =======
base      none                        base        base    1.0
eco_a     ECO A                       ECO A       base
eco_b     ECO B                       base        ECO B
eco       ECO A and ECO B             ECO A       ECO B   1.0
eco_c     ECO C                       base + C    base    1.1
eco_ac    ECO A and ECO C             A + C       base
eco_abc   ECO A, ECO B, ECO C         A + C       ECO B   1.1
f1125     ECO A, ECO B, ECO C         A + C       ECO B   2.0
f1125_d   ECO A, ECO B, ECO C, ECO D  A + C + D   ECO B
f1125_r   ECO A to D, repairs         A + C + D   ECO B
base_r    repairs                     base        base
========  ==========================  ==========  ======  =======

Revision f1125 is built from synthesis at 888 ps (section 18), and revision
f1125_d is f1125 with ECO D laid on its routed slices (section 13.5). Revision
f1125_r is f1125_d's RTL with three repairs, built from synthesis at 888 ps.
Revision base_r is the frozen RTL with the same repairs, built from synthesis
at 941 ps with the base constraints except at the top's resets
(constraints/base_r), and outside the repairs it is the base revision. In both,
a RESTART holds the pair's snoops until RESUME in every state while a
restarted pair takes its cores' flits in WAIT_RESUME as in RUN (section 4.2),
each core's responses leave the slice in order apart from the other core's
(section 3.8), and each reset synchronizer samples assertion as well as
release (section 6.1). The bench of f1125_r adds test=restart_snoop,
test=restart_switch_end, test=rsp_independent, test=reset_edge,
test=restart_early_read, test=restart_switch_early_read,
test=restart_fence_idle and test=restart_writes with seeds 27 to 34, which
fail on f1125_d, and moves the reference model to the new reset edge, the
RESTART's snoop hold, the flits of a restarted pair, the later FENCE_IDLE and
the RESUME that a RESTART in the same write cancels. The bench of base_r adds
the same eight runs to the base runs.

Each revision's bench is a copy of the base bench with the bench patches of
its ECOs applied, in the same way as the RTL, and it runs the base runs
together with the ECOs' own. ECO A adds test=credit_threshold and
test=drain_full_rate, and ECO B adds test=drain_flag and test=drain_flag_fault
and makes test=switch clear DRAIN_FLAG after FAULT_CLEAR in its fence cases
in DRAIN and in HOLD. ECO C adds test=tracker_share with seeds 1 to 3, which
fails on every revision without it, and test=tracker_turn_order,
test=tracker_turn_alone, test=tracker_turn_switch, test=tracker_turn_reset,
test=tracker_turn_threshold and test=tracker_turn_lag with seeds 17 to 22
(section 13.4), and removes tracker_share from the bench's list of misses.
ECO D's runs are listed in section 13.5. make bench runs the base revision,
make bench-eco runs the others by name, and make bench-eco-verilator runs their
Verilator builds. The results at commit 49acbdb are listed below, the same in
the simulator and in Verilator, with those of the ECO C revisions in the
simulator alone.

========  ====  ===========  ===========
Revision  Runs  Runs passed  Runs failed
========  ====  ===========  ===========
base      12    12           none
eco_a     14    14           none
eco_b     14    14           none
eco       16    16           none
eco_c     21    21           none
eco_ac    23    23           none
eco_abc   25    25           none
========  ====  ===========  ===========

Before the ECO B bench patch, test=switch failed on eco_b and eco in its two
fence cases, which cleared the fault with FAULT_CLEAR alone and expected
si_fault_status to fall. ECO B holds it until DRAIN_FLAG is cleared too, as
section 13.2 specifies, so the bench was brought to the specification and the
RTL kept (the Zingel-CDS design review, RE-2). The cases of that review that
no run covers yet are listed there as tests to add.

13.4 ECO C
----------

In the base revision a split pair's request credits can starve core 1 while
the tracker is full (section 3.6, run tracker_share_1). ECO C replaces the
fixed priority of core 0 for the last free tracker entry with a turn. It
changes the tracker condition of the two request credit decisions of the
decision stage and adds one register, the turn, to the slice. No port
changes, and the mesh port unit and the top are unchanged.

A core claims the last entry while it is owed a request credit. Core 0 claims
while the pair is not fenced, and core 1 only in split mode and while the pair
is not fenced. A core is ready for its request credit when every condition but
the tracker holds: its queue keeps CREDIT_FREE_MIN entries unreserved after the
credit, counting the write-data and snoop-response credits of the same cycle
(section 13.1), the drain does not withhold it (section 4.1), and the skid
rules of section 3.6 let it have a credit back (core 0 only while the skid is
empty, core 1 only for a flit that has left the skid). A core can claim in a
cycle in which it is not ready. The tracker then decides as listed below, with
F the unreserved OTT entries of the registered count (section 3.7).

=======  ==================================  ===================================  ========================
F        Claims                              Request credits returned             Turn at the next edge
=======  ==================================  ===================================  ========================
0        any                                 none                                 unchanged
1        the core whose turn it is           to that core if it is ready, else    passes to the other core
                                             none                                 if that core got the
                                                                                  entry and the other
                                                                                  claims
1        only the other core                 to the other core if it is ready     unchanged
2 or     any                                 to each ready core                   unchanged
more
=======  ==================================  ===================================  ========================

The turn is core 0's after reset, after RESTART and after a switch between
split mode and lockstep, the events that reload the unreserved counts (section
13.1). A PAIR_MODE write that keeps split mode and changes only the lag leaves
the turn as it stands. Core 1 never claims in lockstep, so the turn does not
change there and lockstep decides exactly as in the base revision. A fence
ends both claims, and the restart clears the turn.

The entry is kept for the core whose turn it is even in a cycle in which that
core is not ready. Without this, the other core could take each entry that is
released while the skid or the threshold holds the first core back, which the
pair's own traffic can line up with the releases. A claiming core that holds
the turn therefore takes the first free entry in the first cycle in which it is
ready. A claiming core that does not hold the turn waits for at most one entry
to the other core, after which the turn passes to it. Either core's wait for a
request credit is thus bounded by two releases of the tracker and the cycles in
which the core that holds the turn claims but is not ready. Those cycles are
bounded in turn. The skid holds core 0 back for at most 8 cycles after its last
write, and core 0 can write at most 11 flits from the credits it holds (section
3.6). A flit of core 1 leaves the skid within 15 cycles, and 18 for write data.
The threshold holds a core back only until its queue issues, at the pair's
share of the mesh rate, and the drain withholds both cores' credits alike.
CREDIT_FREE_MIN of 1 and of 4 differ only in how long the queue takes.

With the mesh model of the bench, which answers reads of 1 to 4 beats with 8
response beats in 10 cycles, a full tracker of 64 entries turns over in at most
320 cycles. A request credit is therefore returned within one turnover plus one
entry hold of 16 + R cycles (R = 14, with 6 more of jitter), and its request
reaches the mesh port 9 cycles later, 365 cycles in all. This is the bound that
test=tracker_share asserts for both cores at full rate, with seeds 1 to 3.

ECO C adds no stage to any path. Uncontended latency is measured with the
tracker nearly empty, where F is above 1 and the turn is not used, so request
latency stays 7 cycles and response latency 6. An entry that is kept for a core
that is not ready stays unused for those cycles, which happens only while both
cores claim with one entry free. The pair's throughput on the mesh is set by
the mesh and its credits, not by the tracker, in the throughput runs, and
test=workload still carries 64 bytes of write data a cycle. The drain withholds
the request credits of both cores alike, and in HOLD at least 2 entries are
unreserved, so the turn does not act there.

The claims are compares of the owed counts with zero, so each core's tracker
condition gains about one level over the base's compare of F, and core 1's no
longer waits for core 0's grant. The turn's next value takes both grants.

ECO C's runs check the rule at the ports. test=tracker_turn_order holds every
mesh answer with the tracker full and then answers one read at a time, so that
each released entry must give exactly one request credit, one cycle after the
last response reaches the core, to the core that the table above names, and
the cores must alternate. test=tracker_turn_alone runs each core alone at full
rate and expects every released entry to go to it, and then a single read from
the other core to be served within two released entries.
test=tracker_turn_switch puts the turn at core 1, switches to lockstep and
back, and expects lockstep to give each entry to the lead and core 0 to win
the first contest after the switch. test=tracker_turn_reset does the same
across frst_n and then pulses frst_n three times during contention.
test=tracker_turn_threshold holds one core's queue at its threshold by
withholding the mesh's write-data credits while that core holds the turn and
the other fills the tracker, and expects the last entry to stay unused until
the held core can take it, with each core held in turn. test=tracker_turn_lag
writes PAIR_MODE with split mode and a new lag while the turn is at core 1 and
expects core 1 to win the first contest after RESUME. All six fail on the
revisions without ECO C. Not covered by a run are RESTART, whose clear of the
turn cannot be seen at the ports apart from that of the switch that must
precede a fence, and a turn's core held back by the skid or the drain rather
than the threshold, which the share runs reach only by chance.

The slice pipeline model takes the rule as well, with the claim and the
readiness of the table above, and checks that a claiming core loses the last
entry to the other core at most once before it gets its credit, in split mode
at CREDIT_FREE_MIN 1 with queues of 3 entries and at 5, which stands for the
RTL's 4, with queues of 6. The base revision's rule fails that check at both
sizes (the Zingel-CDS protocol models, sections 3.2, 3.3 and 6).

While the held core's queue waits for the mesh, the other core gets no request
credit for the last entry. In test=tracker_turn_threshold the reading core got
none for more than 300 cycles while the mesh withheld write-data credits from
the other core alone, where the base revision would have given it the entry.
In the revisions without ECO D that wait is bounded only by the mesh's return
of those credits, which the Zingel-CDS interface does not bound. ECO D bounds it
in revision f1125_d (section 13.5).

13.5 ECO D
----------

With ECO C the last free tracker entry is kept for the core whose turn it is
for as long as that core claims, ready or not. While its queue waits on the
threshold for the mesh, the other core gets no request credit for that entry,
for as long as the mesh takes (section 13.4). ECO D hands the entry to the
other core after H = 24 held cycles (TURN_HOLD). It adds three registers beside
the turn in each pair slice and changes the turn's input to the tracker
condition of the two request credit decisions. No port changes at any level,
and the mesh port unit and the top are unchanged.

The terms are those of section 13.4. A core waits on its threshold when it
claims, the skid rules let it have a credit and the drain does not withhold
it, but its queue lacks the CREDIT_FREE_MIN room. A held cycle is a cycle with
F = 1 in which the core whose turn it is waits on its threshold and the other
core is ready, and which is not a hand-over cycle. A ready core always claims,
so in a held cycle both cores claim and the entry stays unused. A turn's core
that the skid, the drain or a fence holds back makes no held cycle, however
long the hold lasts.

Held cycles are registered in turn_held_q before they are counted, to keep the
count off the decision path. turn_wait counts consecutive registered held
cycles, and turn_hold_due marks the hand-over cycle. Their next values are
listed below, and the first row that applies sets them.

==========================================  ==============  ========================
Cycle                                       turn_wait       turn_hold_due
                                            at the next     at the next edge
                                            edge
==========================================  ==============  ========================
in reset by frst_n, or of RESTART or of a   0               0
switch between split mode and lockstep
turn_hold_due is 1 (the hand-over cycle)    0               0
turn_held_q is 0                            0               0
any other                                   turn_wait + 1   1 if turn_wait is H - 1,
                                                            else 0
==========================================  ==============  ========================

turn_held_q takes the held condition of each cycle, and 0 at the events of
the first row. turn_wait is kept as a 5-bit linear feedback shift register
that starts from 0, so that each bit's next value is one gate beside its flop,
and turn_wait + 1 and H - 1 stand for its next state and its state after 23
steps.

With held cycles c to c + 23, turn_held_q is 1 in cycles c + 1 to c + 24,
turn_wait reaches H - 1 in cycle c + 24, and turn_hold_due is 1 in cycle
c + 25. The hand-over cycle is therefore the second cycle after the 24th held
cycle. A held cycle in c + 24 is not counted, the hand-over cycle is not held,
and held cycles count again from the cycle after it.

In the hand-over cycle only, the tracker decides by the table of section 13.4
as if the turn were the other core's. The other core takes the last entry if
it is ready, and the core whose turn it is takes it only if the other core
does not claim. The turn register does not change on a hand-over. The turn
passes only as section 13.4 gives, when its own core takes the entry while the
other core claims. No core gets the last entry in a held cycle, so every grant
of it falls in a cycle that is not held and the count starts again. After a
hand-over the core whose turn it is still holds the turn and takes the next
last entry as soon as it is ready.

The three registers return to 0 at frst_n, at RESTART and at a switch between
split mode and lockstep, the events that reload the unreserved counts and
clear the turn (sections 13.1 and 13.4). A PAIR_MODE write that keeps split
mode and changes only the lag reloads nothing, so it clears neither the
registers nor the turn, though its drain makes cycles that are not held. None
of these clears can be seen at the ports. A switch follows a drain, in which
neither core is ready, so a count that is part-way at the PAIR_MODE write is 0
before the mode changes. RESTART is taken only by a fenced pair, only the
lockstep compare fences a pair, and no cycle is held in lockstep. frst_n can
come with the count part-way, but it empties the tracker, which then fills
again through cycles that are not held. The bench therefore reads the
registers at each of these events.

A claiming core that is ready while the core whose turn it is waits on its
threshold, with F = 1, gets the last entry in the hand-over cycle. If this
holds from cycle c, the cycles c to c + 23 are held, and the entry is granted
in cycle c + 25 as long as the core is ready in each of those cycles and in
cycle c + 25. Its request credit pulse reaches its port in cycle c + 26, one
cycle later through the credit flop of the decision stage (section 3.3). It
gets the entry later only if the core whose turn it is becomes ready in cycle
c + 24 and takes the entry then, after which the turn is the waiting core's
(section 13.4).

The wait of the core whose turn it is stays as section 13.4 bounds it, two
releases of the tracker and the cycles in which it claims but is not ready,
plus at most one release in one case. If it becomes ready exactly in a
hand-over cycle while the other core claims, it does not get the entry in that
cycle. The other core takes the entry if it is ready, and the core whose turn
it is then waits for the next release, which it takes, since it keeps the
turn. The hand-over is not withheld from a core that becomes ready in its
cycle, because that would put the readiness logic ahead of the tracker
condition on the decision path.

H must be at most 32 and greater than the longest stay of a core 1 flit in the
skid, 15 cycles for a request and 18 for write data (section 3.6). 24 is above
both and fits the 5-bit count. The held cycle also leaves out a turn's core
that the skid holds back, because core 0's hold by the skid is bounded only by
its own pacing of its up to 11 held credits, which can last longer than 24
cycles. In test=tracker_turn_skid it lasts 44. Only a wait on the queue
threshold can therefore hand an entry over.

Lockstep decides as before. Core 1 never claims in lockstep, so no cycle is
held there and the count stays 0. The drain withholds the request credits of
both cores alike, so neither core is ready and no drain cycle is held.

ECO D adds no stage to any path. Request latency stays 7 cycles and response
latency 6, the block still carries 64 bytes of write data a cycle, and the
compare, pop and credit decision stay in one cycle (section 3.3). The
hand-over is decided from registers, turn_hold_due and the turn, ahead of the
tracker condition. It adds one XOR level from a register to the turn's input
of that condition and none to the compare of F, the claims or the threshold.
The held condition takes F and the readiness of both cores into turn_held_q,
a path of its own that drives no credit flop, and the count's next value is a
short path between the count registers. These paths must meet 888 ps in the
sign-off of the f1125_d layouts. Uncontended latency is measured with F above
1, where neither the turn nor the count acts.

ECO D adds the registers below to each pair slice, 7 flops a slice and 28 in
the block. slice_grant gains two outputs that stay inside the slice, req_ready
(want[0], room and drain_ok) and req_wait (want[0] and drain_ok without room).

=============  ==========  =====  =====  ==============================================
Register       Module      Bits   Reset  Holds
=============  ==========  =====  =====  ==============================================
turn_held_q    pair_slice  1      0      the held condition of the cycle before
turn_wait      pair_slice  [4:0]  0      consecutive registered held cycles, as the
                                         state of a linear feedback shift register
turn_hold_due  pair_slice  1      0      1 in the hand-over cycle
=============  ==========  =====  =====  ==============================================

ECO D was first laid out as a metal-only change on release 2.0's routed pair
slice, on the spare cells of section 18.6 alone. Three attempts missed 888 ps
by 3 to 10 ps: the count's held condition reads both cores' readiness, which
the slice has only on the decision stage's critical nets, and the two spare
kits and two spare flops nearest to that logic lie 8 to 10 um from it. ECO D
is therefore laid under the ECO rules of this section, on release 2.0's slice
with its floorplan, pins, SRAM places and clock tree kept: 41 cells changed
(0.19%), no base cell moved, 20 spares used (run eco_d_1).

ECO D's runs are listed below, with ECO C's test=tracker_turn_threshold, whose
expectation ECO D changes for revision f1125_d. Each but test=tracker_turn_skid
first measures an idle core's request loop, which gives the credit back 3
cycles after the request while entries are spare. Port times count from the
cycle in which the last response of the transaction that frees an entry
reaches its core, which is the first held cycle while the reader is ready, and
a handed-over credit must reach its port 26 cycles after it.

===================================  ====  ==================================================
Run                                  Seed  Checks
===================================  ====  ==================================================
test=tracker_turn_threshold          21    Core 0 of pair 1, and then core 1 of pair 2, is
                                           held at its threshold while the other core reads.
                                           Two entries freed apart each go to the reader,
                                           and the turn stays. A second entry freed as a
                                           hand-over takes the first goes over 26 cycles
                                           later, since the hand-over cycle is not held. An
                                           entry freed 10 cycles into a hold goes at once,
                                           and the count starts again. A reader that holds
                                           all its credits makes no held cycle, and a read
                                           that it then sends gets its credit 28 cycles
                                           later. Once the held queue moves, the held core
                                           takes the next entry at once.
test=tracker_turn_skid               23    The skid holds core 0, which has the turn, for at
                                           least 27 cycles with one entry free while core 1
                                           claims and is ready. No hand-over may come, and
                                           core 0 takes the entry when the skid lets it go.
test=tracker_turn_hold_restart       24    A RESTART of a pair that is not fenced is ignored,
                                           and the hand-over comes on time. The pair then
                                           goes to lockstep, is fenced, restarted and
                                           switched back, and core 0 must win the first
                                           contest and the hand-over come on time.
test=tracker_turn_hold_switch        25    A lag-only PAIR_MODE write and then a switch to
                                           lockstep and back, each with the count 10 cycles
                                           in. Lockstep gives every entry to the lead.
                                           After the lag-only write and after the return to
                                           split mode the next hand-over comes on time.
test=tracker_turn_hold_reset         26    frst_n is asserted 2, 10 and 18 cycles into a
                                           count, and after each the next hand-over comes on
                                           time.
===================================  ====  ==================================================

Every ECO D run also reads turn_held_q, turn_wait, turn_hold_due and the held
condition of each slice. They must be 0 in the cycle of each RESTART and
switch between split mode and lockstep, and in the first cycle out of frst_n,
and a run that makes fewer of these events than it is meant to fails.

On revision f1125_d all 29 runs pass. Every handed-over credit reaches its port
26 cycles after its entry is freed, that is after the 24 held cycles, the cycle
of the count's register and the hand-over cycle, whose decision the credit flop
puts on the port in the cycle after. A reader that holds all its credits, and
so claims nothing, gets the credit for a read 28 cycles after sending it, 2
cycles from the read to its first held cycle and 26 after that. In
test=tracker_turn_skid the skid holds core 0 back for 44 cycles while core 1 is
ready, and no hand-over comes. The register
checks found the three registers and the held condition at 0 at 1 RESTART and
2 switches in test=tracker_turn_hold_restart and at 2 switches in
test=tracker_turn_hold_switch. In test=tracker_turn_hold_reset the count was
part-way at all 3 of the frst_n pulses and 0 in the first cycle out of reset.
On revision f1125, which has no hand-over, the four runs that expect one fail
and test=tracker_turn_skid passes, as section 13.4's rule gives. That run also
covers a turn's core held back by the skid, which section 13.4 lists as not
covered by a run.

ECO D's mutants are listed in the Zingel-CDS surviving mutants, section 3.5.
All 11 graded mutants are caught by the runs above. count_kept_on_clear, which
leaves the count at RESTART and at a switch, passes every ECO D run, since
those clears cannot be seen, and is kept as an equivalent mutant that make
eco-d-mutants-equivalent checks.

14 Timing risks
===============

Paths are closed in the RTL until placed timing at SS, with scan flops, clock
gates, OCV and uncertainty in, is within 5% of the period (47 ps). The known
risks are listed below.

================================  ===============================================================
Risk                              Plan
================================  ===============================================================
decision stage                    one register stage by design (section 3.3), placed along the
                                  west edge with the two cores' bits side by side, SLVT first
SRAM read to issue register       typical-only SRAM view (estimate), up to about 100 um from the
                                  SRAM pins to the east side, read data routed on M6 over the row
core-side pins                    980 a slice at 73% of the slots on M4 and M6, half-density west
                                  band, one hold cell an input
slice crossing                    256 bits east (bypass and read data) and about 235 bits west
                                  (response and snoop) over 136 um, about 30% of the horizontal
                                  tracks
control and reset from north      up to 300 um of top wire in one cycle, with the budgets of
                                  section 9
spine buses                       2,028 bits in a 20 um column, each level with its own slice
================================  ===============================================================

15 Verification
===============

15.1 Models
-----------

The message protocol and the slice's decision pipeline are model-checked in
Murphi before their RTL, and make model runs both outside CI. The models are
listed below.

=====================  =========================================  =========================================
Model                  Scope                                      Checks
=====================  =========================================  =========================================
protocol model         one pair, two agents, one line, credits    ownership of the line, data, order of
                       per channel, bundles, compare and          responses and snoops, no deadlock, no
                       fence, ID remap, agents, snoop fan-out     unexpected message in any state
                       and merge, drain, switch, RESUME and
                       restart
slice pipeline model   the decision stage, buffer, skid, OTT and  no bundle lost, skid within 4 flits a
                       credit counters cycle by cycle, with the   channel, credits conserved, no deadlock
                       stalls and bypasses of section 3
=====================  =========================================  =========================================

The models run at the smallest size at which requests collide, with an OTT of
2 entries and 2 mesh IDs. Payloads are reduced to a tag, and latencies, the
AHB-Lite port and the fault crossing are left out. A model that runs longer than
five minutes is cut down, and what it then leaves out is written here. Every
counterexample becomes a testbench run.

15.2 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the Zingel-CDS interface by someone other than the RTL's author. Its reference
model predicts each flit at the ports, with the orders that the interface
leaves free. The partitions are tested in place by the top's testbench. The
runs are selected by a plusarg and are listed below.

================  ==================================================================
Run               Checks
================  ==================================================================
test=lockstep_l1  lockstep at L = 1, with valid-bit and payload differences, a
                  checker that stops or drifts by a cycle, and a payload difference
                  under a low valid that must not fault
test=lockstep_l4  the same at L = 4
test=split_share  a split pair sharing a line through the mesh model's directory
test=switch       mode switches in both directions under traffic, with unequal
                  credit use, a full tracker, snoops arriving, a fence during the
                  drain, and RESUME
test=fence        a mismatch at each beat of a write, snoops pending and new, a lead
                  that stops answering, a missing and an extra copy, and restart
test=snoop_switc  a snoop in each stage of the mesh port unit at the switch cycle,
h                 both directions
test=snoop_order  a snoop one cycle after a response for the same core, with the
                  response waiting for a core credit
test=snoop_merge  snoops to a lockstep pair and to a split pair, targeting no agent,
                  one and both
test=ott_full     a full tracker with writes waiting for data and snoops pending
test=workload     sustained line writes on every pair, FIGURE write_bytes_per_cycle,
                  activity for power
test=read_stream  single-beat reads at one a cycle with the mesh model at the R of
                  section 3.7
test=latency      uncontended latencies in both modes and at L = 1 and 4
test=resets       each reset alone and together at its minimum length, in
                  mid-traffic, from a random state, in each cycle of a clear
                  crossing, and an access in the first cycle after each reset
test=faults       a fault then an immediate clear, a fault then frst_n alone, srst_n
                  alone with a fault latched, set and clear in one cycle
test=ahb          the register map, ERROR responses and refused PAIR_MODE writes
test=errors       each protocol error of the Zingel-CDS interface, section 7.1
================  ==================================================================

The workload run prints FIGURE write_bytes_per_cycle, at least 64, and the
latency run prints FIGURE uncontended_request_latency_cycles and FIGURE
uncontended_response_latency_cycles, at most 8 and 7.

15.3 Sign-off
-------------

make signoff rebuilds all levels from a clean checkout to GDS, the ECO
revisions included, and runs the sign-off command on each level with its
limits in signoff/. CI runs the lock, design and bench checks, the flow through
global placement of pair_slice, equivalence of that netlist to the RTL, and the
early check on each level. The project's scripts cover what the command
does not measure:

* a scan shift simulation through every chain
* a four-state simulation in which no control output is unknown after reset
* flat timing across the hierarchy
* the floorplan and scan targets of the placed design (utilization, keep-outs,
  pin sides, SRAM orientation, chains and routing layers)
* the SLVT share of each level.

Until a run of make signoff passes at every level, each miss stands in
signoff/pending with its figure and cause.

16 Review decisions
===================

The findings of the Zingel-CDS design review are fixed in this specification.
The decisions on the cases found in the second reading of the plan are listed
below.

======  =================================================================  =========
Case    Decision                                                           Section
======  =================================================================  =========
RV2-1   a snoop is presented to a core only after every earlier response   3.8
        for it, even one waiting for a core credit
RV2-2   the drain returns withheld request credits once the tracker is     4.1
        empty
RV2-3   the mesh port unit answers the snoops of a fenced pair, once and   3.5
        poisoned, and drops the cores' answers
RV2-4   restart is a joint procedure that resets the slice's view of the   4.2
        credits, and a switch in progress completes after it
RV2-5   after the switch the pair waits in WAIT_RESUME, with snoops held   4.1
        and the compare off, until RESUME
======  =================================================================  =========

17 Implementation status
========================

Measured figures are in the run records. The RTL was frozen at commit
abadd5b, after the changes that the testbench and the first layouts called
for. A later RTL change needs a reason from a report, a review or a failing
test, and is recorded in the run records. Two followed. Commit 4b7c1b4 makes
the merge table drop a snoop answer from an agent that owes none, after the
bench run stray_merge found such an answer in the merged flags (interface,
section 4.4). ECO C (section 13.4) is a patch to the frozen RTL, after the
bench run tracker_share found core 1 of a split pair held back without bound.

Revision f1125_r, f1125_d's RTL with the repairs of section 13.3, and
revision base_r, the frozen RTL with the same repairs, are the revisions that
the hand-off delivers. Every level of f1125_r was laid out again from
synthesis at 888 ps (runs f1125_r_1 and f1125_r_3), and every level of
base_r at 941 ps with the pins of releases 1.0 and 1.1 (run base_r_1). Whole
sign-off runs with --record passed the sign-off command at every level of
both (pair_slice, mesh_port_unit and zingel_cds, each with the suffix
_f1125_r or _base_r), and the project's own checks passed on both (runs
f1125_r_3 and base_r_1). No release run has been made of either yet.

Release 2.1, revision f1125_d with ECO D (section 13.5), was not named. Its
release run from commit 4dcd950 rebuilt f1125's layouts equal to release
2.0's and laid ECO D, but the slice's sign-off failed the mutant bar, which at
a release counts the locked bench alone: one of the mutants drawn lands in
ECO D's held condition, which only ECO D's own runs reach, and those fail
under the sign-off command's own build of the bench (run release_4).

Release 2.0 is commit becf710. One make signoff with release bars, from a
clean checkout of that commit, built revision f1125 from synthesis at 888 ps
(section 18) and passed the sign-off command at every level of it
(pair_slice_f1125, mesh_port_unit_f1125 and zingel_cds_f1125) and the
project's own checks (run release_3), in 114 minutes. Each level's figures
matched the record of its own earlier run (run f1125_2), and the revision was
handed off from the same checkout (run handoff_7). Its RTL is that of eco_abc,
with no change for timing.

Release 1.1 is commit fa5ad05. One make signoff with release bars, from a
clean checkout of that commit, rebuilt the layouts of release 1.0, laid ECO C
on both of its slices, and passed the sign-off command at every level of both
release 1.1 revisions (pair_slice_eco_c, mesh_port_unit and zingel_cds_eco_c;
pair_slice_eco_ac, mesh_port_unit and zingel_cds_eco_abc) and the project's
own checks on both (run release_2). Each level's figures matched the record
of its own earlier run (run eco_c_1). Both revisions were handed off from the
same checkout (run handoff_6).

Release 1.0 is commit f27b3fb. One make signoff with release bars, from a
clean checkout of that commit, built both revisions and passed the sign-off
command at every level of each (pair_slice, mesh_port_unit and zingel_cds;
pair_slice_eco_a and zingel_cds_eco_b) and the project's own checks (run
release_1): all four on the base, and scan shift and flat timing on the ECO
revision. The four-state reset check and the targets script passed on the ECO
revision's layouts afterwards (run eco_checks_1). Its figures equal those recorded by the base revision's
clean run at commit 703516f (run signoff_clean_1) and the ECO revision's at
commit abd2800 (run eco_clean_1). Both revisions were handed off from the same
checkout (run handoff_3). After a bench change, every level of both revisions
passed a whole sign-off run with release bars again on the same layouts, and
was handed off with shift SDCs that OpenSTA times as well (run handoff_4).

18 Speed grade 1.125 GHz
========================

18.1 Targets
------------

The SoC's faster speed grade runs the fabric at 1.125 GHz. Revision f1125 is
the RTL of revision eco_abc, with ECO A, ECO B and ECO C (section 13.3),
implemented from synthesis at an fclk period of 888 ps and released as 2.0.
Every other target stays as at 1.0625 GHz: the SS corner at 0.63 V and 100 C
with 5% OCV, hold at FF, 28 ps of setup and 8 ps of hold uncertainty, sclk at
250 MHz, scan shift at 100 MHz, the port delays of the interface in absolute
time, the top outline and edges, the 12 um channels, the routing layers, at
most 32% SLVT cells a level, the static drop shares, the latency of 7 and 6
cycles and 64 bytes a cycle (72 GB/s at 1.125 GHz), the one-cycle decision of
section 3.3, the 20 SRAMs and OTT_ENTRIES = 64. Nothing is relaxed.

The top keeps release 1.1's outline and pins, with their names, edges, order
and positions, so that the grade drops into release 1.1's place. make
top-pins-check compares the grade's top abstract with a table of release 1.1's
(6,039 pins) and fails on any difference. The partitions keep their outlines
and pins as well.

18.2 Paths at 888 ps
--------------------

The worst path of each class at release 1.1's sign-off (run release_2,
revision eco_abc) is listed below with its slack at 941 ps and the slack that
53 ps less would leave, before any change, and the lever that the grade uses.
Slacks are in ps, setup at SS.

==============  ==========================  ======  ======  ==================================================
Level           Class                       941 ps  888 ps  Lever
==============  ==========================  ======  ======  ==================================================
pair slice      decision loop (OTT free,    +33.2   -19.8   synthesis at 888 ps, which maps the loop for the
                free counts, credits)                       shorter period, and Vt and sizing in repair
pair slice      SRAM address and data       +55.5   +2.5    as above; the SRAM view is typical with 10% derate
pair slice      core inputs                 +54.3   +1.3    budgets derived again (18.3)
pair slice      other register paths        +52.3   -0.7    synthesis at 888 ps
mesh port unit  mesh outputs                +23.3   -29.7   stronger clock gates on the port registers (18.4),
                                                            output budget derived again (18.3)
mesh port unit  other register paths        +29.8   -23.2   synthesis at 888 ps
mesh port unit  control inputs              +99.2   +46.2   none
top             AHB-Lite inputs             +15.1   -37.9   synthesis at 888 ps; the AHB-Lite registers stay at
                                                            the top's mean arrival (the clocks check allows
                                                            44 ps)
top             core ports                  +98.9   +45.9   none
top             mesh ports                  +129.3  +76.3   surplus hold cells removed (18.5)
top             spine and partition pins    +224.6  +171.6  none
==============  ==========================  ======  ======  ==================================================

Flat timing of release 1.1's eco_abc layouts read +15.4 ps of setup and
+1.0 ps of hold at FF (run release_2). At the grade, flat hold must keep at
least 3 ps, so the partitions keep their hold margin of 10 ps and the top's
clock balance changes (18.4).

Synthesis at 888 ps mapped the decision loop for the shorter period, and
the loop kept +56.2 ps at sign-off (run f1125_2). Repair swaps cells to SLVT
only on paths that miss, so the SLVT shares stayed at 2.3%, 1.9% and 1.6%,
and the 32% limit leaves room that the grade did not need. No RTL change was
needed for timing: every level closed at 888 ps on the RTL of eco_abc, with
every latency and the one-cycle decision unchanged, and no violation was left
for a closing ECO on the routed layouts. The levels' sign-off slacks are
listed below, in ps (run f1125_2).

==============  =========  ===========  ===============  ============================
Level           Setup, SS  Hold, FF     Worst setup      Power (mW), beside
                           func, shift                   release 1.1's eco_abc
==============  =========  ===========  ===============  ============================
pair slice      +35.3      +8.3, +0.3   spine input      45.9 (44.2)
mesh port unit  +37.5      +9.0, +4.5   mesh input       51.7 (49.8)
top             +17.6      +10.4        AHB-Lite input   244.3 (234.9), IR 1.80%
==============  =========  ===========  ===============  ============================

18.3 Port budgets at 888 ps
---------------------------

The budgets count from each level's mean clock arrival and are read off flat
timing across the hierarchy, as in section 9, each rounded up from its
reading with about 10 ps to spare. The interface's outside budgets are
absolute, so the core ports keep 490 ps in. The spine ports keep half of the
cycle each, 444 ps, and the scan ports 40% of the period, 355 ps. Three
budgets moved with the readings at 888 ps. The slice's core outputs take the
top's port buffer and wire up to 615 ps, so their budget is 625 ps. The mesh
port unit's output budget was 780 ps, sized to a reading that counted 99 hold
cells of the top on the request and snoop response outputs (18.5). Without
them the top takes up to 602 ps behind a mesh output, so the budget is 615
ps. The unit's status outputs read 604 ps, above their old 545 ps, and take
615 ps. The budgets are listed below, in ps, with the readings of round 4 of
run f1125_1, which set them, and those of the final layout (round 10).

====================================  =======  ========  ===========  ===========  ========  ==========
Partition ports                       In       Out       Read in,     Read out,    Min in    Read min,
                                                         4 and 10     4 and 10               10 (FF)
====================================  =======  ========  ===========  ===========  ========  ==========
slice core0\_ and core1\_             490      625       476, 473     615, 626     0         -42.3
mesh port unit meshM\_                545      615       517, 522     602, 599     0         -46.0
slice dn\_ and up\_                   444      444       213, 200     289, 279     5         10.5
mesh port unit sP\_                   444      444       149, 141     267, 274     5         3.2
ctl\_ inputs and frst_sync_n          300      none      255, 215     none         10        16.2
slice sts\_ outputs                   none     590       none         581, 605     none      none
mesh port unit sts\_ outputs          none     615       none         604, 578     none      none
scan_in and scan_out                  355      355       shift        shift        0         shift
====================================  =======  ========  ===========  ===========  ========  ==========

The budgets were not read again after round 4, and on the final layout three
readings lie outside them: the slice's core outputs by 0.8 ps, its status
outputs by 15 ps, and the mesh port unit's spine inputs, which arrive 3.2 ps
after the unit's mean at FF against a minimum input delay of 5 ps. Flat
timing, which times each of these paths whole, passes with +9.7 ps of setup
and +8.3 ps of hold (run f1125_2), so the budgets are a partition's own
assumption that the block's timing does not rest on. The README lists them
as open.

The core and mesh inputs arrive up to 46 ps before the partition's mean at
FF and keep 0, as in section 9. Flat timing checks every path that crosses a partition edge
whole, and its hold must keep 3 ps at this grade.

18.4 Clocking of the port registers
-----------------------------------

The mesh port unit's output registers sit behind a clock gate, whose output
feeds two more buffer levels, so at release 1.1 they were clocked about 15 ps
after the unit's mean arrival at SS (mesh3_wdat_flit[10], 315 ps against a
mean of about 300) and launched the unit's worst paths. At 888 ps that
lateness is part of the output budget, so their clocking is planned rather
than left to repair. Once the tree is built, the clock gates of the mesh
request and write data output registers (u_wdat_out and u_req_out of each
port) take ICGx4 in place of ICGx1. The stronger gate drives its buffer level
faster and brings those registers to within 11 ps of the unit's mean, 282.5
ps against 293.5 ps at SS (run f1125_2), where the clocks check allows 44 ps
(5% of the period). Their inputs and neighbours keep
their clocking, so no other path moves. A first layout hung these gates one
level up the tree instead, which put the registers 39 ps ahead of the mean at
SS and cost hold at the mesh outputs (the Zingel-CDS design review, RS-1), so
that layout was not kept.

The top puts delay cells on each partition's clock pin to balance the
partition's registers against the top's own. Release 1.1 aimed each
partition's earliest register 12 ps ahead of the top's mean, from its view's
minimum clock tree path. Flat timing takes one mean over every level's
registers, and with 12 ps of lead the AHB-Lite inputs read some 20 ps less
hold there than at the top alone, which left release 1.1 1.0 ps of flat hold.
The grade balances each partition on its registers' mean arrival instead,
which each partition's views step writes beside its timing models, because
the port budgets count from the mean. It aims that mean at the top's mean with
a margin of 0, that is with no lead, and judges the balance at SS and FF
together, on the worse of the two corners, since the delay cells' two corners
differ in ratio from the trees'. The delay cells come in steps of 5 to 10 ps,
so a partition can still come that much before the top's mean at FF. The flow
therefore repairs the AHB-Lite inputs as if they came 6 ps before the mean,
and the slices' core inputs 15 ps, which flat timing reads shorter of hold
than a slice alone by the 5% derate on the top's share of their clock path.
The committed constraints keep the interface's minimum delays.

18.5 Port buffers of the top
----------------------------

Release 1.1's top held 5,942 port buffers, one at each switching chip port,
and 99 hold cells behind them (scripts/port_buffer_classes.py on release
1.1's top). 3,012 feed a partition input and 2,892 leave a partition output,
each 4.3 um from its partition pin, and the partition buffers the same pin
again. Both stay. Sign-off asks a buffer or a pad at every chip port that
switches, and a partition pin is neither, and each partition's own run asks
the same of its pins. The chip port buffer costs 27 to 58 ps on an input and
about 41 ps on an output, against the slacks of 18.2. The top's other buffers
are not port buffers: 2,065 inverters from synthesis and 2,278 repair buffers
on the spine wires, and the scan, test and reset trees.

The 99 hold cells sat on mesh request and snoop response outputs, which
sign-off passed at FF by 47 ps or more. The router read their hold against the
output budget's reference register at its late arrival, and 96 of them came at
the route stage, where 157 other ends that already met hold were padded too.
At the grade the chip's mesh outputs stay out of the router's hold repair,
and sign-off and flat timing judge their hold, +53.3 ps at FF at the top. The
mesh port unit's own outputs keep the router's hold repair, since their budget
leaves setup to spare. The grade's top carries no hold cell on a mesh output,
but 109 on 36 of slice 2's core snoop outputs, in chains of three, which
sign-off passes with 97 ps or more of hold and 169 ps or more of setup, so
they are surplus in the same way (run port_buffers_1).

18.6 Spare cells
----------------

Each level carries spare cells for a later metal-only change, placed after
global placement on two staggered grids over the core, off the SRAMs and
their channels. A gate kit holds one each of the 12 kinds that ECOs A to C
took (INVx1, NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, AO32x1, OA21x2, XOR2x2,
FAx1, AO221x1 and AND3x1) and a tie cell that holds every input low. Each
spare scan flop has a tie of its own, which holds its clock, scan and data
inputs low, and stays off the scan chains. The kits and flops are listed
below. make spare-check judges each level's final layout: gates of at least
0.5% of its final cells, the flops, every input tied and every output open,
a kit in every ninth of the core with room for logic, and each flop within
20 um of an fclk leaf buffer that can take one more sink. The integration
notes list the spares and their cost.

==============  ==========  ==========  ===========
Level           Gate kits   Gates       Spare flops
==============  ==========  ==========  ===========
pair slice      11          132         8
mesh port unit  23          276         16
top             7           84          8
==============  ==========  ==========  ===========

18.7 Settings of the grade
--------------------------

The flow reads each level's settings of the grade after its own. They are
listed below.

==============  =====================================================================
Level           Settings beyond the 1.0625 GHz grade's
==============  =====================================================================
pair slice      release 1.1's pins; spares spread over the core; core inputs repaired
                for hold as if they came 15 ps early; route floor -60 ps
mesh port unit  release 1.1's pins; spares; ICGx4 on the u_wdat_out and u_req_out
                clock gates; route floor -60 ps
top             release 1.1's pins; spares; chip mesh outputs out of hold repair;
                AHB-Lite inputs repaired for hold as if they came 6 ps early;
                partitions balanced on their mean arrival at SS and FF together,
                with a margin of 0 (no lead); route floor -60 ps
==============  =====================================================================

The route floor stops a run whose setup at global route is below it. The
router reads the output budgets about 40 ps below sign-off (integration
notes, section 6.4), so at 888 ps the floor is -60 ps.
