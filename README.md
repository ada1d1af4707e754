# mrs: multicast replication stage

The multicast replication and group-policy stage of one 800 Gb/s switch
pipeline, in ASAP7 at 1.2 GHz. It takes one packet descriptor a cycle,
replicates it to up to 32 egress ports through a per-group replication list,
checks every copy against a 128 x 128 class policy matrix, queues the
permitted copies in per-port output FIFOs and returns each descriptor's
reference count in order. The top level `mrs` holds eight identical hardened
slices (`mrs_slice`, four egress ports and twelve SRAM macros each) in one
row, fed by a descriptor spine along the south edge. Tables and counters are
reached over an asynchronous register port.

![Top after routing, run R035: the west region, eight slices and the south channel](runs/r035_top_final.png)

Release 1.1 is run R035, `make signoff SIGNOFF_FLAGS=--release` in a
clean clone, with the lock compared in every sign-off run. Its steps and
commits are given in runs/r035_release_1_1.rst. The builds are those of
commit 09a8e1b, and the last sign-off runs of the two tops ran at commit
7ed2196, which only removed the stale pending rows. Every level gives
**SIGNOFF PASS** with the release bars, and release 1.1 is signed off.

| Level | R035 verdict | Setup at SS, hold |
|---|---|---|
| `mrs_slice`, the slice | **SIGNOFF PASS** | +10.74 ps, +13.12 ps |
| `mrs`, the top | **SIGNOFF PASS** | +4.65 ps, +11.98 ps |
| `mrs_slice_eco`, the slice after the late change | **SIGNOFF PASS** | +9.12 ps, +12.35 ps |
| `mrs_eco`, the top after the late change | **SIGNOFF PASS** | +5.21 ps, +11.98 ps |

