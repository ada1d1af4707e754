.. ==========================================================================
.. r034_release_1_0.rst
.. Release 1.0 run of make signoff on one commit
.. ==========================================================================

=========================================================
R034: release 1.0, ``make signoff`` with the release bars
=========================================================

1. Run
======

One clone of commit 5c83d11 in an empty folder, with an empty build
folder, on the 15-core build machine, started at 17:38 and not moved to
another commit. The clone lies beside the locked limits, so every
sign-off run compared the lock. The command was

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

with four jobs at once (flow/signoff.mk). It rebuilt every level from the
RTL, ran the three rounds of the late change's ECO stage in one make for
the first time, signed off the four levels with ``signoff run --release``,
ran every own check and wrote the hand-off set. Besides CI of the same
commit in the first 20 minutes (at nice 19) and the picture in section 8,
nothing else ran on the machine.

``make signoff`` ended at 23:08 with exit status 2, after every job had
run. The slice and the slice after the late change give **SIGNOFF PASS**. The
top and the top after the late change give **SIGNOFF FAIL** on setup
(-3.36 ps and -0.05 ps at SS), and flat func hold misses by 4.29 ps (4.69
ps with eight changed slices). Release 1.0 is therefore not signed off.

2. Jobs
=======

The jobs printed these lines (times in minutes, rounded up).

.. table:: Jobs of R034

   =====================  =======  ==============================================
   Job                    Minutes  Result
   =====================  =======  ==============================================
   check-reset            1        pass, 657 clk and 110 clk_csr edges
   slice                  117      slice to GDS and views (7 threads)
   so-mrs_slice           8        SIGNOFF PASS mrs_slice, lock compared
   check-slice-floorplan  1        pass, 0 misses
   check-scan-slice       1        pass, 8 chains of 6,302 flops
   top                    171      placement to final stage and GDS (14 threads)
   eco                    175      late change, three rounds, views (7 threads)
   check-top-floorplan    1        pass, channels 8.046 um
   check-slvt             0        pass, slice 15.95%, top 16.42%, flat 16.00%
   check-scan-top         3        pass, 9 chains of 53,536 flops
   eco-top                1        top merged with the changed slice's GDS
   check-slvt-eco         0        pass, slice 16.33%, top 16.42%, flat 16.34%
   so-mrs_slice_eco       11       SIGNOFF PASS mrs_slice_eco, lock compared
   check-flat             18       **FAIL**, func hold -4.29 ps at FF
   check-scan-top-eco     4        pass, 9 chains of 53,736 flops
   check-scan-slice-eco   1        pass, 8 chains of 6,327 flops
   handoff                6        40 files and the manifest
   check-flat-eco         22       **FAIL**, func hold -4.69 ps at FF
   so-mrs                 31       **SIGNOFF FAIL** mrs, setup -3.36 ps
   so-mrs_eco             24       **SIGNOFF FAIL** mrs_eco, setup -0.05 ps
   =====================  =======  ==============================================

3. Slice and late change
========================

The slice rebuilt to R018's figures (setup +10.7 ps at SS, hold +13.1 ps
at FF, 56.87 mW, IR 0.286%). Its ECO stage, run in one make for the
first time, reproduced R032's route and repair rounds and R033's third
round exactly: the same 8 cells resized, setup 18.2 ps by the round's own
timing, and by sign-off setup +9.12 ps, hold +12.35 ps and 96.81% of the
frozen instances kept (1,026 cells added, 626 removed, 28 resized, 12
moved, 3,005 nets rerouted). Both slice levels therefore stand as in R031
and R033.

4. Top
======

