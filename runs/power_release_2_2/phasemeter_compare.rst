release 2.2 against PM2 (run C4)
--------------------------------

The power at the workload run, typical corner, is 112.002 mW in PM2 (run C4) and 84.754 mW in release 2.2, a change of -27.248 mW. The sign-off folders are ``phasemeter_metal`` and ``phasemeter_lp``.

Power by kind
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - Register clock pins
     - 9.491
     - 3.615
     - -5.876
   * - Register data and internal
     - 1.002
     - 0.956
     - -0.046
   * - Clock network buffers and gates
     - 4.263
     - 2.650
     - -1.614
   * - Combinational
     - 1.555
     - 1.640
     - +0.085
   * - SRAMs
     - 0.492
     - 0.492
     - -0.000
   * - Partitions
     - 95.191
     - 75.394
     - -19.797
   * - Leakage
     - 0.008
     - 0.008
     - +0.000
   * - Total
     - 112.002
     - 84.754
     - -27.248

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
     - 3141
     - 4241
     - 1100
     - 0.444
     - 0.974
     - +0.530
   * - Running clock, Q still
     - 1073
     - 219
     - -854
     - 5.691
     - 1.028
     - -4.664
   * - Running clock, Q toggles often
     - 335
     - 283
     - -52
     - 2.096
     - 1.447
     - -0.649
   * - Running clock, in between
     - 462
     - 271
     - -191
     - 2.265
     - 1.125
     - -1.139
   * - No clock
     - 102
     - 94
     - -8
     - 0.000
     - 0.000
     - -0.000
   * - All
     - 5113
     - 5108
     - -5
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
   * - ``u_quadrant3``
     - 23.844
     - 18.894
     - -4.950
   * - ``u_quadrant2``
     - 23.825
     - 18.882
     - -4.944
   * - ``u_quadrant1``
     - 23.812
     - 18.862
     - -4.950
   * - ``u_quadrant0``
     - 23.803
     - 18.853
     - -4.949
   * - ``u_datapath``
     - 9.037
     - 5.630
     - -3.408
   * - ``u_control``
     - 3.374
     - 0.947
     - -2.427
   * - output ports
     - 0.024
     - 0.021
     - -0.002
   * - ``u_core_reset``
     - 0.012
     - 0.012
     - +0.000
   * - spare cells
     - 0.004
     - 0.000
     - -0.004
   * - ``u_link_reset``
     - 0.004
     - 0.004
     - -0.000
   * - no load
     - 0.000
     - 0.000
     - -0.000

