.. ==========================================================================
.. r028_clean_signoff.rst
.. make signoff in a clean clone, restarted on the top's fixes
.. ==========================================================================

=====================================================================
R028: ``make signoff`` in a clean clone, restarted on the top's fixes
=====================================================================

1. Run
======

One clone of the repository in an empty folder, with an empty build
folder, on the 15-core build machine, four jobs at once
(flow/signoff.mk). ``make signoff`` was started four times in it: each
time the run in progress was stopped, the clone was brought to the next
commit, and the make started again. A stage whose inputs were unchanged
kept its result (content stamps at the slice and the late change, file
dates at the top). It is therefore not one run of one commit:

.. table:: Starts of R028

   =====  =======  ========  ================================================================
   Start  Time     Commit    What ran to the end before the next start
   =====  =======  ========  ================================================================
   1      21:08    98aee54   slice to GDS and views (132 min, 7 threads), its checks; top
                             synthesis to scan; stopped in the top's clock tree stage
   2      23:32    d67efb9   slice sign-off; top placement to final (14 threads); the late
                             change's patch and route stages; stopped after the final stage
   3      01:12    8f3d5a3   the top's final stage again; stopped after it
   4      01:19    0c6b49b   the top's final stage again, GDS, sign-off of both levels, own
                             checks; the late change's repair stage onwards
   =====  =======  ========  ================================================================

The slice's inputs are the same at all four commits. The top's placement
to repair ran at d67efb9, whose top scripts other than the final stage's
are those of 0c6b49b. Start 2 had the port buffers of ``copy_ready`` back
(start 1 had placed the top without them, R027). Start 3's final stage
levelled the slice taps with a bound that the first version lacked: on
this database the first version had swapped 16 trunk buffers and moved the
latest slice pin from 315.4 to 340.0 ps with slices 6 and 7 still early.
Start 4 added the LVT swap of the paths under 2 ps of setup slack.

2. Results
==========

.. table:: Jobs of R028 that ran to the end (times as printed by the jobs)

   =====================  =====  =======  ==============================================
   Job                    Start  Minutes  Result
   =====================  =====  =======  ==============================================
   slice                  1      132      slice to GDS and views
   top                    2      99       placement to final stage
   top                    4      4        final stage, GDS
   so-mrs_slice           4      9        SIGNOFF PASS mrs_slice, 28 passed
   so-mrs                 4      28       SIGNOFF FAIL mrs, 25 passed; failed slack
                                          (pending row left over), electrical, levels,
                                          record
   check-reset            4      1        pass, 657 clk and 110 clk_csr edges
   check-slice-floorplan  4      1        pass, 8 chains of 6,302 flops
   check-scan-slice       4      1        pass, 8 chains of 6,302 flops
   check-top-floorplan    4      1        pass, channels 8.046 um
   check-slvt             4      1        pass, slice 15.95%, top 16.49%, flat 16.01%
   check-scan-top         4      6        pass, 9 chains of 53,536 flops
   check-flat             4      16       pass, the four runs below
   =====================  =====  =======  ==============================================

The late change's jobs did not reach their end before this record: its
repair stage was stopped with each restart and ran again from start 4.

The slice gives the figures of R018 again (setup +10.7 ps at SS, hold
+13.1 ps at FF, 56.874 mW), also in a sign-off run with ``--record`` from
the repository on the same build folder, where the lock is compared.

The top was placed and routed afresh. Its final stage levelled the slice
taps with 9 RVT trunk buffers (slice pins 310.8 to 317.0 ps at SS, from
288.5 to 315.4 ps), and swapped 5 cells to LVT: one delay buffer, two cells
on paths into slice pins, and two on the path from
``u_west_station/count_data_out[17]`` to ``u_count_return/sum_high[4]``,
which the repair had left at -0.7 ps. Sign-off:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 136 s
         fail slew/func/SS: 1 pins over; worst g_half[0].u_inner_merge/_27_/A 0.3339 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst g_half[0].u_inner_merge/_27_/A 0.3339 ns (at most 0.32)
   FAIL  slack        30 of 31 items passed, 136 s
         fail pending/*: nothing fails under the pending row mrs:slack: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
         fail mrs_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 18 items passed, 0 s
         fail power_mw: 8.3651, recorded as 463.38 (within 9.27)
   figures: ... power_mw=8.3651 period_ns=0.8333 setup_slack_ns=0.003579 hold_slack_ns=0.01202 ...

Setup and hold pass (+3.58 ps at SS, +12.02 ps at FF); the slack check
failed only on the pending row of R025's miss, which is now removed. The
levels and power figures are an artefact of the restart: the top's
sign-off ran beside the slice's, which had emptied its report folder, so
the top found no passing slice report and counted no slice power
(flow/signoff.mk now makes the top's sign-off wait for the slice's). The
one real miss is a slew of 333.9 ps against 320 ps at the read merge
beside slice 4 and 5 (``g_half[0].u_inner_merge/_27_/A``), on a wire from
a slice's register read data output: the repair stage buffers loads over
256 ps of slew on the parasitics from before its own reroute, and this
net passed that test and reached its slew only afterwards. R025's top had
no pin over. It is listed in signoff/pending (mrs:electrical).

.. table:: Flat timing, R025 and R028 (SRAM timing typical-only: estimates)

   ======  ======  ======  ========  ========
   Mode    Check   Corner  R025, ps  R028, ps
   ======  ======  ======  ========  ========
   func    setup   SS      +7.97     +3.58
   func    hold    FF      +6.12     +11.04
   shift   setup   SS      +633.39   +625.15
   shift   hold    FF      +7.69     +12.02
   ======  ======  ======  ========  ========

.. table:: Top figures (slice views; SRAM timing typical-only: estimates)

   =======================================  ===========  ===========
   Figure                                   R025         R028
   =======================================  ===========  ===========
   Own cells                                20,227       20,245
   Setup at SS by sign-off                  -2.862 ps    +3.579 ps
   Hold at FF by sign-off                   +12.985 ps   +12.020 ps
   Pins over the slew limit                 0            1
   Slice pin clock arrival at SS            290.4-309.5  310.8-317.0
   Skew at the top's own flops, SS          39.4 ps      40.1 ps
   =======================================  ===========  ===========

3. Layout
=========

.. image:: r028_top_final.png

The west region, the eight slices and the south channel, as in R021.

4. Sign-off with ``--record``
============================

``signoff run signoff/mrs.toml --record`` from the repository at commit
0cc0cf4 (the pending row of R025's miss removed, the slew pin listed), on
the same build folder, after the slice's run had passed there:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=463.36 period_ns=0.8333 setup_slack_ns=0.003579 hold_slack_ns=0.01202 ...
   SIGNOFF OPEN mrs (not signed off): 28 passed; open: electrical; not applicable: frozen,
   antenna, rebuilt, faults, record

The levels check passes and each slice counts with its own run's 56.87
mW. The one open item is the slew pin above.

5. Not run
==========

The late change (repair stage onwards, its sign-off and flat timing) and
the hand-off set were not run to the end in R028.
