.. ==============================================================
.. mutants.rst   Testbench mutants that survive, with reasons
.. ==============================================================

==============================
Zingel-CDS surviving mutants
==============================

1 Design
========

The sign-off command grades the testbench of each level with mutants. Each
level draws 30 mutants over all its modules and 20 more in control logic, and
a mutant is caught when one of the bench's runs fails or hangs with it. The
draw follows the text of each expression, so an RTL change moves only the
mutants of the expressions that it edits. A level passes at 26 of 30 and 14 of 20, and only if every run passes
with no mutant on.

Every survivor was read against the Zingel-CDS interface and the Zingel-CDS
specification. Where the mutated behaviour shows at the block's ports or
registers, the bench got a check at the ports that catches it. The survivors
that remain change nothing that the specification defines, and they are listed
in section 3 with their reasons.

2 Results
=========

2.1 Caught mutants
------------------

The figures of each level are listed below, before and after the checks of
section 2.2. They come from the mutant runs mut_pair_slice, mut_mesh_port_unit
and mut_zingel_cds (the sign-off command with only the mutants check and 4
jobs), at commit 9628dde before and at commit 49acbdb after. In all six runs
every bench run passed with no mutant on. Between the two, the merge table was
changed to drop a stray answer from an agent that owes none (section 4), which
moved one mutant of the mesh port unit (section 3.2).

==============  ===============  ===============  ===============  ===============
Level           All, before      All, after       Control, before  Control, after
==============  ===============  ===============  ===============  ===============
pair_slice      26 of 30         26 of 30         18 of 20         19 of 20
mesh_port_unit  27 of 30         30 of 30         19 of 20         20 of 20
zingel_cds      26 of 30         27 of 30         20 of 20         20 of 20
==============  ===============  ===============  ===============  ===============

Each level's mutants lie in its own instance (u_slice0 for the pair slice,
u_mesh for the mesh port unit), and all three are graded with the same bench.

2.2 Checks added
----------------

The checks below were added for the survivors that the specification makes
observable. Each was seen to fail on the mutant that it answers.

====================================  ==========================================  ==========================
Check                                 Where specified                             Mutant caught
====================================  ==========================================  ==========================
A request takes the lowest mesh ID    specification, section 3.9                  zingel_cds 15 (lowest ID
free for more than 8 cycles                                                       of a group of eight)
No request credit during a drain      interface, section 6, step 3                pair_slice 106
while a request of the pair is                                                    (sts_req_idle without the
outstanding                                                                       tracker)
A response and a snoop on every mesh  interface, section 2.2                      mesh_port_unit 93 (lost
port in the last cycle of reset are                                               reset of rsp_in_valid)
ignored
Exactly 16 credits on each mesh       interface, section 4.2                      mesh_port_unit 21 (reset
channel right after reset                                                         value of srsp_credit_in)
Six snoops held in WAIT_RESUME on     interface, section 6, step 5                mesh_port_unit 7 (entry 0
every pair, each delivered once                                                   of the hold queue loaded
after RESUME                                                                      on every push)
====================================  ==========================================  ==========================

The ID check allows 8 cycles after a last response because the freed ID passes
the lookup and the remap stage before a request can take it. The reset run
holds one mesh channel at a time, since the flits of one bundle leave
together.

The model run also sends, on every pair in lockstep, a stray answer with flags
0 behind an untargeted snoop that waits for a mesh credit, with the mismatch 1
and 2 cycles after the stray's copy. The snoop must still leave with flags 0
and no agents. This case was written for the earlier mesh_port_unit 28 and
does not catch it (section 3.2). The snoop run sends, on its split pairs, a
stray answer with poison from the agent that owes none while the snoop waits
for the other agent, and the merged answer must not carry it.

3 Survivors
===========

3.1 Pair slice
--------------

The survivors of the pair slice are listed below.

====  ======================================  ========================================  ==================================================
No.   Mutated line                            Change                                    Why it stays
====  ======================================  ========================================  ==================================================
5     slice_buffer.v:44, reset of             the valid bits of the buffer lose their   A valid bit is read only at the head of a queue
      ``valid_q`` stuck at 0                  reset                                     whose count is not 0, and the pointers and counts
                                                                                        are reset with the buffer, so every entry read has
                                                                                        been written since the reset. The reset value
                                                                                        never reaches a port.
