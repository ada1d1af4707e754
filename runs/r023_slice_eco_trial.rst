.. ==========================================================================
.. r023_slice_eco_trial.rst
.. Late change ECO on the frozen slice, first run through the patch
.. ==========================================================================

=====================================================
R023: Late change ECO on the frozen slice (open)
=====================================================

1. Purpose
==========

The ECO stage of the late change (flow/mrs_slice_eco/) ran on the frozen
slice's final database of R020, which equals R018, with the scripts of
commit f6bf98a at 4 threads: synthesis of the patched RTL, the patch of
the database, the route of the changed nets and the repair round on
extracted parasitics. It did not finish in this session.

2. Patch and route of the changed nets
======================================

The patch stage wrote the figures below (build/mrs_slice_eco/patch.rpt).
The 25 new flops are scan flops and were stitched into chain 2, which
grew from 788 to 813 flops.

.. table:: Patch of the frozen database, R023

   ========================  ======
   Figure                    Value
   ========================  ======
   Frozen instances          46,886
   New registers             25
   Cells added               969
   Cells removed             626
   Nets to route             2,160
   Scan chain lengths        787, 788, 813, 788, 787, 788, 788, 788
   ========================  ======

The route stage routed 1,758 nets with the frozen wires held and left
three spacing markers on M3 between VSS and the output of one new cell
(``eco_cell_81``).

3. Repair round
===============

The repair on extracted parasitics resized 17 cells, and 76 cells were
new, resized or moved. The stage then released the frozen wires of 730
nets near the changed cells and routed 141 changed nets again. That
detailed route did not converge: its markers went from 856 to 843 over
the first optimization iterations and then rose to 3,637, and the run was
still going when the session ended.

.. code-block:: text

   eco: 76 cells new, resized or moved, 141 nets to route again
   route: 19671 nets held in place, 730 released near the changed cells
   [INFO DRT-0199]   Number of violations = 843.
   [INFO DRT-0199]   Number of violations = 3637.

4. Open
=======

No changed database exists, so the changed slice's views, the sign-off
runs of mrs_slice_eco and mrs_eco, flat timing with eight changed slices
and the hand-off of the changed slice are not done. The cause of the
diverging route was not read: the markers' layers and nets and the
released wires' extent are the first things to check. The patch's size
(969 cells added for 25 registers) is larger than the change needs and
is not explained either.
