.. ==========================================================================
.. r033_slice_eco_sizing.rst
.. Late change closed by sizing on extracted wires
.. ==========================================================================

=====================================================
R033: late change closed by sizing on extracted wires
=====================================================

R033 continues R032's build folder. The route step and the two repair
rounds are R032's databases, unchanged, on R030's frozen slice (its DEF and
timing views are byte for byte R031's). The new third round
(``flow/mrs_slice_eco/size.tcl``, commit 6b3a4bf) ran by its two make
sessions, extraction and sizing, with 7 threads; the final stage, the
views and every check after it ran by make. The top after the change is
R031's top database, merged with the changed slice's GDS.

1. Cause
========

After R032's second round the changed slice missed setup by 48.7 ps at SS
and had 14 pins over the 320 ps slew limit. The resizer estimates every
net of a cell that it changes, so on the patch's nets its figures read
better than extraction, and its ``repair_design`` found 2 of the 14 pins.
The failing path and the slew pins all hang on three drivers: a frozen
AND2x2 driving 29.1 fF of wire into a new OR4x1, a frozen INVx2 with
eleven new loads, and two new OR4x1 cells on long nets.

2. Fix
======

The third round changes masters only, within a footprint family, so every
net keeps its extracted wire while the round times it, and STA reads the
SPEF throughout (a trial confirmed that ``replace_cell`` keeps the net's
extracted parasitics). A driver with a load over 304 ps takes the next
stronger drive, for up to three passes. Each following step tries every
stronger drive and faster flavour of each cell on the worst path at SS and
keeps the best, until setup reaches 15 ps, and refuses a change that takes
hold at FF below 14 ps. A flavour swap keeps the footprint, so such a cell
stays locked and its nets keep their wires. The round then legalizes the
resized cells and routes their nets with the windows shifted by a quarter
gcell.

.. code-block:: text

   size: slew pass 0, 6 drivers with a load over 304.0 ps
   size: slew pass 1, 1 drivers with a load over 304.0 ps
   size: slew pass 2, 0 drivers with a load over 304.0 ps
   size: round 0, u_conflict_queue/_1789_ AND2x4_ASAP7_75t_R -> AND2x4_ASAP7_75t_SL, -3.2 -> 10.1 ps
   size: round 1, g_fifo\[3\].u_fifo/place2550 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL, 10.1 -> 11.7 ps
   size: round 2, g_fifo\[2\].u_fifo/_1678_ NOR2x1_ASAP7_75t_SL -> NOR2x2_ASAP7_75t_SL, 11.7 -> 18.2 ps

.. table:: Cells resized by the third round

   ==============================  ==================  ==================
   Cell                            Before              After
   ==============================  ==================  ==================
   ``u_conflict_queue/_1789_``     AND2x2, RVT         AND2x4, SLVT
   ``u_decision/_2194_``           INVx2, RVT          INVx4, RVT
   ``u_decision/place2628``        BUFx5, LVT          BUFx8, LVT
   ``eco_cell_16``                 OR4x1, SLVT         OR4x2, SLVT
   ``eco_cell_571``                OR4x1, SLVT         OR4x2, SLVT
   ``eco_cell_579``                OR4x1, SLVT         OR4x2, SLVT
   ``g_fifo[3].u_fifo/place2550``  BUFx24, LVT         BUFx24, SLVT
   ``g_fifo[2].u_fifo/_1678_``     NOR2x1, SLVT        NOR2x2, SLVT
   ==============================  ==================  ==================

The round took about a minute to size and 23 minutes to route. Seven
cells were legalized, 25 nets routed again and 82 other nets rerouted
around them. The router's markers fell from 889 to 0 in five passes.

3. Results
==========

.. figure:: r033_slice_eco_final.png
   :width: 50%

   The changed slice after the third round, cells coloured by threshold
   voltage (LVT blue, RVT green, SLVT red), SRAMs grey.

The final stage's extraction gave setup +16.4 ps at SS, hold +12.4 ps at
FF and no pin over the slew limit. Sign-off of the changed slice, with
``--record`` from the repository (lock compared):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 63 s
   PASS  electrical   13 of 13 items passed, 54 s
   PASS  slack        36 of 36 items passed, 56 s
   PASS  drc          3 of 3 items passed, 272 s
   PASS  ir           2 of 2 items passed, 300 s
   SIGNOFF PASS mrs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup path is a frozen one (``copy_ready[2]`` into slice FIFO 2,
+9.1 ps), and its worst hold is +12.35 ps at FF.

.. table:: The late change before and after, figures by sign-off and own checks

   =============================  ==================  ==================  ==================
   Figure                         Frozen (R031)       R032                R033
   =============================  ==================  ==================  ==================
   slice sign-off                 PASS                OPEN                PASS
   slice setup at SS              +10.7 ps            -48.7 ps            +9.1 ps
   slice hold at FF               +13.1 ps            +14.0 ps            +12.35 ps
   slice pins over slew limit     0                   14                  0
   cells added, removed           \-                  1,026, 626          1,026, 626
   frozen cells resized, moved    \-                  \-                  28, 12
   nets rerouted (sign-off)       \-                  \-                  3,005
   frozen instances kept          \-                  96.8%               96.81% (goal 95%)
   slice IR drop                  0.286%              0.287%              0.287% (estimate)
   slice power, workload, TT      \-                  56.81 mW            56.81 mW (estimate)
   flat func setup SS, hold FF    +9.14, +5.94 ps     not run             +9.14, +5.27 ps
   flat shift setup SS, hold FF   +622.78, +11.82 ps  not run             +622.78, +11.82 ps
   SLVT slice, top, flat          15.95, 16.48,       \-                  16.33, 16.48,
                                  16.01%                                  16.34%
   =============================  ==================  ==================  ==================

Flat timing (``make flat-timing-eco``) reads the top's R031 netlist and
SPEF with eight changed slices. The scan shift simulations pass on the
changed slice (8 chains of 6,327 flops) and on the flat top with eight
changed slices (9 chains of 53,736 flops). Figures at SS and for power
rest on typical-only SRAM views and are estimates.

Sign-off of the top after the change (``signoff/mrs_eco.toml``: R031's top
database and the changed slice's views, its layout merged by ``make
mrs_eco-gds``), with ``--record`` from the repository:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  ir           2 of 2 items passed, 437 s
   PASS  drc          3 of 3 items passed, 1085 s
   SIGNOFF PASS mrs_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: The top before and after the change, by sign-off

   ==========================  ==============  ==============
   Figure                      mrs (R031)      mrs_eco (R033)
   ==========================  ==============  ==============
   setup at SS                 +5.61 ps        +5.61 ps
   hold at FF                  +11.82 ps       +11.82 ps
   IR drop, worse rail         2.267%          2.264%
   power at the workload, TT   463.36 mW       462.68 mW
   ==========================  ==============  ==============

The top's worst paths are its own and do not change. Its first run stopped
with an error in power and ir, because the levels entry named the changed
slice's report folder instead of its ``report.json``. The entry was
corrected and the run repeated. The late change thus passes sign-off at
both levels and flat timing, and signoff/pending is empty.

4. Not run
==========

The three rounds have not yet run in one make from a clean checkout:
rounds one and two are R032's databases, made by the recipe of commit
2191ab0, which named the second round's database ``eco`` where the recipe
now names it ``resize``.
