=========================================
Quoll-SF snoop filter: specification
=========================================

.. sectnum::
   :depth: 2

Design overview
===============

``snoop_filter`` is the snoop filter of one home slice of a 56-core processor.
Each core has 512 KB of private L2, and the lines hash across 56 slices. The
filter tracks which agents may hold each line of its slice in 8,192 entries,
as many as the private caches hold lines. It is split into four banks of 256
sets by 8 ways, selected by a hash of the line address. Each bank keeps its
entries in five single-port SRAM macros and processes one lookup at a time in a
pipeline that reads a whole set, checks it, updates it and writes it back.

Requests come from the mesh stop on the north edge. An ingress unit takes them
at one per cycle and hands each to its bank's queue. The banks write responses
and snoops into two egress queues that drive the north pins. Registers on a
separate AXI4-Lite clock hold the bank enables, an error log and two counters.
The interface (its sections on ports, fields and behaviour) defines everything
seen at the ports and registers. This specification describes how the block
meets it.

The block is implemented flat on ASAP7 with the yield-approved cell list. Its
main targets are given in the following table.

===================================  ======================================
Target                               Value
===================================  ======================================
Core clock, register clock           900 MHz, 450 MHz (synchronous)
Scan shift clock                     100 MHz
Corner                               SS, 0.63 V, 100 C, 5% OCV, hold also FF
Clock uncertainty                    33 ps setup, 8 ps hold
Throughput                           1 request per cycle
Request to snoop                     at most 7 cycles
Same-set read to write-back          at most 6 cycles
Static IR drop                       at most 3% per rail
SLVT share                           at most 28% of standard-cell instances
Outline                              about 2:1, 53% starting utilization
Signal layers                        M1 to M7
===================================  ======================================

Units
=====

The RTL has one module per file. SRAMs, clock gates and synchronizers sit
behind wrappers. The units are listed in the following table.

=========================  ===========================================================
Unit                       Function
=========================  ===========================================================
``snoop_filter``           Top level
``sf_ingress``             Request register, bank hash, bank and egress credits,
                           ``req_ready``
``sf_bank`` (4)            Bank queue, issue and same-set hold, initialization
                           sweep, five SRAMs, stages T, V, U and W
``sf_bank_queue``          In-order queue of 8 requests
``sf_tag_check``           SEC-DED decode of eight tag words, tag compare, hit way
``sf_vector_check``        Extended Hamming decode of the selected vector, coarse
                           byte select and parity
``sf_update``              Coarse fallback, new vector and coarse byte, snoop mask,
                           victim, ECC encode, row merge
``sf_egress`` (2)          Response and snoop queues of ``EGRESS_DEPTH`` entries with
                           four write ports
``sf_csr``                 AXI4-Lite slave on ``csr_clk``
``sf_regs``                Error log, counters and bank enables on ``core_clk``
``sf_sram_256x256``        Wrapper of ``fakeram7_256x256``
``sf_sram_256x64``         Wrapper of ``fakeram_256x64``
``sf_clock_gate``          Wrapper of the ICG cell
``sf_sync``                Two-flop synchronizer
``sf_secded_39_32_enc``    Tag word encoder
``sf_secded_39_32_dec``    Tag word decoder and corrector
``sf_hamming_64_57_enc``   Vector encoder
``sf_hamming_64_57_dec``   Vector decoder and corrector
=========================  ===========================================================

The parameter ``EGRESS_DEPTH`` sets the depth of both egress queues. Its range
is 4 to 12, and section `Flow control and credits`_ sets its value.

Bank pipeline
=============

A request accepted at edge E0 reaches its bank at E1, where the bank issues
the SRAM read when it is free. The zero-load schedule is given in the
following table.

=====  =====  =====================================================================
Edge   Stage  Work in the cycle before the edge
=====  =====  =====================================================================
E0     I      Request and partial hash captured at the north-west pins, egress
              credits taken
E1     R      Last two hash levels, bank decode, transport to the bank, bank credit
              taken, hold and port check, SRAM read issued
E2     T      SRAM access, decode and compare of eight tag words, vector and coarse
              rows captured
E3     V      Victim choice, selected vector decoded and corrected, coarse parity
              checked
E4     U      Fallback, new vector and coarse byte, snoop mask, response fields
E5     W      Encode and row merge, SRAM write issued, response and snoop written
              into the egress queues
E6            Response and snoop transferred at the port
=====  =====  =====================================================================

The bank hash is split across the request register, so that neither the pin
side nor stage R holds the whole XOR tree. Each quarter of the twenty address
groups (five groups) is folded at the pins into a 2-bit partial hash, which is
registered with the request. The last two XOR levels and the bank decode
follow the register, in the cycle from E0 to E1.

Request to snoop is thus 6 cycles against the limit of 7, and the read of a
set to its write-back is 4 cycles against 6. The spare cycle in each is kept
for splitting stage T, should the SRAM access and the tag check not close in
one cycle. The split would give 7 and 5 cycles, still within both limits.

The head of the bank queue issues at edge t when two conditions hold. The SRAM
port must not be written at t, so no lookup may have issued at t-4. No lookup
on the same set may have issued at t-1 to t-4, so a same-set lookup reads at
t+5 or later and sees the row written at t+4. A lookup therefore occupies the
port for two edges, and a bank takes one lookup every second cycle on average.
With four banks this gives two lookups per cycle against the one request per
cycle that the ingress delivers.

Requests of a disabled bank and ERROR requests take no SRAM access, so they
ignore both conditions and issue whenever they reach the head of the queue,
except while an enabled bank is not yet in service. Their messages leave the same fixed number of cycles
after issue as those of a lookup. Issue is in order and the pipeline latency
is fixed, so the messages of a bank keep request order without the port rule.

A lookup of a bank in service writes back all five rows, because the
macros have no write mask. Tag words are written back corrected, except an
uncorrectable one, which is written back as read. Only the changed way's
vector codeword is re-encoded. The other codewords are written back as read,
so a single-bit error in an unselected way stays until that way is selected.
The coarse row gets the changed way's new byte, and the other bytes as read.

Bank states
-----------

A bank is disabled after the core reset and answers its requests UNTRACKED
without touching its SRAMs. When its enable bit is set, it waits until its
last lookup in flight has written, then sweeps all 256 sets in 256 cycles,
writing all-zero rows to the five macros, and enters service. The first sweep
write comes at the second edge after the edge at which the enabling write
acts, or, when a lookup is then still in flight, at the edge after that
lookup's write. From the edge at which the write acts until the bank enters
service no request issues, so requests wait in the queue. The bank enters
service at the edge of its last sweep write, and the first lookup reads at the
next edge, because the issue rule uses the bank state held before the edge.

The issue rule reads the enable bit itself beside that state, because the
state follows the enable one edge later. A request that issues at the edge at
which a CTRL write acts therefore sees the old enable, and one that issues at
a later edge sees the new one. Clearing the enable bit disables the bank at
once and abandons a sweep, while lookups already issued complete and write
their rows.

Memories
========

Each bank holds five single-port macros, with one row per set. Read data is
valid only in the cycle after the read. The macros and their row contents are
given in the following table.

==========  =====================  ==============================================
Macro       Cell                   Row contents
==========  =====================  ==============================================
tag A       ``fakeram7_256x256``   Tag words of ways 0 to 5 in bits 233:0, way 6
                                   bits 21:0 in bits 255:234
