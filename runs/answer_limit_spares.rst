Release 1.3: used spares and rerouted nets
==========================================

The tables of run C3's metal-only change (``answer_limit_release_1_3.rst``).

Used spares
-----------

Written by scripts/metal_record.py from build/metal/phasemeter/metal.plan and build/metal/phasemeter/final/phasemeter.def.

.. list-table::
   :header-rows: 1

   * - Spare
     - Island
     - Cell of the difference
     - Farthest logic joined (um)
     - Net driven
     - Its wire (um)
   * - ``spare_i17_inv_0``
     - i17
     - ``_22_`` (sg13g2_inv_1)
     - 47
     - ``answer_limit_n01``
     - 65
   * - ``spare_i17_nand2_0``
     - i17
     - ``_23_`` (sg13g2_nand2_1)
     - 46
     - ``answer_limit_n02``
     - 17
   * - ``spare_i14_xnor2_0``
     - i14
     - ``_24_`` (sg13g2_xnor2_1)
     - 61
     - ``answer_limit_n03``
     - 85
   * - ``spare_i17_nor2_0``
     - i17
     - ``_25_`` (sg13g2_nor2_1)
     - 52
     - ``answer_limit_n04``
     - 42
   * - ``spare_i14_inv_0``
     - i14
     - ``_26_`` (sg13g2_inv_1)
     - 31
     - ``answer_limit_n05``
     - 36
   * - ``spare_i42_inv_1``
     - i42
     - ``_27_`` (sg13g2_inv_1)
     - 45
     - ``answer_limit_n06``
     - 17
   * - ``spare_i42_nand2_1``
     - i42
     - ``_28_`` (sg13g2_nand2_1)
     - 39
     - ``answer_limit_n07``
     - 53
   * - ``spare_i14_nor2_0``
     - i14
     - ``_29_`` (sg13g2_nor2_1)
     - 39
     - ``answer_limit_n08``
     - 47
   * - ``spare_i14_nand2_0``
     - i14
     - ``_30_`` (sg13g2_nand2_1)
     - 65
     - ``answer_limit_n09``
     - 159
   * - ``spare_i14_nand2_1``
     - i14
     - ``_31_`` (sg13g2_nand2_1)
     - 37
     - ``answer_limit_n10``
     - 49
   * - ``spare_i17_xnor2_0``
     - i17
     - ``_32_`` (sg13g2_xnor2_1)
     - 76
     - ``answer_limit_n11``
     - 100
   * - ``spare_i17_nor2_1``
     - i17
     - ``_33_`` (sg13g2_nor2_1)
     - 44
     - ``answer_limit_n12``
     - 49
   * - ``spare_i11_nand2_1``
     - i11
     - ``_34_`` (sg13g2_nand2_1)
     - 157
     - ``answer_limit_n13``
     - 300
   * - ``spare_i14_inv_1``
     - i14
     - ``_35_`` (sg13g2_inv_1)
     - 115
     - ``answer_limit_n14``
     - 85
   * - ``spare_i42_nor2_1``
     - i42
     - ``_36_`` (sg13g2_nor2_1)
     - 87
     - ``answer_limit_n15``
     - 92
   * - ``spare_i17_mux2_0``
     - i17
     - ``_37_`` (sg13g2_mux2_1)
     - 61
     - ``answer_limit_count_d_0``
     - 34
   * - ``spare_i42_xnor2_0``
     - i42
     - ``_38_`` (sg13g2_xnor2_1)
     - 60
     - ``answer_limit_n16``
     - 68
   * - ``spare_i14_mux2_0``
     - i14
     - ``_39_`` (sg13g2_mux2_1)
     - 64
     - ``answer_limit_count_d_1``
     - 4
   * - ``spare_i42_mux2_0``
     - i42
     - ``_40_`` (sg13g2_mux2_1)
     - 105
     - ``answer_limit_count_d_2``
     - 102
   * - ``spare_i11_inv_0``
     - i11
     - ``_41_`` (sg13g2_inv_1)
     - 104
     - ``answer_limit_n17``
     - 24
   * - ``spare_i11_mux2_0``
     - i11
     - ``_42_`` (sg13g2_mux2_1)
     - 105
     - ``answer_limit_count_d_3``
     - 81
   * - ``spare_i12_nand2_0``
     - i12
     - ``_43_`` (sg13g2_nand2_1)
     - 107
     - ``answer_limit_n18``
     - 75
   * - ``spare_i14_nor2_1``
     - i14
     - ``_44_`` (sg13g2_nor2_1)
     - 84
     - ``answer_limit_state_d_1``
     - 94
   * - ``spare_i24_inv_1``
     - i24
     - ``_45_`` (sg13g2_inv_1)
     - 76
     - ``answer_limit_kind_d_0``
     - 54
   * - ``spare_i11_inv_1``
     - i11
     - ``_46_`` (sg13g2_inv_1)
     - 87
     - ``answer_limit_data_d_2``
     - 85
   * - ``spare_i12_inv_1``
     - i12
     - ``_47_`` (sg13g2_inv_1)
     - 57
     - ``answer_limit_n19``
     - 25
   * - ``spare_i12_nand2_1``
     - i12
     - ``_48_`` (sg13g2_nand2_1)
     - 128
     - ``answer_limit_data_d_0``
     - 91
   * - ``spare_i21_inv_1``
     - i21
     - ``_49_`` (sg13g2_inv_1)
     - 67
     - ``answer_limit_n20``
     - 27
   * - ``spare_i24_nand2_1``
     - i24
     - ``_50_`` (sg13g2_nand2_1)
     - 134
     - ``answer_limit_kind_d_1``
     - 57
   * - ``spare_i12_inv_0``
     - i12
     - ``_51_`` (sg13g2_inv_1)
     - 130
     - ``answer_limit_n21``
     - 104
   * - ``spare_i20_nand2_1``
     - i20
     - ``_52_`` (sg13g2_nand2_1)
     - 157
     - ``answer_limit_state_d_2``
     - 127

