.. ==========================================================================
.. r012_top_channel.rst
.. Top with a wider south channel, trial to GDS
.. ==========================================================================

=========================================================
R012: Top with a 23.76 um south channel (trial)
=========================================================

1. Purpose
==========

R011 missed setup by 172.0 ps and the slew limit on 121 pins, on the nets
between the stations. This run looked for the cause on the R011 databases
and tried the fixes on the R009 slice views, from synthesis to GDS at 8
threads (``TOP_BUILD=build/mrs_r012``), ahead of the flow of R014.

2. Diagnosis of R011
====================

The worst slew pins lay on repeater chains that left the south channel.
The spine from the west station to the mid station climbed a channel
between slices to the north strip and came back down:

.. code-block:: text

   wire2353   BUFx16f_ASAP7_75t_R  (406.6,15.9)   in-slew 589.6
   wire5699   BUFx2_ASAP7_75t_L    (328.1,132.3)  in-slew  26.9
   wire5468   BUFx16f_ASAP7_75t_R  (299.6,133.4)  in-slew 208.7
   wire2354   BUFx16f_ASAP7_75t_R  (307.9,14.8)   in-slew 104.2

Its global route already ran through the north strip when the route stage
repaired it, and the repair put its repeaters on that route. The routes
crossing x = 350 um were counted from the route guides:

.. table:: Nets crossing x = 350 um, by region

   =========  ===========================  =========================
   Run        South channel (M2, M4, M6)   North strip and channels
   =========  ===========================  =========================
   R011       213, 156, 103                about 70
   R012       251, 201, 82                 none besides local nets
   =========  ===========================  =========================

At 17.28 um the channel has about 570 horizontal tracks after the router's
25% derating, so the channel was nearly full west of the mid station, where
the spine and register bus run three times. A second cause lay in the scan
returns from slice 7's east edge to ``scan_out`` on the west edge. The
placement repair put their repeaters on the straight line between the two
pins, across the slices, and legalizing left them in the channels between
slices and in the north strip.

3. Changes
==========

1. South channel 23.76 um (``TOP_SOUTH_HEIGHT`` 24), die 1,036.8 x 142.29
   um. The modelled bump points do not change.
2. A repeater for each scan return in the east margin and one at the east
   edge of the west region, both low in the south channel.
3. The west station gets a head buffer of its own under the west half
   station group's head (R011: one leaf spanned 105 um, clock slew 77.1 ps).
4. Hold checks for the repair only: ``scan_in`` to the first flop of each
   chain, and the descriptor inputs 25 ps tighter for the flat view.
5. ``repair_design -slew_margin 20`` in the route and repair stages.

The first attempt had change 5 missing. After its repair on global-route
parasitics and the incremental reroute, 171 pins stayed over the slew
limit and setup was at -61.7 ps. A repair on a fresh global route of that
database counted 134 slew violations as fixed and left them, for example
the half station output ``u_west_half_station/_367_/Y`` at 357.7 ps on
four slice pins over 377 um. A wire model on M2 changed nothing, and a
slew margin of 20% fixed all of them with 63 buffers and 204 resized
cells, so the route stage was run again with it.

4. Result
=========

The figures of each stage are given below. From the clock tree on, hold
includes the tighter checks of change 4, so it is not comparable with
R011. The figures rest on the slice's timing views, whose SRAM paths use
typical-only views, and are estimates.

.. table:: Figures by stage

   ==============  ======  =====  ============  ========  =======  =========  ========
   Stage           Cells   SLVT   Setup WNS SS  TNS SS    Hold FF  Slew pins  Overflow
   ==============  ======  =====  ============  ========  =======  =========  ========
   placement       16,227  19.9%  +9.2          0         \-       \-         \-
   clock tree      18,291  18.1%  -6.1          -64.4     -3.3     0          \-
   global route    18,489  18.0%  -36.9         -78.9     -13.2    0          0
   routed, SPEF    18,489  18.0%  -27.9         -56.2     -9.7     5          0
   repair, final   18,726  17.8%  -39.9         -797.1    +9.9     3          0
   ==============  ======  =====  ============  ========  =======  =========  ========

Both detailed routes ended with no router marker. The top's flops lie 7.9
ps after the slice flops at SS and 8.4 ps at FF (final, extracted).

5. What failed
==============

The sign-off run stopped being useful at its first item. ``equiv`` could
not read the netlist, because each scan return repeater had the name of
the net it drove:

.. code-block:: text

   ERROR: Cannot add cell `\scan_return_east_0' because a signal with the
   same name was already created

The repeaters are now named ``scan_return_buffer_*``. The remaining setup
miss lies on ``desc_valid``, whose hold repair at 25 ps put two hold
buffers of 118 ps at its root, ahead of all its branches:

.. code-block:: text

   2    6.1   51.8   54.6 1118.4 ^ u_ingress/hold5801/Y (BUFx2_ASAP7_75t_R)
   4    6.6   55.3   63.0 1225.3 ^ u_ingress/hold5967/Y (BUFx2_ASAP7_75t_R)
                             -39.9   slack (VIOLATED)

Only its shortest branch missed flat hold in R011 (-5.5 ps, +14.2 ps in
the top's own run), so ``desc_valid`` is now repaired 10 ps tighter and
the data inputs 25 ps. Both fixes go into R014. This run got no sign-off
result and no flat timing, and its figures stand only as the trial that
set the flow of R014.