tag B       ``fakeram_256x64``     Way 6 bits 38:22 in bits 16:0, way 7 in bits
                                   55:17, bits 63:56 written 0
vector 0    ``fakeram7_256x256``   Codewords of ways 0 to 3, way w in bits
                                   64w+63:64w
vector 1    ``fakeram7_256x256``   Codewords of ways 4 to 7
coarse      ``fakeram_256x64``     Byte w for way w
==========  =====================  ==============================================

Twelve large macros of 33.25 by 84 um and eight small ones of 16.72 by 42 um
give 39,134 um\ :sup:`2` of macro area. The macro timing (218 ps clock to
output, 50 ps hold on each input) comes from the kit's abstract SRAM model,
which has a single corner, so all timing through the macros is an estimate.

Row layouts
-----------

A tag word is 39 bits, laid out as in the following table.

=======  ===============================================
Bits     Contents
=======  ===============================================
29:0     Tag, line address bits 39:10
30       Valid
31       Coarse
38:32    SEC-DED check bits over bits 31:0
=======  ===============================================

A vector codeword is 64 bits. It carries 57 data bits, namely the 56 sharer
bits (bit n for agent n) and one reserved bit written 0, under 7 check bits. A
coarse byte holds seven region bits in bits 6:0 (region r covers agents 8r to
8r+7) and in bit 7 their XOR, so the byte has even parity. For an exact entry
the coarse byte marks each region that holds a listed agent. For a coarse
entry the vector lists every agent of the marked regions.

Both codes are linear, so an all-zero tag word is a valid empty way, an
all-zero codeword encodes the empty vector, and an all-zero coarse byte has
good parity. The initialization sweep therefore writes all-zero rows.

Codes
-----

Tag words use a Hsiao (39,32) SEC-DED code. Its parity-check matrix has
odd-weight columns only: weight 1 for the seven check bits and 32 of the 35
columns of weight 3 for the data bits. A single-bit error gives a syndrome
equal to one column and is corrected. A double-bit error gives a nonzero
syndrome of even weight, and an odd syndrome that matches no column is also
taken as uncorrectable. With 96 data ones over seven rows, each check bit is
the XOR of 13 or 14 data bits, so encode and syndrome trees are four levels of
2-input gates.

Vectors use an extended Hamming (64,57) code: a (63,57) Hamming code with six
check bits, plus one overall parity bit over the other 63. A wrong overall
parity with any syndrome is a single-bit error at the position that the
syndrome names (the parity bit itself when the syndrome is 0). A correct
overall parity with a nonzero syndrome is a double-bit error. Each Hamming
check bit covers about 32 positions and the overall parity covers 64 bits, so
the deepest tree is six levels of 2-input gates. Fractional-drive cells are
not approved, so these trees use XOR2 and XNOR2 cells of drive 1 or 2, and
their depth sets the work in stages T, V and W.

Code bit layouts
----------------

The positions of the check bits, and the data bits that each check bit
covers, are given in the following table. Check bit i is the XOR of the data
bits selected by its row mask (hexadecimal, bit 0 is data bit 0).

=====  =================================  ====================================
Check  Tag word, Hsiao (39,32)            Vector, extended Hamming (64,57)
=====  =================================  ====================================
0      ``112c4b2d``, stored in bit 32     ``155555556aaad5b``, stored in bit 57
1      ``22549556``, stored in bit 33     ``19999999b33366d``, stored in bit 58
2      ``4499269b``, stored in bit 34     ``1e1e1e1e3c3c78e``, stored in bit 59
3      ``88e238e3``, stored in bit 35     ``1fe01fe03fc07f0``, stored in bit 60
4      ``0f03c0fc``, stored in bit 36     ``1fffe0003fff800``, stored in bit 61
5      ``f003ff00``, stored in bit 37     ``1fffffffc000000``, stored in bit 62
6      ``fffc0000``, stored in bit 38     overall parity of bits 62:0, bit 63
=====  =================================  ====================================

In the tag code, data bit j has as its column the j-th 7-bit value of weight
three in increasing order, with ``07``, ``0b`` and ``70`` left out. The
columns of data bits 0 to 31 are therefore ``0d 0e 13 15 16 19 1a 1c 23 25 26
29 2a 2c 31 32 34 38 43 45 46 49 4a 4c 51 52 54 58 61 62 64 68``, and check bit
i has the column 2\ :sup:`i`. In the vector code, the 57 data bits are the
sharers in bits 55:0 and the reserved bit 56, and data bit j has as its column
the (j+1)-th integer from 1 to 63 that is not a power of two (3, 5, 6, 7, 9 and
so on). The reserved bit is written 0 and ignored on decode.

Flow control and credits
========================

The ingress keeps credits for the queues behind it: eight per bank queue and
``EGRESS_DEPTH`` each for the response and snoop queues. A request takes one
credit of each egress queue when it is accepted at E0. It takes the credit of
its bank one edge later, at E1, once the bank of the registered request is
known. A bank credit returns when the request issues from the bank queue. A
snoop credit returns at stage W when the request makes no snoop. Response and
snoop credits otherwise return when the entry leaves at the port. Returns are
registered for one cycle before they reach the counters, because they cross
the block.

``req_ready`` is a register and is 1 only while every bank and both egress
queues have a free credit after the updates at that edge. It is computed
before the next request's bank is known, and a request accepted at that edge
is not yet counted against its bank, so that request holds a spare credit in
every bank until it is counted. A bank therefore allows ``req_ready`` when its
free credits after the update, less one when a request is accepted at this
edge, are at least 1. The egress counts already include a request accepted at
this edge, so an egress queue needs only 1 free credit after the update. No
pipeline stage stalls after issue, since each message already owns its queue
entry.

Egress depth
------------

One request per cycle needs at least as many egress credits as the mean number
of cycles that a credit is held. The round trip of a credit is given in the
following table, for banks visited in turn at full rate.

==========================================================  ==========
Step                                                        Cycles
==========================================================  ==========
Acceptance (E0) to the egress queue write (E5)              5
Queue write to the transfer at the port (E6)                1
Registered return to the credit counter                     1
Registered ``req_ready`` before the credit is taken again   1
Zero-load round trip                                        8
Port wait of every second request of a bank                 0.5
Wait in the egress queue when two banks write in one cycle  0.5
Mean round trip, banks in turn                              9.0
==========================================================  ==========

The port wait arises because the previous write of a bank falls in the read
slot of the next request to it. With 8 credits the block reaches only 0.923
requests per cycle (design review case R1). Nine credits leave no margin, so
``EGRESS_DEPTH`` is at least 10 for banks in turn.

With random addresses, requests also wait in their bank queue when two reads
of one bank arrive close together, and they hold their egress credits while
they wait. A cycle model of these credit rules gives the rates in the
following table.

==================  ==================  ===================
``EGRESS_DEPTH``    Banks in turn       Random addresses
==================  ==================  ===================
8                   0.923               0.903
10                  1.000               0.996
11                  1.000               0.9995
12                  1.000               1.000
==================  ==================  ===================

``EGRESS_DEPTH`` is 10, the smallest value that holds the workload at one
request per cycle for banks visited in turn. It was chosen at first synthesis,
because the design is over its planned size (section `Size`_). The rate of the
testbench's random run at this depth is given in the runs table.

