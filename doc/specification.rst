.. ==========================================================================
.. specification.rst
.. Design, sizes, floorplan and clocking of the stage
.. ==========================================================================

===============================================
Multicast Replication Stage: Specification
===============================================

1. Description
==============

The multicast replication stage (top module ``mrs``) is one pipeline's stage
of an aggregation switch. It takes one packet descriptor per core cycle,
replicates it to up to 32 egress ports of 25G, applies the group policy to
every copy and returns each descriptor's reference count, in order, to the
buffer manager. At 1.2 GHz one cycle carries one minimum-size frame at
800 Gb/s, so the stage must sustain one descriptor per cycle.

The stage has two levels. Eight identical hardened slices (``mrs_slice``,
instances ``u_slice_0`` to ``u_slice_7``) each serve four egress ports and
hold their own tables. The top level accepts descriptors, broadcasts them to
the slices, sums the slices' copy counts and owns the register port. The kit
is ASAP7 with the ORFS asap7 platform. What is seen at the ports and
registers, including formats, verdict and enforce mode codes, the address
map and the ordering rules, is given in *Multicast Replication Stage:
Interface*.

Figures marked as estimates were made before synthesis and are replaced by
measured ones as the work goes on. Each measured figure names the run that
gave it, from the runs listed below. Every timing and power figure that
depends on the SRAM macros is an estimate, because the kit has typical views
only for them.

.. table:: Runs

   ====  ===========================================  ======================================
   Run   Design                                       Stages
   ====  ===========================================  ======================================
   R001  slice, ``FIFO_DEPTH`` 8                      synthesis, floorplan, power grid,
                                                      scan flop swap, placement
   R002  slice, ``FIFO_DEPTH`` 12, final outline      as R001
   R003  top, on stand-in slice views written from    as R001
         the slice's port list
   R004  top, on views of the placed slice            as R001
   R005  slice, first clock tree and routing          clock tree, routing, GDS, views
   R006  slice, chains reordered by clock leaf        as R005, with repair after extraction
   R007  slice, scan port buffers, grid vias          as R006, signed off
   R008  top, on R006 slice views, 17.28 um channel   clock tree, routing, GDS
   R009  slice, frozen RTL: registered pop, new       as R006
         copy budgets
   R010  top, half stations, on R007 slice views      clock tree, global route (trials)
   R011  top, half stations, on R009 slice views      clock tree, routing, repair after
                                                      extraction, GDS
   R012  top, 23.76 um channel, on R009 slice views   as R011
   R013  both levels from a clean checkout of         as R009 and R011, sign-off and own
         commit a5570b4 (``make signoff``)            checks
   R014  top as R012, desc_valid hold 10 ps, on       as R011
         R009 slice views
   R015  top trial: scan returns at the slice pitch,  as R011 (8 threads)
         west group gated balance, on R009 views
   R016  slice, gated branches balanced against the   as R006, from the clock tree
         register tree
   R017  top, west station on the west line, on R016  as R011
         slice views
   R018  slice R016 with a 10 ps setup margin in the  repair after extraction, GDS, views,
         last repair                                  signed off
   R019  top R017's repair with long wires repeated   repair after extraction, GDS, flat
         (trial)                                      timing
   R020  both levels by make in an empty build        as R009 and R011, sign-off and flat
         folder, a buffer at each shared or long      timing
         slice input
   R021  top R020 with long wires split and           repair after extraction, GDS,
         ``copy_ready`` hold cells in the last        sign-off and flat timing
         repair
   R022  top R021 with LVT on the paths into slice    final stage, GDS, sign-off and flat
         pins under 20 ps of slack                    timing
   R025  both levels and the late change by one       all stages, sign-off of four levels,
         ``make signoff`` from a clean checkout of    own checks; slice signed off, top
         commit 1c33585                               -2.9 ps setup at SS (open)
   R026  late change ECO: held wires take their       route stage of the late change
         patches; later route rounds in own sessions  (diagnostic)
   R027  top without ``copy_ready`` port buffers;     top trial stopped at the repair
         slice taps levelled by RVT trunk buffers;    (-14.1 ps); levelled R025 top
         ECO route judged by sign-off                 +9.2 ps by sign-off; ECO route open
   R028  both levels by ``make signoff`` in a clean   slice signed off; top SIGNOFF OPEN,
         clone, restarted on the top's fixes up to    setup +3.6 ps, hold +12.0 ps, one
         commit 0c6b49b                               slew pin over; flat timing passes
   R029  top slew stage on R028's repair database;    slew stage trial (stopped by memory);
         ECO route rounds on a fresh check            ECO rounds do not converge
   R030  both levels by one ``make signoff`` in a     slice signed off; top passes every
         clean clone, commit 8f3e401, with the top's  check (setup +7.0 ps, hold +7.6 ps);
         slew stage                                   flat shift hold -1.48 ps (open)
   R031  both levels by one ``make signoff`` in a     both levels signed off (top setup
         clean clone, commit 258cedb, scan inputs     +5.6 ps, hold +11.8 ps); flat timing
         repaired 10 ps tighter at the top            passes in both modes
   R032  late change routed with every frozen wire    route and sign-off's routing and drc
         in place and shifted router windows; two     clean; setup and slew open
         repair rounds
   R033  R032's late change with a third round that   changed slice and top after the
         sizes cells on extracted wires               change signed off; flat timing passes
   R034  release 1.0: every level by one ``make       both slices signed off; both tops
         signoff`` with the release bars in a clean    miss setup (-3.4 ps, -0.05 ps) and
         clone, commit 5c83d11                         flat func hold misses (-4.3 ps)
   R035  release 1.1: every level with the release    all four levels signed off (top setup
         bars in a clean clone, commit 09a8e1b; the    +4.6 ps, hold +12.0 ps); flat timing
         slices lag the top's flops, flat hold at SS   passes, hold at SS included
   ====  ===========================================  ======================================

The RTL is frozen at commit ce4000e. It added the half stations and the
registered pop, for the reasons given in sections 3.2 and 4.1. A later
change to the RTL needs a reason from a report, a review or a failing test.

2. Operation
============

2.1 Data flow
-------------

A descriptor enters at the west end of the block and is accepted by the top
level when every slice has a credit for it and fewer than 32 descriptors are
outstanding. The top keeps its handle and sends the whole descriptor east
along the spine, a pipelined bus in the channel south of the slices. Every
slice takes every descriptor.

In a slice, the descriptor's group selects one replication entry, which
holds a field for each of the slice's four ports. Each field with copy valid
set gives a copy, and its sub-interface addresses that port's group table.
The group table entry gives the destination class, enforce mode and VLAN
rewrite index. Unless the enforce mode is off, the destination class and the
descriptor's source class select one 2-bit verdict in the policy matrix,
which is split over four banks by ``dest_class[1:0]``. The decision stage
then sends or drops each copy, counts it as permitted or denied, pushes sent
copies into the port's output FIFO and reports the number sent.

Each slice returns its copy counts in descriptor order. The top adds the
eight counts of the oldest descriptor and sends the sum with the handle.

2.2 Slice pipeline
------------------

The slice's stages are listed below, counted from its input register. A
descriptor passes one stage per cycle unless stated.

