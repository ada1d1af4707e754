.. ==========================================================================
.. r013_make_signoff.rst
.. make signoff from a clean checkout of commit a5570b4
.. ==========================================================================

=====================================================
R013: ``make signoff`` from a clean checkout
=====================================================

1. Purpose
==========

Both levels rebuilt from a fresh clone of commit a5570b4, with an empty
build folder, by one command (``make signoff SIGNOFF_FLAGS=--record``).
It runs the slice and the top from synthesis to GDS and the hand-off
views, the sign-off command on both levels, and the project's own checks.
It took 221 min 48 s (1,414 min of CPU) on this machine, at the flow's
own thread counts, while other runs shared the machine for part of the time.

2. Result
=========

The run reproduced R009 and R011. The slice's final report, timing views,
abstract and netlist are byte for byte those of R009, and its SPEF differs
only in the date line. Both sign-off runs wrote the same figures that
``runs/signoff.csv`` already held, so the file did not change. The command
ended with exit status 2, because both levels are open and three of the
four flat timing runs miss.

.. code-block:: text

   SIGNOFF OPEN mrs_slice (not signed off): 25 passed; open: clocks
   SIGNOFF OPEN mrs (not signed off): 24 passed; open: slack, clocks,
     electrical, levels
   make signoff: flat-timing failed

Each level passed one item fewer than in R009 and R011, the lock item,
which was not applicable in a checkout without the locked limits beside
it. The steps and their results are given below.

.. table:: Steps of R013

   =====================================  ==========================================
   Step                                   Result
   =====================================  ==========================================
   Slice sign-off                         OPEN, port skew 42.1 ps (at most 41.7)
   Top sign-off                           OPEN, setup -172.0 ps SS, shift hold
                                          -55.4 ps SS, 121 slew pins, clock slew
                                          77.1 ps TT, slice level open
   ``mrs_slice-check``                    pass, 0 misses
   ``mrs-check-floorplan``                pass, 0 misses
   ``reset-xcheck``                       pass, 657 clk and 110 clk_csr edges
   ``slvt-share``                         pass, 15.73% slice, 18.22% top,
                                          15.99% flat
   ``flat-timing``, func SS setup         -359.35 ps, TNS -2,267.66 ps
   ``flat-timing``, func FF hold          -12.76 ps, TNS -128.92 ps
   ``flat-timing``, shift SS setup        +632.60 ps
   ``flat-timing``, shift FF hold         -48.47 ps, TNS -202.71 ps
   ``scan-shift-top``                     pass, 9 chains of 53,536 flops
   ``scan-shift`` of the slice            pass, 8 chains of 6,302 flops
   =====================================  ==========================================

The top's electrical item also lists nine scan inputs that meet logic with
no port buffer between (``scan_in[0]`` to ``scan_in[8]``). R011 had the same
line under the same open item, and its record did not mention it.

3. Not covered
==============

The run built the flow of commit a5570b4, before the changes of R012 and
R014. The top of the current flow has not been through ``make signoff`` as
one run. Its figures come from the staged run R014.