Bank queues
-----------

A bank credit is held from one edge after acceptance until the request
issues, and an arriving request passes straight to the head of an empty queue.
Because ``req_ready`` stops all requests when any bank has no spare credit, a
short queue stalls the whole ingress whenever one bank has a few reads waiting. With
4 entries and ``EGRESS_DEPTH`` of 12 the cycle model gives 0.996 requests per
cycle for random addresses (design review case R2), and with 8 entries 1.000,
so each bank queue has 8 entries.

Error handling
==============

The tag words of all eight ways are decoded in stage T. A corrected word is
used for the compare and written back corrected. A word with an uncorrectable
error is excluded from the compare and from victim choice and written back as
read, so the line it tracked is not forgotten. Any miss in its set is then
answered UNTRACKED with a broadcast snoop of the opcode's type and no
allocation, until the bank is swept again.

Stage V decodes the vector of the selected way only, which is the hit way or
the victim of a miss, because decoding all eight would cost seven more
decoders per bank. A single-bit error is corrected. An
uncorrectable vector is replaced in stage U by all agents of the regions that
the way's coarse byte marks, and the entry becomes coarse. If the coarse byte
also has bad parity, the vector becomes all 56 agents and the snoop is a
broadcast, and the entry is stored with all seven regions unless the request
makes it exact. A coarse entry keeps its regions on ReadShared and CleanEvict
and becomes exact again on ReadUnique or CleanUnique.

The requester is left out of a SnpShared or SnpInvalidate only. A
BackInvalidate goes to its whole mask, because the requester may hold the
victim line. The observable outcomes, the response flags and the error codes
are defined in the interface (section Lookup behaviour).

Each bank reports at most one error per cycle to ``sf_regs``, chosen by the
priority that the interface gives, and flags any other error of that lookup.
The register unit keeps the first error until software clears it and sets
overflow for any error that it cannot keep. The coarse counter counts
fallbacks and the broadcast counter counts broadcast snoops, each adding up to
four events per cycle.

Registers and clocking
======================

``csr_clk`` is divided from the source of ``core_clk`` outside the block. Its
rising edges coincide with every second rising edge of ``core_clk`` at the
pins, so paths between the clocks are timed as synchronous paths and carry no
synchronizer. The AXI4-Lite slave runs on ``csr_clk``. The error log,
counters and bank enables live on ``core_clk``, the clock of the events that
update them.

A register write is registered in the CSR domain with its address, data and
strobes, and toggles a flag there. The core domain keeps a registered copy of
the flag and acts in the one core cycle in which the flag differs from the
copy. A write therefore acts once, although each ``csr_clk`` cycle spans two
core edges. In that cycle a new error capture or counter event wins over a
clear, so no event is lost. The write response follows once the copy has
caught up. Reads sample the core-domain registers at a ``csr_clk`` edge.

While either domain's logic is in reset, the copy follows the flag and no
write acts. A reset of one domain alone therefore cannot leave the flag and
its copy different, which would otherwise cause a false write after the reset.

Requests to a disabled bank get no lookup and an untracked response with a
broadcast snoop, so disabling a bank is safe at any time. The bank enables
reset to 0, because after a core reset the block no longer knows what the
caches hold. Enabling is allowed only when no agent holds a line of the bank,
and no request to it accepted before the edge at which the enabling write acts
is still outstanding. Requests that arrive during the sweep wait in the bank
queue.

Resets
======

Each clock domain has a reset of its own, synchronized by two flops of that
clock. All registers use synchronous reset, because the ASAP7 scan flops have
no reset pin, so each clock must run during its reset and the assertion of a
reset passes through its synchronizer as the release does. Each ready output
is gated by the reset of the logic behind it, so no transfer is accepted in
the first cycle of a reset, before a registered ready has fallen. Flops behind
clock gates hold payload only and need no reset. The valid bits and state that
a reset must clear run on the ungated clock.

The AXI readys are registers of the ``csr_clk`` domain and are gated at the
output only by the synchronized register reset, because a path from a
``core_clk`` flop to an AXI output has only about 0.1 ns (one core cycle from
the odd core edge, less the 1 ns output delay). The slave therefore sees the
core reset at a ``csr_clk`` edge, one or two core cycles after the output of
``u_core_reset_sync`` rises, by phase. So that no transfer is accepted while
the core logic is in reset (design review case D1), the slave takes the core
reset straight from the synchronizer output, and the core logic takes it two
core cycles later through two delay flops. The release is not delayed, so the
slave and the core logic leave the reset at the same edge.

The assertion is given in the following table for both phases of ``csr_clk``.
Edges are those of ``core_clk``, counted from the first edge that samples
``core_rst_n`` at 0.

====  ==========================================  ==========================================
Edge  ``csr_clk`` edges at 1, 3 and 5             ``csr_clk`` edges at 2 and 4
====  ==========================================  ==========================================
1     First synchronizer stage takes the reset    First synchronizer stage takes the reset
2     Synchronizer output rises                   Synchronizer output rises
3     Last AXI transfer accepted, readys fall
4     Write accepted at edge 3 acts               Last AXI transfer accepted, readys fall
5     Core logic in reset                         Core logic in reset, write accepted at
                                                  edge 4 does not act
====  ==========================================  ==========================================

A register write acts at the core edge after its handshake. A write accepted
at edge 4 therefore meets the reset, changes nothing and completes with
SLVERR. Every other accepted write acts and completes with OKAY, and the reset
then clears the registers as usual. A read returns the registers as they were
at the ``csr_clk`` edge that accepted it.

A core reset alone clears the core domain and leaves the SRAM contents as they
are. The banks come back disabled, so requests are answered UNTRACKED at once.
A register reset alone idles the AXI slave and leaves the core registers as
they are.

A reset must stay asserted until it has taken effect in both domains. The
minimum lengths follow from the synchronizer depth, the delay of the core
logic's reset and the time that the other domain needs to see the reset, as
in the following table. Cycles are those of the reset's own clock.

=================================================================  ===========  ===========
Step                                                               core_rst_n   csr_rst_n
=================================================================  ===========  ===========
Two synchronizer stages                                            2            2
Delay of the core logic's reset, in which the AXI readys fall      2            0
Edge at which the domain's flops clear and its readys fall         1            1
Next edge of the other domain, at which it sees the reset          0            1
Minimum length                                                     5            4
=================================================================  ===========  ===========

For the core reset the other domain needs no step of its own, because the
slave sees the synchronized reset within the two delay cycles. For the
register reset the last step is one ``csr_clk`` cycle, within which the core
domain sees the reset at its next edge and its copy of the write flag follows
the cleared flag. The minimum lengths are 5.56 ns for ``core_rst_n`` and
8.89 ns for ``csr_rst_n``.

Floorplan
=========

The outline is sized from the area at the starting utilization, and the bank
columns then set its width. The main sizes are derived in the following table.

=============================  =====================================================  ===================
Quantity                       Derivation                                             Value
=============================  =====================================================  ===================
Macro area                     12 x 33.25 x 84 + 8 x 16.72 x 42 um\ :sup:`2`          39,134 um\ :sup:`2`
Standard-cell area             17,000 flops x 0.365 (``SDFHx1``) + 35,000 cells       12,100 um\ :sup:`2`
                               x 0.17 um\ :sup:`2`
