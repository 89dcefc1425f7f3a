====
Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner with placement parasitics and ideal clocks until a clock tree
is built. Hold is the number of endpoints that miss hold, or the worst hold
slack where a unit is given. Cells are placed instances including taps and
macros. A dash marks a
figure that the run does not produce.

.. table::

   ==========  ==========  ============  ========  ==========  =========  ========  ======  ===========  ========
   Run         Commit      Stage         WNS (ps)  TNS (ns)    Hold       Overflow  DRC     Area (um2)   Cells
   ==========  ==========  ============  ========  ==========  =========  ========  ======  ===========  ========
   synth-1     17e8c11     synthesis     --        --          --         --        --      49,391       72,465
   place-1     17e8c11     detail place  -146.3    -694.0      185        0.194     --      51,503       79,018
   synth-2     c1c8d75     synthesis     --        --          --         --        --      49,013       69,900
   place-2     c1c8d75     detail place  +27.3     0.0         175        0.194     --      51,077       76,441
   place-3     cacc7e3     detail place  +27.3     0.0         175        0.194     --      51,077       76,441
   cts-1       cacc7e3     clock tree    -292      --          17,334     --        --      --           stopped
   cts-2       73e7885     clock tree    +1.3      0.0         -295 ps    --        --      --           --
   cts-3       9157e42     clock tree    +0.4      0.0         -36.9 ps   --        --      --           --
   grt-3       9157e42     global route  +2.8      0.0         -10.4 ps   0         --      --           --
   route-1     0e68d72     global route  +0.3      0.0         +10.0 ps   0         --      13,355       95,203
   signoff-1   9fc5b96     sign-off      -24.1     -0.639      -19.0 ps   --        12      13,632       95,203
   synth-3     43c1727     synthesis     --        --          --         --        --      49,028       70,101
   place-4     d97f81f     detail place  --        --          --         --        --      --           stopped
   place-5     c69b44e     detail place  +13.1     0.0         --         --        --      51,169       77,241
   cts-5       c69b44e     clock tree    +40.1     0.0         +10.0 ps   --        --      --           86,962
   grt-4       c69b44e     global route  +41.4     0.0         +10.0 ps   0         --      --           --
   route-2     5e7506c     detail route  +2.7      0.0         -4.3 ps    --        0       13,119       87,686
   eco-2       5e7506c     ECO           +22.7     0.0         +5.0 ps    --        --      --           stopped
   eco-3       b3a4dff     ECO           +3.8      0.0         +3.3 ps    --        0       --           87,773
   signoff-2   20e6f66     sign-off      +3.8      0.0         +3.3 ps    --        41,731  12,848       87,773
   eco-4       08f53a6     ECO           -4.0      -0.026      +3.2 ps    --        0       --           87,813
   eco-4 vt    0fbc533     flavour swap  +18.4     0.0         +3.2 ps    --        --      --           87,813
   signoff-3   0fbc533     sign-off      +18.4     0.0         +3.2 ps    --        0       12,852       87,813
   eco11-1     8d397de     ECO 1.1       -2.2      -0.002      +3.2 ps    --        0       --           88,128
   signoff-4   7076ef0     sign-off 1.1  -2.2      -0.002      +3.2 ps    --        68      12,869       88,128
   eco11-2     95fa3ec     ECO 1.1       +17.9     0.0         +3.2 ps    --        0       --           88,141
   eco11-3     f75b0fb     ECO 1.1       +17.9     0.0         +3.2 ps    --        0       --           88,141
   signoff-5   f75b0fb     sign-off 1.1  +17.9     0.0         +3.2 ps    --        0       12,869       88,141
   eco11-4     d0326bb     ECO 1.1       --        --          --         --        1       --           stopped
   eco11-5     f343499     ECO 1.1       --        --          --         --        0       --           stopped
   synth-4     e99f77f     synthesis     --        --          --         --        --      49,063       70,612
   place-6     e99f77f     detail place  -13.6     -0.014      --         --        --      51,217       77,884
   cts-6       e99f77f     clock tree    +40.7     0.0         +10.0 ps   --        --      --           87,327
   grt-5       e99f77f     global route  +40.1     0.0         +10.0 ps   0         --      --           88,036
   route-3     e99f77f     detail route  +14.7     0.0         -8.6 ps    --        0       --           --
   eco-5       e99f77f     ECO           +14.7     0.0         +5.0 ps    --        --      --           stopped
   eco-6       72aa755     ECO           +23.5     0.0         +3.8 ps    --        0       --           88,101
   eco-6 vt    72aa755     flavour swap  +23.5     0.0         +4.5 ps    --        --      --           88,101
   signoff-6   72aa755     sign-off      +23.5     0.0         +4.9 ps    --        0       12,880       88,101
   ==========  ==========  ============  ========  ==========  =========  ========  ======  ===========  ========

