====
ir-1
====

Static drop of grid variants on the placed design of run signoff-1, commit
2455966 for the chosen grid. The grid of the signoff-1 database was removed,
each variant of ``flow/pdn.tcl`` was laid by pdngen, the bump feed points were
written again by ``scripts/power_sources.tcl``, and ``analyze_power_grid``
read the instance power and layer resistances that signoff-1's ir check used,
at 0.70 V. The run was made on the clock-tree database (``4_cts.odb``), so
fill and the repair cells of the later stages are not in it.

Cause
-----

The rebuilt original grid gave the figure of signoff-1 on VSS::

    v0 VSS Worstcase IR drop: 2.25e-02 V
    v0 VSS Percentage drop  : 3.22 %

The segment currents put the bottleneck in the M7 straps, which ran 21.6 um
apart down to M8 straps at the same sparse pitch. The coarse-vector macros'
VSS rails also reach one M5 strap fewer than their VDD rails, and those sit
3.7 to 14.5 um from the VSS M7 strap, so VSS was the worse rail at bank 1's
south macro. That split of the cause is read from the currents and was not
tested on its own.

Fix
---

The M8 straps run at the M6 pitch of 5.4 um, 1.6 um wide with 1.1 um
spacing. M8 carries no signal, so no track is lost. The bump map is unchanged:
the project's script writes the same ``power_sources.toml`` from the new
floorplan.

The variants are given in the following table.

======================================  ========  ========
Grid                                    VSS       VDD
======================================  ========  ========
signoff-1 (M7 and M8 at 21.6 um)        3.22%     2.36%
M8 at 10.8 um                           2.39%     not run
M7 and M8 at 10.8 um                    2.08%     not run
M8 at 5.4 um, 1.0 um spacing            1.47%     not run
M8 at 5.4 um and M9 at 10.8 um          1.57%     not run
M8 at 5.4 um, 1.1 um spacing (chosen)   1.47%     1.78%
======================================  ========  ========

With the chosen grid the worst point of both rails is bank 1's coarse macro,
10.3 mV on VSS and 12.4 mV on VDD, and the largest segment current fell from
11.95 to 8.53 mA. The VDD figure of signoff-1 was taken from its sign-off and
not rebuilt here. No routing, DRC or sign-off ir check has run on the new
grid yet. The cells that the closure adds will raise the drop somewhat.
