==============================================
Quoll-SF snoop filter: integration notes
==============================================

.. sectnum::
   :depth: 2

Block
=====

``snoop_filter`` is the snoop filter of one home slice of the chip, delivered
as a hardened block on ASAP7. It is one level, with its 20 SRAM macros inside,
and it runs on ``core_clk`` at 900 MHz and ``csr_clk`` at 450 MHz. Its function
and ports are defined by the interface and its implementation by the
specification. These notes give what the top level needs to place, connect,
feed, clock, time and test it.

Each figure below is marked with the run that produced it. The figures come
from run signoff-6, the sign-off of the routed block of release 1.0.1 on
commit 72aa755, which ended with ``SIGNOFF PASS``, and from the views that
``make views`` built on the same database (run views-5). The block meets
setup by 23.5 ps and hold by 4.9 ps at its worst corners, and drops 1.77% on
VDD and 1.47% on VSS.

Figures that rest on the single typical timing view of the fakeram macros, or
on the fixed power figure per macro, are marked as estimates.

Hand-off views
==============

``make handoff`` builds the final stage and then writes the views from that
stage's results into ``build/views/``. The views are listed in the following
table.

=============================  ================================================================
File                           Content
=============================  ================================================================
``snoop_filter.gds``           Layout of the final database. The fakeram macros are empty cells,
                               as the kit ships them
``snoop_filter.lef``           Abstract: every signal pin on its edge and layer, the VDD and
                               VSS pins on M9, and one obstruction on each layer up to M8
                               over the block
``snoop_filter.v``             Final netlist, without fill, tap and decap cells
``snoop_filter.spef``          Parasitics extracted from the final database with the kit's
                               rules, which hold one process corner, so the file serves every
                               timing corner, as in sign-off
``snoop_filter_SS_late.lib``   Late timing model at SS, 0.63 V, 100 C, for max paths
``snoop_filter_SS_early.lib``  Early timing model at SS, for min paths
``snoop_filter_TT_late.lib``   Late timing model at TT, 0.70 V, 25 C, for max paths
``snoop_filter_TT_early.lib``  Early timing model at TT, for min paths
``snoop_filter_FF_late.lib``   Late timing model at FF, 0.77 V, 0 C, for max paths
``snoop_filter_FF_early.lib``  Early timing model at FF, for min paths
``snoop_filter_func.sdc``      Functional constraints as sign-off reads them, written out
``snoop_filter_shift.sdc``     Scan shift constraints as sign-off reads them, written out
``pin_order.cfg``              Pin order of the north and west edges, as the build used it
``cell_list.py``               Script that writes the approved cell list from the installed kit
``check/model_*.rpt``          Check of each timing model against the flat block, named
                               ``model_*.rpt.failed`` when the model fails it
=============================  ================================================================

Every view stands alone. The SDC files are written by the timer after the
constraints have been read on the final database, so they hold plain values
and source no file of the flow or of an installed tool. Their port budgets
name the clock pin of one register of the delivered netlist as the reference
pin (section `Port budgets`_), so they apply to that netlist with its SPEF.
The netlist, the SPEF and each SDC were read without the database in plain
OpenSTA with the kit's libraries, and gave sign-off's figures, as in the
following table (views of run views-5, read by a session script that is
not kept, one corner and mode a session).

=============  ======  ======================  ======================
Mode, corner   Check   Views in OpenSTA (ps)   Sign-off (ps)
=============  ======  ======================  ======================
func, SS       setup   +23.52                  +23.52
func, SS       hold    +15.24                  +15.86
func, TT       setup   +241.55                 +242.36
func, TT       hold    +12.36                  +12.22
func, FF       setup   +297.34                 +297.10
func, FF       hold    +4.46                   +4.85
shift, SS      setup   +477.05                 +496.30
shift, SS      hold    +30.96                  +15.86
shift, FF      setup   +738.23                 +749.56
shift, FF      hold    +7.87                   +4.85
=============  ======  ======================  ======================

