Top phasemeter, release 2.2
---------------------------

These tables give the power of ``phasemeter`` in the workload run of sign-off run release 2.2, which lasts 144.1 us, in functional mode at the typical corner. They are read from the sign-off folder ``phasemeter_lp``, with ``clk_core`` at 136.05 MHz and ``clk_link`` at 40.00 MHz, and add up to 84.754 mW, where report.json gives 84.754 mW (-0.000%).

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
     - 3.615
     - 4.3%
     - yes
     - Liberty internal power of each register's clock pin, weighted by its conditions at the pins' duties, at 0.070 ns slew, times the pin's toggle rate
   * - Register data and internal
     - 0.956
     - 1.1%
     - yes
     - the registers' internal and switching power less the clock-pin estimate
   * - Clock network buffers and gates
     - 2.650
     - 3.1%
     - no
     - the sign-off's figures of the cells whose output carries a clock
   * - Combinational
     - 1.640
     - 1.9%
     - no
     - the sign-off's figures of every other cell
   * - SRAMs
     - 0.492
     - 0.6%
     - no
     - the sign-off's figures of the macros
   * - Partitions
     - 75.394
     - 89.0%
     - no
     - each instance at the power_mw of its own sign-off run
   * - Leakage
     - 0.008
     - 0.0%
     - no
     - the sign-off's leakage of every cell
   * - Total
     - 84.754
     - 100.0%
     - 
     - 

The split of the registers' power between the clock pin and the rest is an estimate. The clock pin's energy is read from the Liberty at 0.070 ns of input slew (fitted to the 606 registers whose clock pin alone toggles), because the sign-off keeps no slew for each pin. On the 606 registers whose clock pin is the only pin that toggles, the estimate is 0.983 to 1.011 times the sign-off's internal power (median 1.000). Every other row is the sum of the sign-off's own figures for each instance.