Outline area at 53%            (39,134 + 12,100) / 0.53                               96,700 um\ :sup:`2`
Rectangle at 2:1               square root of 96,700 / 2 = 220                        440 x 220 um
Macro stack height             84 + 84 (vectors), 42 + 42 + 84 (coarse, tag B, A)     168 um
Bank column width              33.25 + 40 + 33.25                                     106.5 um
Outline width                  15 + 4 x 106.5                                         441 um
Outline height                 168 + 52                                               220 um
Stack with gaps                168 + 2 x 0.096 (coarse, tag B, tag A)                 168.192 um
North strip                    220 - 168.192                                          51.808 um
Starting utilization           51,234 / (441 x 220)                                   52.8%
Die with a 1.08 um margin      (441 + 2 x 1.08) x (220 + 2 x 1.08)                    443.16 x 222.16 um
Die area                       443.16 x 222.16                                        98,452 um\ :sup:`2`
=============================  =====================================================  ===================

The die of 443.16 by 222.16 um (98,452 um\ :sup:`2`) is the outline that the
53% starting utilization gives. From RTL freeze it is a goal of the
specification on ``die_area_um2``, at most 98,453 um\ :sup:`2` (the die area
rounded up), held in the locked limits.

Macros
------

The macros form four bank columns against the south edge, bank 0 in the west.
In each column the two vector macros stack on the west side in orientation MY,
and the coarse macro, tag B and tag A stack on the east side in R0, from the
south. The macro pins lie on one long edge, so both stacks face a logic channel
in the middle of the column, where the bank pipeline is placed. Tag A sits
directly north of tag B, because way 6 spans both. Neighbouring columns meet
back to back, where no pins face each other.

The channel is 40 um between macro edges. A 2 um halo on each side leaves 36
um for cells, or 6,048 um\ :sup:`2` per bank against about 2,500
um\ :sup:`2` of bank logic (3,200 flops and about 8,000 gates), so the
channels start near 41% density. The small macros are 16.53 um narrower than
tag A and stand with their pins on the channel side. The pocket behind them,
16.53 by 84.096 um, is a placement blockage.

Stacked macros are set 0.096 um (two M4 pitches) apart, because abutted
stacks break the M4 spacing rules at the upper macro's lowest pin. That pin,
``rd_out[0]``, is an M4 pin 0.048 to 0.072 um above the macro's bottom edge on
its channel side. The macro placer moves each macro by less than one pitch so
that its M4 pins lie on the M4 tracks (pitch 0.048 um, offset 0.012 um), and
the wire to the pin then runs on the pin's own track, 0.048 um above the upper
macro's edge. The lower macro's M4 obstruction covers its whole outline, so it
counts as wide metal. The rules that apply to that wire are given in the
following table.

==================================  ==========  ========================================
M4 rule (technology LEF)            Spacing     Applies to the wire to the pin
==================================  ==========  ========================================
Minimum spacing                     0.024 um    narrow to narrow only
End of line, within 0.04 um         0.024 um    wire end at the pin
Convex corner                       0.040 um    lower macro's corner below the wire
Wide metal (width above 0.025 um)   0.072 um    wire to the lower macro's obstruction
==================================  ==========  ========================================

The wide-metal spacing governs. Abutted, the wire is 0.048 um from the lower
macro, so the gap must be at least 0.072 - 0.048 = 0.024 um. Because the placer
snaps every macro to the track grid, the gap is a whole number of pitches. One
pitch would leave 0.096 um, a margin of 0.024 um, and two pitches are used,
which leave 0.144 um. The same gap keeps the 0.096 um supply rails at the
facing edges of two macros at least 0.144 um apart. Each seam is covered by a
placement blockage and the rows across it are cut, so no tap or filler is
placed in it. The gaps come out of the north strip, and the die is unchanged.

North strip and west channel
----------------------------

The stacks leave a strip of 51.8 um along the north edge. The ingress sits
under the request pins in the west, the response queue under the response pins
and the snoop queue under the snoop pins in the east. Each bank sends 205 bits
of response and snoop to the queues, 820 wires across the strip. Its 51.8 um
height holds 1,079 M4 tracks and 809 M6 tracks, less the M6 straps. Bank 0's snoops
travel about 300 um to the snoop queue, which is why the queue writes are
registered in stage W and the port is driven from queue storage.

A channel of 15 um along the west edge holds the 2 um halo of bank 0's vector
macros and 13 um for the scan ports' buffers and the chain ends, with about 360
M3 tracks running north. The registers sit in the north-west corner.

Pins
----

The 275 north pins are on M5 at a pitch of 1.536 um (32 tracks), so they span
422.4 um of the 426 um east of the west channel. The request pins then lie
over bank 0's column, the response pins over banks 1 and 2, and the snoop pins
over banks 2 and 3. On the west edge the four clock and reset pins, the 106
AXI4-Lite pins and ``scan_en`` are packed from the north-west corner on M4 at a
pitch of 0.576 um (12 tracks), so the 111 pins span 63.4 um, from y = 220.4 to
157.0 um, and reach below the top of the bank stacks. The 32 scan data pins
are spread along the west channel below them at a pitch of 4.656 um.

Clock tree
==========

The ``core_clk`` tree runs from its west pin along the north strip and down
each bank channel. Clock gates sit per pipeline stage, per queue entry and on
the request register, 81 in all at an ``EGRESS_DEPTH`` of 10, so idle banks
and empty queue entries draw no clock power. The tree builder is asked to
balance levels across the clock gates, because every gated branch is one gate
deeper than the ungated flops.

The SRAM clock pins are taken off the tree before it is built and hung on it
afterwards. Each bank's five pins are driven by one ``BUFx12`` in the bank
channel, fed from the ungated tree net whose arrival puts the pins 80 ps
ahead of the bank's mean flop arrival at the slow corner, with ``BUFx4``
delay buffers in front of the tap to make up the rest. Read data then arrive
80 ps earlier in stage T, and the SRAM inputs, launched on the later clock,
gain the same 80 ps against the 50 ps hold that the macros ask on every
input. Address, enable and write data to the SRAMs lose those 80 ps of setup.
Clock buffers are LVT, and the buffers that the builder adds on long clock
wires are swapped to their LVT versions. Tree and repair estimate clock wires
on M5, since the tree is routed on M4 and above.

The flops of each reset synchronizer, found by the instance names
``u_core_reset_sync*`` and ``u_csr_reset_sync*``, get a ``BUFx4`` leaf of
their own beside them. The leaf is fed from the ungated tree net of their
clock that brings them nearest the clock's mean register arrival at the slow
corner, with delay buffers in front of it for the rest. Left to the builder,
the first core-reset stage hung on an upper tree net whose other loads were
leaf buffers up to 94 um away, and its clock pin saw 68.5 ps of slew at TT
against the 60 ps limit.

The builder's sink clustering can still leave a wide leaf behind a clock
gate: in run signoff-2, two leaves of bank 0's ``u_meta_clk`` branch each
spread 15 to 24 flops over about 45 x 20 um from one ``BUFx8`` and brought
14 clock pins to 64.5 ps at TT. The ECO stage splits such leaves on the
extracted wires (see "ECO after routing"). A fix in the tree step itself
would judge them on estimated clock wires and take the tree, global route,
detailed route and ECO again, so the split is made where the slew is read as
sign-off reads it.

