.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=================
Raglan-EINJ runs
=================

Every flow run that decided something is listed in Table 1, newest last. Timing
is at the slow corner in the functional mode (setup) and at the placement
stage with estimated wires and ideal clocks unless the stage says otherwise.
Hold is the worst hold slack at that stage. A dash marks a figure the stage
does not give.

.. table:: Table 1. Runs

   ====  ===========  ========  ==========  ============  ===========  ========  =========  ===================  ==============================
   run   stage        slots     WNS (ps)    TNS (ns)      hold (ps)    overflow  DRC        area (um2)           record
   ====  ===========  ========  ==========  ============  ===========  ========  =========  ===================  ==============================
   r01   placement    8         -1156.2     -1303.5       +11.1        -         -          16,688               ``r01_first_synthesis.rst``
   r02   placement    8         -1172.0     -1471.9       +11.1        -         -          14,812               ``r02_buffers_stripped.rst``
   r03   placement    4         -822.6      -622.5        +11.1        -         -          12,848               ``r03_four_slots.rst``
   r04   global rte   4         -61.5       -1.5          +7.9 (FF)    0         -          14,861               ``r04_backend_trial.rst``
   r05   routed       4         -36.6       -0.4          +7.7 (FF)    0         0          14,918               ``r05_routed_trial.rst``
   r06   final        4         -24.0       -0.06         -19.8 (FF)   0         0          17,094               ``r06_placement_repair.rst``
   r07   placement    4         -23.0       -0.20         +11.1        -         -          17,662               ``r07_first_full_pass.rst``
   r07   global rte   4         -5.3        -0.03         +7.4 (FF)    0         -          20,382               ``r07_first_full_pass.rst``
   r07   routed       4         -66.5       -1.56         -9.2 (FF)    0         0          20,382               ``r07_first_full_pass.rst``
   r08   ECO 1        4         -31.5       -0.70         -18.4 (FF)   -         0          20,448               ``r08_routed_eco.rst``
   r08   final        4         -36.0       -0.59         +7.4 (FF)    -         0          20,457               ``r08_routed_eco.rst``
   r09   correlation  4         -5.3/-66.5  -             -            -         -          -                    ``r09_parasitics_correlation.rst``
   r09   grid (IR)    4         -           -             -            -         -          -                    ``r09_ir_grid.rst``
   r09   bench        4         -           -             -            -         -          -                    ``r09_bench_time.rst``
   r10   global rte   4         -0.9        -0.001        +8.0 (FF)    0         -          19,851               ``r10_clean_run.rst``
   r10   routed       4         -1.3        -0.001        -17.6 (FF)   0         0          19,851               ``r10_clean_run.rst``
   r10   final        4         +7.5        0             +1.2 (FF)    -         0          19,917               ``r10_clean_run.rst``
   r11   global rte   4         +0.4        0             +7.7 (FF)    0         -          19,841               ``r11_clean_run.rst``
   r11   routed       4         +10.5       0             -16.2 (FF)   0         0          19,841               ``r11_clean_run.rst``
   r11   sign-off     4         +10.7       0             -1.4 (FF)    -         0          19,924               ``r11_clean_run.rst``
   r12   release      4         +10.7       0             +7.4 (FF)    -         0          19,924               ``r12_release.rst``
   r13   global rte   4         -2.6        -0.003        +8.0 (FF)    0         -          19,843               ``r13_clean_run.rst``
   r13   routed       4         +4.6        0             -15.4 (FF)   0         0          19,843               ``r13_clean_run.rst``
   r13   final        4         +6.9        0             +6.6 (FF)    -         0          19,913               ``r13_clean_run.rst``
   r13   sign-off     4         +6.9        0             +6.6 (FF)    -         0          19,913               ``r13_clean_run.rst``
   r13   make sign.   4         +6.9        0             +6.6 (FF)    -         0          19,913               ``r13_release.rst``
   r13   release      4         +6.9        0             +6.6 (FF)    -         0          19,913               ``r13_release.rst``
   r14   global rte   4         -0.9        -0.001        +8.0 (FF)    0         -          19,725               ``r14_fault_repairs.rst``
   r14   routed       4         +20.5       0             -5.6 (FF)    0         0          19,725               ``r14_fault_repairs.rst``
   r14   final        4         -10.9       -0.032        +0.6 (FF)    -         0          19,758               ``r14_fault_repairs.rst``
   r14   sign-off     4         -10.9       -0.032        +0.6 (FF)    -         0          19,758               ``r14_fault_repairs.rst``
   r14   ECO setup    4         +18.7       0             -0.08 (FF)   -         -          19,758               ``r14_fault_repairs.rst``
   r14   ECO setup 2  4         +17.6       0             +0.6 (FF)    -         -          19,758               ``r14_fault_repairs.rst``
   r15   final        4         +17.6       0             +0.6 (FF)    -         0          19,758               ``r15_setup_round_signoff.rst``
   r15   sign-off     4         +17.6       0             +0.6 (FF)    -         0          19,758               ``r15_setup_round_signoff.rst``
   r16   placement    4         -12.4       -0.03         -            -         -          -                    ``r16_slot_table.rst``
   r16   clock tree   4         -290.3      -94.9         -366.0 (FF)  -         -          30,854               ``r16_slot_table.rst``
   r16   repair func  4         -71.6       -0.686        -21.8 (SS)   -         -          -                    ``r16_slot_table.rst``
   r16   grt before   4         -236.9      -11.906       -17.7 (FF)   0         -          -                    ``r16_slot_table.rst``
   r17   placement    4         -2.5        -0.008        -            -         -          -                    ``r17_slot_table_repairs.rst``
   r17   clock tree   4         -224.7      -158.6        -366.5 (FF)  -         -          31,614               ``r17_slot_table_repairs.rst``
   r17   repair func  4         -111.4      -9.570        +2.0 (FF)    -         -          32,566               ``r17_slot_table_repairs.rst``
   r17   global rte   4         -80.8       -0.419        -4.6 (FF)    0         -          32,808               ``r17_slot_table_repairs.rst``
   r17   routing      4         -           -             -            -         268        -                    ``r17_slot_table_repairs.rst``
   r18   placement    4         +7.5        0             -            -         -          -                    ``r18_group_map_repairs.rst``
   r18   clock tree   4         -311.0      -146.3        -406.3 (FF)  -         -          30,966               ``r18_group_map_repairs.rst``
   r18   repair func  4         -131.8      -1.526        -0.6 (FF)    -         -          32,027               ``r18_group_map_repairs.rst``
   r18c  repair func  4         -48.8       -0.519        0.0 (FF)     -         -          31,993               ``r18_group_map_repairs.rst``
   r18   global rte   4         -952.9      -31.760       -10.4 (FF)   0         -          32,343               ``r18_group_map_repairs.rst``
   r18   routing      4         -           -             -            -         144,289    -                    ``r18_group_map_repairs.rst``
   ====  ===========  ========  ==========  ============  ===========  ========  =========  ===================  ==============================
