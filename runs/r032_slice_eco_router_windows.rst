.. ==========================================================================
.. r032_slice_eco_router_windows.rst
.. Late change route with shifted router windows
.. ==========================================================================

===================================================
R032: late change route with shifted router windows
===================================================

The trials below ran on R030's patch database. The flow's late-change
stages then ran by make in a clone whose late-change scripts are those of
commit 2191ab0, on R030's frozen slice (its timing views are byte for
byte R031's), with 7 threads, beside R031 on the same machine.

1. Route of the whole slice stops on a scan pin
===============================================

Every route of the patched slice with its frozen wires in place stopped on
a scan flop pin without an access point (R027, R029). The same stop came
back in four more sessions on R030's patch database (7 threads each):

.. table:: Routes of the patched slice with every frozen wire in place

   ==========================================  ==============================================
   Session                                     Result
   ==========================================  ==============================================
   changed nets only                           DRT-1231 at ``g_fifo[1].u_fifo/g_slot[7].word[61]``
                                               SE, first pass, about 7 min
   that pin's net and the next one's           first pass 5,290 markers, second 1,247, then
   (``net2799``, ``net2836``) routed again     DRT-1231 at ``g_fifo[1].u_fifo/g_slot[10].word[29]``
                                               SI in the third pass
   from the DEF in a new database, with no     the same stop as the first session
   stored access points
   ``-min_access_points 10`` (25,434 access    the same stop as the first session
   points against 18,495)
   ==========================================  ==============================================

