.. ==============================================================
.. integration.rst   Zingel-CDS chip integration notes
.. ==============================================================

============================
Zingel-CDS integration notes
============================

1 Block
=======

Zingel-CDS is placed once on the chip, between the cluster of eight application
cores and four ports of the coherent mesh. It is a hard block 186.948 um wide
and 299.16 um tall, with two hardened partition types inside it. The cluster abuts its
west edge and the mesh's nearest routers are a tile east of it. Its ports,
registers and behaviour are specified in the Zingel-CDS interface, and its
implementation in the Zingel-CDS specification. It is delivered in two
revisions with the same ports and pins, both carrying the repairs of the
restart, the split-mode responses and the resets: f1125_r, with ECOs A to D,
for an fclk of 1.125 GHz (section 13), and base_r, the base revision, for an
fclk of 1.0625 GHz (section 14). The revisions of releases 1.0 (base and eco),
1.1 (eco_c and eco_abc, section 10) and 2.0 (f1125, section 11) are delivered
at their own commits (section 6.1).

2 Ports and edges
=================

Data enters on the west edge and leaves on the east edge, and control comes in
on the north edge. The south edge has no pins. The port groups are listed below,
with their edges, pin layers and budgets. A budget is the time taken outside
the block, counted from the mean clock arrival at the block's registers, and
the minimum is 0 ns on every port.

==================  ======  =======  ======  ==========  ======================================
Group               Edge    Layers   Pins    Budget      Placement along the edge
==================  ======  =======  ======  ==========  ======================================
core0\_ to core7\_  west    M4, M6   3,920   380 ps      cores 2p and 2p+1 in the 74 um band of
                                                         slice p, slice 0 at the north
mesh0\_ to mesh3\_  east    M4, M6   1,984   470 ps      mesh port p in the band of slice p
ahb\_               north   M5, M7   106     500 ps      over the spine column, x 109 to 133 um
si\_                north   M5, M7   5       1.8 ns out  over the spine column
clock, reset, test  north   M5, M7   22      40% in      fclk and sclk in the middle of the
                                             shift       spine column
==================  ======  =======  ======  ==========  ======================================

Pair p is served by one 74 um band of the block, which holds its cores' pins
on the west edge and its mesh port's pins on the east edge. The bands are
listed below.

======  ==========  =========  ================
Slice   Cores       Mesh port  y (um)
======  ==========  =========  ================
0       0, 1        0          223.5 to 297.5
1       2, 3        1          149.5 to 223.5
2       4, 5        2          75.5 to 149.5
3       6, 7        3          1.5 to 75.5
======  ==========  =========  ================

Within a band the two cores' pins of the same field and bit are placed side by
side, core 2p first. Pins lie on every second track of M4 and M6. The exact
order and positions are in the pin-order files of the hand-off (section 6.2),
which the cluster's boundary must follow where it abuts the block.

3 Clocks and resets
===================

3.1 Clocks
----------

fclk (1.0625 GHz) comes from the fabric and sclk (250 MHz) from the safety
island. They are asynchronous, and no phase or frequency relation between them
is assumed. In scan shift both come from the tester at 100 MHz.

Each level's insertion delay is the mean arrival of its clock at the level's
registers, counted from the level's own clock pin or port. Its skew is the
largest spread of those arrivals over all corners, and its port spread the
largest distance of a register on a port path from the mean. The figures read
by the whole sign-off run of each layout are listed below, in ps.

==============  =========  =====  =====  =====  ======  ===========  ======================
Level           From       SS     TT     FF     Skew    Port spread  Run
==============  =========  =====  =====  =====  ======  ===========  ======================
pair_slice      fclk pin   207.1  150.6  119.5  14.7    9.0          pair_slice_route_2
mesh_port_unit  fclk pin   279.3  209.8  170.8  19.3    10.7         mesh_port_unit_route_5
zingel_cds      fclk port  406.9  305.8  248.6  9.2     4.9          zingel_cds_ir_1
zingel_cds      sclk port  80.3   58.1   46.4   none    0.6          zingel_cds_ir_1
==============  =========  =====  =====  =====  ======  ===========  ======================

The top's rows count its own registers, and its skew is read over them all.
Inside the top, fclk reaches each
partition's clock pin early by the partition's own insertion delay, so that the
partition's registers are clocked a little ahead of the top's mean. The arrival
at each partition pin and that lead are listed below, from run
zingel_cds_route_1 with the flow's own extraction.

=========  ============  =============  =============
Partition  Pin, SS (ps)  Lead, SS (ps)  Lead, FF (ps)
=========  ============  =============  =============
u_slice0   225.3         4.5            10.7
u_slice1   224.9         4.9            11.6
u_slice2   217.7         12.4           10.1
u_slice3   210.7         17.1           11.0
u_mesh     143.1         5.4            11.0
=========  ============  =============  =============

For the chip's clock tree the block is therefore one fclk sink with an
insertion delay of about 407 ps at SS and 249 ps at FF, and one sclk sink of
80 ps and 46 ps. The top of run zingel_cds_route_2, which takes the partitions
of runs pair_slice_route_2 and mesh_port_unit_route_5, has no whole sign-off run
yet, so the top's figures above are those of the layout before it.

3.2 Resets
----------

frst_n and srst_n are asynchronous, active low and must be free of glitches.
They may come from any source and be asserted alone, together or in any order.
A reset applied with a clock stopped takes effect when the clock starts, and
its length counts from then. After power-up the block's outputs are undefined
until the third rising edge of fclk at which frst_n is low. The minimum length
of each reset and what it acts on are listed below (the Zingel-CDS interface,
section 2.2, derived in the Zingel-CDS specification, section 6.2).