Function runs of ``signoff`` are given in the following table.

=============  ========  ========================================  =============================================
Run            Commit    Checks                                    Result
=============  ========  ========================================  =============================================
bench-1        c1c8d75   lock, design, bench                       PASS, req_per_cycle 1.0, latency 6, rmw 4,
                                                                   random 0.9936
mutants-1      c1c8d75   mutants, coverage                         PASS, 26 of 30 and 20 of 20, four survivors
mutants-2      778906e   mutants, coverage (default and seed 2)    PASS, 30 of 30 and 20 of 20 (seed 2: 28, 19)
mutants-3      0b50d18   mutants, seed 2                           PASS, 29 of 30 and 19 of 20
bench-2        0b50d18   lock, design, bench, mutants              PASS, 30 of 30 and 20 of 20, random 0.996
signoff-1      9fc5b96   every check, both modes, three corners    FAIL: routing, ir, slack, clocks, electrical;
                                                                   gatesim 24 of 24 on the synthesized and final
                                                                   netlists; each failing item in signoff/pending
bench-3        43c1727   lock, design, bench; mutants; coverage    PASS, rmw 4, latency 6, 50 of 50 mutants,
                                                                   98.8% lines and 98.2% branches; the two D1
                                                                   bad-input patches fail the resets run
signoff-2      20e6f66   every check, both modes, three corners    FAIL: routing, drc, lvs (patch wires dropped by
                                                                   the ECO's extraction), clock-pin slew at TT;
                                                                   timing, slew, drop, equiv, gatesim 24 of 24 PASS
gatesim-2      2d0f7dd   gatesim on synth-3's netlist (with the    12 of 12 runs PASS from four starts, resets run
                         D1 change); equiv, rtl, structure,        included; the final item and the other checks
                         crossings                                 stopped for want of a routed database (error)
signoff-3      0fbc533   every check, both modes, three corners,   SIGNOFF PASS, 29 passed, empty pending list;
                         lock compared                             own scripts PASS on the same build
release-1.0    773ab80   every check with --release, lock and      SIGNOFF PASS, 30 passed, record 19 of 19
                         record compared                           figures equal; own scripts PASS
eco-bench-1    08b8093   1.1 bench, mutants and coverage on the    PASS, 12 of 12 runs, 30 of 30 and 20 of 20,
                         patched copies; 1.1 bench on 1.0 RTL      99.05% lines; on 1.0 RTL errors and races fail
bench-4        26bcc1e   lock, design, bench; mutants; 1.1 bench   PASS, 16 of 16 items, 30 of 30 and 20 of 20,
                         on the patched copies; enables run on     eco-bench 16 of 16; on a38326a's RTL the
                         the RTL before the issue-rule change      enables run fails (20 errors, CTRL edges)
signoff-4      7076ef0   ECO configuration, every check, frozen    FAIL: slack (-2.2 ps SS), equiv and rtl
                         from 1.0's final database                 (log_overflow), lvs and drc (empty sites),
                                                                   routing (corner spacing); frozen and goals
                                                                   PASS; own scripts PASS
signoff-6      72aa755   every check, both modes, three corners,   SIGNOFF PASS, 29 passed; own scripts PASS on
                         lock compared, on release 1.0.1's build   the same build
release-1.0.1  4e1cc51   every check with --release, lock and      SIGNOFF PASS, 30 passed, record 19 of 19
                         record compared                           figures measured again; own scripts PASS
=============  ========  ========================================  =============================================

The project's own checks are given in the following table.

================  ========  ========================================  =============================================
Run               Commit    Check                                     Result
================  ========  ========================================  =============================================
own-1             17e8c11   tests/run_own_checks.sh                   24 passed, 0 failed, bad inputs fail as meant
check-placed-1    cacc7e3   flow/check_placed.tcl, good and broken    PASS on the placed design, FAIL on the broken
own-2             4d34ae4   scan shift, four-state check, own cases   32 passed, 0 failed: 16 chains shift on place-3,
                                                                      RTL and netlists known after reset, bad cases fail
gatesim-1         ad803d1   signoff gatesim on the synthesized        48 of 48 PASS (12 runs, 4 starts); the final
                            netlist                                   netlist did not exist yet
ci-1              166f0e1   .ci/run on a clean clone, empty HOME      6 passed, 1 failed: early sdc on chain 15's
                                                                      port budgets (fixed in d114532)
ci-2              94d0401   .ci/run on a clean clone, empty HOME      7 passed, 0 failed in 44.5 min at 6 threads,
                                                                      placement 29 min beside a detailed route