The stop is no shortage of access points: the pin access step reports
none missing (``#stdCellPinNoAp = 0``). The SE pin of ``SDFHx1`` is an M2
bar from 0.211 to 1.229 um across the cell, and the pin's preferred access
point is its left end (x = 46.881 um for this flop). The frozen wire of
``net2799`` meets the bar at its right end, and it is cut there:

.. code-block:: text

   NEW M2 ( 47853 78885 0 ) ( 47880 * )
   NEW M2 ( 47880 78885 0 ) ( 48285 * )

The cut at x = 47.880 um is 84 gcells of 0.570 um, a window edge of the
frozen route. The router builds each window's nets from the wires that
touch it and raises DRT-1231 when none of a pin's access points lies in
the window. A new run on the same gcell grid puts its window edges in the
same places as the frozen run, so the window that starts at 47.880 um
holds the wire's end on the bar and none of the bar's access points.

2. Fix: shifted router windows
==============================

For each route of the late change the gcell grid is shifted by a fraction
of a gcell and put back after the route (``eco_shift_router_windows`` in
``flow/mrs_slice_eco/reroute.tcl``): half a gcell in the route step, a
third in the eco step. No window edge of the new run then meets a cut of
the frozen route, whose window offsets are whole gcells. With the frozen
wires no longer held as special wiring, the router checks every rule
between old and new wires, and the route rounds of R026 to R029 are gone.

A trial on the same patch database passed the first pass without a stop
(6,909 markers), and the route step of the flow repeated it exactly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6909.
   [INFO DRT-0199]   Number of violations = 1295.
   [INFO DRT-0199]   Number of violations = 1097.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 0.

.. table:: Route step of the late change (7 threads)

   ================================  ===================  =====================
   Figure                            R024 to R029         R032
   ================================  ===================  =====================
   method                            held special wiring  every wire in place,
                                     and route rounds     windows shifted 0.5
   nets routed                       2,160                1,549
   frozen nets rerouted              \-                   441
   router markers                    211 to 559           0
   time                              \-                   43 min
   ================================  ===================  =====================

The patch left 1,549 nets without wires. A frozen net counts as rerouted
when its wire's encoding changed in size.

3. First repair round
=====================

The repair round on the extracted route step (``repair_design``, hold
repair with a 14 ps margin, setup repair with 10 ps) changed 89 cells and
routed 185 nets again, and its route (windows shifted by a third of a
gcell) ended with no marker after five passes (2,227, 466, then 0). The
round's own timing, on the parasitics from before it, read setup +6.4 ps
and hold +14.0 ps. After the final stage's extraction the changed slice
missed setup by 84 ps at SS and had 21 pins over the 320 ps slew limit:

.. code-block:: text

   Startpoint: u_group.lookup_class_zero[2]$_DFF_P_
   Endpoint: u_conflict_queue/current_pending[1]$_DFF_P_
        2   26.8  271.2  139.0  461.8 v u_group.lookup_class_zero[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.7   98.9  133.4  595.2 ^ eco_cell_551/Y (INVx1_ASAP7_75t_SL)
   ...
                               -84.0   slack (VIOLATED)

   u_ingress/clear_row[1]$_SDFFE_PN0P_/SI  320.00  422.49 -102.49 (VIOLATED)
   eco_cell_551/A                        320.00  421.38 -101.38 (VIOLATED)

The new class 0 flag's QN drives its functional load and a scan hop of
26.8 fF to ``u_ingress/clear_row[1]``, and the x1 flop's slow edge costs
the next inverter 133 ps. The round's setup repair tried to rebuffer that
net and failed each time (RSZ-0075, ``makeBufferedNet failed``), and it
timed its own new and resized cells without extracted wires. The eco step
now runs a second round of extraction and repair on the first round's
routed database, with its route's windows shifted by a sixth of a gcell.

4. Resizer estimates
====================

The first round's report read setup +6.4 ps where extraction gave
-84 ps, and the log shows why:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The resizer estimates every net that it changes. With no source set it
took wire load models, which give a net no wire, and a pin swap beside
the 26.8 fF scan hop was enough to make that net read as bare pins. The
second round, run on the first round's database as first committed, met
the same path at -84.0 ps, could only swap pins on it, and reported
+9.3 ps. It was stopped.

Estimates from the global route (``estimate_parasitics -global_routing``
ahead of the SPEF) stopped the first round in ``repair_design``, because
the frozen nets' global routes do not reach every pin:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_conflict_queue/place2656/Y' and net 'u_conflict_queue/net2656' at grid
   (45315, 55005): found route to 15 pins, expected 16

With estimates from placement the first round buffered and resized the
flag's path (4 buffers, 22 cells resized, setup +11.6 ps by its own
count), and its route ended clean in five passes. Extracted, the first
round's database then read:

.. table:: The changed slice after each step, extracted, SS setup and FF hold

   ==========================  ==========  ==========  ========
   Database                    Setup       Hold        Slew
   ==========================  ==========  ==========  ========
   route step                  -352.2 ps   -17.6 ps    many
   first round, wire loads     -84.0 ps    +14.0 ps    21 pins
   first round, placement      -49.9 ps    -3.0 ps     11 pins
   ==========================  ==========  ==========  ========

The flag's QN path now passes. The worst path runs through
``eco_cell_150`` (OR3x1), whose input comes from the frozen inverter
``u_decision/_2194_`` (INVx2), on which the patch hung eleven loads; that
net and the output of ``eco_cell_571`` (OR4x1) hold all 11 slew pins,
399.5 ps at worst. The second round's ``repair_design`` found 2 slew
violations where the extracted report lists 11, so it does not judge
these nets on their extracted wires either.

5. Second round and sign-off
============================

.. figure:: r032_slice_eco_final.png
   :width: 50%

   The changed slice after the second round, cells coloured by threshold
   voltage (LVT blue, RVT green, SLVT red), SRAMs grey.

The second round (12 cells changed, 29 nets routed again, 133 frozen nets
rerouted around them, no marker) left the changed slice at:

.. code-block:: text

   setup_wns_slow_ps      -48.7
   hold_wns_fast_ps       14.0
   slew_violations        14

The worst path now starts at ``lookup_class_zero[0]``, and
``u_conflict_queue/_1789_`` (AND2x2) drives 29.1 fF into ``eco_cell_7``
(OR4x1, 173.7 ps). The slew pins stay on the two nets named above.

Sign-off of the changed slice (``signoff run signoff/mrs_slice_eco.toml``
on this build folder, with R030's frozen slice as ``[frozen] start``):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 94 s
   PASS  routing      6 of 6 items passed, 151 s
   PASS  drc          3 of 3 items passed, 238 s
   PASS  goals        4 of 4 items passed, 0 s
   OPEN  electrical   9 of 13 items passed, 50 s
           fail slew/func/SS: 14 pins over; worst eco_cell_570/A 0.3991 ns (at most 0.32), ...
   OPEN  slack        35 of 36 items passed, 52 s
           fail setup/func/SS: -0.04866 ns (at least 0), u_group.lookup_class_zero[0]$_DFF_P_/QN
           to u_conflict_queue/current_pending[1]$_DFF_P_/D; 1 of 13356 endpoints miss
   SIGNOFF OPEN mrs_slice_eco (not signed off): 26 passed; open: slack, electrical, record

.. table:: The changed slice by sign-off, R024 and R032

   ==========================  ==========  ==========
   Figure                      R024        R032
   ==========================  ==========  ==========
   routing, drc                fail        pass
   setup at SS                 -10.9 ps    -48.7 ps
   hold at FF                  -15.4 ps    +14.0 ps
   pins over the slew limit    21          14
   cells added, removed        \-          1,026, 626
   frozen cells moved          \-          11
   frozen instances kept       \-          96.8% (goal 95%)
   IR drop                     \-          0.287%
   power at the workload, TT   \-          56.81 mW
   ==========================  ==========  ==========

The lock is not applicable in this build folder's checkout. The first
round's database, with its wire-load estimates, was also signed off and
gave routing and drc passes but for their stale pending rows, which were
then removed.

6. Open and next
================

Setup and slew stay open because the repair rounds do not judge the
nets they touch, nor the patch's loads on frozen drivers, on extracted
wires. The next fix is a direct one: resize or buffer each driver that
the extracted report names (``u_decision/_2194_``, ``eco_cell_571``,
``u_conflict_queue/_1789_``), then route as before. The top after the
change, flat timing with eight changed slices and their scan shift were
not run on this slice. The route of R032's trials and of the flow shared
the machine with R031, so its times are not clean figures.
