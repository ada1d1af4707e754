.. ==========================================================================
.. r024_slice_eco_route.rst
.. Late change ECO with spread new cells, final database and sign-off
.. ==========================================================================

======================================================
R024: Late change ECO, final database (not signed off)
======================================================

.. image:: r024_slice_eco_final.png

1. Run
======

The ECO stage (flow/mrs_slice_eco/) ran on the frozen slice of R020 (equal
to R018) at 7 threads, from the patch to the views, with new cells
legalized four sites apart. ``signoff run`` then judged ``mrs_slice_eco``
and ``mrs_eco``. The frozen levels were judged again with signoff 1.6d in
the same session: SIGNOFF PASS ``mrs_slice`` (29 passed) and SIGNOFF PASS
``mrs`` (30 passed), with the figures of R018 and R022.

2. Cause and fix
================

In R023 the repair round's route left 1,628 markers in a few square
microns of the decision unit, where the patch had packed its new cells at
the mean of their nets. With four free sites on each side of every new
cell, the patch placed them at most 9.8 um from their planned places, the
route of the changed nets converged in its first round with no marker,
and the repair round's route converged to 5 markers.

A second route round stopped before routing on the guides of the frozen
nets that it released (DRT-0218). It stopped with the stored guides, with
a new global route and with guides rebuilt from the nets' own wires, so
the repair round now routes once.

.. table:: ECO stage, R023 and R024

   ==================================  ===============  ===============
   Figure                              R023             R024
   ==================================  ===============  ===============
   Cells added, removed by the patch   969, 626         969, 626
   Route stage: nets, router markers   1,758, 3         1,549, 0
   Before repair: setup SS, hold FF    -84.6, -21.9 ps  -356.2, -20.6 ps
   Before repair: slew pins            211              418
   Repair: cells new, resized, moved   76               105
   Repair: nets rerouted               141              216
   Repair route: router markers        3,637, stopped   5
   Final: setup SS, hold FF            \-               -10.9, -15.4 ps
   Final: slew pins over 320 ps        \-               21
   ==================================  ===============  ===============

The repair round inserted 16 buffers and 54 hold cells and resized 48
cells (22 of them to another threshold voltage), and estimated +10.5 ps of
setup. Extraction after the route gave -10.9 ps: the rerouted output of
the new class 0 flag detours around held wires (23 fF).

3. Sign-off
===========

.. code-block:: text

   SIGNOFF FAIL mrs_slice_eco (not signed off): 25 passed; failed: routing, drc, slack, electrical, record
   fail setup/func/SS: -0.01093 ns, u_group.lookup_class_zero[3]$_DFF_P_/QN to u_conflict_queue/current_pending[1]$_DFF_P_/D
   fail hold/func/FF: -0.01544 ns, u_group.lookup_class_zero[2]$_DFF_P_/QN to u_ingress/clear_row[1]$_SDFFE_PN0P_/SI
   fail rules/Corner_Spacing/M3: 262 in .../routing/violations.txt
   fail rule/M3.S.6: 134 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   PASS  frozen       3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL mrs_eco (not signed off): 26 passed; failed: drc, lvs, levels, record
   fail gds/cells: 1 cells differ between the GDS and the database: mrs_slice is not drawn as in its library

The changed slice keeps its outline, pins and pin order, the kept
placement goal passes, and the bench, equivalence, RTL comparison, gate
simulation, mutants and IR pass. The router's own report gave 5 markers,
while sign-off found 559 routing markers, mostly corner spacing between
rerouted wires and held wires: held wires are special wiring during the
route, and the router does not check corner spacing against it. That
makes the held-wire route unfit as it stands. The top after the late
change times with +0.1 ps of setup and +12.7 ps of hold on the changed
slice's views, and fails only where its GDS still holds the frozen
slice.

4. Flat timing and scan
=======================

Flat timing of the R022 top with eight changed slices (``make
flat-timing-eco``) and the scan shift simulation of the changed slice's
netlist ran after sign-off.

.. table:: Flat timing with the changed slice, R024

   ===============================  ==========  ==========
   Check                            WNS (ps)    TNS (ps)
   ===============================  ==========  ==========
   func setup, SS                   -3.16       -25.03
   func hold, FF                    -11.99      -95.49
   shift setup, SS                  +635.05     0
   shift hold, FF                   +8.86       0
   ===============================  ==========  ==========

The scan shift simulation passed: 8 chains of 6,327 flops. The flat paths
were not read. No second repair round was run. The misses stand in
signoff/pending.
