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
from run signoff-1, the first full sign-off of the routed block, and from the
views that ``make handoff`` built on its database. That run
ended with ``SIGNOFF FAIL``. The block misses setup by 24.1 ps and hold by up
to 19.0 ps inside, its VSS drop is 3.22% against 3%, and the items still open
stand in ``signoff/pending``. The views serve the top level's floorplan,
power plan and early timing, not its sign-off.

The rebuilt block with the closure fixes (run signoff-2) meets setup and hold
at every corner (+3.8 ps and +3.3 ps at the worst), drops 1.77% on VDD and
1.46% on VSS, and has a port buffer on every output. Its routing and GDS
checks failed on patch wires that the ECO stage dropped, so its views were
not built, and the figures below stay those of signoff-1 until they are.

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
following table (views of run signoff-1).

=============  ======  ======================  ======================
Mode, corner   Check   Views in OpenSTA (ps)   Sign-off (ps)
=============  ======  ======================  ======================
func, SS       setup   -24.12                  -24.12
func, SS       hold    -18.98                  -18.98
func, FF       setup   +287.38                 +285.65
func, FF       hold    -11.39                  -11.39
shift, SS      setup   +482.42                 +482.36
shift, SS      hold    -9.11                   -18.98
=============  ======  ======================  ======================

The setup figure at FF differs by 1.7 ps, because the written budgets name a
reference register chosen over all three corners at once. In shift mode plain
OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so the registers behind the gates are not timed there, and the worst
hold miss, which lies behind a gate, is not seen. Sign-off times those
registers. A top level that times shift mode in OpenSTA must allow for it.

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
run signoff-1 are given in the following table, with coordinates of the pin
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
``scan_in[n]``, ``scan_out[n]``,       West    M4     32     y = 141.1 to 6.1, pitch
n = 0 to 14                                                  4.656, ``scan_in`` first
=====================================  ======  =====  =====  ========================

The order within each edge is that of ``pin_order.cfg``, which lists one port
bit a line under ``#N`` (west to east) and ``#W`` (north to south). The file is
handed over as the build used it, and the routed database was checked against
it (pin check of the routed-database script in run signoff-1).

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

The specification's limit is 3% of 0.63 V per rail, and the block spends all
of it between its M9 pins and its cells, because its grid was planned as one
level. The drops of the levels add, so the share of the chip's budget left for
anything above the block's M9 is nothing. The chip must therefore feed the
block from bumps that land directly on its straps, at least as densely as the
feed model above. A chip grid or package that adds drop of its own between the
bumps and the block's straps must be taken out of the block's share, and the
block has no margin for it today. The figures of run signoff-1 are given in the
following table. They rest on the fixed power figure of each macro and on a
workload activity from a run without cell delays, so they are estimates.

========================  ==========  ==========  ===========
Figure                    VDD         VSS         Run
========================  ==========  ==========  ===========
Worst static drop         2.36%       3.22%       signoff-1
Limit                     3%          3%
Power, workload at TT     132.7 mW                signoff-1
========================  ==========  ==========  ===========

The worst VSS drop lies at bank 1's coarse macro on the south edge, the point
farthest from the VSS feed points.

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
core tree at the register unit. The insertion delays of run signoff-1 are given
in the following table. The mean arrival is sign-off's, over all registers of
the clock. The least and most are the minimum and maximum clock tree paths of
the timing models (early and late, with the derates of sign-off). The top level's clock tree should place each pin's arrival
so that the block's mean arrivals line up with its own registers.

======  ==========  ==========  ==========  ==========  ==========  ==========
Corner  core_clk    core_clk    core_clk    csr_clk     csr_clk     csr_clk
        mean (ps)   least (ps)  most (ps)   mean (ps)   least (ps)  most (ps)
======  ==========  ==========  ==========  ==========  ==========  ==========
SS      481         335         569         536         497         561
TT      356         252         420         395         367         415
FF      286         205         336         311         290         327
======  ==========  ==========  ==========  ==========  ==========  ==========

The largest register skew that sign-off reports is 127 ps (run signoff-1).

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
synchronized core reset two core cycles after the AXI slave. The block of run
signoff-1 predates that change and needs 4 cycles of each clock, so a top
level that holds ``core_rst_n`` for 5 core cycles serves both.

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
functional mode. The chain lengths of run signoff-1 are given in the following
table.

================  ============  ======================
Chains            Flops         Pattern at scan_out
================  ============  ======================
0, 5, 10          1,190         as shifted in
1 to 4, 6 to 9,   1,191         inverted
11 to 14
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
   shortest for the early model.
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
   own.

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
written as above pass at every corner. The figures are given in the following
table, in picoseconds, with the flat block first and the models second at
each corner.

====================  =========  =======  =======  =======  =======  =======  =======
Port                  Arc        SS                TT                FF
                                 flat     model    flat     model    flat     model
