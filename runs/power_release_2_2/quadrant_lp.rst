Partition quadrant, release 2.2
-------------------------------

These tables give the power of ``quadrant`` in the workload run of sign-off run release 2.2, which lasts 60.7 us, in functional mode at the typical corner. They are read from the sign-off folder ``quadrant_lp``, with ``clk_core`` at 136.05 MHz, and add up to 18.848 mW, where report.json gives 18.848 mW (+0.000%).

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
     - 5.562
     - 29.5%
     - yes
     - Liberty internal power of each register's clock pin, weighted by its conditions at the pins' duties, at 0.064 ns slew, times the pin's toggle rate
   * - Register data and internal
     - 3.429
     - 18.2%
     - yes
     - the registers' internal and switching power less the clock-pin estimate
   * - Clock network buffers and gates
     - 2.619
     - 13.9%
     - no
     - the sign-off's figures of the cells whose output carries a clock
   * - Combinational
     - 4.838
     - 25.7%
     - no
     - the sign-off's figures of every other cell
   * - SRAMs
     - 2.396
     - 12.7%
     - no
     - the sign-off's figures of the macros
   * - Leakage
     - 0.005
     - 0.0%
     - no
     - the sign-off's leakage of every cell
   * - Total
     - 18.848
     - 100.0%
     - 
     - 

The split of the registers' power between the clock pin and the rest is an estimate. The clock pin's energy is read from the Liberty at 0.064 ns of input slew (fitted to the 267 registers whose clock pin alone toggles), because the sign-off keeps no slew for each pin. On the 267 registers whose clock pin is the only pin that toggles, the estimate is 0.990 to 1.009 times the sign-off's internal power (median 1.001). Every other row is the sum of the sign-off's own figures for each instance.

.. list-table::
   :header-rows: 1

   * - Sign-off group
     - This breakdown (mW)
     - report.json (mW)
   * - Clock
     - 2.620
     - 2.620
   * - Sequential
     - 8.993
     - 8.993
   * - Combinational
     - 4.840
     - 4.840
   * - Macro
     - 2.396
     - 2.396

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
     - 1304
     - 0.276
   * - Running clock, Q still
     - clock runs, and Q toggles on fewer than 1% of its clock edges
     - 447
     - 1.720
   * - Running clock, Q toggles often
     - clock runs, and Q toggles on 10% or more of its clock edges
     - 1147
     - 6.662
   * - Running clock, in between
     - clock runs, and Q toggles on 1% to 10% of its clock edges
     - 70
     - 0.335
   * - No clock
     - clock pin tied off (spare cells)
     - 60
     - 0.000
   * - All
     - 
     - 3028
     - 8.993

Power by unit
~~~~~~~~~~~~~

