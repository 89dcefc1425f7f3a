=========================================
Quoll-SF snoop filter: design review
=========================================

.. sectnum::

Review of the plan
==================

The plan was checked against the requirements and the locked limits by working
concrete cases through it, and was then fixed. The failing cases are given in
the following table, with the fix or the reason for none and the test or run
that covers each. Bench runs are named as in the specification (section
Verification plan).

====  ===========  ===================================  ===================================  ==========================
ID    Severity     Failing case                         Fix                                  Covered by
====  ===========  ===================================  ===================================  ==========================
R1    serious      Requests to the banks in turn at     ``EGRESS_DEPTH`` of at least 10      workload run
                   one per cycle. Every second request  for banks in turn and 12 for         (``req_per_cycle`` = 1.0),
                   of a bank waits a cycle for the      random addresses.                    random run rate
                   port, so credits are held 8.5
                   cycles on average against 8, and
                   the rate drops to 0.923.

R2    serious      Random addresses with 4-entry bank   Bank queues of 8 entries.            random run rate, hazards
                   queues. ``req_ready`` is set before                                       run (full bank queue)
                   the next bank is known, so each
                   bank needs a spare entry, and a
                   bank with two reads waiting stops
                   all four (0.990 per cycle).

R3    serious      A ReadShared evicts line Y, held     The response carries the victim      ``make model`` (message
                   by agent 5, and sends a              and its address, and the home        model), opcodes run
                   BackInvalidate. A ReadUnique of Y    agent holds requests to the victim   (victim fields)
                   from agent 12 then misses and gets   line until its BackInvalidate
                   no snoop while agent 5 still holds   completes.
                   Y, possibly dirty.

R4    serious      A victim held by the requester has   The requester is left out of         errors run (double error
                   an uncorrectable vector and bad      SnpShared and SnpInvalidate only.    and bad parity on a victim
                   coarse parity. The broadcast         A BackInvalidate covers its whole    that the requester holds)
                   BackInvalidate skips the             mask.
                   requester, which keeps the line
                   untracked.

R5    serious      A clear of the error log acts at     A register write toggles a flag,     errors run (clear in the
                   two core edges, so a fatal error     and the core acts in the one cycle   cycle of an injected error,
                   captured at the first is erased at   where flag and copy differ. An       both ``csr_clk`` phases)
                   the second.                          event in that cycle wins over the
                                                        clear.

R6    serious      A double-bit error in the tag word   The way never hits, is never a       errors run (double-bit tag,
                   of a line with sharers 3 and 7. A    victim and is written back as        then the line and other
                   miss frees the way, reallocates      read. A miss in its set is           lines of the set)
                   the line with one sharer, and a      answered UNTRACKED with a
                   later ReadUnique misses agents 3     broadcast snoop.
                   and 7.

R7    serious      After a core reset alone the banks   Bank enables reset to 0, so all      resets run (core reset in
                   come back empty and enabled, and a   requests are untracked and           mid-traffic, then
                   ReadUnique of a line that agent 3    broadcast until software enables     ReadUnique of a held line
                   holds gets no snoop.                 the banks under the enable rule.     broadcasts)

R8    minor        A request handshaken in the first    Every ready output is gated by the   resets run (each reset
                   cycle of a reset, before the         synchronized reset of its domain.    with valid held high, no
                   registered ready has fallen, is                                           handshake)
                   lost. The same holds for the AXI
                   readys.

R9    minor        A single-bit error in the vector     The correction rule covers the       errors run (error in an
                   of an unselected way is never        selected way's vector only.          unselected way, logged
                   decoded, so a rule to correct                                             when that way is selected)
                   every single-bit error cannot be
                   tested.

R10   serious      The locked cell limit of 100,000 is  None. The limit guards against a     first-synthesis and placed
                   twice the planned size, so a         runaway netlist. The planned size    counts in the runs table
                   netlist three times the plan         is an estimate, and the design       and README
                   passes.                              and its own size figure are held
                                                        to it.

R11   minor        15 + 4 x (33.25 + 40 + 33.25) =      Outline derived again at about 440   floorplan check in CI
                   441 um of columns in a 435 um        by 220 um, channels 40 um with       (utilization, keep-outs,
                   outline, without halos.              2 um halos.                          macro orientation)

