This table was written by scripts/spare_map.py from the final layout build/e4/pnr/6_final.def and the ECO layout build/e4/eco/pnr/6_final.def.

=========  ================  ==============  ======  ====  ==========  ====  ====  =========================================================================================================================================================================================================
island     centre x, y (um)  box w x h (um)  spares  ties  area (um2)  used  left  contents
=========  ================  ==============  ======  ====  ==========  ====  ====  =========================================================================================================================================================================================================
e0_lag     775.44, 969.57    84.00 x 49.14       78    68     1429.75    30    48  40 mux2_1, 10 antennanp, 4 buf_8, 4 dlygate4sd3_1, 4 sdfrbpq_2, 2 and2_1, 2 buf_16, 2 buf_2, 2 inv_2, 2 nand2_1, 2 nor2_1, 2 or4_1, 2 xor2_1
e0_gain    839.76, 882.63    33.12 x 18.90       16    14      192.33     4    12  8 or4_1, 2 antennanp, 2 buf_2, 2 dlygate4sd3_1, 2 inv_2
e0_cordic  538.08, 920.43    22.08 x 18.90        8     6       78.02     1     7  2 and2_1, 2 antennanp, 2 dlygate4sd3_1, 1 buf_2, 1 inv_2
e1_lag     1587.84, 960.12   78.72 x 52.92       78    68     1429.75    30    48  40 mux2_1, 10 antennanp, 4 buf_8, 4 dlygate4sd3_1, 4 sdfrbpq_2, 2 and2_1, 2 buf_16, 2 buf_2, 2 inv_2, 2 nand2_1, 2 nor2_1, 2 or4_1, 2 xor2_1
e1_gain    1379.04, 882.63   30.72 x 18.90       16    14      192.33     4    12  8 or4_1, 2 antennanp, 2 buf_2, 2 dlygate4sd3_1, 2 inv_2
e1_cordic  1726.08, 895.86   27.84 x 15.12        8     6       78.02     1     7  2 and2_1, 2 antennanp, 2 dlygate4sd3_1, 1 buf_2, 1 inv_2
e2_lag     606.48, 805.14    89.76 x 52.92       78    68     1429.75    30    48  40 mux2_1, 10 antennanp, 4 buf_8, 4 dlygate4sd3_1, 4 sdfrbpq_2, 2 and2_1, 2 buf_16, 2 buf_2, 2 inv_2, 2 nand2_1, 2 nor2_1, 2 or4_1, 2 xor2_1
e2_gain    847.20, 856.17    32.64 x 26.46       16    14      192.33     4    12  8 or4_1, 2 antennanp, 2 buf_2, 2 dlygate4sd3_1, 2 inv_2
e2_cordic  485.76, 876.96    24.00 x 15.12        8     6       78.02     1     7  2 and2_1, 2 antennanp, 2 dlygate4sd3_1, 1 buf_2, 1 inv_2
e3_lag     1683.36, 793.80   91.20 x 52.92       78    68     1429.75    30    48  40 mux2_1, 10 antennanp, 4 buf_8, 4 dlygate4sd3_1, 4 sdfrbpq_2, 2 and2_1, 2 buf_16, 2 buf_2, 2 inv_2, 2 nand2_1, 2 nor2_1, 2 or4_1, 2 xor2_1
e3_gain    1380.72, 858.06   36.96 x 22.68       16    14      192.33     4    12  8 or4_1, 2 antennanp, 2 buf_2, 2 dlygate4sd3_1, 2 inv_2
e3_cordic  1790.88, 867.51   19.20 x 18.90        8     6       78.02     1     7  2 and2_1, 2 antennanp, 2 dlygate4sd3_1, 1 buf_2, 1 inv_2
ingest     1140.48, 1712.34  52.80 x 30.24       25    23      397.35     0    25  4 mux2_1, 2 and2_1, 2 antennanp, 2 buf_2, 2 dlygate4sd3_1, 2 inv_2, 2 nand2_1, 2 nor2_1, 2 or2_1, 2 sdfrbpq_2, 2 xor2_1, 1 buf_8
merge      987.12, 154.98    53.28 x 37.80       25    23      397.35     0    25  4 mux2_1, 2 and2_1, 2 antennanp, 2 buf_2, 2 dlygate4sd3_1, 2 inv_2, 2 nand2_1, 2 nor2_1, 2 or2_1, 2 sdfrbpq_2, 2 xor2_1, 1 buf_8
control    1197.84, 75.60    52.32 x 37.80       41    39      560.65    10    31  6 nor2_1, 4 and2_1, 4 mux2_1, 4 nor4_1, 2 a21o_1, 2 and4_1, 2 antennanp, 2 buf_2, 2 dlygate4sd3_1, 2 inv_2, 2 nand2_1, 2 nor2b_1, 2 or2_1, 2 sdfrbpq_2, 2 xor2_1, 1 buf_8
total                                           499   437     8155.73   150   349  172 mux2_1, 62 antennanp, 40 or4_1, 38 dlygate4sd3_1, 26 buf_2, 26 inv_2, 24 and2_1, 22 sdfrbpq_2, 19 buf_8, 18 nor2_1, 14 nand2_1, 14 xor2_1, 8 buf_16, 6 or2_1, 4 nor4_1, 2 a21o_1, 2 and4_1, 2 nor2b_1
=========  ================  ==============  ======  ====  ==========  ====  ====  =========================================================================================================================================================================================================