A unit is a top-level instance of ``quadrant``, and its own registers and named cells form the row of the level's own logic. A cell that synthesis, buffering or repair named without a hierarchy is shared equally among the register banks, SRAMs, gates and ports that its outputs reach through other such cells, and each share goes to the unit that holds that sink. The clock network has its own row.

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
     - Total (mW)
     - Share
   * - ``u_cic_decimator``
     - 1461
     - 848
     - 208
     - 383
     - 2.546
     - 1.264
     - 0.000
     - 3.810
     - 20.2%
   * - ``u_sine_table``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.035
     - 2.286
     - 2.321
     - 12.3%
   * - ``u_loop_filter``
     - 217
     - 0
     - 126
     - 86
     - 1.214
     - 0.752
     - 0.000
     - 1.965
     - 10.4%
   * - ``u_mixer``
     - 148
     - 0
     - 0
     - 144
     - 1.131
     - 0.763
     - 0.000
     - 1.894
     - 10.0%
   * - ``u_despreader``
     - 341
     - 137
     - 47
     - 154
     - 1.153
     - 0.513
     - 0.000
     - 1.666
     - 8.8%
   * - ``u_nco``
     - 141
     - 0
     - 2
     - 139
     - 0.763
     - 0.340
     - 0.000
     - 1.104
     - 5.9%
   * - quadrant own logic
     - 88
     - 0
     - 22
     - 35
     - 0.586
     - 0.067
     - 0.000
     - 0.653
     - 3.5%
   * - ``u_sine_lookup``
     - 68
     - 0
     - 2
     - 66
     - 0.544
     - 0.102
     - 0.000
     - 0.646
     - 3.4%
   * - ``u_quadrature_filter``
     - 65
     - 0
     - 0
     - 65
     - 0.320
     - 0.311
     - 0.000
     - 0.631
     - 3.3%
   * - ``u_in_phase_filter``
     - 65
     - 0
     - 13
     - 52
     - 0.290
     - 0.284
     - 0.000
     - 0.574
     - 3.0%
   * - ``u_phase_detector``
     - 21
     - 0
     - 3
     - 18
     - 0.158
     - 0.202
     - 0.000
     - 0.360
     - 1.9%
   * - ``u_lock_detect``
     - 24
     - 8
     - 12
     - 1
     - 0.117
     - 0.048
     - 0.000
     - 0.165
     - 0.9%
   * - ``u_config_registers``
     - 289
     - 279
     - 7
     - 3
     - 0.103
     - 0.024
     - 0.000
     - 0.127
     - 0.7%
   * - ``u_code_memory``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.016
     - 0.110
     - 0.126
     - 0.7%
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.111
     - 0.000
     - 0.111
     - 0.6%
   * - ``u_readout_port``
     - 40
     - 32
     - 5
     - 1
     - 0.069
     - 0.007
     - 0.000
     - 0.076
     - 0.4%
   * - spare cells
     - 60
     - 0
     - 0
     - 0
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
     - 2.620
     - 13.9%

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
   * - ``u_loop_filter.frequency``
     - 54
     - ungated
     - 0.301 (at most 0.603)
     - 0
     - 17
     - 37
     - 0.256
     - 0.180
     - 0.437
   * - ``u_cic_decimator.integrator3_odd``
     - 102
     - gated, 50.02% of edges
     - 0.210 (at most 0.315)
     - 0
     - 24
     - 74
     - 0.248
     - 0.178
     - 0.426
   * - ``u_cic_decimator.integrator3_even``
     - 102
     - gated, 50.04% of edges
     - 0.207 (at most 0.321)
     - 0
     - 26
     - 73
     - 0.249
     - 0.175
     - 0.424
   * - ``u_cic_decimator.integrator2_odd``
     - 102
     - gated, 50.02% of edges
     - 0.182 (at most 0.441)
     - 0
     - 34
     - 63
     - 0.253
     - 0.152
     - 0.406
   * - ``u_cic_decimator.integrator2_even``
     - 102
     - gated, 50.04% of edges
     - 0.177 (at most 0.359)
     - 0
     - 35
     - 64
     - 0.254
     - 0.147
     - 0.401
   * - ``u_cic_decimator.integrator1_odd``
     - 102
     - gated, 50.02% of edges
     - 0.182 (at most 0.586)
     - 0
     - 44
     - 55
     - 0.259
     - 0.141
     - 0.400
   * - ``u_cic_decimator.integrator1_even``
     - 102
     - gated, 50.04% of edges
     - 0.176 (at most 0.586)
     - 0
     - 45
     - 53
     - 0.259
     - 0.139
     - 0.398
   * - ``u_loop_filter.proportional``
     - 54
     - ungated
     - 0.119 (at most 0.333)
     - 0
     - 33
     - 21
     - 0.287
     - 0.066
     - 0.353
   * - ``u_despreader.early_accumulator``
     - 48
     - gated, 70.43% of edges
     - 0.169 (at most 0.219)
     - 0
     - 0
     - 48
     - 0.155
     - 0.108
     - 0.263
   * - ``u_despreader.prompt_accumulator``
     - 48
     - gated, 70.43% of edges
     - 0.163 (at most 0.219)
     - 0
     - 0
     - 48
     - 0.156
     - 0.103
     - 0.259
   * - ``u_despreader.late_accumulator``
     - 48
     - gated, 70.43% of edges
     - 0.165 (at most 0.220)
     - 0
     - 0
     - 48
     - 0.156
     - 0.101
     - 0.257
   * - ``u_sine_lookup.table_word``
     - 32
     - ungated
     - 0.270 (at most 0.303)
     - 0
     - 2
     - 30
     - 0.151
     - 0.105
     - 0.256
   * - ``u_nco.phase_even``
     - 54
     - gated, 50.04% of edges
     - 0.330 (at most 0.586)
     - 0
     - 1
     - 53
     - 0.125
     - 0.129
     - 0.254
   * - ``u_nco.phase_odd``
     - 54
     - gated, 50.02% of edges
     - 0.336 (at most 0.586)
     - 0
     - 1
     - 53
     - 0.125
     - 0.123
     - 0.248
   * - ``u_nco.phase_word``
     - 32
     - ungated
     - 0.290 (at most 0.309)
     - 0
     - 0
     - 32
     - 0.147
     - 0.097
     - 0.245
   * - ``u_mixer.quadrature``
     - 30
     - ungated
     - 0.287 (at most 0.312)
     - 0
     - 0
     - 30
     - 0.139
     - 0.103
     - 0.242
   * - ``u_mixer.in_phase``
     - 30
     - ungated
     - 0.285 (at most 0.321)
     - 0
     - 0
     - 30
     - 0.140
     - 0.092
     - 0.232
   * - ``u_loop_filter.integral_even``
     - 54
     - gated, 50.04% of edges
     - 0.073 (at most 0.309)
     - 0
     - 38
     - 13
     - 0.142
     - 0.064
     - 0.206
   * - ``u_loop_filter.integral_odd``
     - 54
     - gated, 50.02% of edges
     - 0.075 (at most 0.300)
     - 0
     - 38
     - 14
     - 0.138
     - 0.064
     - 0.202
   * - ``request_data``
     - 32
     - ungated
     - 0.019 (at most 0.036)
     - 0
     - 7
     - 0
     - 0.163
     - 0.010
     - 0.174
   * - ``u_mixer.in_phase_high``
     - 22
     - ungated
     - 0.282 (at most 0.321)
     - 0
     - 0
     - 22
     - 0.104
     - 0.064
     - 0.168
   * - ``u_mixer.quadrature_high``
     - 22
     - ungated
     - 0.284 (at most 0.313)
     - 0
     - 0
     - 22
     - 0.102
     - 0.063
     - 0.166
   * - ``u_mixer.in_phase_low``
     - 22
     - ungated
     - 0.255 (at most 0.302)
     - 0
     - 0
     - 20
     - 0.102
     - 0.060
     - 0.162
   * - ``u_mixer.quadrature_low``
     - 22
     - ungated
     - 0.253 (at most 0.297)
     - 0
     - 0
     - 20
     - 0.102
     - 0.059
     - 0.162
   * - ``u_quadrature_filter.filtered_even``
     - 32
     - gated, 50.04% of edges
     - 0.302 (at most 0.337)
     - 0
     - 0
     - 32
     - 0.074
     - 0.082
     - 0.156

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
   * - ``u_sine_table.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - A_MEN (active high)
     - 0.6464
     - 0.9688
     - 0.0312
     - 2.286
     - 25.99
     - 26.01
     - 33.45
   * - ``u_code_memory.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - A_MEN (active high)
     - 0.0340
     - 0.9686
     - 0.0314
     - 0.110
     - 23.74
     - 14.19
     - 18.46

