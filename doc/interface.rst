.. ==========================================================================
.. interface.rst
.. Ports, registers and ordering rules of the stage
.. ==========================================================================

===========================================
Multicast Replication Stage: Interface
===========================================

1. Description
==============

The multicast replication stage (``mrs``) takes one packet descriptor per
core clock cycle, replicates it to up to 32 egress ports, applies the group
policy to every copy and returns the number of copies sent for each
descriptor, in order. Tables and counters are reached over an asynchronous
register port. This document gives everything that can be seen at the ports
and registers, and is the reference for the testbench and the reference
model.

The stage is built from eight identical slices (``mrs_slice``, instances
``u_slice_0`` to ``u_slice_7``). Slice ``s`` serves egress ports ``4*s`` to
``4*s+3``. Within a slice, local port ``p`` (0 to 3) is stage port
``4*s+p``.

2. Clocks and resets
====================

The stage has two clocks and one reset for each. Both resets are active low
and asynchronous at the stage's ports.

.. table:: Clocks and resets

   =============  ===========  ========================================================
   Port           Value        Use
   =============  ===========  ========================================================
   ``clk``        0.8333 ns    core clock, descriptors, copies, reference counts
   ``clk_csr``    5.0 ns       register port, asynchronous to ``clk``
   ``rst_n``      active low   core reset, resets the core domain and every slice
   ``rst_csr_n``  active low   register port reset, resets the register port side only
   =============  ===========  ========================================================

``clk_csr`` may stop while ``csr_req`` and ``csr_ack`` are both low.

In scan shift mode both clocks run at 10 ns with ``scan_en`` high. The
functional behaviour below applies with ``scan_en`` low.

3. Ports
========

All ports except the scan ports are listed below. Every output is driven
from a register. Every input is captured in a register, except
``copy_ready``, which drives the pop logic of its output FIFO directly.

.. table:: Ports of ``mrs``

   =============  =========  =====  =========  ==================================================
   Port           Direction  Width  Clock      Description
   =============  =========  =====  =========  ==================================================
   desc_valid     in         1      clk        descriptor valid
   desc_data      in         64     clk        descriptor (section 4)
   desc_ready     out        1      clk        stage accepts a descriptor on this edge
   copy_valid     out        32     clk        copy valid, one bit a port
   copy_data      out        2048   clk        copy word of port ``n`` in bits ``64*n +: 64``
   copy_ready     in         32     clk        egress accepts the copy of port ``n``
   ref_valid      out        1      clk        reference count valid, one cycle a descriptor
   ref_handle     out        32     clk        handle of the descriptor
   ref_count      out        6      clk        number of copies sent, 0 to 32
   csr_req        in         1      clk_csr    register access request
   csr_write      in         1      clk_csr    1 for a write, 0 for a read
   csr_addr       in         16     clk_csr    word address (section 7)
   csr_wdata      in         32     clk_csr    write data
   csr_ack        out        1      clk_csr    access acknowledge
   csr_rdata      out        32     clk_csr    read data, valid while ``csr_ack`` is high
   clk            in         1      \-         core clock
   rst_n          in         1      async      core reset
   clk_csr        in         1      \-         register port clock
   rst_csr_n      in         1      async      register port reset
   scan_en        in         1      \-         scan shift enable, also the clock gates' test enable
   scan_in        in         9      \-         scan chain inputs
   scan_out       out        9      \-         scan chain outputs
   =============  =========  =====  =========  ==================================================

Chains 0 to 7 run through the core flops of the top level and then through
slices 0 to 7 in order. Chain 8 holds the register port domain.

4. Data formats
===============

The fields of each word are given below. Bit positions are inclusive.

.. table:: Word formats

   =====================  =================================================================
   Word                   Fields
   =====================  =================================================================
   Descriptor, 64 bits    handle [31:0], length [46:32], group [56:47], source class [63:57]
   Replication entry      four 16-bit port fields, local port 0 in bits [15:0]
   Port field, 16 bits    copy valid [15], sub-interface [14:7], copy class [6:0]
   Group table entry      destination class [6:0], enforce mode [8:7],
                          VLAN rewrite index [18:9], spare [31:19]
   Policy word, 32 bits   16 verdicts of 2 bits, verdict ``i`` in bits [2i+1:2i]
   Copy, 64 bits          handle [31:0], length [46:32], copy class [53:47],
                          VLAN rewrite index [63:54]
   =====================  =================================================================

The spare bits of a group table entry are stored and read back, and have no
other effect.

The verdict codes are given below.