Flat timing passes in both modes, with setup at SS and hold at SS and FF,
alone and with eight changed slices (func: setup +13.22 ps, hold +11.98
ps at SS and +8.63 ps at FF). Every other own check passes. Release 1.0
(R034) was not signed off: its tops missed setup from `copy_ready` into
slices 4 and 5 and flat func hold at `desc_valid`, because the slices'
flops saw the clock with the top's and the budgets of those ports count
from the top's flops at the top and from the slices' when flat. The
slices' flops now lag the top's (27.4 ps at SS and 8.4 ps at FF in R035).
The frozen design's RTL is frozen at commit ce4000e. SRAM timing and
power rest on typical-only views and are estimates.

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it. Every timing and power figure that rests on
the SRAMs' typical-only views is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, no conflicts or backpressure | 99.5% at least | 100.00% | bench, test=workload |
| Accept to reference count | 21 cycles at most | 18 cycles | bench, test=workload |
| Register access time | 66.7 ns at most | about 30 ns | bench, test=traffic_csr |
| Slice sign-off | SIGNOFF PASS | PASS, 29 passed, release bars, lock compared | R035 (= R018, R034) |
| Slice setup at SS, hold at FF, extracted | 0 ps at least | +10.7 ps, +13.1 ps (estimate) | R018 |
| Slice port skew at SS | 41.7 ps at most | 24.9 ps | R018 |
| Slice static IR drop | 0.5% at most | 0.286% (estimate) | R018 |
| Slice clock insertion and skew at the flops, SS | | 288.5 ps, 63.7 ps | R018 |
| Slice starting utilization | 53% | 53.07% | R009 placement, used by R016 and R018 |
| Top sign-off | SIGNOFF PASS | PASS, 30 passed, release bars, lock compared (R034: FAIL) | R035 |
| Top setup at SS, extracted | 0 ps at least | +4.65 ps (estimate; R034: -3.36 ps) | R035 |
| Top hold at SS and FF, both modes, extracted | 0 ps at least | +11.98 ps (estimate; R034: +6.93 ps) | R035 |
| Top slew at SS | 320 ps at most | none over | R035 |
| Flat func: setup at SS, hold at SS, hold at FF | 0 ps at least | +13.22 ps, +11.98 ps, +8.63 ps (estimate; R034: +9.93 ps, not timed, -4.29 ps) | R035, `make flat-timing` |
| Flat shift: setup at SS, hold at SS, hold at FF | 0 ps at least | +629.22 ps, +11.98 ps, +13.38 ps (estimate) | R035, `make flat-timing` |
| Top static IR drop, slices' power included | 2.5% at most | 2.267% on the worse rail (estimate) | R035 |
| Top power at the workload, TT | | 463.4 mW (estimate) | R035 |
| Top global route overflow, router markers | 0 | 0, 0 | R035 |
| Top clock: slice pins at SS | | 316.0 to 322.2 ps (R034: 313.9 to 318.8 ps) | R035, final |
| Top clock: the slices' flops after the top's, SS and FF | | 27.4 ps, 8.4 ps (flow's aim 10 ps at SS; R034: -1.5 ps at SS) | R035, final |
| Channels between slices | 12 um at most | 8.046 um (south channel 23.76 um) | R035, `make mrs-check-floorplan` |
| SLVT share | 25% at most | 15.95% slice, 16.62% top, 16.02% flat (with changed slices 16.33%, 16.62%, 16.36%) | R035, `make slvt-share` |
| Routed cells, a slice (estimate 24,000) | FIFO depth 4 to 12 | 20,009 at depth 12 | R020 (= R018) |
| Top's own cells (estimate 12,000) | | 20,094 routed | R035 |
| Routed cells of the stage (estimate about 204,000) | | 180,166 (183,366 with the late change) | R035, `make slvt-share` |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 20 of 20; slice 29 of 30, 18 of 20 | CI |
| Slice after the late change: sign-off | SIGNOFF PASS | PASS, 30 passed, release bars, lock compared | R035 (= R033, R034) |
| Slice after the late change: setup at SS, hold at FF | 0 ps at least | +9.12 ps, +12.35 ps (estimate); R032: -48.7 ps, 14 slew pins | R035 (= R033) |
| Frozen instances kept by the late change | 95% at least | 96.81% (1,026 cells added, 626 removed, 28 frozen resized, 12 moved) | R035 (= R033) |
| Top after the late change: sign-off | SIGNOFF PASS | PASS, 30 passed, release bars, lock compared (R034: FAIL) | R035 |
| Top after the late change: setup at SS, hold | 0 ps at least | +5.21 ps, +11.98 ps (estimate; R034: -0.05 ps, +6.93 ps) | R035 |
| Flat with eight changed slices, func: setup at SS, hold at SS, hold at FF | 0 ps at least | +13.22 ps, +11.98 ps, +12.35 ps (estimate; R034: +9.93 ps, not timed, -4.69 ps) | R035, `make flat-timing-eco` |
| Flat with eight changed slices, shift: setup at SS, hold at SS, hold at FF | 0 ps at least | +629.22 ps, +11.98 ps, +13.38 ps (estimate) | R035, `make flat-timing-eco` |
| Mutants caught, slice after the late change | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | CI, signoff/mrs_slice_eco.toml |
| Line and branch coverage | 90% | 100%, 100% (also after the late change) | CI |
| Control outputs known after reset | no X | none unknown | `make reset-xcheck` |
| Scan chains of the routed slice | shift through every chain | 8 of 8 pass, 6,302 flops | R035, `make scan-shift` |
| Scan chains of the flat top, final netlists | shift through every chain | 9 of 9 pass, 53,536 flops (with the changed slice: 53,736) | R035, `make scan-shift-top` |
| Scan chains of the changed slice | shift through every chain | 8 of 8 pass, 6,327 flops | R035, `make scan-shift` |

Run records and the table of runs are in [runs/](runs/index.rst).

## Open items and known weaknesses

- The slices' flops lag the top's by 27.4 ps at SS in R035, where the
  flow aims at 10 ps. The groups' delay stages are set for both corners
  at once, and the final stage can only delay the slice taps, so the lag
  at SS follows the trunk. It costs hold from the top into the slices,
  which flat func hold at FF reads at +8.63 ps (`copy_ready[19]` into
  slice 4).
- The top's placement no longer varies from run to run: without
  `optimize_mirroring`, four runs of the placement stage from one
  database gave one result, where that command had given five results
  in eight runs. The later stages of the top have not been run twice, so
  a rebuild of the whole top is not yet shown to repeat. The slice and
  the late change's ECO stage rebuild to the same views (R035 repeats
  R018's and R033's figures).
