Runs
====

==========================  ======================  ========  =========  ==========  ===============  ======  ===================
Record                      Stage reached           WNS (ps)  TNS (ps)   Hold (ps)   Overflow         DRC     Cell area (um2)
==========================  ======================  ========  =========  ==========  ===============  ======  ===================
01_first_synthesis          synthesis, floorplan    -         -          -           -                -       17,250 (synthesis)
02_first_placement          detailed placement      -11.8     -28.8      -14.6 (FF)  8.27% of tiles   -       20,210
                                                                                     (placer)
03_power_grid               placement, IR           -         -          -           -                -       20,210
04_processor_count          synthesis (P = 2)       -         -          -           -                -       -
05_first_global_route       global route (trial)    (1)       (1)        -           0                -       -
06_ci_flow_and_placement    detailed placement      -0.8      -0.8       -14.0 (FF)  8.05% of tiles   -       20,125
                                                                                     (placer)
07_clock_tree               clock tree              -21.0     -33.3      +0.3        -                -       +1.4% hold buffers
08_global_route_overflow    global route (stopped)  -         -          -           20,849 at        -       -
                                                                                     iteration 15
09_rotator_synthesis        gate-level runs         -         -          -           -                -       17,384 (synthesis)
10_rtl_freeze               freeze, gate level      -         -          -           -                -       17,384 (synthesis)
11_frozen_rtl_flow          detailed placement      -54.3     -432.3     -14.4 (FF)  -                -       20,153
11_frozen_rtl_flow          clock tree              -110.3    -5,415.7   +4.8        -                -       14,199 hold buffers
11_frozen_rtl_flow          global route (check,    -         -          -           40,468 at        -       -
                            stopped)                                                 iteration 5
12_rtl_check                rtl check (trial        -         -          -           -                -       32,297 (synthesis)
                            synthesis)
13_routed_pass              clock tree              -71.6     -808.8     +4.4        -                -       9,066 hold buffers
13_routed_pass              global route            -209.5    -15,268.4  -91.0       0                -       450 buffers
13_routed_pass              detailed route          -         -          -           -                -       -
                            (stopped)
14_route_memory             clock tree              -15.7     -39.4      +3.9        -                -       8,702 hold buffers
14_route_memory             global route            -179.2    -15,503.9  -43.9       0                -       72 buffers
14_route_memory             global route (hold      -420.0    -29,829.0  -8.1        -                -       6,497 hold buffers
                            pass, taken out)
14_route_memory             detailed route          -         -          -           -                -       -
                            (stopped, memory)
14_route_memory             clock tree (enable      -22.7     -85.6      +3.9        -                -       8,709 hold buffers
                            copies)
14_route_memory             global route (enable    -73.7     -3,988.5   -91.2       0                -       52 buffers
                            copies)
15_detailed_route           clock tree (feed        -13.0     -52.9      +3.9        -                -       10,210 hold buffers
                            repeaters, fp3)
15_detailed_route           clock tree (feed        -4.9      -19.3      +3.9        -                -       8,368 hold buffers
                            repeaters, fp3b)
15_detailed_route           global route (fp3b)     -63.5     -3,819.9   -31.7       0                -       27 buffers
15_detailed_route           detailed route (fp2s,   -         -          -           -                -       -
                            unfinished)
16_route_rules              clock tree (fp4,        -93.0     -1,619.5   +4.2        -                -       5,928 hold buffers
                            spread placement)
16_route_rules              global route (fp4)      -57.5     -2,166.4   -11.1       0                -       18 buffers
16_route_rules              global route (fp4g,     -48.6     -810.7     -12.1       0                -       -
                            layer adjustments)
16_route_rules              detailed route (fp4n,   -         -          -           -                52,787  -
                            iteration 0)
16_route_rules              detailed route (fp4n,   -         -          -           -                7,737   42,000 with SRAMs
                            iterations 0 and 1)
17_eco                      sign-off (fp4n,         -106.7    -8,636     -22.1 (FF)  -                6,450   26,802 (cells)
                            routed, extracted)
17_eco                      change order repair     +10.1     0.0        +5.0        -                -       +1,189 cells,
                            (fp4n_eco, estimate)                                                              290 resized
17_eco                      detailed route          -         -          -           -                53,792  +243 buffers
                            (fp4n_eco,
                            iteration 0)
17_eco                      detailed route          -         -          -           -                8,213   42,146 with SRAMs
                            (fp4n_eco, iterations
                            0 and 1)
17_eco                      final, extracted        -313.2    -19,812.2  -13.8       -                -       HB delay cells
                            (fp4n_eco)                                                                        on long wires
18_eco_rerun                change order repair     +10.2     0.0        +5.0        -                -       +1,491 cells,
                            (fp4n_eco, estimate)                                                              249 resized