.. table:: Verdicts

   ====  =======================
   Code  Meaning
   ====  =======================
   0     deny
   1     permit
   2     reserved, acts as deny
   3     reserved, acts as deny
   ====  =======================

The enforce modes are given below.

.. table:: Enforce modes

   ====  ========  ===========================================================
   Mode  Name      Action
   ====  ========  ===========================================================
   0     off       verdict permit without a policy read
   1     enforce   policy read (or the default verdict for destination
                   class 0, after the late change), copy sent only on permit
   2     monitor   policy read (or the default verdict for destination
                   class 0, after the late change), verdict counted, copy
                   always sent
   3     reserved  acts as enforce
   ====  ========  ===========================================================

5. Descriptor processing
========================

5.1 Descriptor input
--------------------

A descriptor is accepted on a rising edge of ``clk`` at which both
``desc_valid`` and ``desc_ready`` are high. ``desc_ready`` is a registered
output. It is low while the core is in reset, while the slices clear their
tables after a core reset, while any slice has no free input queue entry,
and while 32 descriptors are outstanding. A descriptor is outstanding from
its accept edge until its reference count is sent. ``desc_valid`` may fall,
and ``desc_data`` change, in any cycle before the accept.

5.2 Replication and policy
--------------------------

Every slice processes every descriptor. For descriptor ``d`` and slice
``s``, the slice reads replication entry ``E = RL_s[d.group]``. For each
local port ``p`` whose field in ``E`` has copy valid set, a copy is formed:

1. The group table entry ``G = GT_s,p[field.sub_interface]`` is read.
2. If ``G.mode`` is 0, the verdict is permit.
3. Otherwise the verdict is read from the policy matrix: bank
   ``G.dest_class[1:0]``, row ``{G.dest_class[6:2], d.src_class[6:4]}``,
   verdict ``d.src_class[3:0]`` of the 32-bit word.
4. The copy is sent if the verdict is 1 (permit) or the mode is 2 (monitor).
5. The permit counter of the port is incremented when the verdict is 1, and
   the deny counter when it is 0, 2 or 3.

The copy word holds ``d.handle``, ``d.length``, ``field.copy_class`` and
``G.vlan``. A port field with copy valid clear gives no copy, no table read
and no count.

After the late change, rule 3 applies only to copies whose destination
class is not 0. A copy with ``G.mode`` other than 0 and ``G.dest_class``
equal to 0 reads no policy word and takes its port's field of the default
verdict register (section 7.1). Rules 4 and 5 then apply to that verdict as
to any other. Mode 0 applies no policy, so a copy with ``G.mode`` 0 reads
neither the matrix nor the default verdict and is permitted whatever its
class, as before. The verdict of every copy after the late change is given
below.

.. table:: Verdict of a copy, after the late change

   =========  =================  ===========================  ==========  ===============
   Mode       Destination class  Verdict                      Bank read   Copy sent
   =========  =================  ===========================  ==========  ===============
   0          any                permit                       no          always
   1 or 3     0                  default verdict of the port  no          on verdict 1
   1 or 3     1 to 127           policy matrix                yes         on verdict 1
   2          0                  default verdict of the port  no          always
   2          1 to 127           policy matrix                yes         always
   =========  =================  ===========================  ==========  ===============

A copy that reads no bank takes no part in bank conflicts, so the rule of
section 5.5 that each further copy on a used bank costs one cycle counts
only copies with a mode other than 0 and a destination class other than 0.
Four class 0 copies of one descriptor are decided in one cycle. A class 0
copy and a class 4 copy of one descriptor, both on bank 0 by
``dest_class[1:0]``, meet no conflict. The throughput and the latency limit
of section 5.5 are unchanged. The policy words of destination class 0
(bank 0, rows 0 to 7) are still written and read over the register port,
but decide no copy.

5.3 Copy output
---------------

Each of the 32 ports has its own output FIFO with a valid/ready interface. A
copy is transferred on a rising edge of ``clk`` at which ``copy_valid[n]``
and ``copy_ready[n]`` are both high. Once ``copy_valid[n]`` is high it stays
high, and ``copy_data`` of that port is unchanged, until the transfer.
``copy_ready`` may change in any cycle. The copies of one port leave in the
order in which their descriptors were accepted. The copies of one
descriptor on different ports are independent.

5.4 Reference count
-------------------

For every accepted descriptor, ``ref_valid`` is high for exactly one cycle
with the descriptor's ``ref_handle`` and ``ref_count``, the number of copies
sent over all 32 ports. Reference counts leave in the order in which the
descriptors were accepted, and have no ready signal. ``ref_count`` may be
sent before all of the descriptor's copies have left their FIFOs.

