.. ==========================================================================
.. integration.rst
.. Notes for integrating the stage into the chip
.. ==========================================================================

================================================
Multicast Replication Stage: Integration Notes
================================================

1. Description
==============

The stage (``mrs``) is delivered as one hard block that holds eight
hardened slices, with the outline of *Multicast Replication Stage:
Floorplan Note*, section 1. It is placed between the egress queue
manager to the north and the buffer manager to the south. Its ports,
registers and ordering rules are given in *Multicast Replication Stage:
Interface*, its design, sizes and budgets in *Multicast Replication
Stage: Specification*, and the slice's port budgets in *Multicast
Replication Stage: Slice Budgets*.

2. Views
========

``make views`` builds the hand-off set in ``build/handoff`` from the final
databases, one folder a level, each file named after its design:
``mrs`` and ``mrs_slice``, and ``mrs_eco`` and ``mrs_slice_eco`` for the
top and the slice after the late change. ``make handoff-files`` makes the same
set from the databases as they stand, without bringing the flow up to
date. The files and their use are listed below.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``mrs/mrs.gds``
     - Chip assembly. The slices' layout is merged in. The kit has no
       layout for the SRAMs, which stay empty cells.
   * - ``mrs/mrs.lef``
     - Chip floorplan and routing. Abstract with the signal pins, the
       supply pins on M9 and obstructions on every layer that the block
       uses.
   * - ``mrs/mrs_slow.lib``, ``mrs/mrs_typical.lib``, ``mrs/mrs_fast.lib``
     - Chip timing of mode ``func`` at SS 0.63 V 100 C, TT 0.70 V 25 C and
       FF 0.77 V 0 C. Written from the extracted top with the slices' own
       views of the same corner.
   * - ``mrs/mrs.v``, ``mrs/mrs.spef``
     - Chip netlist and LVS, and flat timing together with the slice's
       netlist and parasitics. The kit has one set of extraction rules, so
       one SPEF serves every corner.
   * - ``mrs/mrs.func.sdc``, ``mrs/mrs.shift.sdc``
     - The block's constraints of each mode, for flat timing of the block
       and as the reference for the chip's own port constraints.
   * - ``mrs/mrs.def``
     - Routed layout in DEF, for tools that take no GDS.
   * - ``mrs_slice/*``
     - The same set for the slice, whose timing views and abstract are
       those the top is built on. The top's GDS already holds its layout.
   * - ``mrs_slice_eco/*``
     - The same set for the slice after the late change. It keeps the
       frozen slice's outline, pins and pin order, and goes in all eight
       places of the top's database unchanged.
   * - ``mrs_eco/*``
     - The same set for the top after the late change. Its database,
       netlist, parasitics and DEF are the top's own, its GDS holds the
       changed slices, and its timing views are written with the changed
       slice's views.
   * - ``MANIFEST.csv``
     - Size and SHA-256 of every file, with the run id (``RUN_ID``) and
       the commit that made the set, marked ``-dirty`` when the checkout
       had changes.

The Liberty views carry no driving cell on ``clk`` and ``clk_csr``, so
every arc counts from the clock pin and the chip's driver stays with the
chip's own tree. The SRAM macros have typical views only, so every timing
and power figure that passes through them is an estimate. The constraints
source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so they
load only where that file is installed. Timing in ``shift`` uses the
netlists and parasitics of both levels with the shift constraints, because
the Liberty views hold mode ``func`` only.

3. Clocks
=========

The chip must provide the clocks below.

.. table:: Clocks to provide

   =============  ==========================================================
   Port           Requirement
   =============  ==========================================================
   ``clk``        1.2 GHz in ``func``, 100 MHz in ``shift``, south edge at
                  x = 537.3 um (mid-length), on M5
   ``clk_csr``    200 MHz in ``func``, asynchronous to ``clk``, 100 MHz in
                  ``shift``, west edge, on M4
   =============  ==========================================================

``clk`` enters under the channel between slices 3 and 4 and drives two
trunk arms along the south channel. Each slice's clock pin is tapped ahead
of the top's registers by the slice's own insertion delay less a lag, which
the flow aims at 10 ps at SS (*Multicast Replication Stage: Specification*,
section 7). The arrivals on the final databases, counted from the clock
pins with the constraints' port driver, are given below, from run R035,
in which the slices' registers saw the clock 27.4 ps after the top's at SS
and 8.4 ps after at FF.

.. table:: Clock insertion delay (ps)

   ============================================  ================  ================
   Point                                         SS                FF
   ============================================  ================  ================
   ``clk`` to the slice clock pins               316.0 to 322.2    201.8 to 213.5
   Slice clock pin to slice flops, mean (range)  289 (254 to 318)  173 (148 to 198)
   ``clk`` to slice flops, mean                  608.6             382.0
   ``clk`` to the top's flops, mean (skew)       581.2 (55.9)      373.6 (39.4)
   ``clk_csr`` to its flops, mean                159.7             86.9
   ============================================  ================  ================

The port delays of section 6 count from the mean clock arrival at the
block's registers, about 607 ps after ``clk`` at SS. The chip's tree must
therefore reach ``clk`` about that much ahead of the neighbours' registers,
as the top does for its slices, or the chip's timing must charge the
difference to the port paths. ``clk_csr`` has a small tree of its own in
the west region. ``clk_csr`` may stop while ``csr_req`` and ``csr_ack`` are
both low.

4. Resets
=========

4.1 Reset inputs
----------------

The chip must provide the resets below. Both are asynchronous at the pins,
on the west edge.

.. table:: Resets to provide

   =============  ==========================================================
   Port           Requirement
   =============  ==========================================================
   ``rst_n``      active low, ``clk`` running while asserted, at least four
                  ``clk`` cycles
   ``rst_csr_n``  active low, ``clk_csr`` running while asserted, at least
                  four ``clk_csr`` cycles
   =============  ==========================================================

Each reset enters a three-flop synchronizer (``mrs_reset_sync``) on its own
clock in the west region, and every flop of its domain is reset
synchronously from it, because the kit's scan flops have no asynchronous
reset. Each reset therefore acts at the fourth edge of its clock after it
falls and ends at the fourth edge after it rises. The constraints hold the
wire from each reset pin to its first synchronizer stage within one core
period and check no hold on it, so the chip may assert and release both
resets without regard to their clocks. The register access crosses
between the clocks through two-flop synchronizers (``mrs_sync``) on its
request, acknowledge and busy levels. The busy level's synchronizer resets
to busy with ``rst_csr_n``, so that a late acknowledge never completes the
next access.

4.2 A reset of one domain
-------------------------

Either reset may be asserted alone, in any order and during traffic. What
each does at the ports is given below, from *Multicast Replication Stage:
Interface*, section 9.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the top's core domain, the stations and every slice.
       ``desc_ready`` and ``ref_valid`` fall at the fourth ``clk`` edge
       after ``rst_n`` falls, and ``copy_valid`` within 8 cycles. Descriptors in flight are
       dropped without a reference count. The reset empties every output
       FIFO. The copies lost include copies counted in ``ref_count`` values
       already sent, so the buffer manager must be reset with ``rst_n``.
       The register port side is not reset, and an access that the reset
       met is performed after the slices have cleared their tables.
   * - ``rst_csr_n``
     - Resets the register port side only. ``csr_ack`` and ``csr_rdata``
       are 0 from the fourth ``clk_csr`` edge after ``rst_csr_n`` falls,
       and ``csr_req`` is ignored
       until the reset ends. A request raised during the reset, or in the
       first cycle after it, is held and served once the port side is out
       of reset and the core side is idle. A ``csr_req`` still high when
       the reset ends is served as a new access, also one acknowledged
       before the reset, so a requester that is not reset with
       ``rst_csr_n`` must drop ``csr_req`` before the reset ends.
       Descriptor traffic is not affected.

4.3 Core reset sequence
-----------------------

Inside the block the slices follow the top into and out of reset four
cycles later, passed through the west, mid and half stations and a
register at the slice boundary. The counts and credits return through the
same stations, so no stale count or credit reaches the top (*Multicast
Replication Stage: Specification*, section 2.6).

After ``rst_n`` rises, ``desc_ready`` stays low while the slices clear their
tables and return their credits. The clear time from the rising edge of
``rst_n`` to ``desc_ready`` is about 280 ``clk`` cycles, 233 ns (estimate).
It is made of four cycles of reset synchronizer, four cycles to reach the
slices, 256 cycles of clear, 12 credit pulses and their return. The buffer
manager needs no timer of its own, because ``desc_ready`` marks the end.

5. Register access
==================

The register port follows the four-phase handshake of *Multicast
Replication Stage: Interface*, section 6.1, with one access at a time. An
access takes at most the time given in section 6.2 of that document, under
any traffic. Tables are written only through this port, a replication entry
as its low word and then its high word. A write applies to every
descriptor accepted after its acknowledge.

6. Pins and neighbours
======================

The pin edges follow the block's neighbours:

1. The descriptor input, register port, ``clk_csr``, both resets and the
   scan ports are on the west edge.
2. The reference count leaves at the west end of the south edge, towards
   the buffer manager.
3. The 32 copy ports cross the north edge to the egress queue manager,
   those of slice ``s`` directly above it, ports ``4*s`` to ``4*s+3``.

The port delays that the chip must meet are the specification's timing
targets (section 5 of *Multicast Replication Stage: Specification*). Every
output is driven from a register. ``copy_ready`` is the one input that is
not registered at the boundary, and must arrive within its input delay.

7. Power
========

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide and
running the block's full height, a strap of each net every 8 um. M8
straps below them carry the current down to the M7 straps and the slices'
M6 supply pins. VDD and VSS must be connected to the chip's bumps on the
M9 straps. Signals are not routed over the block, because M1 to M7 are its
own and M8 and M9 hold its grid.

The static IR drop is limited to 3% per rail, shared as 2.5% for the top's
grid and 0.5% inside each slice. The chip's own drop to the bumps is
outside these shares. The block's analysis models the bumps on a lattice
of 50 um with pads of 16 um, each as source points along the M9 straps
under its pad (*Multicast Replication Stage: Specification*, section 9).
The measured drops are given below. If the chip's bumps do not lie on that
lattice, the top's IR analysis must be run again on the chip's bump points.

.. table:: Static IR drop

   ======  ==================  =====  ====
   Level   Drop                Share  Run
   ======  ==================  =====  ====
   Slice   0.285% (VSS)        0.5%   R009
   Top     1.930% VDD,         2.5%   R011
           2.269% VSS
   ======  ==================  =====  ====

The top's figure counts each slice at the 56.9 mW of its own power run,
of which the SRAMs' share rests on their typical views, so it is an
estimate.

8. Scan
=======

The block has full scan with nine chains, ``scan_in[8:0]`` and
``scan_out[8:0]`` on the west edge on M4, shifted at 100 MHz with
``scan_en`` high. Both clocks must run in ``shift``, because chain 8 is
clocked by ``clk_csr``. ``scan_en`` is also the test enable of every clock
gate. In ``func`` both ``scan_en`` and the scan inputs must be held low,
as the functional constraints assume. The scan ports have 4.0 ns each way
in ``shift``. The chains are given below, from *Multicast Replication
Stage: Specification*, section 10, and the flat scan shift simulation.

.. table:: Scan chains

   ======  ===========  ==========================================  ==============  ====
   Chain   Clock        Flops on the chain                          Total           Run
   ======  ===========  ==========================================  ==============  ====
   0 to 7  ``clk``      378 or 379 top flops, then 787 or 788 in    6,674 to 6,683  R011
                        each of slices 0 to 7, in order
   8       ``clk_csr``  91 register port flops                      91              R011
   ======  ===========  ==========================================  ==============  ====

In R011 six of the nine chains inverted between ``scan_in`` and
``scan_out``. The polarity follows from the placement, so the test program
must take each chain's polarity from the hand-off netlist.

9. Status
=========

Release 1.1 is run R035, made with the release bars in a clean clone at
commit 09a8e1b. The slice, the top, and both after the late change give SIGNOFF PASS there (top setup +4.65 ps at SS, hold +11.98 ps). Flat timing passes in both modes, with
setup at SS and hold at SS and FF, alone and with eight changed slices.
The hand-off set comes from that run, and its manifest names run R035
and that commit. Release 1.0 (R034) is superseded: its tops missed setup
on ``copy_ready``.

The changed slice's slow view differs from the frozen one's by up to
19.3 ps (``scan_out``) and 14.5 ps on the copy ports, so a chip that
takes the late change must use the views in ``mrs_eco``.
