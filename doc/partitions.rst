.. ==============================================================
.. partitions.rst   Ports between the top and its partitions
.. ==============================================================

===============================
Zingel-CDS partition interfaces
===============================

1 Levels
========

The top, zingel_cds, holds four pair_slice partitions (u_slice0 to u_slice3)
and one mesh_port_unit partition (u_mesh). Slice p serves cores 2p and 2p+1
and mesh port p. Every partition output is driven from a register, and every
signal between two partitions passes one spine register in the top, so each
crossing of the die has a full cycle. Control and status signals between the
top's mode controller and the partitions are registered at their source.

The instances are made without parameter overrides. The partitions take the
synchronized fclk reset, frst_sync_n, which the top makes with reset_sync and
which is a synchronous, active-low reset in every partition.

2 Pipeline
==========

The registers on each path are listed below, with the level that holds them.
Cycle n is the n-th rising edge after the flit is presented at the block's port.

=====  =========================================  ==================================
Cycle  Request, write data, snoop response        Level
=====  =========================================  ==================================
1      core port register (both cores)            pair_slice
2      compare and credit decision register       pair_slice
3      issue register, drives up\_ ports          pair_slice
4      spine register                             zingel_cds
5      mesh port input register                   mesh_port_unit
6      ID remap and snoop-response merge          mesh_port_unit
7      mesh port output register                  mesh_port_unit
=====  =========================================  ==================================

=====  =========================================  ==================================
Cycle  Response                                   Level
=====  =========================================  ==================================
1      mesh port input register                   mesh_port_unit
2      ID lookup (SRAM read)                      mesh_port_unit
3      output register, drives sP_dn\_ ports      mesh_port_unit
4      spine register                             zingel_cds
5      slice input register                       pair_slice
6      slice output register, drives coreC\_      pair_slice
=====  =========================================  ==================================

=====  =========================================  ==================================
Cycle  Snoop                                      Level
=====  =========================================  ==================================
1      mesh port input register                   mesh_port_unit
2      domain mask and fan-out, drives sP_dn\_    mesh_port_unit
3      spine register                             zingel_cds
4      slice input register                       pair_slice
5      slice output register, drives coreC\_      pair_slice
=====  =========================================  ==================================

Request and write-data credit returns from the mesh pass the mesh port input
register and the spine register, and reach the slice's credit counters. The
mesh port unit holds the mesh's snoop-response credits itself, because it
merges answers and answers fenced and untargeted snoops on its own. A slice
therefore issues snoop responses without mesh credits, and the mesh port
unit's merge table, indexed by snoop ID, always has room for them.
Credit returns toward the mesh (rsp, snp) leave a slice register, pass the
spine register and leave the mesh port unit from its output register.

3 pair_slice ports
==================

The core ports of the slice use the top's names for the pair's two cores with
the local numbers 0 (core 2p, the lead in lockstep) and 1 (core 2p+1). Their
widths and meaning are those of the interface document.

=====================  =====  =====  =====================================================
Port                   Dir    Width  Function
=====================  =====  =====  =====================================================
fclk                   in     1      clock
frst_sync_n            in     1      synchronous reset, active low
test_mode              in     1      test mode (clock gate test enable)
scan_en                in     1      scan shift enable
scan_in                in     1      scan chain input
scan_out               out    1      scan chain output, 0 in RTL
core0\_*, core1\_*     --     --     the 15 core ports of each core
up_req_valid           out    1      issued request
up_req_flit            out    96     request flit, core's txn ID
up_req_agent           out    1      requesting agent
up_req_ott             out    6      tracker entry of the request
up_wdat_valid          out    1      issued write data
up_wdat_flit           out    144    write-data flit
up_wdat_agent          out    1      sending agent
up_srsp_valid          out    1      issued snoop response
up_srsp_flit           out    16     snoop-response flit
up_srsp_agent          out    1      answering agent (core 0 or 1; 0 in lockstep)
up_rsp_credit          out    1      one response buffer freed (credit to the mesh)
up_snp_credit          out    1      one snoop buffer freed (credit to the mesh)
dn_rsp_valid           in     1      response from the mesh port unit
dn_rsp_flit            in     160    response flit, core's txn ID restored
dn_rsp_owner           in     1      owner core (0 or 1)
dn_rsp_ott             in     6      tracker entry of the request
dn_snp_valid           in     1      snoop for the pair
dn_snp_flit            in     64     snoop flit
dn_snp_cores           in     2      cores that receive the snoop (bit 0 core 0)
dn_req_credit          in     1      request credit returned by the mesh
dn_wdat_credit         in     1      write-data credit returned by the mesh
ctl_lockstep           in     1      pair mode in force, 1 lockstep
ctl_lag                in     2      lag in force, L - 1
ctl_drain              in     1      withhold request credits (switch in progress)
ctl_run                in     1      0 while the pair switches or waits for RESUME
                                     without a RESTART: compare off, core flits are
                                     protocol errors