5.5 Throughput and latency
--------------------------

Without bank conflicts and without egress backpressure, the stage accepts
one descriptor in every cycle. The latency from the accept edge to the edge
at which ``ref_valid`` is sampled high is at most 21 cycles. The limit holds
under any register traffic.

A slice decides the copies of one descriptor in one cycle when their
policy reads fall into different banks. Each further copy on an already used
bank costs one cycle. A copy with enforce mode 0 uses no bank. A FIFO that
is full holds back the descriptor that has a copy for it, in its slice, and
once the slice's queues are full ``desc_ready`` falls. Backpressure on one
port therefore stalls the whole stage after a bounded number of cycles.
``FIFO_DEPTH`` is 12.

6. Register port
================

6.1 Handshake
-------------

The register port is a four-phase handshake on ``clk_csr``. The
requester must follow these rules:

1. Raise ``csr_req`` only while ``csr_ack`` is low.
2. Hold ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable while
   ``csr_req`` is high.
3. Drop ``csr_req`` once ``csr_ack`` is seen high.

The stage raises ``csr_ack`` once the access is performed, with
``csr_rdata`` valid for a read, and holds both until ``csr_req`` has fallen.
``csr_ack`` falls after ``csr_req`` has fallen. ``csr_rdata`` is 0 while
``csr_ack`` is low and after a write.

6.2 Access time
---------------

Outside resets, the time from the ``clk_csr`` edge that first samples
``csr_req`` high to the ``clk_csr`` edge that drives ``csr_ack`` high is at
most 8 ``clk_csr`` periods plus 32 ``clk`` periods (66.7 ns at the nominal
clocks). The bound holds under any descriptor traffic, bank conflicts and
egress backpressure included, because table accesses never wait for
descriptors (section 8). Once ``csr_req`` falls, ``csr_ack`` falls within
the same bound.

After a core reset, an access is held until ``desc_ready`` rises, and the
bound counts from that edge. After a register
port reset, an access is held until the core side has finished any access
taken before the reset.

7. Address map and registers
============================

7.1 Address map
---------------

Addresses are 16-bit word addresses. The address fields are given below.

.. table:: Address fields

   ===========  ============================================
   Bits         Meaning
   ===========  ============================================
   [15]         0 for table words, 1 for registers
   [14:12]      slice
   [11:0]       word within the slice's tables or registers
   ===========  ============================================

The table words of a slice are given below. Local addresses are
``addr[11:0]``.

.. table:: Table words of a slice

   ===============  ===================  ====================================================
   Local address    Table                Word
   ===============  ===================  ====================================================
   0x000 to 0x7FF   replication list     group ``addr[10:1]``, bits [31:0] when ``addr[0]``
                                         is 0 and bits [63:32] when it is 1
   0x800 to 0xBFF   group tables         port ``addr[9:8]``, sub-interface ``addr[7:0]``
   0xC00 to 0xFFF   policy banks         bank ``addr[9:8]``, row ``addr[7:0]``
   ===============  ===================  ====================================================

A replication entry is written in two halves. A write of the low word
(``addr[0]`` = 0) only stores the data in the slice's staged low word and
leaves the table unchanged. A write of the high word (``addr[0]`` = 1)
writes ``{wdata, staged low word}`` into the addressed entry. The staged low
word is one register a slice, not tied to an address, and is kept after a
high-word write. A core reset clears it to 0, so a high-word write with no
low-word write since reset stores 0 in bits [31:0]. Reads of either half
return the table contents, never the staged word.

The registers of a slice are given below. Local addresses are
``addr[11:0]`` with ``addr[15]`` set.

.. table:: Registers of a slice

   ===============  ====  =========================================================
   Local address    Type  Contents
   ===============  ====  =========================================================
   0x000 to 0x003   RW    permit counter of local port 0 to 3, 32 bits, wraps
   0x004 to 0x007   RW    deny counter of local port 0 to 3, 32 bits, wraps
   0x008            RO    status, a bit a local port: [3:0] FIFO not empty,
                          [7:4] FIFO full (all 12 entries hold copies),
                          [31:8] 0
   0x010            \-    frozen design: reserved for the default verdict, reads 0,
                          writes ignored
   0x010            RW    after the late change: default verdict, 2 bits a local
                          port, [31:8] 0
   ===============  ====  =========================================================

A write to a counter sets it to the written value.

