.. ==============================================================
.. design_review.rst   Zingel-CDS design review findings
.. ==============================================================

========================
Zingel-CDS design review
========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Cases
DR-1 to DR-14 come from the first review of the plan, and RV2-1 to RV2-5 from
a second reading of the plan. Each finding is listed below with its
severity, the fix, and the model, testbench run or flow run that covers it.
Section numbers in the fix column are those of the Zingel-CDS specification.

=====  ============================================  ========  ============================================  ======================
ID     Failing case                                  Severity  Fix, or reason for none                       Test or run
=====  ============================================  ========  ============================================  ======================
DR-1   A drain stopped every credit of the pair.     serious   The drain withholds request credits only,     protocol model,
       Its cores could not answer snoops, so the               and write-data and snoop-response credits     test=switch,
       drain never ended and the home stalled other            keep flowing. A pair is drained only when     test=model
       pairs. The cores also left the switch with              each core holds 4 credits on every channel
       unequal credit counts, and a new lockstep               (4.1).
       checker ran 4 bundles behind, outside the
       lag window.

DR-2   In split mode both cores shared one mesh      serious   One mesh agent a core in split mode, set at   protocol model,
       agent. Core 1 read a line that core 0 held              remap, and snoops carry a target agent mask.  test=split
       dirty, the home did not snoop the                       Software cleans and invalidates both caches
       requester's own node, and core 1 got stale              before a switch (3.9, 4.1).
       data. After a switch from lockstep both
       caches held the same lines unique.

DR-3   One bundle credit reserved an OTT entry, so   serious   Credits per channel. Only request credits     protocol model,
       write data and snoop responses waited for               reserve an OTT entry (3.7).                   test=split,
       the OTT. Crossing reads between two pairs,                                                            test=model
       or 48 writes waiting for their data,
       deadlocked.

DR-4   A mismatch in the middle of a write froze     serious   The pair is fenced. The partial write         protocol model,
       the pair. The mesh held a half-written line,            completes with byte enables clear, snoops     test=lockstep
       the pair's snoops went unanswered, and other            are answered poisoned, responses drain, and
       pairs hung.                                             RESTART clears the fence (3.5, 4.2).

DR-5   A compare by order missed a checker that      serious   The compare is exact to the cycle at the      test=compare,
       stopped, since the lead's request then                  pair's lag L, over the valid bits and the     test=lockstep,
       waited forever with no fault. It also                   payload of every valid flit (3.4).            test=fault
       ignored valid bits, so a dropped valid with
       an equal payload matched.

DR-6   A snoop inside the mesh port unit at the      serious   A per-pair count of snoops from the mask      test=switch,
       switch was fanned out under one mode and                stage to the merged response. New snoops are  test=model
       answered under the other, giving an extra or            held once the buffer and OTT are empty, and
       a missing answer.                                       the switch waits for the count to reach zero
                                                               (3.9, 4.1).

DR-7   The SRAM's pins lie along its 28 um edge.     serious   The four SRAMs stand side by side in one      pair_slice floorplan,
       Four stacked need 112 um of a 74 um slice,              row, unrotated, pins west, with a 6 um        floorplan check in CI
       and rotated, their M4 pins cannot escape.               channel on the pin edge (8.3).

DR-8   The port budgets seemed to leave out about    minor     None needed. Budgets count from the mean      pair_slice placement
       350 ps of clock insertion, and 0 ns minimum             clock arrival at the level's registers. The   with hold at FF, flat
       input delay seemed to need 3 to 4 hold cells            hold cost, about one cell an input at FF, is  timing script
       an input.                                               kept and counted in the areas (8.1, 9).

DR-9   The OTT was sized by cell count alone, but    minor     The specification gives the round trip R      test=workload,
       one request a cycle needs OTT_ENTRIES of at             that each size covers, and the runs use it    test=latency
       least the entry's hold time, 16 + L + R.                (3.7).

DR-10  In split mode with an empty queue, the        minor     The bundle bypasses the SRAM into the issue   slice pipeline model,
       SRAM's write-then-read made request latency             register when its queue is empty, and no      test=latency,
       8, not 7. A register added on the write path            stage is added on the 256-bit write path      test=model
       would turn L = 1 into a read during a write.            (3.4, 3.6).

