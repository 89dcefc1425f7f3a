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
except during a sweep. Their messages leave the same fixed number of cycles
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
write comes at the edge after the last lookup write. No request issues during
the sweep, so requests wait in the queue. The bank enters service at the edge
of its last sweep write, and the first lookup reads at the next edge, because
the issue rule uses the bank state held before the edge. Clearing the
enable bit disables the bank at once and abandons a sweep, while lookups
already issued complete and write their rows.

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
snoop credit returns at stage U when the request makes no snoop. Response and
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

While either synchronized reset is active, the copy follows the flag and no
write acts. A reset of one domain alone therefore cannot leave the flag and
its copy different, which would otherwise cause a false write after the reset.

Requests to a disabled bank get no lookup and an untracked response with a
broadcast snoop, so disabling a bank is safe at any time. The bank enables
reset to 0, because after a core reset the block no longer knows what the
caches hold. Enabling is allowed only when no agent holds a line of the bank
and no request to it is outstanding. Requests that arrive during the sweep
wait in the bank queue.

Resets
======

Each clock domain has a reset of its own, synchronized by two flops of that
clock. All registers use synchronous reset, because the ASAP7 scan flops have
no reset pin, so each clock must run during its reset. Each ready output is
gated by the synchronized reset of its domain, so no transfer is accepted in
the first cycle of a reset, before a registered ready has fallen. The AXI
readys are registers of the ``csr_clk`` domain and are gated at the output
only by the synchronized register reset. The slave sees the core reset at the
next ``csr_clk`` edge, because a path from a ``core_clk`` flop to an AXI
output has only about 0.1 ns (one core cycle from the odd core edge, less the
1 ns output delay). A transfer accepted at that edge completes with SLVERR and
changes nothing (design review case D1). Flops behind clock gates hold payload
only and need no reset. The valid bits and state that a reset must clear run
on the ungated clock.

A core reset alone clears the core domain and leaves the SRAM contents as they
are. The banks come back disabled, so requests are answered UNTRACKED at once.
A CSR transfer waiting on the core completes with SLVERR. A register reset
alone idles the AXI slave and leaves the core registers as they are.

A reset must stay asserted until it has taken effect in both domains. The
minimum lengths follow from the synchronizer depth and from the time that the
other domain needs to see the reset, as in the following table. Cycles are
those of the reset's own clock.

=================================================================  ===========  ===========
Step                                                               core_rst_n   csr_rst_n
=================================================================  ===========  ===========
Two synchronizer stages                                            2            2
Edge at which the domain's flops clear and its readys fall         1            1
Next edge of the other domain, at which it sees the reset          1            1
Minimum length                                                     4            4
=================================================================  ===========  ===========

For the core reset the last step is one core cycle, because a ``csr_clk`` edge
comes at most one core cycle after the clearing edge. At that edge the CSR side
stops accepting transfers and completes a waiting one with SLVERR. For the
register reset it is one ``csr_clk`` cycle, within which the core domain sees
the reset at its next edge and its copy of the write flag follows the cleared
flag. The minimum lengths are 4.44 ns for ``core_rst_n`` and 8.89 ns for
``csr_rst_n``.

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
Macro stack height             84 + 84 (vectors), 84 + 42 + 42 (tag A, B, coarse)     168 um
Bank column width              33.25 + 40 + 33.25                                     106.5 um
Outline width                  15 + 4 x 106.5                                         441 um
Outline height                 168 + 52                                               220 um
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
and tag A, tag B and the coarse macro stack on the east side in R0, from the
south. The macro pins lie on one long edge, so both stacks face a logic channel
in the middle of the column, where the bank pipeline is placed. Tag B sits
directly north of tag A, because way 6 spans both. Neighbouring columns meet
back to back, where no pins face each other.

The channel is 40 um between macro edges. A 2 um halo on each side leaves 36
um for cells, or 6,048 um\ :sup:`2` per bank against about 2,500
um\ :sup:`2` of bank logic (3,200 flops and about 8,000 gates), so the
channels start near 41% density. The small macros are 16.53 um narrower than
tag A and stand with their pins on the channel side. The pocket behind them,
16.53 by 84 um, is a placement blockage.

North strip and west channel
----------------------------

The stacks leave a strip of 52 um along the north edge. The ingress sits under
the request pins in the west, the response queue under the response pins and
the snoop queue under the snoop pins in the east. Each bank sends 205 bits of
response and snoop to the queues, 820 wires across the strip. Its 52 um height
holds 1,083 M4 tracks and 812 M6 tracks, less the M6 straps. Bank 0's snoops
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
over banks 2 and 3. On the west edge the 106 AXI4-Lite pins and the four
clock and reset pins are on M4 at a pitch of 0.432 um (nine tracks), so they
fill 47.5 um beside the north strip. The 33 scan pins are spread along the
west channel.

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

The ``csr_clk`` tree is local to the registers. It is built to the insertion
delay of the core tree at the register unit, expected near 300 ps, so the
paths between the clocks need no hold buffers. A plain local tree of about
70 ps would leave about -125 ps of hold on those paths (design review case
R12). Both trees use LVT buffers.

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
M7      Short pieces at the crossings of M6 and M8 straps only
M8      Horizontal straps, power only
M9      Vertical straps, power only, and the block's supply pins
======  ===============================================================

M7 is kept for signals apart from the via stacks, since signals use M1 to M7
and M8 and M9 carry power alone. The macros block M1 to M4 over their area,
so the rails end at the halos and the macros draw their current through the
M5 straps.

The macros take 12 x 4 mW + 8 x 1.5 mW = 60 mW at full activity, and the
standard cells are estimated at 15 mW until the workload run gives their
activity. This is about 119 mA at 0.63 V, of which each bank column draws
about 24 mA through its macros. The block is one level, so the whole limit of
3% per rail (18.9 mV at 0.63 V) is spent inside it, measured from its M9
pins. It is shared out as in the following table.

======================================  ==========  ==========
Part of the path                        Budget      Drop
======================================  ==========  ==========
M9 and M8 straps                        0.5%        3.2 mV
Via stacks and M6, M5 straps            1.0%        6.3 mV
M4 macro pins or M1, M2 rails           1.0%        6.3 mV
Reserve                                 0.5%        3.2 mV
======================================  ==========  ==========

The drop is analysed with the block fed at bump points rather than along the
whole length of its M9 straps. The chip's bumps are taken as an array at a
40 um pitch with VDD and VSS in a checkerboard, and each bump lands on the
nearest M9 strap of its net, which gives 28 VDD and 27 VSS feed points.

Scan
====

All flops are ``SDFH`` scan flops, which have a QN output only. There are 16
chains: chains 0 to 14 hold the core flops and chain 15 the CSR flops, so no
chain crosses clocks and no lockup latches are needed. With 17,914 flops at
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
