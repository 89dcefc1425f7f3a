=====================================
Quoll-SF snoop filter: interface
=====================================

.. sectnum::
   :depth: 2

Design
======

The block ``snoop_filter`` is the snoop filter of one home slice. It records
which of the 56 agents may hold each line that hashes to the slice, in 8,192
entries spread over four banks of 256 sets by 8 ways. The mesh stop sends one
request per line transaction on the request channel. The block looks the line
up, updates the entry, answers the home agent on the response channel and, when
other agents must act, sends one snoop multicast on the snoop channel. Software
reads error records and counters and enables the banks through an AXI4-Lite
slave.

The request, response and snoop channels run on ``core_clk`` (900 MHz). The
registers run on ``csr_clk`` (450 MHz), which is divided from the same source,
with its rising edges on every second rising edge of ``core_clk``. Each clock
has a separate active-low reset.

Ports
=====

The ports are listed in the table below. Directions are seen from the block.

==================  =====  =====  =========  ===============================================
Port                Dir    Width  Clock      Description
==================  =====  =====  =========  ===============================================
``core_clk``        in     1                 Core clock, 900 MHz
``csr_clk``         in     1                 Register clock, 450 MHz, edges coincide with
                                             every second ``core_clk`` edge
``core_rst_n``      in     1      core_clk   Core reset, active low, synchronized inside
``csr_rst_n``       in     1      csr_clk    Register reset, active low, synchronized inside
``req_valid``       in     1      core_clk   Request valid
``req_ready``       out    1      core_clk   Request ready (registered)
``req_data``        in     64     core_clk   Request fields
``rsp_valid``       out    1      core_clk   Response valid
``rsp_ready``       in     1      core_clk   Response ready
``rsp_data``        out    90     core_clk   Response fields
``snp_valid``       out    1      core_clk   Snoop valid
``snp_ready``       in     1      core_clk   Snoop ready
``snp_data``        out    115    core_clk   Snoop fields
``s_axi_awvalid``   in     1      csr_clk    Write address valid
``s_axi_awready``   out    1      csr_clk    Write address ready
``s_axi_awaddr``    in     12     csr_clk    Write byte address
``s_axi_wvalid``    in     1      csr_clk    Write data valid
``s_axi_wready``    out    1      csr_clk    Write data ready
``s_axi_wdata``     in     32     csr_clk    Write data
``s_axi_wstrb``     in     4      csr_clk    Write byte strobes
``s_axi_bvalid``    out    1      csr_clk    Write response valid
``s_axi_bready``    in     1      csr_clk    Write response ready
``s_axi_bresp``     out    2      csr_clk    Write response (OKAY or SLVERR)
``s_axi_arvalid``   in     1      csr_clk    Read address valid
``s_axi_arready``   out    1      csr_clk    Read address ready
``s_axi_araddr``    in     12     csr_clk    Read byte address
``s_axi_rvalid``    out    1      csr_clk    Read data valid
``s_axi_rready``    in     1      csr_clk    Read data ready
``s_axi_rdata``     out    32     csr_clk    Read data
``s_axi_rresp``     out    2      csr_clk    Read response (OKAY or SLVERR)
``scan_en``         in     1                 Scan shift enable, held at 0 in functional mode
``scan_in``         in     16                Scan chain inputs
``scan_out``        out    16                Scan chain outputs
==================  =====  =====  =========  ===============================================

The AXI4-Lite slave has no ``AWPROT`` or ``ARPROT`` ports. In shift mode
``scan_en`` is 1, both clocks run at 100 MHz and chains 0 to 14 hold core flops
while chain 15 holds register flops. ``scan_en`` also drives the test enable of
all clock gates, so all gated clocks run during shift.

Pin sides and order
-------------------

The request, response and snoop channels are on the north edge, in the order of
the mesh stop. From west to east the 275 north pins are:

#. ``req_data[0]`` to ``req_data[63]``, ``req_valid``, ``req_ready``
#. ``rsp_data[0]`` to ``rsp_data[89]``, ``rsp_valid``, ``rsp_ready``
#. ``snp_data[0]`` to ``snp_data[114]``, ``snp_valid``, ``snp_ready``

