.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

==============================================
Multicast Replication Stage: Design Review
==============================================

1. Review
=========

Before any design work, the plan was read twice against the requirements
alone. Each reading worked concrete cases through it, recomputed its budgets
and reported only faults that could be shown with a failing case. The plan was
corrected for every finding, and *Multicast Replication Stage:
Specification* and *Multicast Replication Stage: Interface* are the
corrected plan. Findings R1 to R9 come from the first reading and R10 to R13
from the second reading of the corrected plan. Findings M1 and M2 come from
the Murphi models of *Multicast Replication Stage: Models*.

The readings also recomputed the field widths, the address map, the
north-edge pin count and density, the planned latency of 16 cycles, the credit
round trip against the 12-entry input queue, the SRAM read paths, the spine
station spacing, the channels and the block's aspect ratio, and found them
consistent.

Later work that changes the architecture, such as the late change, is
reviewed in the same way before it is applied.

The late change (*Multicast Replication Stage: Specification*, section 11)
was given a second reading, kept apart from the work on the change and made
from the requirements, the specification and the interface alone. Like the
readings of the plan, it reported only faults shown with a failing case.
Its findings are L1 to L6, and the specification and the interface were
corrected for each. Points that the text left open were settled in it
without a row of their own: why a class 0 copy with enforce mode off is
permitted, how the class 0 flag overrides a clear ``verdict_read``, that a
slice never returns to the old value once a copy has used the new one,
where a copy decided at the write's edge is checked, and which copies may
leave after ``rst_n`` falls.

2. Findings
===========