The ``csr_clk`` tree is local to the registers. A plain local tree of about
70 ps would leave about -125 ps of hold on the paths between the clocks
(design review case R12), so a chain of ``BUFx4`` buffers at the ``csr_clk``
root delays the whole tree. The chain stops 60 ps short of the core tree's
mean arrival as the placement estimate gives it at the slow corner. The
estimate puts the long wires of the core tree too slow and the chain, which
is nearly all cell delay, about right. A chain balanced to the estimated mean
reached the ``csr_clk`` registers 54, 39 and 25 ps after the extracted core
mean at SS, TT and FF, and the read data and write response missed hold by
up to 10 ps. On the placement estimate, which the chain is balanced on,
that chain had ended 5 ps short of the core mean at SS. Measured against
the chain, the estimate makes the core tree 59 ps too slow at SS, 42 ps at TT
and 33 ps at FF. The mean
arrivals after global routing are given in the following table, in ps.

===========================  ==========================  ==================
Mean register arrival        Global-route estimate       Extracted
                             SS / TT / FF                SS / TT / FF
===========================  ==========================  ==================
``core_clk``                 582 / 429 / 343             481 / 356 / 286
``csr_clk``                  560 / 412 / 324             536 / 395 / 311
===========================  ==========================  ==================

Both trees use LVT buffers.

Power grid
==========

The grid is built from the layers in the following table.

======  ===============================================================
Layer   Use
======  ===============================================================
M1, M2  Standard-cell rails along each row
M4      Macro supply pins, joined to the M5 straps above each macro
M5      Vertical straps over rows and macros
M6      Horizontal straps
M7      Vertical straps under the M9 straps, from M6 up to M8
M8      Horizontal straps, power only
M9      Vertical straps, power only, and the block's supply pins
======  ===============================================================

M7 also carries signals, so its straps stay at the M9 pitch. M8 and M9 carry
power alone, and M8 runs at the M6 pitch. The macros block M1 to M4 over their
area, so the rails end at the halos and the macros draw their current through
the M5 straps.

The straps are given in the following table. Each pair holds one VDD and one
VSS strap, and every crossing of two straps of one net carries a via array.

======  ==========  ==========  ==========  ==========  ===========================
Layer   Width       Spacing     Pitch       Offset      Share of the layer per net
======  ==========  ==========  ==========  ==========  ===========================
M5      0.120 um    0.072 um    5.4 um      0.300 um    2.2%
M6      0.288 um    0.096 um    5.4 um      0.513 um    5.3%
M7      0.544 um    0.544 um    21.6 um     2.0 um      2.5%
M8      1.6 um      1.1 um      5.4 um      4.0 um      30%
M9      1.6 um      1.6 um      21.6 um     2.0 um      7.4%
======  ==========  ==========  ==========  ==========  ===========================

Supply current
--------------

The sign-off workload gives 132.7 mW at the typical corner: 6.67 mW in each
256x256 macro, 4.09 mW in each 256x64 macro and 19.9 mW in the standard cells.
The macro figures are above the 4 mW and 1.5 mW assumed at full activity, so
the grid is sized for the workload. This is 190 mA at 0.70 V. The densest load
is a 256x64 macro, 5.8 mA over 16.72 by 42 um or 8.3 uA/um\ :sup:`2`, against
3.4 uA/um\ :sup:`2` under a 256x256 macro and 1.9 uA/um\ :sup:`2` over the
block. The worst spot is therefore a coarse macro on the south edge, farthest
from the bump rows.

The block is one level, so the whole limit of 3% per rail is spent inside it,
measured from the bump feeds. The drop is analysed at the typical corner,
where 3% is 21.0 mV.

Strap currents and drop
-----------------------

A strap that collects a current I evenly along a length L between two sinks
drops I R / 8 at its middle, where R is the strap's resistance over L. The
sheet resistances are the kit's, 0.463 ohm per square on M5, 0.380 on M6 and
0.401 on M7 to M9. The following table applies this to the coarse macro, each
strap taking the current of a band one pitch of its own wide. The densities
are those at the strap's sink, because the kit gives no current-density limit
and sign-off does not judge one.

====================  ===============================  ==========  ==========  ============
Part of the path      Current per strap                Run         Drop        Density
====================  ===============================  ==========  ==========  ============
M4 rail and via       0.105 mA per rail, 3 or 4 vias   5.4 um      0.5 mV      0.4 mA/um
M5 strap              0.24 mA per segment              5.4 um      0.6 mV      1.0 mA/um
M6 strap              0.97 mA per segment              21.6 um     3.5 mV      1.7 mA/um
M7 strap              0.97 mA per segment              5.4 um      0.5 mV      0.9 mA/um
Via stacks M6 to M9   0.97 mA per stack                            about 1 mV
====================  ===============================  ==========  ==========  ============

The rest of the analysed drop lies in the M8 and M9 mesh between the via
stacks and the bumps, about 4.2 mV on VSS and 6.3 mV on VDD, whose nearest
bump is 26 um from the macro against 17 um for VSS. With M8 at the M9 pitch
of 21.6 um, as first built, the M7 segment ran 21.6 um and carried four times
the current, which gave 7.7 mV on M7 alone at 3.6 mA/um. The drop was then worst on VSS because the straps of the two
nets do not fall alike over a 16.72 um macro. The coarse macros' VSS rails meet
only three M5 straps against four for VDD, and those three lie 3.7 to 14.5 um
east of the nearest VSS M7 strap, while the nearest VDD M5 strap is 2.6 um from
its M7 strap. The VSS current therefore ran farther along M6 before it entered
the long M7 segment. With M8 at 5.4 um that segment is short on both nets, and
the bump distance makes VDD the worse rail.

The share of the 3% limit is given in the following table, with the figures of
the coarse macro.

======================================  ==========  ==========  ================
Part of the path                        Budget      Drop        Estimate
======================================  ==========  ==========  ================
M9 and M8 mesh to the bumps             1.0%        7.0 mV      4.2 to 6.3 mV
Via stacks and M7 straps                0.4%        2.8 mV      1.5 mV
M6 and M5 straps                        0.7%        4.9 mV      4.1 mV
M4 macro pins or M1, M2 rails           0.2%        1.4 mV      0.5 mV
Reserve                                 0.7%        4.9 mV
======================================  ==========  ==========  ================

Feed and analysis
-----------------

The drop is analysed with the block fed at bump points rather than along the
whole length of its M9 straps. The chip's bumps are taken as an array at a
40 um pitch with VDD and VSS in a checkerboard, and each bump lands on the
nearest M9 strap of its net, which gives 28 VDD and 27 VSS feed points.

The grid was analysed on the placed and clock-built database of the last full
run with its grid rebuilt, at the sign-off workload's instance power. The
results are given in the following table. The VDD figure of the first grid is
the sign-off figure of that run's routed database, which the rebuilt grid
matches on VSS.

==========================  ==============  ==============  ========================
Grid                        VDD drop        VSS drop        Worst point
==========================  ==============  ==============  ========================
M8 pitch 21.6 um            2.36%, 16.5 mV  3.22%, 22.5 mV  VSS, bank 1 coarse macro
M8 pitch 5.4 um             1.78%, 12.4 mV  1.47%, 10.3 mV  VDD, bank 1 coarse macro
==========================  ==============  ==============  ========================