Rerouted nets
-------------

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before (um)
     - Wire after (um)
   * - ``_02835_``
     - 6
     - 85
   * - ``_02888_``
     - 11
     - 25
   * - ``_02899_``
     - 7
     - 34
   * - ``_02907_``
     - 7
     - 13
   * - ``_02918_``
     - 23
     - 98
   * - ``_02923_``
     - 14
     - 86
   * - ``_03088_``
     - 7
     - 136
   * - ``_03089_``
     - 93
     - 158
   * - ``_21758_``
     - 17
     - 115
   * - ``_21761_``
     - 5
     - 197
   * - ``answer_limit_count_d_0``
     - new
     - 34
   * - ``answer_limit_count_d_1``
     - new
     - 4
   * - ``answer_limit_count_d_2``
     - new
     - 102
   * - ``answer_limit_count_d_3``
     - new
     - 81
   * - ``answer_limit_data_d_0``
     - new
     - 91
   * - ``answer_limit_data_d_2``
     - new
     - 85
   * - ``answer_limit_kind_d_0``
     - new
     - 54
   * - ``answer_limit_kind_d_1``
     - new
     - 57
   * - ``answer_limit_n01``
     - new
     - 65
   * - ``answer_limit_n02``
     - new
     - 17
   * - ``answer_limit_n03``
     - new
     - 85
   * - ``answer_limit_n04``
     - new
     - 42
   * - ``answer_limit_n05``
     - new
     - 36
   * - ``answer_limit_n06``
     - new
     - 17
   * - ``answer_limit_n07``
     - new
     - 53
   * - ``answer_limit_n08``
     - new
     - 47
   * - ``answer_limit_n09``
     - new
     - 159
   * - ``answer_limit_n10``
     - new
     - 49
   * - ``answer_limit_n11``
     - new
     - 100
   * - ``answer_limit_n12``
     - new
     - 49
   * - ``answer_limit_n13``
     - new
     - 300
   * - ``answer_limit_n14``
     - new
     - 85
   * - ``answer_limit_n15``
     - new
     - 92
   * - ``answer_limit_n16``
     - new
     - 68
   * - ``answer_limit_n17``
     - new
     - 24
   * - ``answer_limit_n18``
     - new
     - 75
   * - ``answer_limit_n19``
     - new
     - 25
   * - ``answer_limit_n20``
     - new
     - 27
   * - ``answer_limit_n21``
     - new
     - 104
   * - ``answer_limit_state_d_1``
     - new
     - 94
   * - ``answer_limit_state_d_2``
     - new
     - 127
   * - ``spare_i11_tie_0``
     - 33
     - 25
   * - ``spare_i11_tie_1``
     - 73
     - 60
   * - ``spare_i11_tie_2``
     - 52
     - 34
   * - ``spare_i12_tie_0``
     - 37
     - 29
   * - ``spare_i12_tie_1``
     - 58
     - 29
   * - ``spare_i14_tie_0``
     - 26
     - 21
   * - ``spare_i14_tie_1``
     - 25
     - 20
   * - ``spare_i14_tie_2``
     - 20
     - 10
   * - ``spare_i14_tie_3``
     - 20
     - 8
   * - ``spare_i14_tie_4``
     - 12
     - 11
   * - ``spare_i17_tie_0``
     - 23
     - 19
   * - ``spare_i17_tie_2``
     - 18
     - 10
   * - ``spare_i17_tie_3``
     - 17
     - 12
   * - ``spare_i17_tie_4``
     - 11
     - 11
   * - ``spare_i20_tie_1``
     - 90
     - 83
   * - ``spare_i21_tie_1``
     - 73
     - 56
   * - ``spare_i24_tie_1``
     - 78
     - 73
   * - ``spare_i42_tie_1``
     - 82
     - 59
   * - ``spare_i42_tie_2``
     - 19
     - 18
   * - ``spare_i42_tie_3``
     - 11
     - 8
   * - ``spare_i42_tie_4``
     - 44
     - 27
   * - ``u_control.u_config_bus.response_data[3]``
     - 315
     - 344
   * - ``u_control.u_config_bus.response_data[4]``
     - 292
     - 377
   * - ``u_control.u_config_bus.response_data[5]``
     - 266
     - 310
   * - ``u_control.u_config_bus.response_data[6]``
     - 295
     - 342
   * - ``u_control.u_config_bus.state[0]``
     - 58
     - 77
   * - ``u_control.u_config_bus.state[1]``
     - 62
     - 88
   * - ``u_control.u_config_bus.state[2]``
     - 60
     - 89

New nets: 31, 2249 um of wire. Released and tie nets routed again: 38, 2362 um before and 3196 um after. Whole layout: 2406943 um before and 2410027 um after.
