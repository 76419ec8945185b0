Top phasemeter, run PM2
-----------------------

These tables give the power of ``phasemeter`` in the workload run of sign-off run PM2 (run C4), which lasts 144.1 us, in functional mode at the typical corner. They are read from the sign-off folder ``phasemeter_metal``, with ``clk_core`` at 136.05 MHz and ``clk_link`` at 40.00 MHz, and add up to 112.002 mW, where report.json gives 112.002 mW (-0.000%).

Power by kind
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
     - Share
     - Estimate
     - How it is found
   * - Register clock pins
     - 9.491
     - 8.5%
     - yes
     - Liberty internal power of each register's clock pin, weighted by its conditions at the pins' duties, at 0.072 ns slew, times the pin's toggle rate
   * - Register data and internal
     - 1.002
     - 0.9%
     - yes
     - the registers' internal and switching power less the clock-pin estimate
   * - Clock network buffers and gates
     - 4.263
     - 3.8%
     - no
     - the sign-off's figures of the cells whose output carries a clock
   * - Combinational
     - 1.555
     - 1.4%
     - no
     - the sign-off's figures of every other cell
   * - SRAMs
     - 0.492
     - 0.4%
     - no
     - the sign-off's figures of the macros
   * - Partitions
     - 95.191
     - 85.0%
     - no
     - each instance at the power_mw of its own sign-off run
   * - Leakage
     - 0.008
     - 0.0%
     - no
     - the sign-off's leakage of every cell
   * - Total
     - 112.002
     - 100.0%
     - 
     - 

The split of the registers' power between the clock pin and the rest is an estimate. The clock pin's energy is read from the Liberty at 0.072 ns of input slew (fitted to the 1108 registers whose clock pin alone toggles), because the sign-off keeps no slew for each pin. On the 1108 registers whose clock pin is the only pin that toggles, the estimate is 0.982 to 1.010 times the sign-off's internal power (median 1.000). Every other row is the sum of the sign-off's own figures for each instance.

.. list-table::
   :header-rows: 1

   * - Sign-off group
     - This breakdown (mW)
     - report.json (mW)
   * - Clock
     - 4.264
     - 4.264
   * - Sequential
     - 10.496
     - 10.496
   * - Combinational
     - 1.558
     - 1.558
   * - Macro
     - 95.684
     - 95.684

Registers by class
~~~~~~~~~~~~~~~~~~

Each register is put in one class by its clock pin's and Q's toggle rates in the workload run. An edge is a rising edge of the register's own clock pin.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
     - Registers
     - mW
   * - Behind a mostly closed gate
     - clock reaches fewer than 50% of its root clock's edges, so it sits behind a gate that is mostly closed
     - 3141
     - 0.444
   * - Running clock, Q still
     - clock runs, and Q toggles on fewer than 1% of its clock edges
     - 1073
     - 5.691
   * - Running clock, Q toggles often
     - clock runs, and Q toggles on 10% or more of its clock edges
     - 335
     - 2.096
   * - Running clock, in between
     - clock runs, and Q toggles on 1% to 10% of its clock edges
     - 462
     - 2.265
   * - No clock
     - clock pin tied off (spare cells)
     - 102
     - 0.000
   * - All
     - 
     - 5113
     - 10.496

Power by unit
~~~~~~~~~~~~~

A unit is a top-level instance of ``phasemeter``, and its own registers and named cells form the row of the level's own logic. A cell that synthesis, buffering or repair named without a hierarchy is shared equally among the register banks, SRAMs, gates and ports that its outputs reach through other such cells, and each share goes to the unit that holds that sink. The clock network has its own row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Closed
     - Still
     - Often
     - Registers (mW)
     - Logic (mW)
     - SRAMs (mW)
     - Partitions (mW)
     - Total (mW)
     - Share
   * - ``u_quadrant3``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.046
     - 0.000
     - 23.798
     - 23.844
     - 21.3%
   * - ``u_quadrant2``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.028
     - 0.000
     - 23.798
     - 23.825
     - 21.3%
   * - ``u_quadrant1``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.014
     - 0.000
     - 23.798
     - 23.812
     - 21.3%
   * - ``u_quadrant0``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.005
     - 0.000
     - 23.798
     - 23.803
     - 21.3%
   * - ``u_datapath``
     - 3977
     - 2787
     - 684
     - 294
     - 7.308
     - 1.327
     - 0.402
     - 0.000
     - 9.037
     - 8.1%
   * - ``u_control``
     - 1030
     - 354
     - 385
     - 41
     - 3.173
     - 0.110
     - 0.091
     - 0.000
     - 3.374
     - 3.0%
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.024
     - 0.000
     - 0.000
     - 0.024
     - 0.0%
   * - ``u_core_reset``
     - 2
     - 0
     - 2
     - 0
     - 0.012
     - 0.000
     - 0.000
     - 0.000
     - 0.012
     - 0.0%
   * - spare cells
     - 102
     - 0
     - 0
     - 0
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - ``u_link_reset``
     - 2
     - 0
     - 2
     - 0
     - 0.004
     - 0.000
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - clock network
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 4.264
     - 3.8%