Each bus therefore has its LSB westmost. All other ports are on the west edge,
with the AXI4-Lite, clock and reset pins at the north end and the scan pins
below them.

Request channel
===============

A request is transferred at a rising edge of ``core_clk`` at which
``req_valid`` and ``req_ready`` are both 1. The fields of ``req_data`` are
given in the following table.

=======  ========  ==========================================================
Bits     Field     Description
=======  ========  ==========================================================
39:0     address   Line address
45:40    agent     Requesting agent, 0 to 55
51:46    opcode    Operation, see the opcode table
63:52    id        Request ID, returned in the response and in the snoop
=======  ========  ==========================================================

The opcodes are listed below. An opcode outside this table, or an agent number
of 56 or more, is answered with status ERROR, whatever the state of its bank.
Such a request makes no lookup, sends no snoop and changes no state.

======  ===========  ========================================================
Code    Opcode       Use
======  ===========  ========================================================
6'h01   ReadShared   Agent reads the line for a shared copy
6'h02   ReadUnique   Agent reads the line for a unique copy
6'h03   CleanUnique  Agent upgrades its copy to unique without data
6'h04   CleanEvict   Agent has dropped a clean copy
======  ===========  ========================================================

Bank, set and tag
-----------------

The bank is the XOR of the twenty 2-bit groups ``address[2i+1:2i]``, for i
from 0 to 19. The set is ``address[9:2]`` and the stored tag is
``address[39:10]``. The address of an evicted line is rebuilt from its tag, set
and bank, with ``address[1:0]`` equal to the bank XOR the groups 1 to 19 of the
rebuilt address.

Response channel
================

Each accepted request gets one response on ``rsp_data``, unless a core reset
drops it. The fields are given
in the following table.

=======  ======================  ==============================================
Bits     Field                   Description
=======  ======================  ==============================================
11:0     id                      Request ID
17:12    agent                   Requester, echoed
23:18    opcode                  Opcode, echoed
26:24    status                  0 HIT, 1 MISS_ALLOC, 2 MISS_NOALLOC,
                                 3 UNTRACKED, 4 ERROR
27       snoop_sent              One snoop for this request is sent on the
                                 snoop channel, unless a core reset drops it
28       coarse                  The entry is region-based after this request,
                                 or the snoop mask was built from regions
29       broadcast               Set for the broadcast of a disabled bank, of a
                                 miss in a set with an uncorrectable tag word
                                 and of a double failure, not for a mask that
                                 lists every agent for another reason
30       victim_valid            A valid line was evicted
70:31    victim_address          Line address of the evicted line
71       tag_corrected           A single-bit tag error was corrected in the set
72       vector_corrected        A single-bit error in the selected vector was
                                 corrected
73       vector_uncorrectable    The selected vector was rebuilt from the
                                 coarse copy
74       coarse_parity_error     The selected way's coarse byte had bad parity
75       tag_uncorrectable       The set holds a tag word with an
                                 uncorrectable error
77:76    bank                    Bank of the line
85:78    set                     Set of the line
88:86    way                     Hit way or allocated way, otherwise 0
89       requester_listed        The requester was listed in the entry before
                                 this request (0 on a miss)
=======  ======================  ==============================================

The selected way is the hit way, or on a miss the victim way when it holds a
valid line. For an ERROR response, and for an UNTRACKED response from a
disabled bank, bank and set come from the address, the way is 0 and bits 75:71
and 89 are 0. An ERROR response also has bits 30:27 at 0. The victim address
is 0 when ``victim_valid`` is 0.

Snoop channel
=============

A request causes at most one snoop. The fields of ``snp_data`` are given in the
following table.

=======  ==========  ======================================================
Bits     Field       Description
=======  ==========  ======================================================
55:0     mask        Target agents, bit n for agent n
95:56    address     Line address, the victim's address for a
                     BackInvalidate
98:96    type        One-hot: 3'b001 SnpShared, 3'b010 SnpInvalidate,
                     3'b100 BackInvalidate
