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
``snoop_filter_SS.lib``        Timing model at SS, 0.63 V, 100 C
``snoop_filter_TT.lib``        Timing model at TT, 0.70 V, 25 C
``snoop_filter_FF.lib``        Timing model at FF, 0.77 V, 0 C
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

The timing models fail their check against the flat block (section
`Timing models`_), so ``make handoff`` stops at that check, with the figures
in ``build/views/check/``.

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
20 macros lie in four bank columns against the south edge
and the standard cells fill the channels between them and a strip of about
52 um along the north edge. The top level routes no signal over the block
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
the timing models. The top level's clock tree should place each pin's arrival
so that the block's mean arrivals line up with its own registers.

======  ==========  ==========  ==========  ==========  ==========  ==========
Corner  core_clk    core_clk    core_clk    csr_clk     csr_clk     csr_clk
        mean (ps)   least (ps)  most (ps)   mean (ps)   least (ps)  most (ps)
======  ==========  ==========  ==========  ==========  ==========  ==========
SS      481         353         542         536         523         535
TT      356         266         400         395         386         395
FF      286         216         320         311         305         311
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

Each timing model is written by ``write_timing_model`` of OpenROAD 26Q2 from
the final database with the delivered SPEF, in a session that loads only its
own corner. With several corners loaded, the fast model takes the slow
corner's clock-to-output and hides hold misses at the top level. The
functional constraints are read without the driving cells of the inputs, so
the input arcs hold no driver delay, and the top level adds its own drivers.
Each input with logic behind it has a setup and a hold arc to its clock pin
(the reset inputs a setup arc only), each output one clock-to-output arc, and each clock pin its least and most
insertion delay as clock tree paths.

The check below found two limits of the models as the tool writes them, and
each model's header states both.

* The input arcs are nominal at their corner. The tool leaves the 5% derates
  on cells and nets and the 10% derate on the fakeram macros out of them,
  although the session reads them: the arcs equal those of the flat block
  timed without derates to within 0.1 ps (SS, run signoff-1). Setup and hold
  of the inputs therefore read 21 to 47 ps optimistic at SS.
* Each output has one arc, which holds the longest clock to output. The
  shortest is not modelled, so a hold check at the top level on a block output
  reads optimistic, by up to 278 ps at ``req_ready`` (SS, run signoff-1).

A derate set on the block's instance at the top level scales each arc as a
whole and does not reproduce the derates inside, whose share of an arc
depends on the clock and data paths behind it. The models therefore serve the
top level's floorplan and early timing, with the differences below as margin.
The top level's sign-off must time the block flat, from the delivered netlist
and SPEF with the block's written SDC, as sign-off times a hierarchy. Arcs
through the fakeram macros rest on their single typical view and are
estimates.

Check against the flat block
----------------------------

Each model is checked against the flat routed block at its corner. The check
times a few ports of each channel twice, on the final database with the
delivered SPEF and the sign-off derates, and on the model alone in a wrapper
with the same ports. Both sessions put the clocks at the block's pins, set
every checked port delay to 0, hold ``scan_en`` at 0 and load each output with
10 fF. Each slack is turned into the arc that it measures: the setup and hold
times of an input, and the longest and shortest clock to output of an output.
A model passes when every arc is within 5 ps of the flat block, below the
8 ps hold uncertainty. The models of run signoff-1 fail the check at every
corner, for the two reasons above. The figures are given in the following
table, in picoseconds, with the flat block first and the model second at each
corner.

====================  =========  =======  =======  =======  =======  =======  =======
Port                  Arc        SS                TT                FF
                                 flat     model    flat     model    flat     model
