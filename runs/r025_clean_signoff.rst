.. ==========================================================================
.. r025_clean_signoff.rst
.. One make signoff from a clean checkout
.. ==========================================================================

===================================================================
R025: One ``make signoff`` from a clean checkout (top misses setup)
===================================================================

1. Run
======

``make signoff`` on a clean clone of commit 1c33585 with an empty build
folder and an empty home, on the 15-core build machine, four jobs at once
(flow/signoff.mk), started at 14:44 and ended at 19:21 (4 h 37 min), make's exit status 2. The clone
has no lock folder beside it, so ``lock`` is N/A in each sign-off run.
Job times as printed by the jobs:

.. table:: Jobs of R025

   =====================  =========  ==============================================
   Job                    Minutes    Result
   =====================  =========  ==============================================
   slice                  131        slice to GDS and views (7 threads)
   top                    106        top to GDS (14 threads), beside eco
   eco                    80         changed slice to GDS and views (7 threads)
   handoff                3          hand-off set
   so-mrs_slice           9          SIGNOFF PASS mrs_slice, 28 passed
   so-mrs                 42         SIGNOFF FAIL mrs, 28 passed, failed slack
   so-mrs_slice_eco       12         SIGNOFF OPEN mrs_slice_eco, 24 passed
   so-mrs_eco             41         SIGNOFF FAIL mrs_eco, 24 passed, failed slack
   check-reset            1          pass, 657 clk and 110 clk_csr edges
   check-slice-floorplan  1          pass, 0 misses, 8 chains of 6,302 flops
   check-scan-slice       1          pass, 8 chains of 6,302 flops
   check-top-floorplan    1          pass, channels 8.046 um
   check-slvt             1          pass, top 16.46%, flat 16.01%
   check-scan-top         5          pass, 9 chains of 53,536 flops
   check-flat             28         pass, the four runs below
   check-slvt-eco         1          pass, flat 16.34%
   check-scan-slice-eco   1          pass, 8 chains of 6,327 flops
   check-flat-eco         31         FAIL: func setup -3.16 ps, func hold -11.99 ps;
                                     shift setup +633.39 ps, shift hold +12.21 ps
   check-scan-top-eco     7          pass, 9 chains of 53,736 flops
   =====================  =========  ==============================================

2. Results
==========

The slice repeats R018 to the last digit: setup +10.7 ps at SS, hold
+13.1 ps at FF, port skew 24.9 ps, static IR drop 0.286%, 20,009 placed
cells, skew 63.7 ps at its flops.

The top is not the top of R022. Built from placement onwards in one run,
it has 20,227 cells of its own (R021 and R022: 20,249), and the final
stage's threshold voltage swap found no slice input under 20 ps of setup
slack and swapped no cell (R022: 2 delay buffers and 8 path cells).
Sign-off then finds:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 122 s
         fail setup/func/SS: -0.002862 ns (at least 0), copy_ready[26] to
         u_slice_6/copy_ready[2]; 4 of 7263 endpoints miss, by 0.00869 ns in all
   SIGNOFF FAIL mrs (not signed off): 28 passed; failed: slack; not applicable:
   lock, frozen, antenna, rebuilt, faults
   figures: ... power_mw=463.38 ... setup_slack_ns=-0.002862 hold_slack_ns=0.012985

The same path fails ``mrs_eco``. Flat timing, which times the slices'
netlists and parasitics in place of their views, passes:

.. table:: Flat timing, R022 and R025 (SRAM timing typical-only: estimates)

   ======  ======  ======  ========  ========
   Mode    Check   Corner  R022, ps  R025, ps
   ======  ======  ======  ========  ========
   func    setup   SS      +7.30     +7.97
   func    hold    FF      +4.85     +6.12
   shift   setup   SS      +635.05   +633.39
   shift   hold    FF      +3.57     +7.69
   ======  ======  ======  ========  ========

Why the full rebuild of the top differs from R020 to R022 (which reran the
top's last stages on earlier databases) was not found in this run: the
swap's session timed every slice input at 20 ps or more, where sign-off
gives -2.9 ps at one of them. The changed slice's levels stand as in R024
(R025 built them with R024's scripts).

3. Verdict
==========

The clean run signs the slice off and not the top. The top's miss is
listed in signoff/pending (mrs:slack, mrs_eco:slack) with this figure.