99       coarse      The mask was built from regions of eight agents
100      broadcast   Set for the broadcast of a disabled bank, of a miss
                     in a set with an uncorrectable tag word and of a
                     double failure, not for a mask that lists every
                     agent for another reason. The mask then holds all
                     56 agents, less the requester unless the type is
                     BackInvalidate
112:101  id          ID of the request that caused the snoop
114:113  bank        Bank of the request
=======  ==========  ======================================================

A snoop is never sent with an empty mask. When the computed mask is empty, no
snoop is sent and ``snoop_sent`` is 0. A SnpShared or SnpInvalidate leaves the
requester out of its mask. A BackInvalidate covers its whole mask, including
the requester, because the requester may hold the victim line.

Lookup behaviour
================

Each request to a bank in service reads the set, compares the tags of all
eight ways and writes the whole set back. The entry of a line holds its sharer
vector (one bit per agent) and a coarse copy of it, one region bit for each
group of eight agents (region r holds agents 8r to 8r+7). An entry is exact
when its vector lists agents one by one, and coarse when it lists whole
regions. A is the requester below.

A request hits when a way with a correctable tag word is valid and holds the
line's tag. The block never writes the same tag into two ways of a set, but a
corrupted row can hold such a pair, and the lowest matching way is then the hit
way.

Exact entries
-------------

The outcome of a hit on an exact entry is given in the following table. The
status is HIT.

============  ==============  ==============================  =================================
Opcode        Snoop           Mask                            Entry after the request
============  ==============  ==============================  =================================
ReadShared    SnpShared       Listed agents except A          A added
ReadUnique    SnpInvalidate   Listed agents except A          A alone
CleanUnique   SnpInvalidate   Listed agents except A          A alone
CleanEvict    none                                            A removed, entry invalidated
                                                              when no agent is left
============  ==============  ==============================  =================================

A miss is handled as in the next table.

============  ============  ==================================================
Opcode        Status        Outcome
============  ============  ==================================================
ReadShared    MISS_ALLOC    Entry allocated with A alone, exact
ReadUnique    MISS_ALLOC    Entry allocated with A alone, exact
CleanUnique   MISS_ALLOC    Entry allocated with A alone, exact
CleanEvict    MISS_NOALLOC  No snoop and no change
============  ============  ==================================================

The victim of an allocation is the lowest invalid way. When all eight ways are
valid, the victim is the way named by the bank's victim pointer. The pointer
names way 0 after the core reset and advances by one way, from way 7 back to
way 0, after each eviction of a valid line. When the victim is valid, the request's snoop is a BackInvalidate
of the victim address to all agents in the victim's vector, and the response
carries ``victim_valid`` and the victim address. A miss sends no other snoop,
because no agent holds a line that misses in a bank in service.

Coarse entries
--------------

A coarse entry behaves as in the following table on a hit. The snoop has its
coarse flag set.

============  ==============  ==============================  ================================
Opcode        Snoop           Mask                            Entry after the request
============  ==============  ==============================  ================================
ReadShared    SnpShared       Agents of the marked regions    Region of A added, stays coarse
                              except A
ReadUnique    SnpInvalidate   Agents of the marked regions    A alone, exact
                              except A
CleanUnique   SnpInvalidate   Agents of the marked regions    A alone, exact
                              except A
CleanEvict    none                                            Unchanged
============  ==============  ==============================  ================================

A BackInvalidate of a coarse victim goes to all agents of its regions and has
its coarse flag set.

Errors in the stored entries
----------------------------

Tag words are protected by a SEC-DED code, sharer vectors by an extended
Hamming code and coarse bytes by even parity. Only the tag words of the set and
the vector and coarse byte of the selected way are checked. An error in the
vector of another way is found when that way is selected. The outcomes are
given in the following table, with the error code that the error log records.

=====================================  ====  ==========================================================
Error                                  Code  Outcome
=====================================  ====  ==========================================================
Single-bit error in a tag word         1     Corrected, written back corrected, ``tag_corrected``
Uncorrectable tag word                 2     Fatal. The way never hits, is never a victim and is
                                             written back as read. ``tag_uncorrectable``