====================  =========  =======  =======  =======  =======  =======  =======
``req_valid``         setup      -1.9     -42.9    -28.2    -58.0    -39.0    -62.6
``req_valid``         hold       363.0    341.9    273.6    257.9    220.6    208.0
``req_data[0]``       setup      -263.0   -293.6   -205.6   -227.9   -170.2   -187.7
``req_data[0]``       hold       416.8    388.2    310.6    289.5    253.1    236.3
``req_data[63]``      setup      -234.9   -266.9   -193.9   -216.9   -166.2   -184.1
``req_data[63]``      hold       350.6    319.2    270.0    246.6    227.5    209.2
``req_ready``         c2o max    877.9    863.5    653.0    639.8    524.9    512.5
``req_ready``         c2o min    581.4    859.3    426.1    634.9    335.6    508.9
``rsp_ready``         setup      107.6    61.0     31.1     -1.9     -7.7     -33.0
``rsp_ready``         hold       351.2    321.6    274.9    253.0    232.4    214.9
``rsp_valid``         c2o max    944.2    926.1    708.4    692.1    573.9    558.7
``rsp_valid``         c2o min    615.1    905.8    453.3    679.4    359.0    550.1
``rsp_data[0]``       c2o max    741.7    734.2    542.8    533.7    431.2    423.1
``rsp_data[0]``       c2o min    646.9    723.7    476.2    533.1    376.5    419.1
``rsp_data[89]``      c2o max    656.8    652.0    478.4    472.9    376.5    370.8
``rsp_data[89]``      c2o min    570.7    641.5    418.1    468.8    330.7    369.2
``snp_ready``         setup      17.8     -21.8    1.0      -28.1    -3.9     -27.3
``snp_ready``         hold       303.1    270.9    224.9    200.3    184.2    164.8
``snp_valid``         c2o max    869.2    836.4    677.2    651.1    569.1    546.9
``snp_valid``         c2o min    584.3    825.3    442.2    640.8    361.6    536.1
``snp_data[0]``       c2o max    594.8    593.3    443.9    440.2    357.4    352.9
``snp_data[0]``       c2o min    512.4    584.0    385.5    437.0    312.3    352.0
``snp_data[114]``     c2o max    706.7    700.4    525.2    517.1    422.4    414.4
``snp_data[114]``     c2o min    613.0    691.4    458.9    516.5    367.9    412.0
``s_axi_awvalid``     setup      -199.2   -238.8   -168.5   -196.6   -142.7   -164.4
``s_axi_awvalid``     hold       446.8    414.0    337.6    313.7    271.2    252.6
``s_axi_wdata[0]``    setup      -328.6   -362.1   -257.2   -281.3   -209.0   -227.8
``s_axi_wdata[0]``    hold       438.4    405.7    335.3    311.1    270.7    251.9
``s_axi_araddr[11]``  setup      -144.2   -186.5   -112.8   -143.8   -89.8    -114.3
``s_axi_araddr[11]``  hold       415.6    381.0    314.6    289.4    252.3    232.6
``s_axi_awready``     c2o max    803.7    788.6    580.8    569.3    448.7    439.3
``s_axi_awready``     c2o min    663.1    785.3    482.0    566.2    373.5    436.6
``s_axi_bvalid``      c2o max    756.4    742.6    547.8    537.3    424.2    415.6
``s_axi_bvalid``      c2o min    638.8    738.1    464.9    535.1    361.1    414.3
``s_axi_rdata[0]``    c2o max    716.9    709.6    520.8    513.5    404.0    397.2
``s_axi_rdata[0]``    c2o min    629.9    701.5    459.2    509.9    357.6    395.7
``scan_in[0]``        setup      -143.2   -175.9   -105.0   -130.3   -84.7    -105.7
``scan_in[0]``        hold       259.4    226.2    193.1    167.5    159.2    137.9
``scan_in[15]``       setup      -342.1   -375.1   -264.6   -288.3   -215.7   -234.1
``scan_in[15]``       hold       447.8    415.4    341.1    317.0    274.6    256.0
``scan_out[0]``       c2o max    641.1    662.4    471.3    482.5    375.1    380.9
``scan_out[0]``       c2o min    554.7    640.1    409.7    471.3    327.3    375.1
``scan_out[15]``      c2o max    704.1    724.1    513.2    523.7    400.1    405.6
``scan_out[15]``      c2o min    616.6    706.1    451.3    514.6    353.4    401.0
====================  =========  =======  =======  =======  =======  =======  =======

The input arcs differ from the flat block by about 5% of the clock and data
paths behind them, which is the derate that the tool leaves out. At
``req_ready``, ``rsp_valid`` and ``snp_valid`` a second, much shorter register
path reaches the pin, so their shortest clock to output lies 280 to 330 ps
below the longest at SS, and the model holds the longest alone.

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
Timing models without the sign-off derates     Early timing only, with the check's differences    signoff-1
on input arcs, one arc for each output          as margin. Sign-off at the top times the block
                                                flat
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
