.. ==========================================================================
.. r021_top_last_repair.rst
.. Top's last repair: long wires on extracted parasitics, copy_ready hold
.. ==========================================================================

=================================================
R021: Last repair of the top on R020's route
=================================================

1. Purpose
==========

R020 left two slew pins at the top and missed flat hold at ``copy_ready``
by 1.38 ps. R021 is the top's last repair stage (flow/mrs/eco.tcl) and
its final stage, run again by ``make mrs-final`` on R020's routed
database, at 14 threads (27 minutes). Two steps were added to the repair.

1. Every load of a net longer than 60 um that is still over the repair's
   slew target (256 ps) on the extracted wires gets a BUFx4 half way from
   its driver. ``repair_design`` judges a long net's buffering on the
   platform's wire estimate and had left these nets alone.
2. ``copy_ready`` is timed 40 ps tighter for hold in this repair. R020 had
   +43.6 ps at the top and -1.38 ps flat on the same pin
   (``u_slice_3/copy_ready[3]``): the budget's reference register lies
   30 ps earlier over every flat register at FF than over the top's own,
   and the slice's view gives about 14 ps more hold margin than its
   netlist. The hold repair does not act at a slice's pin (RSZ-0064, -5.4
   ps left there), so each ``copy_ready`` pin still short of the margin
   gets up to three BUFx2 ahead of it, while its setup keeps 20 ps.

2. Result
=========

.. code-block:: text

   eco: 43 long-wire loads over 256.0 ps buffered
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 6 delay buffers at slice pins
   eco: 271 cells new, resized or moved, 557 nets to route again

.. table:: Top after its final stage, R020 against R021 with its LVT swap (ps)

   =====  ======  =========  ========  =========  ==========  ==========
   Run    Cells   Setup SS   Hold FF   Slew pins  Flat setup  Flat hold
   =====  ======  =========  ========  =========  ==========  ==========
   R020   20,200  +0.3       +12.0     2          +0.33       -1.38
   R021   20,249  +4.1       +12.1     0          -1.64       +4.85
   =====  ======  =========  ========  =========  ==========  ==========

Both slew pins are gone, and flat hold in ``func`` passes. Flat shift
setup and hold pass (+635.05 ps, +3.57 ps). Flat functional setup now
misses by 1.64 ps on one path, from the west half station's spine register
to slice 0, the slice farthest from it:

.. code-block:: text

   u_west_half_station/spine_data_out[49]$_DFF_P_/QN (SDFHx2)      144.9  785.2
   wire2884/Y (BUFx16f_ASAP7_75t_R)                                 133.3  999.1
   slice_pin_buffer_u_slice_0_spine_data_49/Y (BUFx2_ASAP7_75t_R)   141.5 1140.6
   u_slice_0/hold3002/Y (HB3xp67_ASAP7_75t_R)                        78.3 1218.9
   u_slice_0/hold3003/Y (HB3xp67_ASAP7_75t_R)                        75.4 1320.7
   slack                                                                   -1.6

About 270 ps of the path is wire from the half station to slice 0's pin,
and the slice's two hold cells behind the pin take 154 ps. In R020 the
same family of paths met by 0.33 ps, so both runs sit within 2 ps of the
limit, and the reroute decides the sign. The top's own timing with the
slice's view gives this pin +15.9 ps. The data arrives at the pin at the
same time in both (1,140.7 ps), and the view's required time is 17.6 ps
later than the netlist's, so the repairs at the top, which aim at 10 ps,
do not act on it. The slice pins of a half station
lie up to 300 um from it, so the cure is a station nearer slice 0 or a
shorter hold chain behind the slice's spine pins, either of which needs
another run.

A first sign-off run of this database failed on two more items. The
delay buffers, held with dont_touch through the setup repair, had missed
the supply connection, since global_connect skips such cells (12 supply
pins on no net), and one of them cost ``u_slice_2/copy_ready[2]`` its
setup (-1.3 ps at SS). The final stage therefore ends with a second
session on the written database and SPEF (flow/mrs/vt_swap.tcl), which
releases the cells, connects their supplies and swaps each delay buffer
whose setup slack at its slice pin is under 5 ps to the LVT cell of the
same footprint. It makes no extraction, which would drop the router's
patches, and the swap keeps every wire.

.. code-block:: text

   vt_swap: 2 delay buffers swapped to LVT
   setup_wns_slow_ps          4.1
   hold_wns_fast_ps           12.1
   slew_violations            0

The top's clock is as in R020: the top's registers spread over 38.8 ps at
SS, the slice pins lie between 286.4 and 318.4 ps, and the top's register
mean lies 8.0 ps before the slices'.

3. Sign-off
===========

``signoff run signoff/mrs.toml --record`` on R021 after the swap, with the
R020 slice views and GDS, signed the top off. Setup is +0.7 ps at SS on
``copy_ready[30]`` into slice 7, hold +12.7 ps at FF, the worst slew
307.9 ps, the drop 1.932% on VDD and 2.267% on VSS, and the power at the
workload 463.4 mW (TT, estimate). The figures in runs/signoff.csv are
those of this run.

.. code-block:: text

   figures: ... cell_area_um2=3180.7 ... power_mw=463.38 period_ns=0.8333 setup_slack_ns=0.000703 hold_slack_ns=0.012676 ...
   SIGNOFF PASS mrs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on R021 with the R020 slice passed, apart from
flat functional setup: the floorplan checks of both levels, the
four-state reset simulation (657 clk and 110 clk_csr edges), the SLVT
share (15.95% a slice, 16.49% the top, 16.01% flat), the scan shift of the
slice (8 of 8 chains, 6,302 flops) and of the flat top (9 of 9 chains,
53,536 flops).

.. image:: r021_top_final.png
