Partition quadrant, run QS3
---------------------------

These tables give the power of ``quadrant`` in the workload run of sign-off run QS3 (run C4), which lasts 60.7 us, in functional mode at the typical corner. They are read from the sign-off folder ``quadrant_spares``, with ``clk_core`` at 136.05 MHz, and add up to 23.798 mW, where report.json gives 23.798 mW (+0.000%).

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
     - 8.915
     - 37.5%
     - yes
     - Liberty internal power of each register's clock pin, weighted by its conditions at the pins' duties, at 0.072 ns slew, times the pin's toggle rate
   * - Register data and internal
     - 3.904
     - 16.4%
     - yes
     - the registers' internal and switching power less the clock-pin estimate
   * - Clock network buffers and gates
     - 3.081
     - 12.9%
     - no
     - the sign-off's figures of the cells whose output carries a clock
   * - Combinational
     - 3.594
     - 15.1%
     - no
     - the sign-off's figures of every other cell
   * - SRAMs
     - 4.300
     - 18.1%
     - no
     - the sign-off's figures of the macros
   * - Leakage
     - 0.004
     - 0.0%
     - no
     - the sign-off's leakage of every cell
   * - Total
     - 23.798
     - 100.0%
     - 
     - 

The split of the registers' power between the clock pin and the rest is an estimate. The clock pin's energy is read from the Liberty at 0.072 ns of input slew (fitted to the 371 registers whose clock pin alone toggles), because the sign-off keeps no slew for each pin. On the 371 registers whose clock pin is the only pin that toggles, the estimate is 0.995 to 1.010 times the sign-off's internal power (median 1.001). Every other row is the sum of the sign-off's own figures for each instance.

