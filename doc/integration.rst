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
implementation in the Zingel-CDS specification.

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
order and positions are in the pin-order view (section 6), which the cluster's
boundary must follow where it abuts the block.

3 Clocks and resets
===================

fclk (1.0625 GHz) comes from the fabric and sclk (250 MHz) from the safety
island. They are asynchronous, and no phase or frequency relation between them
is assumed. In scan shift both come from the tester at 100 MHz.

frst_n and srst_n are asynchronous, active low and must be free of glitches.
They may come from any source and be asserted alone, together or in any order.
Their minimum lengths and what each resets are given in the Zingel-CDS
interface, section 2.2, and the lengths count in cycles of running clocks. A
reset applied with a clock stopped takes effect when the clock starts, and its
length counts from then.

The chip's reset sequence is as follows:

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
assumes that each core holds 4 credits on every input channel after reset. A
restart after a fence also needs both cores of one pair held in reset without
frst_n, so the chip provides a reset of each pair's cores under software
control.

4 Obligations of the cores
==========================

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
========================  ============================================================

The mode of a pair changes only through the sequence of the Zingel-CDS
interface, section 6. Software stops both cores' requests and cleans and
invalidates their caches, writes PAIR_MODEp, and waits for WAIT_RESUME. It then
sets the cluster to the new mode and lag and writes RESUME. A flit from either
core between WAIT_RESUME and RESUME is a protocol error, so the cluster's
change of lag must not produce one.

Restart after a fence follows the Zingel-CDS interface, section 3.6. Software
holds both cores of the pair in reset, waits for FENCE_IDLE, writes RESTART and
then releases the cores.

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
order between channels    flits of one agent keep their order on each channel. The
                          order between channels is free, so a write's data can reach
                          the mesh before its request
mesh IDs                  a response carries the mesh ID of its request. A read is
                          answered by len + 1 flits and a write or dataless request by
                          one, and the flit with last = 1 ends the transaction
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

make handoff builds the views of the base revision from its routed layouts,
one folder a level. The views are listed below. The revision with ECO A and
ECO B is not built yet.

================  ==================  ========================================
View              Corners or modes    Contents
================  ==================  ========================================
GDS               none                merged layout of the level. The SRAMs are
                                      black boxes, since the platform has no
                                      layout for them
LEF               none                outline, signal pins on their edges and
                                      layers, obstructions
Liberty           slow (SS, 0.63 V,   port timing and capacitance, each corner
                  100 C), typical,    written in a session of its own. Arcs
                  fast (FF)           through the SRAMs are estimates
netlist           none                Verilog of the final netlist
SPEF              maximum RC          parasitics of the level
SDC               func, shift         the level's constraints in each mode
pin orders        none                one file an edge: every signal pin with
                                      its layer and position, in order along
                                      the edge
================  ==================  ========================================

No separate scan-chain file is written. The scan chains are described in
section 8.

Figures that rest on the SRAM's timing are estimates, because its Liberty view
is typical only. The block's Liberty and its timing reports say so.

7 Power
=======

The block has one supply pair, VDD and VSS. The partitions' grids are joined to
the top's M8 and M9 straps inside the block, and the chip connects only to the
M9 straps. The M9 straps are 2 um wide on a 6 um pitch for each net, VDD
centred at x = 5.8 + 6k um and VSS at x = 2.8 + 6k um, and the M8 straps are
alike in y from y = 1.8 um. The chip's grid is assumed to feed the M9 straps
through bumps of 16 um pads on a 40 um checkerboard of VDD and VSS, each pad
landing on every M9 strap of its net beneath it, and the block's static IR
analysis takes these pads as its only sources. The pads lie on the grid below,
a VDD pad where the column and row numbers (from 0) add up to an even number
and a VSS pad where they add up to an odd one.

=====  ====================================  =====
Axis   Pad centres (um)                      Count
=====  ====================================  =====
x      15, 55, 95, 135, 175                  5
y      20, 60, 100, 140, 180, 220, 260       7
=====  ====================================  =====

This gives 18 VDD pads and 17 VSS pads. A sparser pattern of 9 pads a net
on a 60 by 100 um grid left 2.5% of drop on VDD, and a 50 um checkerboard
2.3% (run zingel_cds_ir_1).

The block's share of the static IR-drop limit of 3% is 2.2% at the top and
0.8% in each partition. If the chip's bump pattern differs, the sites must be
given again and the IR analysis rerun.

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
ECO revision the drain-mismatch flag at DRAIN_FLAG also raises the pair's fault,
and stays raised until software clears the flag.