- The top's repair stage routes every signal net again from the guides.
  With the wires of unchanged nets kept, its detailed route failed on
  DRT-0206 in R035 after 910,159 violations in the first pass, for a
  cause not traced (runs/r035_release_1_1.rst).
- The top's slew stage routes the whole top again for each round of
  buffers: two rounds (R030: 4 and 1 buffers, R031: 2 and 1) took about
  35 minutes each with 14 threads beside other runs.
- The final stage's timing fixes are footprint swaps on the extracted
  wires: RVT trunk buffers to level the slice taps (R034: 9, R035: 6),
  LVT on paths under 2 ps of setup slack and into slice pins under 20 ps
  (R034: none, R035: 9). The slice's timing view puts the required time at a
  spine pin about 17.6 ps later than its netlist (R021), so the top's own
  timing is optimistic there; flat func setup covers it and passes (R035:
  +13.22 ps).
- The late change's ECO stage (flow/mrs_slice_eco/) patches the frozen
  slice (969 cells added, 626 removed, 25 scan flops stitched), places new
  cells four sites apart, routes with every frozen wire in place and the
  router's windows shifted by a fraction of a gcell, and closes in three
  rounds of extraction and repair. The resizer's own rounds time the nets
  they change by estimate and left 48.7 ps of setup and 14 slew pins
  (R032). The third round sizes cells on the extracted wires alone (8
  cells, R033). The three rounds ran in one make from a clean checkout
  in R034 and R035 and gave R033's figures again.
- Every detailed route of the ECO stage passes over the whole slice, so
  each round takes 23 to 43 minutes with 7 threads however few nets it
  changes.
- The trunk reached slices 6 and 7 17 ps before the other slices at SS
  on R025's extracted wires, for a reason in the wire not traced further
  (R027); the final stage levels the taps after the fact.
- The testbench cannot see at the ports which value a copy decided at the
  edge of a default verdict write uses, nor whether the register port
  waits for the synchronized busy level after its reset. Both rules are
  given in the interface and not checked.
- The repair stages at both levels make the detailed router route the
  whole block again (about 45 minutes at the slice with 7 threads, 25 at
  the top with 14).
- The trunk stays balanced only because clock nets are held to M5 to M7.
  On M4 to M7 one global route made the west arm's slices up to 180 ps
  late. A delay stage ahead of the earlier trunk arm overshot by 34.5 ps
  (R015) and is not used.
- The slice's power in its own run takes the SRAMs' Liberty power (51.5 mW
  for twelve macros), above the 11.2 mW that the specification gives for
  IR analysis, so the IR figures at both levels are pessimistic.
- Four mutants survive the CI runs, and no stimulus within the interface
  rules shows them. The top's survivor is a lost reset on a slice's
  bank-access acknowledge (`bank_ack`), and the first at the slice is a
  lost reset on the stage 2 valid of the replication list
  (`stage2_valid`). Each register then differs only between the first and
  second edge of the slice's reset, and the registers it feeds (`cfg_ack`,
  `stage3_valid` and `later_count`) are cleared at the second edge. The
  slice receives `rst_n` through plain registers, so a legal reset of four
  cycles reaches it for at least three edges.
- The second survivor at the slice is bit 3 of the conflict queue's free
  count, stuck at 0. The count stays between 0 and 5 because dispatch
  waits until it exceeds the descriptors in stages 2 to 4 and the lookup
  register, and it rises only when a held descriptor leaves. The third is
  bit 3 of `head_mode` stuck at 1 in the monitor compare of port 1, which
  changes the compare only for enforce mode 0. A mode 0 copy is never read
  from a bank, so it is sent whether it is monitored or not. Both levels
  meet the mutant bars.
