.. ==========================================================================
.. index.rst
.. Table of implementation runs
.. ==========================================================================

=====================
Implementation runs
=====================

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures at the slow corner (SS, 0.63 V,
100 C, 5% derates, 10% on SRAMs with a typical view only). Slack before the
clock tree uses ideal clocks, so it is an estimate.

.. table:: Runs

   ====  ===========  =============  ========  ========  ========  ========  =====  ==========  ===================================
   Run   Level        Stage          WNS, ps   TNS, ps   Hold, ps  Overflow  DRC    Area, um2   Note
   ====  ===========  =============  ========  ========  ========  ========  =====  ==========  ===================================
   R001  mrs_slice    placement      +28.3     0         \-        \-        \-     2,876.8     FIFO depth 8, outline 108.756 um
   R002  mrs_slice    placement      +41.5     0         \-        \-        \-     3,383.5     FIFO depth 12, outline 117.234 um
   R003  mrs          placement      +1.5      0         +40.8     \-        \-     2,416.6     stand-in slice views
   R004  mrs          placement      +1.7      0         \-        \-        \-     2,482.5     placed-slice views
   R005  mrs_slice    final, SPEF    +16.5     0         +2.0      0         0      4,216.6     4,860 hold cells, skew 57 ps
   R006  mrs_slice    final, SPEF    +3.0      0         +13.6     0         0      3,947.2     chains by clock leaf, 832 hold cells
   R007  mrs_slice    final, SPEF    +5.7      0         +13.2     0         0      3,944.3     scan port buffers, grid vias; signed off
   R008  mrs          final, SPEF    -130.4    -5,958.7  -45.7     0         0      2,691.5     R006 views, 17.28 um channel
   R009  mrs_slice    final, SPEF    +10.9     0         +11.4     0         0      3,963.2     frozen RTL; port skew 0.4 ps over
   R010  mrs          global route   -71.1     -1,050.0  +8.1      0         \-     2,620.5     half stations, R007 views (trials)
   R011  mrs          final, SPEF    -172.0    -562.2    +6.9      0         0      2,620.5     R009 views, clocks on M5 to M7
   R012  mrs          final, SPEF    -39.9     -797.1    +9.9      0         0      2,625.9     23.76 um channel (trial)
   R013  both         sign-off       -172.0    -562.2    +6.9      0         0      2,620.5     ``make signoff``, a5570b4, = R009, R011
   R014  mrs          final, SPEF    -9.7      -41.6     +12.2     0         0      2,625.9     23.76 um channel; netlist joins scan_out
   R015  mrs          final, SPEF    +0.4      0         +12.4     0         0      2,615.4     trial on R009 views, scan returns at pitch
   R016  mrs_slice    final, SPEF    -0.1      -0.1      +13.1     0         0      3,939.6     gated balance; port skew 25.0 ps
   R017  mrs          final, SPEF    -9.1      -25.2     +12.8     0         0      2,615.4     R016 views, west station on the west line
   R018  mrs_slice    final, SPEF    +13.4     0         +9.5      0         0      3,939.7     R016 with 10 ps repair margin; signed off
   R019  mrs          final, SPEF    -23.9     -25.7     +10.1     0         0      2,615.4     R017 repair with long wires repeated (trial, failed)
   R020  both         sign-off       +0.3      0         +12.0     0         0      2,849.8     ``make`` rebuild; slice = R018; slice input buffers
   R021  mrs          sign-off       +0.7      0         +12.7     0         0      2,849.8     R020 route, long wires split, copy_ready delay cells
   R022  mrs          sign-off       +0.7      0         +12.7     0         0      2,849.8     R021 with LVT on tight paths into slice pins; flat passes
   R023  mrs_slice    ECO, repair    \-        \-        \-        \-        3,637  \-          late change patch; repair route did not converge (open)
   R024  eco slice    sign-off       -10.9     -10.9     -15.4     0         559    3,983.9     spread new cells; routing markers against held wires
   R025  both         sign-off       -2.9      -8.7      +13.0     0         0      \-          ``make signoff``, 1c33585; slice PASS
   R026  eco slice    route stage    \-        \-        \-        \-        4      \-          held wires keep their patches
   R027  mrs          sign-off       +9.2      0         +13.0     \-        \-     \-          R025 top, slice taps levelled (slack only); ECO route 211
   R028  both         sign-off       +3.6      0         +12.0     0         0      2,849.8     ``make signoff`` restarted, 0c6b49b; 1 slew pin
   R029  both         slew, route    \-        \-        \-        \-        292    \-          top slew stage trial; ECO rounds on a fresh check
   R030  both         sign-off       +7.0      0         +7.6      0         0      2,849.8     ``make signoff`` once, 8f3e401; flat shift hold -1.5
   R031  both         sign-off       +5.6      0         +11.8     0         0      2,849.8     ``make signoff`` once, 258cedb; flat passes
   R032  eco slice    sign-off       -48.7     -48.7     +14.0     0         0      3,983.1     every wire kept, windows shifted; routing, drc pass
   R033  eco slice    sign-off       +9.1      0         +12.4     0         0      3,983.4     third round sizes 8 cells; both eco levels pass
   R034  all four     release        -3.4      -12.5     +6.9      0         0      2,849.8     release 1.0, 5c83d11; both slices pass, tops fail
   R035  all four     release        +4.6      0         +12.0     0         0      2,849.8     release 1.1, 09a8e1b; all four levels signed off, flat hold at SS
   ====  ===========  =============  ========  ========  ========  ========  =====  ==========  ===================================

Area is the standard cell area of the level's own cells after placement.
