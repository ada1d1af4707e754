.. ==========================================================================
.. r022_top_lvt_paths.rst
.. LVT swap on the top's tightest paths into slice pins
.. ==========================================================================

=================================================
R022: LVT on the paths into tight slice pins
=================================================

1. Purpose
==========

R021 signed the top off but missed flat functional setup by 1.64 ps, on
the spine path from the west half station to ``u_slice_0/spine_data[49]``.
The top's own timing gave that pin +15.9 ps: the data arrive at the same
time in both (1,140.7 ps), and the slice's timing view puts the required
time 17.6 ps later than the slice's netlist does. The top's repairs aim at
10 ps and did not act on it.

The final stage's second session (flow/mrs/vt_swap.tcl) now also swaps the
RVT cells on the worst path into every slice input with less than 20 ps
of setup slack at the top to the LVT cell of the same footprint. A swap
between flavours keeps the footprint and every wire, so the route and the
SPEF stand. R022 is ``make mrs-final`` on R021's repaired database (the
final stage only, 10 minutes at 14 threads). A trial of the same swap on
R021's final database, judged by flat timing alone, gave the same figures
before the rule went into the flow.

2. Result
=========

.. code-block:: text

   vt_swap: 2 delay buffers swapped to LVT
   vt_swap: 8 cells on paths into slice pins swapped to LVT

The eight cells are the spine path's inverter at the west half station,
its two BUFx16f repeaters and the pin buffer of ``u_slice_0/spine_data[49]``,
and four of R021's delay buffers ahead of ``copy_ready`` pins of slices 2
and 3. Flat timing passes in both modes at both corners for the first
time, and flat hold keeps its +4.85 ps.

.. table:: Flat timing, R021 against R022 (ps)

   ======  ======  ======  ======  =======
   Mode    Check   Corner  R021    R022
   ======  ======  ======  ======  =======
   func    setup   SS      -1.64   +7.30
   func    hold    FF      +4.85   +4.85
   shift   setup   SS      +635.05 +635.05
   shift   hold    FF      +3.57   +3.57
   ======  ======  ======  ======  =======

The session's own report after the swap (reports/final.txt) gives a worst
setup slack of -1,020.4 ps, which is wrong: the timer kept stale values
after the database's ``swapMaster``. A fresh session on the written
database and SPEF reports no setup violation, and the sign-off command
below times the database afresh. The swaps should go through the timer's
``replace_cell`` in the next run.

3. Sign-off
===========

``signoff run signoff/mrs.toml --record`` on R022, with the R020 slice's
views and GDS, gave the same figures as R021: setup +0.7 ps at SS on
``copy_ready[30]`` into slice 7, hold +12.7 ps at FF, no slew pin, and
the same drop and power. The own checks of the top passed again (floorplan
and channels, SLVT share 16.49% at the top and 16.01% flat, scan shift of
the flat top, 9 of 9 chains). With the slice's SIGNOFF PASS (R020) and
flat timing, the stage without the late change meets every target, and
signoff/pending is empty.

.. code-block:: text

   figures: ... setup_slack_ns=0.000703 hold_slack_ns=0.012676 ...
   SIGNOFF PASS mrs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