- The equivalence checks hold slice 0's scan inputs at 0 (signoff/mrs.toml,
  `[[inserted]]`), because the stitched chains drive them from the top's
  last core flops, which the RTL does not have. The chains themselves are
  checked by the flat scan shift simulation.

## Required tools

The flow needs the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3. `make model` also needs the Debian package rumur.

## Use

The test command, run by CI on every landing:

    make ci

It runs the bench, coverage and mutants at both levels and on the slice
after the late change (signoff/mrs_slice_eco.toml) through `signoff`,
the reference model's cases, the four-state reset simulation, the scan shift
simulation of the placed slice, the slice flow through placement with its floorplan
check, the top's synthesis, and `signoff run --early` on both levels.

`make signoff` builds the slice, the top and the slice after the late
change from a clean checkout to GDS and the hand-off views (in
build/handoff), merges the top's layout with the changed slice's GDS
(`make mrs_eco-gds`), then runs `signoff run` on the four levels (the top
after the late change is the top's database with the changed slice's
views and GDS) and the project's own checks: floorplan and scan targets of
the slice, channels of the top, the four-state reset simulation, the SLVT
share (`make slvt-share`), flat timing (`make flat-timing`: setup at SS,
hold at SS and FF, in both modes; `FLAT_SDC` replaces the constraints, as
for the bad input tests/cases/flat_hold_uncertainty.sdc) and the scan
shift simulations of the slice and of the flat top (`make scan-shift-top`),
each also with the changed slice (`-eco` targets). The steps are jobs of
flow/signoff.mk, `SIGNOFF_JOBS` (4) at once, in the order the data needs:
the slice, then the top and the changed slice side by side, then the
sign-off runs and checks. Each job logs to build/signoff_jobs/ and prints
one line when it ends; a job whose input failed is not run, and the target
fails if any job failed. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv
(the four sign-off runs then follow one another) and
`SIGNOFF_FLAGS=--release` applies the release bars. The hand-off
manifest names the run from the environment variable `RUN_ID` (for
example `RUN_ID=R035 make signoff SIGNOFF_FLAGS=--release`). It takes several hours
and runs outside CI. Clock insertion delay and skew are reported by every
clock tree and final stage (scripts/clock_report.tcl,
scripts/top_clock_report.tcl).

The main targets are listed below.

| Target | Result |
|---|---|
| `make mrs_slice-place` | slice synthesized, floorplanned and placed in build/mrs_slice |
| `make mrs_slice-check` | floorplan and scan targets of the placed slice |
| `make mrs_slice-views` | slice to GDS and timing views in build/mrs_slice |
| `make mrs-place` | top placed in build/mrs |
| `make mrs-route` | top routed in build/mrs, on the slice views in build/mrs_slice/views |
| `make mrs-eco` | top's clock offsets and repair on extracted parasitics, routed again |
| `make mrs-slew` | long wires still over the slew target after that route buffered, at most two rounds |
| `make mrs-final` | top to GDS in build/mrs |
| `make mrs-final-picture` | picture of the routed top |
| `make mrs_eco-gds` | the top's layout merged with the changed slice's GDS, in build/mrs_eco |
| `make mrs-check-floorplan` | floorplan targets of the placed top |
| `make views` | every level brought up to date, then the hand-off set in build/handoff with its manifest |
| `make handoff-files` | the hand-off set from the databases as they stand |
| `make eco-sources` | the late change's patches applied to a copy in build/eco/src |
| `make eco-model` | the reference model's cases on the patched model |
| `make model` | Murphi models of the spine and the slice pipeline |

## Documents

- [Specification](doc/specification.rst): design, pipeline, sizes, floorplan, clocking, budgets
- [Interface](doc/interface.rst): ports, registers and ordering rules
- [Design review](doc/design_review.rst): failing cases found in the plan and their cover
- [Models](doc/models.rst): what the protocol models check and leave out
- [Floorplan note](doc/floorplan.rst), [slice budgets](doc/budgets.rst) and [integration notes](doc/integration.rst)
