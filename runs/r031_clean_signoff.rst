.. ==========================================================================
.. r031_clean_signoff.rst
.. make signoff from a clean clone with the scan input hold repair
.. ==========================================================================

=================================================================
R031: ``make signoff`` from a clean clone, scan input hold repair
=================================================================

1. Run
======

One clone of commit 258cedb in an empty folder, with an empty build
folder, on the 15-core build machine, four jobs at once
(flow/signoff.mk), started at 09:20 and not moved to another commit. The
commit is R030's flow with one change (d50bd5f): the top's repair holds
``scan_in`` 10 ps tighter for hold, as it does ``desc_valid``.

The late change's job (``eco``) was stopped by hand ten minutes into its
patch step. Its route stage on that commit was the one whose rounds do not
converge (R029, R030), and the late change was run from R030's frozen
slice on the new route stage instead (R032). The jobs that wait for it
(its sign-off, the top after the change, their checks and the hand-off
set) were therefore not run. R032's trials shared the machine throughout.

2. Results
==========

.. table:: Jobs of R031 (times as printed by the jobs)

   =====================  =======  ==============================================
   Job                    Minutes  Result
   =====================  =======  ==============================================
   check-reset            1        pass, 657 clk and 110 clk_csr edges
   slice                  112      slice to GDS and views (8 threads)
   so-mrs_slice           9        SIGNOFF PASS mrs_slice
   check-slice-floorplan  1        pass
   check-scan-slice       1        pass, 8 chains of 6,302 flops
   top                    168      placement to final stage and GDS (14 threads)
   check-top-floorplan    1        pass, channels 8.046 um
   check-slvt             1        pass, slice 15.95%, top 16.48%, flat 16.01%
   eco                    10       stopped by hand (see above)
   =====================  =======  ==============================================

The slice's timing views are byte for byte those of R030, and its
sign-off gives R018's figures again.

3. Top
======

.. table:: Top stage figures, R030 and R031 (the repair stage's slack rests
           on the parasitics from before its reroute)

   ============================  ========  ========
   Figure                        R030      R031
   ============================  ========  ========
   repair: cells changed         311       288
   repair: nets routed again     624       583
   repair: setup at SS           -12.6 ps  -0.8 ps
   repair: hold at FF            -1.9 ps   +4.0 ps
   slew stage: buffers           4, 1      2, 1
   final: setup at SS            +6.1 ps   +8.4 ps
   final: hold at FF             +7.6 ps   +11.8 ps
   final: trunk and LVT swaps    10, 0     8, 10
   own cells                     20,251    20,259
   slice pins at SS              319.1 to  318.1 to
                                 324.3 ps  331.1 ps
   skew at the top's flops, SS   30.3 ps   37.3 ps
   ============================  ========  ========

The placement differs from R030's, as R030's did from R028's (section 6).

4. Sign-off
===========

Inside ``make signoff`` both levels pass:

.. code-block:: text

   job so-mrs_slice: pass, 9 min, SIGNOFF PASS mrs_slice
   job so-mrs: pass, 24 min, SIGNOFF PASS mrs
   PASS  slack        30 of 30 items passed, 70 s
   PASS  drc          3 of 3 items passed, 1419 s
   SIGNOFF PASS mrs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is not applicable in the clone, which has no locked limits
beside it. Both levels were signed off again with ``--record`` from the
repository on R031's build folder, where the lock is compared, and
runs/signoff.csv was renewed from those runs (section 7).

.. table:: Top, R030 and R031, by sign-off

   ==========================  ==========  ==========
   Figure                      R030        R031
   ==========================  ==========  ==========
   setup at SS                 +6.99 ps    +5.61 ps
   hold at FF                  +7.64 ps    +11.82 ps
   port skew                   \-          14.4 ps
   clock skew, own flops       \-          42.2 ps
   power at the workload, TT   463.35 mW   463.36 mW
   IR drop, worse rail         2.267%      2.267%
   ==========================  ==========  ==========

5. Flat timing
==============

The top with eight copies of the slice, each with its own SPEF, in both
modes (``make flat-timing``, job check-flat, 16 min):

.. table:: Flat timing, R030 and R031

   ======================  ===========  ===========
   Check                   R030         R031
   ======================  ===========  ===========
   func setup at SS        +8.31 ps     +9.14 ps
   func hold at FF         +0.69 ps     +5.94 ps
   shift setup at SS       +634.56 ps   +622.78 ps
   shift hold at FF        -1.48 ps     +11.82 ps
   ======================  ===========  ===========

.. code-block:: text

   FIGURE flat_hold_shift_fast_ps wns 11.82 tns 0.00
   flat timing: pass, hold in shift mode at the fast corner, see build/flat_timing/shift_fast.rpt

The scan inputs, repaired 10 ps tighter at the top, no longer set the
worst shift hold path, which now runs between two flops of the west half
station. Func hold is worst from ``copy_ready[9]`` into slice 2's FIFO.

6. Known weakness: the top does not rebuild identically
=======================================================

R031's placement differs from R030's (``place.def`` first differs at line
29,440), as R030's did from R028's in three flop orientations after
``optimize_mirroring``. Every later stage then differs. The cause has not
been traced, and the figures above are those of this run only.

7. Sign-off with the lock compared
==================================

``signoff run --record`` from the repository on R031's build folder, one
level after the other, each with its own output folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS mrs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS mrs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv keeps the slice's figures and holds the top's from this
run (setup +5.61 ps, hold +11.82 ps, 463.36 mW).