======  ===========================  ==========  ==================================  ==================================
Reset   Minimum length               In func     Resets                              Keeps
======  ===========================  ==========  ==================================  ==================================
frst_n  4 fclk cycles                3.8 ns      the four pair slices, the mesh      the fault aggregator, with
                                                 port unit, the spine registers,     FAULT_STATUS, the si\_ outputs and
                                                 the mode controllers and the        the DRAIN_FLAG of revisions with
                                                 AHB-Lite registers                  ECO B
srst_n  4 sclk and 4 fclk cycles     16 ns       the fault aggregator on both        every fclk-domain function and
                                                 clocks, DRAIN_FLAG included         register
======  ===========================  ==========  ==================================  ==================================

In scan shift test_mode holds every synchronized reset inactive. The chip's
reset sequence is as follows:

1. Assert frst_n and srst_n with the cores of every pair held in reset.
2. Start fclk and sclk, and hold both resets for their minimum lengths.
3. Release srst_n. The si\_ outputs are 0 and take faults from the second rising
   edge of sclk after the release.
4. Release frst_n and the cores together. From the cycle after the second
   rising edge of fclk after the release, the block accepts transfers and takes
   each core and mesh port to hold its full credit count.

Every pair starts in split mode with L = 1. The cluster must also start its
pairs in split mode.

The cores of a pair must be reset together with frst_n, because the block
assumes that each core holds 4 credits on every input channel after reset. The
mesh side of each port is reset with frst_n, like the cores, because the block
then takes each mesh port to hold its full credit count. A restart after a
fence also needs both cores of one pair held in reset without frst_n, so the
chip provides a reset of each pair's cores under software control.

4 Obligations of the cores
==========================

4.1 Rules
---------

The cluster and the software on it must keep to the rules below.

========================  ============================================================
Obligation                Rule
========================  ============================================================
credits                   after frst_n each core holds 4 credits on req, wdat and
                          srsp, and presents a flit only while it holds a credit for
                          that channel
sinking                   each core sinks every response and snoop and returns its rsp
                          and snp credits without waiting for any flit that it sends
snoop answers             each targeted agent answers a snoop once, with the snoop's
                          ID. In lockstep the lead answers and the checker copies it
lag                       in lockstep the cluster delays every input of the checker
                          core by the pair's L, so that the checker presents in cycle
                          t + L the bundle that the lead presented in cycle t
resets                    the two cores of a pair leave reset together with frst_n,
                          and can also be held in reset as a pair on their own for a
                          restart
writes                    a write of len + 1 beats is followed by len + 1 write-data
                          flits on the same core, in the request's cycle or later
request share             release 1.0 (revisions base and eco) and revision base_r:
                          in split mode, while core 1 of a pair has requests to
                          send, core 0 must send at most 2 requests in any 8
                          cycles. The rule shortens core 1's wait and does not
                          bound it. On release 1.0, with the tracker full and
                          reads of 1 to 4 beats answered 14 to 20 cycles after
                          the request, at 8 response beats in 10 cycles, core 1
                          waited up to 113 cycles for the mesh over 52 runs (run
                          tracker_share_3). With core 0 at 3 requests in 8
                          cycles it waited up to 1,033 cycles (run
                          tracker_share_2), and with core 0 at full rate it gets
                          no request credit at all (run tracker_share_1). A
                          stream of 4-beat reads alone frees fewer than 2 tracker
                          entries in 8 cycles and was not run. Release 1.1
                          (revisions eco_c and eco_abc) and the revisions built on
                          it share the tracker by turns (ECO C) and have no such
                          rule
========================  ============================================================

4.2 Mode switch
---------------

The mode of a pair changes only through the sequence below (the Zingel-CDS
interface, section 6), which keeps both cores' credit counts equal across the
switch. Offsets are those of the AHB-Lite port, and p is the pair.

1. Stop both cores' requests, and clean and invalidate their caches.
2. Write PAIR_MODEp (0x00 + 4p) with the new mode and lag. PAIR_STATUS byte p
   shows SWITCHING while the block drains the pair. The block withholds the
   pair's request credits and keeps returning write-data and snoop-response
   credits, so the cores go on sinking responses and snoops and sending the data
   of writes already requested.
3. Poll PAIR_STATUS until byte p shows WAIT_RESUME. The block has then changed
   the pair's mode, lag and snoop masks together, and holds its snoops.
4. Set the cluster to the new mode and lag. From the first read that shows
   WAIT_RESUME until the RESUME write, a flit from either core of the pair is a
   protocol error, so the cluster's change of lag must not produce one.
5. Write PAIR_CTRL (0x10) with the pair's RESUME bit. The block releases the held
   snoops and, in lockstep, turns the compare on.

A PAIR_MODEp write while the pair shows SWITCHING or WAIT_RESUME, or right
behind its RESUME write, gets an ERROR response and has no effect, and a RESUME
bit for a pair that is not in WAIT_RESUME is ignored. A mismatch during a
switch fences the pair. Depending on when it comes, the switch either waits for
RESTART and then completes, or completes with the pair fenced in WAIT_RESUME
(the Zingel-CDS interface, section 6). In either case software restarts the
pair as below.

1. Hold both cores of the pair in reset, wait for FENCE_IDLE and write the
   pair's RESTART bit, as in steps 1 to 3 of section 4.3.
2. Poll PAIR_STATUS until byte p shows WAIT_RESUME without FENCED. The switch
   has then completed, and the pair holds its snoops.
3. Set the cluster to the new mode and lag, and release both cores of the pair
   together. The cores may send in the new mode at once.
4. Write the pair's RESUME bit at any later time. The held snoops then reach
   the cores, and the pair leaves WAIT_RESUME.

4.3 Restart after a fence
-------------------------

A lockstep mismatch fences the pair (the Zingel-CDS interface, section 3.6).
The pair is brought back by the sequence below.

1. Hold both cores of the pair in reset with the chip's reset of that pair's
   cores, and leave frst_n high.
