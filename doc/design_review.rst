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
a second reading of the plan. Cases RE-1 to RE-9 come from an independent
review of the specification of the two functional ECOs, which worked cycle
cases through its text, and each was then checked against the RTL of the
revisions. Cases RC-1 to RC-5 come from an independent review of ECO C, which
worked the cases of both cores at full rate with the tracker full, one core
idle, a switch to lockstep while core 1 holds the turn, frst_n during
contention, the thresholds of 1 and 4 and a fence through its text and the
patched RTL. Cases RS-1 to RS-5 come from an independent review of the timing
plan of the 1.125 GHz speed grade (specification, section 18), which read it
against the requirements and the first layouts of the grade, before any
layout was kept. Each finding is listed below with its severity, the fix, and the
model, testbench run or flow run that covers it. Where a finding needs a case
that no run has yet, the fix column describes it as a test to add. Section
numbers in the fix column are those of the Zingel-CDS specification.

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
RE-1   A mismatch of a checker bundle presented in   serious   The case is specified as the RTL does it      test=switch (fence in
       the last two compare cycles of a switch                 (4.2, 13.2; Zingel-CDS interface, sections 6  w - 2 and w - 1, both
       fenced the pair after the controller had                and 8.4). PAIR_STATUS shows WAIT_RESUME and   orders),
       judged the drain complete. The switch went              FENCED together, RESUME is taken and leaves   test=drain_flag
       on to WAIT_RESUME while fenced, with the                the pair fenced, and RESTART is taken once    (window end, RESUME
       cores' credit counts unequal. The interface             FENCE_IDLE shows, in RUN or WAIT_RESUME, and  before RESTART)
       said that a fenced switch completes after               leaves the pair in WAIT_RESUME, so software
       RESTART and left RESUME on a fenced pair                restarts the pair and then writes RESUME.
       open. The mode controller does this in every            The review's proposal to ignore RESUME while
       revision.                                               fenced would change the frozen controller
                                                               and is not taken. Test to add: the
                                                               window-end case of test=drain_flag with
                                                               RESUME written before RESTART, expecting
                                                               FENCED without WAIT_RESUME after RESUME,
                                                               then RESTART and WAIT_RESUME until a second
                                                               RESUME, a full credit count on each core and
                                                               a further switch that completes, and the
                                                               same two orders on the base revision, where
                                                               the flag reads 0 and no second RESUME is
                                                               needed.

RE-2   The ECO B revisions failed the base           serious   The RTL follows 13.2, and the bench is        test=switch,
       test=switch, whose fence cases in DRAIN and             brought to it. The ECO B bench patch clears   test=drain_flag,
       HOLD expect si_fault_status to fall after               DRAIN_FLAG after FAULT_CLEAR in those cases   test=drain_flag_fault
       FAULT_CLEAR alone, and ECO B had no directed            and adds two directed runs of the flag, and
       run.                                                    every run passes on eco_b and eco (13.3).

RE-3   The specification had a pair fenced during a  minor     The state table gives HOLD to DRAIN on        test=switch (fence in
       switch keep its controller state, but a                 sts_fenced and the controls of every state    HOLD, RESTART with
       fence in HOLD takes the controller back to              (4.1, 4.2, 13.2). At the ports nothing        snoops in r + 4, r + 5
       DRAIN, where ctl_snp_hold is 0, and the                 changes: the held snoops are answered         and r + 20)
       state table had no such step.                           poisoned while fenced, and after RESTART the
                                                               idle pair is back in HOLD in the cycle in
                                                               which ctl_fence falls. With r the RESTART
                                                               data phase, a snoop entering the mesh port
                                                               by r + 4 is answered poisoned and one from
                                                               r + 5 on is held until RESUME (Zingel-CDS
                                                               interface, section 6). Test to add: fence a
                                                               lockstep pair in HOLD as test=switch does,
                                                               hold its cores in reset, write RESTART with
                                                               data phase r, and send snoops of the pair
                                                               entering mesh port p in r + 4, r + 5 and
                                                               r + 20. Expect a poisoned answer to the
                                                               first, no snoop at a core before RESUME, the
                                                               other two delivered and answered after
                                                               RESUME, and SWITCHING until WAIT_RESUME.

RE-4   When the compare stops in a switch was        minor     The controls of every state are tabled        test=switch (reads in
       undefined, because ctl_run was given for RUN            (4.1). ctl_run is 1 in RUN, DRAIN and HOLD,   w, the RESUME data
       and WAIT_RESUME only. Reading ctl_run as 0              so the slice compares last in h + 1 (13.2).   phase and after it),
       outside RUN emptied the flag window, and                The interface gives the checker bundle of     test=drain_flag
       another reading had the slice compare in                cycle w - 1 as the last compared, and a flit  (window end)
       h + 2.                                                  from cycle w to the RESUME data phase as a
                                                               protocol error (Zingel-CDS interface,
                                                               section 6). Test to add: a quiet switch of a
                                                               lockstep pair into split mode, with a read
                                                               request from core 2p presented in cycle w
                                                               and another in the RESUME data phase, each
                                                               latched as ERROR and discarded, and one
                                                               presented in the cycle after the data phase,
                                                               which must complete with no fault.

RE-5   frst_n during a drain with a mismatch in      minor     No such register exists, and 5 is corrected.  test=drain_flag_fault
       flight. The review took from 5 that an                  sts_mismatch is the slice's register, reset   (frst_n in t + 1 and
       srst_n-reset register carries sts_mismatch              by frst_n at the edge that resets the         t + 2)
       to the aggregator, so MISMATCH would latch              controllers, and the aggregator latches the
       after the controller's reset while the flag             cycle that this edge ends, so a mismatch is
       stayed 0, against the interface.                        latched with its flag or lost with it
                                                               (13.2). The interface ends the window at the
                                                               reset. A checker bundle of cycle t is
                                                               compared only if the reset has not acted at
                                                               the edges ending t and t + 1 (Zingel-CDS
                                                               interface, sections 2.2 and 8.5). In
                                                               revision f1125_r this means that frst_n is
                                                               high at the edges ending t - 2 and t - 1. No
                                                               RTL change. Test to add: a lockstep pair in
                                                               DRAIN, an extra checker flit presented in
                                                               cycle t, and frst_n falling in t - 1
                                                               (MISMATCH and FLAG both 0 after the reset)
                                                               or in t (both 1) on f1125_r, and in t + 1 or
                                                               t + 2 on the revisions up to f1125_d.

