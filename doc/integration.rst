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
from run signoff-3, the sign-off of the routed block of release 1.0 from a
clean clone of commit 0fbc533, which ended with ``SIGNOFF PASS`` and an empty
pending list, and from the views that ``make handoff`` built on the same
database (run views-3). Release 1.0.1 changes the bank issue logic only and
is not yet laid out, so its views and figures will replace these. The block meets setup by 18.4 ps and hold by 3.2 ps at its worst
corners, and drops 1.77% on VDD and 1.46% on VSS.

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
following table (views of run views-3, read once by a session script that
is not kept).

=============  ======  ======================  ======================
Mode, corner   Check   Views in OpenSTA (ps)   Sign-off (ps)
=============  ======  ======================  ======================
func, SS       setup   +18.37                  +18.37
func, SS       hold    +8.23                   +8.23
func, FF       setup   +297.99                 +299.03
func, FF       hold    +3.17                   +3.17
shift, SS      setup   +504.39                 +498.63
shift, SS      hold    +24.76                  +8.23
=============  ======  ======================  ======================

The setup figure at FF differs by 1.0 ps, because the written budgets name a
reference register chosen over all three corners at once. In shift mode the
worst setup path is the bound from ``core_rst_n`` to its synchronizer, which
reads 5.8 ps better in the written SDC; the cause of that difference was not
read. In shift mode plain OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, so the registers behind the gates are not
timed there, and the worst hold path, which lies behind a gate, is not seen.
Sign-off times those registers. A top level that times shift mode in
OpenSTA must allow for it. TT was not read this way.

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
run views-3 (the abstract of signoff-3's database, the same as in signoff-1)
are given in the following table, with coordinates of the pin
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
it (pin check of the routed-database script in run signoff-3).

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
feed model the block uses 1.77% (12.4 mV) on VDD and 1.46% (10.3 mV) on VSS
between its M9 straps and its cells, so 1.23% (8.6 mV) on VDD and 1.54%
(10.8 mV) on VSS of that limit are left for any drop that the chip's grid
adds between the bumps and the block's straps. The drops of the levels add, so
the chip must feed the block from bumps that land on its straps at least as
densely as the feed model, and keep its own drop between the bumps and the
straps within that share. The figures of run signoff-3 are given in the
following table. They rest on the fixed power figure of each macro and on a
workload activity from a run without cell delays, so they are estimates.

========================  ==========  ==========  ===========
Figure                    VDD         VSS         Run
========================  ==========  ==========  ===========
Worst static drop         1.77%       1.46%       signoff-3
Limit                     3%          3%
Power, workload at TT     132.7 mW                signoff-3
========================  ==========  ==========  ===========

The worst drop of both rails lies at bank 1's coarse macro on the south
edge.

Clocks
======

``core_clk`` runs at 900 MHz and ``csr_clk`` at 450 MHz. The two clocks must
come from one source, with ``csr_clk`` divided from it outside the block, so
that every rising edge of ``csr_clk`` falls on a rising edge of ``core_clk``
at the block's pins. The paths between the clocks are timed as synchronous
with the edges coincident at the pins. Any skew between the two pins at the
top level is therefore spent from the slack of those paths, and the top level
must balance the two pins as one clock.

Inside the block the ``csr_clk`` tree is built to the insertion delay of the
core tree at the register unit. The insertion delays of run signoff-3 are given
in the following table. The mean arrival is sign-off's, over all registers of
the clock. The least and most are the minimum and maximum clock tree paths of
the timing models of run views-3 (with the derates of sign-off), at the
smallest input transition of their tables. The top level's clock tree should
give the two pins one common arrival, placed so that the block's mean
``core_clk`` arrival lines up with its own registers.

======  ==========  ==========  ==========  ==========  ==========  ==========
Corner  core_clk    core_clk    core_clk    csr_clk     csr_clk     csr_clk
        mean (ps)   least (ps)  most (ps)   mean (ps)   least (ps)  most (ps)
======  ==========  ==========  ==========  ==========  ==========  ==========
SS      517         354         590         513         474         538
TT      385         265         446         378         350         397
FF      310         213         364         298         276         313
======  ==========  ==========  ==========  ==========  ==========  ==========

The largest register skew that sign-off reports is 121.7 ps (run signoff-3).
The skew between the port registers of ``core_clk`` is 49.8 ps at SS, within
the specification's 55.6 ps.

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
run signoff-3 carries that change.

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
functional mode. The chain lengths of run signoff-3 (scan shift on the final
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
   driver, and ``snp_valid``, whose driver sits 95 um from its pin, missed
   the check by 18.8 ps at SS.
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
   model's output, which counted ``snp_valid``'s 9.5 fF twice (14.7 ps at
   SS).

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
written as above (run views-3, on the database of run signoff-3) pass at
every corner, each arc within 0.1 ps of the flat block. The figures are given
in the following table, in picoseconds, with the flat block first and the
models second at each corner.

====================  =========  =======  =======  =======  =======  =======  =======
Port                  Arc        SS                TT                FF
                                 flat     model    flat     model    flat     model
====================  =========  =======  =======  =======  =======  =======  =======
``req_valid``         setup      19.7     19.7     -13.9    -13.9    -32.1    -32.1
``req_valid``         hold       425.5    425.5    316.4    316.4    254.2    254.2
``req_data[0]``       setup      -289.2   -289.2   -226.8   -226.8   -188.6   -188.5
``req_data[0]``       hold       422.6    422.7    320.8    320.8    262.6    262.6
``req_data[63]``      setup      -265.5   -265.5   -216.1   -216.1   -183.7   -183.7
``req_data[63]``      hold       392.9    392.9    299.8    299.8    249.8    249.8
``req_ready``         c2o max    1028.5   1028.5   759.5    759.5    598.6    598.6
``req_ready``         c2o min    613.2    613.2    447.2    447.2    352.5    352.5
``rsp_ready``         setup      -10.1    -10.1    -38.2    -38.2    -50.0    -49.9
``rsp_ready``         hold       413.6    413.7    318.8    318.7    266.1    266.0
``rsp_valid``         c2o max    1018.3   1018.3   744.1    744.1    581.1    581.1
``rsp_valid``         c2o min    631.1    631.1    463.2    463.2    367.4    367.5
``rsp_data[0]``       c2o max    731.9    731.8    530.2    530.2    416.9    416.9
``rsp_data[0]``       c2o min    635.8    635.8    465.3    465.3    366.1    366.1
``rsp_data[89]``      c2o max    693.1    693.2    503.1    503.1    395.3    395.3
``rsp_data[89]``      c2o min    598.8    598.7    438.6    438.6    346.7    346.7
``snp_ready``         setup      4.3      4.3      -8.7     -8.7     -12.3    -12.3
``snp_ready``         hold       379.0    379.0    278.5    278.5    221.9    221.9
``snp_valid``         c2o max    999.9    999.9    746.5    746.6    594.1    594.1
``snp_valid``         c2o min    658.9    658.9    492.2    492.3    396.1    396.2
``snp_data[0]``       c2o max    666.5    666.5    488.3    488.3    385.8    385.8
``snp_data[0]``       c2o min    576.4    576.4    425.0    425.0    337.5    337.5
``snp_data[114]``     c2o max    803.1    803.1    593.0    593.0    475.0    474.9
``snp_data[114]``     c2o min    695.9    695.8    517.2    517.2    411.5    411.5
``s_axi_awvalid``     setup      -179.5   -179.5   -154.3   -154.3   -131.6   -131.6
``s_axi_awvalid``     hold       423.2    423.2    320.5    320.5    258.1    258.1
``s_axi_wdata[0]``    setup      -307.8   -307.8   -241.4   -241.4   -196.2   -196.3
``s_axi_wdata[0]``    hold       415.1    415.1    316.6    316.6    256.1    256.1
``s_axi_araddr[11]``  setup      -134.8   -134.8   -105.6   -105.6   -85.4    -85.4
``s_axi_araddr[11]``  hold       413.6    413.6    312.7    312.7    249.8    249.8
``s_axi_awready``     c2o max    818.6    818.6    590.4    590.4    456.2    456.2
``s_axi_awready``     c2o min    648.1    648.2    470.6    470.6    364.3    364.3
``s_axi_bvalid``      c2o max    769.3    769.3    555.7    555.7    429.8    429.8
``s_axi_bvalid``      c2o min    606.0    606.0    440.7    440.7    343.1    343.2
``s_axi_rdata[0]``    c2o max    678.7    678.7    492.9    493.0    383.4    383.4
``s_axi_rdata[0]``    c2o min    594.5    594.5    434.6    434.6    339.6    339.7
``scan_in[0]``        setup      -230.5   -230.5   -175.1   -175.1   -145.6   -145.6
``scan_in[0]``        hold       354.2    354.2    268.9    268.8    223.5    223.5
``scan_in[15]``       setup      -324.3   -324.3   -249.6   -249.6   -202.6   -202.6
``scan_in[15]``       hold       421.1    421.1    322.5    322.5    259.0    259.0
``scan_out[0]``       c2o max    781.5    781.5    572.9    572.9    453.7    453.7
``scan_out[0]``       c2o min    681.9    681.9    500.9    500.9    397.7    397.7
``scan_out[15]``      c2o max    682.6    682.6    497.2    497.2    387.3    387.3
``scan_out[15]``      c2o min    601.5    601.5    439.4    439.4    343.2    343.2
====================  =========  =======  =======  =======  =======  =======  =======

The arcs agree to the report's 0.1 ps at every corner. The outputs' tables
are filled at the load indices of the driving cell and read at 10 fF by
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
Timing models checked at 44 arcs of 22 ports   Read both models of a corner, late as max and      views-3
at 10 fF, output tables filled at the          early as min. Output loads far from the checked
driver's load indices, output transitions      10 fF and input slews are not checked. Sign-off
not derated                                    at the top times the block flat
Hold inside the block is +3.2 ps at FF and     Flat timing at the top may read hold inside the    signoff-3
+8.2 ps at SS                                  block a few ps worse than the block alone
Timing and power through the fakeram macros    Paths through the macros, the power and the drop   signoff-3
rest on their single typical view and the      are estimates
locked power figure
The block uses 1.77% (VDD) and 1.46% (VSS) of  The chip's grid above the block's straps may add   signoff-3
the 3% drop limit under its feed model         at most the rest, fed at least as densely
``snp_valid`` is driven over 95 um of wire     Its clock-to-output rises with load faster than    views-3
from a buffer inside the block (9.5 fF)        the other outputs'
In the RTL of signoff-1, the AXI slave can     A transfer accepted there completes with SLVERR.   D1
accept a transfer in the first two core        Fixed in the RTL of signoff-3, with
cycles of a core reset                         ``core_rst_n`` held for 5 cycles
``EGRESS_DEPTH`` of 10: random traffic can     Sustained random traffic may throttle the          D2
fall to 0.996 requests per cycle               request channel slightly
A ``csr_rst_n`` pulse of one ``csr_clk`` edge  Drive ``csr_rst_n`` for at least its minimum       D3
repeats the last register write                length
``scan_out`` unknown in functional mode        Not to be read outside shift                       specification
=============================================  =================================================  ==============

Release 1.1
===========

Release 1.1 changes only the error log's capture rule (interface, ERR_LOG).
It is not signed off and is not part of this hand-off. Its views of run
views-4 were written on the ECO database of run eco11-1, which was built on
release 1.0, and their port arcs differed from 1.0's by up to +9.1 ps (clock
to output of ``s_axi_awready`` and ``s_axi_bvalid`` at SS).