Single-bit error in the vector         3     Corrected, ``vector_corrected``
Uncorrectable vector                   4     Vector rebuilt from the coarse byte (all agents of the
                                             marked regions), entry marked coarse, coarse counter
                                             incremented, ``vector_uncorrectable``
Bad coarse parity, vector good         5     Byte rewritten from the vector, ``coarse_parity_error``
Uncorrectable vector and bad parity    4, 5  Double failure, handled as below
=====================================  ====  ==========================================================

After a fallback the request proceeds as for a coarse entry. On a double
failure the mask holds all 56 agents (less the requester for SnpShared and
SnpInvalidate), the snoop has both its coarse and broadcast flags set, and the
entry is stored with all seven
regions and marked coarse, unless the request makes it exact (ReadUnique and
CleanUnique leave A alone). A victim with a double failure gets a broadcast
BackInvalidate to all 56 agents, the requester included.

While a set holds an uncorrectable tag word, a hit in another way is handled as
usual. A miss in that set is answered UNTRACKED with no allocation, and with a
broadcast snoop of the opcode's type (SnpShared for ReadShared, SnpInvalidate
for ReadUnique and CleanUnique, none for CleanEvict). The set stays in this
state until the bank is initialized again.

Bank states
-----------

A bank is disabled after the core reset. Its requests get no lookup and are
answered UNTRACKED with a broadcast snoop of the opcode's type, so disabling a
bank is safe at any time. Setting its enable bit starts an initialization sweep
that writes empty entries to all 256 sets. Requests to a sweeping bank wait in
its queue and are looked up, in order, once the sweep has ended. The sweep
starts after the writes already in flight in the bank have landed and lasts at
least 256 core cycles. Its first write is at the second ``core_clk`` edge after
the edge at which the enabling write acts, or, when a lookup is then still in
flight, at the edge after that lookup's write. Clearing the enable bit disables
the bank at once and abandons a sweep.

Counters
--------

The coarse counter counts fallbacks, for victims as well as for hit ways. The
broadcast counter counts each snoop whose broadcast flag is set, as defined in
the snoop table. An event is counted at the fifth ``core_clk`` edge after its
request issues from the bank queue, whether or not its snoop has left.

Flow control and timing
=======================

All three channels use valid and ready. A transfer takes place at a rising edge
of ``core_clk`` at which both are 1. A sender keeps valid at 1 and its data
stable until the transfer, except that ``rsp_valid`` and ``snp_valid`` fall
during a core reset.

The block accepts a request only when its bank queue and both egress queues
can take it. ``req_ready`` is registered and is 1 only while each bank queue
has a free entry and the response and snoop queues each have a free entry, so
a full queue in one bank stops requests to all banks. Once accepted, a request
is not stalled by back-pressure. ``rsp_ready`` and ``snp_ready`` may be held at
0 for any time, and the block then stops taking requests when a queue runs
full.

The timing figures are given in the following table. Zero load means an idle
bank, empty queues and ``snp_ready`` and ``rsp_ready`` held at 1. Latencies
count rising edges of ``core_clk`` from the request transfer to the snoop or
response transfer.

=======================================================  ================  ===========
Figure                                                   Value             Limit
=======================================================  ================  ===========
Request to snoop, zero load                              6 cycles          7 cycles
Request to response, zero load                           6 cycles
Read of a set to its write-back                          4 cycles          6 cycles
Requests, evenly spread addresses, every lookup writes   1 per cycle       1 per cycle
Lookups in one bank, sustained                           1 every 2 cycles
Lookups in one set                                       1 every 5 cycles
=======================================================  ================  ===========

A bank reads and writes its memories through one port. A lookup reads at one
edge and writes four edges later, so a bank takes one lookup every second cycle
on average and the four banks together take two. A lookup to a set waits until
the earlier write to that set has landed, so two requests to one set leave at
least five cycles apart.

Registers
=========

