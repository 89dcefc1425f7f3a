==============================================
Quoll-SF snoop filter: integration notes
==============================================

.. sectnum::
   :depth: 2

Block
=====

``snoop_filter`` is delivered as a hardened block on ASAP7 for the home slice
of the chip. It is one level, with its 20 SRAM macros inside. Its function and
ports are defined by the interface and its implementation by the
specification. These notes give what the top level needs to place, connect,
time and check it.

Hand-off views
==============

``make handoff`` builds the views from the routed database into
``build/views/``. They are listed in the following table.

===============================  ==============================================================
File                             Content
===============================  ==============================================================
``snoop_filter.gds``             Layout streamed from the final database. The fakeram macros are
                                 empty cells, as the kit ships them
``snoop_filter.lef``             Abstract with every signal pin, the M9 supply pins and one
                                 obstruction per layer over the block
``snoop_filter_slow.lib``        Timing model at SS, 0.63 V, 100 C, from the slow extraction
``snoop_filter_fast.lib``        Timing model at FF, from the fast extraction
``snoop_filter.v``               Netlist without fill, tap and decap cells
``snoop_filter_slow.spef``,      Parasitics from the platform's extraction rules, which have one
``snoop_filter_fast.spef``       process corner, so both files hold the same values
``snoop_filter.sdc``             Functional constraints as sign-off reads them, written out
===============================  ==============================================================

The views of run signoff-1 come from a block that is not signed off. It
misses setup by 24.1 ps and hold by up to 19.0 ps inside the block, and the
items still failing stand in ``signoff/pending``. These views serve the top
level's floorplan and early timing. They do not serve its sign-off.

Each timing model is written in a session with only its own corner loaded,
from constraints without a driving cell on the inputs. The models contain the
5% OCV derates and the 10% derate on the SRAMs' single typical view, so the top
level must not derate the block again. Figures that rest on the fakeram
timing views are estimates.

The approved cell list is written at build time by ``scripts/cell_list.py``.
It keeps ``FILLERxp5`` although its name matches the fractional-drive rule,
because it is a one-site spacer with no signal pin and no drive. A check of
the routed block by cell name alone will find it in every row.

Physical
========

The die is 443.16 by 222.16 um. The request, response and snoop pins lie on
the north edge on M5 in the order of ``flow/pin_order.cfg``, and the AXI4-Lite,
clock, reset and scan pins on the west edge on M4. Signals use M1 to M7. M8
and M9 carry power only, and the block's supply pins are its M9 straps of VDD
and VSS, 1.6 um wide at a pitch of 21.6 um for each net. The top level joins
them where its own M9 or bumps cross them and routes no signal over the block
above M7.

The block's IR drop was analysed with 28 VDD and 27 VSS feed points at a 40 um
bump pitch (``signoff/power_sources.toml``). A top level that feeds the block
more sparsely must analyse its own drop, since the drops of the levels add.

Clocks and timing
=================

``core_clk`` runs at 900 MHz and ``csr_clk`` at 450 MHz. The two clocks must
come from one source, with every rising edge of ``csr_clk`` on a rising edge
of ``core_clk`` at the pins, because paths between them are timed as
synchronous. Inside the block ``csr_clk`` is delayed to the insertion delay of
the core tree (about 550 ps at SS), so the top level sees the same latency on
both clocks.

Port budgets count from the mean clock arrival at the block's registers. The
specification's budgets are given in the following table.

=====================================  =========  =========
Ports                                  Input      Output
=====================================  =========  =========
``req_*``, ``rsp_*``, ``snp_*``        450 ps     500 ps
``s_axi_*``                            1,000 ps   1,000 ps
``scan_in`` and ``scan_out`` 0 to 14   555.5 ps   555.5 ps
``scan_in`` and ``scan_out`` 15        1,111 ps   1,111 ps
=====================================  =========  =========

Minimum port delays are 0. The resets are asynchronous at the pins and
synchronized inside, and must stay asserted for the minimum lengths that the
interface gives.

Test
====

``scan_en`` is held at 0 in functional mode and at 1 in shift mode, where it
also opens every clock gate. The 16 chains shift at 100 MHz. Chains 0 to 14
hold ``core_clk`` flops and chain 15 the ``csr_clk`` flops, so both clocks
must be pulsed during shift. A chain inverts the shifted data once for each
flop, because the scan flops have only an inverted output. ``scan_out`` follows
the last flop of its chain, which has no reset, so it is unknown in functional
mode until that flop is written and must not be read there.

The following inputs are ignored by design and have no timing arc in the
models: ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:4]``,
``s_axi_wstrb[3:1]``, and ``scan_en`` in functional mode.