R12   minor        A local ``csr_clk`` tree of about    The ``csr_clk`` tree is built to     clock tree report of both
                   70 ps against about 300 ps on        the core tree's insertion delay at   latencies, hold at FF in
                   ``core_clk`` leaves about -125 ps    the registers.                       sign-off
                   of hold on paths between the
                   clocks.

R13   minor        About 4,400 scan hold buffers,       Size restated as about 52,000        placed-instance count in
                   the clock trees and repair exceed    cells after synthesis and 58,000     the runs table
                   the 5,000 cells planned between      to 62,000 placed.
                   synthesis and placement.

R14   minor        ``FILLERxp5`` has ``xp`` in its      None. It is a spacer with no         approved-list check on the
                   name, so a check by name flags       signal pin and no drive, outside     routed database
                   every routed filler.                 the fractional-drive rule. The
                                                        cell-list script names it with
                                                        that reason.
====  ===========  ===================================  ===================================  ==========================

Second review
=============

The plan as fixed was reviewed a second time in the same way. The failing
cases are given in the following table.

====  ===========  ===================================  ===================================  ==========================
ID    Severity     Failing case                         Fix                                  Covered by
====  ===========  ===================================  ===================================  ==========================
S1    serious      A request answered during a bank's   Requests wait in the bank queue      enables run (requests
                   sweep hands out a line that the      until the sweep ends. The enable     during the sweep),
                   swept entries never track.           rule also requires that no request   ``make model`` (pipeline
                                                        to the bank is outstanding.          model)

S2    serious      A BackInvalidate reaches an agent    The home agent delivers each         ``make model`` (message
                   before the fill that it must         BackInvalidate only after the        model)
                   remove, and the fill leaves the      transactions on that line that
                   line held but untracked.             were answered earlier have
                                                        completed.

S3    serious      A request already queued behind      The victim-line hold covers          ``make model`` (message
                   the eviction of its line is          requests already sent. The home      model), hazards run
                   answered, and the home agent reads   agent reads no memory and grants     (request to a victim line
                   stale memory for it.                 nothing for the victim line until    already queued, order
                                                        its BackInvalidate completes.        within a bank)
                                                        Responses of one bank stay in
                                                        request order.

S4    serious      A reset of one clock domain alone    The core copy follows the flag       resets run (each reset
                   leaves the write flag and its core   while either synchronized reset is   alone in each cycle of a
                   copy different, which acts as a      active, and no write acts then.      register transfer, no
                   false register write.                                                     register change)

S5    serious      After a double failure the entry     The entry stores all seven regions   errors run (double
                   is written back with its corrupt     unless the request makes it exact.   failure, then a second
                   regions, and a later snoop misses                                         request to the line)
                   holders.
====  ===========  ===================================  ===================================  ==========================

Decisions taken during implementation
=====================================

Decisions taken while the RTL and the flow were written that leave a rule of
the requirements or a fix above in part unmet are given in the following
table, in the same form.

====  ===========  ===================================  ===================================  ==========================
ID    Severity     Failing case                         Fix                                  Covered by
====  ===========  ===================================  ===================================  ==========================
D1    minor        A core reset starts while the AXI    Fixed. The slave takes the           resets run (core reset
                   readys are 1. The slave accepts a    synchronized core reset and drops    starting in each core
                   transfer for up to two core cycles,  its readys at the next ``csr_clk``   cycle around a write and a
                   until the first ``csr_clk`` edge at  edge. The core logic takes the       read, both ``csr_clk``
                   which it sees the synchronized core  reset two core cycles later, so the  phases, responses held or
                   reset, against the rule that no      last transfer is accepted before     not; no transfer accepted
                   port accepts a transfer while the    the core logic enters reset, in      in reset, SLVERR only for
                   logic behind it is in reset.         both phases. A write accepted at     the write that meets it)
                                                        the last edge is answered SLVERR.
                                                        The minimum ``core_rst_n`` length
                                                        grows from 4 to 5 cycles.

D2    minor        ``EGRESS_DEPTH`` of 10 against the   None. The design is over its         workload run
                   12 of R1 for random addresses, so    planned size, and 10 is the          (``req_per_cycle`` = 1.0),
                   random traffic can fall below one    smallest depth that holds the        random run rate in the
                   request per cycle (0.996 in the      workload at one request per cycle    runs table
                   cycle model).                        for banks in turn.