19    slice_buffer.v:44, bit 3 of a reset     the reset of one entry goes to the entry  As for 5. Only the reset writes have constant
      write address inverted                  8 away                                    addresses.
11    clock_gate.v:12, test enable of         the gate of the snoop output register is  The gate only saves power. With it open, snp_flit
      ``u_snp.u_gate_flit`` stuck at 1        always open                               follows the head of the snoop queue while
                                                                                        snp_valid is 0, and the interface gives no value
                                                                                        for a flit whose valid is 0.
13    pair_slice.v:469, ``behind`` of stage   delay-line stage 1 takes stage 0 at       Stage 0 is loaded only at L = 4, and it is empty
      1 stuck at 1                            every lag                                 whenever the lag changes, because the lag changes
                                                                                        only in a drained switch and a switch to split
                                                                                        clears the line. Stage 1 therefore takes an empty
                                                                                        bundle at L = 1 and 2, as it does unmutated.
93    pair_slice.v:469, ``behind`` of stage   delay-line stage 2 takes stage 1 at       As for 13: stage 1 is empty at L = 1.
      2 stuck at 1 (control)                  every lag
====  ======================================  ========================================  ==================================================

Mutants 13 and 93 would show at the slice's own ports if ctl_lag changed with
bundles in the delay line. The mode controller never does so, and the bench
drives the slice only through the block.

3.2 Mesh port unit
------------------

The mesh port unit has no survivor at commit 49acbdb. Before the merge table's
change, mutant 28 of its draw survived in the runs at commits 9628dde and
b619d23, and it is listed below. The change edited that
expression, so the draw now takes a mutant of the new term instead, which the
bench catches. The term of the earlier mutant is still in the RTL, and the
reason stands for any later draw that takes it.

====  ======================================  ========================================  ==================================================
No.   Mutated line                            Change                                    Why it stays
====  ======================================  ========================================  ==================================================
28    mpu_merge_table.v:62, ``~fence`` in     port 3's merge table takes a core's       No answer reaches the merge table while its fence
      ``answer_hit`` stuck at 1               answer while the pair is fenced           input is 1. The fence reaches it three edges after
                                                                                        the slice fences (slice status, mode controller,
                                                                                        port register), and the slice issues no answer
                                                                                        from the edge of the mismatch on. Mismatches 1 and
                                                                                        2 cycles after a stray's copy (section 2.2) drop
                                                                                        the stray in the slice or merge it 2 cycles before
                                                                                        the fence arrives.
====  ======================================  ========================================  ==================================================

The timing of mutant 28's case was read from an instrumented copy of the bench
that was not kept: in the model run at commit b619d23 the stray reached mesh
port 3's merge table in cycle 11861 and the port's fence register rose in
cycle 11863. The
specification (section 3.5) makes the drop observable at the mesh port unit's
own ports, but the block never presents that input.

3.3 Top
-------

The survivors of the top are listed below.

====  ======================================  ========================================  ==================================================
No.   Mutated line                            Change                                    Why it stays
====  ======================================  ========================================  ==================================================
11    clock_gate.v:12, enable of              the gate of port 1's request input        The register is read only under req_in_valid, by
      ``u_mesh.u_port1.u_req_in`` stuck at 1  register is always open                   the remap write and the remap stage. The gate only
                                                                                        saves power, and no port changes.
16    mpu_ready_arbiter.v:22, bit 17 of       entry 17 of port 1's merge arbiter        Only the order in which complete merged answers
      ``above_last`` in ``masked`` stuck at   always counts as above the last grant     leave changes. The interface (section 4.4) lets
      1                                                                                 merged responses of different snoops leave in any
                                                                                        order, and each entry is sent once.
26    sram_64x64_1r1w.v:17, ``wclk`` of       port 0's remap SRAM is written on the     Enable, address and data come from registers, so
      ``u_mesh.u_port0.u_remap`` inverted     falling edge                              the same word is written half a cycle earlier. A
                                                                                        response reads it at least two edges after remap
                                                                                        (specification, section 3.9), and the simulation
                                                                                        has no delays, so no port changes. The edge is a
                                                                                        matter for timing and the SRAM's views.
====  ======================================  ========================================  ==================================================

