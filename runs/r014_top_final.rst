.. ==========================================================================
.. r014_top_final.rst
.. Top with the 23.76 um channel on the R009 slice, to GDS and sign-off
.. ==========================================================================

=====================================================
R014: Top with the 23.76 um channel, to sign-off
=====================================================

1. Purpose
==========

The top with the changes of R012 and the two fixes that its failures
called for, on the routed views and GDS of the R009 slice, from synthesis
to GDS in a fresh build folder at the flow's 14 threads (``make mrs-final``),
then the sign-off run and the own checks. Against R011 the flow has a
south channel of 23.76 um, repeaters for the scan returns in the south
channel, a head buffer of its own for the west station, hold checks for the
repair on ``scan_in`` and the descriptor inputs (``desc_data`` 25 ps,
``desc_valid`` 10 ps tighter), and a slew margin of 20% in the repair on
routed parasitics.

2. Result
=========

The figures of each stage are given below, on placement, global-route and
extracted parasitics. From the clock tree on, hold includes the tighter
checks of the repair. They rest on the slice's timing views, whose SRAM
paths use typical-only views, and are estimates.

.. table:: Figures by stage

   ==============  ======  =====  ============  ========  =======  =========  ========
   Stage           Cells   SLVT   Setup WNS SS  TNS SS    Hold FF  Slew pins  Overflow
   ==============  ======  =====  ============  ========  =======  =========  ========
   placement       16,227  19.9%  +9.2          0         \-       \-         \-
   clock tree      18,290  18.1%  -6.1          -64.4     -3.3     0          \-
   global route    18,482  18.0%  -32.1         -62.8     +9.4     0          0
   routed, SPEF    18,482  18.0%  -66.3         -216.6    +8.8     5          0
   repair, final   18,602  18.0%  -9.7          -41.6     +12.2    1          0
   ==============  ======  =====  ============  ========  =======  =========  ========

Both detailed routes ended with no router marker. Against R011 the final
setup miss fell from 172.0 ps to 9.7 ps and the slew pins from 121 to one.
The clock arrivals on the final database (``scripts/top_clock_report.tcl``)
are given below.

.. table:: Top clock arrivals, final, extracted (ps)

   ======  ===========  ==============  ===============  ==================
   Corner  Slice pins   Top flops mean  Top flops skew   Top minus slices
   ======  ===========  ==============  ===============  ==================
   SS      292.9-328.5  590.6           54.3             -11.0
   FF      190.5-219.9  371.8           30.4             -7.8
   ======  ===========  ==============  ===============  ==================

3. Remaining misses
===================

The worst setup paths run from the west station's count outputs to the
count queues in the west region, and from ``copy_ready`` to slices 6 and 7:

.. code-block:: text

   u_west_station/count_valid_out[0] -> u_count_return/g_slice[3].u_count_queue/level[3]   -9.7
   u_west_station/count_valid_out[0] -> u_count_return/g_slice[2].u_count_queue/level[3]   -8.0
   copy_ready[29] -> u_slice_7                                                             -3.2

The repair on extracted parasitics had brought them to -1.9 ps on its
estimates of the nets it touched. The one slew pin is a scan return
repeater (``wire3852/A``, 330.5 ps), whose input net the repair split
with a BUFx2 over 147 um.

4. Sign-off
===========

``signoff run signoff/mrs.toml --record`` on this database with the R009
slice views and GDS ended in ``SIGNOFF FAIL mrs: 19 passed; failed:
gatesim, equiv, rtl, structure, power, ir, clocks; open: slack,
electrical, levels``. Setup missed by 9.7 ps at SS in func (7 of 7,263
endpoints) and one pin by 10.5 ps of slew. Shift hold at ``scan_in``,
which R011 missed by 55.4 ps, and the clock slew of the west half station's
tree now pass, so the ``mrs:clocks`` row failed as having nothing under it.
DRC, LVS, routing, grid, crossings and the bench passed.

The failures in gatesim, equiv, rtl, structure, power and ir have one
cause. The scan return repeaters were inserted with the port's net left on
the slice pin. The written netlist names that net after the port, so it
joined ``u_slice_7/scan_out[i]`` to the port's output buffer:

.. code-block:: text

   fail loop: 8 combinational loops not listed under [[allow]] what = "loop":
     (output2304, scan_return_buffer_east_0, scan_return_buffer_west_0, ...)
   fail drivers: 8 nets with drivers that can fight ...: scan_out[0], ...
   error: the bench does not build: ... Wire inputs its own output, creating
     circular logic (wire x=x)

``make flat-timing`` stopped for the same reason, with 16 drivers partly
annotated. The placement script now leaves the port on its net and puts
the slice pin on a new one, and R015 is the run of that flow. The SLVT
share, scan shift and floorplan checks were not run on this database.