The functional figures differ by up to 0.8 ps, for a cause that was not
read. The written budgets name a reference register chosen over all three
corners at once (section `Port budgets`_). In shift mode the worst setup
path is the bound from ``core_rst_n`` to its synchronizer, and the written
SDC's ``core_clk`` reference, ``u_regs.error_set[16]``, arrives 19.2 ps
later at SS than the register that sign-off chooses there, so that path
reads 19.25 ps worse in the written SDC. At FF it reads 11.3 ps worse; that
path was not read. In shift mode plain OpenSTA passes no clock edge through
a clock gate whose test enable is held at 1, so the registers behind the
gates are not timed there, and sign-off's worst hold paths, which run
through such registers, are not seen. Sign-off times those registers. A top
level that times shift mode in OpenSTA must allow for both. TT was read in
functional mode only.

Each timing model is checked against the flat block (section
`Timing models`_), with the figures in ``build/views/check/``.

The M9 layer carries no obstruction in the abstract, because its only shapes
are the supply straps, which are the pins. The view script refuses to write the
abstract if any M9 shape lies outside a supply pin.

Placement and orientation
=========================

The block is 443.16 by 222.16 um (98,452 um\ :sup:`2`), with its origin at
the lower-left corner of the die. It must be placed unrotated (R0), with its
north edge facing the slice's mesh stop and its west edge facing the AXI4-Lite
and test sources. A rotated or mirrored placement moves the north pins away
from the mesh stop or reverses their order, which follows the mesh stop's
order.

Where the top level runs M9 over the block, its straps must lie on the block's
straps of the same net, which repeat every 21.6 um (section `Supplies`_). The
20 macros lie in four bank columns against the south edge, stacked with
seams of 0.096 um, and the standard cells fill the channels between them and
a strip of about 51.8 um along the north edge. The top level routes no signal over the block
above M7.

Pins
====

All 418 signal pins lie on the north and west edges. The north pins are M5
shapes of 0.024 by 0.216 um at a pitch of 1.536 um, and the west pins M4 shapes
of 0.216 by 0.024 um at a pitch of 0.576 um, except the scan pins, which are
spread along the west channel. Every bus has its LSB
westmost on the north edge and northmost on the west edge. The pin groups of
run views-5 (the abstract of signoff-6's database, the same as in release
1.0) are given in the following table, with coordinates of the pin
centres from the block's origin.

=====================================  ======  =====  =====  ========================
Ports                                  Edge    Layer  Pins   Span (um)
=====================================  ======  =====  =====  ========================
``req_data``, ``req_valid``,           North   M5     66     x = 18.6 to 118.5
``req_ready``
``rsp_data``, ``rsp_valid``,           North   M5     92     x = 120.0 to 259.8
``rsp_ready``
``snp_data``, ``snp_valid``,           North   M5     117    x = 261.3 to 439.5
``snp_ready``
``core_clk``, ``csr_clk``,             West    M4     4      y = 220.4 to 218.7
``core_rst_n``, ``csr_rst_n``
``s_axi_*``                            West    M4     106    y = 218.1 to 157.6
``scan_en``                            West    M4     1      y = 157.0
``scan_in[15]``, ``scan_out[15]``      West    M4     2      y = 150.4, 145.8
``scan_in[n]``, ``scan_out[n]``,       West    M4     30     y = 141.1 to 6.1, pitch
n = 0 to 14                                                  4.656, ``scan_in`` first
=====================================  ======  =====  =====  ========================

The order within each edge is that of ``pin_order.cfg``, which lists one port
bit a line under ``#N`` (west to east) and ``#W`` (north to south). The file is
handed over as the build used it, and the routed database was checked against
it (pin check of the routed-database script in run signoff-6).

Supplies
========

The supply pins are the block's M9 straps, 21 for each net, 1.6 um wide and
running the full height of the core (y = 1.07 to 220.87 um). They are given in
the following table.

=====  =====  ======  ===========================  ===========
Net    Layer  Straps  Centre of the first strap    Pitch
=====  =====  ======  ===========================  ===========
VDD    M9     21      x = 6.28 um                  21.6 um
VSS    M9     21      x = 3.08 um                  21.6 um
=====  =====  ======  ===========================  ===========

The static drop was signed off with the block fed by bumps directly on its
straps. The chip's bumps were taken as an array at a 40 um pitch with VDD and
VSS in a checkerboard, each bump landing on the nearest M9 strap of its net,
which gives 28 VDD and 27 VSS feed points (``signoff/power_sources.toml``). No
resistance above the M9 straps was modelled.