Power by unit, second level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - ``u_quadrant3``
     - 23.844
     - 18.894
     - -4.950
   * - ``u_quadrant2``
     - 23.825
     - 18.882
     - -4.944
   * - ``u_quadrant1``
     - 23.812
     - 18.862
     - -4.950
   * - ``u_quadrant0``
     - 23.803
     - 18.853
     - -4.949
   * - ``u_datapath.u_fir``
     - 3.027
     - 0.949
     - -2.079
   * - ``u_datapath.u_wavefront``
     - 2.786
     - 2.417
     - -0.370
   * - ``u_datapath.u_lock_sum``
     - 1.144
     - 0.768
     - -0.375
   * - ``u_datapath.u_sample_input``
     - 0.922
     - 0.916
     - -0.006
   * - ``u_control.u_config_bus``
     - 0.610
     - 0.102
     - -0.507
   * - ``u_control.u_tx_packer``
     - 0.566
     - 0.108
     - -0.458
   * - ``u_control.u_packet_parser``
     - 0.471
     - 0.152
     - -0.319
   * - ``u_control.u_frame_reader``
     - 0.449
     - 0.015
     - -0.434
   * - ``u_datapath own logic``
     - 0.439
     - 0.026
     - -0.413
   * - ``u_control.u_tx_fifo``
     - 0.401
     - 0.154
     - -0.247
   * - ``u_control.u_framer``
     - 0.279
     - 0.027
     - -0.252
   * - ``u_datapath.u_pilot_correction``
     - 0.256
     - 0.259
     - +0.003
   * - ``u_datapath.u_readout_timer``
     - 0.218
     - 0.117
     - -0.101
   * - ``u_control.u_rx_fifo``
     - 0.218
     - 0.173
     - -0.045
   * - ``u_datapath.u_readout_collect``
     - 0.189
     - 0.120
     - -0.069
   * - ``u_control.u_config_regs``
     - 0.173
     - 0.019
     - -0.154
   * - ``u_control.u_frame_buffer``
     - 0.093
     - 0.093
     - -0.000
   * - ``u_control.u_link_rx``
     - 0.039
     - 0.028
     - -0.011
   * - ``u_control.u_response_builder``
     - 0.026
     - 0.026
     - +0.000
   * - output ports
     - 0.024
     - 0.021
     - -0.002
   * - ``u_control.u_link_tx``
     - 0.022
     - 0.022
     - +0.000
   * - ``u_control.u_core_stream_reset``
     - 0.012
     - 0.012
     - -0.000
   * - ``u_control.u_stream_up_sync``
     - 0.012
     - 0.012
     - -0.000
   * - ``u_core_reset own logic``
     - 0.012
     - 0.012
     - +0.000
   * - ``u_datapath.g_tail[2]``
     - 0.007
     - 0.008
     - +0.001
   * - ``u_datapath.g_tail[8]``
     - 0.006
     - 0.007
     - +0.000
   * - ``u_datapath.g_tail[10]``
     - 0.006
     - 0.006
     - +0.000
   * - ``u_datapath.g_tail[9]``
     - 0.006
     - 0.006
     - +0.000
   * - ``u_datapath.g_tail[11]``
     - 0.006
     - 0.006
     - +0.000
   * - ``u_datapath.g_tail[3]``
     - 0.005
     - 0.004
     - -0.000
   * - ``u_datapath.g_tail[4]``
     - 0.004
     - 0.004
     - -0.000
   * - ``u_datapath.g_tail[7]``
     - 0.004
     - 0.004
     - -0.000
   * - spare cells
     - 0.004
     - 0.000
     - -0.004
   * - ``u_datapath.g_tail[5]``
     - 0.004
     - 0.004
     - +0.000
   * - ``u_link_reset own logic``
     - 0.004
     - 0.004
     - -0.000
   * - ``u_control.u_link_stream_reset``
     - 0.004
     - 0.004
     - -0.000
   * - ``u_datapath.g_tail[6]``
     - 0.003
     - 0.003
     - -0.000
   * - ``u_datapath.g_tail[1]``
     - 0.002
     - 0.003
     - +0.001
   * - ``u_datapath.g_tail[0]``
     - 0.002
     - 0.002
     - -0.000
   * - no load
     - 0.000
     - 0.000
     - -0.000
   * - ``u_datapath.u_correlation_gate``
     - 0.000
     - 0.000
     - +0.000
   * - ``u_datapath.g_raw_gate``
     - 0.000
     - 0.000
     - -0.000
   * - ``u_datapath.u_result_gate``
     - none
     - 0.000
     - 
   * - ``u_datapath.u_flags_gate``
     - none
     - 0.000
     - 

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
   * - ``u_datapath.u_fir.u_history1.u_macro``
     - 0.0166
     - 0.0166
     - 0.157
     - 0.157
     - -0.000
   * - ``u_datapath.u_fir.u_history0.u_macro``
     - 0.0166
     - 0.0166
     - 0.157
     - 0.157
     - -0.000
   * - ``u_control.u_frame_buffer.u_macro``
     - 0.0069
     - 0.0069
     - 0.091
     - 0.091
     - -0.000
   * - ``u_datapath.u_fir.u_coefficients.u_macro``
     - 0.0131
     - 0.0131
     - 0.087
     - 0.087
     - +0.000