D3    minor        ``csr_rst_n`` low for one            None. The pulse is below the         bounded model check of
                   ``csr_clk`` edge only, below the     minimum of four ``csr_clk`` cycles,  ``sf_csr`` (counterexample
                   minimum. The synchronized reset      and two edges already avoid it. A    at 20 steps with one-edge
                   clears the write flag and has        mutant of ``sf_csr`` that reloads    resets, none in 120 steps
                   fallen again before the core sees    the write registers at every edge    with resets of two or
                   the flag change, so the last         survives the ``--seed 2`` draw for   more edges); listed
                   register write is repeated (a        this reason.                         weakness
                   counter clear clears it again).
====  ===========  ===================================  ===================================  ==========================

Closure of the first sign-off run
=================================

The first full sign-off run (signoff-1) left eighteen failing items in seven
classes. Each class was traced to its cause on the reports and databases of
that run and fixed at the cause, as given in the following table. The rebuild
that carries every fix ran from synthesis to sign-off (place-5, cts-5, grt-4,
route-2, eco-4, signoff-3), and the last column gives the figures of that
run. Signoff-3 gave SIGNOFF PASS with an empty pending list.

====  ===========  ===================================  ===================================  ==========================
ID    Class        Cause                                Fix                                  Covered by
====  ===========  ===================================  ===================================  ==========================
C1    hold         Chains cut into placement bands put  Chains stitched by clock-gate        signoff-3: hold +8.2,
                   consecutive flops on different       group, flops of a gate consecutive   +8.8, +3.2 ps at SS, TT,
                   gated branches, whose arrivals       in location order, 84 crossings.     FF in both modes; 125
                   differ by up to 130 ps, so nearly    Each crossing's SI pin hangs on a    ECO hold buffers (eco-4)
                   every scan link needed delay         branch buffer of its own. Hold
                   (11,480 hold buffers). The global-   margin kept at 10 ps: a larger one
                   route hold buffer on the worst       lifts up to 20,592 endpoints at FF
                   setup path served a functional       for few misses removed. The ECO
                   short path and an SI link together.  repairs the rest on extracted
                   The CSR misses came from the         parasitics, each buffer in front of
                   estimate putting the core tree 33    the failing loads only. The
                   to 59 ps later than extraction.      ``csr_clk`` chain stops 60 ps short
                                                        of the estimated core mean.
C2    setup        Global-route repair to 0 ps on       Setup margin of 40 ps at the         signoff-3: setup +18.4 ps
                   estimated parasitics, which read     repairs, the 99th percentile of the  at SS (route-2 +2.7 ps,
                   27 ps better than extraction at the  difference. The ECO repairs setup    ECO route -4.0 ps, one
                   median near the limit.               on extracted parasitics; a swap      swap: +18.4 ps)
                                                        stage after its route repairs what
                                                        the new route misses by flavour
                                                        swaps alone.
C3    slew         Repair judged slew on estimated      Slew margin of 25% (the 95th         signoff-3: no pin over
                   wires, up to 30% better than         percentile excess). ``scan_en`` is   320 ps (worst 282.3 ps
                   extraction at the 95th percentile;   a planned tree from its west pin:    at SS)
                   ``scan_en`` was left to generic      trunk, region, middle and leaf
                   buffering.                           buffers, at most 32 pins a leaf.
C4    clocks       Sink clustering hung the core reset  Each reset synchronizer's flops      signoff-3: worst clock
                   synchronizer's first flop on an      get a leaf buffer of their own,      pin 52.1 ps at TT, none
                   upper tree net with leaves up to     hung on the tree net nearest the     over 60 ps (signoff-2:
                   94 um away (68.5 ps at TT). In       clock's mean arrival. The ECO        64.5 ps on the two wide
                   signoff-2, two wide leaves of bank   splits each leaf whose register      leaves)
                   0's gated ``u_meta_clk`` branch      sinks exceed 55 ps at TT on the
                   (24 and 15 flops over about 45 x     extracted wires (two, in eco-4).
                   20 um) reached 64.5 ps.