.. table:: Slice pipeline

   =====  ===========  ===================================================================
   Stage  Unit         Work
   =====  ===========  ===================================================================
   0      ingress      spine input register, write into the input queue (bypassed when
                       the queue is empty)
   1      ingress      dispatch, replication list address to the macro chosen by
                       ``group[9:8]``
   2      replication  replication word out, 4:1 select over the macros, register
   3      group        four group table addresses, one from each port's field
   4      group        group table words out, register, write into the conflict queue
   5      arbiter      bank requests, conflicts, FIFO entry reservation, grant register
   6      policy       crossbar to the banks, bank addresses
   7      policy       bank words out, verdict select beside each bank, crossbar back,
                       register
   8      decision     enforce mode and verdict, counters, FIFO push, ``count_valid``
                       register
   =====  ===========  ===================================================================

Stages 1 to 4 never stall. The ingress unit dispatches only when the
conflict queue has a free entry for every descriptor that could be between
dispatch and stage 5, counted from the queue's registered free count. The
queue holds the current descriptor in a register and four more in slots,
which is enough that this rule never holds dispatch while stage 5 grants a
descriptor every cycle.

Stage 5 grants the copies of the descriptor at the head of the conflict
queue in waves. Copies that need the same bank go in successive waves, so
each conflict costs one cycle, and a copy whose enforce mode is off makes no
bank request. A wave is granted only when the FIFO room rule of section 2.7
holds. Stages 6 to 8 therefore never stall, which matters because an SRAM
read has nowhere to go if its register is held, and the kit's model returns
X after an idle cycle. Every SRAM read is registered in the cycle after it.
A descriptor's count leaves stage 8 once, with its last wave of copies, and
a descriptor without any copy still gives a count of 0.

The output FIFOs are 64 bits wide with a registered head, so ``copy_valid``
and ``copy_data`` come from registers. ``copy_ready`` drives the pop logic
directly and is the only input of either level that is not registered at
the boundary, because a valid/ready sender must act on the edge of the
transfer.

2.3 Top level and spine
-----------------------

The top holds a credit counter for each slice, a 32-entry handle queue and a
counter of outstanding descriptors. On accepting a descriptor it takes one
credit from every slice and writes the handle into the handle queue. The
spine carries ``spine_valid`` and ``spine_data`` east and is registered at
the west station, at the mid station and at a half station in the middle
of each group of four slices. The west station lies half way between the
west region and the mid station (section 6.1). Every slice's input register is
four cycles from the accept edge.

A slice returns one ``spine_credit`` pulse for each descriptor it
dispatches, and after reset and clear one for each of its 12 input queue
entries. The credits travel west through the same stations to the credit
counters. The top level's own registers are a status register and a 32-bit
count of accepted descriptors.

2.4 Count return
----------------

Each slice's ``count_valid`` and ``count_data`` travel west through the
stations into a 32-entry count queue for that slice. When all eight queues
hold an entry, the top adds the eight heads, pops them with the oldest
handle and registers ``ref_valid``, ``ref_handle`` and ``ref_count``. The
slices stall independently, so their counts for one descriptor arrive in
different cycles, and the per-slice queues restore the alignment. A count
queue never overflows, because it has as many entries as there can be
outstanding descriptors.

2.5 Register bus and clock domain crossing
------------------------------------------

The register port runs on ``clk_csr`` and crosses into ``clk`` once, in the
west region. The crossing carries three levels, each through a two-stage
synchronizer (``mrs_sync``): the port side's request level into ``clk``, and
the core side's acknowledge level and busy level into ``clk_csr``. The busy
level is high from the cycle in which the core side takes a request until
its acknowledge has fallen.

The port side loads its address, write flag and data registers only when it
raises a new request, and holds them while the request is high. The core
side captures them when it sees the synchronized request, so they are stable
for at least two ``clk`` cycles before capture. The read data is held by the
core side while its acknowledge level is high and is captured by the port
side after the synchronized acknowledge. These data paths carry a maximum
delay of one period of the receiving clock in the constraints, with the
handshake as the written reason.

The core side decodes the slice from ``addr[14:12]``, answers the top
level's own registers (slice 7's register space from 0xF00) itself, and
sends every other access along the register bus in the south channel
through the spine's stations. ``cfg_req`` goes only to the addressed slice,
and at most one access is outstanding. Each slice drives ``cfg_rdata`` to 0
except in its ``cfg_ack`` cycle, so the read data are ORed on the way back,
beside the slices and at the stations.

Inside a slice, a replication list or group table access takes a dispatch
slot that the ingress unit leaves free for it. Because stages 1 to 4 never
stall, the access reaches its macro at the stage at which descriptors
address it (stage 1 for the replication list, stage 3 for the group
tables). A policy bank access is a requester at the stage 5 arbiter and wins
the next arbitration, which costs one stage 5 cycle like a conflict.
Counters and the status register are read and written in the decision
unit. No access waits for descriptors, FIFO space or conflicts.

2.6 Resets
----------

Both resets are active low. The kit's scan flops have no asynchronous
reset, so every flop is reset synchronously from a three-flop synchronizer
(``mrs_reset_sync``) on its own clock. Each reset therefore acts at the
fourth edge of its clock after it falls, the clock must run while the reset
is asserted, and a pulse must last at least four cycles.

A core reset (``rst_n``) alone resets the top's core domain and the west
station's valid bits. The west station passes the reset to the mid station
one cycle later, the mid station to the half stations, and each half station
to its slices, which register it once more at their boundary. The slices
therefore enter and leave reset four cycles after the top. Credits and counts return through the same stations,
whose resets follow in the same order, so no count or credit that a slice
sent before its reset reaches the top after the top has left reset. The
spine model found this hazard in a design without that order
(*Multicast Replication Stage: Models*, section 3). The input register of
the descriptor port has no reset, so a descriptor accepted at the edge at
which the reset acts is dropped like any other descriptor in flight
(*Multicast Replication Stage: Interface*, section 9.1).

After the reset each slice writes zeros into all twelve macros, one row a
cycle for 256 cycles, and ignores ``cfg_req`` meanwhile. It then returns its
12 credits, and ``desc_ready`` rises once the top has every credit of every
slice. The top forwards no register access until then. An access that the
reset met is performed again after the clear, which is safe because reads
have no side effects. The staged low word of a replication entry is cleared
to 0. The register port side is not reset.

A register port reset (``rst_csr_n``) alone resets the port side. Its
address, write flag and data registers have no reset, so an access that the
core side may still capture keeps its address and data. The synchronizer of
the busy level resets to busy, and the port side raises no request until the
synchronized busy level is low. A late acknowledge of an access taken
before the reset can therefore never complete the next one. The port side's
internal reset lasts at least two ``clk_csr`` cycles, so that both stages of
that synchronizer hold busy when it ends. The reset synchronizer gives this
for any pulse of the length that the interface requires. Descriptor traffic
is not affected.

No port accepts a transfer while the logic behind it is in reset. The
timing of both resets at the ports is given in *Multicast Replication Stage:
Interface*, section 9.

2.7 Design rules checked by the models
--------------------------------------

The Murphi models of *Multicast Replication Stage: Models* prove the
ordering and the full rate only for a design that keeps the rules below, so
each of them is a design rule of the RTL:

1. The ``desc_ready`` register is computed from the credits and the
   outstanding count after the accept of the same cycle.
2. Each count queue at the top has as many entries as the outstanding
   limit, so a count never meets a full queue.
3. Copies whose enforce mode is off go in the first wave of their
   descriptor.