DR-11  ECO B could not be made in the top. The       minor     The slice signals a mismatch on its own       ECO B run with its
       slice reported a mismatch and an overflow as            port. DRAIN_FLAG is reserved, and the flag    patch, equivalence and
       one fault, and ORing an fclk flag into an               joins the pair's fclk fault bit ahead of the  sign-off against the
       sclk output is an unsynchronized crossing.              synchronizer (5, 13).                         frozen design

DR-12  A fault set and cleared within one sclk       minor     Faults stay set until the sclk side has seen  test=fault,
       period, by a fast clear or by frst_n alone,             them, a set wins over a clear, frst_n alone   test=reset
       never reached si_fault.                                 clears none, and the si\_ outputs have a
                                                               stated timing after srst_n (5, 6).

DR-13  In lockstep the merge counted both cores      minor     A per-mode count of expected answers, apart   test=snoop,
       from the fan-out mask and waited for a                  from the fan-out mask (3.9).                  test=model
       second answer that the slice had dropped.

DR-14  The mesh port unit came to about 4,080 um2,   minor     The column is widened to 31 um, taken from    mesh_port_unit
       47% of a 29 um column.                                  the spine column (8.1).                       floorplan

RV2-1  A response waited for a core credit and a     serious   A snoop that enters the mesh port at least    protocol model,
       snoop for the same core, entering the mesh              one cycle after a response for that core is   test=snoop,
       port one cycle later, overtook it. The core             delivered after it (Zingel-CDS interface,     test=model
       gave up a line that it did not yet hold, and            section 3.7). The slice orders snoops behind
       the line had two owners.                                earlier responses (3.8).

RV2-2  The drain withheld request credits and then   serious   Once no request is outstanding, the withheld  protocol model,
       waited for each core to hold 4. With the OTT            request credits are returned until each core  test=switch
       full and a core at 0 request credits, the               holds 4. An empty tracker means that no
       switch never ended.                                     request is live (4.1).

RV2-3  A fenced pair whose lead stopped answering    serious   While fenced, the mesh port unit answers      protocol model,
       snoops left the home waiting, and other                 each pending and new snoop of the pair once,  test=isolation
       pairs hung.                                             poisoned, without core credits, and discards
                                                               the cores' answers. Responses are discarded
                                                               without core credits (3.5).

RV2-4  A missing or extra copy left the cores'       serious   Restart is a joint procedure. The cores are   protocol model,
       credit counts unequal, and restart did not              held in reset, software waits for             test=switch,
       repair them. A drain interrupted by a fence             FENCE_IDLE, and RESTART resets the slice's    test=compare,
       hung.                                                   view of the credits to 4 a channel and        test=lockstep
                                                               clears the fence. A switch in progress
                                                               completes after the restart (4.2).

RV2-5  Snoops were released into a new lockstep      serious   After the switch the pair waits in            protocol model,
       pair before the cluster had changed its lag,            WAIT_RESUME with snoops held and the compare  test=switch
       and the compare fenced a healthy pair.                  off, until software writes RESUME (4.1).

DR-15  With each partition flush with the die        serious   Each partition stands 4.32 um in from the     zingel_cds_route_1
       edge, each of the 5,904 core and mesh ports             die edge, and each core and mesh port has a
       drove a partition pin directly, so the top              buffer of its own in that channel (8.5).
       could give no port a buffer and the port
       nets had no wire to extract.

DR-16  The mesh port unit synthesized to 35,691      minor     The die width follows from its height at      placement_1,
       cells against 19,000 planned, since its                 1.6:1, and the spine column takes what the    zingel_cds_fixes_1
       merge tables and hold queues are flops, and             partitions leave. Nothing is added or cut to
       at 45% its column grew to 49 um, which gave             reach a planned size (8.5).
       the top 1.73:1.
=====  ============================================  ========  ============================================  ======================


2 Coverage
==========

The protocol model and the slice pipeline model are the Murphi models of the
Zingel-CDS specification, section 15.1. Testbench runs are named by their
plusarg, test=NAME. A finding whose run has not yet passed stays open in the
run records, with its reason.