RE-6   A DRAIN_FLAG or FAULT_CLEAR write whose data  minor     The outcome is set by the edge at which the   test=drain_flag_fault
       phase met frst_n had an undefined outcome.              reset acts, and the interface now gives it    (frst_n in the address
                                                               (Zingel-CDS interface, sections 2.2, 8.4 and  and data phases)
                                                               8.5). A write whose address phase ends
                                                               before that edge takes effect, because its
                                                               strobe is reset only at that edge and the
                                                               aggregator not at all. A later one has none.
                                                               The bench changes frst_n away from the clock
                                                               edge, so the review's proposal to accept
                                                               either outcome is not needed. Test to add:
                                                               with FLAG[p] and MISMATCH of pair p set, a
                                                               DRAIN_FLAG write and a FAULT_CLEAR write
                                                               with frst_n falling in the data phase (both
                                                               cleared after the reset) and in the address
                                                               phase (both kept) on the revisions up to
                                                               f1125_d, and two cycles earlier in each case
                                                               on f1125_r.

RE-7   The specification had the flag ORed into the  minor     The RTL patch adds no gate. The registered    test=drain_flag_fault
       fault bit ahead of the synchronizer. The OR             flag joins the condition that starts the
       is redundant, and read as a gate at the                 pair's clear request, which still leaves its
       sync_2ff input it is a crossing fault.                  own flop toward sync_2ff. The specification
                                                               says that the flag holds the clear back (5,
                                                               13, 13.2), and the interface that
                                                               si_fault_status stays set while the flag is
                                                               1 (Zingel-CDS interface, section 7.2). The
                                                               wording of DR-11's fix is superseded.

RE-8   The cycle in which ECO A returns a withheld   minor     The text follows the RTL (3.3, 13.1). An      test=credit_threshold
       request credit was undecidable. 3.3 let the             entry popped in cycle t counts first for the  (credit in m - 3),
       pop of the same cycle count, 13.1 counted it            decision of t + 2, and its credit reaches     test=switch (PAIR_MODE
       a cycle late, and the interface said only               the core in t + 3, which is m - 3 for the     in a request stream)
       that the credit comes back once the                     bundle presented on the mesh port in m. The
       condition holds, leaving out the drain and              interface gives that cycle and the drain,
       the fence.                                              fence and split write-port cases (Zingel-CDS
                                                               interface, section 3.4). Test to add: on ECO
                                                               A, a split queue filled to 20 requests with
                                                               no request credit held and one mesh request
                                                               credit returned, expecting the request
                                                               credit pulse exactly 3 cycles before the
                                                               popped request is presented on the mesh
                                                               port, the same in lockstep at 52, and a
                                                               PAIR_MODE write with data phase d in a
                                                               request stream, expecting no request credit
                                                               pulse from d + 3 while a request is
                                                               outstanding.