The registers are reached through the AXI4-Lite slave on ``csr_clk``. They are
32 bits wide, and address bits 1:0 are ignored. The register map is given in
the following table.

=======  =================  =====================  ====================================
Offset   Register           Access                 Contents
=======  =================  =====================  ====================================
0x000    CTRL               read/write             Bank enables
0x004    STATUS             read only              Bank states
0x008    ERR_LOG            read, bit 0 W1C        First error since the last clear    
0x00C    COARSE_COUNT       read, write clears     Fallbacks to the coarse copy
0x010    BROADCAST_COUNT    read, write clears     Broadcast snoops sent
=======  =================  =====================  ====================================

A read of any other offset returns 0 with SLVERR, and a write to any other
offset is ignored and answered with SLVERR. A write to STATUS is ignored and
answered with OKAY. Bits not listed in the field tables read as 0 and ignore
writes.

CTRL
----

The CTRL fields are given in the following table.

======  ===========  =====  ============================================================
Bits    Field        Reset  Description
======  ===========  =====  ============================================================
3:0     bank_enable  0      Bit b enables bank b. Setting a bit from 0 starts the bank's
                            sweep. Written only when ``wstrb[0]`` is 1
======  ===========  =====  ============================================================

STATUS
------

The STATUS fields are given in the following table. A bank with both bits at 0
is disabled. A change of bank state shows in reads accepted from the second
``core_clk`` edge after it.

======  ===========  ===================================
Bits    Field        Description
======  ===========  ===================================
3:0     in_service   Bit b set when bank b is in service
7:4     sweeping     Bit b set from the enable until bank b enters
                     service
======  ===========  ===================================

ERR_LOG
-------

The error log holds the first error captured after a clear. Writing 1 to bit 0
with ``wstrb[0]`` at 1 clears the whole log. Its fields are given in the
following table.

======  ========  =====================================================================
Bits    Field     Description
======  ========  =====================================================================
0       valid     An error is held
1       overflow  Another error was seen while the log was valid, or in the same cycle
                  as the captured one
4:2     code      1 tag corrected, 2 tag uncorrectable (fatal), 3 vector corrected,
                  4 vector uncorrectable, 5 coarse parity
7:5     way       Way of the error
15:8    set       Set of the error
17:16   bank      Bank of the error
======  ========  =====================================================================

Of the errors that one lookup finds, the bank reports the one of highest
priority, in the order of codes 2, 4, 5, 1, 3, and among equal codes the one
of the lowest way. The log is updated at each core cycle in which a bank
reports an error, as follows.

* An empty log captures the error. Overflow is then set only if another bank
  reported in the same cycle or the bank flagged a second error of the lookup.
* When several banks report in one cycle, the lowest bank is captured and the
  others set overflow.
* An error that arrives while the log holds one leaves the held error and
  sets overflow.
* A clear in the same cycle loses to the error. The cleared log captures the
  error as an empty log does, with overflow from that cycle alone.

COARSE_COUNT and BROADCAST_COUNT
--------------------------------

Each counter is 32 bits wide, saturates at its maximum and resets to 0. Any
write to the counter clears it. Up to four events are added per core cycle.

Register access
---------------

A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1 and
the slave is idle. The slave raises ``s_axi_awready`` and ``s_axi_wready``
together after the first ``csr_clk`` edge that samples both valids at 1 while it
is idle, so the write is accepted at the next edge. A read is accepted in the
same way, with ``s_axi_arready`` raised after the first edge that samples
``s_axi_arvalid`` at 1 while the slave is idle. The register write acts at
the ``core_clk`` edge after its handshake, and ``s_axi_bvalid`` rises after
it. A read issued after ``s_axi_bvalid`` has risen returns the written value.
A read samples the registers at a ``csr_clk`` edge, so each 32-bit value is
consistent.

The slave handles one transaction at a time. It accepts no transfer while the
core domain is in reset, and a transfer presented then waits until the core
reset ends. A write that meets the core reset is answered SLVERR, as under
Resets. At the edge at which a write acts, a new error capture or counter
event wins over a clear by that write. A counter cleared at that edge then
holds the events of that cycle, and a cleared log holds the new error with
overflow from that cycle alone, as under ERR_LOG.