The M9 straps did not move, so the feed points are the same for both grids.
The analysis also gives the largest current in any segment of each layer,
over both nets, in the following table. The largest of all is on M9 next to a
bump.

======  ==========  ==============  ==============  ==============
Layer   Width       First grid      Present grid    Density
======  ==========  ==============  ==============  ==============
M4      0.096 um    0.30 mA         0.24 mA         2.5 mA/um
M5      0.120 um    0.77 mA         0.30 mA         2.5 mA/um
M6      0.288 um    1.30 mA         0.90 mA         3.1 mA/um
M7      0.544 um    3.60 mA         1.65 mA         3.0 mA/um
M8      1.6 um      5.90 mA         3.64 mA         2.3 mA/um
M9      1.6 um      11.95 mA        8.53 mA         5.3 mA/um
======  ==========  ==============  ==============  ==============

Scan
====

All flops are ``SDFH`` scan flops, which have a QN output only. There are 16
chains: chains 0 to 14 hold the core flops and chain 15 the CSR flops, so no
chain crosses clocks and no lockup latches are needed. With 17,916 flops at
``EGRESS_DEPTH`` 10, each core chain holds 1,190 or 1,191 and chain 15 holds
52, so a load takes 11.9 us at 100 MHz. The chains are stitched by location
after placement. Each chain ends on the flop of its clock nearest its
``scan_out`` pin on the west edge. ``scan_out`` is tied to 0 in the RTL until
stitching. After stitching it follows the chain's last flop, which has no
reset, so ``scan_out`` is unknown in functional mode until that flop is
written, and the top level must not read it there.

Because each flop passes its scan input to QN, a chain inverts the shifted
pattern once per flop. The shift simulation expects the pattern inverted at
``scan_out`` when a chain holds an odd number of flops. ``scan_en`` drives the
test enable of all clock gates, so all gated clocks run during shift.

Cells and threshold voltage
===========================

A script reads the installed kit at build time and writes the approved cell
list and the flow's don't-use list. It removes the following cells:

* fractional-drive cells, whose names hold ``xp`` or a ``p`` between drive
  digits
* AND-OR and OR-AND compounds, inverting or not, with a group of three or more
  inputs
* SLVT sequential cells

``FILLERxp5`` is a one-site spacer with no signal pin and no drive, so the
fractional-drive rule does not apply to it. It is kept to fill one-site gaps,
and the script lists it by name with that reason. The script's don't-use list
replaces the platform's default list, which would exclude the scan flops and
clock gates that the design needs.

Flops and clock buffers are LVT as synthesized and built. Timing repair may
size a flop to its RVT version (158 of 17,914 in run place-3), never to SLVT.
Logic may use RVT, LVT and SLVT, and SLVT
stays at or below 28% of standard-cell instances, with fill, tap and decap
cells excluded. Timing repair uses SLVT only on paths that LVT cannot close.

Constraints
===========

Each mode has its own SDC, arranged by clock and interface. The figures are
given in the following table.

=========================================  ======================  ==========
Item                                       func                    shift
=========================================  ======================  ==========
``core_clk``, ``csr_clk`` period           1.111 ns, 2.222 ns      10 ns
Uncertainty, setup and hold                33 ps, 8 ps             33 ps, 8 ps
``req_*`` inputs, ``rsp_ready``,           450 ps                  3 ns
``snp_ready``
``rsp_*``, ``snp_*`` outputs,              500 ps                  3 ns
``req_ready``
``s_axi_*`` inputs and outputs             1,000 ps on csr_clk     3 ns
Other ports                                half the period         3 ns
Derate                                     5% early and late       5%
=========================================  ======================  ==========

Minimum port delays are 0. Drivers are ``BUFx2_ASAP7_75t_R`` and loads 10 fF.
``scan_en`` is held at 0 in func and at 1 in shift by case analysis. The AXI
ports are constrained on ``csr_clk``, the clock of their logic.

The reset inputs get a ``set_max_delay`` of 1.111 ns into their synchronizers,
and their hold check is removed. The reset is asynchronous at the pin, so its
arrival only needs to be bounded within a cycle, and a sample one edge early
or late is covered by the synchronizer. No other exception is planned.

Timing closure
==============

The repair steps of the flow judge the design by estimated parasitics, from
placement after the tree is built and from global routing after that.
Sign-off judges the extracted layout. Each repair therefore works to a margin
that covers the difference between the two, as measured endpoint by endpoint
on the routed block of run signoff-1. The estimate is that of the global-route
stage, with the flow's libraries and constraints. The margins are given in the
following table.

==================  ======  ==================================================
Setting             Value   Basis
==================  ======  ==================================================
Hold margin         10 ps   Knee of misses removed against endpoints lifted
Setup margin        40 ps   Setup difference at p99, SS
Slew margin         25%     Slew excess at p95, SS, with the limit at 320 ps
Load margin         0%      Worst extracted load 17.7 fF against 23.0 fF
==================  ======  ==================================================

One hold margin serves every corner. The hold difference, estimated minus
extracted slack, is given in the following table for the endpoints whose
estimated slack was under 25 ps. The ``csr_clk`` endpoints are left out,
since their difference comes from the clock balance described under the
clock tree. The last column counts the endpoints that would still miss if
the repair lifted every estimate to the margin and the difference stayed.

========  =========  =======  =======  =======  ==========================
Corner    Endpoints  p95      p99      Largest  Misses at 10 / 20 / 25 ps
========  =========  =======  =======  =======  ==========================
SS        92         24.9 ps  31.1 ps  35.3 ps  26 / 19 / 7
TT        4,554      4.6 ps   16.5 ps  28.7 ps  24 / 8 / 3
FF        20,592     3.6 ps   7.3 ps   24.1 ps  36 / 8 / 0
========  =========  =======  =======  =======  ==========================

Of the 92 endpoints at SS, 87 are scan inputs, and so are 3,922 of the 4,554
at TT and 15,236 of the 20,592 at FF.

A larger margin removes few misses and lifts many endpoints, as the following
table gives for signoff-1. A lifted endpoint is one whose estimated slack is
under the margin, which the repair must then delay.

========  ===================================  ===================================
Corner    Misses at 10 / 15 / 25 ps            Endpoints lifted at 10 / 15 / 25 ps
========  ===================================  ===================================
SS        26 / 22 / 7                          0 / 8 / 92
TT        24 / 22 / 3                          0 / 23 / 4,554
FF        36 / 28 / 0                          13 / 5,590 / 20,592
========  ===================================  ===================================

The margin is kept at 10 ps. The misses beyond it are scan links between
clock-gate branches. The estimate put the core tree's mean arrival at SS
about 100 ps later than extraction (582 against 481 ps), and not by the same
amount on every branch. The stitch by clock-gate group removes most of those links,
and the ECO after routing repairs the rest on extracted parasitics. A 25 ps
margin would have put hold delay on about 20,000 endpoints at FF.

Setup closes at SS alone, with more than 220 ps to spare at TT and FF. For
the 185 endpoints whose estimated slack at SS was under 50 ps, the estimate
was optimistic by 27.3 ps at the median, 37.7 ps at p95 and 39.8 ps at p99.
At a 40 ps margin one endpoint of the 60 that missed would still miss.

