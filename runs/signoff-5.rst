=========
signoff-5
=========

``make -o final signoff-eco SIGNOFF_ARGS=--record JOBS=12`` in the
session's checkout on the ECO database of run eco11-3 (commit f75b0fb), with
the 1.0 stages of signoff-3 kept by their stamps. The own scripts ran beside
it, and from its twentieth minute the cone step of the next ECO run shared
the cores. The run took 23 min. Its figures were written to
``runs/signoff.csv`` and then taken out again, since the database changed.

Verdict
=======

::

    SIGNOFF FAIL snoop_filter_eco (not signed off): 23 passed; failed: rtl, routing, drc, lvs, slack, electrical; open: equiv; not applicable: antenna, levels, faults, record

    PASS  eco-cell-checks
    PASS  eco-final-check
    PASS  eco-scan-shift
    PASS  eco-xcheck

Slack, LVS, the RTL check, routing and DRC failed only because their
pending rows of signoff-4 had nothing left to cover:

- setup func SS +17.9 ps (hold +3.2 ps at FF), with the worst ECO endpoint
  ``log_overflow`` at +50.6 ps in the flow's timing;
- no n-well without a tap and no well-width marker, since the removed
  gates' sites are filled;
- ``log_overflow`` and every other register equal in the RTL check;
- no corner-spacing violation in the routing check and no M2.S.6 or M3.S.6
  marker in the deck's windows (207 of 1,035), after the route step's
  corner rounds.

Those rows were removed. The frozen check passed every item: 328 cells
added, the 163 listed gates removed, 0 moved, 0 resized, 598 nets rerouted;
every goal passed.

The misses of this run are given in the following table.

==========  ===================================================  ==========================================
Check       Figure                                               Cause and fix
==========  ===================================================  ==========================================
electrical  4 pins over the 320 ps slew limit at SS in each      1.0 registers of drive 1
            mode, worst ``eco11__100114_/A1`` 342.5 ps and       (``u_regs.error_way[9]`` and ``[8]``) reach
            ``eco11__101636_/A1`` 337.9 ps                       cone gates 90 um away; cone inputs with far
                                                                 drivers now get a buffer (run eco11-4)
equiv       50 of 17,916 registers' next states undecided,       not read; the run shared its cores with the
            ``u_bank_1.v_sharers`` among them                    next cone step from its twentieth minute
==========  ===================================================  ==========================================