4. Stage 5 grants a wave only when every port for which the head descriptor
   still holds a copy has a FIFO entry that is neither occupied nor
   reserved by stages 6 to 8, so later waves are never held for FIFO room.
5. A copy that is denied keeps its FIFO reservation until stage 8.
6. A table access waiting for a dispatch slot takes the next slot, ahead
   of a descriptor.
7. A bank write is done at stage 6 and acknowledged only after it, at
   stage 8.

3. Sizes
========

3.1 Memories
------------

Each slice holds twelve SRAM macros, 96 in the stage. The kit's
``fakeram_256x64`` is 16.72 x 42.0 um and ``fakeram7_256x32`` is
8.36 x 42.0 um. Both have every pin on the left edge on M4 and a typical
view only. The kit's simulation models OR a write into the old word, so the
SRAM wrappers carry the project's own models, which overwrite on write and
keep the kit's X on ``rd_out`` after a cycle with ``ce_in`` low.

The memories of one slice are listed below.

.. table:: Memories of a slice

   ================  =====================  ========================================  ==========
   Table             Macros                 Organisation                              Area (um2)
   ================  =====================  ========================================  ==========
   Replication list  4 x fakeram_256x64     1,024 groups, macro ``group[9:8]``,       2,809
                                            row ``group[7:0]``
   Group tables      4 x fakeram7_256x32    one a port, 256 sub-interfaces            1,404
   Policy banks      4 x fakeram7_256x32    128 x 128 classes x 2 bits, bank          1,404
                                            ``dest_class[1:0]``, 256 rows of 16
                                            verdicts
   Total                                                                              5,618
   ================  =====================  ========================================  ==========

The policy matrix holds 32,768 bits, which is exactly four banks of
256 x 32.

3.2 Output FIFO depth
---------------------

``FIFO_DEPTH`` is 12, the default of the slice RTL. A copy holds its FIFO
entry for four cycles after its grant, as a reservation while it is in
stages 6 to 8 and then as an occupied entry until it pops, with
``copy_ready`` high. Stage 5 sees the freed entry two cycles later, because
the pop is registered at the arbiter and the occupancy count is registered.
The pop register keeps ``copy_ready`` off the count's adders, which the top
reaches late after its clock tree (R008). One copy a port a cycle therefore
keeps six entries busy, and a FIFO of ``N`` entries sustains at most
``N/6`` descriptors a cycle.

The throughput against depth is given below, with ``copy_ready`` always
high and no conflicts.

.. table:: FIFO depth and throughput

   ==========  ==========  ===================================================
   FIFO_DEPTH  Throughput  Note
   ==========  ==========  ===================================================
   4           80%         below the requirement, found by the slice pipeline
                           model and by a simulation of the slice's back half,
                           before the pop register
   6           100%        no margin, any extra cycle costs throughput
   12          100%        chosen
   ==========  ==========  ===================================================

The depth was set from the slice's measured size. R001 placed the slice at
depth 8 with 15,111 placed cells. One FIFO entry costs 134.4 of them (64 scan
flops and about 70 cells of select logic), so the placed count follows about
``15,111 + 537.5 x (FIFO_DEPTH - 8)``. The depth may lie between 6 and 12,
and 12 comes nearest the estimate of 24,000 cells, which the slice does not
reach. No logic is added to reach a size.

3.3 Queues and logic
--------------------

The queues and the measured sizes are listed below.

.. table:: Queues and logic

   ==========================  ==============================  ==============================
   Item                        Size                            Note
   ==========================  ==============================  ==============================
   Slice input queue           12 x 64 bits                    section 4.2
   Slice conflict queue        current descriptor register     section 2.2
                               and 4 slots
   Top handle queue            32 x 32 bits                    one entry a descriptor
                                                               outstanding
   Top count queues            8 x 32 x 3 bits                 one a slice
   Output FIFOs, a slice       4 x 12 x 64 bits, 3,072 flops
   Placed cells, a slice       17,225, 3,383.5 um2             R002, section 3.2
   Routed cells, a slice       20,009, 3,939.7 um2             R018, estimate was 24,000
   Cells of the top            12,185 after synthesis          R017, estimate was 12,000
   Routed own cells, top       20,249                          R021
   Routed cells, stage         180,321                         R021 with R018, estimate was
                                                               about 204,000
   ==========================  ==============================  ==============================

The planned sizes are corrected to the measured counts above. The stage
holds 8 x 20,009 + 20,249 = 180,321 routed cells (R021), 12% under the estimate
of about 204,000. A slice comes to 20,009 cells at ``FIFO_DEPTH`` 12, the
largest depth allowed, because one FIFO entry costs about 134 cells and no
logic is added to reach a size (section 3.2). The top's own cells exceed
their estimate of 12,000, because 2,300 of them are port buffers, about
2,800 are scan flops, 908 drive the slices' shared and long inputs
(section 6.1) and the rest of the growth is repair and hold buffers along
the 1 mm south channel. The locked planned sizes (48,000 a slice,
24,000 at the top) are ceilings, and the synthesized counts lie within
them.

4. Latency and throughput
=========================

4.1 Latency
-----------

The latency from the accept edge to the edge at which ``ref_valid`` is
sampled, without conflicts or backpressure, is planned as below. The limit
is 21 cycles.

.. table:: Latency budget

   ==========================================================  ======
   Segment                                                     Cycles
   ==========================================================  ======
   West station (launch), mid and half stations, slice input   4
   register
   Slice input register to ``count_valid`` register            8
   Half and mid stations, west count register, sum, output     5
   register
   Output register to the sampling edge                        1
   Total                                                       18
   ==========================================================  ======

The plan had five spare cycles and one station at mid length. The routed
top (R008) missed setup by up to 130 ps on the paths from the mid station
to the far slices, about 480 um of channel, so a half station was added in
each direction at the middle of its four slices. That took two of the spare
cycles and leaves three. The largest latency measured by the testbench
equals the total (*Multicast Replication Stage: Design Review*, section 3).

4.2 Credit round trip
---------------------

A credit returns to the top in about 10 cycles: launch, mid and half
stations, slice input register, dispatch, credit register, half and mid
stations, west credit register and the ``desc_ready`` register. A slice's
input queue holds 12 descriptors, so the top never runs out of credits while
every slice dispatches one descriptor a cycle.

4.3 Throughput
--------------

Without conflicts and with every ``copy_ready`` high, the stage accepts one
descriptor every cycle, for these reasons:

1. Credits never run out (section 4.2).
2. At most 18 descriptors are outstanding at this rate, and at most 21
   within the latency limit, below the limit of 32.
3. Dispatch is held only by the conflict queue rule, which does not hold it
   at this rate (section 2.2), or by a table access slot.
4. Stage 5 grants every cycle, because a FIFO of 12 entries exceeds the 6
   that full rate needs (section 3.2).
5. Stages 1 to 4 and 6 to 8 never stall.

Each bank conflict and each table access to a slice costs that slice one
cycle. Counter, status and default verdict accesses cost none, because they
are made in the decision unit (sections 2.5 and 11.2). The testbench's
sustained workload measures the rate over at least 2,000 cycles, and it
must reach 99.5%. Its result is given in *Multicast Replication Stage:
Design Review*, section 3.

4.4 Register access time
------------------------

