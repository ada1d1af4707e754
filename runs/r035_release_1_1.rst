.. ==========================================================================
.. r035_release_1_1.rst
.. Release 1.1 run of make signoff with flat hold at SS
.. ==========================================================================

=====================================================
R035: release 1.1, ``make signoff`` with hold at SS
=====================================================

1. Run
======

One clone of the repository in an empty folder, with an empty build
folder, on the 15-core build machine, beside the locked limits, so every
sign-off run compared the lock. The run took five steps in that clone.

.. table:: Steps of R035

   ==============  =======  ===================================================
   Time            Commit   Step
   ==============  =======  ===================================================
   11:38 to 13:33  44f3e50  ``make mrs_slice-views``: the slice to GDS and views
   13:33 to 16:45  8a8931c  ``RUN_ID=R035 make signoff SIGNOFF_FLAGS=--release``:
                            the top stopped in its repair stage at 14:46
                            (section 5); the late change's ECO and its
                            sign-off ran on
   15:22 to 16:45  09a8e1b  ``make mrs-final``: the top from its repair stage
   16:45 to 17:40  09a8e1b  ``RUN_ID=R035 make signoff SIGNOFF_FLAGS=--release``
                            with five jobs: every build up to date, then the
                            sign-off runs, the own checks and the hand-off
                            set; stopped at 17:40 in the tops' drc (below)
   17:40 to 18:27  7ed2196  ``signoff run signoff/mrs.toml --release`` and
                            ``signoff run signoff/mrs_eco.toml --release``,
                            side by side
   ==============  =======  ===================================================

The slice's inputs (RTL, constraints, flow/common, flow/mrs_slice and the
slice's part of flow.mk) are the same at all four commits, and its stages
are stamped by their inputs' content, so the later steps found the slice up
to date. The top's stages before the repair stage have the same inputs at
8a8931c and 09a8e1b, which changed only flow/mrs/eco.tcl. Every build
below therefore belongs to commit 09a8e1b, and the hand-off manifest names
run R035 and that commit.

2. Verdicts
===========

The fourth step's jobs printed these lines (minutes rounded up).

.. table:: Jobs of the last step

   =====================  =======  ==============================================
   Job                    Minutes  Result
   =====================  =======  ==============================================
   slice, top, eco        1        up to date, nothing rebuilt
   check-reset            1        pass, 657 clk and 110 clk_csr edges
   check-slice-floorplan  1        pass, 0 misses
   check-scan-slice       1        pass, 8 chains of 6,302 flops
   check-top-floorplan    1        pass, channels 8.046 um
   check-slvt             1        pass, slice 15.95%, top 16.62%, flat 16.02%
   check-slvt-eco         0        pass, top 16.62%, flat 16.36%
   check-scan-top         5        pass, 9 chains of 53,536 flops
   check-scan-top-eco     4        pass, 9 chains with the changed slices
   check-scan-slice-eco   1        pass, 8 chains of 6,327 flops
   eco-top                1        top merged with the changed slice's GDS
   handoff                7        40 files and the manifest, run R035
   so-mrs_slice           11       SIGNOFF PASS mrs_slice, lock compared
   so-mrs_slice_eco       13       SIGNOFF PASS mrs_slice_eco, lock compared
   check-flat             24       pass, func and shift, hold at SS and FF
   check-flat-eco         26       pass, the same with eight changed slices
   so-mrs                 44       slack failed on the stale row mrs:slack
                                   alone, stopped in drc
   so-mrs_eco             38       slack failed on the stale row mrs_eco:slack
                                   alone, stopped in drc
   =====================  =======  ==============================================