Resets
======

Each clock domain has an active-low reset, which is synchronized by two flops
of the domain's clock. Both clocks must run while their reset is asserted. The
effect of each reset is given in the following table.

===============  ================================================  ==================================
Reset            Cleared                                           Kept
===============  ================================================  ==================================
``core_rst_n``   Bank enables (all banks disabled), queues,        Memory contents, AXI slave state
                 requests in flight and every queued response
                 and snoop (dropped, as under Home-agent
                 obligations), error log, counters, victim
                 pointers
``csr_rst_n``    AXI slave (a transfer in progress is abandoned    All core-domain state and
                 without response)                                 registers
===============  ================================================  ==================================

The minimum assertion lengths are given in the following table. They are
counted in edges of the reset's own clock that sample the input at 0.

===============  =========================  =========
Reset            Minimum                    Time
===============  =========================  =========
``core_rst_n``   5 ``core_clk`` cycles      5.56 ns
``csr_rst_n``    4 ``csr_clk`` cycles       8.89 ns
===============  =========================  =========

The core domain is in reset from the fifth ``core_clk`` edge that samples
``core_rst_n`` at 0 through the second edge that samples it at 1. In that time
``req_ready`` is held at 0, and ``rsp_valid`` and ``snp_valid`` fall. Transfers
at the first four edges take place as usual, and requests then accepted are
dropped by the reset. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are held at 0 during the register reset, and
``s_axi_bvalid`` and ``s_axi_rvalid`` fall. Neither reset alone causes a
register write.

The AXI slave sees the core reset at the first ``csr_clk`` edge that is the
third or a later edge of the reset, counted as above. That is the third edge
or the fourth, by the phase of ``csr_clk``. A transfer can still be accepted
at that edge, and from there the readys are held at 0 until the core domain
has left reset, and rise at the first ``csr_clk`` edge after it has left
reset. No AXI transfer is therefore accepted while the core domain is
in reset. A register write acts at the ``core_clk`` edge after its handshake,
so a write accepted at the fourth edge meets the reset. It changes no register
and is answered SLVERR. A write accepted earlier acts and is answered as
usual. A read returns the values held just before the ``csr_clk`` edge that
accepts it. A write or read response that is waiting for the master when the
core reset starts keeps its value.

After the core reset, ``req_ready`` rises at most three core cycles after
``core_rst_n`` rises, and requests are answered UNTRACKED until software
enables the banks. After the register reset, the AXI readys rise at most three
register cycles after ``csr_rst_n`` rises, when the core is not in reset. When
both resets are asserted together, each domain leaves reset when its own reset
is released.

Ordering and collisions
=======================

Requests are processed in acceptance order within a bank. Responses of one
bank leave in request order, and so do snoops of one bank. The order between
banks is free, and so is the order between the response and the snoop of one
request. A snoop can therefore be paired with its response by bank, ID and the
order within the bank. The outcome where requests meet on one address or
resource is given in the following table.

================================  =============================================================
Case                              Outcome
================================  =============================================================
Two requests to one line          Processed in acceptance order. The later one sees the entry
                                  as written by the earlier one.
Two requests to one set           As for one line. The later lookup reads at least five
                                  cycles after the earlier one.
Request to a line just evicted    Processed after the eviction. It misses and allocates the
                                  line again. The home agent holds its memory read and grant
                                  as under Home-agent obligations.
Two requests to one bank,         Processed in acceptance order, one lookup per cycle where
different sets                    the memory port is free. A request held for its set also
                                  holds those behind it.
Requests to different banks       Independent. Their responses and snoops may leave in any
                                  order.
A bank queue full                 ``req_ready`` falls for all banks until an entry issues.
                                  No request is dropped.
``rsp_ready`` or ``snp_ready``    Accepted requests complete into the queues. ``req_ready``
held at 0                         falls once the queue's free entries are taken.
CTRL write during traffic         Acts at the ``core_clk`` edge after its handshake. A
                                  request that issues at the edge at which the write acts
                                  sees the old enable, and one that issues at a later edge
                                  sees the new one.