.. list-table::
   :header-rows: 1

   * - Sign-off group
     - This breakdown (mW)
     - report.json (mW)
   * - Clock
     - 3.081
     - 3.081
   * - Sequential
     - 12.821
     - 12.821
   * - Combinational
     - 3.596
     - 3.596
   * - Macro
     - 4.300
     - 4.300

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
     - 1130
     - 0.169
   * - Running clock, Q still
     - clock runs, and Q toggles on fewer than 1% of its clock edges
     - 537
     - 3.044
   * - Running clock, Q toggles often
     - clock runs, and Q toggles on 10% or more of its clock edges
     - 1161
     - 8.935
   * - Running clock, in between
     - clock runs, and Q toggles on 1% to 10% of its clock edges
     - 121
     - 0.673
   * - No clock
     - clock pin tied off (spare cells)
     - 58
     - 0.000
   * - All
     - 
     - 3007
     - 12.821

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
     - 1460
     - 842
     - 180
     - 436
     - 4.432
     - 0.577
     - 0.000
     - 5.009
     - 21.0%
   * - ``u_sine_table``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.023
     - 3.501
     - 3.524
     - 14.8%
   * - ``u_despreader``
     - 338
     - 96
     - 68
     - 101
     - 1.484
     - 0.684
     - 0.000
     - 2.168
     - 9.1%
   * - ``u_loop_filter``
     - 216
     - 0
     - 102
     - 110
     - 1.593
     - 0.520
     - 0.000
     - 2.113
     - 8.9%
   * - ``u_mixer``
     - 148
     - 0
     - 0
     - 144
     - 1.135
     - 0.752
     - 0.000
     - 1.886
     - 7.9%
   * - ``u_nco``
     - 140
     - 0
     - 2
     - 138
     - 1.064
     - 0.168
     - 0.000
     - 1.232
     - 5.2%
   * - ``u_code_memory``
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.021
     - 0.799
     - 0.821
     - 3.4%
   * - ``u_quadrature_filter``
     - 64
     - 0
     - 0
     - 64
     - 0.513
     - 0.210
     - 0.000
     - 0.724
     - 3.0%
   * - ``u_in_phase_filter``
     - 64
     - 0
     - 12
     - 52
     - 0.478
     - 0.204
     - 0.000
     - 0.682
     - 2.9%
   * - ``u_sine_lookup``
     - 68
     - 0
     - 2
     - 66
     - 0.539
     - 0.087
     - 0.000
     - 0.626
     - 2.6%
   * - quadrant own logic
     - 78
     - 0
     - 22
     - 26
     - 0.507
     - 0.054
     - 0.000
     - 0.561
     - 2.4%
   * - ``u_config_registers``
     - 288
     - 192
     - 93
     - 3
     - 0.548
     - 0.013
     - 0.000
     - 0.561
     - 2.4%
   * - ``u_phase_detector``
     - 21
     - 0
     - 3
     - 18
     - 0.158
     - 0.103
     - 0.000
     - 0.261
     - 1.1%
   * - ``u_readout_port``
     - 40
     - 0
     - 34
     - 1
     - 0.240
     - 0.007
     - 0.000
     - 0.247
     - 1.0%
   * - ``u_lock_detect``
     - 24
     - 0
     - 19
     - 2
     - 0.129
     - 0.079
     - 0.000
     - 0.208
     - 0.9%
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.095
     - 0.000
     - 0.095
     - 0.4%
   * - spare cells
     - 58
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
     - 3.081
     - 12.9%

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
   * - ``u_cic_decimator.integrator3``
     - 102
     - ungated
     - 0.223 (at most 0.319)
     - 0
     - 19
     - 82
     - 0.495
     - 0.280
     - 0.775
   * - ``u_cic_decimator.integrator2_other``
     - 102
     - ungated
     - 0.198 (at most 0.402)
     - 0
     - 29
     - 73
     - 0.505
     - 0.227
     - 0.732
   * - ``u_cic_decimator.integrator3_other``
     - 102
     - ungated
     - 0.223 (at most 0.319)
     - 0
     - 19
     - 82
     - 0.495
     - 0.228
     - 0.724
   * - ``u_cic_decimator.integrator1_other``
     - 102
     - ungated
     - 0.177 (at most 0.365)
     - 0
     - 39
     - 63
     - 0.516
     - 0.208
     - 0.724
   * - ``u_cic_decimator.integrator2``
     - 102
     - ungated
     - 0.198 (at most 0.402)
     - 0
     - 29
     - 73
     - 0.505
     - 0.192
     - 0.697
   * - ``u_cic_decimator.integrator1``
     - 102
     - ungated
     - 0.177 (at most 0.365)
     - 0
     - 39
     - 63
     - 0.516
     - 0.176
     - 0.691
   * - ``u_loop_filter.frequency``
     - 54
     - ungated
     - 0.301 (at most 0.603)
     - 0
     - 17
     - 37
     - 0.256
     - 0.195
     - 0.451
   * - ``u_nco.phase_accumulator``
     - 54
     - ungated
     - 0.281 (at most 0.365)
     - 0
     - 1
     - 53
     - 0.249
     - 0.163
     - 0.412
   * - ``u_nco.phase_other``
     - 54
     - ungated
     - 0.281 (at most 0.365)
     - 0
     - 1
     - 53
     - 0.249
     - 0.156
     - 0.405
   * - ``u_loop_filter.integral``
     - 54
     - ungated
     - 0.192 (at most 0.524)
     - 0
     - 26
     - 26
     - 0.279
     - 0.120
     - 0.399
   * - ``u_loop_filter.integral_other``
     - 54
     - ungated
     - 0.192 (at most 0.524)
     - 0
     - 26
     - 26
     - 0.279
     - 0.108
     - 0.386
   * - ``u_loop_filter.proportional``
     - 54
     - ungated
     - 0.119 (at most 0.333)
     - 0
     - 33
     - 21
     - 0.286
     - 0.070
     - 0.357
   * - ``u_despreader.early_accumulator``
     - 48
     - ungated
     - 0.119 (at most 0.155)
     - 0
     - 0
     - 27
     - 0.219
     - 0.073
     - 0.292
   * - ``u_despreader.prompt_accumulator``
     - 48
     - ungated
     - 0.115 (at most 0.154)
     - 0
     - 0
     - 26
     - 0.220
     - 0.069
     - 0.289
   * - ``u_despreader.late_accumulator``
     - 48
     - ungated
     - 0.117 (at most 0.155)
     - 0
     - 0
     - 26
     - 0.221
     - 0.065
     - 0.286
   * - ``u_sine_lookup.table_word``
     - 32
     - ungated
     - 0.270 (at most 0.303)
     - 0
     - 2
     - 30
     - 0.150
     - 0.109
     - 0.259
   * - ``u_quadrature_filter.filtered``
     - 32
     - ungated
     - 0.302 (at most 0.332)
     - 0
     - 0
     - 32
     - 0.147
     - 0.112
     - 0.258
   * - ``u_quadrature_filter.filtered_other``
     - 32
     - ungated
     - 0.302 (at most 0.332)
     - 0
     - 0
     - 32
     - 0.147
     - 0.108
     - 0.255
   * - ``u_nco.phase_word``
     - 32
     - ungated
     - 0.290 (at most 0.309)
     - 0
     - 0
     - 32
     - 0.147
     - 0.100
     - 0.247
   * - ``u_mixer.quadrature``
     - 30
     - ungated
     - 0.287 (at most 0.312)
     - 0
     - 0
     - 30
     - 0.139
     - 0.106
     - 0.245
   * - ``u_in_phase_filter.filtered_other``
     - 32
     - ungated
     - 0.248 (at most 0.512)
     - 0
     - 6
     - 26
     - 0.154
     - 0.088
     - 0.242
   * - ``u_in_phase_filter.filtered``
     - 32
     - ungated
     - 0.248 (at most 0.512)
     - 0
     - 6
     - 26
     - 0.154
     - 0.083
     - 0.237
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
   * - ``u_readout_port.readout_data``
     - 32
     - ungated
     - 0.009 (at most 0.011)
     - 0
     - 29
     - 0
     - 0.183
     - 0.009
     - 0.192
   * - ``u_despreader.code_phase``
     - 32
     - ungated
     - 0.027 (at most 0.291)
     - 0
     - 25
     - 4
     - 0.170
     - 0.016
     - 0.186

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
     - 1.0000
     - 0.9688
     - 0.0312
     - 3.501
     - 25.73
     - 26.01
     - 33.45
   * - ``u_code_memory.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - A_MEN (active high)
     - 0.4048
     - 0.9686
     - 0.0314
     - 0.799
     - 14.51
     - 14.19
     - 18.46