Clock network
~~~~~~~~~~~~~

Buffers and gates are the cells whose output carries a clock. A register is behind a gate when its clock pin traces back through buffers to a gate's output. The register clock pins are the estimate of the first table. 30 spare gates drive no clock.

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
     - 552
     - 2.463
     - 445 (1.131 mW)
     - 93 (1.046 mW, 563 clock pins)
     - 1.86
     - 37
     - 0.157
     - 2968
     - 2444 (82.3%)
     - 1304
     - 5.562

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
   * - ``u_cic_decimator.u_odd_gate.u_cell``
     - 50.02%
     - 306
     - 306
     - 57
     - 0.0074
     - 0.2683
     - 0.7604
   * - ``u_cic_decimator.u_even_gate.u_cell``
     - 50.04%
     - 306
     - 306
     - 47
     - 0.0075
     - 0.2473
     - 0.7616
   * - ``u_despreader.u_accumulator_gate.u_cell``
     - 70.43%
     - 144
     - 144
     - 25
     - 0.0089
     - 0.2275
     - 0.4665
   * - ``u_loop_filter.u_even_gate.u_cell``
     - 50.04%
     - 54
     - 54
     - 9
     - 0.0075
     - 0.0478
     - 0.1418
   * - ``u_loop_filter.u_odd_gate.u_cell``
     - 50.02%
     - 54
     - 54
     - 9
     - 0.0071
     - 0.0418
     - 0.1380
   * - ``u_nco.u_even_gate.u_cell``
     - 50.04%
     - 54
     - 54
     - 9
     - 0.0073
     - 0.0487
     - 0.1251
   * - ``u_nco.u_odd_gate.u_cell``
     - 50.02%
     - 54
     - 54
     - 9
     - 0.0073
     - 0.0461
     - 0.1251
   * - ``u_despreader.u_code_phase_gate.u_cell``
     - 70.20%
     - 32
     - 32
     - 7
     - 0.0070
     - 0.0367
     - 0.1196
   * - ``u_quadrature_filter.u_even_gate.u_cell``
     - 50.04%
     - 32
     - 32
     - 7
     - 0.0080
     - 0.0542
     - 0.0736
   * - ``u_in_phase_filter.u_even_gate.u_cell``
     - 50.04%
     - 32
     - 32
     - 7
     - 0.0078
     - 0.0283
     - 0.0770
   * - ``u_quadrature_filter.u_odd_gate.u_cell``
     - 50.02%
     - 32
     - 32
     - 7
     - 0.0085
     - 0.0305
     - 0.0737
   * - ``u_in_phase_filter.u_odd_gate.u_cell``
     - 50.02%
     - 32
     - 32
     - 7
     - 0.0080
     - 0.0271
     - 0.0772
   * - ``u_lock_detect.u_pilot_count_gate.u_cell``
     - 50.00%
     - 8
     - 8
     - 1
     - 0.0074
     - 0.0047
     - 0.0200
   * - ``u_lock_detect.u_beat_count_gate.u_cell``
     - 50.06%
     - 8
     - 8
     - 1
     - 0.0073
     - 0.0042
     - 0.0176
   * - ``u_despreader.u_window_base_gate.u_cell``
     - 40.42%
     - 8
     - 8
     - 1
     - 0.0031
     - 0.0037
     - 0.0179
   * - ``u_readout_port.u_data_gate.u_cell``
     - 8.61%
     - 32
     - 32
     - 9
     - 0.0028
     - 0.0040
     - 0.0158
   * - ``u_config_registers.u_response_gate.u_cell``
     - 6.69%
     - 32
     - 32
     - 8
     - 0.0028
     - 0.0032
     - 0.0119
   * - ``u_cic_decimator.u_work_gate.u_cell``
     - 1.38%
     - 102
     - 102
     - 18
     - 0.0021
     - 0.0023
     - 0.0066
   * - ``u_cic_decimator.u_beat_integrator_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 21
     - 0.0021
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_beat_first_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 16
     - 0.0021
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_pilot_first_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 17
     - 0.0021
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_beat_second_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 16
     - 0.0021
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_pilot_integrator_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 16
     - 0.0021
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_pilot_second_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 16
     - 0.0021
     - 0.0005
     - 0.0012
   * - ``u_despreader.u_snapshot_gate.u_cell``
     - 0.23%
     - 96
     - 96
     - 15
     - 0.0020
     - 0.0004
     - 0.0010
   * - ``u_cic_decimator.u_pilot_readout_gate.u_cell``
     - 0.23%
     - 64
     - 64
     - 11
     - 0.0021
     - 0.0002
     - 0.0007
   * - ``u_cic_decimator.u_beat_readout_gate.u_cell``
     - 0.23%
     - 64
     - 64
     - 14
     - 0.0021
     - 0.0002
     - 0.0007
   * - ``u_despreader.u_window_gate.u_cell``
     - 0.24%
     - 33
     - 33
     - 9
     - 0.0020
     - 0.0002
     - 0.0004
   * - ``u_config_registers.u_beat_centre_gate.u_cell``
     - 0.07%
     - 54
     - 54
     - 14
     - 0.0020
     - 0.0001
     - 0.0002
   * - ``u_config_registers.u_pilot_centre_gate.u_cell``
     - 0.07%
     - 54
     - 54
     - 12
     - 0.0020
     - 0.0001
     - 0.0002
   * - ``u_cic_decimator.u_ratio_gate.u_cell``
     - 0.29%
     - 6
     - 6
     - 1
     - 0.0020
     - 0.0000
     - 0.0001
   * - ``u_config_registers.u_pilot_gains_gate.u_cell``
     - 0.08%
     - 20
     - 20
     - 5
     - 0.0020
     - 0.0000
     - 0.0001
   * - ``u_config_registers.u_beat_gains_gate.u_cell``
     - 0.08%
     - 20
     - 20
     - 5
     - 0.0020
     - 0.0000
     - 0.0001
   * - ``u_config_registers.u_control_gate.u_cell``
     - 0.12%
     - 3
     - 3
     - 0
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_config_registers.u_beat_centre_hold_gate.u_cell``
     - 0.01%
     - 32
     - 32
     - 6
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_config_registers.u_pilot_centre_hold_gate.u_cell``
     - 0.01%
     - 32
     - 32
     - 6
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_config_registers.u_code_frequency_gate.u_cell``
     - 0.01%
     - 32
     - 32
     - 7
     - 0.0020
     - 0.0000
     - 0.0000