Slew is judged against 320 ps. For the 1,129 pins whose estimated or
extracted slew at SS reached 250 ps, the extracted slew exceeded the estimate
by 10.9% at the median, 29.9% at p95 and 43.6% at p99. A repair to 75% of the
limit covers the p95 excess and would leave 18 of the 245 pins that were over
the limit at SS, against 68 at a 20% margin. No load came within 20% of its
limit, so loads keep no margin.

ECO after routing
-----------------

An ECO stage (``make eco``) runs between detailed routing and the final stage.
It starts from the route stage's own result with its fill, never from an
earlier ECO result, so a changed ECO script is applied to the routed database
afresh. Its result becomes the database that the final stage reads, so fill,
reports, GDS, the hand-off views and sign-off all take it.

The stage works on extracted parasitics, because after routing the layout is
what sign-off reads and the estimates of the earlier repairs no longer apply.
The block is extracted by OpenRCX with the kit's rules, as in the final
report, and each of the SS, TT and FF corners reads the result. The flow's
constraints are read with the built tree, so the port budgets count from the
extracted clock arrivals. On the routed database of run signoff-1 the stage
read the worst hold at every corner, the worst setup at SS and the pins over
the slew limit exactly as sign-off did.

The stage takes the following steps.

#. Fill is removed.
#. Each clock leaf net whose sinks are all registers, and whose worst sink
   sees more than 55 ps of slew at TT on the extracted wires
   (``ECO_CLOCK_SLEW_TARGET``), gets a second driver of the same cell. The
   sinks are cut in two at the median of the net's longer side, and each
   driver is put at the centre of its half. Sign-off holds every register
   clock pin to 60 ps at TT; the 5 ps left are for the new route, as in the
   margins below. The tree builder's sink clustering left two such leaves
   on bank 0's gated ``u_meta_clk`` branch in run signoff-2 (24 flops over
   44.7 x 16.7 um and 15 flops over about 40 x 20 um, each on one BUFx8),
   where the wire slowed the edge from 38 ps at the driver to 64.5 ps. On
   that database the step picks these two leaves and no other net.
#. Slew and load are repaired to the library limits, then setup, then hold,
   at all three corners and from the approved cells only. Each hold buffer
   drives only the loads that miss hold, so the other loads of the net keep
   their setup slack.
#. The changed cells are legalized. The global router follows every change
   and routes the changed nets again, so the guides of every other net stay
   as the route stage left them.
#. When any cell changed, every signal wire is removed and the detailed
   router routes the block again from those guides, with up to 12
   iterations.
#. Fill is inserted again, the block is extracted once more, and the worst
   setup, hold, slew and load figures at each corner are reported with the
   router's marker count.

While the repairs run, untouched nets keep their extracted parasitics and
changed nets take the global router's estimate. The stage therefore uses
small margins of its own, given in the following table, in place of the
margins of the earlier repairs.

==================  ======  ==========================
Setting             Value   Variable
==================  ======  ==========================
Setup margin        5 ps    ``ECO_SETUP_SLACK_MARGIN``
Hold margin         5 ps    ``ECO_HOLD_SLACK_MARGIN``
Slew margin         0%      ``ECO_SLEW_MARGIN``
Load margin         0%      ``ECO_CAP_MARGIN``
==================  ======  ==========================

On the signoff-1 database, hold repair alone at a 10 ps margin inserted 520
buffers and left one FF endpoint at 5.6 ps. The stage at its 5 ps margins
inserted 110 hold buffers.

The detailed router cannot route only the changed nets of a routed block.
It takes the old wires of the untouched nets as their shapes and lays new
track-assignment wires over them, which gave over two million markers in the
first iteration of a trial on this block. The whole block is therefore routed
again, which takes about as long as the route stage and as much memory. Since
the guides are unchanged away from the changed nets, the new wires are
expected to follow the old ones there, and the figures after the second
extraction are the ones that count.

The new wires do not follow the old ones closely enough for the 5 ps setup
margin: on the same database the group of ``v_sharers`` paths of bank 2 went
from +22.7 ps after the repair to +3.8 ps after the new route in run eco-3
and to -4.0 ps in run eco-4. Setup misses left by the route are therefore
repaired by a stage of its own (``make eco-vt``, ``flow/eco_vt.tcl``), which
only swaps cells to another threshold-voltage flavour of the same function
and drive. Such a cell has the same footprint and pins, so the placement and
every wire stay as they are and the ECO's extraction still times them
exactly. The stage makes its swaps itself, in rounds, until the worst setup
slack at every corner reaches the same 5 ps margin: each round takes the
worst setup path, tries every faster approved flavour (RVT to LVT or SLVT,
LVT to SLVT) of every cell on it that drives a signal net, and keeps the swap
that raises the worst setup slack most without lowering any corner's worst
hold slack. The resizer's ``repair_timing`` is not used, because it rebuilds
the global routes of the nets on a swapped cell and so removes their
detailed wires, as the global router's incremental end does. The stage
reads the extraction back for its figures, and stops if any cell was added,
removed, moved or changed in function, drive or size, or if any net lost
its wires. Its database becomes
the one that the final stage reads. Hold misses cannot be repaired this way,
since a hold fix adds delay cells that must be routed.

Functional ECO of revision 1.1
==============================

Revision 1.1, which is not part of this release, changes the error log
(interface, section Revisions) on the final database of release 1.0. Its
scripts and patches are kept in ``eco/``, outside the build and CI, and run
at commit a38326a, where ``make eco-func`` builds release 1.0 and applies
them. The RTL change is a patch
(``eco/sf_regs.patch``) that make applies to a copy of ``rtl/`` under
``build/eco``, and the bench and reference model change by a patch of their
own. ``make eco-func`` runs the steps in the following table,
each writing a database of its own into the flow variant ``eco11``, and each
kept while the content of its inputs is unchanged.

==========  =====================  ==============================================
Step        Script                 Result
==========  =====================  ==============================================
Synthesis   1.0 flow settings      Netlist of the patched copy, in a work folder
                                   of its own (``files.synth`` of the ECO)
Cone        ``cone.py``,           New next-state cones placed and repaired,
            ``eco_cone.tcl``       dead gates removed (``5_6_eco_cone.odb``)
Route       ``route_changed.tcl``  Changed nets routed around held wires
                                   (``5_7_eco_route.odb``)
Timing      ``eco_timing.tcl``     Slack at SS, TT and FF in both modes, on the
                                   flow's extraction
Final       flow's final stage     Final database, netlist and GDS
==========  =====================  ==============================================

The changed registers are ``log_code``, ``log_way``, ``log_set``,
``log_bank`` and ``log_overflow`` (17 flops). ``log_overflow`` differs only
when the one reporting bank sends a code outside 1 to 5, which 1.1 ranks 0:
1.0 then takes that bank's multiple-error flag and 1.1 bank 0's. The
next-state function of ``log_valid`` is that of 1.0. The fan-in cones of the
17 D pins are taken from the new netlist up to register outputs, 270 cells
and 270 nets. Register names match in both netlists, so each cone input is
joined to the net on the same pin of the same register in the 1.0 database.
Gate and net names do not match, so every new cell and net gets the prefix
``eco11_``. Gates of 1.0 whose outputs are left without loads are removed,
163 in all, and their sites are filled again, since a row broken by an empty
site leaves its n-well without a tap.