RE-9   ECO A was not verified at its own value. No   minor     ECO A's bench adds the drain behind queues    test=drain_full_rate,
       drain of test=switch reaches the threshold,             filled at full rate, with 20 requests a core  test=credit_threshold,
       the model at CREDIT_FREE_MIN = 4 stands for             in split mode and 52 in lockstep, and         slice pipeline model
       the RTL at 3, and split mode at 4 was never             expects no bundle lost and 4 credits on each  at 5
       model-checked.                                          channel at WAIT_RESUME. The pipeline model
                                                               was run at CREDIT_FREE_MIN = 5, which stands
                                                               for the RTL at 4, in both modes, the split
                                                               run with a queue of 8 and without the snoop
                                                               response and the request with write data
                                                               (13.1).


RC-1   A turn given by readiness missed its bound.   serious   The entry is kept for the core whose turn it  test=tracker_turn_threshold,
       Core 0 is not ready while the skid holds a              is while that core is owed a request credit,  test=tracker_share,
       flit, so with the turn at core 0 a release              ready or not, and the turn passes only when   test=tracker_turn_order
       in such a cycle went to core 1 without                  that core takes it while the other claims
       passing the turn. In tracker_share seed 2               (13.4). The bound is two releases and the
       core 1 took 4 entries in a row while core 0             cycles in which the turn's core claims but
       was owed one, and the text's "two released              is not ready, which 3.6 bounds for the skid.
       entries" did not hold.                                  The RTL patch was changed to this rule and
                                                               the interface, section 3.4, states it.

RC-2   The decision cone's growth was stated as      serious   The claims are compares of the owed counts    pair_slice_eco_c,
       about two levels with no budget, on top of              with zero, so each tracker condition gains    pair_slice_eco_ac
       the 35 ps that ECO A left.                              about one level, and core 1's no longer       (sign-off setup
                                                               waits for core 0's grant (13.4). The routed   at SS), run eco_c_1
                                                               slack of both ECO C slices is recorded.

RC-3   The turn was said to return to core 0 after   minor     The turn is cleared by reset, RESTART and a   test=tracker_turn_lag
       every mode switch, but a PAIR_MODE write                switch between split mode and lockstep, and
       that keeps split mode and changes only the              a lag-only write keeps it (13.4).
       lag does not clear it.

RC-4   The bound of 365 cycles passes a 2 to 1       minor     Port checks of the turn were added: with      test=tracker_turn_order,
       share or a wait of four releases, so                    the mesh answering one read at a time each    test=tracker_turn_alone,
       tracker_share alone does not show the turn.             freed entry gives exactly one request         test=tracker_turn_switch,
                                                               credit one cycle later to the core that the   test=tracker_turn_reset
                                                               table names, the cores alternate, a core
                                                               alone gets every entry, and core 0 wins the
                                                               first contest after reset and a switch.

RC-5   The revision tables, run lists and the list   minor     The specification's 13.3 and the interface's  make eco-check,
       of bench misses did not show the ECO C                  section 9 list eco_c, eco_ac and eco_abc,     make bench-eco
       revisions, and 3.3 did not name the turn.               the bench patch of ECO C removes              (eco_c, eco_ac,
                                                               tracker_share from the misses, and 3.3 names  eco_abc)
                                                               the turn.