After the late change, register 0x010 holds the default verdict of each
local port, which decides the copies of destination class 0 whose enforce
mode is 1, 2 or 3 (section 5.2). Its stage address is 0x8010 in slice 0 and
0x1000 higher in each following slice, up to 0xF010 in slice 7. Its fields
are given below.

.. table:: Default verdict register, after the late change

   ======  ===============================  ===========
   Bits    Contents                         Reset value
   ======  ===============================  ===========
   [1:0]   verdict of local port 0          0 (deny)
   [3:2]   verdict of local port 1          0 (deny)
   [5:4]   verdict of local port 2          0 (deny)
   [7:6]   verdict of local port 3          0 (deny)
   [31:8]  read 0, writes ignored           0
   ======  ===============================  ===========

The codes are those of the verdict table in section 4. A write sets all four
fields at once, and a read returns bits [7:0] exactly as written. Codes 2
and 3 therefore read back as 2 and 3, although they act as deny. An access
to the register takes the same time as one to a counter, within the bound
of section 6.2.

The top level's registers lie in slice 7's register space at 0xF00 and
above (stage addresses 0xFF00 and above), and are given below.

.. table:: Top level registers

   =============  ====  ==============================================================
   Stage address  Type  Contents
   =============  ====  ==============================================================
   0xFF00         RO    status: [0] slices ready, [13:8] outstanding descriptors,
                        each counted from the edge after its accept edge to the
                        edge before the one that raises its ``ref_valid``, other
                        bits 0
   0xFF01         RW    accepted descriptors, 32 bits, wraps
   =============  ====  ==============================================================

Every other address reads 0 and ignores writes. Reads have no side effects.

8. Where requests meet
======================

The outcome, or the freedom of order, for each pair of requests that can
meet on one address or resource is given below.

.. table:: Ordering rules

   ==============================  ===========================================================
   Case                            Outcome
   ==============================  ===========================================================
   table write and lookup          every descriptor accepted after the write's ``csr_ack``
                                   rises uses the new word; descriptors in flight may use
                                   either word
   counter write and increment     copies of descriptors accepted after ``csr_ack`` rises are
                                   added to the written value; copies in flight may or may
                                   not be
   counter read and increment      the value read includes every copy of each descriptor
                                   whose ``ref_valid`` was sampled before ``csr_req`` rose,
                                   and none of a descriptor accepted after ``csr_ack`` rose
   two halves of a replication     see section 7.1; the staged low word is not tied to an
   entry                           address
   table access and bank           a replication list or group table access takes a dispatch
   conflicts                       slot that the slice leaves free for it; a policy bank
                                   access wins the next bank arbitration; neither waits for
                                   descriptors, FIFO space or conflicts
   table access and core reset     an access that has not been acknowledged is performed
                                   again once the clear is done; one acknowledged before the
                                   reset, or up to 3 ``clk_csr`` cycles after ``rst_n`` falls,
                                   is undone by the clear
   access and register port reset  an access in flight is performed once or not at all and is
                                   never acknowledged; no new request is raised until the core
                                   side is idle
   ==============================  ===========================================================

The late change adds the cases below. They do not arise in the frozen
design, which keeps 0x010 reserved.

.. table:: Ordering rules after the late change

   ======================================  ====================================================
   Case                                    Outcome
   ======================================  ====================================================
   default verdict write and copy          a copy of destination class 0 whose enforce mode is
                                           1, 2 or 3 uses the value that the register holds in
                                           the cycle in which its slice decides the copy; the
                                           slice writes the register at the edge before the
                                           one that raises ``cfg_ack``, and a copy decided at
                                           that edge uses the old value; in each slice, once a
                                           class 0 copy uses the new value, every copy decided
                                           later in that slice uses it; every descriptor
                                           accepted after the write's ``csr_ack`` rises uses
                                           the new value; descriptors in flight may use
                                           either, but the class 0 copies of one descriptor in
                                           one slice all use the same value
   default verdict access and core reset   as for a table access, an access that has not been
                                           acknowledged is performed again once the clear is
                                           done; a write acknowledged before the core reset,
                                           or up to 3 ``clk_csr`` cycles after ``rst_n`` falls,
                                           is undone, because the reset sets every port to
                                           deny; for a register port reset, the rule for
                                           access and register port reset above applies
   default verdict access and traffic      the access takes no dispatch slot and no bank
                                           arbitration, and never waits for descriptors, FIFO
                                           space or conflicts
   ======================================  ====================================================

The edge at which a slice decides a copy cannot be seen at the ports, so
the rule for a copy decided at the write's edge is given for the design and
not checked by the top-level testbench. The testbench checks at the ports
that every descriptor accepted after the write's ``csr_ack`` uses the new
value, and that the class 0 copies of one descriptor in one slice use one
value.

