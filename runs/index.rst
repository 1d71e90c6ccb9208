.. ----------------------------------------------------------------------------
.. index.rst  Table of the implementation runs of dawn_grf
.. ----------------------------------------------------------------------------

=========================
Dawn-GRF run table
=========================

Every run that decided something is listed below, newest last. Slacks are
in ps at SS in mode func, with ideal clocks until the clock tree is built.
From run f1 on, the flow closes against the 1 GHz grade, and the slacks of
its stages are the one-corner sessions of flow/judge.sh at 1 GHz.
Area is the design area that OpenROAD reports (cells and macros). A dash
means that the stage did not produce the figure. The record of each run
gives the tool's lines, the diagnosis and the fix that followed. 

.. table:: Runs

   ===== ========= ========= ========= ========= ======= ========== ===== ======== ==========================
   Run   Commit    Stage     WNS       TNS       Hold    Overflow   DRC   Area um2 Record
   ===== ========= ========= ========= ========= ======= ========== ===== ======== ==========================
   p1    c0a8f93   place     -184.07   -4690.07  +15.7   -          -     18505    p1_first_placement.rst
   p2    4e87f50   place     -43.40    -227.39   -       -          -     18514    p2_release_inputs.rst
   p3    d6f3234   place     -7.53     -7.53     -       -          -     18499    p2_release_inputs.rst
   p4    987451c   place     +17.96    0.0       -       -          -     18512    p4_head_placement.rst
   t1    d6f3234   cts       0.0       0.0       0.0     -          -     19660    t1_clock_tree_and_global_route.rst
   t1    d6f3234   groute    0.0       0.0       0.0     0          -     19729    t1_clock_tree_and_global_route.rst
   t1    d6f3234   droute    -         -         -       -          0     -        t1_clock_tree_and_global_route.rst
   s2    d6f3234   final     +8.4      -         -33.3   0          0     -        s2_t1_signoff.rst
   t2    fc368c6   cts       0.0       0.0       0.0     -          -     19293    t2_clock_leaf_stitching.rst
   t2    fc368c6   groute    0.0       0.0       0.0     0          -     19355    t2_clock_leaf_stitching.rst
   s1    fc368c6   groute    -         -         -       -          -     19355    s1_partial_signoff_t2.rst
   t3    21e3cbd   cts       0.0       0.0       0.0     -          -     19254    t3_frozen_rtl_route.rst
   t3    21e3cbd   groute    0.0       0.0       0.0     0          -     19444    t3_frozen_rtl_route.rst
   t3    21e3cbd   droute    -         -         -       -          0     -        t3_frozen_rtl_route.rst
   t3    21e3cbd   eco       0.0       0.0       -11.5   -          0     -        t3_frozen_rtl_route.rst
   s3    21e3cbd   eco       +0.09     -         -11.3   -          0     -        s3_t3_signoff.rst
   t3    a326625   eco       0.0       0.0       0.0     -          0     -        t3_frozen_rtl_route.rst
   s4    a326625   eco       +0.09     -         +5.4    -          0     -        s4_t3_eco_signoff.rst
   c1    3191c2e   eco       +0.09     -         +5.4    -          0     -        c1_clean_make_signoff.rst
   t4    517de7e   groute    -2.0      -2.0      0.0     0          -     19484    t4_slew_margin_route.rst
   t4    517de7e   droute    -         -         -       -          0     -        t4_slew_margin_route.rst
   t4    517de7e   eco       0.0       0.0       0.0     -          0     -        t4_slew_margin_route.rst
   s5    c7c89f4   eco       +0.78     -         +4.0    -          0     -        t4_slew_margin_route.rst
   c2    00cfa20   groute    -2.0      -2.0      0.0     0          -     19484    c2_rvt_load_swaps.rst
   c2    00cfa20   droute    -         -         -       -          0     -        c2_rvt_load_swaps.rst
   c2    00cfa20   eco       0.0       0.0       0.0     -          0     -        c2_rvt_load_swaps.rst
   e1    4829221   eco       +0.78     -         +4.0    -          0     -        c2_rvt_load_swaps.rst
   s7    8923b07   eco       +0.78     -         +4.0    -          0     -        c2_rvt_load_swaps.rst
   g1    b9d07c1   groute    -1.8      -1.8      0.0     0          -     19485    g1_slew_repair_after_setup.rst
   k1    e9f8d7b   kit       -         -         -       -          -     -        k1_kit_refusal.rst
   m1    8923b07   model     -         -         -       -          -     -        m1_cycle_model_gap.rst
   r1    e9f8d7b   eco       +0.78     -         +4.0    -          0     -        r1_release_signoff.rst
   c3    8923b07   groute    -2.0      -2.0      0.0     0          -     19484    c3_clean_make_signoff.rst
   c3    8923b07   eco       +0.78     -         +4.0    -          0     -        c3_clean_make_signoff.rst
   e2    e1b5baf   eco_buf   -         -         -       -          -     -        e2_buffer_eco_route.rst
   r2    8923b07   eco       +0.78     -         +4.0    -          0     -        r1_release_signoff.rst
   e3    f595ae1   eco_buf   -         -         -       -          -     -        e3_windowed_eco_route.rst
   e4    7692a97   eco_buf   -         -         -       -          -     -        e3_windowed_eco_route.rst
   c4    4148313   groute    -1.8      -1.8      0.0     0          -     19485    c4_clean_make_signoff.rst
   c4    4148313   eco       +0.40     -         +3.39   -          0     -        c4_clean_make_signoff.rst
   c4    c793e7f   eco       +0.40     -         +3.39   -          0     -        c4_clean_make_signoff.rst
   c5    3253489   groute    -1.8      -1.8      0.0     0          -     19485    c5_clean_make_signoff.rst
   c5    3253489   eco       +0.40     -         +3.39   -          0     -        c5_clean_make_signoff.rst
   e5    4e4fdfa   eco_buf   -12.9     -         -17.1   -          0     -        e5_scratch_eco_route.rst
   c6    3253489   groute    -1.8      -1.8      -0.1    0          -     19485    c6_release_1_0_rebuild.rst
   c6    3253489   eco       +0.40     -         +3.39   -          0     -        c6_release_1_0_rebuild.rst
   x1    3b7058e   groute    0.0       0.0       -0.2    0          -     19281    h1_hold_repair_at_causes.rst
   b0    3b7058e   groute    0.0       0.0       -0.2    0          -     19281    h1_hold_repair_at_causes.rst
   e6    1ff3aa1   eco       +0.40     -         +3.39   -          2     -        e6_buffer_eco_signoff.rst
   r3    3253489   eco       +0.40     -         +3.39   -          0     -        c6_release_1_0_rebuild.rst
   b0    87122fb   eco       +0.02     -         +5.02   -          0     -        h1_hold_repair_at_causes.rst
   b0    eeb9fca   eco       +1.08     -         +5.02   -          0     -        h1_hold_repair_at_causes.rst
   r4    4f3fa8d   eco       +1.08     -         +5.02   -          0     -        h1_hold_repair_at_causes.rst
   x2    57f9822   groute    -3.8      -3.8      0.0     0          -     19271    x2_scan_order_by_clock_group.rst
   x2b   c516df7   groute    0.0       0.0       -0.2    0          -     19281    x2_scan_order_by_clock_group.rst
   c7    c516df7   groute    0.0       0.0       -0.2    0          -     19281    c7_release_1_1_clean.rst
   c7    c516df7   eco       +1.08     -         +5.02   -          0     -        c7_release_1_1_clean.rst
   r5    c516df7   eco       +1.08     -         +5.02   -          0     -        c7_release_1_1_clean.rst
   b2    57f9822   groute    -3.8      -3.8      0.0     0          -     19271    x2_scan_order_by_clock_group.rst
   b2    57f9822   eco       +1.05     -         +5.30   -          0     -        x2_scan_order_by_clock_group.rst
   f1    e4f08c5   cts       -100.76   -7580.9   +10.0   -          -     19206    f1_1ghz_baseline.rst
   f1    e4f08c5   groute    -85.96    -1170.1   -0.6    0          -     19327    f1_1ghz_baseline.rst
   f2    2191e23   cts       -1.65     -3.7      -2.2    -          -     19230    f2_1ghz_changes.rst
   f2    2191e23   groute    -1.72     -4.0      -0.7    0          -     19352    f2_1ghz_changes.rst
   f3    92723e8   cts       -21.55    -301.4    +10.0   -          -     19123    f2_1ghz_changes.rst
   f3    92723e8   groute    -         -         -       -          -     -        f2_1ghz_changes.rst
   f4    0ac2b0a   cts       -0.26     -0.4      +10.0   -          -     19123    f2_1ghz_changes.rst
   f4    9024d80   groute    -0.24     -0.2      +8.4    0          -     19223    f2_1ghz_changes.rst
   c8    dd91161   groute    -0.24     -         +8.4    0          -     -        c9_both_grades.rst
   c9    62028f8   groute    -0.24     -0.2      +8.4    0          -     19223    c9_both_grades.rst
   c9    62028f8   final     -4.9      -6.9      -       -          0     -        c9_both_grades.rst
   c9    62028f8   eco       +1.24     -         +5.65   -          0     -        c9_both_grades.rst
   d1    62028f8   eco       -         -         -       -          0     -        c9_both_grades.rst
   r6    567f997   eco       +1.24     -         +5.65   -          0     -        c10_release_1_2_clean.rst
   c10b  aa9f22b   eco       +1.24     -         +5.65   -          0     -        c10_release_1_2_clean.rst
   c11   0367712   eco       +1.24     -         +5.65   -          0     -        c11_release_1_2_make_signoff.rst
   r7    0367712   eco       +1.24     -         +5.65   -          0     -        c11_release_1_2_make_signoff.rst
   m2    0367712   model     -         -         -       -          -     -        m2_cycle_model_release_1_2.rst
   w1    f82f5dc   groute    -0.43     -0.4      +7.7    0          -     19944    w1_pool_of_eight.rst
   w1    f82f5dc   eco       -2.6      -         +6.6    -          -     -        w1_pool_of_eight.rst
   c12   935fe8a   place     -86.50    -2985.57  -       -          -     18650    c12_release_1_3.rst
   c12   b6d875e   place     -14.86    -99.75    -       -          -     18650    c12_release_1_3.rst
   c12   b6d875e   groute    +0.72     0.0       +10.0   0          -     19262    c12_release_1_3.rst
   c12   b6d875e   final     -13.5     -23.1     -       -          0     -        c12_release_1_3.rst
   c12   b6d875e   eco       +4.14     -         +4.55   -          0     -        c12_release_1_3.rst
   r8    e314af4   eco       +4.14     -         +4.55   -          0     -        c12_release_1_3.rst
   w2    b6d875e   function  -         -         -       -          -     -        w1_pool_of_eight.rst
   c13   b9cffcd   place     -7.40     -23.46    -       -          -     18640    c13_release_1_4.rst
   c13   b9cffcd   groute    -0.42     -0.8      +5.3    0          -     19227    c13_release_1_4.rst
   c13   b9cffcd   final     -7.6      -14.7     -0.5    -          0     -        c13_release_1_4.rst
   c13   b9cffcd   eco       +2.04     -         +5.21   -          0     -        c13_release_1_4.rst
   r9    035d0d5   eco       +2.04     -         +5.21   -          0     -        c13_release_1_4.rst
   ===== ========= ========= ========= ========= ======= ========== ===== ======== ==========================