2. Poll PAIR_STATUS until byte p shows FENCE_IDLE.
3. Write PAIR_CTRL with the pair's RESTART bit. The block empties the pair's
   buffer and compare history, takes each core to hold 4 credits on every input
   channel, clears the fence and holds the pair's snoops.
4. Release both cores of the pair together, once the RESTART write has
   completed. The cores may send at once. The block takes their flits, issues
   them and answers them as in normal operation, with the compare on in
   lockstep.
5. Write PAIR_CTRL with the pair's RESUME bit, at any time after step 4. The
   held snoops reach the cores from the fifth cycle after the data phase of
   this write.

Outside a mode switch, PAIR_STATUS byte p shows WAIT_RESUME from step 3 to step
5, and a PAIR_MODEp write gets an ERROR response. The block discards a flit
that a core presents in the cycle after the data phase of the RESTART write or
earlier, so the release must not let a core send that early (the Zingel-CDS
interface, section 3.6). The block sets no limit on the time from step 4 to
step 5. The mesh gets no answer to the pair's held snoops until step 5,
however, so a mesh transaction that waits for such an answer waits for the
RESUME. Software must therefore write RESUME without waiting for the
restarted cores, or any agent, to complete a coherent access that may need a
snoop of this pair, such as a flag in memory that the restarted cores write.
Once 8 snoops are held, the port's 8 mesh snoop credits are all in use, so
the mesh can send no further snoop to the pair until step 5. A RESTART bit for
a pair that is not FENCE_IDLE is ignored, and a RESUME bit in the same write
as the pair's RESTART bit is ignored, so RESUME is written apart from RESTART.
The fault that the mismatch latched stays in
FAULT_STATUS and on si_fault_status until software clears it with FAULT_CLEAR
(0x1C). In the revisions with ECO B (section 10), f1125_r among them, a
mismatch during a switch's drain also needs DRAIN_FLAG cleared (section 10.1).

5 Obligations of the mesh
=========================

The mesh must keep to the rules below at each of the four ports.

========================  ============================================================
Obligation                Rule
========================  ============================================================
credits                   the mesh starts with 8 rsp and 8 snp credits for every port
                          and takes 16 req, wdat and srsp credits as held by the
                          block. It returns link credits on each channel independently
                          of the other channels and of protocol state
reset                     the mesh side of each port is reset with frst_n, like the
                          cores (section 3.2)
order between channels    flits of one agent keep their order on each channel. The
                          order between channels is free, so a write's data can reach
                          the mesh before its request
mesh IDs                  a response carries the mesh ID of its request. A read is
                          answered by len + 1 flits and a write or dataless request by
                          one, and the flit with last = 1 ends the transaction. The
                          mesh answers a write only after it has taken all of its data
                          beats
snoop IDs                 snoops outstanding on one port carry different 6-bit IDs,
                          and a snoop carries a mask of target agents
agents                    in split mode each core is its own agent, and the home
                          snoops a sibling agent like any other. In lockstep the pair
                          is agent 0
poisoned answers          a merged answer with poison 1 stands for an agent that could
                          not answer, and the home must complete the snoop with it
completion beats          the data beats of a fenced write arrive with data 0 and byte
                          enables 0, and complete the write
========================  ============================================================

The mesh holds 8 rsp credits for each port, and the response loop through the
block is 10 cycles, so a port takes at most 0.8 response flits a cycle
sustained (the Zingel-CDS specification, section 3.2).

6 Hand-off views
================

6.1 Files
---------

make handoff writes the views of the two revisions that carry the repairs,
f1125_r (section 13) and base_r (section 14), one folder a level, into
build/handoff/REVISION/LEVEL. HANDOFF_REVISIONS names one of them to deliver
it alone. The earlier revisions are not delivered from this commit. Each is
delivered by make handoff at its own commit, with HANDOFF_REVISIONS naming it
where it is not that commit's default: base and eco (release 1.0) at commit
f27b3fb, eco_c and eco_abc (release 1.1) at fa5ad05, f1125 (release 2.0) at
becf710 and f1125_d at 1a1f600. The files of a level are listed below.

==================  ==================  ========================================
File                Corners or modes    Contents
==================  ==================  ========================================
LEVEL.gds           none                merged layout of the level. The SRAMs are
                                        black boxes, since the platform has no
                                        layout for them
LEVEL.lef           none                outline, signal pins on their edges and
                                        layers, obstructions
LEVEL.CORNER.lib    slow (SS, 0.63 V,   port timing and capacitance, each corner
                    100 C), typical,    written in a session of its own. Arcs
                    fast (FF)           through the SRAMs are estimates
LEVEL.v             none                final netlist
LEVEL.spef          maximum RC          parasitics of the level
LEVEL.MODE.sdc      func, shift         standalone constraints (section 6.3)
pins/               one file an edge    pin order (section 6.2)
LEVEL.timing.rpt    both modes, SS,     worst setup and hold slack with their
                    TT and FF           paths, mean clock arrival and skew, from
                                        the level's sign-off run
LEVEL.ir.rpt        none                static IR drop of each supply net, from
                                        the same run
SOURCES             none                revision, commit, layout, sign-off run
                                        and constraints that the folder was made
                                        from
MANIFEST.sha256     none                checksum of every other file
==================  ==================  ========================================

No separate scan-chain file is written. The scan chains are described in
section 8. Figures that rest on the SRAM's timing are estimates, because its
Liberty view is typical only. The block's Liberty and its timing reports say so.

6.2 Pin orders
--------------

pins/pins_north.csv, pins_west.csv, pins_east.csv and pins_south.csv list
every signal pin of the level on that edge, one line a pin with its index,
name, layer and centre (x_um, y_um) in the level's coordinates. The west and
east edges run from north to south, and the north and south edges from west to
east. An edge without pins has the header line alone.