In both tops' runs every timing item passed, and the slack check failed
only because the pending list still named it:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 153 s
           fail pending/*: nothing fails under the pending row mrs:slack: remove the row

Commit 7ed2196 removed the four stale rows of signoff/pending (both tops'
slack and both flat timing rows), and the two sign-off runs were made
again at that commit, which differs from 09a8e1b only in that file.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 120 s
   PASS  drc          3 of 3 items passed, 2746 s
   SIGNOFF PASS mrs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrs_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice gave R018's figures again (setup +10.74 ps, hold +13.12 ps,
56.87 mW) and the slice after the late change R033's (setup +9.12 ps, hold
+12.35 ps, 96.81% of the frozen instances kept).

3. Flat hold at SS
==================

Flat timing now times hold at the slow corner beside setup, in its own
report (build/flat_timing/MODE_slow_hold.rpt), and fails on a negative
slack or a missing section as the other checks do. The figures are given
below, alone and with eight changed slices.

.. table:: Flat timing, R034 and R035

   ======================  ===========  ===========  =================
   Check                   R034         R035         R035, changed
                                                     slices
   ======================  ===========  ===========  =================
   func setup at SS        +9.93 ps     +13.22 ps    +13.22 ps
   func hold at SS         not timed    +11.98 ps    +11.98 ps
   func hold at FF         -4.29 ps     +8.63 ps     +12.35 ps
   shift setup at SS       +634.42 ps   +629.22 ps   +629.22 ps
   shift hold at SS        not timed    +11.98 ps    +11.98 ps
   shift hold at FF        +5.89 ps     +13.38 ps    +13.38 ps
   ======================  ===========  ===========  =================

The worst hold at SS lies inside the top, from the west station to the west
half station (``cfg_rdata_out[27]`` to ``cfg_wdata_out[29]``), in both
modes. The worst func hold at FF runs from ``copy_ready[19]`` into slice
4's FIFO, and ``desc_valid`` no longer appears among the 20 worst paths.

The new check was run once on a bad input, the functional constraints with
300 ps of hold uncertainty on ``clk`` (tests/cases/flat_hold_uncertainty.sdc),
and failed on hold alone:

.. code-block:: text

   FIGURE flat_setup_func_slow_ps wns 13.22 tns 0.00
   FIGURE flat_hold_func_slow_ps wns -280.02 tns -22715572.00
   flat timing: FAIL, hold slack -280.02 ps in func mode at the slow corner, see build/flat_timing_bad/func_slow_*.rpt

4. Top
======

The slices' flops now lag the top's. The delay chains of the top's register
groups aim at a lag of 10 ps at SS (6.1 ps at FF), and the final stage
levels the slice taps up to the latest pin, or to the pin that gives that
lag if it is later. The final clock reports give the figures below.

.. code-block:: text

   corner slow                                     corner fast
   clk flops   3029  551.0  581.2  606.9  55.9     354.2  373.6  393.6  39.4
   slice pins     8  316.0  320.1  322.2   6.2     201.8  209.2  213.5  11.7
   top clk flops mean minus slice flops mean -27.4                       -8.4

The lag came out at 27.4 ps at SS and 8.4 ps at FF. The repair stage took
one delay stage out of the west station and mid groups on the extracted
wires, and the final stage raised the slice pins from 294.9 to 320.9 ps to
316.0 to 322.2 ps by six RVT swaps on the trunk. The likely reason for a
lag at SS so far above the aim is that the groups' delay stages are set
for both corners at once (the repair stage read errors up to 29.1 ps at FF
before its change) and that the final stage only delays the taps. This was
not traced further.

.. table:: Top, R034 and R035

   ==============================  ==========  ==========
   Figure                          R034        R035
   ==============================  ==========  ==========
   repair: cells changed           301         259
   repair: setup at SS (flow)      -10.8 ps    -7.7 ps
   slew stage: buffers             3, 1        2
   final: setup at SS (flow)       -4.2 ps     +4.6 ps
   final: hold at FF (flow)        \-          +9.2 ps
   final: trunk and LVT swaps      9, 0        6, 9
   slice pins at SS                313.9 to    316.0 to
                                   318.8 ps    322.2 ps
   sign-off setup at SS            -3.36 ps    +4.65 ps
   sign-off hold                   +6.93 ps    +11.98 ps
   power at the workload, TT       463.36 mW   463.39 mW
   IR drop, worse rail             2.267%      2.267%
   ==============================  ==========  ==========

The top gives SIGNOFF PASS with setup +4.65 ps and hold +11.98 ps, and
the top after the late change with setup +5.21 ps and hold +11.98 ps. Both
now pass the paths from ``copy_ready`` into the slices that failed in
R034.

5. Repair stage route
=====================

At 8a8931c the top's repair stage kept the wires of every net whose cells
had not changed and removed the others'. In R035 it took a delay stage out
of the west station and mid groups, and its detailed route then failed:

.. code-block:: text

   Completing 100% with 910159 violations.
   Error: checkConnectivity break, net net6223
   [ERROR DRT-0206] checkConnectivity error.

The routing stage's first pass on the same top had ended with 4,430
violations. The cause was not traced further: a session that took the same
two stages out of the routed top and checked the new guides found every pin
inside them. The router's first pass assigns tracks to every net whether
wires are kept or not, so commit 09a8e1b removes every signal wire in this
stage and routes all nets again from the guides. The stage then ended with
6,620 violations after its first pass and none after its last, in about 40
minutes with 14 threads. The slew stage still keeps unchanged wires, and
routed clean in R035.

6. Rebuilds
===========

The top's placement stage ends without ``optimize_mirroring``. On one input
database that command mirrored flops ``cfg_wdata_out[7]`` and
``cfg_wdata_out[14]`` of the west half station differently from run to run
(five outcomes in eight runs, at one thread and at four), and every later
stage of the top then differed, as R028, R030, R031 and R034 did. Without
it, four runs of the placement stage at 4 and 14 threads gave one database.
The later stages were not run twice, so the top's rebuild from placement to
GDS is not yet shown to repeat.

7. What is open
===============

The items below were left open or unchecked in this run.

1. The lag at SS is 27.4 ps against an aim of 10 ps. It costs hold from the
   top into the slices, which flat func hold at FF reads at +8.63 ps.
2. The top's stages after placement were not run twice, so a rebuild of the
   whole top is not yet shown to repeat.
3. The cause of the repair stage's failed route with kept wires was not
   traced (section 5).
4. The two tops' last sign-off runs ran as ``signoff run signoff/NAME.toml
   --release`` in the same clone, outside ``make signoff``, after the
   pending rows were removed (section 2).