*Multicast Replication Stage: Interface*, section 6.2, bounds an access at
8 ``clk_csr`` periods plus 32 ``clk`` periods, 66.7 ns at the nominal
clocks. The bound is the sum of the allowances below, each the most that
its step may take. A synchronizer step includes one cycle for the phase of
the asynchronous edge.

.. table:: Access time allowances

   ============================================================  =======  =====
   Step                                                          clk_csr  clk
   ============================================================  =======  =====
   ``csr_req`` register to the port side's request level          1
   Request level through its synchronizer                                  3
   Capture of address, write flag and data, slice decode                   1
   Register bus out, west, mid and half stations                           3
   Slice ``cfg`` input register                                            1
   Dispatch slot or bank arbitration, table read and register              5
   Slice ``cfg_ack`` register                                              1
   Return, half, mid and west stations, read data ORed                     3
   Core side acknowledge level                                             1
   Acknowledge level through its synchronizer                     3
   ``csr_ack`` register                                           1
   Sum                                                            5        18
   Bound                                                          8        32
   ============================================================  =======  =====

The dispatch and read step is longest for a group table, which waits at
most one cycle for its slot and reaches its read register four cycles
later. A bank access waits at most two cycles for the arbiter and reads in
three. The 3 ``clk_csr`` periods and 14 ``clk`` cycles left over cover the
slice's own implementation. The falling half
of the handshake takes the same synchronizers and no table access, so it
fits in the same bound. The access times measured by the testbench are
given in *Multicast Replication Stage: Design Review*, section 3.

5. Timing targets
=================

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, hold also at FF,
with extracted parasitics at each level and flat across both. The targets
are listed below.

.. table:: Timing targets

   ==================================  =============================================
   Item                                Target
   ==================================  =============================================
   Setup uncertainty                   25 ps on ``clk``, 100 ps on ``clk_csr``
   Hold uncertainty                    8 ps
   Input delay                         descriptors 375 ps, ``copy_ready`` 330 ps,
                                       register port 2.0 ns
   Output delay                        copies 300 ps, reference count 415 ps,
                                       ``desc_ready`` 375 ps, register port 2.0 ns
   Port driver and load                BUFx2_ASAP7_75t_R, 5 fF
   Scan ports in shift mode            4.0 ns each way at 10 ns
   SLVT cells                          at most 25%
   ==================================  =============================================

The tightest port path is ``copy_ready``, which leaves 478 ps of the
833 ps period, after the input delay and uncertainty, for the north strip,
the derates on the clock paths, the pop logic and the setup of the FIFO
registers. The pop reaches only registers that are clocked with the
slice's other flops (section 3.2).

The slack after placement, with ideal clocks, is given below. Both columns
are estimates, the slice's because its SRAM paths rest on typical views
with a 10% derate, and the top's because it was placed on stand-in slice
views.

.. table:: Timing after placement

   =====================  =========================================  ===============================
   Item                   Slice (R002)                               Top (R003)
   =====================  =========================================  ===============================
   Setup WNS, SS, func    +41.5 ps                                   +1.5 ps
   Setup TNS, SS, func    0                                          0
   Worst setup path       ``copy_ready[0]`` through the FIFO pop     mid station to the spine pins
                          into the arbiter's occupied-entry count    of slice 0
   Hold                   -8.7 ps at FF, ``scan_in`` to the first    +40.8 ps
                          chain flop, not repaired before the
                          clock tree
   SLVT cells             17.6%                                      23.3% of the top's own cells
   =====================  =========================================  ===============================

6. Floorplan
============

6.1 Block
---------

The block lies between the egress queue manager to the north and the
buffer manager to the south. It has four regions, whose sizes and
coordinates after R003 are given in *Multicast Replication Stage: Floorplan
Note*, section 2:

1. The west region holds descriptor ingress, the handle and count queues
   and the sum, the register port and its crossing, and the reset
   synchronizers. The top's own cells fill 38.8% of it after placement
   (R003).
2. The north strip holds the buffers of the 2,112 copy ports. Each slice's
   copy pins cross its north edge directly below the block's pins for the
   same ports.
3. The slice row holds the eight slices with plain channels between them,
   within the 12 um limit.
4. The south channel holds the spine, register bus, credit and count
   return, their stations, and the clock trunk. The mid station is held to
   a window of the channel centred on the clock pin, and each half station
   to a window centred under its four slices. The west station has a
   window 45 um west of the west half station's, about half way between
   the west region and the mid station, because from the west region its
   paths to the mid station crossed 480 um of channel and missed setup by
   up to 184 ps at global route (R010).

Every slice input on a net that feeds several slices, or whose driver lies
more than a slice pitch away, is driven by a BUFx2 of its own placed just
outside the pin, which is the driving cell that the slice's budgets
assume. The station nets end at these buffers and are repaired like any
other net. Without them one inverter drove the spine pins of a half
station's four slices over about 300 um, the far pin saw 750 ps of slew,
and flat timing missed setup by 144.7 ps (R017). The top's own timing did
not show it, because the slice's timing view gives its pins no slew limit
and its setup tables do not reach that slew.

West of the mid station the south channel carries the spine (65), the
register bus out (54 with eight requests) and back (33), the credits and
the counts twice along most of its length, about 360 signals in all. East
of the west station both the links between the west and mid stations and
those between the mid and west half stations run there, and west of it the
links from the west region and those from the west half station to slices 0
and 1. The first
channel of 10.8 um overflowed in global routing around the mid station
(R008), where the read data of all eight slices also met. The read data are
now merged beside each slice, and a channel of 17.28 um routed without
overflow (R008).

The half stations added a third run of the spine and register bus between
the west half station and the mid station, from the west station to the
mid station, from the mid station to the west half station and from there
to slices 2 and 3, with the read data back. At x = 350 um the global routes
of R011 held about 470 nets in the channel against about 570 horizontal
tracks on M2, M4 and M6 after the router's 25% derating, and sent about 70
more east through the north strip and the channels between slices. The
repair put repeaters on those detours, and 121 pins stayed over the slew
limit after routing. The channel is therefore 23.76 um high, about 790
tracks, and in R012 the same cut holds 534 nets in the channel and none
detoured. The block's west edge holds 171 pins and the west end of the
south edge the 39 reference count pins.

6.2 Outline derivation
----------------------

The slice outline is fixed at RTL freeze from the measured standard cell
area and follows the reasoning of *Machine Learning-based feasibility
estimation of digital blocks in BCD technology*, section IV (Model
Implementation). That work judges whether a region can be placed and routed
from its starting row utilization, its number of routing layers and its
shape factor, and its section III also names edge pin density as a
feature. Its thresholds were learned in another technology, so they serve
here as a qualitative check and not as a prediction.

The starting utilization is the area of the netlist's standard cells at
floorplan, with scan flops in and before the clock tree and repair, over
the row area left outside the macros and their halos. Taps and end caps are
not counted, and the target is 53%. The figures below were measured in
OpenROAD on the slice floorplan database at the R002 outline, and the cell
area, row area and utilization equal those in the R002 record. They come
from the netlist and the LEF views alone, so none of them rests on the
typical-only SRAM views and none is an estimate.

.. table:: Slice areas at floorplan (R002)

   ===============================================  ============
   Item                                             Value
   ===============================================  ============
   Cells at floorplan, scan flops in                17,441
   Standard cell area ``A``                         3,396.0 um2
   Macros, all 12                                   5,617.9 um2
   Halos of 1.08 um inside the core                 863.5 um2
   Row area lost to macros, halos and row rounding  6,513.4 um2
   Core area                                        12,925.1 um2
   Row area outside macros and halos                6,411.7 um2
   Starting utilization                             52.97%
   ===============================================  ============