.. list-table::
   :header-rows: 1

   * - Sign-off group
     - This breakdown (mW)
     - report.json (mW)
   * - Clock
     - 2.650
     - 2.650
   * - Sequential
     - 4.574
     - 4.574
   * - Combinational
     - 1.643
     - 1.643
   * - Macro
     - 75.887
     - 75.887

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
     - 4241
     - 0.974
   * - Running clock, Q still
     - clock runs, and Q toggles on fewer than 1% of its clock edges
     - 219
     - 1.028
   * - Running clock, Q toggles often
     - clock runs, and Q toggles on 10% or more of its clock edges
     - 283
     - 1.447
   * - Running clock, in between
     - clock runs, and Q toggles on 1% to 10% of its clock edges
     - 271
     - 1.125
   * - No clock
     - clock pin tied off (spare cells)
     - 94
     - 0.000
   * - All
     - 
     - 5108
     - 4.574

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
     - 0.045
     - 0.000
     - 18.848
     - 18.894
     - 22.3%
   * - ``u_quadrant2``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.033
     - 0.000
     - 18.848
     - 18.882
     - 22.3%
   * - ``u_quadrant1``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.013
     - 0.000
     - 18.848
     - 18.862
     - 22.3%
   * - ``u_quadrant0``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.005
     - 0.000
     - 18.848
     - 18.853
     - 22.2%
   * - ``u_datapath``
     - 3979
     - 3395
     - 183
     - 246
     - 3.801
     - 1.427
     - 0.402
     - 0.000
     - 5.630
     - 6.6%
   * - ``u_control``
     - 1031
     - 846
     - 32
     - 37
     - 0.758
     - 0.098
     - 0.091
     - 0.000
     - 0.947
     - 1.1%
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.021
     - 0.000
     - 0.000
     - 0.021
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
   * - spare cells
     - 94
     - 0
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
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
     - 2.650
     - 3.1%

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
     - 0.045
     - 0.000
     - 18.848
     - 18.894
     - 22.3%
   * - ``u_quadrant2``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.033
     - 0.000
     - 18.848
     - 18.882
     - 22.3%
   * - ``u_quadrant1``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.013
     - 0.000
     - 18.848
     - 18.862
     - 22.3%
   * - ``u_quadrant0``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.005
     - 0.000
     - 18.848
     - 18.853
     - 22.2%
   * - ``u_datapath.u_wavefront``
     - 459
     - 128
     - 97
     - 215
     - 1.660
     - 0.757
     - 0.000
     - 0.000
     - 2.417
     - 2.9%
   * - ``u_datapath.u_fir``
     - 916
     - 880
     - 24
     - 0
     - 0.418
     - 0.129
     - 0.402
     - 0.000
     - 0.949
     - 1.1%
   * - ``u_datapath.u_sample_input``
     - 148
     - 0
     - 30
     - 6
     - 0.864
     - 0.052
     - 0.000
     - 0.000
     - 0.916
     - 1.1%
   * - ``u_datapath.u_lock_sum``
     - 120
     - 98
     - 0
     - 22
     - 0.372
     - 0.396
     - 0.000
     - 0.000
     - 0.768
     - 0.9%
   * - ``u_datapath.u_pilot_correction``
     - 536
     - 512
     - 15
     - 0
     - 0.195
     - 0.064
     - 0.000
     - 0.000
     - 0.259
     - 0.3%
   * - ``u_control.u_rx_fifo``
     - 96
     - 0
     - 0
     - 10
     - 0.159
     - 0.014
     - 0.000
     - 0.000
     - 0.173
     - 0.2%
   * - ``u_control.u_tx_fifo``
     - 96
     - 64
     - 0
     - 9
     - 0.141
     - 0.013
     - 0.000
     - 0.000
     - 0.154
     - 0.2%
   * - ``u_control.u_packet_parser``
     - 83
     - 77
     - 2
     - 1
     - 0.128
     - 0.023
     - 0.000
     - 0.000
     - 0.152
     - 0.2%
   * - ``u_datapath.u_readout_collect``
     - 908
     - 908
     - 0
     - 0
     - 0.114
     - 0.006
     - 0.000
     - 0.000
     - 0.120
     - 0.1%
   * - ``u_datapath.u_readout_timer``
     - 38
     - 19
     - 13
     - 3
     - 0.113
     - 0.003
     - 0.000
     - 0.000
     - 0.117
     - 0.1%
   * - ``u_control.u_tx_packer``
     - 95
     - 90
     - 2
     - 0
     - 0.092
     - 0.016
     - 0.000
     - 0.000
     - 0.108
     - 0.1%
   * - ``u_control.u_config_bus``
     - 144
     - 144
     - 0
     - 0
     - 0.085
     - 0.018
     - 0.000
     - 0.000
     - 0.102
     - 0.1%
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
     - 0.025
     - 0.003
     - 0.000
     - 0.000
     - 0.028
     - 0.0%
   * - ``u_control.u_framer``
     - 178
     - 174
     - 4
     - 0
     - 0.027
     - 0.001
     - 0.000
     - 0.000
     - 0.027
     - 0.0%
   * - ``u_control.u_response_builder``
     - 60
     - 56
     - 3
     - 0
     - 0.025
     - 0.002
     - 0.000
     - 0.000
     - 0.026
     - 0.0%
   * - ``u_datapath`` own logic
     - 86
     - 82
     - 4
     - 0
     - 0.025
     - 0.001
     - 0.000
     - 0.000
     - 0.026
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
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.021
     - 0.000
     - 0.000
     - 0.021
     - 0.0%
   * - ``u_control.u_config_regs``
     - 157
     - 155
     - 2
     - 0
     - 0.017
     - 0.002
     - 0.000
     - 0.000
     - 0.019
     - 0.0%
   * - ``u_control.u_frame_reader``
     - 88
     - 86
     - 2
     - 0
     - 0.014
     - 0.001
     - 0.000
     - 0.000
     - 0.015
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
   * - ``u_datapath.g_tail[2]``
     - 64
     - 64
     - 0
     - 0
     - 0.005
     - 0.003
     - 0.000
     - 0.000
     - 0.008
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
     - 0.007
     - 0.0%
   * - ``u_datapath.g_tail[10]``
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
     - 0.004
     - 0.0%
   * - ``u_datapath.g_tail[5]``
     - 64
     - 64
     - 0
     - 0
     - 0.004
     - 0.001
     - 0.000
     - 0.000
     - 0.004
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
     - 0.003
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
   * - spare cells
     - 94
     - 0
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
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
     - 2.650
     - 3.1%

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
     - gated, 76.96% of edges
     - 0.159 (at most 0.255)
     - 0
     - 0
     - 120
     - 0.470
     - 0.207
     - 0.677
   * - ``u_datapath.u_sample_input.capture_sample``
     - 56
     - ungated
     - 0.073 (at most 0.082)
     - 0
     - 0
     - 0
     - 0.282
     - 0.041
     - 0.323
   * - ``u_datapath.u_wavefront.accumulator_h``
     - 64
     - gated, 76.96% of edges
     - 0.066 (at most 0.256)
     - 0
     - 34
     - 26
     - 0.258
     - 0.043
     - 0.301
   * - ``u_datapath.u_wavefront.accumulator_v``
     - 64
     - gated, 76.96% of edges
     - 0.069 (at most 0.254)
     - 0
     - 33
     - 27
     - 0.229
     - 0.046
     - 0.276
   * - ``u_datapath.u_wavefront.difference_h``
     - 33
     - gated, 76.96% of edges
     - 0.089 (at most 0.199)
     - 0
     - 12
     - 20
     - 0.128
     - 0.027
     - 0.155
   * - ``u_datapath.u_wavefront.difference_v``
     - 33
     - gated, 76.96% of edges
     - 0.093 (at most 0.199)
     - 0
     - 11
     - 20
     - 0.123
     - 0.026
     - 0.149
   * - ``u_datapath.u_lock_sum.error_collect``
     - 64
     - gated, 23.12% of edges
     - 0.343 (at most 0.384)
     - 64
     - 0
     - 0
     - 0.074
     - 0.063
     - 0.138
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
     - 0.011
     - 0.107
   * - ``u_datapath.u_sample_input.u_distribution1.sample``
     - 14
     - ungated
     - 0.072 (at most 0.081)
     - 0
     - 0
     - 0
     - 0.070
     - 0.012
     - 0.083
   * - ``u_datapath.u_sample_input.u_distribution3.sample``
     - 14
     - ungated
     - 0.073 (at most 0.082)
     - 0
     - 0
     - 0
     - 0.070
     - 0.012
     - 0.082
   * - ``u_datapath.u_sample_input.u_distribution2.sample``
     - 14
     - ungated
     - 0.072 (at most 0.081)
     - 0
     - 0
     - 0
     - 0.070
     - 0.010
     - 0.080
   * - ``u_datapath.u_sample_input.u_distribution0.sample``
     - 14
     - ungated
     - 0.073 (at most 0.082)
     - 0
     - 0
     - 0
     - 0.070
     - 0.010
     - 0.080
   * - ``u_control.u_rx_fifo.storage``
     - 64
     - gated, 50.28% of edges
     - 0.063 (at most 0.075)
     - 0
     - 0
     - 0
     - 0.043
     - 0.008
     - 0.051
   * - ``u_control.u_tx_packer.shift``
     - 64
     - gated, 9.20% of edges
     - 0.139 (at most 0.435)
     - 64
     - 0
     - 0
     - 0.032
     - 0.009
     - 0.041
   * - ``u_control.u_tx_fifo.storage``
     - 64
     - gated, 11.77% of edges
     - 0.057 (at most 0.072)
     - 64
     - 0
     - 0
     - 0.033
     - 0.006
     - 0.039
   * - ``u_datapath.u_lock_sum.summed_collect``
     - 4
     - ungated
     - 0.461 (at most 0.461)
     - 0
     - 0
     - 4
     - 0.019
     - 0.017
     - 0.036
   * - ``u_datapath.u_lock_sum.pair_west``
     - 17
     - gated, 23.12% of edges
     - 0.343 (at most 0.384)
     - 17
     - 0
     - 0
     - 0.020
     - 0.015
     - 0.035
   * - ``u_datapath.u_lock_sum.pair_east``
     - 17
     - gated, 23.12% of edges
     - 0.341 (at most 0.381)
     - 17
     - 0
     - 0
     - 0.020
     - 0.015
     - 0.034
   * - ``u_control.u_packet_parser.command_wdata``
     - 32
     - gated, 14.63% of edges
     - 0.193 (at most 0.201)
     - 32
     - 0
     - 0
     - 0.021
     - 0.010
     - 0.032
   * - ``u_control.u_config_bus.response_data``
     - 32
     - gated, 16.05% of edges
     - 0.034 (at most 0.540)
     - 32
     - 0
     - 0
     - 0.029
     - 0.002
     - 0.031
   * - ``u_datapath.u_sample_input.u_distribution0.ratio``
     - 5
     - ungated
     - 0.000 (at most 0.000)
     - 0
     - 5
     - 0
     - 0.029
     - 0.001
     - 0.030
   * - ``u_datapath.u_fir.g_unit[1].u_mac.accumulator``
     - 95
     - gated, 5.22% of edges
     - 0.000 (at most 0.000)
     - 95
     - 0
     - 0
     - 0.029
     - 0.001
     - 0.030
   * - ``u_datapath.u_readout_collect.g_quadrant[3].word``
     - 224
     - gated, 1.25% of edges
     - 0.402 (at most 0.506)
     - 224
     - 0
     - 0
     - 0.014
     - 0.015
     - 0.029
   * - ``u_datapath.u_fir.g_unit[0].u_mac.accumulator``
     - 95
     - gated, 5.22% of edges
     - 0.000 (at most 0.000)
     - 95
     - 0
     - 0
     - 0.029
     - 0.000
     - 0.029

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
   * - ``u_datapath.u_fir.u_history1.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_MEN (active high)
     - 0.0166
     - 0.9964
     - 0.0036
     - 0.157
     - 69.41
     - 49.63
     - 63.44
   * - ``u_control.u_frame_buffer.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_MEN (active high)
     - 0.0069
     - 0.9965
     - 0.0035
     - 0.091
     - 96.35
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

