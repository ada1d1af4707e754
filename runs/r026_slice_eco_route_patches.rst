.. ==========================================================================
.. r026_slice_eco_route_patches.rst
.. Late change ECO: why the router missed markers against held wires
.. ==========================================================================

=========================================================================
R026: Late change ECO, markers against held wires traced to wire patches
=========================================================================

1. Run
======

Diagnostic sessions on the route stage database of R024
(build/mrs_slice_eco/route.odb, R024's committed scripts), then the route
stage again with the fixes below in a build folder of its own, at 7
threads, beside the clean run R025. No repair round, final stage or
sign-off of the changed slice was run with the fixes; R024 stays the
latest full ECO result.

2. Finding
==========

In R024 the router ended the route stage with no marker, and sign-off found
559 markers. A fresh ``drt::check_drc`` over the whole route stage
database (one session, nothing held) finds 534:

.. table:: Fresh check of the R024 route stage database

   ========================  =======
   Rule                      Markers
   ========================  =======
   Corner spacing            246
   End-of-line keep-out      210
   Metal spacing             38
   End-of-line spacing       34
   Minimum width             5
   Short                     1
   ========================  =======

Each marker lies between a rerouted net and a held one. During the route
every held net's wires are copied to special wiring, read through
``odb::dbWirePathItr``, and that iterator skips the patches (``RECT``
entries) that the router adds to a wire for minimum area and end-of-line
rules: the OpenDB source says it hides them. The R024 database holds
33,531 such patches on 12,239 nets before the route stage (count from the
fixed stage's log). The held copies lacked them, so the router routed
against wires without their patches, and the patches came back with the
wires after the route. In one fresh check, making net2392 special as the
route does removed its marker against a rerouted net (the patch side),
while making u_decision/_1878_ special kept its marker (a wire side).

Two further traps were found:

- ``drt::check_drc`` in the session that routed reports against the
  router's own design of that session, not the database: after a reroute
  it gave 0 markers in a 4 um box where a fresh session on the written
  database gave 5.
- A second route round in the session of the first stops on the guides of
  the nets it releases (DRT-0218, with DRT-0215 for pins not covered). In
  R026's route stage the second round stopped on nine nets (five SRAM
  read-data nets, a clock leaf net and three others). In fresh sessions on
  the R024 database, the same nine nets, released with guides built from
  their own wires and every other net held, routed with no marker, with
  the R024 guide code and with a variant that adds the pins' boxes. The
  stop comes from the state that the router keeps between runs in one
  session, which also explains R024's three failed attempts (stored
  guides, a new global route, guides from wires).

3. Fix
======

- eco_hold_wires (flow/mrs_slice_eco/reroute.tcl) reads every net's
  patches from a DEF of the block (eco_wire_patches) and adds them to the
  held copy. An unread patch line, or a net of the DEF that the block does
  not have, stops the stage.
- The route stage and the repair round route their first round in their
  own session; each further round (at most two) runs in a session of its
  own (flow/mrs_slice_eco/route_round.tcl, run by eco.mk while the last
  round left router markers).

4. Results
==========

.. table:: Router markers with and without the patches in the held wiring

   ===================================================  =====================
   Run                                                  Router markers
   ===================================================  =====================
   R024 route stage, first round                        0 (fresh check: 534)
   R024 database, the 491 nets named by the 534         4,371 at the first
   markers released, patches held (diagnostic)          iteration, 10 at the
                                                        sixteenth (stopped)
   Route stage with the patches, first round            4, one pair of nets
                                                        (_1483_, net2588, M2);
                                                        fresh check: 442
   Same, second round in the first round's session      stopped, DRT-0218
   ===================================================  =====================

With the patches in place the router sees far more of the markers than
before, and the first round of the route stage leaves four by its own
count (all between the same two nets). The fix is not complete: a fresh
check of the database that this round wrote finds 442 markers, and the two
nets that the router's four markers name have no wires in it. Where these
come from was not found in this session. A second round in a session of
its own (route_round.tcl) released no net, since the nets that the markers
name had no wires, and was stopped. The repair round, the final stage and
sign-off of the changed slice have not been run with the fixes.

The setup miss of R024 comes from a detour: the new flag
``u_group.lookup_class_zero[3]`` drives a net (``eco_flop_16_QN``) whose
two loads lie within 16 um of it, and the route of R024 took 132 um of
wire to them (M5 51.5 um, M6 33.9 um, up to 43 um above the flop), 21.8 fF
in the extracted netlist. Whether the detour remains with
the patches visible is not known until the repair round runs again.