Halos are counted once where two macros stand back to back, and not beyond
the core edges, with which the macro rows lie flush. Cutting the rows at
the halos on the row and site grid loses another 32.0 um2.

The height is set by the macro rows. The core holds the south band of
9.72 um, the lower row of 42.0 um, a middle band of about 5 um, the upper
row of 42.0 um and the north band of 13.50 um, 112.32 um (416 rows) in all.
The width then follows from the area. At 53% the rows must hold
``A / 0.53`` = 6,407.5 um2, and the area lost to the macros hardly changes
with the width, so the core must be
``(6,407.5 + 6,513.4) / 112.32`` = 115.04 um wide. Rounded up to 2,131 sites
this is 115.074 um, and the inset of 1.08 um on every side gives an outline
of 117.234 x 114.48 um. Two lower bounds on the width lie well below it.
The upper row needs 8 x 8.36 um of macros and four pin channels of at least
5 um, 86.9 um in all, and the north edge pins need about 31 um at the pin
plan's minimum of two free tracks a pin. The width that the area requires
therefore widens the pin channels to 12.04 um in the upper row and
24.08 um in the lower row.

The shape factor is four times the normalized area over the normalized
perimeter, with the sides normalized to the longest, which for a rectangle
with sides in the ratio ``r`` (short over long) is ``2r / (1 + r)``. The
slice's ratio of 0.9765 gives 0.988. The edge pins and the tracks open to
them on the pin layers are given below. A track is counted as free when no
supply strap lies within one pitch of it (M5 straps at 2.16 um pitch) and,
on the west and east edges, when no macro with its halo lies beside it.

.. table:: Slice edge pins (R002)

   =====  ====  =====  ===================  ===========  =================
   Edge   Pins  Layer  Pins per um of edge  Free tracks  Free tracks a pin
   =====  ====  =====  ===================  ===========  =================
   North  264   M5     2.25                 1,970        7.5
   South  152   M5     1.30                 1,943        12.8
   West   9     M4     0.08                 462          51
   East   8     M4     0.07                 462          58
   =====  ====  =====  ===================  ===========  =================

The north edge is the densest. Its pins lie over the four port spans of
28.76 um, 2.29 a micrometre there, on the free tracks of those spans. That
is 3.7 times the two free tracks a pin that the pin plan requires, so pin
access does not limit the outline.

The slice routes on six layers (M1 to M6). In the decision tree of the
cited work, regions with a shape factor above 0.7, more than three routing
layers and a starting utilization below 83.6% were all feasible. The slice
lies in that leaf with 0.988, six layers and 52.97%, about 30 points below
the threshold, so the outline is judged routable with room for the clock
tree and hold repair. R007 routed the slice at this outline with no
violations at a final row utilization of 61.5%, and it passes sign-off. The
measured figures therefore confirm the current outline, and no change
follows from them. The netlist of the frozen RTL (R009) holds 17,229 cells
of 3,402.4 um2 at floorplan, 53.07% of the same rows, within the floorplan
check's tolerance of 0.5 points, so the outline stands.

The top outline follows from the slice outline and the top's floorplan
settings. Slices are placed on a grid of 0.432 um in x and 2.16 um in y,
and the die height is a whole number of 0.27 um rows. The west region of
40 um becomes 40.176 um. The slice pitch is the slice width plus a channel
of 8 um, rounded up to the grid, which gives 125.28 um and channels of
8.046 um, within the limit of 12 um. The eight slices end at
40.176 + 7 x 125.28 + 117.234 = 1,034.37 um, and an east margin of at least
2 um on the grid gives a die width of 1,036.8 um. The south channel of
24 um becomes 23.76 um on the slice grid, and with the slice and a north
strip of at least 4 um the height rounds up to 142.29 um, leaving a strip
of 4.05 um. The channel height comes from routing, as section 6.1 gives.
These are the dimensions of the R012 floorplan. Both outlines are given
below.

.. table:: Outlines and die areas

   =====================  ================  ==============  ============  ==============  ====
   Level                  Outline (um)      Die area (um2)  Shape factor  Routing layers  Run
   =====================  ================  ==============  ============  ==============  ====
   Slice (``mrs_slice``)  117.234 x 114.48  13,420.9        0.988         M1 to M6        R002
   Top (``mrs``)          1,036.8 x 142.29  147,526.3       0.241         M1 to M7        R012
   =====================  ================  ==============  ============  ==============  ====

The eight slices cover 72.8% of the block. As a single region the block
would have a shape factor of 0.241, far below the tree's split at 0.7,
which is why it is built as a row of nearly square slices.

6.3 Inside a slice
------------------

Data flows from the south edge to the north edge. The macros form two
rows that lie flush with the core's west and east edges. The lower row holds
the four ``fakeram_256x64`` of the replication list, and the upper row the
eight ``fakeram7_256x32``, the group table and policy bank of each port as a
pair. The two macros of a pair face each other across a logic channel, the
west one mirrored, so that both sets of pins open onto it, and neighbouring
pairs stand back to back. Placement is not bound to regions, so the logic
fills the pair channels, the band between the rows and the bands along the
south and north edges. The band coordinates are given in *Multicast
Replication Stage: Floorplan Note*, section 3.

7. Clocking
===========

``clk`` enters at mid-length of the south edge, under the channel between
slices 3 and 4 (*Multicast Replication Stage: Floorplan Note*, section 4).
The top's tree drives two trunk arms of about 480 um, west and east along
the south channel, on a wide M6 rule, and taps each slice's clock pin on
the slice's south edge. The rule is three times the minimum width, since
the deck forbids even multiples on short M6 pieces and a double width broke
that rule at two jogs (R008). A single trunk from the west end would put
520 to 640 ps of latency and its OCV between the west port registers and
slice 7's copy registers. The two arms halve the longest distance from the
root.

Each slice's clock pin is tapped earlier than the top's own registers at
that point by the slice's insertion delay, taken from the slice's timing
views, less a lag that the flow aims at 10 ps at SS (6.1 ps at FF, the
same share of the insertion delay). In R035 the slices' registers saw the
clock 27.4 ps after the top's at SS and 8.4 ps after at FF, since the
delay stages are set for both corners at once and the final stage only
delays the taps. The ``copy_ready`` budget counts from the mean arrival
at the top's registers when the top is timed alone, and the descriptor
input budget from the mean over the slices' registers when it is timed
flat. With the two levels' registers level, ``copy_ready`` missed setup
into slices 4 and 5 by 3.4 ps and ``desc_valid`` missed flat hold at FF by
4.3 ps (R034), and the lag adds to both. The slice's pin-to-register
latency is written into its budgets. The SRAM clock pins join the register
tree of their slice.

