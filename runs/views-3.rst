=======
views-3
=======

``make -j4 views views-check VIEWS_CPUS=10,11,12,13,14`` at commit 96d8c59
on the final database of signoff-3 (commit 0fbc533; the views script is not
an input of the flow stages, so the database is the one signed off).

First tries
===========

Three tries on the same database stopped or failed before this run, each on
a fault of the view writer, found and fixed in turn:

#. The FF late model of signoff-2's database stopped on the writer's own
   folding check (434.76 against 434.16 ps). SDF keeps one delay per output
   transition, so the two arcs of an XOR-type cell were merged. The derates
   are now folded into each arc of the timing graph (commit e5f7b6d); the
   same session then read 434.16 and 11.26 ps before and after.
#. On signoff-3's database the SS model missed the flat block by 18.8 ps at
   ``snp_valid``, whose driver sits 95 um from its pin (9.5 fF of wire). With
   the SPEF read once, a changed port load did not reach the delay of the
   port's driver: the clock-to-output read 999.9 ps at 10 and at 11.52 fF,
   and 983.0 ps at 23.04 fF with the wire gone from the net. Read again
   after each load, it rose from 999.9 to 1002.3 ps. The fill now reads the
   SPEF again after each load.
#. Folding then read the graph's delays left from before the last read of
   the SPEF, and the folded block read -1922 ps against 51.4 ps; the timing
   is now brought up to date before the folding. The SS model then read
   ``snp_valid`` 14.7 ps above the flat block: the tool writes the output
   pin's internal wire as its capacitance, and the timer added it to the
   load, although the filled tables already hold that wire. Output pins are
   now written with no capacitance. On the same models patched by hand, the
   SS check read 0.1 ps, before the writer was changed (commit 96d8c59).

Result
======

Every view was written, and each corner's two models passed the check
against the flat block at 5 ps::

    Corner SS, largest difference 0.1 ps, tolerance 5.0 ps, PASS
    Corner TT, largest difference 0.1 ps, tolerance 5.0 ps, PASS
    Corner FF, largest difference 0.1 ps, tolerance 5.0 ps, PASS

The 44 arcs of 22 ports at each corner are in the integration notes. The
netlist, SPEF and functional SDC read in plain OpenSTA by a one-off session
script, without the database, gave the same worst setup and hold at SS as
sign-off (+18.37 and +8.23 ps) and at FF hold (+3.17 ps); FF setup read
1.0 ps lower and shift-mode setup at SS 5.8 ps higher, as the integration
notes give. The abstract has the 418 signal pins of signoff-1 in the same
groups and spans, and 21 M9 straps for each supply.