RS-1   With the mesh port unit's output register     serious   The gates are no longer moved. They take      mesh_port_unit_f1125
       gates hung one level up the tree, those                 ICGx4 in place of ICGx1 where they stand,     (hold at FF in func,
       registers led the unit's mean by 39 ps at               which brings the registers to within 11 ps    clocks), run f1125_2
       SS and 24 ps at FF, 33 ps earlier than at               of the mean (18.4), and the unit's mesh
       release 1.1. Their mesh outputs were kept               outputs keep the router's hold repair. They
       out of hold repair, so their hold at FF                 keep +42.8 ps of hold at FF.
       rested on sign-off alone, 5 ps inside the
       clocks check's 44 ps.

RS-2   The top's constraint step behind the tree     serious   The top's step applies the exclusion too,     zingel_cds_f1125 route
       is its own, and it never applied the                    and a setting that names no output port       log, scripts/port\_
       exclusion of the chip's mesh outputs from               stops the run. The grade's top carries no     buffer_classes.py,
       hold repair, so the router could put the 99             hold cell on a mesh output.                   run port_buffers_1
       hold cells of release 1.1 back.

RS-3   A mesh output that the router does not        serious   The exclusion stays only at the top, where    zingel_cds_f1125 and
       repair for hold is judged by sign-off                   the chip's mesh outputs are judged against    flat timing (hold at
       alone, whose early arrivals at launch and               the interface's minimum output delay of 0     FF, func and shift),
       at the reference register share the 5%                  with 8 ps of uncertainty, which is the        run f1125_2
       derate, so a small passing slack leaves                 integrator's contract. Their hold at FF is
       little against a receiver clocked at the                +53.3 ps, well over the early and late
       nominal mean. The integration notes still               spread of about 12 ps. The integration
       published release 1.1's port spread.                    notes give the grade's port spread
                                                               (section 11).

RS-4   The mean-based balance and the minimum        serious   Flat timing was read on the routed top of     make f1125-port-
       input delays of 18.3 were not read again                every change and keeps at least 3 ps of       budgets, make
       on the routed top, and flat hold at FF                  hold (run f1125_2). The partitions are        f1125-flat-timing,
       read -1.8 ps (ahb_hwdata[3] to the fault                aimed at the top's mean at SS and FF          runs f1125_1 and
       aggregator), with the spine and control                 together. The budgets were read again in      f1125_2
       inputs' readings unchecked. Run f1125_1                 round 4 of run f1125_1, and on the final
       had no record.                                          layout three readings lie outside them
                                                               (18.3), which flat timing covers and the
                                                               README lists as open. The views' mean, like
                                                               sign-off's, leaves SRAMs and gates out.

RS-5   The paths into the moved registers (data,     minor     No register is moved (RS-1). The output       mesh_port_unit_f1125
       reset recovery, clock gating) saw a capture             budget is read off flat timing with 13 ps to  (setup, recovery and
       edge 40 to 54 ps earlier, and the 700 ps                spare, 615 ps (18.3).                         gating at SS), run
       output budget had no spare against its                                                                f1125_2
       reading.

=====  ============================================  ========  ============================================  ======================


2 ECO D
=======

Cases RD-1 to RD-5 come from an independent review of the first version of
ECO D (specification, section 13.5, and its RTL patch). They are listed below
in the form of section 1, with section numbers of the specification in the fix
column.

=====  ============================================  ========  ============================================  ================================
ID     Failing case                                  Severity  Fix, or reason for none                       Test or run
=====  ============================================  ========  ============================================  ================================
RD-1   The skid alone could hand the last entry      serious   A held cycle counts only when the core whose  test=tracker_turn_skid (the
       over. With the turn at core 0 and one entry             turn it is waits on its threshold alone       skid holds core 0 for 44
       free, the skid held core 0 back while it                (req_wait of slice_grant), with every other   cycles, no hand-over),
       spent its held credits one flit every other             condition of readiness met. A hold by the     mutant count_skid_hold
       cycle, and core 1 was ready. A scratch                  skid, the drain or a fence never counts, so
       simulation counted 24 held cycles, so core 1            only a wait on the queue threshold can hand
       would take the entry although only a                    an entry over (13.5). The RTL patch was
       threshold wait may cause a hand-over.                   changed to this rule.

RD-2   The clears of the count at RESTART, a switch  serious   13.5 states which clears cannot be seen and   register checks of
       and frst_n were to be tested with the count             why. A probe in the project's own runs reads  test=tracker_turn_hold_restart
       part-way, but no such run can be built. A               turn_held_q, turn_wait, turn_hold_due and     (1 RESTART, 2 switches),
       switch drains first, so neither core is                 the held condition of each slice, which must  test=tracker_turn_hold_switch
       ready and the count is 0 when the mode                  be 0 at each RESTART and switch and in the    (2 switches) and
       changes. RESTART needs a fence, which only              first cycle out of frst_n. The mutant that    test=tracker_turn_hold_reset
       lockstep raises, and no cycle is held in                misses the clear at RESTART and at a switch,  (3 frst_n pulses with the count
       lockstep. frst_n empties the tracker. A                 count_kept_on_clear, is kept apart as         part-way), make
       mutant that misses the clear at RESTART and             equivalent, and every ECO D run must pass     eco-d-mutants-equivalent
       at a switch is therefore equivalent.                    with it.

RD-3   The interface promised the entry within 25    serious   The interface names the hand-over cycle and   test=tracker_turn_threshold,
       cycles to a core that can take its credit               gives the bound of the registered count.      seed 21 (credit 26 cycles
       throughout the held cycles. That was false              With held cycles from c, a core that can      after the freed entry, 28 after
       as worded, since the core must also be                  take its credit in each of them and in        an idle reader's read)
       ready in the hand-over cycle, which follows             c + 25 gets its pulse in c + 26 (13.5,
       them.                                                   Zingel-CDS interface, section 3.4).

RD-4   The core that holds the turn was said to      serious   13.5 and the interface give its bound as      test=tracker_turn_threshold
       keep ECO C's bound. If it becomes ready                 13.4's plus at most one release, in that      (the held core keeps the turn
       exactly in a hand-over cycle while the other            case only, and it keeps the turn. The         and takes the next entry at
       core claims, it loses that entry and waits              hand-over stays decided from registers,       once)
       for the next release.                                   because gating it with the holder's
                                                               readiness would put the readiness logic
                                                               ahead of the tracker condition on the
                                                               decision path. Test to add: the held core
                                                               made ready in the hand-over cycle while the
                                                               other core is ready, expecting the entry to
                                                               go to the other core and the next release to
                                                               the held core.

RD-5   The hand-over cycle counted as a held cycle.  minor     The hand-over cycle is not a held cycle, and  test=tracker_turn_threshold
       When a second entry was counted free at the             held cycles count again from the cycle after  (entry freed at a hand-over),
       edge that took the handed-over one, the                 it (13.5).                                    mutant hand_over_counted
       next hand-over came one cycle early.
=====  ============================================  ========  ============================================  ================================


3 Restart of the repaired revisions
===================================

Cases RR-1 to RR-5 come from an independent review of the restart of
revisions f1125_r and base_r (the Zingel-CDS interface, sections 3.6 and 6,
and the RTL patch of the repairs), in which a restarted pair takes its cores'
flits before RESUME. The reviewer worked the restart in RUN, after a fence
that stopped a drain and after a late fence, at lags 1 to 4 and in split
mode, with RESTART and RESUME in one write and with frst_n in between. The
cases are listed below in the form of section 1.

=====  ============================================  ========  ============================================  ================================
ID     Failing case                                  Severity  Fix, or reason for none                       Test or run
=====  ============================================  ========  ============================================  ================================
RR-1   FENCE_IDLE showed while snoops still waited   serious   FENCE_IDLE also needs six cycles of fence     test=restart_fence_idle (8
       in the slice's snoop buffer or were on their            and an empty snoop path (4.1, the Zingel-CDS  snoops waiting, and snoops from
       way from the mesh port unit, which takes the            interface, section 8.3).                      t - 2 to t + 6, RESTART written
       fence three cycles after the slice. A                                                                 from t + 1 on)
       RESTART written at once unfenced the slice
       with such a snoop to deliver. It reached the
       cores in reset after the unit had answered
       it poisoned, and the snoop credit it left
       short kept the next switch from draining.

RR-2   Snoops held until RESUME can deadlock a       serious   Not changed in the design. The integration    none; held snoops answered only
       restart in which software waits, before its             notes (section 4.3) require software to       after RESUME are checked by
       RESUME, for a coherent access that needs a              write RESUME without waiting for such an      test=restart_snoop and
       snoop of the restarted pair, such as a flag             access. Answering a restarted agent's snoops  test=restart_early_read
       that the restarted cores write. Eight held              in the mesh port unit until its first
       snoops also take all of the port's mesh                 request would remove the rule, and was not
       snoop credits.                                          built.

RR-3   A PAIR_MODE write whose address phase was     minor     The AHB-Lite block refuses it, as a read in   test=restart_writes
       the data phase of a RESTART taken in RUN got            that phase shows WAIT_RESUME (the Zingel-CDS
       OKAY, and PAIR_MODE took a value that the               interface, section 6).
       controller ignored.

RR-4   After a RESTART that stopped a drain, a flit  minor     ctl_run stays 0 in the first WAIT_RESUME      none; the bench cannot present
       in the first WAIT_RESUME cycle met the                  cycle, so that flit is a reported protocol    a flit in that cycle, since it
       slice's clear on a change of LOCKSTEP, and              error, and flits are taken from w + 2 (4.1,   sees WAIT_RESUME only a cycle
       was lost or fenced a healthy pair.                      13.2).                                        later

RR-5   A RESTART and RESUME write repeated within    minor     RESUME is ignored in any write that sets the  test=restart_writes
       two cycles of a taken RESTART had its RESUME            pair's RESTART bit, whether or not the
       taken, which released held snoops to cores              RESTART is taken (the Zingel-CDS interface,
       still in reset.                                         section 8.4).
=====  ============================================  ========  ============================================  ================================


4 Coverage
==========

The protocol model and the slice pipeline model are the Murphi models of the
Zingel-CDS specification, section 15.1. Testbench runs are named by their
plusarg, test=NAME. A finding whose run has not yet passed stays open in the
run records, with its reason.