The specification's limit is 3% per rail, analysed at the typical corner
(21.0 mV of 0.70 V) and counted from the bump feeds to the cells. Under the
feed model the block uses 1.77% (12.4 mV) on VDD and 1.47% (10.3 mV) on VSS
between its M9 straps and its cells, so 1.23% (8.6 mV) on VDD and 1.53%
(10.7 mV) on VSS of that limit are left for any drop that the chip's grid
adds between the bumps and the block's straps. The drops of the levels add, so
the chip must feed the block from bumps that land on its straps at least as
densely as the feed model, and keep its own drop between the bumps and the
straps within that share. The figures of run signoff-6 are given in the
following table. They rest on the fixed power figure of each macro and on a
workload activity from a run without cell delays, so they are estimates.

========================  ==========  ==========  ===========
Figure                    VDD         VSS         Run
========================  ==========  ==========  ===========
Worst static drop         1.77%       1.47%       signoff-6
Limit                     3%          3%
Power, workload at TT     132.7 mW                signoff-6
========================  ==========  ==========  ===========

The worst VDD drop lies at bank 1's coarse macro on the south edge, and the
worst VSS drop at a cell of bank 0's logic at (87.1, 84.8) um.

Clocks
======

``core_clk`` runs at 900 MHz and ``csr_clk`` at 450 MHz. The two clocks must
come from one source, with ``csr_clk`` divided from it outside the block, so
that every rising edge of ``csr_clk`` falls on a rising edge of ``core_clk``
at the block's pins. The paths between the clocks are timed as synchronous
with the edges coincident at the pins. Any skew between the two pins at the
top level is therefore spent from the slack of those paths, so the top level
must give the two pins one common arrival, and any difference between them,
its own uncertainty included, must lie within the window below.

The worst slacks of the paths in each direction between the clocks are given
in the following table (run views-5: the final database with the delivered
SPEF and the sign-off constraints of functional mode, one corner a
session). They include the block's clock uncertainty of 33 ps for setup and
8 ps for hold.

======================  ======  ========  ========  ========
Paths                   Check   SS (ps)   TT (ps)   FF (ps)
======================  ======  ========  ========  ========
core_clk to csr_clk     setup   +315.3    +540.5    +666.3
core_clk to csr_clk     hold    +70.8     +46.9     +37.9
csr_clk to core_clk     setup   +354.3    +562.1    +687.6
csr_clk to core_clk     hold    +142.2    +84.2     +45.9
======================  ======  ========  ========  ========

The hold slacks bound the window. A ``csr_clk`` pin that arrives early takes
hold slack from the paths from ``csr_clk`` to ``core_clk``, and one that
arrives late from the paths the other way. The window of the ``csr_clk`` pin's
arrival against the ``core_clk`` pin's, negative for earlier, is given in the
following table. The setup slacks allow more at every corner.

======  ==============  ==============
Corner  Earliest (ps)   Latest (ps)
======  ==============  ==============
SS      -142.2          +70.8
TT      -84.2           +46.9
FF      -45.9           +37.9
All     -45.9           +37.9
======  ==============  ==============

Inside the block the ``csr_clk`` tree is built to the insertion delay of the
core tree at the register unit. The insertion delays of run signoff-6 are
given in the following table. The mean arrival is sign-off's, over all
registers of the clock. The least and most are the minimum and maximum clock
tree paths of the timing models of run views-5 (with the derates of
sign-off), at the smallest input transition of their tables. The mean
arrivals of the two clocks differ by at most 5.2 ps, so the one common
arrival of the two pins can be placed so that the block's mean ``core_clk``
arrival lines up with the top level's own registers.

======  ==========  ==========  ==========  ==========  ==========  ==========
Corner  core_clk    core_clk    core_clk    csr_clk     csr_clk     csr_clk
        mean (ps)   least (ps)  most (ps)   mean (ps)   least (ps)  most (ps)
======  ==========  ==========  ==========  ==========  ==========  ==========
SS      486         330         555         489         450         512
TT      361         251         416         361         333         378
FF      290         206         342         284         263         298
======  ==========  ==========  ==========  ==========  ==========  ==========