Power by unit, second level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Closed
     - Still
     - Often
     - Registers (mW)
     - Logic (mW)
     - SRAMs (mW)
     - Partitions (mW)
     - Total (mW)
     - Share
   * - ``u_quadrant3``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.046
     - 0.000
     - 23.798
     - 23.844
     - 21.3%
   * - ``u_quadrant2``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.028
     - 0.000
     - 23.798
     - 23.825
     - 21.3%
   * - ``u_quadrant1``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.014
     - 0.000
     - 23.798
     - 23.812
     - 21.3%
   * - ``u_quadrant0``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.005
     - 0.000
     - 23.798
     - 23.803
     - 21.3%
   * - ``u_datapath.u_fir``
     - 914
     - 483
     - 414
     - 0
     - 2.505
     - 0.121
     - 0.402
     - 0.000
     - 3.027
     - 2.7%
   * - ``u_datapath.u_wavefront``
     - 459
     - 128
     - 99
     - 165
     - 1.994
     - 0.792
     - 0.000
     - 0.000
     - 2.786
     - 2.5%
   * - ``u_datapath.u_lock_sum``
     - 120
     - 0
     - 0
     - 120
     - 0.871
     - 0.273
     - 0.000
     - 0.000
     - 1.144
     - 1.0%
   * - ``u_datapath.u_sample_input``
     - 148
     - 0
     - 30
     - 6
     - 0.872
     - 0.050
     - 0.000
     - 0.000
     - 0.922
     - 0.8%
   * - ``u_control.u_config_bus``
     - 144
     - 42
     - 82
     - 0
     - 0.596
     - 0.014
     - 0.000
     - 0.000
     - 0.610
     - 0.5%
   * - ``u_control.u_tx_packer``
     - 94
     - 0
     - 49
     - 0
     - 0.541
     - 0.025
     - 0.000
     - 0.000
     - 0.566
     - 0.5%
   * - ``u_control.u_packet_parser``
     - 83
     - 0
     - 3
     - 5
     - 0.438
     - 0.033
     - 0.000
     - 0.000
     - 0.471
     - 0.4%
   * - ``u_control.u_frame_reader``
     - 88
     - 0
     - 88
     - 0
     - 0.449
     - 0.000
     - 0.000
     - 0.000
     - 0.449
     - 0.4%
   * - ``u_datapath`` own logic
     - 86
     - 0
     - 86
     - 0
     - 0.439
     - 0.000
     - 0.000
     - 0.000
     - 0.439
     - 0.4%
   * - ``u_control.u_tx_fifo``
     - 96
     - 0
     - 64
     - 9
     - 0.390
     - 0.011
     - 0.000
     - 0.000
     - 0.401
     - 0.4%
   * - ``u_control.u_framer``
     - 178
     - 128
     - 50
     - 0
     - 0.279
     - 0.000
     - 0.000
     - 0.000
     - 0.279
     - 0.2%
   * - ``u_datapath.u_pilot_correction``
     - 536
     - 512
     - 15
     - 0
     - 0.194
     - 0.062
     - 0.000
     - 0.000
     - 0.256
     - 0.2%
   * - ``u_datapath.u_readout_timer``
     - 38
     - 0
     - 32
     - 3
     - 0.215
     - 0.003
     - 0.000
     - 0.000
     - 0.218
     - 0.2%
   * - ``u_control.u_rx_fifo``
     - 96
     - 0
     - 0
     - 10
     - 0.203
     - 0.015
     - 0.000
     - 0.000
     - 0.218
     - 0.2%
   * - ``u_datapath.u_readout_collect``
     - 908
     - 896
     - 8
     - 0
     - 0.181
     - 0.007
     - 0.000
     - 0.000
     - 0.189
     - 0.2%
   * - ``u_control.u_config_regs``
     - 157
     - 128
     - 29
     - 0
     - 0.171
     - 0.002
     - 0.000
     - 0.000
     - 0.173
     - 0.2%
   * - ``u_control.u_frame_buffer``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.002
     - 0.091
     - 0.000
     - 0.093
     - 0.1%
   * - ``u_control.u_link_rx``
     - 19
     - 0
     - 11
     - 8
     - 0.036
     - 0.003
     - 0.000
     - 0.000
     - 0.039
     - 0.0%
   * - ``u_control.u_response_builder``
     - 60
     - 56
     - 3
     - 0
     - 0.025
     - 0.001
     - 0.000
     - 0.000
     - 0.026
     - 0.0%
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.024
     - 0.000
     - 0.000
     - 0.024
     - 0.0%
   * - ``u_control.u_link_tx``
     - 9
     - 0
     - 0
     - 9
     - 0.017
     - 0.005
     - 0.000
     - 0.000
     - 0.022
     - 0.0%
   * - ``u_control.u_core_stream_reset``
     - 2
     - 0
     - 2
     - 0
     - 0.012
     - 0.000
     - 0.000
     - 0.000
     - 0.012
     - 0.0%
   * - ``u_control.u_stream_up_sync``
     - 2
     - 0
     - 2
     - 0
     - 0.012
     - 0.000
     - 0.000
     - 0.000
     - 0.012
     - 0.0%
   * - ``u_core_reset`` own logic
     - 2
     - 0
     - 2
     - 0
     - 0.012
     - 0.000
     - 0.000
     - 0.000
     - 0.012
     - 0.0%
   * - ``u_datapath.g_tail[2]``
     - 64
     - 64
     - 0
     - 0
     - 0.004
     - 0.003
     - 0.000
     - 0.000
     - 0.007
     - 0.0%
   * - ``u_datapath.g_tail[8]``
     - 64
     - 64
     - 0
     - 0
     - 0.004
     - 0.003
     - 0.000
     - 0.000
     - 0.006
     - 0.0%
   * - ``u_datapath.g_tail[10]``
     - 64
     - 64
     - 0
     - 0
     - 0.003
     - 0.003
     - 0.000
     - 0.000
     - 0.006
     - 0.0%
   * - ``u_datapath.g_tail[9]``
     - 64
     - 64
     - 0
     - 0
     - 0.004
     - 0.003
     - 0.000
     - 0.000
     - 0.006
     - 0.0%
   * - ``u_datapath.g_tail[11]``
     - 64
     - 64
     - 0
     - 0
     - 0.004
     - 0.002
     - 0.000
     - 0.000
     - 0.006
     - 0.0%
   * - ``u_datapath.g_tail[3]``
     - 64
     - 64
     - 0
     - 0
     - 0.004
     - 0.001
     - 0.000
     - 0.000
     - 0.005
     - 0.0%
   * - ``u_datapath.g_tail[4]``
     - 64
     - 64
     - 0
     - 0
     - 0.003
     - 0.001
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - ``u_datapath.g_tail[7]``
     - 64
     - 64
     - 0
     - 0
     - 0.003
     - 0.001
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - spare cells
     - 102
     - 0
     - 0
     - 0
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - ``u_datapath.g_tail[5]``
     - 64
     - 64
     - 0
     - 0
     - 0.003
     - 0.001
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - ``u_link_reset`` own logic
     - 2
     - 0
     - 2
     - 0
     - 0.004
     - 0.000
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - ``u_control.u_link_stream_reset``
     - 2
     - 0
     - 2
     - 0
     - 0.004
     - 0.000
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - ``u_datapath.g_tail[6]``
     - 64
     - 64
     - 0
     - 0
     - 0.003
     - 0.001
     - 0.000
     - 0.000
     - 0.003
     - 0.0%
   * - ``u_datapath.g_tail[1]``
     - 64
     - 64
     - 0
     - 0
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
   * - ``u_datapath.g_tail[0]``
     - 64
     - 64
     - 0
     - 0
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
   * - clock network
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 4.264
     - 3.8%