6.3 Standalone constraints
--------------------------

The committed constraints count every port budget from the mean clock arrival
at the level's registers (the Zingel-CDS specification, section 9), through a
helper of the sign-off machine that picks, once the clock tree is built, the
register clock pin nearest that mean. The delivered SDC needs no helper.
scripts/handoff_sdc.tcl reads the committed file in the router on the level's
final netlist and SPEF, with the tree taken as built and the slow, typical and
fast libraries loaded, and writes the constraints back as plain SDC. Every port
delay there names its clock and reference pin (-clock fclk -reference_pin PIN),
every port is named, and the clocks are propagated. The file's header gives the
committed file, the layout, their checksums and the commit.

OpenSTA passes no clock edge through a clock gate whose enable or test enable
is held at 1. In shift mode the committed constraints hold test_mode at 1, and
test_mode reaches the test enable of every clock gate in the partitions (in the
mesh port unit through an inverter pair for 282 of its 332 gates). The
delivered file therefore sets that case analysis on the other pins that
test_mode reaches, inverted where it must be, and leaves the gates' test
enables free. The gates pass the clock either way,
and the only checks that this adds are those of the gates' enables. The
generator stops if a gate's test enable is still held at 1 afterwards, as it is
when the enable reaches the gate through logic. The header of such a file says
how many gates were freed.

The reference pin is chosen over the three corners at once, while the sign-off
run chooses one for each corner in a session of its own. A timing run on the
delivered file can therefore differ from the sign-off figures by the gap
between the two registers' clock arrivals.

6.4 Checks
----------

make handoff delivers a level only when its inputs are current. Every file must
be present, the views must match the stamp of their inputs, and the level's
sign-off run must have passed, must have read exactly the delivered layout (at
the top also the delivered partitions' views), and none of the files that it
read may have changed since. Otherwise the level gets no folder, every cause is
printed and the target fails. The make variables HANDOFF_LAYOUT_REVISION_LEVEL
and HANDOFF_SIGNOFF_REVISION_LEVEL name other layouts and sign-off runs, and
HANDOFF_REVISIONS and HANDOFF_LEVELS choose what is built.

make handoff-check reads each delivered SDC in OpenSTA on the delivered netlist
and SPEF, with no helper loaded. OpenSTA must hold the same constraints as the
session that generated the file, line for line, and must see the rising edge of
the clock at every reference pin and corner, since a timer that does not drops
the port delays that count from that pin without a message. The router reads
the delivered file too, and its worst setup and hold slack at each corner must
match the generating session's within 1 ps. make handoff-selftest runs the bad
inputs: a delivered SDC with one delay 40 ps later, one whose reference pin
sees only the falling clock edge, one that holds a clock gate's test enable at
1 again, a netlist whose test enable reaches the gate through a NAND gate,
which the generator must refuse, and a level whose files, views and sign-off
run are out of date.

OpenSTA's slacks are listed beside the router's but not judged, because the
two timers read the delivered port delays differently. Every output delay
counts from the clock arrival at a reference pin. The router times that
arrival as a capture clock, early for setup with credit for the clock path
that it shares with the launching register, and late for hold. OpenSTA and the
sign-off run take the late arrival for setup and the early one for hold, with
no credit. Cell delays, wire delays, slews, loads and the constraints agree
between the two. At the mesh port unit's slow corner the router's required
time on output paths is therefore 40.5 ps earlier (52.8 ps between early and
late arrival less 12.3 ps of credit), and the router reads -17.0 ps on 905
mesh outputs, worst at mesh3_wdat_flit[10], where OpenSTA reads +23.4 ps and
the sign-off run +23.3 ps (run handoff_5). The block is judged on the sign-off
figures. An integrator who reads the delivered files in the router should
expect its output budget paths to read that much lower, and the router's
reading is the more pessimistic of the two. Agreement of OpenSTA's slacks with
the generating session within 1 ps is therefore not claimed, and the check
rests on the constraints that OpenSTA holds and on the router's slacks instead.

With the gates' test enables left free, OpenSTA clocks every register of the
delivered partitions in both modes except the pair slice's 4 spare flops, whose
clock pins are tied low, as the router does (make handoff-unclocked, run
handoff_4). In run handoff_3, before this change, OpenSTA left 3,628 of the
slice's 5,373 registers and 11,076 of the mesh port unit's 12,328 without a
clock in shift mode, and the partitions' shift SDCs failed the check. The
state of the last hand-off is recorded in run handoff_4.

7 Power
=======

The block has one supply pair, VDD and VSS. The partitions' grids are joined to
the top's M8 and M9 straps inside the block, and the chip connects only to the
M9 straps. The M9 straps are 2 um wide on a 6 um pitch for each net, VDD
centred at x = 5.8 + 6k um and VSS at x = 2.8 + 6k um, and the M8 straps are
alike in y from y = 1.8 um. M7 straps at 5.4 um pitch cross every partition and
land on each pair of its M6 supply pins.

The chip's bump map is not known, so the block is held to one feed model: a
field of 16 um bump pads on a 50 um pitch over the whole block, VDD and VSS
alternating in both directions, each pad landing on every M9 strap of its net
beneath it. The pattern is an assumption of these notes, taken as a typical
fine-pitch flip-chip bump field over a logic block. Each net has one pad per
5,000 um2 of the block, against one per 3,200 um2 in the 40 um pattern that the
first layouts assumed. The block's static IR analysis takes these pads as its
only sources. The pad centres are listed below, snapped to the middle of two
straps of the pad's net. A VDD pad stands where the column and row numbers
(from 0) add up to an even number, and a VSS pad where they add up to an odd
one.

=====  ============================================  =====
Axis   Pad centres (um)                              Count
=====  ============================================  =====
x      18.8, 68.8, 118.8, 168.8 before snapping;     4
       VDD pads at 20.8, 68.8, 116.8 and 170.8,
       VSS pads at 17.8, 71.8, 119.8 and 167.8
y      25, 75, 125, 175, 225, 275                    6
=====  ============================================  =====

This gives 12 VDD pads and 12 VSS pads. scripts/bump_sources.py writes the
sources of the top's sign-off configuration from this pattern, and make
ir-sensitivity judges the same layout under other patterns. The drop under
each is listed below, with the block's share of 2.2% at the top (the
partitions keep 0.8% each of the 3% limit).