Clock network
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Change
   * - ``clk_core`` buffers
     - 823
     - 942
     - +119
   * - ``clk_core`` buffers (mW)
     - 4.085
     - 2.418
     - -1.667
   * - ``clk_core`` gates
     - 26
     - 55
     - +29
   * - ``clk_core`` gates (mW)
     - 0.055
     - 0.144
     - +0.090
   * - ``clk_core`` registers behind gates
     - 3141
     - 4563
     - +1422
   * - ``clk_core`` register clock pins (mW)
     - 9.315
     - 3.494
     - -5.821
   * - ``clk_link`` buffers
     - 21
     - 25
     - +4
   * - ``clk_link`` buffers (mW)
     - 0.124
     - 0.085
     - -0.039
   * - ``clk_link`` gates
     - 0
     - 2
     - +2
   * - ``clk_link`` gates (mW)
     - 0.000
     - 0.003
     - +0.003
   * - ``clk_link`` registers behind gates
     - 0
     - 80
     - +80
   * - ``clk_link`` register clock pins (mW)
     - 0.176
     - 0.121
     - -0.055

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
   * - ``u_datapath.u_fir.history_capture``
     - 128
     - 128
     - ungated
     - gated, 1.39% of edges
     - 0.669
     - 0.014
     - -0.655
   * - ``u_control.u_tx_packer.shift``
     - 64
     - 64
     - ungated
     - gated, 9.20% of edges
     - 0.370
     - 0.041
     - -0.329
   * - ``u_datapath.u_fir.history_wdata``
     - 64
     - 64
     - ungated
     - gated, 0.80% of edges
     - 0.324
     - 0.004
     - -0.320
   * - ``u_datapath.result_data``
     - 64
     - 64
     - ungated
     - gated, 0.41% of edges
     - 0.320
     - 0.002
     - -0.318
   * - ``u_control.u_frame_reader.word_data``
     - 64
     - 64
     - ungated
     - gated, 0.35% of edges
     - 0.320
     - 0.002
     - -0.318
   * - ``u_datapath.u_lock_sum.error_collect``
     - 64
     - 64
     - ungated
     - gated, 23.12% of edges
     - 0.453
     - 0.138
     - -0.315
   * - ``u_control.u_tx_fifo.storage``
     - 64
     - 64
     - ungated
     - gated, 11.77% of edges
     - 0.286
     - 0.039
     - -0.247
   * - ``u_datapath.u_fir.request_data``
     - 32
     - 32
     - ungated
     - gated, 0.09% of edges
     - 0.184
     - 0.001
     - -0.183
   * - ``u_datapath.u_fir.coef_sram_wdata``
     - 32
     - 32
     - ungated
     - gated, 1.39% of edges
     - 0.185
     - 0.003
     - -0.182
   * - ``u_datapath.u_fir.coef_capture``
     - 32
     - 32
     - ungated
     - gated, 1.39% of edges
     - 0.184
     - 0.003
     - -0.182
   * - ``u_datapath.u_fir.coefficient``
     - 32
     - 32
     - ungated
     - gated, 1.39% of edges
     - 0.185
     - 0.003
     - -0.181
   * - ``u_control.u_config_bus.quadrant_rdata``
     - 32
     - 32
     - ungated
     - gated, 1.44% of edges
     - 0.184
     - 0.004
     - -0.180
   * - ``u_control.u_config_bus.response_data``
     - 32
     - 32
     - ungated
     - gated, 16.05% of edges
     - 0.181
     - 0.031
     - -0.150
   * - ``u_datapath.u_wavefront.phase_collect``
     - 128
     - 128
     - ungated
     - gated, 76.96% of edges
     - 0.808
     - 0.677
     - -0.131
   * - ``u_control.u_packet_parser.command_wdata``
     - 32
     - 32
     - ungated
     - gated, 14.63% of edges
     - 0.155
     - 0.032
     - -0.124
   * - ``u_datapath.u_lock_sum.pair_west``
     - 17
     - 17
     - ungated
     - gated, 23.12% of edges
     - 0.126
     - 0.035
     - -0.091
   * - ``u_datapath.u_lock_sum.pair_east``
     - 17
     - 17
     - ungated
     - gated, 23.12% of edges
     - 0.118
     - 0.034
     - -0.084
   * - ``u_datapath.u_wavefront.accumulator_h``
     - 64
     - 64
     - ungated
     - gated, 76.96% of edges
     - 0.369
     - 0.301
     - -0.068
   * - ``u_datapath.u_wavefront.accumulator_v``
     - 64
     - 64
     - ungated
     - gated, 76.96% of edges
     - 0.337
     - 0.276
     - -0.061
   * - ``u_control.u_rx_fifo.storage``
     - 64
     - 64
     - ungated
     - gated, 50.28% of edges
     - 0.094
     - 0.051
     - -0.043
   * - ``u_datapath.u_wavefront.difference_v``
     - 33
     - 33
     - ungated
     - gated, 76.96% of edges
     - 0.187
     - 0.149
     - -0.038
   * - ``u_datapath.u_wavefront.difference_h``
     - 33
     - 33
     - ungated
     - gated, 76.96% of edges
     - 0.191
     - 0.155
     - -0.036
   * - ``u_datapath.u_lock_sum.summed_collect``
     - 4
     - 4
     - ungated
     - ungated
     - 0.045
     - 0.036
     - -0.009
   * - ``u_datapath.u_sample_input.u_distribution1.sample``
     - 14
     - 14
     - ungated
     - ungated
     - 0.084
     - 0.083
     - -0.002
   * - ``u_datapath.u_sample_input.u_distribution2.sample``
     - 14
     - 14
     - ungated
     - ungated
     - 0.082
     - 0.080
     - -0.001
   * - ``u_datapath.u_fir.g_unit[0].u_mac.accumulator``
     - 95
     - 95
     - gated, 5.22% of edges
     - gated, 5.22% of edges
     - 0.030
     - 0.029
     - -0.001
   * - ``u_datapath.u_sample_input.u_distribution0.sample``
     - 14
     - 14
     - ungated
     - ungated
     - 0.081
     - 0.080
     - -0.001
   * - ``u_datapath.u_lock_sum.lock_error``
     - 16
     - 16
     - ungated
     - ungated
     - 0.111
     - 0.111
     - +0.000
   * - ``u_datapath.u_sample_input.u_distribution3.sample``
     - 14
     - 14
     - ungated
     - ungated
     - 0.082
     - 0.082
     - +0.000
   * - ``u_datapath.u_sample_input.capture_sample``
     - 56
     - 56
     - ungated
     - ungated
     - 0.322
     - 0.323
     - +0.000
   * - ``u_datapath.u_fir.g_unit[1].u_mac.accumulator``
     - 95
     - 95
     - gated, 5.22% of edges
     - gated, 5.22% of edges
     - 0.029
     - 0.030
     - +0.001
   * - ``u_datapath.u_readout_timer.cycle_count``
     - 18
     - 18
     - ungated
     - ungated
     - 0.106
     - 0.107
     - +0.001
   * - ``u_datapath.u_sample_input.u_distribution0.ratio``
     - 5
     - 5
     - ungated
     - ungated
     - 0.029
     - 0.030
     - +0.001
   * - ``u_datapath.u_readout_collect.g_quadrant[3].word``
     - 224
     - 224
     - gated, 1.25% of edges
     - gated, 1.25% of edges
     - 0.028
     - 0.029
     - +0.001
