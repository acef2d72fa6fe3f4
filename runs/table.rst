Runs
====

==========================  =====================  ========  =========  =========  ===============  =====  ===================
Record                      Stage reached          WNS (ps)  TNS (ps)   Hold (ps)  Overflow         DRC    Cell area (um2)
==========================  =====================  ========  =========  =========  ===============  =====  ===================
01_first_synthesis          synthesis, floorplan   -         -          -          -                -      17,250 (synthesis)
02_first_placement          detailed placement     -11.8     -28.8      -14.6 (FF) 8.27% of tiles   -      20,210
                                                                                   (placer)
03_power_grid               placement, IR          -         -          -          -                -      20,210
04_processor_count          synthesis (P = 2)      -         -          -          -                -      -
05_first_global_route       global route (trial)   (1)       (1)        -          0                -      -
06_ci_flow_and_placement    detailed placement     -0.8      -0.8       -14.0 (FF) 8.05% of tiles   -      20,125
                                                                                   (placer)
==========================  =====================  ========  =========  =========  ===============  =====  ===================

(1) Not meaningful: the port budgets were not re-read after the stock clock tree step.

WNS, TNS and hold are at SS (setup) and FF (hold) with ideal clocks before the tree. No run has
reached detailed routing, so there is no DRC count.
