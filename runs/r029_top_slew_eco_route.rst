.. ==========================================================================
.. r029_top_slew_eco_route.rst
.. Top slew stage trial, ECO route rounds on a fresh check
.. ==========================================================================

===================================================================
R029: top slew stage trial, ECO route rounds on a fresh check
===================================================================

1. Top: slew after the repair's reroute
========================================

R028's top missed sign-off on one pin over the slew limit at SS. Its
slew, read on the parasitics of the route stage and of the final stage,
shows that the repair stage's reroute made it so:

.. table:: Worst loads of slice-driven wires, SS, R028 databases

   ============================================  ===========  ===========
   Load                                          Route stage  Final stage
   ============================================  ===========  ===========
   ``g_half[0].u_inner_merge/_27_/A``            214.6 ps     333.9 ps
   ``g_half[1].u_inner_merge/_07_/A``            217.4 ps     296.5 ps
   ============================================  ===========  ===========

Neither the load nor the driver moved or changed size, and the repair did
not release the net: the router ripped it up while it routed the repair's
558 nets, and routed it again at 27.5 fF against 21.4 fF. The router's
first pass on the top meets 6,777 markers and rips up wires all over the
block (R028 repair stage log):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 6777.
   ...
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 981.

so no margin set before it can hold. The top gets a slew stage after the
repair stage (``flow/mrs/slew.tcl``, ``make mrs-slew``): a session
extracts the routed top and lists every load of a net longer than 60 um
that is over 288 ps (10% under the limit), and a second session buffers
each with a BUFx4 half way between the driver's pin and the load's pin,
legalizes, and routes the nets of new or moved cells again. The two share
no session, because an extraction drops the router's patches. The check
runs again after each buffer step, at most twice.

On R028's repair database (8 threads), the first check listed four loads:

.. code-block:: text

   slew: round 1, 4 loads of long nets and 0 of short nets over 288.0 ps
   slew: load g_half\[0\].u_inner_merge/_27_/A 333.9 slice_cfg_rdata\[130\]
   slew: load g_half\[1\].u_inner_merge/_08_/A 290.3 slice_cfg_rdata\[21\]
   slew: load g_half\[1\].u_inner_merge/_07_/A 296.5 slice_cfg_rdata\[22\]
   slew: load slice_pin_buffer_u_slice_4_cfg_addr_1/A 288.5 net3952

The buffer step's route ran to the end, and the session then crashed in
the fanout count of its own timing figures (signal 11 in
``sta::CheckFanouts::check``) before it wrote the database. The step now
writes the database right after the route and leaves timing to the next
check. A second trial of the whole stage (6 threads) was killed by the
kernel for memory in its buffer step, as the lowest-priority process
beside R030's runs, so the stage was first run to its end in R030.

2. Late change: route rounds on a fresh check
==============================================

Sign-off's routing check found 211 corner spacing markers between
rerouted and held wires after the route stage of the late change (R027),
where the router reported none. A fresh check of the router
(``drt::check_drc``) on R028's route stage of the late change, with the
markers that the same check finds on the frozen slice left out, gives the
markers that a route round could take:

.. table:: Fresh check of R028's route stage of the late change

   ==========================  ========
   Markers                     Count
   ==========================  ========
   all, whole die              462
   same rule, layer and box    211
   on the frozen slice
   new                         289
   ==========================  ========

Of the new ones, 225 are corner spacing on M2 and M3, 35 end-of-line
keep-out on M2 to M5, and the rest spacing, end-of-line and width. Each
names a rerouted net and a held one. The check over the whole die took
22 GB and was killed beside the other runs, so it was run in four bands of
the die (8.8 GB with two threads), on the frozen slice too.

A route round that released the nets named by the markers and every low
wire within 1 um of them released 4,919 nets and met 17,778 markers in
its first pass, and was stopped. A round that released only the 409 named
nets, both sides of each marker, ended with no router marker. The fresh
check then found 292 new markers, of which 5 had the box of one before
and 2 the same pair of nets: the rerouted nets met the same rules against
their other held neighbours. The router does not keep these rules against
wires held as special nets, so rounds of this kind do not converge, and
they were not added to the flow.

A route of the whole patched slice with its wires in place, after the
wires of every scan enable net were removed, stopped again on the scan
input of ``g_fifo[1].u_fifo/g_slot[10].word[29]`` without an access point
(DRT-1231) in its third pass, as in R027. A second attempt without the
wires of that flop's nets was stopped in its first pass, to leave the cores
to R030.

3. Top: rebuilds that differ
=============================

R030 placed the top from the same netlist and scripts as R028. The place
stage's figures are equal, and its DEF differs from R028's in the
orientation of three flops of ``u_west_half_station`` alone:

.. code-block:: text

   <  cfg_wdata_out\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 312984 13500 ) FN ;
   >  cfg_wdata_out\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 312984 13500 ) N ;
   <  cfg_wdata_out\[30\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 312876 13770 ) S ;
   >  cfg_wdata_out\[30\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 312876 13770 ) FS ;
   <  cfg_wdata_out\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 310446 14580 ) FN ;
   >  cfg_wdata_out\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 310446 14580 ) N ;

The last step that sets orientations there is ``optimize_mirroring``. From
the clock tree stage on, the two runs differ (19,867 against 19,869 own
cells after the tree), so the top does not rebuild to the same database.
The mirroring step was not changed in this run.