Buffers and gates are the cells whose output carries a clock. A register is behind a gate when its clock pin traces back through buffers to a gate's output. The register clock pins are the estimate of the first table. 47 spare gates drive no clock.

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
     - 942
     - 2.418
     - 835 (0.643 mW)
     - 79 (1.119 mW, 386 clock pins)
     - 2.90
     - 55
     - 0.144
     - 4886
     - 4563 (93.4%)
     - 4241
     - 3.494
   * - ``clk_link``
     - 40.00
     - 25
     - 0.085
     - 16 (0.060 mW)
     - 8 (0.021 mW, 49 clock pins)
     - 0.42
     - 2
     - 0.003
     - 128
     - 80 (62.5%)
     - 0
     - 0.121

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
   * - ``u_datapath.u_wavefront.u_collect_gate.u_cell``
     - 76.96%
     - 128
     - 128
     - 26
     - 0.0090
     - 0.2037
     - 0.4699
   * - ``u_datapath.u_wavefront.u_accumulator_gate.u_cell``
     - 76.96%
     - 128
     - 128
     - 21
     - 0.0076
     - 0.1591
     - 0.4878
   * - ``u_datapath.u_wavefront.u_difference_gate.u_cell``
     - 76.96%
     - 66
     - 66
     - 15
     - 0.0066
     - 0.0788
     - 0.2510
   * - ``u_datapath.u_lock_sum.u_collect_gate.u_cell``
     - 23.12%
     - 64
     - 64
     - 11
     - 0.0049
     - 0.0232
     - 0.0743
   * - ``u_control.u_rx_fifo.u_storage_gate.u_cell``
     - 50.28%
     - 64
     - 64
     - 13
     - 0.0014
     - 0.0530
     - 0.0432
   * - ``u_control.u_config_bus.u_sequence_gate.u_cell``
     - 16.05%
     - 63
     - 63
     - 11
     - 0.0029
     - 0.0241
     - 0.0566
   * - ``u_control.u_packet_parser.u_field_gate.u_cell``
     - 14.63%
     - 69
     - 69
     - 13
     - 0.0034
     - 0.0151
     - 0.0454
   * - ``u_control.u_tx_packer.u_packet_gate.u_cell``
     - 9.20%
     - 90
     - 90
     - 19
     - 0.0030
     - 0.0128
     - 0.0427
   * - ``u_datapath.u_lock_sum.u_pair_gate.u_cell``
     - 23.12%
     - 34
     - 34
     - 7
     - 0.0051
     - 0.0100
     - 0.0395
   * - ``u_datapath.u_fir.g_unit[1].u_mac.u_operand_gate.u_cell``
     - 5.27%
     - 113
     - 113
     - 21
     - 0.0023
     - 0.0127
     - 0.0342
   * - ``u_control.u_tx_fifo.u_storage_gate.u_cell``
     - 11.77%
     - 64
     - 64
     - 11
     - 0.0030
     - 0.0110
     - 0.0332
   * - ``u_datapath.u_pilot_correction.u_datapath_gate.u_cell``
     - 3.21%
     - 192
     - 192
     - 31
     - 0.0022
     - 0.0102
     - 0.0341
   * - ``u_datapath.u_fir.g_unit[0].u_mac.u_operand_gate.u_cell``
     - 5.27%
     - 113
     - 113
     - 19
     - 0.0022
     - 0.0097
     - 0.0342
   * - ``u_datapath.u_fir.g_unit[0].u_mac.u_accumulator_gate.u_cell``
     - 5.22%
     - 95
     - 95
     - 18
     - 0.0022
     - 0.0080
     - 0.0287
   * - ``u_datapath.u_fir.g_unit[1].u_mac.u_accumulator_gate.u_cell``
     - 5.22%
     - 95
     - 95
     - 18
     - 0.0022
     - 0.0079
     - 0.0287
   * - ``u_datapath.u_fir.u_result_gate.u_cell``
     - 5.65%
     - 67
     - 67
     - 14
     - 0.0023
     - 0.0067
     - 0.0219
   * - ``u_datapath.u_readout_collect.g_quadrant[2].u_burst_gate.u_cell``
     - 1.25%
     - 224
     - 224
     - 38
     - 0.0021
     - 0.0066
     - 0.0141
   * - ``u_datapath.u_readout_collect.g_quadrant[0].u_burst_gate.u_cell``
     - 1.25%
     - 224
     - 224
     - 42
     - 0.0021
     - 0.0065
     - 0.0140
   * - ``u_datapath.u_readout_collect.g_quadrant[3].u_burst_gate.u_cell``
     - 1.25%
     - 224
     - 224
     - 33
     - 0.0021
     - 0.0062
     - 0.0140
   * - ``u_datapath.u_readout_collect.g_quadrant[1].u_burst_gate.u_cell``
     - 1.25%
     - 224
     - 224
     - 33
     - 0.0021
     - 0.0062
     - 0.0140
   * - ``u_control.u_link_rx.u_entry_gate.u_cell``
     - 50.57%
     - 16
     - 16
     - 3
     - 0.0012
     - 0.0070
     - 0.0125
   * - ``u_datapath.u_fir.u_capture_gate.u_cell``
     - 1.39%
     - 128
     - 128
     - 22
     - 0.0022
     - 0.0034
     - 0.0093
   * - ``u_datapath.g_raw_gate.u_raw_gate.u_cell``
     - 0.27%
     - 512
     - 512
     - 79
     - 0.0020
     - 0.0025
     - 0.0071
   * - ``u_control.u_packet_parser.u_byte_gate.u_cell``
     - 14.78%
     - 8
     - 8
     - 1
     - 0.0036
     - 0.0011
     - 0.0053
   * - ``u_datapath.u_fir.u_pass_gate.u_cell``
     - 5.74%
     - 17
     - 17
     - 4
     - 0.0022
     - 0.0013
     - 0.0053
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
     - 41
     - 0.0020
     - 0.0016
     - 0.0036
   * - ``u_control.u_config_bus.u_bus_gate.u_cell``
     - 1.46%
     - 49
     - 49
     - 12
     - 0.0022
     - 0.0012
     - 0.0034
   * - ``u_datapath.u_fir.u_coef_request_gate.u_cell``
     - 1.39%
     - 40
     - 40
     - 8
     - 0.0022
     - 0.0011
     - 0.0032
   * - ``u_datapath.u_fir.u_coefficient_gate.u_cell``
     - 1.39%
     - 32
     - 32
     - 9
     - 0.0022
     - 0.0014
     - 0.0026
   * - ``u_datapath.u_fir.u_wdata_gate.u_cell``
     - 0.80%
     - 64
     - 64
     - 11
     - 0.0021
     - 0.0011
     - 0.0027
   * - ``u_datapath.u_fir.u_coef_capture_gate.u_cell``
     - 1.39%
     - 32
     - 32
     - 7
     - 0.0022
     - 0.0011
     - 0.0026
   * - ``u_control.u_config_bus.u_answer_gate.u_cell``
     - 1.44%
     - 32
     - 32
     - 5
     - 0.0022
     - 0.0008
     - 0.0027
   * - ``u_datapath.u_pilot_correction.u_sum_gate.u_cell``
     - 0.71%
     - 64
     - 64
     - 11
     - 0.0021
     - 0.0009
     - 0.0023
   * - ``u_datapath.u_fir.u_address_gate.u_cell``
     - 2.11%
     - 16
     - 16
     - 7
     - 0.0022
     - 0.0008
     - 0.0017
   * - ``u_control.u_framer.u_count_gate.u_cell``
     - 0.45%
     - 46
     - 46
     - 13
     - 0.0021
     - 0.0011
     - 0.0012
   * - ``u_datapath.u_result_gate.u_cell``
     - 0.41%
     - 69
     - 69
     - 15
     - 0.0020
     - 0.0007
     - 0.0014
   * - ``u_datapath.u_fir.u_ring_gate.u_cell``
     - 0.98%
     - 29
     - 29
     - 5
     - 0.0021
     - 0.0004
     - 0.0015
   * - ``u_control.u_framer.u_word_gate.u_cell``
     - 0.33%
     - 64
     - 64
     - 13
     - 0.0021
     - 0.0006
     - 0.0010
   * - ``u_control.u_frame_reader.u_data_gate.u_cell``
     - 0.35%
     - 64
     - 64
     - 11
     - 0.0021
     - 0.0005
     - 0.0011
   * - ``u_datapath.u_wavefront.u_snapshot_gate.u_cell``
     - 0.18%
     - 128
     - 128
     - 21
     - 0.0021
     - 0.0004
     - 0.0011
   * - ``u_datapath.u_readout_collect.u_count_gate.u_cell``
     - 1.52%
     - 12
     - 12
     - 3
     - 0.0021
     - 0.0002
     - 0.0010
   * - ``u_datapath.u_pilot_correction.g_corrected[3].u_corrected_gate.u_cell``
     - 0.18%
     - 64
     - 64
     - 14
     - 0.0021
     - 0.0003
     - 0.0006
   * - ``u_datapath.u_pilot_correction.g_corrected[1].u_corrected_gate.u_cell``
     - 0.18%
     - 64
     - 64
     - 14
     - 0.0021
     - 0.0003
     - 0.0006
   * - ``u_datapath.u_pilot_correction.g_corrected[2].u_corrected_gate.u_cell``
     - 0.18%
     - 64
     - 64
     - 14
     - 0.0021
     - 0.0003
     - 0.0006
   * - ``u_datapath.u_pilot_correction.g_corrected[0].u_corrected_gate.u_cell``
     - 0.18%
     - 64
     - 64
     - 14
     - 0.0020
     - 0.0003
     - 0.0006
   * - ``u_control.u_frame_reader.u_fetch_gate.u_cell``
     - 0.48%
     - 22
     - 22
     - 5
     - 0.0021
     - 0.0001
     - 0.0006
   * - ``u_datapath.u_readout_timer.u_strobe_gate.u_cell``
     - 0.27%
     - 19
     - 19
     - 4
     - 0.0020
     - 0.0001
     - 0.0003
   * - ``u_datapath.u_fir.u_request_gate.u_cell``
     - 0.09%
     - 39
     - 39
     - 8
     - 0.0020
     - 0.0001
     - 0.0002
   * - ``u_datapath.u_flags_gate.u_cell``
     - 0.11%
     - 13
     - 13
     - 5
     - 0.0020
     - 0.0001
     - 0.0001
   * - ``u_control.u_framer.u_header_gate.u_cell``
     - 0.02%
     - 64
     - 64
     - 12
     - 0.0020
     - 0.0000
     - 0.0001
   * - ``u_control.u_config_regs.u_count_gate.u_cell``
     - 0.09%
     - 16
     - 16
     - 3
     - 0.0020
     - 0.0000
     - 0.0001
   * - ``u_control.u_config_regs.u_control_gate.u_cell``
     - 0.09%
     - 11
     - 11
     - 7
     - 0.0020
     - 0.0000
     - 0.0001
   * - ``u_control.u_config_regs.u_ref_high_gate.u_cell``
     - 0.00%
     - 32
     - 32
     - 5
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_control.u_config_regs.u_ref_low_gate.u_cell``
     - 0.00%
     - 32
     - 32
     - 7
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_control.u_config_regs.u_ref_hold_gate.u_cell``
     - 0.00%
     - 32
     - 32
     - 7
     - 0.0020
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