The top placed differently again (section 6), and its final stage ended
at -4.2 ps of setup at SS by its own timing.

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 58 s
           fail setup/func/SS: -0.003363 ns (at least 0), copy_ready[19] to u_slice_4/copy_ready[3]; 8 of 7263 endpoints miss, by 0.01247 ns in all
   SIGNOFF FAIL mrs (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

.. table:: Top, R031 and R034

   ==============================  ==========  ==========
   Figure                          R031        R034
   ==============================  ==========  ==========
   repair: cells changed           288         301
   repair: setup at SS             -0.8 ps     -10.8 ps
   slew stage: buffers             2, 1        3, 1
   final: setup at SS (flow)       +8.4 ps     -4.2 ps
   final: trunk and LVT swaps      8, 10       9, 0
   slice pins at SS                318.1 to    313.9 to
                                   331.1 ps    318.8 ps
   sign-off setup at SS            +5.61 ps    -3.36 ps
   sign-off hold at FF             +11.82 ps   +6.93 ps
   power at the workload, TT       463.36 mW   463.36 mW
   IR drop, worse rail             2.267%      2.267%
   ==============================  ==========  ==========

The eight failing paths run from ``copy_ready`` through one input buffer
(BUFx12f, already SLVT) into the copy ready pins of slices 4 and 5. Such a
path has no cell that a swap could speed up, so the final stage swapped
none. Its slack follows from the slice's clock pin against the register
that the input delay refers to, the one nearest the mean arrival of
``clk`` over the top's own flops.

.. code-block:: text

   slice pins          8    313.9    316.0    318.8      4.8
   slice flops, pin mean plus insertion               604.5
   top clk flops mean minus slice flops mean            1.5

The final stage levels the eight slice pins against each other (4.8 ps
apart) but sets no offset between the slices' flops and the top's. In this
run the slices' flops came out 1.5 ps ahead of the top's, and their pins
2 to 12 ps earlier than in R031 (318.1 to 331.1 ps), so the capture edge
at the copy ready pins moved earlier by the same amount. The top after
the late change fails on the same paths by 0.05 ps.

5. Flat timing
==============

.. table:: Flat timing, R031 and R034

   ======================  ===========  ===========  =================
   Check                   R031         R034         R034, changed
                                                     slices
   ======================  ===========  ===========  =================
   func setup at SS        +9.14 ps     +9.93 ps     +9.93 ps
   func hold at FF         +5.94 ps     -4.29 ps     -4.69 ps
   shift setup at SS       +622.78 ps   +634.42 ps   +634.42 ps
   shift hold at FF        +11.82 ps    +5.89 ps     +6.30 ps
   ======================  ===========  ===========  =================

.. code-block:: text

   FIGURE flat_hold_func_fast_ps wns -4.29 tns -14.70
   flat timing: FAIL, hold slack -4.29 ps in func mode at the fast corner, see build/flat_timing/func_fast.rpt

The failing paths run from ``desc_valid`` into ``u_ingress/spine_data[0]``
to ``[3]``, with two hold buffers on each. The top's own sign-off holds
the same path by +23.96 ps at FF. Flat, the input delay refers to the
register nearest the mean arrival over every flop on ``clk``, and the
slices hold 50,416 of those 53,445 flops, so the mean follows the slice
pins. The same path then reads 28 ps worse than at the top alone. The
slice pins were earlier in this run (section 4), so both misses have the
one cause. With eight changed slices the path is the same and misses by
4.69 ps.

6. Cause: the top does not rebuild to the same database
=======================================================

R034's top placement differs from R031's, as R031's did from R030's and
R030's from R028's, and every figure of the top from the repair stage on
differs with it. The slice, built by the same flow with 7 threads, has
rebuilt to the same views in R028, R030, R031 and R034. The top's margins
in R031 (+5.61 ps setup, +5.94 ps flat func hold) are smaller than the
run-to-run spread of these figures (about 10 ps), so a rebuild of the same
commit can pass or fail. The cause of the spread has not been traced.

7. Attempts and what is open
============================

The copy ready setup into the slices has been worked in R021 and R022
(LVT on paths into slice pins), R025 (-2.86 ps), R027 (no port buffers on
``copy_ready``, slice taps levelled by RVT trunk buffers) and R031 (pass,
+5.61 ps). The ``desc_valid`` hold margin was set in R030 and R031. The
fix that follows from sections 4 and 5, not yet made, is an offset in the
final stage's tap levelling, which puts the slices' flops a few
picoseconds after the top's instead of level with them. That gains setup
at the copy ready pins and flat hold at the descriptor inputs together,
and costs hold on paths from the top into the slices, which the top's
own sign-off reads at +6.93 ps worst. It changes the flow, and a new
release run is then needed.

A trial on R034's own database tested the first fix. Its final stage ran
again from R034's slew-stage database with the tap target raised to the
top flops' mean at SS (606.0 ps) less the slice's insertion delay
(288.5 ps) plus a lag of 8 ps, that is 325.5 ps. The same rule then
swapped 9 trunk buffers to RVT. Slices 0 to 5 reached 321.0 to 325.8 ps,
but slices 6 and 7 stayed at 314 ps, since every trunk buffer above them
was already RVT.

.. table:: Trial of a slice lag of 8 ps on R034's database

   ==============================  ==========  ==========
   Figure                          R034        Trial
   ==============================  ==========  ==========
   slice pins at SS                313.9 to    313.9 to
                                   318.8 ps    325.8 ps
   sign-off setup at SS            -3.36 ps    +2.22 ps
   sign-off hold at FF             +6.93 ps    +6.73 ps
   flat func setup at SS           +9.93 ps    +9.93 ps
   flat func hold at FF            -4.29 ps    -1.27 ps
   flat shift hold at FF           +5.89 ps    +6.73 ps
   ==============================  ==========  ==========

The sign-off figures are from ``signoff run --only slack`` and the flat
ones from ``make flat-timing-func-fast``, ``flat-timing-func-slow`` and
``flat-timing-shift-fast``, in a separate folder. The lag closes the
top's setup but leaves flat hold on ``desc_valid`` 1.27 ps short, because
slices 6 and 7 did not move, and the worst setup paths now run into them
(+2.22 ps). A full fix therefore also needs more hold margin on the
descriptor inputs in the top's repair stage, and a way to delay the taps
of slices 6 and 7. Neither is in the flow yet, and the trial's script
change was not committed.

The hand-off set was written (40 files with the manifest), but its
manifest names the run as ``unrecorded``, because the release command did
not set ``RUN_ID``. The top's views in it come from the failing top.

8. Picture
==========

.. figure:: r034_top_final.png
   :width: 100%

   The routed top of R034: the west region, eight slices and the south
   channel.