=============================================  ==========  ==========  ===============
Bumps                                          VDD (%)     VSS (%)     Run
=============================================  ==========  ==========  ===============
16 um pads on a 50 um checkerboard (model)     1.73        1.47        signoff_clean_1
16 um pads on a 40 um checkerboard             1.33        1.14        zingel_cds_ir_2
16 um pads on a 60 um checkerboard             2.23        2.00        zingel_cds_ir_2
9 VDD and 9 VSS sites on a 60 by 100 um grid   1.98        1.48        zingel_cds_ir_2
=============================================  ==========  ==========  ===============

The 60 um pattern (8 VDD and 7 VSS pads) misses the top's share by 0.03% on
VDD, so the block needs bumps about as dense as the 9-site pattern or denser. If the chip's bumps are
sparser than the model, the drop must be judged again with the chip's pattern
before the block is accepted.

8 Scan
======

The block has eight scan chains, one for each scan_in and scan_out bit, listed
below.

=====  ================  ======  ======
Chain  Level             Clock   Flops
=====  ================  ======  ======
0      u_slice0          fclk    5,365
1      u_slice1          fclk    5,365
2      u_slice2          fclk    5,365
3      u_slice3          fclk    5,365
4      u_mesh            fclk    6,162
5      u_mesh            fclk    6,162
6      top               fclk    2,173
7      top               sclk    21
=====  ================  ======  ======

In shift, test_mode and scan_en are 1 and both clocks come from the tester at
100 MHz. test_mode holds the block's resets inactive. Scan inputs and outputs
are timed at 40% of the shift period. The chains are built of SDFHx1 flops,
which have only an inverted output, so a chain inverts once at every flop and
the polarity at scan_out depends on the chain's length. The scan-chain view
gives the order and length of each chain. The reset synchronizers and the first
stage of every synchronizer are not on the chains. In functional operation
test_mode and scan_en must be held at 0.

9 Safety-island outputs
=======================

si_fault and si_fault_status[3:0] are driven from sclk registers and have a
1.8 ns output budget. The safety island samples them on sclk. A fault of pair p
sets si_fault_status[p] within 12 sclk cycles, and the bit stays set until
software clears the fault and the sclk side has seen it (the Zingel-CDS
interface, section 7.2). si_fault is the OR of the four bits. Both outputs are
reset by srst_n alone, and a reset by frst_n never clears a raised fault. In the
revisions with ECO B the drain-mismatch flags also hold a pair's bit set until
software has cleared them (section 10.1).

10 Revisions
============

The block has four revisions with the same ports, two in each release. Release
1.0 has the base revision and eco, which carries ECO A in every pair slice and
ECO B in the top. Release 1.1 adds ECO C to the pair slices of both, as eco_c
(base and ECO C) and eco_abc (ECO A, ECO B and ECO C), and leaves their tops
and the mesh port unit as they were (the Zingel-CDS interface, section 9).
Nothing at the ports changes, so the edges, pin orders, budgets and
obligations above hold for every revision, except the request share of
section 4.1, which binds release 1.0 only. What differs is listed below.

===========================  ==============  ==============  ==============  ==============  ======================
Item                         base            eco             eco_c           eco_abc         Given in
===========================  ==============  ==============  ==============  ==============  ======================
release                      1.0             1.0             1.1             1.1
pair slice, top              base, base      ECO A, ECO B    base + C, base  A + C, ECO B    specification, 13
DRAIN_FLAG (0x20)            reserved        drain-mismatch  reserved        drain-mismatch  interface, 8.5
                                             flags                           flags
CREDIT_FREE_MIN              1               4               1               4               interface, 3.4
last free tracker entry      core 0 first    core 0 first    by turns        by turns        interface, 3.4
request share rule           section 4.1     section 4.1     none            none            section 4.1
latency, write throughput    7, 6 and 5      the same        the same        the same        specification, 13
                             cycles, 64
                             bytes a cycle
pair slice cells changed     none            152 (0.73%)     142 (0.68%)     162 (0.77%)     runs eco_clean_1,
                                                                             against eco's   eco_c_1
top cells changed            none            65 (0.47%)      none            none            run eco_clean_1
spare gates and flops left,  14 and 4        2 and 4         2 and 3         2 and 3         run eco_c_1
a pair slice
spare gates and flops left,  14 and 4        3 and 0         14 and 4        3 and 0         run eco_c_1
the top
===========================  ==============  ==============  ==============  ==============  ======================

A spare is counted as left while every input is still on its kit's tie net.
The mesh port unit carries no spare cells in any revision. A later metal-only
change therefore has, in each pair slice of either release 1.1 revision, 2
spare gates (of the kit's NAND2, NOR2, INV, BUF, AO22, OA21 and XOR2, one
each in two kits) and 3 spare scan flops. The top has 14 gates and 4 flops in
eco_c and 3 gates in eco_abc. The spare flops' clock and scan pins are tied
low, so a flop taken from them must be clocked from the nearest leaf of the
tree and stitched into a chain, as ECO B and ECO C did. The gates of the
cones that the ECOs replaced stay in place, driving nothing, 85 a slice in
eco_c and 98 more in eco_abc, and can be rewired too, though they are not
listed as spares.

10.1 Drain-mismatch flag
------------------------