9. Resets
=========

9.1 Core reset
--------------

Both resets are sampled by their own clock, which must run while the reset
is low. A reset pulse must last at least four cycles of its clock. The core
side's registers take their reset values from the fourth rising ``clk``
edge after ``rst_n`` falls until the fourth edge after it rises.
``desc_ready`` and ``ref_valid`` fall at the fourth edge after ``rst_n``
falls. A descriptor accepted at that edge or earlier is dropped like any
other descriptor in flight. The slices follow up to four cycles later, so
``copy_valid`` falls within 8 ``clk`` cycles of ``rst_n`` falling. Until
its own reset acts, a slice goes on deciding the copies in its pipeline and
pushing them into its FIFOs. A copy pushed after ``rst_n`` falls may
therefore still leave, like any copy already in a FIFO, until
``copy_valid`` falls. Descriptors in flight are dropped without a reference
count. The reset empties every output FIFO. The copies lost include copies
counted in ``ref_count`` values already sent, so the buffer manager must be
reset with ``rst_n``.

After the reset ends, each slice clears its twelve table memories in 256
cycles, all counters read 0, and ``desc_ready`` rises once every slice has
returned its credits. A register access that the reset met is performed
after that. The register port side is not reset.

After the late change, the default verdict register of every slice also
reads 0 after the reset, deny for every port. Until it is written, class 0
copies whose enforce mode is not 0 are therefore counted as denied, and are
dropped unless their enforce mode is monitor. Class 0 copies that a slice
decides after ``rst_n`` falls and before its own reset acts use the value
that the register held before the reset. An access to the register
raised in the first ``clk_csr`` cycle after ``rst_n`` rises is held, like
any register access, until ``desc_ready`` rises (section 6.2). A read held
in this way returns 0.

9.2 Register port reset
-----------------------

The register port side's registers take their reset values from the
fourth rising ``clk_csr`` edge after ``rst_csr_n`` falls until the fourth
edge after it rises. ``csr_ack`` and ``csr_rdata`` are 0 from the fourth
edge after ``rst_csr_n`` falls, and ``csr_req`` is ignored until the reset
ends. Descriptor
traffic is not affected. A request raised during the reset, or in the first
cycle after it, is held and served once the port side is out of reset and
the core side is idle. A ``csr_req`` still high when the reset ends is
served as a new access, also one acknowledged before the reset, so a
requester that is not reset with ``rst_csr_n`` must drop ``csr_req`` before
the reset ends.

10. Slice ports
===============

These ports are seen only by the integration of the slice into the top
level. The slice has one clock and a synchronous reset.

.. table:: Ports of ``mrs_slice``

   =============  =========  =====  =====  ===================================================
   Port           Direction  Width  Edge   Description
   =============  =========  =====  =====  ===================================================
   spine_valid    in         1      south  descriptor on the spine
   spine_data     in         64     south  descriptor
   spine_credit   out        1      south  one input queue entry freed, a pulse a credit
   count_valid    out        1      south  one descriptor decided, in order
   count_data     out        3      south  copies sent for it, 0 to 4
   cfg_req        in         1      south  register bus request, a one-cycle pulse
   cfg_write      in         1      south  1 for a write
   cfg_addr       in         13     south  ``{addr[15], addr[11:0]}``
   cfg_wdata      in         32     south  write data
   cfg_ack        out        1      south  access done, a one-cycle pulse
   cfg_rdata      out        32     south  read data in the ``cfg_ack`` cycle, 0 otherwise
   copy_valid     out        4      north  as at the top level
   copy_data      out        256    north  copy word of local port ``p`` in bits ``64*p +: 64``
   copy_ready     in         4      north  straight into the pop logic
   clk            in         1      south  core clock
   rst_n          in         1      south  synchronous reset, active low
   scan_en        in         1      west   scan shift enable
   scan_in        in         8      west   scan chain inputs
   scan_out       out        8      east   scan chain outputs
   =============  =========  =====  =====  ===================================================

The top holds ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable from the
``cfg_req`` pulse to the ``cfg_ack`` pulse, sends ``cfg_req`` only to the
addressed slice, and has at most one access outstanding. A slice ignores
``cfg_req`` while in reset and while clearing its tables. A slice sends
``spine_valid`` only when the top holds a credit for it, so its 12-entry
input queue never overflows. After reset and clear, a slice returns 12
credits, then one for each descriptor that it dispatches.
