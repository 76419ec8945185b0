release 2.2 against QS3 (run C4)
--------------------------------

The power at the workload run, typical corner, is 23.798 mW in QS3 (run C4) and 18.848 mW in release 2.2, a change of -4.949 mW. The sign-off folders are ``quadrant_spares`` and ``quadrant_lp``.

Power by kind
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - Register clock pins
     - 8.915
     - 5.562
     - -3.353
   * - Register data and internal
     - 3.904
     - 3.429
     - -0.475
   * - Clock network buffers and gates
     - 3.081
     - 2.619
     - -0.461
   * - Combinational
     - 3.594
     - 4.838
     - +1.244
   * - SRAMs
     - 4.300
     - 2.396
     - -1.904
   * - Leakage
     - 0.004
     - 0.005
     - +0.000
   * - Total
     - 23.798
     - 18.848
     - -4.949

Registers by class
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
     - Change
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - Behind a mostly closed gate
     - 1130
     - 1304
     - 174
     - 0.169
     - 0.276
     - +0.106
   * - Running clock, Q still
     - 537
     - 447
     - -90
     - 3.044
     - 1.720
     - -1.324
   * - Running clock, Q toggles often
     - 1161
     - 1147
     - -14
     - 8.935
     - 6.662
     - -2.273
   * - Running clock, in between
     - 121
     - 70
     - -51
     - 0.673
     - 0.335
     - -0.338
   * - No clock
     - 58
     - 60
     - 2
     - 0.000
     - 0.000
     - +0.000
   * - All
     - 3007
     - 3028
     - 21
     - 
     - 
     - 

Power by unit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - ``u_cic_decimator``
     - 5.009
     - 3.810
     - -1.199
   * - ``u_sine_table``
     - 3.524
     - 2.321
     - -1.203
   * - ``u_despreader``
     - 2.168
     - 1.666
     - -0.502
   * - ``u_loop_filter``
     - 2.113
     - 1.965
     - -0.148
   * - ``u_mixer``
     - 1.886
     - 1.894
     - +0.008
   * - ``u_nco``
     - 1.232
     - 1.104
     - -0.128
   * - ``u_code_memory``
     - 0.821
     - 0.126
     - -0.695
   * - ``u_quadrature_filter``
     - 0.724
     - 0.631
     - -0.093
   * - ``u_in_phase_filter``
     - 0.682
     - 0.574
     - -0.108
   * - ``u_sine_lookup``
     - 0.626
     - 0.646
     - +0.020
   * - quadrant own logic
     - 0.561
     - 0.653
     - +0.092
   * - ``u_config_registers``
     - 0.561
     - 0.127
     - -0.434
   * - ``u_phase_detector``
     - 0.261
     - 0.360
     - +0.099
   * - ``u_readout_port``
     - 0.247
     - 0.076
     - -0.171
   * - ``u_lock_detect``
     - 0.208
     - 0.165
     - -0.043
   * - output ports
     - 0.095
     - 0.111
     - +0.016
   * - spare cells
     - 0.000
     - 0.000
     - +0.000
   * - no load
     - 0.000
     - 0.000
     - +0.000

SRAMs
~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Accesses per cycle before
     - after
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - ``u_sine_table.u_macro``
     - 1.0000
     - 0.6464
     - 3.501
     - 2.286
     - -1.215
   * - ``u_code_memory.u_macro``
     - 0.4048
     - 0.0340
     - 0.799
     - 0.110
     - -0.689

Clock network
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Change
   * - ``clk_core`` buffers
     - 478
     - 552
     - +74
   * - ``clk_core`` buffers (mW)
     - 3.047
     - 2.463
     - -0.584
   * - ``clk_core`` gates
     - 16
     - 37
     - +21
   * - ``clk_core`` gates (mW)
     - 0.034
     - 0.157
     - +0.123
   * - ``clk_core`` registers behind gates
     - 1130
     - 2444
     - +1314
   * - ``clk_core`` register clock pins (mW)
     - 8.915
     - 5.562
     - -3.353

Register banks
~~~~~~~~~~~~~~

