.. ==========================================================================
.. r020_make_rebuild.rst
.. Both levels rebuilt by make, slice input buffers at the top
.. ==========================================================================

=====================================================
R020: Both levels by make, with slice input buffers
=====================================================

1. Purpose
==========

Both levels were rebuilt by ``make`` in an empty build folder: the slice
from synthesis to its views (``make mrs_slice-final mrs_slice-views``,
commit c3e7aa3, slice stages at 7 threads, 113 minutes), then the top from
synthesis to GDS (``make mrs-final``, commit 74f0a02, 14 threads, 78
minutes). The top's placement now gives each slice input on a shared or
long net a buffer of its own next to the pin, and the repairs may size
scan flops (section 6.1 of the specification).

2. Slice
========

The make run reproduced R018 exactly, although R018 had been staged by
hand: the repair on extracted parasitics gave 20,009 cells, +11.0 ps of
setup and +9.2 ps of hold on its estimates, as in R018. The sign-off
command gave the same verdict.

.. code-block:: text

   figures: ... cell_area_um2=3939.7 ... setup_slack_ns=0.010743 hold_slack_ns=0.013116
   SIGNOFF PASS mrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Top
======

The slice input buffers went onto 908 pins. On the placed slice's views,
the slew at ``u_slice_0/spine_data[3]`` was 15.9 ps, and the global route's
worst slack was -15.9 ps (R017: -78.8 ps).

.. table:: Top stages, R017 against R020 (ps, SS setup, FF hold)

   ===============  ======  ======  ========  =========  ========  =========
   Stage            Run     Cells   Setup     TNS        Hold      Slew pins
   ===============  ======  ======  ========  =========  ========  =========
   global route     R017    18,616  -78.8     -681.4     +10.3     0
   global route     R020    20,080  -15.9     -97.9      +10.3     0
   final, SPEF      R017    18,714  -9.1      -25.2      +12.8     2
   final, SPEF      R020    20,200  +0.3      0          +12.0     2
   ===============  ======  ======  ========  =========  ========  =========

The count path of the west station met: its flops are now SDFHx2 where
the repair needed them. The top's registers spread over 40.7 ps at SS
(R017: 25.7 ps), and the slice pins lie between 286.5 and 318.5 ps.

Two D pins of the west half station's spine registers stayed over the
slew limit, now on nets that a BUFx16f drives over 123 um of the channel:

.. code-block:: text

   u_west_half_station/spine_data_out[46]$_DFF_P_/D  320.00  327.20   -7.20 (VIOLATED)
   u_west_half_station/spine_data_out[44]$_DFF_P_/D  320.00  320.70   -0.70 (VIOLATED)

Both were already over the limit on the extracted wires ahead of the last
repair (328.3 and 321.6 ps), and ``repair_design`` left them. It judges a
long net's buffering on the platform's wire estimate, on which these nets
look short enough.

4. Sign-off and flat timing
===========================

The sign-off command on the top passed setup, hold, clocks, IR, LVS and
the rest, and left the two slew pins open. The pending row for setup no
longer applied.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_west_half_station/spine_data_out[46]$_DFF_P_/D 0.3272 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row mrs:slack: remove the row

Flat timing (``make flat-timing``, both netlists and SPEF files) closes
functional setup for the first time.

.. table:: Flat timing, R020 (ps)

   ======  ======  ======  ===========  ======
   Mode    Check   Corner  Worst slack  R017
   ======  ======  ======  ===========  ======
   func    setup   SS      +0.33        -144.7
   func    hold    FF      -1.38        +1.2
   shift   setup   SS      +633.49      +633.6
   shift   hold    FF      +5.04        +6.0
   ======  ======  ======  ===========  ======

Functional hold misses by 1.38 ps from ``copy_ready[15]`` into slice 3's
FIFO, where the top's own check with the slice's timing view passed by
more than 12 ps. As at the descriptor inputs (R011), the mean clock over
every flat register, from which the input budget counts, lies earlier than
the top's own.

5. Fix
======

The last repair of the top (flow/mrs/eco.tcl) now buffers, half way from
the driver, every load of a net longer than 60 um that stays over the
repair's slew target on the extracted wires, and times ``copy_ready`` 10 ps
tighter for hold. R021 runs it on R020's routed database.