ECO B adds DRAIN_FLAG at offset 0x20 of the AHB-Lite port, with one flag for
each pair. A flag records a lockstep mismatch of its pair that comes while the
pair drains for a mode switch. FAULT_STATUS latches that mismatch as MISMATCH
like any other, and the flag tells it apart. While a pair's flag is set, the
pair's si_fault_status bit stays set after FAULT_CLEAR, so software that handles
the fault of a pair after a switch reads DRAIN_FLAG and clears both the fault
and the flag. srst_n clears the flags and frst_n keeps them. The flag's fields,
its cycle rules and its order against FAULT_CLEAR are those of the Zingel-CDS
interface, sections 7.2 and 8.5, and its design is given in the Zingel-CDS
specification, section 13.2. They are not repeated here.

11 Speed grade 1.125 GHz
========================

Release 2.0 delivers revision f1125, the RTL of eco_abc (ECO A, ECO B and ECO
C) built from synthesis at an fclk of 1.125 GHz (888 ps), for the SoC's faster
speed grade (the Zingel-CDS specification, section 18). Its ports, registers
and behaviour are those of eco_abc, so sections 2 to 9 and the eco_abc column
of section 10 hold for it, with the exceptions below. Releases 1.0 and 1.1
stay available for the 1.0625 GHz grade.

11.1 What differs
-----------------

The differences from release 1.1's eco_abc are listed below.

=============================  ==============================================  ======================
Item                           f1125                                           Given in
=============================  ==============================================  ======================
fclk                           1.125 GHz, 888 ps; sclk and scan shift as       specification, 18.1
                               before
chip port budgets              unchanged in absolute time: core 380 ps, mesh   section 2
                               470 ps, AHB-Lite 500 ps, si\_ 1.8 ns
pins                           release 1.1's outline, pin names, layers,       make top-pins-check
                               shapes, edges and order, 0 differences over
                               6,039 pins
partition budgets              inside the block only; slice core outputs 625   specification, 18.3
                               ps, mesh outputs and mesh port unit status 615
                               ps
write throughput               64 bytes a cycle, 72 GB/s                       specification, 18.1
latency                        7 and 6 cycles, as before                       specification, 7
spare cells                    spread over every level (section 11.2)          specification, 18.6
layouts                        new at every level, built from synthesis        run f1125_1
=============================  ==============================================  ======================

The clocks, power and static drop of each level, read by the whole sign-off
run of its layout (run f1125_2), are listed below beside release 1.1's. Times
are in ps, with insertion delays counted from the level's own clock pin or
port as in section 3.1, and power is at the sign-off command's corner.

==============  =====  =====  =====  ====  ===========  ===============  ===============
Level           SS     TT     FF     Skew  Port spread  Power (mW),      IR drop VDD,
                                                        f1125 and 1.1    f1125 and 1.1
==============  =====  =====  =====  ====  ===========  ===============  ===============
pair_slice      204.4  148.6  118.1  14.9  7.0          45.9, 44.2       0.48%, 0.47%
mesh_port_unit  293.5  218.8  177.8  20.7  11.0         51.7, 49.8       0.50%, 0.48%
zingel_cds      408.1  304.8  246.6  6.2   2.1          244.3, 234.9     1.80%, 1.73%
==============  =====  =====  =====  ====  ===========  ===============  ===============

The top's power includes the partitions'. The mesh port unit's request and
write data output registers lead its mean by up to 11.0 ps, where release 1.1
had them behind it (specification, 18.4). The top balances each partition on
its registers' mean arrival with no lead, so for the chip's clock tree the
block is one fclk sink of about 408 ps at SS and 247 ps at FF, and one sclk
sink of 77 ps and 44 ps.

11.2 Spare cells
----------------

Each level of f1125 carries spare cells for a later metal-only change, spread
over its core off the SRAMs. A gate kit holds one each of the 12 kinds that
ECOs A to C took and a TIELOx1 that holds all of the kit's inputs low. Each
spare scan flop (SDFHx1) has a tie of its own holding its data, scan, scan
enable and clock pins low, and stays off the scan chains. A flop taken for an
ECO is clocked from the nearest fclk leaf buffer, and each stands within the
reach given below of a leaf buffer that drives fewer sinks than the largest
leaf of its level. The spares of each level, as make spare-check read them on
the layouts of run f1125_1, are listed below. Their power is the leakage of
cells whose inputs are tied, at the typical corner. No spare switches, so they
add no dynamic power.

.. Generated by scripts/spare_table.py from the spare-check reports of run f1125_1.

.. list-table:: Spare cells of each level
   :header-rows: 1

   * - Level
     - Spare gates by kind
     - Gates, share of final cells
     - Spare flops
     - Worst flop reach (um)
     - Area (um2)
     - Typical leakage (nW)
   * - pair slice
     - 11 each of AND2x2, AND3x1, AO21x1, AO221x1, AO32x1, FAx1, INVx1, NAND2x1, NOR2x1, OA21x2, OR2x2, XOR2x2
     - 132 of 21,336 (0.62%)
     - 8
     - 10.1
     - 18.0
     - 19.9
   * - mesh port unit
     - 23 each of the same
     - 276 of 48,819 (0.57%)
     - 16
     - 6.5
     - 37.4
     - 41.4
   * - top
     - 7 each of the same
     - 84 of 14,819 (0.57%)
     - 8
     - 8.0
     - 12.7
     - 13.5

The four slices together carry 528 gates and 32 flops, and the block 888
gates and 56 flops in all, which cost 122.1 um2 and 0.13 uW of leakage.

12 Revision f1125_d
===================

Revision f1125_d is revision f1125 with ECO D in every pair slice (the
Zingel-CDS specification, section 13.5). Its ports, pins, port budgets, clocks
and timing obligations are f1125's, so section 11 holds for it with the
differences below. It has the three faults that revision f1125_r repairs
(section 13).

12.1 What differs
-----------------