Clock network
~~~~~~~~~~~~~

Buffers and gates are the cells whose output carries a clock. A register is behind a gate when its clock pin traces back through buffers to a gate's output. The register clock pins are the estimate of the first table. 29 spare gates drive no clock.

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
     - 478
     - 3.047
     - 201 (0.013 mW)
     - 234 (2.301 mW, 1837 clock pins)
     - 1.25
     - 16
     - 0.034
     - 2949
     - 1130 (38.3%)
     - 1130
     - 8.915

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
   * - ``u_config_registers.u_response_gate.u_cell``
     - 6.69%
     - 32
     - 32
     - 10
     - 0.0030
     - 0.0068
     - 0.0119
   * - ``u_cic_decimator.u_work_gate.u_cell``
     - 1.38%
     - 102
     - 102
     - 17
     - 0.0021
     - 0.0026
     - 0.0066
   * - ``u_cic_decimator.u_beat_first_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 17
     - 0.0020
     - 0.0006
     - 0.0012
   * - ``u_cic_decimator.u_pilot_first_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 17
     - 0.0020
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_pilot_second_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 16
     - 0.0020
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_beat_integrator_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 17
     - 0.0020
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_beat_second_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 16
     - 0.0020
     - 0.0005
     - 0.0012
   * - ``u_cic_decimator.u_pilot_integrator_gate.u_cell``
     - 0.23%
     - 102
     - 102
     - 17
     - 0.0020
     - 0.0005
     - 0.0012
   * - ``u_despreader.u_snapshot_gate.u_cell``
     - 0.23%
     - 96
     - 96
     - 16
     - 0.0020
     - 0.0003
     - 0.0010
   * - ``u_cic_decimator.u_pilot_readout_gate.u_cell``
     - 0.23%
     - 64
     - 64
     - 12
     - 0.0020
     - 0.0002
     - 0.0007
   * - ``u_cic_decimator.u_beat_readout_gate.u_cell``
     - 0.23%
     - 64
     - 64
     - 12
     - 0.0020
     - 0.0002
     - 0.0007
   * - ``u_config_registers.u_pilot_centre_low_gate.u_cell``
     - 0.01%
     - 32
     - 32
     - 10
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_config_registers.u_code_frequency_gate.u_cell``
     - 0.01%
     - 32
     - 32
     - 5
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_config_registers.u_beat_centre_low_gate.u_cell``
     - 0.01%
     - 32
     - 32
     - 9
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_config_registers.u_pilot_centre_hold_gate.u_cell``
     - 0.01%
     - 32
     - 32
     - 5
     - 0.0020
     - 0.0000
     - 0.0000
   * - ``u_config_registers.u_beat_centre_hold_gate.u_cell``
     - 0.01%
     - 32
     - 32
     - 5
     - 0.0020
     - 0.0000
     - 0.0000