The banks among the 25 of most power at either side, largest saving first.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops before
     - after
     - Clock before
     - after
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - ``u_cic_decimator.integrator3``
     - 102
     - none
     - ungated
     - none
     - 0.775
     - none
     - -0.775
   * - ``u_cic_decimator.integrator2_other``
     - 102
     - none
     - ungated
     - none
     - 0.732
     - none
     - -0.732
   * - ``u_cic_decimator.integrator3_other``
     - 102
     - none
     - ungated
     - none
     - 0.724
     - none
     - -0.724
   * - ``u_cic_decimator.integrator1_other``
     - 102
     - none
     - ungated
     - none
     - 0.724
     - none
     - -0.724
   * - ``u_cic_decimator.integrator2``
     - 102
     - none
     - ungated
     - none
     - 0.697
     - none
     - -0.697
   * - ``u_cic_decimator.integrator1``
     - 102
     - none
     - ungated
     - none
     - 0.691
     - none
     - -0.691
   * - ``u_nco.phase_accumulator``
     - 54
     - none
     - ungated
     - none
     - 0.412
     - none
     - -0.412
   * - ``u_nco.phase_other``
     - 54
     - none
     - ungated
     - none
     - 0.405
     - none
     - -0.405
   * - ``u_loop_filter.integral``
     - 54
     - none
     - ungated
     - none
     - 0.399
     - none
     - -0.399
   * - ``u_loop_filter.integral_other``
     - 54
     - none
     - ungated
     - none
     - 0.386
     - none
     - -0.386
   * - ``u_quadrature_filter.filtered``
     - 32
     - none
     - ungated
     - none
     - 0.258
     - none
     - -0.258
   * - ``u_quadrature_filter.filtered_other``
     - 32
     - none
     - ungated
     - none
     - 0.255
     - none
     - -0.255
   * - ``u_in_phase_filter.filtered_other``
     - 32
     - none
     - ungated
     - none
     - 0.242
     - none
     - -0.242
   * - ``u_in_phase_filter.filtered``
     - 32
     - none
     - ungated
     - none
     - 0.237
     - none
     - -0.237
   * - ``u_readout_port.readout_data``
     - 32
     - 32
     - ungated
     - gated, 8.61% of edges
     - 0.192
     - 0.022
     - -0.171
   * - ``u_despreader.code_phase``
     - 32
     - 32
     - ungated
     - gated, 70.20% of edges
     - 0.186
     - 0.130
     - -0.055
   * - ``u_despreader.prompt_accumulator``
     - 48
     - 48
     - ungated
     - gated, 70.43% of edges
     - 0.289
     - 0.259
     - -0.030
   * - ``u_despreader.early_accumulator``
     - 48
     - 48
     - ungated
     - gated, 70.43% of edges
     - 0.292
     - 0.263
     - -0.029
   * - ``u_despreader.late_accumulator``
     - 48
     - 48
     - ungated
     - gated, 70.43% of edges
     - 0.286
     - 0.257
     - -0.028
   * - ``u_loop_filter.frequency``
     - 54
     - 54
     - ungated
     - ungated
     - 0.451
     - 0.437
     - -0.014
   * - ``request_data``
     - 32
     - 32
     - ungated
     - ungated
     - 0.177
     - 0.174
     - -0.004
   * - ``u_loop_filter.proportional``
     - 54
     - 54
     - ungated
     - ungated
     - 0.357
     - 0.353
     - -0.003
   * - ``u_sine_lookup.table_word``
     - 32
     - 32
     - ungated
     - ungated
     - 0.259
     - 0.256
     - -0.003
   * - ``u_mixer.quadrature``
     - 30
     - 30
     - ungated
     - ungated
     - 0.245
     - 0.242
     - -0.003
   * - ``u_nco.phase_word``
     - 32
     - 32
     - ungated
     - ungated
     - 0.247
     - 0.245
     - -0.002
   * - ``u_mixer.in_phase_high``
     - 22
     - 22
     - ungated
     - ungated
     - 0.170
     - 0.168
     - -0.002
   * - ``u_mixer.quadrature_high``
     - 22
     - 22
     - ungated
     - ungated
     - 0.167
     - 0.166
     - -0.001
   * - ``u_mixer.in_phase``
     - 30
     - 30
     - ungated
     - ungated
     - 0.232
     - 0.232
     - -0.000
   * - ``u_mixer.in_phase_low``
     - 22
     - 22
     - ungated
     - ungated
     - 0.161
     - 0.162
     - +0.001
   * - ``u_mixer.quadrature_low``
     - 22
     - 22
     - ungated
     - ungated
     - 0.160
     - 0.162
     - +0.002
   * - ``u_quadrature_filter.filtered_even``
     - none
     - 32
     - none
     - gated, 50.04% of edges
     - none
     - 0.156
     - +0.156
   * - ``u_loop_filter.integral_odd``
     - none
     - 54
     - none
     - gated, 50.02% of edges
     - none
     - 0.202
     - +0.202
   * - ``u_loop_filter.integral_even``
     - none
     - 54
     - none
     - gated, 50.04% of edges
     - none
     - 0.206
     - +0.206
   * - ``u_nco.phase_odd``
     - none
     - 54
     - none
     - gated, 50.02% of edges
     - none
     - 0.248
     - +0.248
   * - ``u_nco.phase_even``
     - none
     - 54
     - none
     - gated, 50.04% of edges
     - none
     - 0.254
     - +0.254
   * - ``u_cic_decimator.integrator1_even``
     - none
     - 102
     - none
     - gated, 50.04% of edges
     - none
     - 0.398
     - +0.398
   * - ``u_cic_decimator.integrator1_odd``
     - none
     - 102
     - none
     - gated, 50.02% of edges
     - none
     - 0.400
     - +0.400
   * - ``u_cic_decimator.integrator2_even``
     - none
     - 102
     - none
     - gated, 50.04% of edges
     - none
     - 0.401
     - +0.401
   * - ``u_cic_decimator.integrator2_odd``
     - none
     - 102
     - none
     - gated, 50.02% of edges
     - none
     - 0.406
     - +0.406
   * - ``u_cic_decimator.integrator3_even``
     - none
     - 102
     - none
     - gated, 50.04% of edges
     - none
     - 0.424
     - +0.424
   * - ``u_cic_decimator.integrator3_odd``
     - none
     - 102
     - none
     - gated, 50.02% of edges
     - none
     - 0.426
     - +0.426
