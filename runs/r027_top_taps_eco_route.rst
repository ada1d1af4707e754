.. ==========================================================================
.. r027_top_taps_eco_route.rst
.. Top: copy_ready trials and slice tap balance; ECO route measured
.. ==========================================================================

=====================================================================
R027: Top trials at ``copy_ready``, slice taps levelled; ECO route
=====================================================================

1. Runs
=======

Trials on the databases of the clean run R025 (commit 1c33585), each in a
build folder of its own:

1. The top from placement with the 32 ``copy_ready`` port buffers
   removed (commit 98aee54), at 8 threads, from R025's scan database;
   stopped in the repair stage.
2. The final stage's session (``vt_swap.tcl``) on R025's final top
   database and SPEF, at 14 threads, with the slice tap levelling of
   commit d67efb9, then ``signoff run --only slack`` on its database.
3. The sign-off routing check (``signoff run --only routing``) on the
   R026 route stage database of the changed slice and on its patch
   database, and four sessions of a detailed route of the whole patched
   slice with its wires in place, at 7 threads.

2. ``copy_ready`` without port buffers (trial 1)
================================================

In R025 the four misses were ``copy_ready`` inputs of slices 6 and 7, each
a port, its port buffer (already BUFx6f_ASAP7_75t_SL) and the slice pin.
The port buffer takes 22 ps of the 45 ps that the input delay and the
slice's budget leave at SS. Without it placement and global route were
as in R025 (global route WNS -35.6 ps against -32.2 ps), but the repair
stage's hold repair at these inputs, which times them 40 ps tighter for
the flat hold margin, found them short by up to 19 ps:

.. code-block:: text

   eco: 10 long-wire loads over 256.0 ps buffered
       final |       0 |      78 |            0 |    +0.0% | -19.088 | -55.211 | u_slice_3/copy_ready[3]
   eco: 16 delay buffers at slice pins
       final |       0 |      14 |        0 |      0 |     0 |    +0.0% |  -14.105 |     -101.3 |     -101.3 |     18 | u_slice_4/copy_ready[2]

Setup after the repair was -14.1 ps at ``u_slice_4/copy_ready[2]`` (R025:
-4.0 ps at this point), so the port buffers went back (commit d67efb9).

3. Slice clock taps (trial 2)
=============================

The trunk is one binary tree of equal arms, yet on R025's extracted
wires it reached slices 6 and 7 17 ps earlier at SS than the others
(290.4 and 290.8 ps against 307.3 to 309.5 ps). Along the signed-off
path the difference lies in the stage after the east arm's branch point:
``clk_trunk_11_1`` (towards slices 6 and 7) took 48.0 ps and
``clk_trunk_10_1`` (towards slices 4 and 5) 60.8 ps, both BUFx24 with 125
um of wire. That branch point also feeds the east half station's arm, on
the west side. The cause in the wire was not traced further.

The final stage now levels the taps: a trunk buffer whose slice pins all
see the clock more than 4 ps before the latest slice pin takes the RVT
cell of the same footprint, nearest the root first, one at a time, with
timing brought up to date before each choice. On R025's final database:

.. code-block:: text

   vt_swap: clk_trunk_11_1 to RVT, 2 slice pins below, latest slice pin 309.5 ps
   vt_swap: clk_trunk_110_1 to RVT, 1 slice pins below, latest slice pin 309.5 ps
   vt_swap: clk_trunk_111_1 to RVT, 1 slice pins below, latest slice pin 310.9 ps
   vt_swap: u_slice_6/clk at 310.9 ps, slow
   vt_swap: u_slice_7/clk at 311.2 ps, slow
   vt_swap: 3 trunk buffers swapped to RVT
   setup_wns_slow_ps          9.5

   PASS  slack        30 of 30 items passed, 62 s
   figures: period_ns=0.8333 setup_slack_ns=0.009191 hold_slack_ns=0.012985

The same session showed a setup WNS of -1017.3 ps in the stage figures
where ``report_checks`` gave -0.2 ps: ``find_timing_paths -through`` in the
LVT swap leaves its filtered arrivals behind. The figures are now taken
after ``sta::arrivals_invalid`` (commit 5771b40), which gave -0.2 ps.

Only the slack check was run on this database; the clean run R028 judges
the full set.

.. table:: Top setup at SS, extracted (slice views; SRAM timing typical-only: estimates)

   =====================================  ==========  ==========
   Database                               Stage, ps   Sign-off, ps
   =====================================  ==========  ==========
   R025 final                             -0.2        -2.862
   R025 final with the taps levelled      +9.5        +9.191
   =====================================  ==========  ==========

4. ECO route measured by sign-off (trial 3)
===========================================

R026 judged the changed slice's route by a fresh ``drt::check_drc`` of the
whole database, which found 534 and then 442 markers. The same fresh check
finds 211 markers on the frozen slice's final database, where sign-off's
routing check finds none, so it does not measure what sign-off measures.
Sign-off's routing check on R026's route stage database (round 1, with
the wire patches held):

.. code-block:: text

   FAIL  routing      4 of 9 items passed, 165 s
         fail opens: 2 of 20508 signal nets open: net2588 (_3061_/A1 on M1 at 76.815 28.737 um
         does not reach place2588/Y), _1483_ (_3133_/C on M1 at 78.651 19.863 um does not reach _3132_/Y)
         fail rules/Corner_Spacing/M2: 79
         fail rules/Corner_Spacing/M3: 129
         fail rules/Corner_Spacing/M4: 2
         fail rules/Corner_Spacing/M5: 1

The patches held with the wires removed every other rule's markers that
R024 had; 211 corner spacing markers between rerouted and held wires
remain, which the router does not check against held wires made special,
and the two nets of the router's last 4 markers lost their wires. On the
patch database before routing the check finds 64 rule markers and 19
shorts, where new cells sit on frozen wires that the route stage releases.

A detailed route of the whole patched slice with every wire in place, so
that the router checks every rule between old and new wires, stopped on
scan pins without an access point:

.. table:: Route of the whole patched slice with its wires in place

   =========================================  ===================================================
   Session                                    Result
   =========================================  ===================================================
   access points cleared                      DRT-1231 at ``g_fifo[1].u_fifo/g_slot[7].word[61]``
                                              SE, iteration 0
   access points kept                         the same pin
   that pin's net (net2799) routed again      DRT-1231 at ``g_fifo[2].u_fifo/g_slot[8].word[3]``
                                              SE, iteration 0
   every scan enable net routed again         iteration 0: 8,371 violations (16 min), iteration 1:
   (120 nets, 6,243 pins)                     1,603 (15 min), then DRT-1231 at
                                              ``g_fifo[1].u_fifo/g_slot[10].word[29]`` SI
   =========================================  ===================================================

``pin_access`` alone on the same database found an access point for every
pin. The flow keeps the route around held wires; the changed slice's
routing stays open.