C5    ports        The stitch joined ``scan_out`` to    A port buffer on each ``scan_out``   signoff-3 (port_buffers
                   the last flop's QN net, which also   beside its pin; the placed-design    PASS), placed-design
                   feeds logic.                         check holds that every output port   check (failing case
                                                        has a driver of its own.             ``scan_out_shared_net``)
C6    IR drop      M7 and M8 straps 21.6 um apart made  M8 straps at the M6 pitch of         signoff-3: VDD 1.77%,
                   M7 the bottleneck, and the coarse    5.4 um.                              VSS 1.46%
                   macros' VSS rails reach fewer M5
                   straps than their VDD rails.
C7    routing      Stacked macros abutted, so the       Stacked macros 0.096 um apart (two   route-2 and eco-4: 0
                   upper macro's first M4 pin track     M4 pitches, for the 0.072 um wide-   markers; signoff-3: 0
                   lay 0.048 um from the lower macro's  metal spacing), seams blocked, the   routing markers, 0 DRC
                   obstruction, under its 0.072 um      north strip 0.2 um lower. The ECO    markers in the judged
                   wide-metal spacing. In signoff-2,    writes its database before its       rules, no shape missing
                   the ECO's database lacked the        second extraction.                   from the GDS
                   router's patch wires, which
                   extraction drops.
====  ===========  ===================================  ===================================  ==========================

Finding D1 of the table above, the eighth class of the closure, was fixed in
the RTL and is covered by the resets run (bench-3). In signoff-3 the final
netlist was proved equal to the synthesized netlist at every register, and
gate-level simulation of both netlists passed every run, the resets runs
included.

Review of release 1.1
=====================

Release 1.1, which is not part of release 1.0.1, changes only the error
log's capture rule, which then ranks errors by code (interface, Revisions).
The change is made as a functional ECO on the final database of release 1.0
(specification, section Functional ECO of revision 1.1). The plan of that
ECO was checked in the same way as the plan of the block, and the failing
cases are given in the following table with the fix and the test or run that
covers each.

====  ===========  ===================================  ===================================  ==========================
ID    Severity     Failing case                         Fix                                  Covered by
====  ===========  ===================================  ===================================  ==========================
E0    change       A corrected error captured first     The log ranks errors and replaces    errors and races runs of
                   hides the location of a later        a held error by one of strictly      the 1.1 bench (ranking,
                   uncorrectable one.                   higher rank.                         several banks, clear and
                                                                                             reset cases); both fail
                                                                                             on the 1.0 RTL
E1    serious      The detailed router, run on the      The changed nets are routed in a     eco11-1 (held-wire route,
                   whole block, lays new wires over     scratch session read from the DEF,   markers, nets routed),
                   kept ones and moves neighbours and   with every other net made special,   ECO configuration's
                   clock trunks, and a whole-block      and their wiring is spliced into     ``[frozen]`` check and
                   route moved unchanged bank-2 paths   the patched database. The GDS is     nets-routed goal, timing
                   from +22.7 to -4.0 ps in eco-4.      streamed from the flow's own         at SS, TT and FF in both
                                                        folder. Setup may be recovered by    modes in signoff-4
                                                        same-footprint flavour swaps.
E2    minor        Starting at the route stage's        The ECO and ``frozen.start`` both    ``[frozen]`` clock-tree
                   result loses 1.0's split clock       take 1.0's ``6_final.odb``.          and placement items,
                   leaves, hold buffers and swap, and                                        clock-pin slew at TT in
                   the frozen check then reports the                                         signoff-4
                   leaf drivers as added.
E3    minor        Synthesis of the patched copy in     The patched RTL is synthesized in    1.0's sign-off in the same
                   the flow's results folder would      a work folder of its own, which      ``make signoff``
                   overwrite 1.0's netlist while its    gives the ECO configuration's        (signoff-4)
                   stamp, which hashes ``rtl/``,        ``files.synth``.
                   keeps it.
E4    minor        Both netlists name gates from one    Every new cell and net takes the     ``[frozen]`` placement
                   sequence, so a copied gate clashes   prefix ``eco11_``.                   item and cells-moved goal
                   with a kept cell or takes a                                               of 0 in signoff-4
                   removed cell's name.
====  ===========  ===================================  ===================================  ==========================