Register banks, the 25 of most power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is the set of registers whose names differ only in their bit index. The clock column gives the share of the root clock's edges that reach the bank.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Clock
     - Q toggles per edge
     - Closed
     - Still
     - Often
     - Clock pins (mW)
     - Data (mW)
     - Total (mW)
   * - ``u_datapath.u_wavefront.phase_collect``
     - 128
     - ungated
     - 0.122 (at most 0.197)
     - 0
     - 0
     - 88
     - 0.610
     - 0.197
     - 0.808
   * - ``u_datapath.u_fir.history_capture``
     - 128
     - ungated
     - 0.002 (at most 0.005)
     - 0
     - 128
     - 0
     - 0.666
     - 0.003
     - 0.669
   * - ``u_datapath.u_lock_sum.error_collect``
     - 64
     - ungated
     - 0.156 (at most 0.163)
     - 0
     - 0
     - 64
     - 0.343
     - 0.110
     - 0.453
   * - ``u_control.u_tx_packer.shift``
     - 64
     - ungated
     - 0.013 (at most 0.040)
     - 0
     - 40
     - 0
     - 0.362
     - 0.008
     - 0.370
   * - ``u_datapath.u_wavefront.accumulator_h``
     - 64
     - ungated
     - 0.051 (at most 0.197)
     - 0
     - 34
     - 23
     - 0.336
     - 0.034
     - 0.369
   * - ``u_datapath.u_wavefront.accumulator_v``
     - 64
     - ungated
     - 0.053 (at most 0.195)
     - 0
     - 33
     - 25
     - 0.298
     - 0.039
     - 0.337
   * - ``u_datapath.u_fir.history_wdata``
     - 64
     - ungated
     - 0.002 (at most 0.005)
     - 0
     - 64
     - 0
     - 0.323
     - 0.001
     - 0.324
   * - ``u_datapath.u_sample_input.capture_sample``
     - 56
     - ungated
     - 0.073 (at most 0.082)
     - 0
     - 0
     - 0
     - 0.282
     - 0.041
     - 0.322
   * - ``u_datapath.result_data``
     - 64
     - ungated
     - 0.001 (at most 0.002)
     - 0
     - 64
     - 0
     - 0.320
     - 0.000
     - 0.320
   * - ``u_control.u_frame_reader.word_data``
     - 64
     - ungated
     - 0.001 (at most 0.002)
     - 0
     - 64
     - 0
     - 0.319
     - 0.001
     - 0.320
   * - ``u_control.u_tx_fifo.storage``
     - 64
     - ungated
     - 0.007 (at most 0.008)
     - 0
     - 64
     - 0
     - 0.282
     - 0.005
     - 0.286
   * - ``u_datapath.u_wavefront.difference_h``
     - 33
     - ungated
     - 0.068 (at most 0.153)
     - 0
     - 13
     - 14
     - 0.166
     - 0.025
     - 0.191
   * - ``u_datapath.u_wavefront.difference_v``
     - 33
     - ungated
     - 0.072 (at most 0.153)
     - 0
     - 12
     - 13
     - 0.160
     - 0.027
     - 0.187
   * - ``u_datapath.u_fir.coef_sram_wdata``
     - 32
     - ungated
     - 0.000 (at most 0.000)
     - 0
     - 32
     - 0
     - 0.185
     - -0.000
     - 0.185
   * - ``u_datapath.u_fir.coefficient``
     - 32
     - ungated
     - 0.000 (at most 0.000)
     - 0
     - 32
     - 0
     - 0.185
     - -0.000
     - 0.185
   * - ``u_datapath.u_fir.request_data``
     - 32
     - ungated
     - 0.000 (at most 0.000)
     - 0
     - 32
     - 0
     - 0.185
     - -0.000
     - 0.184
   * - ``u_datapath.u_fir.coef_capture``
     - 32
     - ungated
     - 0.000 (at most 0.000)
     - 0
     - 32
     - 0
     - 0.185
     - -0.000
     - 0.184
   * - ``u_control.u_config_bus.quadrant_rdata``
     - 32
     - ungated
     - 0.000 (at most 0.000)
     - 0
     - 32
     - 0
     - 0.184
     - 0.000
     - 0.184
   * - ``u_control.u_config_bus.response_data``
     - 32
     - ungated
     - 0.005 (at most 0.087)
     - 0
     - 29
     - 0
     - 0.179
     - 0.002
     - 0.181
   * - ``u_control.u_packet_parser.command_wdata``
     - 32
     - ungated
     - 0.028 (at most 0.029)
     - 0
     - 0
     - 0
     - 0.147
     - 0.009
     - 0.155
   * - ``u_datapath.u_lock_sum.pair_west``
     - 17
     - ungated
     - 0.155 (at most 0.163)
     - 0
     - 0
     - 17
     - 0.091
     - 0.035
     - 0.126
   * - ``u_datapath.u_lock_sum.pair_east``
     - 17
     - ungated
     - 0.156 (at most 0.165)
     - 0
     - 0
     - 17
     - 0.091
     - 0.027
     - 0.118
   * - ``u_datapath.u_lock_sum.lock_error``
     - 16
     - ungated
     - 0.156 (at most 0.166)
     - 0
     - 0
     - 16
     - 0.086
     - 0.025
     - 0.111
   * - ``u_datapath.u_readout_timer.cycle_count``
     - 18
     - ungated
     - 0.051 (at most 0.461)
     - 0
     - 12
     - 3
     - 0.096
     - 0.010
     - 0.106
   * - ``u_control.u_rx_fifo.storage``
     - 64
     - ungated
     - 0.031 (at most 0.038)
     - 0
     - 0
     - 0
     - 0.086
     - 0.008
     - 0.094