The ECO layout uses these spares:

=====================  =========  =========  =================================
instance               type       island     net
=====================  =========  =========  =================================
``spare_e0_lag_0``     mux2_1     e0_lag     ``eco_damping_0_used_0``
``spare_e0_lag_1``     mux2_1     e0_lag     ``eco_damping_0_used_2``
``spare_e0_lag_2``     mux2_1     e0_lag     ``eco_damping_0_used_17``
``spare_e0_lag_9``     mux2_1     e0_lag     ``eco_damping_0_used_1``
``spare_e0_lag_10``    mux2_1     e0_lag     ``eco_damping_0_used_5``
``spare_e0_lag_11``    mux2_1     e0_lag     ``eco_damping_0_used_15``
``spare_e0_lag_18``    mux2_1     e0_lag     ``eco_damping_0_used_3``
``spare_e0_lag_19``    mux2_1     e0_lag     ``eco_damping_0_used_9``
``spare_e0_lag_20``    mux2_1     e0_lag     ``eco_damping_0_used_12``
``spare_e0_lag_21``    mux2_1     e0_lag     ``eco_damping_0_used_16``
``spare_e0_lag_22``    mux2_1     e0_lag     ``eco_damping_0_used_18``
``spare_e0_lag_27``    mux2_1     e0_lag     ``eco_damping_0_used_4``
``spare_e0_lag_28``    mux2_1     e0_lag     ``eco_damping_0_used_7``
``spare_e0_lag_29``    mux2_1     e0_lag     ``eco_damping_0_used_13``
``spare_e0_lag_30``    mux2_1     e0_lag     ``eco_damping_0_last_next``
``spare_e0_lag_31``    mux2_1     e0_lag     ``eco_damping_0_used_14``
``spare_e0_lag_36``    mux2_1     e0_lag     ``eco_damping_0_used_6``
``spare_e0_lag_37``    mux2_1     e0_lag     ``eco_damping_0_used_8``
``spare_e0_lag_38``    mux2_1     e0_lag     ``eco_damping_0_used_10``
``spare_e0_lag_39``    mux2_1     e0_lag     ``eco_damping_0_used_11``
``spare_e0_lag_40``    or4_1      e0_lag     ``eco_damping_0_gain_nonzero``
``spare_e0_lag_42``    and2_1     e0_lag     ``eco_damping_0_flip_next``
``spare_e0_lag_44``    xor2_1     e0_lag     ``eco_damping_0_differs``
``spare_e0_lag_47``    nor2_1     e0_lag     ``eco_damping_0_pass_upper_zero``
``spare_e0_lag_49``    nand2_1    e0_lag     ``eco_damping_0_later_pass``
``spare_e0_lag_50``    sdfrbpq_2  e0_lag     ``eco_damping_0_last_next``
``spare_e0_lag_51``    sdfrbpq_2  e0_lag     ``eco_damping_0_flip_next``
``spare_e0_lag_55``    buf_16     e0_lag     ``eco_damping_0_select_0``
``spare_e0_lag_57``    buf_8      e0_lag     ``eco_damping_0_select_1``
``spare_e0_lag_58``    buf_8      e0_lag     ``eco_damping_0_select_2``
``spare_e0_gain_0``    or4_1      e0_gain    ``eco_damping_0_gain_1``
``spare_e0_gain_3``    or4_1      e0_gain    ``eco_damping_0_gain_3``
``spare_e0_gain_4``    or4_1      e0_gain    ``eco_damping_0_gain_0``
``spare_e0_gain_5``    or4_1      e0_gain    ``eco_damping_0_gain_2``
``spare_e0_cordic_1``  and2_1     e0_cordic  ``eco_damping_0_sign``
``spare_e1_lag_2``     mux2_1     e1_lag     ``eco_damping_1_used_18``
``spare_e1_lag_7``     mux2_1     e1_lag     ``eco_damping_1_used_3``
``spare_e1_lag_8``     mux2_1     e1_lag     ``eco_damping_1_used_0``
``spare_e1_lag_15``    mux2_1     e1_lag     ``eco_damping_1_used_11``
``spare_e1_lag_16``    mux2_1     e1_lag     ``eco_damping_1_used_4``
``spare_e1_lag_17``    mux2_1     e1_lag     ``eco_damping_1_used_2``
``spare_e1_lag_23``    mux2_1     e1_lag     ``eco_damping_1_used_13``
``spare_e1_lag_24``    mux2_1     e1_lag     ``eco_damping_1_used_7``
``spare_e1_lag_25``    mux2_1     e1_lag     ``eco_damping_1_used_6``
``spare_e1_lag_26``    mux2_1     e1_lag     ``eco_damping_1_used_1``
``spare_e1_lag_27``    mux2_1     e1_lag     ``eco_damping_1_used_17``
``spare_e1_lag_31``    mux2_1     e1_lag     ``eco_damping_1_last_next``
``spare_e1_lag_32``    mux2_1     e1_lag     ``eco_damping_1_used_10``
``spare_e1_lag_33``    mux2_1     e1_lag     ``eco_damping_1_used_9``
``spare_e1_lag_34``    mux2_1     e1_lag     ``eco_damping_1_used_8``
``spare_e1_lag_35``    mux2_1     e1_lag     ``eco_damping_1_used_5``
``spare_e1_lag_36``    mux2_1     e1_lag     ``eco_damping_1_used_14``
``spare_e1_lag_37``    mux2_1     e1_lag     ``eco_damping_1_used_15``
``spare_e1_lag_38``    mux2_1     e1_lag     ``eco_damping_1_used_16``
``spare_e1_lag_39``    mux2_1     e1_lag     ``eco_damping_1_used_12``
``spare_e1_lag_40``    or4_1      e1_lag     ``eco_damping_1_gain_nonzero``
``spare_e1_lag_43``    and2_1     e1_lag     ``eco_damping_1_flip_next``
``spare_e1_lag_44``    xor2_1     e1_lag     ``eco_damping_1_differs``
``spare_e1_lag_47``    nor2_1     e1_lag     ``eco_damping_1_pass_upper_zero``
``spare_e1_lag_49``    nand2_1    e1_lag     ``eco_damping_1_later_pass``
``spare_e1_lag_50``    sdfrbpq_2  e1_lag     ``eco_damping_1_last_next``
``spare_e1_lag_51``    sdfrbpq_2  e1_lag     ``eco_damping_1_flip_next``
``spare_e1_lag_55``    buf_16     e1_lag     ``eco_damping_1_select_0``
``spare_e1_lag_57``    buf_8      e1_lag     ``eco_damping_1_select_2``
``spare_e1_lag_58``    buf_8      e1_lag     ``eco_damping_1_select_1``
``spare_e1_gain_4``    or4_1      e1_gain    ``eco_damping_1_gain_3``
``spare_e1_gain_5``    or4_1      e1_gain    ``eco_damping_1_gain_1``
``spare_e1_gain_6``    or4_1      e1_gain    ``eco_damping_1_gain_0``
``spare_e1_gain_7``    or4_1      e1_gain    ``eco_damping_1_gain_2``
``spare_e1_cordic_1``  and2_1     e1_cordic  ``eco_damping_1_sign``
``spare_e2_lag_0``     mux2_1     e2_lag     ``eco_damping_2_used_9``
``spare_e2_lag_1``     mux2_1     e2_lag     ``eco_damping_2_used_18``
``spare_e2_lag_9``     mux2_1     e2_lag     ``eco_damping_2_used_8``
``spare_e2_lag_10``    mux2_1     e2_lag     ``eco_damping_2_used_15``
``spare_e2_lag_18``    mux2_1     e2_lag     ``eco_damping_2_used_6``
``spare_e2_lag_19``    mux2_1     e2_lag     ``eco_damping_2_used_13``
``spare_e2_lag_20``    mux2_1     e2_lag     ``eco_damping_2_used_16``
``spare_e2_lag_26``    mux2_1     e2_lag     ``eco_damping_2_used_1``
``spare_e2_lag_27``    mux2_1     e2_lag     ``eco_damping_2_used_5``
``spare_e2_lag_28``    mux2_1     e2_lag     ``eco_damping_2_used_10``
``spare_e2_lag_29``    mux2_1     e2_lag     ``eco_damping_2_used_14``
``spare_e2_lag_30``    mux2_1     e2_lag     ``eco_damping_2_used_17``
``spare_e2_lag_31``    mux2_1     e2_lag     ``eco_damping_2_last_next``
``spare_e2_lag_32``    mux2_1     e2_lag     ``eco_damping_2_used_3``
``spare_e2_lag_34``    mux2_1     e2_lag     ``eco_damping_2_used_2``
``spare_e2_lag_35``    mux2_1     e2_lag     ``eco_damping_2_used_0``
``spare_e2_lag_36``    mux2_1     e2_lag     ``eco_damping_2_used_4``
``spare_e2_lag_37``    mux2_1     e2_lag     ``eco_damping_2_used_7``
``spare_e2_lag_38``    mux2_1     e2_lag     ``eco_damping_2_used_11``
``spare_e2_lag_39``    mux2_1     e2_lag     ``eco_damping_2_used_12``
``spare_e2_lag_40``    or4_1      e2_lag     ``eco_damping_2_gain_nonzero``
``spare_e2_lag_42``    and2_1     e2_lag     ``eco_damping_2_flip_next``
``spare_e2_lag_45``    xor2_1     e2_lag     ``eco_damping_2_differs``
``spare_e2_lag_47``    nor2_1     e2_lag     ``eco_damping_2_pass_upper_zero``
``spare_e2_lag_49``    nand2_1    e2_lag     ``eco_damping_2_later_pass``
``spare_e2_lag_50``    sdfrbpq_2  e2_lag     ``eco_damping_2_last_next``
``spare_e2_lag_52``    sdfrbpq_2  e2_lag     ``eco_damping_2_flip_next``
``spare_e2_lag_55``    buf_16     e2_lag     ``eco_damping_2_select_0``
``spare_e2_lag_56``    buf_8      e2_lag     ``eco_damping_2_select_2``
``spare_e2_lag_57``    buf_8      e2_lag     ``eco_damping_2_select_1``
``spare_e2_gain_1``    or4_1      e2_gain    ``eco_damping_2_gain_2``
``spare_e2_gain_4``    or4_1      e2_gain    ``eco_damping_2_gain_0``
``spare_e2_gain_5``    or4_1      e2_gain    ``eco_damping_2_gain_1``
``spare_e2_gain_7``    or4_1      e2_gain    ``eco_damping_2_gain_3``
``spare_e2_cordic_1``  and2_1     e2_cordic  ``eco_damping_2_sign``
``spare_e3_lag_0``     mux2_1     e3_lag     ``eco_damping_3_used_14``
``spare_e3_lag_1``     mux2_1     e3_lag     ``eco_damping_3_used_15``
``spare_e3_lag_2``     mux2_1     e3_lag     ``eco_damping_3_used_13``
``spare_e3_lag_3``     mux2_1     e3_lag     ``eco_damping_3_used_12``
``spare_e3_lag_7``     mux2_1     e3_lag     ``eco_damping_3_used_11``
``spare_e3_lag_8``     mux2_1     e3_lag     ``eco_damping_3_used_5``
``spare_e3_lag_9``     mux2_1     e3_lag     ``eco_damping_3_used_17``
``spare_e3_lag_10``    mux2_1     e3_lag     ``eco_damping_3_used_16``
``spare_e3_lag_12``    mux2_1     e3_lag     ``eco_damping_3_used_18``
``spare_e3_lag_15``    mux2_1     e3_lag     ``eco_damping_3_used_10``
``spare_e3_lag_16``    mux2_1     e3_lag     ``eco_damping_3_used_7``
``spare_e3_lag_17``    mux2_1     e3_lag     ``eco_damping_3_used_3``
``spare_e3_lag_24``    mux2_1     e3_lag     ``eco_damping_3_used_8``
``spare_e3_lag_26``    mux2_1     e3_lag     ``eco_damping_3_used_2``
``spare_e3_lag_30``    mux2_1     e3_lag     ``eco_damping_3_last_next``
``spare_e3_lag_32``    mux2_1     e3_lag     ``eco_damping_3_used_6``
``spare_e3_lag_33``    mux2_1     e3_lag     ``eco_damping_3_used_4``
``spare_e3_lag_34``    mux2_1     e3_lag     ``eco_damping_3_used_1``
``spare_e3_lag_35``    mux2_1     e3_lag     ``eco_damping_3_used_0``
``spare_e3_lag_39``    mux2_1     e3_lag     ``eco_damping_3_used_9``
``spare_e3_lag_41``    or4_1      e3_lag     ``eco_damping_3_gain_nonzero``
``spare_e3_lag_43``    and2_1     e3_lag     ``eco_damping_3_flip_next``
``spare_e3_lag_45``    xor2_1     e3_lag     ``eco_damping_3_differs``
``spare_e3_lag_47``    nor2_1     e3_lag     ``eco_damping_3_pass_upper_zero``
``spare_e3_lag_49``    nand2_1    e3_lag     ``eco_damping_3_later_pass``
``spare_e3_lag_50``    sdfrbpq_2  e3_lag     ``eco_damping_3_last_next``
``spare_e3_lag_51``    sdfrbpq_2  e3_lag     ``eco_damping_3_flip_next``
``spare_e3_lag_54``    buf_16     e3_lag     ``eco_damping_3_select_0``
``spare_e3_lag_57``    buf_8      e3_lag     ``eco_damping_3_select_2``
``spare_e3_lag_58``    buf_8      e3_lag     ``eco_damping_3_select_1``
``spare_e3_gain_2``    or4_1      e3_gain    ``eco_damping_3_gain_0``
``spare_e3_gain_3``    or4_1      e3_gain    ``eco_damping_3_gain_2``
``spare_e3_gain_4``    or4_1      e3_gain    ``eco_damping_3_gain_3``
``spare_e3_gain_7``    or4_1      e3_gain    ``eco_damping_3_gain_1``
``spare_e3_cordic_1``  and2_1     e3_cordic  ``eco_damping_3_sign``
``spare_control_10``   or2_1      control    ``eco_identity_next_9``
``spare_control_19``   buf_2      control    ``eco_identity_state_2``
``spare_control_25``   nor4_1     control    ``eco_identity_word_low``
``spare_control_28``   nor4_1     control    ``eco_identity_word_middle``
``spare_control_31``   nor2_1     control    ``eco_identity_word_high``
``spare_control_32``   nor2_1     control    ``eco_identity_state_outer_zero``
``spare_control_33``   and4_1     control    ``eco_identity_word_decode``
``spare_control_35``   and2_1     control    ``eco_identity_carry_9``
``spare_control_36``   and2_1     control    ``eco_identity_selected``
``spare_control_38``   nor2b_1    control    ``eco_identity_next_8``
=====================  =========  =========  =================================