ECO D bounds the wait of a split pair's core for the last free tracker entry.
In revision f1125 the core whose turn it is keeps that entry while it claims,
for as long as its queue threshold holds it back, which the mesh's write-data
credits decide. In f1125_d it keeps it for at most 24 held cycles in which it
waits on its threshold alone while the other core is ready, after which the
other core gets the entry once and the turn stays where it was. The bounds at
the ports are given in the Zingel-CDS interface, section 3.4. The differences
from release 2.0's f1125 are listed below.

=============================  ==============================================  ======================
Item                           f1125_d                                         Given in
=============================  ==============================================  ======================
last free tracker entry        by turns, held for the turn's core for at       interface, 3.4;
                               most 24 held cycles; the reader's request       specification, 13.5
                               credit 26 cycles after the entry is freed
turn holder's wait             ECO C's bound plus at most one release          specification, 13.5
registers                      7 more a pair slice (turn_held_q,               specification, 13.5
                               turn_wait[4:0], turn_hold_due)
ports, pins                    unchanged, 0 differences over 6,039 top pins    make top-pins-check
latency, write throughput      7 and 6 cycles, 64 bytes a cycle, as before     specification, 13.5
pair slice layout              release 2.0's with ECO D laid under the ECO     run eco_d_1
                               rules: 41 cells changed (0.19%), no base cell
                               moved, floorplan, pins, SRAM places and clock
                               tree kept
top and mesh port unit         f1125's layouts; the top's views and GDS are    run eco_d_1
                               made again with the new slices
timing views                   the slice's and the top's new, one session a    make handoff
                               corner; the mesh port unit's f1125's
=============================  ==============================================  ======================

ECO D was first laid as a metal-only change on the slice's spare cells. It
missed 888 ps, because its held condition reads both cores' readiness, which
the slice has only on the decision stage's critical nets, and the nearest
spares lie 8 to 10 um from them (run eco_d_1). The laid revision therefore
adds 23 cells and sizes 11 beside its 20 spares. A later change that must
stay metal-only should not read nets of the decision stage's critical paths.

12.2 Spare cells left
---------------------