Each new cell starts at the mean of the cells that it connects to and is
then legalized into free sites, with every 1.0 cell locked. The cone gates
therefore lie along the north strip between the error registers of each bank
and the log registers, where 1.0's cone gates lay (x from 73 to 284 um). Fill
cells within 16 um give way only where at most 25% of the M2 and M3 tracks
above them are used (``ECO_PLACE_MARGIN``, ``ECO_DENSITY_LIMIT``), because the router may not move the wires
that are there and a new cell's pins need free M2 above them. Fill that no new
cell covers is put back under its own name, and the gaps are filled again.

Placed so, the cones' gates of drive 1 drive tens of microns of wire, and
with the synthesized sizes the routed cones missed setup at SS by 468 ps.
The cones are therefore repaired on placement estimates before routing,
while every other cell and net is held, with the flow's slew margin of 25%
and a setup margin of 160 ps (``ECO_CONE_SETUP_MARGIN``). At the flow's
40 ps the routed cones still read -74 ps at SS, because their new wires
detour round the held ones. The 1.0 registers that feed the cones are held
too, and two of drive 1 reached cone gates 90 um away at up to 342 ps at SS
after routing, against the limit of 320 ps, while the repair cannot buffer a
net in front of its held 1.0 loads. A cone input whose driver lies more than
40 um from its new loads therefore gets a buffer of its own that takes those
loads, placed at most 20 um from the driver (``ECO_INPUT_BUFFER_DISTANCE``,
``ECO_INPUT_BUFFER_STEP``): 24 inputs in run eco11-4. The repair then
resized 141 new cells, 96 of them by flavour, and added 46 buffers. Input
and repair buffers take the prefix as well. Hold is left to the extracted figures
after the route, since the estimates read thousands of 1.0 endpoints as hold
misses that the extraction of 1.0 does not.

The changed nets are the new nets (340), the 1.0 nets that gain or lose
pins (107) and the 1.0 nets removed with the dead gates (163), and no
others. Their old wires are removed. They are routed in a scratch session
read from the DEF of the patched database, in which every other net is made
special with its shapes, patch rectangles included, as special wires, so both
routers treat them as fixed. The new wires are copied into the patched
database by decoding and encoding each wire, and the step stops if any other
net's wires differ from the start by one record, if a changed net is left
without wires, or if the router leaves a marker.

The detailed router keeps no corner spacing between its own wires and
special wires: in run eco11-1, sign-off's routing check read 72 corners of
new wires too close to held ones, while the router had reported none. The
kit's technology LEF keeps convex corners of different nets 20 nm apart on
M2 and M3, where neighbouring tracks leave 18 nm, and 40 nm apart on M4 to
M7. Each round of the route step therefore checks the new metal against the
held shapes within 10 um of the changed nets' cells, and among the changed
nets, and closes every corner found with an obstruction over the gap
between the two corners, on its layer. The router reads the design once a
session, so each round is a session of its own that makes the obstructions
of the rounds before and routes every changed net again, at most four
rounds (``ECO_ROUTE_ROUNDS``). Only a round that finds no such corner is
spliced in, and the step stops if none does. The final stage of the flow
then writes the final database and streams the GDS in the variant's own
folder, whose layer map finds the LEF files beside the DEF.

Size
====

The plan estimated about 17,000 flops and 35,000 logic cells, so about 52,000
cells after synthesis and 58,000 to 62,000 placed against the planned 50,000.
The first synthesis (run synth-1 in the runs table, Yosys with the
``read_slang`` front end in OpenROAD-flow-scripts, slow corner, approved list,
``EGRESS_DEPTH`` of 12) gives the figures in the following table.

===================================  ==========================================
Item                                 Synthesis
===================================  ==========================================
Cells                                72,465
Flops (``DFFHQNx1``, LVT)            18,327
Clock gates (``ICGx2``, LVT)         85
Macros                               20
Inverters                            about 9,000
Buffers                              about 7,700
SLVT share of standard cells         12.65%
Standard-cell area                   about 10,900 um\ :sup:`2`
Chip area as Yosys counts it         49,391 um\ :sup:`2`, with 38,500
                                     um\ :sup:`2` of macros
===================================  ==========================================

The estimate was low for three reasons. The flops number 18,300 against
17,000. The flops, like the scan flops that replace them, have an inverted
output only, so most flop outputs drive an inverter. The four write ports of
the two egress queues take about 7,800 cells at a depth of 12.

The planned size is therefore corrected to about 72,500 cells after synthesis
and, from the first placement, about 75,000 to 80,000 placed instances. The
placed count is given in the runs table. ``EGRESS_DEPTH`` is set to 10 to keep
the queues no larger than the throughput needs (section `Egress depth`_), and
the design is neither padded nor cut to meet the planned size. The
standard-cell area is below the 12,100 um\ :sup:`2` from which the outline was
derived, so the outline of section `Floorplan`_ stands.

Verification plan
=================

A transaction-level reference model of the interface comes before the RTL.
The self-checking testbench is written from the interface, independently of
the RTL, and uses the model as its scoreboard. The bench injects SRAM
bit errors through the project's SRAM models, so that it does not reach
inside the design. Its runs are listed in the following table.

==========  ==================================================================
Run         Checks
==========  ==================================================================
workload    Evenly spread addresses with every lookup writing, prints
            ``FIGURE req_per_cycle`` (at least 1.0) and the activity for power
random      Random addresses and opcodes, prints its request rate
latency     Isolated requests into an idle bank and empty queues, prints
            ``FIGURE snoop_latency_cycles`` (at most 7)
opcodes     Each opcode on hit and miss, exact and coarse entries, victims
hazards     Same line, same set and same bank collisions, full queues,
            egress back-pressure, victim-line races
errors      Single and double errors in tags, vectors and coarse bytes,
            unselected ways, error log and counter clears against events
enables     Enable and disable in mid-traffic, requests during the sweep
resets      Each reset alone and both together at minimum length, in
            mid-traffic, from a random state and in each cycle of a register
            transfer, and an access in the first cycle after each reset
==========  ==================================================================

Scripts of the project check the same-set read to write-back bound, the
approved list on each netlist and the routed database, the SLVT share,
utilization, keep-outs, pin sides and order, macro orientation, the scan
chains by shift simulation, and unknown control outputs after reset.

Rules from the second review
============================

A second review of this plan found five failing cases. The rules that fix them
are listed below.

#. Requests to a bank wait in its queue while it sweeps, and a bank may be
   enabled only when no request to it is outstanding. A line handed out during
   the sweep would otherwise never be tracked.
#. The home agent delivers each BackInvalidate only after all transactions on
   that line that were answered earlier have completed, so that the
   BackInvalidate cannot overtake the fill it must remove.
#. The victim-line hold covers requests already sent to the block, and the home
   agent reads no memory and grants nothing for the victim line until its
   BackInvalidate completes. Responses of one bank stay in request order, so
   that the home agent sees the eviction before any later answer on that line.
#. The core copy of the write flag follows the flag while either synchronized
   reset is active, and no write acts then.
#. After a double failure the entry stores all seven regions, unless the
   request makes it exact, so that no corrupt region survives.

Protocol models
===============

.. include:: models.rst