The top's own registers form five groups, each on a head buffer with a
chain of delay stages that holds it back by the slice's insertion delay
less the lag.
The west group (ingress, count return, register port core side) and the
mid station are fed from the root, the west group through a line of trunk
buffers along the channel. Each half station is fed from the branch point
of its trunk arm, which it shares with its four slices, so that a
difference between the two arms after routing reaches the station and its
slices alike. The west station is fed from the end of the west group's
line, back east along the channel, so that its paths into the count queues
share the clock as far as the west group's head. Fed from the west half
station's branch, it shared only the root with them, and the 5% derates on
the rest of both paths cost about 48 ps (R014). The chains are set after
the tree, again on global-route parasitics, and once more on extracted
parasitics after routing. The two trunk arms are not adjusted after
routing. R014 had the west arm's slice pins about 20 ps after the east
arm's at SS and R015 12.4 ps, less than one delay stage: a stage ahead of
the east arm's first buffer made that arm 34.5 ps the later (R015).

Within an arm the taps are levelled at the end. On the extracted wires of
R025 the trunk reached slices 6 and 7 17 ps before the other six at SS
(290.4 against 307.3 to 309.5 ps), which left their ``copy_ready`` inputs
13 ps less setup slack than the other slices' and missed by 2.86 ps. The
final stage gives a trunk buffer whose slice pins all see the clock more
than 4 ps before the target the RVT cell of the same footprint, nearest
the root first, and times again after each swap. The target is the latest
slice pin, or the pin arrival that puts the slices' registers 10 ps after
the top's mean at SS if that is later. On R025's
database it swapped three buffers and the slice pins lay within 307.3 to
311.2 ps (R027). A swap keeps the footprint and the wires, so the
extracted parasitics stand.

The tree builder gives the ungated registers of a clock net a tree of
their own behind a chain of delay buffers, sized from its estimate of the
clock gates' insertion delay. Both levels correct that chain after the
tree until the ungated registers' mean arrival lies within half a buffer
of the gated branches'. Uncorrected, the slice's ungated registers, the
FIFO pointers on its port paths among them, came 31.5 ps after its gated
ones (R009), and the top's ungated west group registers, the count queues
among them, 34.7 ps before its gated handle queue entries (R014).

The 5% derates act only on the part of a path's clock that its launch and
capture do not share, since the pessimism removal gives the shared part
back. The top's registers and the slices' registers are balanced at about
596 ps of insertion at SS (R017), so a path whose clocks part at the root
pays the derates on nearly all of it. The critical paths of R017 are given
below, at SS. The shared part is the pessimism removal over the difference
of the two derates (0.10), and the cost is the late derate on the launch
clock plus the early derate on the capture clock, less the removal.

.. table:: Shared clock and derate cost on the critical paths, R017, SS

   ======================================  =======  ========  ========  ========  ======
   Path                                    Launch   Capture   Shared    Removal   Cost
   ======================================  =======  ========  ========  ========  ======
   west station count data to count        603.4    572.6     431       43.1      15.7
   return (top)
   ``copy_ready`` to slice 7 (top, port    607.1    290.3 at  0         0         about
   budget counted from the mean arrival)            the pin                       59
   west half station spine data to slice   610.0    538.7     240       24.0      33.4
   0 input register (flat)
   ======================================  =======  ========  ========  ========  ======

Launch and capture are the clock arrivals without derates, in ps. The
port path's cost holds the slice's own 289 ps of insertion inside its
timing view, on which the early derate acts as well, which is the 60 ps
that the copy budgets of section 8 set aside. The west station's feed from
the end of the west line raised the shared part of the count path from
96 ps (R014) to 431 ps.

Port budgets count from the mean clock arrival at the registers, so the
registers on port paths at both levels must lie near that mean, on ordinary
leaf branches. The project's skew script measures insertion delay and skew
after the clock tree and on the final database.

``clk_csr`` serves only the register port side in the west region and has
a small tree of its own. It is asynchronous to ``clk`` and no timing path is
checked between them except the held data paths of section 2.5. In shift
mode both clocks run at 10 ns.

8. Slice port budgets
=====================

The slice is one hardened block used in eight places, so each of its port
budgets must hold for the worst instance. A budget is the external delay
that the slice's own timing run applies at its pin, counted from the mean
clock arrival at the slice's registers, which the early tap of section 7
aligns with the top's. After the clock uncertainty of 25 ps, the slice
keeps the rest of the 833.3 ps period. The budgets are derived as follows:

1. Every south-edge port, input or output, leaves 0.60 of the period
   outside the slice. This covers about 60 ps of station clock-to-output,
   about 215 ps of repeated wire over 480 um of the south channel (both
   estimates) and a margin.
2. A copy output leaves the block's output delay of section 5, 35 ps for
   the north strip's buffer and 4 um of wire, 5 ps of clock offset, and
   60 ps for the 5% derates on the clock paths that the top and the slice
   do not share. The top's registers see the clock about 650 ps after its
   pin at SS, and a slice register about as late through the trunk and the
   slice's own tree, so the derates take about 60 ps from a path between
   a port and a slice register (R008, where ``copy_ready`` missed by 57 ps
   with a budget that left this term out).
3. ``copy_ready`` leaves the block's input delay of section 5 and the same
   35 ps, 5 ps and 60 ps.
4. A scan port leaves half the period in ``func``, for the hop across the
   channel to the next slice, and 4.0 ns in ``shift``.

The budgets are set in the slice's constraints and sign-off limits and are
given below. R003 placed the top on stand-in slice views written from the
port list, not from the routed slice, so the budgets are not yet checked
against the slice's own timing.

.. table:: Slice port budgets

   =============================================  =========  ==================  ==================
   Ports                                          Direction  Outside the slice   Left to the slice
   =============================================  =========  ==================  ==================
   ``spine_valid``, ``spine_data``, ``cfg_req``,  in         500 ps              308.3 ps
   ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
   ``rst_n``
   ``spine_credit``, ``count_valid``,             out        500 ps              308.3 ps
   ``count_data``, ``cfg_ack``, ``cfg_rdata``
   ``copy_valid``, ``copy_data``                  out        400 ps              408.3 ps
   ``copy_ready``                                 in         430 ps              378.3 ps
   ``scan_in``, ``scan_out``, ``func``            in, out    416.65 ps           391.65 ps
   ``scan_in``, ``scan_out``, ``scan_en``,        in, out    4.0 ns              \-
   ``shift``
   =============================================  =========  ==================  ==================

The slice's clock insertion delay, which the early tap needs, was measured
on the signed-off slice (R018, extracted parasitics) and is given below.
The clock gates sit on trees of their own, and the ungated registers'
tree is balanced against them (section 7). The registers on port paths lie
within 24.9 ps of the mean at SS, against the limit of 5% of the period
(41.7 ps).

.. table:: Slice clock insertion delay at the flops, R018

   ======  ========  =========  ========  ========
   Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ========  =========  ========  ========
   SS      254       289        318       64
   FF      148       173        198       50
   ======  ========  =========  ========  ========

After routing and extraction, the top's tree (R035) reaches the eight slice
pins between 316.0 and 322.2 ps at SS, and the top's own registers' mean
lies 27.4 ps before the slices' registers' mean (608.6 ps).

9. Power
========

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top's grid, built in R003, has the same rails and straps in
its own regions, M7 straps over the whole block joined to the slices' M6
pins, and M8 and M9 straps fed at the modelled bumps. M8 and M9 carry
nothing else. The bumps are modelled on a 50 um lattice with pads of 16 um,
each as source points along the M9 straps under its pad.

The static IR drop is limited to 3% per rail. The drops of the two levels
add, so the limit is shared as 2.5% at the top and 0.5% inside a slice.
The slice's drop is 0.286% (R018). The top's drop is 1.932% on VDD and
2.267% on VSS (R021), with the slices' power included, 463.4 mW in all at
the workload, or 3.1 W/mm2 (estimate). The 50 um bump lattice therefore
keeps the top within its share.

