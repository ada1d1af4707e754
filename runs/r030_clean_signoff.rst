.. ==========================================================================
.. r030_clean_signoff.rst
.. make signoff from a clean clone, with the top's slew stage
.. ==========================================================================

===================================================================
R030: ``make signoff`` from a clean clone, with the top's slew stage
===================================================================

1. Run
======

One clone of the repository in an empty folder, with an empty build
folder, on the 15-core build machine, four jobs at once
(flow/signoff.mk), started once at 03:09 and not stopped. The clone was
made at commit dc52990 and moved to commit 8f3e401 at 04:46, while the
slice job ran and before any other job began. That commit added the top's
slew stage (``flow/mrs/slew.tcl``, ``make mrs-slew``, R029) and changed no
file that a slice stage reads, so every job ran on the scripts of 8f3e401.
Other runs shared the machine until 06:00 (R029's trials).

2. Results
==========

.. table:: Jobs of R030 (times as printed by the jobs)

   =====================  =======  ==============================================
   Job                    Minutes  Result
   =====================  =======  ==============================================
   check-reset            1        pass, 657 clk and 110 clk_csr edges
   slice                  126      slice to GDS and views (7 threads)
   so-mrs_slice           10       SIGNOFF PASS mrs_slice
   check-slice-floorplan  1        pass, 8 chains of 6,302 flops
   check-scan-slice       1        pass, 8 chains of 6,302 flops
   top                    151      placement to final stage and GDS (14 threads)
   check-top-floorplan    1        pass, channels 8.046 um
   check-slvt             0        pass, slice 15.95%, top 16.49%, flat 16.01%
   check-scan-top         3        pass, 9 chains of 53,536 flops
   check-flat             17       FAIL, shift hold -1.48 ps at FF
   so-mrs                 27       SIGNOFF FAIL mrs, 28 passed; failed
                                   electrical: nothing fails under the pending
                                   row mrs:electrical, which R028 had needed
   eco                    \-       not ended: the repair stage's second route
                                   round of the late change, started at 06:53,
                                   was still in its stubborn-tile passes at 08:30
   =====================  =======  ==============================================

The jobs that wait for the late change's slice (its sign-off, the top
after the change, their own checks and the hand-off set) had not started
when this record was written, and the session's end stopped them.

The slice gives the figures of R018 again (setup +10.7 ps at SS, hold
+13.1 ps at FF, 56.874 mW), also in a sign-off run with ``--record`` from
the repository on the same build folder, where the lock is compared and
runs/signoff.csv is written unchanged.

3. Top
======

The top's place stage gave R028's figures, with three flops of
``u_west_half_station`` mirrored the other way (R029), and the stages
after it differ from R028's from there on:

.. table:: Top stage figures, R028 and R030 (the repair stage's slack rests on
           the parasitics from before its reroute)

   ============================  ========  ========
   Figure                        R028      R030
   ============================  ========  ========
   own cells after the tree      19,867    19,869
   repair: long-wire loads       43        43
   repair: cells changed         272       311
   repair: nets routed again     558       624
   repair: setup at SS           -6.5 ps   -12.6 ps
   repair: hold at FF            +6.1 ps   -1.9 ps
   ============================  ========  ========

The slew stage ran its first full rounds here. Each check extracts the
routed top, and each buffer step routes the whole block again:

.. table:: Slew stage of R030, loads of nets over 60 um above 288 ps at SS

   =====  =====  ================================================  =======
   Round  Loads  Loads (ps)                                        Buffers
   =====  =====  ================================================  =======
   1      4      ``g_half[0].u_inner_merge/_17_/A`` 313.6,         4
                 ``g_half[1].u_inner_merge/_08_/A`` 295.9,
                 ``g_half[1].u_inner_merge/_07_/A`` 295.6,
                 ``u_west_half_station/cfg_wdata_out[7]`` D 296.8
   2      1      ``g_half[1].u_inner_merge/_02_/A`` 290.7          1
   3      0      none                                              \-
   =====  =====  ================================================  =======

The second round's load had reached its slew in the first round's route,
which routed only 12 nets again but ripped up others around them, as the
repair stage's route did.

4. Top's final stage and sign-off
=================================

The final stage levelled the slice taps with 10 RVT trunk buffers (slice
pins 319.1 to 324.3 ps at SS, from 291.7 to 322.8 ps) and made no LVT
swap. Its own figures: setup +6.1 ps at SS, hold +7.6 ps at FF, no slew,
capacitance or fanout violation, 20,251 own cells, skew 30.3 ps at the
top's flops.

Inside ``make signoff``, sign-off of the top passed every check but one,
electrical, which failed only because the pending row for R028's slew pin
had nothing left to excuse:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 52 s
           fail pending/*: nothing fails under the pending row mrs:electrical: remove the row
   PASS  slack        30 of 30 items passed, 54 s
   PASS  routing      6 of 6 items passed, 467 s
   figures: ... power_mw=463.35 period_ns=0.8333 setup_slack_ns=0.00699 hold_slack_ns=0.007643 ...

The row was removed, and the sign-off of the top was run again with
``--record`` from the repository on R030's build folder, where the lock is
compared. The first such run ended SIGNOFF FAIL on an error of the
mutant check, whose bench did not start (``prlimit: failed to execute
.../mutants/bench0/test=core_reset,seed=1.sh: Text file busy``); every
other check passed.
The second gave SIGNOFF PASS and renewed the top's figures in
runs/signoff.csv:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 58 s
   PASS  slack        30 of 30 items passed, 58 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mrs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Top, R028 and R030, by sign-off

   ==========================  ==========  ==========
   Figure                      R028        R030
   ==========================  ==========  ==========
   setup at SS                 +3.58 ps    +6.99 ps
   hold at FF                  +12.02 ps   +7.64 ps
   pins over the slew limit    1           0
   power at the workload, TT   463.36 mW   463.35 mW
   IR drop, worse rail         \-          2.267%
   ==========================  ==========  ==========

5. Flat timing
==============

.. table:: Flat timing of R030 (``make flat-timing``)

   =====  ======  =====  ===========
   Mode   Corner  Check  Worst slack
   =====  ======  =====  ===========
   func   SS      setup  +8.31 ps
   func   FF      hold   +0.69 ps
   shift  SS      setup  +634.56 ps
   shift  FF      hold   -1.48 ps
   =====  ======  =====  ===========

The shift hold miss runs from ``scan_in[5]`` through five hold buffers to
the scan input of ``u_count_return/g_slice[6].u_count_queue/entries[27][2]``
(``scan_in[4]`` next, at the same depth). The budget of the scan inputs
counts from the mean clock arrival over every flat register, which lies
before the top's own, and the top's repair held these inputs to 0 ps
against its own reference, where it holds ``desc_valid`` 10 ps tighter
for the same reason. In R028 the same path passed flat by 12.02 ps; in
R030 the slice pins lie 7 ps later. The repair now holds the scan inputs
of ``clk`` 10 ps tighter too (``flow/mrs/corners.tcl``), which no run has
used yet. Func hold passes by 0.69 ps, at ``desc_valid``.

6. Open after R030
==================

- Flat shift hold at ``scan_in`` (above), listed as pending flat_timing.
- The late change: its stages did not end within the run, and its
  routing stays open (R029).
- R030 is one unstopped run, but the clone moved one commit forward
  while the slice job ran (section 1).