ctl_restart            in     1      one-cycle restart pulse (only when fenced and idle)
sts_idle               out    1      buffer, tracker, delay line, skid and completion
                                     beats empty (fenced pairs count live entries only)
sts_req_idle           out    1      buffer empty and no live tracker entry
sts_credits_home       out    1      every core holds 4 credits on each input channel and
                                     the slice holds 4 rsp and 4 snp credits for each core
sts_fenced             out    1      the pair is fenced
sts_fence_idle         out    1      fenced for six cycles, with nothing outstanding
                                     and the snoop path empty
sts_mismatch           out    1      one-cycle pulse on a lockstep mismatch
sts_error              out    1      one-cycle pulse on a protocol error seen by the slice
=====================  =====  =====  =====================================================

4 mesh_port_unit ports
======================

The mesh ports carry the top's names (mesh0\_ to mesh3\_) and meaning. The
ports toward slice p carry the prefix ``sP_`` and mirror the slice's up\_ and
dn\_ ports: sP_up_* are inputs and sP_dn_* outputs.

=====================  =====  =====  =====================================================
Port                   Dir    Width  Function
=====================  =====  =====  =====================================================
fclk                   in     1      clock
frst_sync_n            in     1      synchronous reset, active low
test_mode              in     1      test mode
scan_en                in     1      scan shift enable
scan_in                in     2      scan chain inputs
scan_out               out    2      scan chain outputs, 0 in RTL
meshM\_*               --     --     the 19 mesh ports of each mesh port
sP_up\_*               in     --     as the slice's up\_ outputs
sP_dn\_*               out    --     as the slice's dn\_ inputs
ctl_lockstep           in     4      mode in force, per pair
ctl_snp_hold           in     4      hold new snoops of the pair ahead of the mask stage
ctl_fence              in     4      the pair is fenced: answer its snoops poisoned, drop
                                     its snoop responses; overrides ctl_snp_hold, so
                                     held snoops are answered too
sts_snp_idle           out    4      no snoop of the pair between the mask stage and its
                                     merged response; snoops held ahead of the mask
                                     stage do not count, since they wait for RESUME
sts_error              out    4      one-cycle pulse on a protocol error of the port
=====================  =====  =====  =====================================================

5 Top functions
===============

The top holds the spine registers, three reset synchronizers (frst_n on fclk,
srst_n on sclk, srst_n on fclk for the fclk side of the fault aggregator), the
AHB-Lite register block, one mode controller per pair and the fault
aggregator. Each synchronizer samples its reset on assertion as on release, so
the synchronized reset is a register output that reaches the partitions on a
timed path. The mode controller's states are RUN, DRAIN, HOLD, SWITCH and
WAIT_RESUME. In DRAIN it asserts ctl_drain; once sts_req_idle it enters HOLD
and asserts ctl_snp_hold; once sts_idle, sts_snp_idle and sts_credits_home hold
together it switches mode and lag in SWITCH and enters WAIT_RESUME with ctl_run
low; RESUME returns it to RUN. A RESTART taken in RUN also enters WAIT_RESUME.
After a RESTART in any state ctl_snp_hold stays asserted until the next
RESUME, and ctl_run is high in WAIT_RESUME, so that the released cores may
send before it.