The findings, their fixes and the tests or runs that cover them are listed
below. A result names the testbench tests of section 3 (by their ``test=``
name) and the models that passed for the finding. The runs of L1 to L6 are
made on the patched RTL with ``signoff run signoff/mrs_slice_eco.toml
--only lock,design,bench,coverage,mutants``, and a row stays open until its
run is recorded.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - Result
   * - R1
     - ``copy_ready`` is registered at the slice boundary. With ready 1, 0,
       1, 1 on four edges and entries A, B and C queued, the FIFO pops B on
       a stale ready, and egress sees A, C, C.
     - high
     - ``copy_ready`` drives the pop logic directly. A copy pops on an edge
       at which ``copy_valid`` and ``copy_ready`` are both high.
     - Bench run with every ``copy_ready`` random in every cycle, each copy
       checked delivered once and in order.
     - pass: ``random_ready``
   * - R2
     - A full FIFO stalls stage 8 while a bank read is in flight. The read
       data have no register to go to, the SRAM model drives X in the next
       cycle, and the descriptor is decided on X or on another word.
     - high
     - Stage 5 grants a descriptor only when every port with a copy has a
       FIFO entry that is free and not reserved by stages 6 to 8, so stages
       6 to 8 never stall.
     - Bench runs with one port and with all ports held off for three times
       ``FIFO_DEPTH`` cycles in mid-traffic, with table writes during the
       stall. Model of the decision pipeline.
     - pass: ``backpressure``, ``traffic_csr``, slice pipeline model
   * - R3
     - A policy bank access waits for an idle bank cycle. With all four
       copies of every descriptor on bank 0 at full rate, the conflict queue
       absorbs the dispatch bubble, bank 0 is never idle and ``csr_ack``
       never rises.
     - high
     - A bank access is a requester at the stage 5 arbiter and wins the next
       arbitration. The access time is bounded (*Multicast Replication
       Stage: Interface*, section 6.2).
     - Bench run with every copy on one bank at full rate while policy words
       are read and written, with an assertion on the bound.
     - pass: ``conflict``, ``traffic_csr``
   * - R4
     - ``ref_handle`` is 24 bits while the handle has 32. Handles 0x01000007
       and 0x00000007 return the same ``ref_handle``.
     - high
     - ``ref_handle`` and the handle queue are 32 bits wide.
     - Bench run with handles that differ only in bits [31:24].
     - pass: ``tables``
   * - R5
     - The kit's SRAM models OR a write into the old word and leave X after
       an idle cycle. The clear writes 0 OR X and leaves X, and a verdict
       rewritten from permit to deny stays permit.
     - high
     - The SRAM wrappers carry the project's own models, which overwrite on
       write. Every read is registered in the cycle after it.
     - Bench run that rewrites table words from ones to zeros and reads them
       back. Core reset followed by reads of cleared words. Four-state
       simulation after reset.
     - pass: ``tables``, ``core_reset``
   * - R6
     - After a register port reset alone, a late acknowledge of an access
       taken before the reset completes the next request, which returns the
       old read data and is never performed.
     - high
     - The core side returns a synchronized busy level, and after its reset
       the port side raises no request until busy is low. The core side
       captures address, write flag and data when it takes a request.
     - Bench run with a register port reset during an access held by bank
       conflicts, then a different access in the first cycle after the
       reset.
     - pass: ``csr_reset``
   * - R7
     - After a core reset, a repeated access reaches a slice that is still
       clearing its tables, is acknowledged and is then erased by the clear.
       A core reset between the two halves of a replication entry write
       leaves an entry half zero.
     - high
     - The top forwards no access until every slice has returned its
       credits, and a slice ignores ``cfg_req`` during reset and clear. What
       a high-word write stores without a staged low word is specified
       (*Multicast Replication Stage: Interface*, section 7.1).
     - Bench run with a core reset in mid-traffic while a write is pending,
       then an access in the first cycle after the clear. Bench run with a
       core reset between the two halves.
     - pass: ``core_reset``
   * - R8
     - The core clock enters at the west end. One 980 um trunk and the
       slice's own tree put 520 to 640 ps of latency, and its OCV, between
       the west port registers and slice 7's copy registers.
     - medium
     - The clock enters at mid-length of the south edge and drives two arms
       of about 480 um on a wide M6 rule. Slice clock pins are tapped
       early by the slice's insertion delay, which goes into the slice's
       budgets.
     - Skew and insertion script at floorplan and after the clock tree. Flat
       timing at SS and FF in both modes.
     - pass: on R035's final databases the eight slice pins lie within
       6.2 ps of each other at SS (316.0 to 322.2 ps), and the slices'
       flops lag the top's by 27.4 ps at SS and 8.4 ps at FF. Flat timing
       in func mode: setup +13.22 ps at SS, hold +11.98 ps at SS and
       +8.63 ps at FF. In shift mode: setup +629.22 ps, hold +11.98 ps at
       SS and +13.38 ps at FF.
   * - R9
     - The IR limit gives 2% to the top. At about 1.6 W/mm2 with one source
       point per bump, the top grid alone was estimated at 2.7%.
     - medium
     - The limit is shared as 2.5% at the top and 0.5% in a slice. Each bump
       is modelled as points along the M9 straps under its pad, and the bump
       pitch is set from that analysis.
     - ``signoff`` ir at both levels with these sources.
     - pass: slice 0.285% against 0.5% (R009), top VDD 1.930% and VSS
       2.269% against 2.5% (R011)
   * - R10
     - A register port reset during a write clears the port side's address,
       write flag and data registers while the core side, which sees the
       request a few cycles late, can still capture them. The write goes to
       the wrong word with the wrong data.
     - high
     - These registers have no reset and are loaded only when a new request
       is raised.
     - Bench run with a register port reset in each cycle after a write's
       request is raised, then every table word compared with the reference
       model, and an access in the first cycle after the reset.
     - pass: ``csr_reset``
   * - R11
     - The busy synchronizer reads low just after a register port reset, so
       the port side raises a new request while the core side still holds
       the acknowledge of an old one, which then completes the new access.
     - high
     - The busy synchronizer resets to busy, and the port side's reset lasts
       at least two ``clk_csr`` cycles.
     - Bench run with a register port reset while the core side's
       acknowledge is high, then a read of a different word in the first
       cycle after the reset, checked against the reference model.
     - pass: ``csr_reset``
   * - R12
     - The top's IR analysis has no power figure for the slice instances.
       Their SRAMs alone draw 89.6 mW, so the top grid is judged without
       most of its load and can pass wrongly.
     - high
     - Each slice instance is given the power of the slice's own sign-off
       run, SRAMs and logic, which the sign-off command takes for a
       hardened block whose own run judged the same GDS.
     - ``signoff`` ir at the top, with the check levels passed.
     - pass: R011 counts each slice with the 56.89 mW of its own run,
       463.1 mW in all, and its IR passes (R9). R008, built on
       a slice GDS with no run of its own, had counted none.
   * - R13
     - A FIFO depth of 4, which the plan allowed, keeps each entry busy for
       5 cycles a copy, so the stage reaches only 80% of one descriptor a
       cycle.
     - medium
     - At least 6 entries (*Multicast Replication Stage:
       Specification*, section 3.2). 12 is chosen.
     - Sustained workload run of the bench, at least 99.5% over 2,000
       cycles. Model of the decision pipeline.
     - pass: ``workload``, slice pipeline model
   * - M1
     - A slice sends a count or credit just before its core reset. It
       reaches the top after the top has left reset, and the top takes it
       for a descriptor accepted after the reset or for a credit above its
       queue size.
     - high
     - The stations and the slices take the core reset one after another,
       in the order of the return path, so that anything a slice sent
       before its reset is dropped by a station still in reset (*Multicast
       Replication Stage: Specification*, section 2.6).
     - Bench run ``test=core_reset``, a four-cycle core reset at full rate
       with counts and credits in flight.
     - pass: ``core_reset``
   * - M2
     - At one descriptor a cycle, a conflict queue smaller than the model's
       bound holds dispatch, and the stage falls below full rate.
     - medium
     - The conflict queue has a current descriptor register and four slots,
       and dispatch counts its registered free entries (*Multicast
       Replication Stage: Specification*, section 2.2).
     - Sustained workload run of the bench.
     - pass: ``workload``
   * - L1
     - A class 0 copy dropped on its default verdict frees its FIFO
       reservation at stage 8 without a bank read, which no dropped copy of
       the frozen design did, and no verification case covered it. With
       ``FIFO_DEPTH`` 12, port 0 at default code 0 and mode 1, a leak of
       each reservation stops stage 5 granting port 0 after 12 such copies,
       and ``desc_ready`` stays low.
     - medium
     - A case with at least 24 denied class 0 copies on one port and
       ``copy_ready`` low and then high, then a permitted copy that must
       leave, and denied class 0 copies in the sustained workload
       (*Multicast Replication Stage: Specification*, section 11.4). The
       slice pipeline model has no denied copy without a bank read, which
       section 11.4 states as a limit of the model.
     - Sustained workload run on the patched RTL, in which about half the
       copies are class 0 with random default codes, so every port drops
       class 0 copies throughout. A leaked reservation would stop the port
       and the stage. No run sends exactly 24 denied copies to one port.
     - pass: ``workload`` (patched), 100.00%, 18 cycles
   * - L2
     - *Multicast Replication Stage: Specification*, section 11.1, placed
       the class 0 copy in the first wave by design rule 3 of section 2.7,
       which names only copies whose enforce mode is off. A class 0 copy in
       mode 1 was left without a written rule.
     - low
     - Section 11.1 gives rules 3 and 5 as they read after the change.
       Section 2.7 still describes the frozen design and its models.
     - Bench run on the patched RTL with streams of four class 0 copies of
       one descriptor, and of a class 0 and a class 4 copy, each accepted at
       one descriptor a cycle.
     - pass: ``class0_waves``, 100.00% for both streams (25% and 50% on the
       frozen RTL)
   * - L3
     - *Multicast Replication Stage: Specification*, section 10, makes every
       flop a scan flop, in chains of 787 or 788 flops, 6,302 in a slice.
       Section 11 gave no scan for the flops that the change adds, so they
       could be left out of every chain.
     - medium
     - The new flops are scan flops, stitched by the ECO stage into the
       chain nearest the decision logic, with the scan pins and their order
       unchanged. The chain lengths are those measured by the ECO run
       (section 11.3).
     - Scan shift simulation of the changed slice, alone and in the flat
       top.
     - open
   * - L4
     - *Multicast Replication Stage: Interface*, sections 7.1 and 8, gave
       the default verdict to every copy of destination class 0, and the
       enforce mode table gave a policy read for modes 1 and 2. Read that
       way, a class 0 copy in mode 0 at default code 0 is denied.
     - low
     - Both sentences name copies of destination class 0 whose enforce mode
       is 1, 2 or 3, and the enforce mode table names the default verdict
       for destination class 0.
     - Bench run on the patched RTL with class 0 copies in each enforce mode
       at each default code, the mode 0 copy sent and counted as permitted.
     - pass: ``default_verdict``
   * - L5
     - The requirements ask for each reset to be tested alone, in mid-
       traffic, with an access in the first cycle after it ends. The
       change's cases had only the first access after a core reset, so a
       register that kept its value through a core reset, a write to 0x010
       torn by ``rst_csr_n``, or a wrong decode of 0xF010 beside the top's
       registers went unseen.
     - medium
     - Cases for a core reset in mid-traffic with the register at 0x55, for
       ``rst_csr_n`` during a write to 0x010, for an access to 0x010 in the
       first ``clk_csr`` cycle after ``rst_csr_n`` rises, and for 0xF010 in
       slice 7 and the register of a slice from 1 to 6 (section 11.4). The
       ordering rule is named default verdict access and core reset and
       refers to the register port reset rule (*Multicast Replication Stage:
       Interface*, section 8).
     - Bench runs on the patched RTL: core resets with the register
       written and class 0 copies in flight, then an access in the first
       ``clk_csr`` cycle after each, a register port reset during a write to
       0x010 of slice 5 (four times in traffic), an access to 0x010 in the
       first cycle after each register port reset, and read-back on all
       eight slices with 0xF010 among them. At the nominal clocks the core
       side ends the access that the port reset met before the port side
       leaves its reset, so the wait for the synchronized busy level is not
       visible at the ports and is not checked.
     - pass: ``default_verdict,verdict_register``
   * - L6
     - *Multicast Replication Stage: Specification*, section 4.3, charged a
       slice one cycle for each register access, while section 2.5 makes
       counter and status accesses in the decision unit without a dispatch
       slot or an arbitration. By section 4.3, a counter read at full rate
       would cost a descriptor.
     - low
     - Section 4.3 charges one cycle for each bank conflict and each table
       access and none for counter, status and default verdict accesses, as
       section 2.5 describes the frozen design.
     - Bench run on the patched RTL at full rate without conflicts while
       the default verdict of slice 3 is written and read, a descriptor
       accepted in every cycle. Counter accesses at full rate are not part
       of the run.
     - pass: ``class0_waves``, 100.00% with the accesses