For IR analysis a ``fakeram_256x64`` draws 1.2 mW and a ``fakeram7_256x32``
0.8 mW at full activity (estimates). A slice's SRAMs therefore draw 4 x 1.2
+ 8 x 0.8 = 11.2 mW, and the stage's 8 x 11.2 = 89.6 mW. At the top, every
slice instance must be given the slice's full-activity power, SRAMs and
logic, taken from the slice's own power run under the sustained workload.
That run gives 56.9 mW a slice, of which 51.5 mW are the SRAMs' Liberty
power (R018, estimate), more than the figures above. The sign-off command
takes that figure for each slice only when the slice's own run judged the
same GDS, and the top's check of the levels fails otherwise, because
without it the top grid would be judged with at least 89.6 mW missing.

10. Test
========

Every flop is a scan flop. The design has two modes, ``func`` and ``shift``,
and both are timed. A slice has eight chains, stitched by placement, with
``scan_in`` on its west edge and ``scan_out`` on its east edge, so that each
chain crosses the channel to the next slice. The top has nine chains. Chains
0 to 7 run through the top's core flops and then through slices 0 to 7 in
order, and chain 8 holds the ``clk_csr`` domain, so no chain crosses between
clocks. The chain lengths are given below.

.. table:: Scan chains

   ==========  =============================================  ======
   Chains      Flops                                          Run
   ==========  =============================================  ======
   Slice 0-7   787 or 788 flops each, 6,302 in a slice        R009
   Top 0-7     378 or 379 top flops each, ahead of slice 0    R011
   Top 8       91 register port flops                         R011
   ==========  =============================================  ======

Clock gates are ICG wrappers (``mrs_clock_gate``) in the RTL, with
``scan_en`` as their test enable. No chain ends on a synchronizer's first
stage, so that stage drives nothing but the second and keeps its full
resolution time.

11. Late change
===============

11.1 Behaviour
--------------

After sign-off a per-port default verdict register is added at slice
register address 0x010, which the frozen design keeps reserved. It holds a
2-bit verdict for each local port with the codes of the verdict table, and
the core reset sets every port to deny. Its fields and read-back are given
in *Multicast Replication Stage: Interface*, section 7.1.

A copy whose group table entry has destination class 0 and an enforce mode
that reads the matrix (1, 2, or the reserved 3) skips the matrix. It makes
no bank request, takes its port's default verdict and is counted on the
permit counter for verdict 1 and on the deny counter for 0, 2 and 3. It is
sent by the rules of its enforce mode, only on permit in enforce mode and
in mode 3, and always in monitor mode. A class 0 copy that is not sent
frees its FIFO reservation at stage 8, as a copy dropped on the matrix's
verdict does.
Stage 5 handles the copy exactly as a copy whose enforce mode is off, so it
is decided in the first wave of its descriptor and never meets a bank
conflict.

Enforce mode off applies no policy. A copy with mode off therefore reads
neither the matrix nor the default verdict, and is permitted whatever its
class, as in the frozen design.

Design rules 3 and 5 of section 2.7 are written for the frozen design and
its models. After the change they read as given below, and the other rules
stand as written.

.. table:: Design rules after the late change

   ====  ====================================================================
   Rule  After the late change
   ====  ====================================================================
   3     Copies that make no bank request, enforce mode off or destination
         class 0 with enforce mode 1, 2 or 3, go in the first wave of their
         descriptor.
   5     A copy that is dropped keeps its FIFO reservation until stage 8 and
         frees it there, whether or not it read a bank.
   ====  ====================================================================

Four class 0 copies of one descriptor are therefore decided in one cycle,
and a class 0 copy and a class 4 copy of one descriptor, which
``dest_class[1:0]`` places on bank 0, meet no conflict. The change adds no
stage and no wave, so the limits of section 4 stand. The sustained workload
must reach 99.5% and the latency must not exceed 21 cycles.

11.2 Register access and copies
-------------------------------

The register lies in the decision unit beside the counters and shares their
decode and read path, so an access to it takes the cycles of a counter
access. The slice registers ``cfg_req`` at edge ``n``, registers the decode
at edge ``n+1``, writes the register or registers the read data at edge
``n+2`` and raises ``cfg_ack`` at edge ``n+3``. The change adds no cycle to
the access time, and the allowances of section 4.4 and the bound of 66.7 ns
hold as they stand.

The register is read at stage 8, in the cycle in which a copy is decided,
and a copy is decided at the edge that counts it and pushes it into its
FIFO if it is sent. A copy decided at edge ``n+2``, at which the write is
done, uses the old value, and a copy decided at a later edge uses the new
value. All class 0 copies of one descriptor are decided in its first wave,
so they use one value. A descriptor accepted after the write's ``csr_ack``
rises reaches stage 8 after edge ``n+2`` and uses the new value, and
descriptors in flight may use either. This rule is the simplest to build,
because the value is neither carried down the pipeline nor held against
stage 5, and a write needs no interlock beyond that of a counter write.

The register is reset with the counters by the slice's reset. Like every
register, it ignores ``cfg_req`` while the slice is in reset and while it
clears its tables, and the reset starts the clear, so a request in the
slice's first cycle after its reset is ignored. The top forwards no access
until every slice has cleared (section 2.6), so an access raised in the
first ``clk_csr`` cycle after a core reset is performed after the clear,
and a read then returns 0.

11.3 Implementation
-------------------

The change is applied as an ECO on the frozen slice's database, and the
changed slice is used in all eight places. The outline and every pin stay
as they are, at least 95% of the frozen instances keep their placement, and
slice and flat timing must close again at the same limits. The ECO adds the
logic below:

1. The register of 8 flops, with its decode (one more select flop) and
   read path, in the decision unit.
2. A class 0 flag a port (``lookup_class_zero``, 4 flops), registered in
   the group table unit with the other lookup fields, since the conflict
   queue's clock gate enables leave no room for the test on the memory's
   output path. The conflict queue takes a flagged copy out of the bank
   requests of both the lookup and the refill, and tests the class again
   on the entry loaded into its current register.
3. A first-wave decide for the copy at stage 5, beside the one for enforce
   mode off.
4. A flag a port from the grant register to stage 8, 12 flops in three
   registers.
5. A select at stage 8 that takes the port's field of the register in place
   of the bank's code when the flag is set. ``verdict_read`` stays clear for
   the copy, which in the frozen design marks a copy with enforce mode off
   and makes it a permit. The flag overrides that meaning for the send, the
   permit and deny counts and the release of the FIFO reservation. The code
   of a bank that was not read is unknown, so the flag must select ahead of
   the permit compare.

In the frozen design every dropped copy had a bank read. A denied class 0
copy is the first dropped copy without one, so the release of its
reservation at stage 8 is new logic. If the reservation leaked, stage 5
would stop granting the port after 12 such copies and ``desc_ready`` would
stay low.

Spare cells and some timing margin are kept near the conflict queue, the
arbiter and the decision unit. The class 0 test lies on the stage 5 paths
from the lookup register to the grant register and to the conflict queue's
clock gate enables, and the select on the path from the verdict register
through the drop to the reservation count.