The largest register skew that sign-off reports is 111.6 ps (run signoff-6).
The skew between the port registers of ``core_clk`` is 55.0 ps at SS, within
the specification's 55.6 ps, and 38.1 and 27.7 ps at TT and FF.

Resets
======

``core_rst_n`` and ``csr_rst_n`` are active low and asynchronous at the pins.
Each is synchronized by two flops of its own clock, and every register of the
block has a synchronous reset, so both clocks must run while a reset is
asserted. The path from each reset pin to its synchronizer is bounded to one
``core_clk`` period. A reset must stay asserted for the minimum lengths given
in the following table.

==============  ========================  ==========
Reset           Cycles of its own clock   Length
==============  ========================  ==========
``core_rst_n``  5 of ``core_clk``         5.56 ns
``csr_rst_n``   4 of ``csr_clk``          8.89 ns
==============  ========================  ==========

The lengths are the specification's (section Resets) for the RTL with the
core reset order of design review case D1, in which the core logic takes the
synchronized core reset two core cycles after the AXI slave. The block of
run signoff-6 carries that change.

Port budgets
============

The port budgets of the specification count from the mean clock arrival at
the block's registers. They are given in the following table.

==============================================  ==========  ========  ==========
Ports                                           Direction   Clock     Delay, max
==============================================  ==========  ========  ==========
``req_valid``, ``req_data``, ``rsp_ready``,     input       core_clk  450 ps
``snp_ready``
``req_ready``, ``rsp_valid``, ``rsp_data``,     output      core_clk  500 ps
``snp_valid``, ``snp_data``
``s_axi_*``                                     both        csr_clk   1,000 ps
``scan_in``, ``scan_out`` 0 to 14               both        core_clk  555.5 ps
``scan_in[15]``, ``scan_out[15]``               both        csr_clk   1,111 ps
==============================================  ==========  ========  ==========

Minimum port delays are 0. The block was signed off with a ``BUFx2`` driving
each input and 10 fF on each output. In the written SDC each budget names as
its reference pin the clock pin of the register whose arrival lies nearest the
mean over all three corners at once. Sign-off chooses that register at each
corner alone, so the written budgets can differ from sign-off's by the
distance between the two registers' arrivals. The timing models hold the
paths behind the ports as setup, hold and clock-to-output arcs relative to the
clock pins, and the top level applies the budgets to them (section
`Timing models`_).

``scan_en`` is a static level: it is held at 0 in functional mode and at 1 in
shift mode, and it has no timing arc in the models. The following inputs are
ignored by design and have no arc either: ``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]``, ``s_axi_wdata[31:4]`` and ``s_axi_wstrb[3:1]``.
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant 0.

Test
====

The block has full scan with 16 chains of ``SDFH`` flops, which shift at
100 MHz with ``scan_en`` at 1. In shift mode ``scan_en`` also opens every clock
gate. Chains 0 to 14 hold ``core_clk`` flops and chain 15 the ``csr_clk``
flops, so both clocks must be pulsed during shift, with coincident edges as in
functional mode. The chain lengths of run signoff-6 (scan shift on the final
netlist) are given in the following table.

================  ============  ======================
Chains            Flops         Pattern at scan_out
================  ============  ======================
0                 1,190         as shifted in
1 to 14           1,191         inverted
15                52            as shifted in
================  ============  ======================

A load takes 1,191 shift cycles, or 11.9 us at 100 MHz. The scan flops pass
the scan input to their inverted output only, so a chain inverts the pattern
once for each flop, and a chain with an odd number of flops delivers it
inverted. ``scan_out`` follows the last flop of its chain, which has no reset,
so it is unknown in functional mode until that flop is written and must not be
read there.

Timing models
=============

Each corner has two timing models of the block, which the top level reads
together as the corner's max and min libraries::

    read_liberty -corner SS -max snoop_filter_SS_late.lib
    read_liberty -corner SS -min snoop_filter_SS_early.lib

