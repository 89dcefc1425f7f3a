================================================
check-placed-1: placed-design check on bad input
================================================

``flow/check_placed.tcl`` holds the placed design and the flow's settings to
the floorplan and scan targets. It was run once on the placed database of the
real RTL, where it passed, and once on a copy made wrong on purpose, outside
the repository, where it failed.

The broken copy had a misspelled ``core_rst_n`` and a removed snoop output
delay in its SDC, tag A of bank 1 turned to MY, one cell moved into the
pocket behind a small macro, and one VDD pin cut. The check exited non-zero
and reported the unmatched name, the missing delay and the unconstrained
endpoint it left, the macro orientation, the keep-out, the illegal placement,
the unconnected supply pin, and the grid of both nets.

On the placed database of the first run of the real RTL (EGRESS_DEPTH 12)
every item passed::

    PASS  utilization  53.1% of 96915 um2 (cells 12369, macros 39134), allowed 45 to 62
    PASS  pins  275 north, 143 west
    PASS  routing_layers  signals on M2 to M7
    PASS  scan_chains  lengths 1218 1218 1219 ... 52, last flop at most 132 um from the west edge
    Placed design check passed.

The broken copy is not kept as a test case, because it is a placed database
of about 45 MB. Chains 0 and 1 end about 200 um from their ``scan_out`` pins,
within the check's bound of 150 um from the west edge but far from the pin,
because their flops lie in the middle of the north strip while their pins
sit below the AXI group. This is listed as open in the README.