18_eco_rerun                scan enable trees       -         -          -           -                -       +1,496 buffers
                            (fp4n_eco)
18_eco_rerun                detailed route          -         -          -           -                8,337   42,322 with SRAMs
                            (fp4n_eco, iterations
                            0 and 1)
18_eco_rerun                final, extracted        -155.0    -4,429.4   -12.3       -                -       158,966 cells
                            (fp4n_eco)
19_eco_second_round         change order round 1,   -113.0    -1,455.3   -21.8       -                -       +1,481 cells
                            changed nets estimated
                            (fp4t_eco)
19_eco_second_round         change order round 2    -11.9     -26.4      +5.0        -                -       +87 cells,
                            (fp4t_eco, merged                                                                 106 resized
                            estimate)
19_eco_second_round         test_mode trees         -         -          -           -                -       +1,542 buffers
                            (fp4t_eco)
20_clean_rebuild_signoff    clean rebuild (base),   -220.0    -38,203.0  -158.8      -                8,613   -
                            routed, extracted
20_clean_rebuild_signoff    change order round 2    -151.9    -4,104.6   +5.0        -                -       +2,871 cells
                            (base_eco, merged
                            estimate)
20_clean_rebuild_signoff    detailed route          -         -          -           -                9,486   -
                            (base_eco)
20_clean_rebuild_signoff    clock net split trial,  -18.2     -79.4      +5.0        -                -       -
                            round 2 (basec_eco)
21_base_eco_verdict         sign-off of base_eco,   -230.7    -10,900    +3.5        -                8,213   27,542.6
                            SIGNOFF OPEN
21_base_eco_verdict         tree stage trial        -87.0     -1,188.0   +3.8        -                -       -
                            (basetm)
22_rtl_copies               rtl check (trial        -         -          -           -                -       32,491 (synthesis)
                            synthesis, floorplan)
23_tree_report              tree report (base,      -         -          -           -                -       14,470 tree buffers
                            base_eco)
24_planned_tree             planned tree (treeH,    -         -          -           -                -       920 tree buffers
                            no timing repair)
25_rebuild_to_global_route  clock tree (rebuild     -0.8      -1.2       +4.8        -                -       1,690 hold buffers
                            of 2878936, 8b828da)
25_rebuild_to_global_route  global route            +2.1      0.0        +5.0        0                -       +579 and +6
                            (rebuild)                                                                         buffers, 99 hold
26_stale_status_shift_sdc   clock tree (rebuild     -34.5     -          +4.8        -                -       1,423 hold buffers
                            of 54160f0)
26_stale_status_shift_sdc   global route            +0.8      -          +5.0        0                -       +317 and +41
                            (rebuild)                                                                         buffers, 159 hold
27_route_fix_signoff        detailed route          -         -          -           -                156     -
                            (rebuild, to 11)
27_route_fix_signoff        route fix trial         -         -          -           -                648     -
                            (base_fix, stopped)
27_route_fix_signoff        sign-off of base,       -91.9     -4,321     -14.8       -                156     22,589
                            SIGNOFF FAIL
28_routing_rows_signoff     global route            +0.8      -          +5.0        0                -       as runs/27
                            (rebuild of b195ce4)
28_routing_rows_signoff     detailed route          -         -          -           -                9,603   -
                            (iteration 1, stopped)
==========================  ======================  ========  =========  ==========  ===============  ======  ===================

(1) Not meaningful: the port budgets were not re-read after the stock clock tree step.

WNS, TNS and hold are at SS (setup) and FF (hold), with ideal clocks before the tree and
propagated clocks with placement parasitics after it. From run 13 on, the flow loads both corners
in one session, and hold is the worse of the two (SS in the hold paths read on the global route of
run 13). Runs 07 and 08 used the RTL of c526011, whose netlist lost four rotator lanes in
synthesis (runs/09). The global route figures of runs 13 to 15 use global route parasitics after
the hook named in each record, with no timing repair. The DRC column counts the detailed router's
own markers, except for the sign-off rows of runs 17, 21 and 27, which give sign-off's routing
check; the route fix trial's 648 is the router's count 80% into its first iteration, where it was
stopped.

Stage times
-----------

Wall times of the stages of the last clean rebuild (runs/27), from each stage's log, with the
thread count that make passed to the flow.

==============  ===========  =======
Stage           Wall time    Threads
==============  ===========  =======
synthesis       3 min 10 s   1
floorplan       1 min 5 s    12
placement       14 min 10 s  12
tree stage      19 min 9 s   12
global route    31 min 25 s  12
detailed route  1 h 58 min   12
final           10 min       12
views           3 min        4 each
sign-off        1 h 32 min   8
==============  ===========  =======