The spares that ECO D took and those that are left, as make spare-check read
them on the f1125_d layouts, are listed below. A spare counts as left while
every input is on its kit's tie and its output is open. The gates taken are
named by the cells they now are, since the ECO rules let a spare take another
cell of the same pins (an OR3x1 on an AND3x1's place, say).

==============  ==========================================  ==============  ============
Level           Taken by ECO D                              Gates left      Flops left
==============  ==========================================  ==============  ============
pair slice      18 gates (7 AND2x2, 1 AND3x1, 2 AO21x1,     114 of 132      6 of 8
                2 AO32x1, 2 INVx1, 1 NOR2x1, 1 OR2x2,
                1 OR3x1, 1 XOR2x2) and 2 flops
mesh port unit  none                                        276 of 276      16 of 16
top             none                                        84 of 84        8 of 8
==============  ==========================================  ==============  ============

A change of ECO D's size needs about 40 gates and 7 flops in the slice. The
114 gates left would hold its logic, but only 6 spare flops are left, and as
ECO D showed, logic that reads the decision stage's critical nets cannot close
888 ps on spares that lie 8 to 10 um from it. Such a change needs the ECO
rules. The mesh port unit and the top keep all their spares.

12.3 Partition budgets and their context
----------------------------------------

The partition budgets of specification 18.3 stay as they are in f1125_d. They
were read again on the f1125_d layouts off flat timing (make eco-d-budgets,
the flow's extraction), and the classes whose context lies outside its budget
are listed below, with the figure that the context has. Times are in ps
against the partition's mean clock arrival: the latest input arrival or the
time that the top takes behind an output at SS, and the earliest input
arrival at FF.

==============  ==========================  ===========  ==============
Partition       Class                       Budget       Context
==============  ==========================  ===========  ==============
pair slice      core inputs, earliest       0            -41.3 (SS), -22.7 (FF)
pair slice      sts outputs                 590          605.2
pair slice      scan inputs                 355; 0       545.4; -11.0
mesh port unit  mesh outputs                615          621.4
mesh port unit  mesh inputs, earliest       0            -44.9 (SS), -28.7 (FF)
mesh port unit  spine inputs, earliest      5            3.2 (FF)
mesh port unit  scan inputs                 355; 0       383.1; -44.7
==============  ==========================  ===========  ==============

Every other class lies inside its budget, among them the slice's core outputs
at 615.4 against 625 ps. A partition judged alone against these budgets
therefore passes where its context is harder, and the paths that cross these
pins are judged whole instead, by flat timing over the three levels, which
passed on the f1125_d layouts with at least 3 ps of hold at FF, setup at least
0 and both modes on the flow's extraction (make eco-d-checks). The top's whole
sign-off run of f1125_d has not been completed (run release_4). An integrator
who times a delivered partition alone should take the context figures above
in place of the budgets. The scan inputs matter in shift mode only, which
flat timing also covers.

13 Revision f1125_r
===================

Revision f1125_r is revision f1125_d with three repairs, and make handoff
delivers it by default together with revision base_r (section 14). Every
level was laid out again from synthesis at the grade's period with release
1.1's pins, so its ports, pins, port budgets, clocks and timing obligations
are f1125's and section 11 holds for it with the differences below. The
earlier revisions are delivered at their own commits (section 6.1) and have
the three faults (the Zingel-CDS interface, section 9).

13.1 What differs
-----------------

The repairs change what software and the chip see in three places. A RESTART
holds the pair's snoops until the next RESUME and takes a pair in RUN to
WAIT_RESUME, in which the released cores send as in normal operation, so the
restart procedure of section 4.3 ends with a RESUME write at any time after
the release. In split mode each core's responses leave the slice in order
apart from the other core's credits. Each reset acts at the third rising edge
at which it is low, on every register of its domain at once, and leaves reset
as before. The differences from f1125_d are listed below.

=============================  ==============================================  ======================
Item                           f1125_r                                         Given in
=============================  ==============================================  ======================
restart                        snoops held from r + 5 to RESUME, and           interface, 3.6 and 6;
                               WAIT_RESUME shown from RESTART to RESUME. The   sections 4.2 and 4.3
                               cores' flits are taken as in RUN from r + 2,
                               and software releases the cores and writes
                               RESUME at any later time
responses in split mode        in order for each core; a core without rsp      interface, 8.4;
                               credits holds back none of the other core's     specification, 3.8
                               responses while the 8 shared entries have room
reset entry                    at the third rising edge at which frst_n or     interface, 2.2
                               srst_n is low; outputs unknown after power-up
                               until then
reset constraints              frst_n and srst_n take an input delay of 0 on   constraints/f1125_r
                               fclk beside their 888 ps bound, since they
                               now reach a sampling first stage
registers                      about 100 more a pair slice (each core's list   specification, 3.8
                               of response entries), 4 more at the top (one
                               restart flag a pair)
ports, pins                    unchanged, 0 differences over 6,039 top pins    make top-pins-check
latency, write throughput      7 and 6 cycles, 64 bytes a cycle, as before     bench test=latency
layouts                        every level from synthesis; 22,174 cells a      run f1125_r_3
                               slice, 15,085 at the top; the mesh port
                               unit's layout equals release 2.0's
timing views                   every level's new, one session a corner         make handoff
=============================  ==============================================  ======================

13.2 Spare cells
----------------

Each level carries the spares of section 11.2 under the same rules, as make
spare-check counts them (run f1125_r_3). The table below gives them.

==============  ===========================  ===========  ========================
Level           Spare gates                  Spare flops  Farthest flop from a leaf
==============  ===========================  ===========  ========================
pair slice      132 (0.60% of 22,174 cells)  8            9.1 um
mesh port unit  276 (0.57% of 48,819 cells)  16           6.5 um
top             84 (0.56% of 15,085 cells)   8            10.7 um
==============  ===========================  ===========  ========================

13.3 Partition budgets and their context
----------------------------------------

The partition budgets of specification 18.3 stay as they are. They were read
again on the f1125_r layouts of run f1125_r_3 off flat timing with the
sign-off extraction (make f1125_r-port-budgets), and the classes whose
context lies outside its budget are listed below, as in section 12.3, in ps
from the partition's mean clock arrival. The slice's status outputs (576.0
ps), the mesh port unit's mesh outputs (588.0 ps) and spine inputs (8.5 ps at
the earliest, at FF) and the synchronized reset inputs (at most 187.4 ps
against 300) lie inside theirs.

==============  ==========================  ===========  ==============================
Partition       Class                       Budget       Context
==============  ==========================  ===========  ==============================
pair slice      core inputs, earliest       0            -45.3 (SS), -25.9 (FF)
pair slice      core outputs, latest        625          663.4 (SS, slices 2 and 3)
pair slice      scan inputs                 355; 0       534.2 (SS); -7.4 (FF)
mesh port unit  mesh inputs, earliest       0            -51.9 (SS), -26.7 (FF)
mesh port unit  scan inputs                 355; 0       386.5 (SS); -24.4 (FF)
==============  ==========================  ===========  ==============================

Flat timing over the three levels judges the paths that cross these pins
whole, and passed on the f1125_r layouts with setup at least 0 and at least 3
ps of hold at FF in both modes (make f1125_r-checks, run f1125_r_3). An
integrator who times a delivered partition alone should take the context
figures above in place of the budgets.

14 Revision base_r
==================

Revision base_r is the base revision with the three repairs of revision
f1125_r, made by the same RTL patch, and make handoff delivers it by default
together with f1125_r (section 6.1). The repairs change what software and the
chip see in the same three places as in f1125_r (section 13.1): the restart,
the order of each core's responses in split mode and the reset entry. Outside
the repairs base_r behaves as the base revision. Its CREDIT_FREE_MIN is 1,
DRAIN_FLAG is reserved and reads 0, and the last free tracker entry goes to
core 0 first, without ECO C's turns, so the request share rule of section 4.1
binds it (the Zingel-CDS interface, section 9).

Every level is built again from synthesis at the base revision's fclk of
1.0625 GHz (941 ps), with the base revision's settings and floorplan. Each
level keeps the pins of releases 1.0 and 1.1, taken from the same files as
the grade's (make top-pins-check), so base_r drops into the place of either
release. Its ports, pins, port budgets, clocks and timing obligations are
therefore those of the base revision, and so are its targets. Four settings
follow the grade (flow/LEVEL/base_r.tcl): the spare gates and flops are
spread over each level's core as section 11.2 gives, the mesh port unit's
output registers take the stronger clock gates, its router works to the
grade's setup floor at global route, and the top keeps the chip's mesh
outputs out of hold repair. The top's repair on global routes also keeps 10%
of slew margin. The spares of each level are listed below (make spare-check,
run base_r_1).

==============  ===========================  ===========  ========================
Level           Spare gates                  Spare flops  Farthest flop from a leaf
==============  ===========================  ===========  ========================
pair slice      132 (0.61% of 21,790 cells)  8            6.3 um
mesh port unit  276 (0.56% of 49,078 cells)  16           7.5 um
top             96 (0.64% of 15,058 cells)   8            7.1 um
==============  ===========================  ===========  ========================

Its constraints are the base revision's
except at the top's resets. frst_n and srst_n take an input delay of 0 on
fclk beside their 941 ps bound, since they reach a sampling first stage, as
in f1125_r (constraints/base_r). Its views are the files of section 6.1. The
figures of its layouts and sign-off runs are given in the README and the run
record base_r_1.