The late model serves setup and the early model hold. Both hold the same
setup and hold arcs of the inputs and the same clock tree paths of the clock
pins. In the late model each output's clock-to-output table holds the longest
path from its clock pin, and in the early model the shortest. Each input with
logic behind it has a setup and a hold arc to its clock pin (the reset inputs
a setup arc only), and each clock pin its least and most insertion delay as
clock tree paths. All arcs are measured from the clock pins, so the top level
adds its own clock tree, uncertainty, input drivers and output loads.

The sign-off derates are folded into every arc: 5% early and late on cells
and nets, and 10% on the fakeram macros. Arcs through the fakeram macros rest
on their single typical view and are estimates.

Both models of a corner are written in one session that loads that corner
alone, from the final database with the delivered SPEF, the clocks at the
block's pins and ``scan_en`` at 0. With several corners loaded, the fast model
takes the slow corner's clock-to-output and hides hold misses at the top level.
``write_timing_model`` of OpenROAD 26Q2 leaves the session's derates out of
every arc and writes only the longest clock to output, so the session builds
the models in three steps.

1. Each clock-to-output table is filled from the block's derated timing at the
   table's own load indices, with the longest path for the late model and the
   shortest for the early model. Each index is set as a load outside the
   block, and the SPEF is read again after each change of load: with the
   SPEF read once, a changed port load did not reach the delay of the port's
   driver, and on release 1.0's database ``snp_valid``, whose driver sat
   95 um from its pin, missed the check by 18.8 ps at SS.
2. The min delay of each delay arc in the timing graph is scaled by the early
   derate and its max delay by the late derate, one arc at a time, and the
   derates are then set to 1. The worst setup and hold slacks inside the
   block must be the same before and after, to within 0.5 ps, or the writer
   stops. Timing checks are not scaled, so the libraries give them at each
   path's slews as before. An earlier version scaled the delays in an SDF
   file and read it back. SDF keeps one delay for each output transition,
   so the two arcs of an XOR-type cell were merged. On the database of run
   signoff-2 the FF session then read the worst setup slack 0.6 ps high:
   the path's last XNOR arc was 3.8 ps short and its setup time 3.2 ps
   long. Folded arc by arc, the worst setup and hold slacks of that session
   (434.16 and 11.26 ps) were the same before and after.
3. ``write_timing_model`` then writes the setup, hold and clock tree arcs from
   the derated delays, and the clock-to-output tables of step 1 replace its
   own. Since those tables already hold the wire inside the block, each
   output pin is written with no capacitance. The tool gives an output pin
   the capacitance of that wire, and the timer adds it to the load of the
   model's output, which on release 1.0's database counted ``snp_valid``'s
   9.5 fF twice (14.7 ps at SS).

The models are written without input drivers and without output loads, since
the tool folds an input's driving cell into every arc and an output's load
into every clock-to-output table, and the top level then adds its own on top.
The output transitions are the tool's, from the nominal delays of the driving
cell, and are not derated.

Check against the flat block
----------------------------

Each corner's two models are checked against the flat routed block at that
corner. The check times a few ports of each channel twice, on the final
database with the delivered SPEF and the sign-off derates, and on the two
models alone in a wrapper with the same ports, read as the max and min
libraries. Both sessions put the clocks at the block's pins, set every checked
port delay to 0, hold ``scan_en`` at 0 and load each output with 10 fF. Each
slack is turned into the arc that it measures: the setup and hold times of an
input, and the longest and shortest clock to output of an output. A corner
passes when every arc is within 5 ps of the flat block, below the 8 ps hold
uncertainty.

The models of run signoff-1 as ``write_timing_model`` writes them, one model a
corner, missed the check by up to 291 ps at SS, 226 ps at TT and 191 ps at FF.
Their input arcs lacked the derates, each output held only its longest clock
to output, and each output table counted a 10 fF load twice. The models
written as above (run views-5, on the database of run signoff-6) pass at
every corner, each arc within 0.2 ps of the flat block. The figures are given
in the following table, in picoseconds, with the flat block first and the
models second at each corner.

====================  =========  =======  =======  =======  =======  =======  =======
Port                  Arc        SS                TT                FF
                                 flat     model    flat     model    flat     model