The flops that the change adds are scan flops, like every flop of the
slice (section 10). The ECO stage stitches them into the chain nearest the
decision logic and leaves the scan pins and their order unchanged. That
chain grows by the new flops, and the chain lengths of the changed slice
are those measured by the ECO run. The scan shift simulation is run on the
changed slice, alone and in the flat top.

The frozen RTL and scripts stay unchanged. The RTL change is a patch in
``eco/`` that make applies to a copy of the RTL in ``build/``. The ECO has
its own sign-off configuration, which judges the patched copy under the
slice's limits. Its ``[frozen]`` table names the frozen slice database as
the start and keeps the pins, their order and the outline.

11.4 Verification
-----------------

The cases that verification of the change must cover are given below. As
for the frozen design, each reset is tested alone, in mid-traffic, and
followed by an access in the first cycle after it ends.

.. table:: Verification cases of the late change

   ===============================  =============================================================
   Case                             Expected
   ===============================  =============================================================
   Default verdict codes            each local port of a slice with each code 0 to 3 and a class
                                    0 copy in enforce mode, sent and counted as permitted for
                                    code 1 only, dropped and counted as denied for 0, 2 and 3
   Class 0 with each enforce mode   mode 0 permitted without a bank read whatever the default
                                    verdict, modes 1 and 3 sent on permit only, mode 2 always
                                    sent, each copy counted by its verdict
   Four class 0 copies              one descriptor decided in one wave, without a bank request
   Class 0 and class 4 copies       one descriptor with both decided in one wave, without a
                                    conflict
   Denied class 0 copies            ``FIFO_DEPTH`` 12, default code 0 and mode 1 on local port
                                    ``p``, at least 24 denied class 0 copies on that port with
                                    ``copy_ready`` low and then high, then one permitted copy,
                                    which must leave, status bit [4+p] clear at the end and
                                    ``desc_ready`` not held low
   Write, read-back, reset value    bits [7:0] read back as written (codes 2 and 3 included),
                                    bits [31:8] read 0, every port deny after a core reset,
                                    access within the bound of section 4.4
   Register in other slices         write and read-back at 0xF010 in slice 7 and at 0x010 of at
                                    least one of slices 1 to 6, each slice with its own value
   Write meeting a class 0 copy     every descriptor accepted after ``csr_ack`` uses the new
                                    value, and the class 0 copies of one descriptor in one slice
                                    use one value, both checked at the ports; the edge-exact
                                    rule of section 11.2 is not visible at the ports and is not
                                    checked by the testbench
   Core reset in mid-traffic        register at 0x55 and class 0 copies in flight when ``rst_n``
                                    falls, the register reads 0 after the clear, and new class 0
                                    copies in mode 1 are dropped and counted as denied
   First access after core reset    raised in the first ``clk_csr`` cycle after ``rst_n`` rises,
                                    held until the clear is done, a read returns 0
   Port reset during a write        ``rst_csr_n`` asserted during a write to 0x010, the write
                                    performed once or not at all, the register holding the old
                                    or the written word and never a mix of the two
   First access after port reset    an access to 0x010 raised in the first ``clk_csr`` cycle
                                    after ``rst_csr_n`` rises, performed once after the core
                                    side is idle
   Sustained workload, latency      99.5% at least and 21 cycles at most, with class 0 copies in
                                    the workload, denied ones among them
   ===============================  =============================================================

The slice pipeline model of *Multicast Replication Stage: Models* has
copies without a bank read only with enforce mode off, which are always
sent. A denied copy without a bank read, and the release of its
reservation, lie outside the model, and only the bench case of denied
class 0 copies covers them.

11.5 ECO stage
--------------

The ECO stage (``flow/mrs_slice_eco/``) starts from the frozen slice's
final database and changes only what the patch needs. Each step runs in a
session of its own and saves its database, and make redoes a step when the
content of its inputs changes.

.. table:: Steps of the ECO stage

   ========  ================================================================
   Step      Action
   ========  ================================================================
   synth     The patched RTL is synthesized with the frozen slice's settings.
   patch     The two synthesized netlists are compared cone by cone between
             nets that carry an RTL name on both sides, and equal cones are
             proved by truth table or by ABC. The patched cones of the
             changed register inputs are copied into the database, frozen
             gates left without loads are removed, the new flops join scan
             chain 2 and the clock leaf of their nearest frozen neighbour,
             and the new cells are legalized with every frozen cell locked.
   route     The changed nets are routed with every frozen wire in place,
             so the router checks every rule between old and new wires and
             moves a frozen wire only where a new wire or cell meets it.
             The router's windows are shifted by half a gcell.
   eco       Three rounds, each an extraction followed by a repair and a
             route of the changed nets. The first two run
             ``repair_design``, hold repair with the frozen slice's margin
             of 14 ps and setup repair with a margin of 10 ps, and the
             second repairs the first one's own cells on extracted wires.
             The third sizes cells on the extracted wires alone (below).
             New and resized cells are legalized and routed as in the two
             steps above, with the windows shifted by a third, a sixth and
             a quarter of a gcell.
   final     The frozen slice's finish script: fill, extraction, GDS and
             the clock report.
   views     Abstract and timing views, one corner a session.
   top GDS   The top's final DEF streamed again in a folder of its own and
             merged with the changed slice's GDS (``make mrs_eco-gds``), for
             the sign-off of the top after the change. The changed slice
             keeps the frozen outline, pins and pin order, so the top's
             database and the slice's frozen abstract stand unchanged.
   ========  ================================================================

A new cell starts at the mean of the pins that it shares a net with, and
the legalizer keeps four free sites on each side of it. Packed without
that padding, the new cells left more pins in the decision unit than its
M2 and M3 tracks could reach, and the repair round's route did not
converge there (R023).

The router works in windows of whole gcells and cuts every wire at their
edges. The SE and SI pins of the scan flops are M2 bars about 1 um long,
and a frozen wire that was cut at a window edge can end on one end of such
a bar while the pin's access points lie at the other. A new run on the
same grid puts its window edges in the same places, so one window holds
the wire's end but none of the pin's access points, and the router stops
(DRT-1231). This stopped every route of the whole patched slice with its
wires in place (R027, R029, R032). Each route of the ECO stage therefore
shifts the gcell grid by a fraction of a gcell for its run and puts it
back afterwards: by half a gcell in the route step and by a third, a
sixth and a quarter in the three rounds that follow, so that no window
edge meets a cut of an earlier route. Earlier trials routed the changed nets while every other net
was held as special wiring. The router does not check corner spacing
against special wiring, and sign-off's routing check found 211 corner
spacing markers between rerouted and held wires (R027); route rounds on
such markers did not converge (R029).

The resizer estimates again every net of a cell that it changes, and its
estimates of the patch's nets read better than extraction. After two
repair rounds the slice still missed setup by 48.7 ps and had 14 pins over
the slew limit, and neither round reported them (R032). The third round
therefore changes masters only, within a footprint family, so that every
net keeps its extracted wire while the round times it. A driver with a
load over 304 ps takes the next stronger drive, for up to three passes.
Each following step tries every stronger drive and every faster flavour
of each cell on the worst path at SS, and keeps the one that gives the
best worst slack, until setup reaches 15 ps. A candidate is refused where
it takes hold at FF below 14 ps, or below its value before the step where
that is lower. A change of flavour alone keeps the footprint and the pins,
so such a cell stays in place and its nets keep their wires (R033).