SRAMs
~~~~~

Accesses per cycle are the duty of each macro's enable pin at its active level, since an access takes place at every rising clock edge with the enable asserted. The enable and its level are found from the conditions of the clock pin's power in the macro's Liberty. The sign-off's energy per access is the macro's internal and switching power over its accesses.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Enable
     - Accesses per cycle
     - Read enable duty
     - Write enable duty
     - mW
     - pJ per access
     - Liberty read (pJ)
     - Liberty write (pJ)
   * - ``u_datapath.u_fir.u_history1.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_MEN (active high)
     - 0.0166
     - 0.9964
     - 0.0036
     - 0.157
     - 69.44
     - 49.63
     - 63.44
   * - ``u_datapath.u_fir.u_history0.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_MEN (active high)
     - 0.0166
     - 0.9964
     - 0.0036
     - 0.157
     - 69.42
     - 49.63
     - 63.44
   * - ``u_control.u_frame_buffer.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_MEN (active high)
     - 0.0069
     - 0.9965
     - 0.0035
     - 0.091
     - 96.36
     - 49.63
     - 63.44
   * - ``u_datapath.u_fir.u_coefficients.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - A_MEN (active high)
     - 0.0131
     - 1.0000
     - 0.0000
     - 0.087
     - 48.97
     - 26.01
     - 33.45

