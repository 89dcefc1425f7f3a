=======
place-4
=======

First placement of the rebuild with the stitch by clock-gate group (commit
d97f81f), stopped after the placed-design check and before the clock tree.

The chains came out as planned, but the ``scan_en`` tree did not::

    [INFO FLW-0936] Scan chains cross between clock groups 84 times, at least 67 with whole groups.
    [INFO FLW-0938] Scan enable tree: 8 buffers over 1 regions, at most 2 pins a leaf.

Timing-driven global placement keeps the buffers that its repair puts on the
design, and it had already buffered ``scan_en``. The script took the loads of
the port net as the scan-enable pins, found two buffers, and built its tree
in front of them. The stitch had been tried on a database without that
repair, so the case was not seen there.

The script now gathers the pins through the buffers on the net and removes
those buffers before it builds the tree (commit c69b44e). Run on the
database of this run, it found every pin::

    [INFO FLW-0939] Scan enable: 17997 pins, 511 placement buffers removed.
    [INFO FLW-0938] Scan enable tree: 984 buffers over 8 regions, at most 31 pins a leaf.

The placement was run again as place-5, which gave 17,997 pins, 503
placement buffers removed and the same tree of 984 buffers. The placed-design
check passed on both runs, because it did not look at the ``scan_en`` tree.
It now holds every scan-enable pin to a leaf of the planned tree, as run on
place-5's database (grt-4).