====================  =========  =======  =======  =======  =======  =======  =======
``req_valid``         setup      32.1     32.1     -11.2    -11.2    -32.6    -32.6
``req_valid``         hold       346.3    346.3    263.7    263.7    221.5    221.5
``req_data[0]``       setup      -257.8   -257.8   -204.3   -204.3   -170.8   -170.8
``req_data[0]``       hold       405.3    405.3    305.7    305.7    251.0    251.0
``req_data[63]``      setup      -270.4   -270.4   -217.5   -217.5   -182.4   -182.4
``req_data[63]``      hold       371.0    371.0    287.9    287.9    240.5    240.5
``req_ready``         c2o max    802.6    802.7    582.8    582.8    456.8    456.8
``req_ready``         c2o min    610.7    610.7    447.9    447.9    352.8    352.8
``rsp_ready``         setup      20.4     20.4     -20.9    -20.9    -34.2    -34.2
``rsp_ready``         hold       382.5    382.5    296.6    296.6    248.6    248.6
``rsp_valid``         c2o max    855.0    855.1    625.0    624.9    493.9    493.9
``rsp_valid``         c2o min    592.8    592.9    438.7    438.8    349.1    349.1
``rsp_data[0]``       c2o max    723.0    723.0    528.5    528.5    418.5    418.5
``rsp_data[0]``       c2o min    628.3    628.3    462.7    462.7    364.8    364.8
``rsp_data[89]``      c2o max    632.8    632.8    462.7    462.7    365.0    365.0
``rsp_data[89]``      c2o min    545.7    545.7    402.2    402.2    319.2    319.2
``snp_ready``         setup      -36.9    -36.9    -46.6    -46.6    -47.3    -47.3
``snp_ready``         hold       395.9    395.9    294.4    294.4    237.7    237.7
``snp_valid``         c2o max    942.0    942.0    700.5    700.5    561.0    561.0
``snp_valid``         c2o min    663.9    663.9    494.4    494.4    397.1    397.1
``snp_data[0]``       c2o max    623.2    623.2    455.3    455.3    358.7    358.7
``snp_data[0]``       c2o min    538.4    538.4    396.2    396.2    313.7    313.7
``snp_data[114]``     c2o max    742.7    742.7    545.1    545.0    430.1    430.1
``snp_data[114]``     c2o min    649.4    649.3    476.4    476.3    376.0    376.0
``s_axi_awvalid``     setup      -166.3   -166.3   -143.9   -143.9   -123.2   -123.2
``s_axi_awvalid``     hold       402.6    402.6    305.4    305.4    245.7    245.7
``s_axi_wdata[0]``    setup      -291.9   -291.8   -229.8   -229.8   -187.3   -187.3
``s_axi_wdata[0]``    hold       396.9    396.9    303.3    303.3    245.6    245.6
``s_axi_araddr[11]``  setup      -133.2   -133.2   -109.8   -109.8   -89.5    -89.5
``s_axi_araddr[11]``  hold       390.9    390.9    294.9    294.9    235.9    235.9
``s_axi_awready``     c2o max    833.5    833.5    595.3    595.3    458.1    458.1
``s_axi_awready``     c2o min    619.7    619.7    450.3    450.3    348.7    348.7
``s_axi_bvalid``      c2o max    790.4    790.4    566.8    566.8    435.9    435.9
``s_axi_bvalid``      c2o min    582.2    582.2    423.2    423.2    329.5    329.5
``s_axi_rdata[0]``    c2o max    653.1    653.1    473.9    473.9    368.2    368.2
``s_axi_rdata[0]``    c2o min    572.5    572.5    417.9    417.9    326.3    326.3
``scan_in[0]``        setup      -177.5   -177.5   -128.1   -128.0   -103.5   -103.5
``scan_in[0]``        hold       295.0    295.0    216.6    216.6    176.3    176.3
``scan_in[15]``       setup      -304.0   -304.0   -234.7   -234.7   -191.0   -191.0
``scan_in[15]``       hold       397.8    397.8    305.2    305.2    245.4    245.4
``scan_out[0]``       c2o max    735.5    735.5    536.5    536.5    422.6    422.6
``scan_out[0]``       c2o min    634.1    634.1    465.2    465.2    368.1    368.1
``scan_out[15]``      c2o max    652.4    652.3    475.3    475.3    369.9    369.9
``scan_out[15]``      c2o min    574.8    574.8    419.5    419.5    327.7    327.7
====================  =========  =======  =======  =======  =======  =======  =======