====================  =========  =======  =======  =======  =======  =======  =======
``req_valid``         setup      -1.9     -1.9     -28.2    -28.2    -39.0    -39.0
``req_valid``         hold       363.0    363.0    273.6    273.6    220.6    220.5
``req_data[0]``       setup      -263.0   -263.0   -205.6   -205.6   -170.2   -170.2
``req_data[0]``       hold       416.8    416.8    310.6    310.6    253.1    253.1
``req_data[63]``      setup      -234.9   -234.9   -193.9   -193.9   -166.2   -166.2
``req_data[63]``      hold       350.6    350.7    270.0    270.0    227.5    227.5
``req_ready``         c2o max    877.9    877.4    653.0    652.5    524.9    524.4
``req_ready``         c2o min    581.4    581.0    426.1    425.8    335.6    335.1
``rsp_ready``         setup      107.6    107.6    31.1     31.1     -7.7     -8.5
``rsp_ready``         hold       351.2    351.3    274.9    274.9    232.4    232.4
``rsp_valid``         c2o max    944.2    941.7    708.4    706.1    573.9    571.6
``rsp_valid``         c2o min    615.1    613.2    453.3    451.5    359.0    356.9
``rsp_data[0]``       c2o max    741.7    741.1    542.8    542.3    431.2    430.7
``rsp_data[0]``       c2o min    646.9    646.4    476.2    475.7    376.5    376.0
``rsp_data[89]``      c2o max    656.8    654.6    478.4    476.3    376.5    374.5
``rsp_data[89]``      c2o min    570.7    569.0    418.1    416.5    330.7    329.1
``snp_ready``         setup      17.8     17.5     1.0      0.5      -3.9     -3.9
``snp_ready``         hold       303.1    303.1    224.9    224.9    184.2    184.2
``snp_valid``         c2o max    869.2    868.5    677.2    676.4    569.1    568.3
``snp_valid``         c2o min    584.3    583.6    442.2    441.5    361.6    360.9
``snp_data[0]``       c2o max    594.8    594.1    443.9    443.2    357.4    356.9
``snp_data[0]``       c2o min    512.4    511.8    385.5    385.0    312.3    311.7
``snp_data[114]``     c2o max    706.7    706.0    525.2    524.7    422.4    421.8
``snp_data[114]``     c2o min    613.0    612.5    458.9    458.3    367.9    367.3
``s_axi_awvalid``     setup      -199.2   -199.2   -168.5   -168.5   -142.7   -142.7
``s_axi_awvalid``     hold       446.8    446.8    337.6    337.6    271.2    271.2
``s_axi_wdata[0]``    setup      -328.6   -328.6   -257.2   -257.2   -209.0   -209.0
``s_axi_wdata[0]``    hold       438.4    438.4    335.3    335.3    270.7    270.7
``s_axi_araddr[11]``  setup      -144.2   -144.6   -112.8   -113.5   -89.8    -89.8
``s_axi_araddr[11]``  hold       415.6    415.6    314.6    314.6    252.3    252.3
``s_axi_awready``     c2o max    803.7    803.3    580.8    580.3    448.7    448.2
``s_axi_awready``     c2o min    663.1    662.7    482.0    481.5    373.5    373.1
``s_axi_bvalid``      c2o max    756.4    756.0    547.8    547.3    424.2    423.7
``s_axi_bvalid``      c2o min    638.8    638.4    464.9    464.5    361.1    360.7
``s_axi_rdata[0]``    c2o max    716.9    716.3    520.8    520.2    404.0    403.4
``s_axi_rdata[0]``    c2o min    629.9    629.4    459.2    458.7    357.6    357.1
``scan_in[0]``        setup      -143.2   -143.2   -105.0   -105.0   -84.7    -84.7
``scan_in[0]``        hold       259.4    259.4    193.1    193.1    159.2    159.2
``scan_in[15]``       setup      -342.1   -342.1   -264.6   -264.5   -215.7   -215.7
``scan_in[15]``       hold       447.8    447.8    341.1    341.1    274.6    274.6
``scan_out[0]``       c2o max    641.1    644.9    471.3    471.7    375.1    373.7
``scan_out[0]``       c2o min    554.7    556.3    409.7    409.7    327.3    326.3
``scan_out[15]``      c2o max    704.1    707.1    513.2    513.8    400.1    399.4
``scan_out[15]``      c2o min    616.6    617.9    451.3    451.4    353.4    352.8
====================  =========  =======  =======  =======  =======  =======  =======

The input arcs agree to within 1 ps. The larger differences lie at the
outputs, where the models interpolate linearly between the load indices of
each output's driving cell, 5.76 and 11.52 fF around the checked 10 fF. The
largest, 3.8 ps at SS, is at ``scan_out[0]``, whose net also feeds logic
inside the block.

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
Timing models checked at 44 arcs of 22 ports   Read both models of a corner, late as max and      signoff-1
at 10 fF, output tables interpolated between   early as min. Output loads far from the checked
the driver's load indices, output transitions  10 fF and input slews are not checked. Sign-off
not derated                                    at the top times the block flat
Setup misses by 24.1 ps at SS inside bank 3    None at the ports. The block's own closure is      signoff-1
and bank 2 (tag stage to vector stage)         open, and paths through the macros are estimates
Hold misses at SS, TT and FF, up to 19.0 ps,   None at the ports. The views may change once the   signoff-1
on scan links and CSR read data                misses are repaired
VSS drop of 3.22% against 3%                   The chip must feed the block at least as densely   signoff-1
                                               as the feed model, with no drop of its own
Slew over the Liberty limit at 245 pins (SS),  The models were written from these nets as they    signoff-1
clock-pin slew of 68.5 ps at one pin (TT)      are
13 of 16 ``scan_out`` ports driven straight    Load on ``scan_out`` adds to a net that also       signoff-1
from a flop's net that also feeds logic        feeds logic, so it should stay near 10 fF
12 M4 spacing markers at stacked macros        The GDS is not clean of routing markers            signoff-1
In the RTL of signoff-1, the AXI slave can     A transfer accepted there completes with SLVERR.   D1
accept a transfer in the first two core        Fixed in the RTL since, with ``core_rst_n``
cycles of a core reset                         held for 5 cycles
``EGRESS_DEPTH`` of 10: random traffic can     Sustained random traffic may throttle the          D2
fall to 0.996 requests per cycle               request channel slightly
A ``csr_rst_n`` pulse of one ``csr_clk`` edge  Drive ``csr_rst_n`` for at least its minimum       D3
repeats the last register write                length
``scan_out`` unknown in functional mode        Not to be read outside shift                       specification
=============================================  =================================================  ==============