ci-3              66db3e5   .ci/run on a clean clone, empty HOME      7 passed, 0 failed in 42 min, placement 26 min
                                                                      at 6 threads beside a detailed route
ci-4              ad97ee4   .ci/run on a clean clone, empty HOME      7 passed, 0 failed in 45 min, placement 30 min
                                                                      beside a scratch timing trial
own-3             9fc5b96   make signoff's own scripts on signoff-1   4 passed, 1 failed: the routed-database check
                                                                      counted fill cells (90.5%); 54.4% with them
                                                                      left out (bd26bd5), all items PASS
eco-1             001b00c   make eco's script on signoff-1's routed   repair met setup +5.6 ps and hold +5.1 ps at
                            database, 4 threads                       every corner with 209 cells; detailed route
                                                                      stopped at 33 GB in its first iteration
ir-2              c69b44e   drop on cts-5's database (new grid),      VDD 1.78%, VSS 1.47%, with signoff-1's
                            signoff-1's instance power                instance power (new cells unpowered)
views-1           adccde6   make views and views-check on             views built; every model misses the 5 ps
                            signoff-1's routed database               check (291, 226, 191 ps at SS, TT, FF)
ci-5              2e08871   .ci/run on a clean clone, empty HOME,     8 passed, 0 failed in 29.7 min, on 5 cores
                            two lanes                                 beside the clock-tree stage of the rebuild
ci-6              b7c4391   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 21.5 min, on 8 cores
                            check beside scan shift and early         beside the clock-tree stage of the rebuild
ci-7              95790f5   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 19.0 min (1,139 s); the
                            unpinned, machine otherwise idle but      flow lane set it: place 858 s, then its check
                            for two one-thread checks (first 7 min)   271 s beside scan shift and early sign-off
ci-8              7b5641d   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 12.6 min (757 s); place
                            machine idle but for a two-thread         554 s, then its check 197 s beside scan shift
                            timing script (cores 13 and 14)           and early sign-off
views-2           2d0f7dd   views-check with late and early models    PASS at 5 ps: largest 3.8, 2.3, 2.2 ps at SS,
                            on signoff-1's routed database            TT, FF; late model read as early FAILs (310 ps)
views-3           96d8c59   make views and views-check on             PASS at 5 ps: largest 0.1 ps at SS, TT and FF
                            signoff-3's routed database               after three writer fixes (output tables, fold)
ci-9              44b1b5f   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 11.6 min (693 s), beside
                            beside the hand-off views (3 cores)       three views sessions pinned to 3 cores
ci-10             40270a6   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 12.1 min (725 s)
                            beside a one-minute views check
views-4           8d397de   make views and views-check on the ECO     PASS at 5 ps: largest 0.1 ps at SS, TT and FF;
                            database of eco11-1                       s_axi_awready and bvalid +9.1 ps at SS on 1.0
ci-11             8d397de   .ci/run on a clean clone, empty HOME,     12 passed, 0 failed in 14.4 min (862 s), with
                            beside the ECO's route                    the 1.1 bench, mutants and coverage
ci-12             bb273e0   .ci/run on a clean clone, empty HOME,     12 passed, 0 failed in 13.1 min (784 s)
                            beside the ECO's route (8 threads)
ci-13             5d2948d   .ci/run on a clean clone, empty HOME,     12 passed, 0 failed in 11.1 min (667 s)
                            machine otherwise idle
ci-14             26bcc1e   .ci/run on a clean clone, empty HOME,     12 passed, 0 failed in 24.9 min (1,496 s),
                            niced, beside the flow's timing-driven    over the 20-minute aim with the flow beside it
                            global placement (12 threads)
ci-15             6e76c95   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 43.5 min (2,611 s);
                            niced, beside the detailed route at 14    place 1,893 s; the 1.1 steps left CI at this
                            threads                                   commit
ci-16             c37021f   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 24.6 min (1,476 s); place
                            machine otherwise idle but for a          1,059 s and its check 407 s at 6 threads, the
                            two-core views session (12 min)           function lane 465 s
ci-17             503fc5d   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 20.3 min (1,218 s), 18 s
                            machine otherwise idle, flow lane at 10   over the aim; place 892 s, its check 314 s
                            threads
views-5           72aa755   make views, views-check and views-clocks  PASS at 5 ps: largest 0.1, 0.2, 0.1 ps at SS,
                            on signoff-6's final database             TT, FF; csr_clk pin window -45.9 to +37.9 ps
ci-18             03adaca   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 24.1 min (1,443 s), over
                            machine otherwise idle                    the aim; place 1,014 s, its check 422 s
ci-19             9449a67   .ci/run on a clean clone, empty HOME,     9 passed, 0 failed in 19.0 min (1,139 s); place
                            machine otherwise idle                    768 s, its check 362 s
================  ========  ========================================  =============================================