3. Verification runs
====================

The testbench and mutant runs were made with
``signoff run signoff/mrs.toml --only lock,design,bench,mutants`` and the
same command on ``signoff/mrs_slice.toml``, and the Murphi models with
``make model``. The results are given below. The reference model's cases
run with ``python3 tests/test_model.py``.

.. table:: Verification results

   ======================  ================================================================
   Run                     Result
   ======================  ================================================================
   Testbench               12 runs pass: ``workload``, ``conflict`` (2 seeds),
                           ``backpressure``, ``random_ready`` (2 seeds), ``traffic_csr``
                           (2 seeds), ``tables``, ``core_reset``, ``csr_reset``,
                           ``modes``
   Sustained throughput    100.00% (``workload``)
   Reference latency       at most 18 cycles, with the half stations
   Register access time    at most about 30 ns, against the bound of 66.7 ns
   Mutants                 29 of 30 caught over all modules, 20 of 20 in control logic
   Murphi models           pass, all three configurations (*Multicast Replication
                           Stage: Models*, section 2)
   ======================  ================================================================

The surviving mutant removes the reset of the slice's bank access
acknowledge, which a core reset of at least four cycles hides.

Gate-level simulation, equivalence, the clock trees, routing, power and IR
are judged by the sign-off runs of R009 and R011 (records in runs/).
