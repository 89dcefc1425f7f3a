=======
views-5
=======

``make -o final -j2 views views-check views-clocks`` at commit 72aa755 on
the final database of signoff-6, beside that sign-off run, in 30 min. Each
Liberty model, the check of each corner and the report between the clocks
ran in a session of its own that loads one corner.

Models against the flat block
=============================

Each corner's two models passed the check against the flat block at 5 ps::

    Corner SS, largest difference 0.1 ps, tolerance 5.0 ps, PASS
    Corner TT, largest difference 0.2 ps, tolerance 5.0 ps, PASS
    Corner FF, largest difference 0.1 ps, tolerance 5.0 ps, PASS

``flow/views_tables.py build/views/check`` printed the 44 arcs as the
integration notes' table (section Timing models).

Paths between the clocks
========================

``make views-clocks`` timed the final database with the delivered SPEF and
the sign-off constraints of functional mode. The worst slacks of the paths
between the clocks, and the window in which the ``csr_clk`` pin may arrive
against the ``core_clk`` pin (negative for earlier) that they give, are in
the following tables.

======================  ======  ========  ========  ========
Paths                   Check   SS (ps)   TT (ps)   FF (ps)
======================  ======  ========  ========  ========
core_clk to csr_clk     setup   +315.3    +540.5    +666.3
core_clk to csr_clk     hold    +70.8     +46.9     +37.9
csr_clk to core_clk     setup   +354.3    +562.1    +687.6
csr_clk to core_clk     hold    +142.2    +84.2     +45.9
======================  ======  ========  ========  ========

======  ==============  ==============
Corner  Earliest (ps)   Latest (ps)
======  ==============  ==============
SS      -142.2          +70.8
TT      -84.2           +46.9
FF      -45.9           +37.9
All     -45.9           +37.9
======  ==============  ==============

The worst hold paths are ``u_csr.s_axi_bresp[1]`` (from ``core_clk``) and
``u_regs.coarse_count[27]`` (from ``csr_clk``) at FF. Before the ECO stage,
on route-3's database, the window was -47.3 to +37.5 ps.

Bank enable paths
=================

The worst paths from each bank's enable register into that bank are given
in the following table. Every setup path ends at the chip enable of the
bank's coarse macro.

============================  ======  ========  ========  ========
Register                      Check   SS (ps)   TT (ps)   FF (ps)
============================  ======  ========  ========  ========
``u_regs.bank_enable[0]``     setup   +352.1    +543.5    +652.0
``u_regs.bank_enable[0]``     hold    +161.0    +116.6    +85.0
``u_regs.bank_enable[1]``     setup   +376.8    +558.8    +662.0
``u_regs.bank_enable[1]``     hold    +229.6    +155.8    +113.6
``u_regs.bank_enable[2]``     setup   +253.0    +471.7    +597.3
``u_regs.bank_enable[2]``     hold    +247.5    +172.3    +128.3
``u_regs.bank_enable[3]``     setup   +190.9    +414.7    +542.5
``u_regs.bank_enable[3]``     hold    +268.3    +191.5    +147.4
============================  ======  ========  ========  ========

Clock tree paths of the models
==============================

The least and most clock tree paths of each clock pin, read from the late
models by a session script that is not kept, at the first index of their
tables (the smallest input transition), are given in the following table. The early models hold the same values.

======  ==========  ==========  ==========  ==========
Corner  core_clk    core_clk    csr_clk     csr_clk
        least (ps)  most (ps)   least (ps)  most (ps)
======  ==========  ==========  ==========  ==========
SS      330         555         450         512
TT      251         416         333         378
FF      206         342         263         298
======  ==========  ==========  ==========  ==========

Views read in plain OpenSTA
===========================

A session script, not kept, read the delivered netlist, SPEF and each
written SDC in plain OpenSTA (``sta``) with the kit's libraries of one
corner, without the database. Its worst slacks against sign-off's are given
in the following table.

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

The shift-mode setup at SS is the bound from ``core_rst_n`` to its
synchronizer, counted from the reference register of the written budgets.
The written SDC names ``u_regs.error_set[16]`` for ``core_clk``, chosen over
all three corners at once; its clock arrives at 537.6 ps at SS, against
518.4 ps at ``u_bank_3.snp_payload[42]``, the register that sign-off
chooses at SS alone. That is the 19.25 ps between the two figures. The
shift-mode setup at FF differs by 11.3 ps; its path was not read. In shift
mode plain OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so the registers behind the gates are not timed there.
Sign-off's worst shift-mode hold paths run through registers behind gates:
they end at ``u_ingress.bank_request[2]`` (a leaf of
``u_ingress.request_clk``) at SS and start at ``u_bank_3.u_tag_row[110]``
(a leaf of ``u_bank_3.u_row_clk``) at FF, so plain OpenSTA reports other
paths. The functional figures differ by up
to 0.8 ps; their cause was not read. TT was read in functional mode only.