3.4 ECO C
---------

The sign-off run of the ECO C slice on the base (pair_slice_eco_c, commit
c343c09's layouts) drew its 50 mutants as the base's run did: 26 of 30 and 19
of 20 caught, with the survivors 5, 11, 13, 19 and 93 of section 3.1, and none
in ECO C's lines. ECO C's own logic is therefore graded by make eco-c-mutants,
which applies each mutant of tests/mutants/eco_c to the RTL of a revision and
runs ECO C's nine runs on it until one fails. A mutant that changes only a
comment survives, and the target then fails (make eco-c-mutants-selftest). The
results on eco_c and on eco_abc are the same and are listed below.

=======================  ==================================================  ==============================
Mutant                   Change                                              Caught by
=======================  ==================================================  ==============================
turn_never_passes        the turn never passes                               test=tracker_share, seed 1
turn_stuck_core1         the turn is held at core 1                          test=tracker_share, seed 1
core0_ignores_turn       core 0 takes the last entry whatever the turn       test=tracker_share, seed 1
core1_ignores_claim      core 1 takes it whenever the turn is its own,       test=tracker_turn_alone
                         whatever core 0 claims
turn_passes_every_grant  the turn passes at every grant of the last entry    test=tracker_turn_alone
turn_kept_on_switch      a switch or RESTART leaves the turn                 test=tracker_turn_switch
turn_kept_on_reset       frst_n leaves the turn                              test=tracker_turn_reset
ready_not_claim          the entry is kept only for a ready core             test=tracker_turn_threshold
ready_not_claim_turn     the same, with the turn passing on readiness        test=tracker_turn_threshold
turn_cleared_on_stop     the turn is cleared at every switch, lag-only       test=tracker_turn_lag
                         ones included
turn_cleared_on_drain    the turn is cleared at every PAIR_MODE write        test=tracker_turn_lag
=======================  ==================================================  ==============================

3.5 ECO D
---------

ECO D's count and hand-over are graded in the same way by make eco-d-mutants,
which applies each mutant of tests/mutants/eco_d to the RTL of revision
f1125_d and runs ECO D's four runs and test=tracker_turn_threshold with seed
21, whose expectation ECO D changes, until one fails. make
eco-d-mutants-selftest checks the target with a mutant that changes only a
comment. The results on f1125_d are listed below.

========================  ==================================================  ==============================
Mutant                    Change                                              Caught by
========================  ==================================================  ==============================
count_skid_hold           a cycle in which the turn's core is not ready for   test=tracker_turn_skid
                          any reason is held, a stay in the skid included
count_reset_nonzero       frst_n, RESTART and a switch load the count with 1  test=tracker_turn_skid
held_not_registered       held cycles are counted in their own cycle, so the  test=tracker_turn_hold_restart
                          hand-over comes one cycle early
hold_23                   the entry is handed over after 23 held cycles       test=tracker_turn_hold_restart
hold_25                   the entry is handed over after 25 held cycles       test=tracker_turn_hold_restart
hold_below_skid           the entry is handed over after 16 held cycles       test=tracker_turn_hold_restart
turn_moves_on_hand_over   a hand-over passes the turn to the core that takes  test=tracker_turn_hold_restart
                          the entry
count_kept_when_not_held  a cycle that is not held leaves the count as it     test=tracker_turn_hold_switch
                          stands
count_other_not_ready     the count runs whether or not the other core is     test=tracker_turn_threshold
                          ready
count_with_two_free       the count runs with two or more entries free        test=tracker_turn_threshold
hand_over_counted         the hand-over cycle counts as a held cycle          test=tracker_turn_threshold
========================  ==================================================  ==============================

In test=tracker_turn_skid core 0 holds the turn and claims while core 1's snoop
answers keep a flit in the skid. Core 0 sends its 11 held flits one every 4
cycles, and the skid holds it back for 44 cycles with one entry free and core 1
ready. A count of those cycles, as in count_skid_hold, would hand the entry to
core 1 after H + 1 = 25 of them, and the run instead expects core 0 to take it
when the skid lets it go.

hand_over_counted shows only when a second entry is counted free at the edge
that takes the handed-over one, so that one entry stays free and the next cycle
is held. The mutant then counts one cycle too many and the second hand-over
comes one cycle early. test=tracker_turn_threshold frees an entry in that cycle
for each held core.

count_reset_nonzero changes nothing at the ports. The count leaves reset at 1
and returns to 0 in the next cycle, since no held cycle has been registered.
It is caught by the register check described in the next paragraph, and the
same runs pass it without that check, as the sign-off command compiles them.

The clears of the count at RESTART and at a switch between split mode and
lockstep cannot be seen at the ports, so the registers are read inside the
slices by a probe, a module that ECO D's bench patch adds and binds into the
testbench (tb/zingel_cds_eco_d_probe.sv). The sign-off bench must not reach
inside the design, so the probe is compiled only by make bench-eco for revision
f1125_d and by the eco-d-mutants targets, and no design or sign-off
configuration file lists it. Every ECO D run switches the probe on before
power-up, and it reads turn_held_q, turn_wait, turn_hold_due and the held cycle
of each slice at those events. They must be 0 in the cycle of a taken RESTART
and in the cycle in which the slice's lockstep setting changes. frst_n can come
with the count part-way, and test=tracker_turn_hold_reset asserts it three times
with the count of pair 3 running, so at frst_n the registers must be 0 in the
first cycle out of reset. At its end each run states how many of each event it
must have made, and the probe fails the run if it read fewer. The mutant below
is therefore equivalent. It is kept in tests/mutants/eco_d_equivalent, out of
the graded list, and make eco-d-mutants-equivalent applies it and requires all
five runs to pass.

========================  ========================================  ==================================================
Mutant                    Change                                    Why it stays
========================  ========================================  ==================================================
count_kept_on_clear       RESTART and a switch between split mode   A switch follows a drain, in which neither core is
                          and lockstep leave the count              ready, so the count is 0 before the mode changes.
                                                                    RESTART is taken only by a fenced pair, only the
                                                                    lockstep compare raises the fence, and core 1
                                                                    never claims in lockstep, so no cycle is held
                                                                    there. The register check found the three
                                                                    registers and the held cycle at 0 at every event,
                                                                    1 RESTART and 2 switches of pair 2 in
                                                                    test=tracker_turn_hold_restart and 2 switches of
                                                                    pair 0 in test=tracker_turn_hold_switch.
========================  ========================================  ==================================================

3.6 Pair slice of revision f1125_r
----------------------------------

The repairs change the draw of the pair slice, whose survivors on f1125_r are
listed below (the sign-off command's mutant check with the design's twelve
runs, which catch 26 of 30 and 19 of 20). Mutants 5, 14, 21 and 94 are
mutants 5, 13, 19 and 93 of section 3.1 under new numbers. The open snoop
flit gate (11 in section 3.1) is caught on f1125_r: the interface now gives
the value of snp_flit in a cycle that presents no snoop (section 3.1), and
the reference model checks it.

====  ======================================  ========================================  ==================================================
No.   Mutated line                            Change                                    Why it stays
====  ======================================  ========================================  ==================================================
26    slice_rsp_path.v:271, last position of  when core 0's oldest response leaves,     The mutated term sets position 7 only when a
      the response order (``dropped`` of      the eighth position of the order takes    response leaves and the buffer then holds at most
      ``g_order[7]``) inverted                the wrong core                            7 entries, so that position lies beyond the count.
                                                                                        A position beyond the count is never read, and an
                                                                                        entry that fills position 7 is written there by
                                                                                        its own term. The value never reaches a port.
====  ======================================  ========================================  ==================================================

Revision base_r's draws, by the sign-off command's mutant check with the
design's twelve runs, leave the same survivors (run base_r_1). At its slice
they are mutants 5, 14, 21 and 94 of the list above and mutant 27, which is
mutant 26 above under a new number. At its top they are mutants 11, 17 and
26, which are mutants 11, 16 and 26 of section 3.3 under the numbers of the
new draw.

4 Open items
============

Only the default draw was run. Other draws (the sign-off command's seed) were
not tried.

While these checks were written, a stray snoop answer from the agent whose
answer is not pending, sent while the snoop still waits for the other agent,
was found ORed into the merged answer in 8 of 8 cases (run stray_merge, seed
13). The Zingel-CDS interface (section 4.4) has it discarded. The merge table
was mended at commit 4b7c1b4, and the case now runs in the snoop run.