The arcs agree to within 0.1 ps at SS and FF and 0.2 ps at TT. The outputs'
tables are filled at the load indices of the driving cell and read at 10 fF by
linear interpolation or, below the first index, by extrapolation; loads far
from 10 fF were not checked.

Pin-order file and cell-list script
===================================

``pin_order.cfg`` and ``cell_list.py`` are handed over as the build used
them. The cell-list script reads the installed ASAP7 platform of
OpenROAD-flow-scripts and writes the approved list for the checks of the top
level::

    python3 cell_list.py OUTPUT_FOLDER --kit $FLOW_HOME/platforms/asap7

Without ``--kit`` it reads ``$FLOW_HOME/platforms/asap7``. It reads the LVT,
RVT and SLVT cell LEFs and the SS Liberty of each flavour, and writes
``approved.txt``, ``dont_use.txt`` (with ``dont_use.mk`` for make),
``removed.txt`` with the rule that removed each cell, and ``kept_by_name.txt``.
It stops with status 2 if the kit folder or any of its files is missing. It
keeps ``FILLERxp5`` although its name matches the fractional-drive rule,
because it is a one-site spacer with no signal pin and no drive. A check of the
routed block by cell name alone will find it in every row.

Known weaknesses
================

The weaknesses that the top level should know are given in the following
table, with the run or review case that records each.

=============================================  =================================================  ==============
Weakness                                       Consequence for the top level                      Record
=============================================  =================================================  ==============
Timing models checked at 44 arcs of 22 ports   Read both models of a corner, late as max and      views-5
at 10 fF, output tables filled at the          early as min. Output loads far from the checked
driver's load indices, output transitions      10 fF and input slews are not checked. Sign-off
not derated                                    at the top times the block flat
Hold inside the block is +4.9 ps at FF and     Flat timing at the top may read hold inside the    signoff-6
+15.9 ps at SS                                 block a few ps worse than the block alone
The ``csr_clk`` pin may arrive from 45.9 ps    Balance the two pins as one clock, the top         views-5
before to 37.9 ps after the ``core_clk`` pin   level's uncertainty between them included
Port skew of ``core_clk`` is 55.0 ps at SS,    The port budgets count from the mean arrival;      signoff-6
0.5 ps inside the specification's 55.6 ps      the port registers spread to within 0.5 ps of
                                               the bound
The written SDC's budgets name one reference   Shift-mode setup of ``core_rst_n`` reads 19.25 ps  views-5
register chosen over three corners             worse at SS than sign-off's in plain OpenSTA
Timing and power through the fakeram macros    Paths through the macros, the power and the drop   signoff-6
rest on their single typical view and the      are estimates
locked power figure
The block uses 1.77% (VDD) and 1.47% (VSS) of  The chip's grid above the block's straps may add   signoff-6
the 3% drop limit under its feed model         at most the rest, fed at least as densely
``snp_valid`` is driven over 14.6 fF of wire   Its clock-to-output rises with load faster than    views-5
from a buffer inside the block                 the other outputs'
In the RTL of signoff-1, the AXI slave can     A transfer accepted there completes with SLVERR.   D1
accept a transfer in the first two core        Fixed since the RTL of release 1.0, with
cycles of a core reset                         ``core_rst_n`` held for 5 cycles
``EGRESS_DEPTH`` of 10: random traffic can     Sustained random traffic may throttle the          D2
fall to 0.996 requests per cycle               request channel slightly
A ``csr_rst_n`` pulse of one ``csr_clk`` edge  Drive ``csr_rst_n`` for at least its minimum       D3
repeats the last register write                length
``scan_out`` unknown in functional mode        Not to be read outside shift                       specification
=============================================  =================================================  ==============

Release 1.1
===========

Release 1.1 changes only the error log's capture rule (interface, Revisions).
It is not signed off and is not part of this hand-off. Its views of run
views-4 were written on the ECO database of run eco11-1, which was built on
release 1.0, and their port arcs differed from 1.0's by up to +9.1 ps (clock
to output of ``s_axi_awready`` and ``s_axi_bvalid`` at SS).