Log or counter clear with an      The event wins, as under Register access.
event in the same cycle
Register read during traffic      Returns the value at one ``csr_clk`` edge. Events after
                                  that edge appear in a later read.
Bank enabled                      Lookups in flight finish, then the sweep runs. Requests to
                                  the bank wait in its queue and are looked up after the
                                  sweep. When its queue is full, ``req_ready`` falls for all
                                  banks until the sweep ends.
Bank disabled                     Lookups already issued complete and write their rows.
                                  Requests issued later are answered UNTRACKED with a
                                  broadcast snoop.
Core reset during traffic         The requests inside the block and every queued response
                                  and snoop are dropped, as under Home-agent obligations.
                                  The first request after the reset is answered UNTRACKED.
Core reset during a register      Accepted only before the core domain enters reset. A write
transfer                          accepted at the last edge is answered SLVERR, as under
                                  Resets. A transfer presented later waits for the release.
Register reset during a transfer  The transfer is abandoned without response. A write
                                  accepted at the first ``csr_clk`` edge that samples
                                  ``csr_rst_n`` at 0 acts, one accepted at the second does
                                  not, and neither is answered. The core registers keep
                                  their values otherwise.
AXI write and read together       The write is served first. The read is accepted after the
                                  write response has been transferred.
Errors in several banks in one    The lowest bank is captured, the others set overflow.
cycle
================================  =============================================================

Home-agent obligations
======================

The block has no snoop-completion input, and it updates an entry at lookup
time as though its snoops had already been performed. The home agent must
therefore keep the following rules.

#. The home agent sends at most one request per line to the block until that
   transaction has completed. A transaction completes when the requester has
   its fill.
#. The home agent handles the answered items of one line (transactions and
   BackInvalidates) in the order of their responses. On a response with
   ``victim_valid``, new requests to the victim line are held at the home
   agent until the BackInvalidate of that line has completed. A request to the
   victim line that is answered after that response is neither granted nor has
   its snoop delivered until then, and no memory is read for it.
#. The home agent delivers each BackInvalidate only after every item on that
   line that was answered earlier has completed, so that a fill in flight
   reaches its agent before the BackInvalidate.
#. The home agent never has two snoops of one line outstanding at one agent.
   This includes the broadcast snoops of untracked requests, which the
   previous two rules order behind a BackInvalidate of the same line.
#. A grant carries memory data only after every snoop reply of its
   transaction has been written back. A CleanUnique whose requester lost its
   copy to a snoop is therefore answered with data.
#. Agents accept a snoop of any type in any state, and answer without data
   when they hold no copy, because coarse and broadcast masks name agents
   that hold nothing.
#. A bank may be enabled only when no agent holds a line of that bank, and no
   request to that bank accepted before the edge at which the enabling write
   acts is still outstanding. At power-up this holds before the caches are
   enabled.
#. A core reset drops the requests inside the block and every message still
   queued. The home agent must not wait for them. It sends again every
   request that lacks its response, or its snoop when ``snoop_sent`` is 1,
   treats a BackInvalidate that was not sent as completed, and pairs no
   message from before the reset with one after it. The repeated requests are
   answered UNTRACKED until software enables the banks.

Revisions
=========

The revisions of this interface are given in the following table.

========  ==========================================================================
Revision  Change
========  ==========================================================================
1.0       First release. The error log keeps the first error after a clear, and of
          several banks in one cycle the lowest.
1.0.1     A request that issues at any edge after the one at which a CTRL write
          acts sees the new enable (1.0 gave it the old enable for one more
          edge). Ports, registers and the error log are as in 1.0.
1.1       Not part of this release. The error log ranks errors by code, 2, 4, 5,
          1, 3 from highest. A held error is replaced by one of strictly higher
          rank, and of several banks in one cycle the one of highest rank is
          taken, the lowest bank among equal ranks. Registers, fields, ports,
          reset values and scan chains are unchanged.
========  ==========================================================================