Clock network
~~~~~~~~~~~~~

Buffers and gates are the cells whose output carries a clock. A register is behind a gate when its clock pin traces back through buffers to a gate's output. The register clock pins are the estimate of the first table. 51 spare gates drive no clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - MHz
     - Buffers
     - Buffers (mW)
     - Buffers behind gates
     - Leaf buffers
     - Leaf (uW per clock pin)
     - Gates
     - Gates (mW)
     - Registers
     - Behind gates
     - Behind closed gates
     - Register clock pins (mW)
   * - ``clk_core``
     - 136.05
     - 823
     - 4.085
     - 545 (0.091 mW)
     - 233 (2.735 mW, 1776 clock pins)
     - 1.54
     - 26
     - 0.055
     - 4883
     - 3141 (64.3%)
     - 3141
     - 9.315
   * - ``clk_link``
     - 40.00
     - 21
     - 0.124
     - 0 (0.000 mW)
     - 16 (0.078 mW, 128 clock pins)
     - 0.61
     - 0
     - 0.000
     - 128
     - 0 (0.0%)
     - 0
     - 0.176

A leaf buffer is an ungated buffer that drives register, SRAM, partition or gate clock pins directly, and its power per clock pin is what a clock pin that a new gate takes off the running tree saves at the leaves.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open share of edges
     - Registers
     - Registers below
     - Buffers behind
     - Gate (mW)
     - Buffers (mW)
     - Register clock pins (mW)
   * - ``u_datapath.u_fir.g_unit[1].u_mac.u_operand_gate.u_cell``
     - 5.27%
     - 113
     - 113
     - 25
     - 0.0022
     - 0.0140
     - 0.0342
   * - ``u_datapath.u_fir.g_unit[0].u_mac.u_operand_gate.u_cell``
     - 5.27%
     - 113
     - 113
     - 21
     - 0.0023
     - 0.0109
     - 0.0342
   * - ``u_datapath.u_pilot_correction.u_datapath_gate.u_cell``
     - 3.21%
     - 192
     - 192
     - 31
     - 0.0022
     - 0.0095
     - 0.0340
   * - ``u_datapath.u_fir.g_unit[0].u_mac.u_accumulator_gate.u_cell``
     - 5.22%
     - 95
     - 95
     - 17
     - 0.0023
     - 0.0077
     - 0.0286
   * - ``u_datapath.u_fir.g_unit[1].u_mac.u_accumulator_gate.u_cell``
     - 5.22%
     - 95
     - 95
     - 17
     - 0.0022
     - 0.0077
     - 0.0286
   * - ``u_datapath.u_fir.u_result_gate.u_cell``
     - 5.65%
     - 67
     - 67
     - 15
     - 0.0022
     - 0.0071
     - 0.0219
   * - ``u_datapath.u_readout_collect.g_quadrant[2].u_burst_gate.u_cell``
     - 1.25%
     - 224
     - 224
     - 43
     - 0.0021
     - 0.0072
     - 0.0140
   * - ``u_datapath.u_readout_collect.g_quadrant[3].u_burst_gate.u_cell``
     - 1.25%
     - 224
     - 224
     - 40
     - 0.0021
     - 0.0066
     - 0.0140
   * - ``u_datapath.u_readout_collect.g_quadrant[1].u_burst_gate.u_cell``
     - 1.25%
     - 224
     - 224
     - 38
     - 0.0021
     - 0.0060
     - 0.0139
   * - ``u_datapath.u_readout_collect.g_quadrant[0].u_burst_gate.u_cell``
     - 1.25%
     - 224
     - 224
     - 35
     - 0.0021
     - 0.0056
     - 0.0140
   * - ``u_datapath.g_raw_gate.u_raw_gate.u_cell``
     - 0.27%
     - 512
     - 512
     - 79
     - 0.0020
     - 0.0024
     - 0.0071
   * - ``u_control.u_response_builder.u_body_gate.u_cell``
     - 1.46%
     - 56
     - 56
     - 9
     - 0.0022
     - 0.0012
     - 0.0044
   * - ``u_datapath.u_correlation_gate.u_cell``
     - 0.27%
     - 256
     - 256
     - 40
     - 0.0020
     - 0.0013
     - 0.0036
   * - ``u_control.u_config_bus.u_bus_gate.u_cell``
     - 1.46%
     - 42
     - 42
     - 8
     - 0.0022
     - 0.0009
     - 0.0028
   * - ``u_datapath.u_pilot_correction.u_sum_gate.u_cell``
     - 0.71%
     - 64
     - 64
     - 12
     - 0.0021
     - 0.0008
     - 0.0023
   * - ``u_datapath.u_wavefront.u_snapshot_gate.u_cell``
     - 0.18%
     - 128
     - 128
     - 21
     - 0.0020
     - 0.0004
     - 0.0011
   * - ``u_control.u_framer.u_word_gate.u_cell``
     - 0.33%
     - 64
     - 64
     - 11
     - 0.0020
     - 0.0004
     - 0.0010
   * - ``u_datapath.u_pilot_correction.g_corrected[0].u_corrected_gate.u_cell``
     - 0.18%
     - 64
     - 64
     - 12
     - 0.0020
     - 0.0003
     - 0.0006
   * - ``u_datapath.u_pilot_correction.g_corrected[2].u_corrected_gate.u_cell``
     - 0.18%
     - 64
     - 64
     - 13
     - 0.0020
     - 0.0003
     - 0.0006
   * - ``u_datapath.u_pilot_correction.g_corrected[1].u_corrected_gate.u_cell``
     - 0.18%
     - 64
     - 64
     - 12
     - 0.0020
     - 0.0003
     - 0.0006
   * - ``u_datapath.u_pilot_correction.g_corrected[3].u_corrected_gate.u_cell``
     - 0.18%
     - 64
     - 64
     - 12
     - 0.0020
     - 0.0002
     - 0.0006
   * - ``u_control.u_framer.u_header_gate.u_cell``
     - 0.02%
     - 64
     - 64
     - 11
     - 0.0020
     - 0.0000
     - 0.0001
   * - ``u_control.u_config_regs.u_ref_hold_gate.u_cell``
     - 0.00%
     - 32
     - 32
     - 5
     - 0.0021
     - 0.0000
     - 0.0000
   * - ``u_control.u_config_regs.u_scale_gate.u_cell``
     - 0.00%
     - 32
     - 32
     - 8
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_control.u_config_regs.u_ref_low_gate.u_cell``
     - 0.00%
     - 32
     - 32
     - 5
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_control.u_config_regs.u_ref_high_gate.u_cell``
     - 0.00%
     - 32
     - 32
     - 5
     - 0.0020
     - 0.0000
     - 0.0000
