Power breakdown of release 1.3
==============================

Release 1.3 draws 23.80 mW in each ``quadrant`` partition and 112.0 mW at
the ``phasemeter`` top on the workload run, functional mode, typical
corner, where the top counts each of its four partitions at the
partition's own figure. The low-power revision must bring these to at most
20.0 mW and 92.0 mW. This record breaks both figures down by kind of
power, by unit, by register bank, by SRAM and over the clock network, so
that each change of the revision can be sized from where the power goes.

The tables come from the sign-off runs of release 1.3 in run C4: QS3,
the partition (folder ``quadrant_spares``), and PM2, the top
(``phasemeter_metal``). Nothing was run again. The script
``scripts/power_breakdown.py`` reads each run's per-instance power, the
per-pin toggle rates and duties of its workload run, the routed netlist
and the Liberty files that the power run read, and it stops with an error
where a file is missing, a line cannot be read or its tables do not add up
to the run's ``power_mw`` within 0.5%. Both levels add up exactly. The
commands were these, and each also wrote a JSON file beside its table,
which the script's ``compare`` mode reads to set a later release against
this one:

.. code-block:: sh

   S=build/signoff_full   # the build folder of run C4
   scripts/power_breakdown.py breakdown $S/quadrant_spares \
       --output runs/power_baseline/quadrant_spares.rst \
       --run "QS3 (run C4)" --title "Partition quadrant, run QS3"
   scripts/power_breakdown.py breakdown $S/phasemeter_metal \
       --output runs/power_baseline/phasemeter_metal.rst \
       --run "PM2 (run C4)" --title "Top phasemeter, run PM2" \
       --depth 2 --partition quadrant=$S/quadrant_spares

Excerpt of the partition's run:

.. code-block:: text

   quadrant_spares: clock pins at 0.072 ns slew (fitted to the 371 registers whose clock pin alone toggles)
   quadrant_spares: 3007 registers, 1161 often, 1130 closed, 537 still, 121 between, 58 unclocked
   quadrant_spares: total 23.798 mW against 23.798 mW in report.json (+0.000%)
   PASS: wrote runs/power_baseline/quadrant_spares.rst and runs/power_baseline/quadrant_spares.json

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

Findings
--------

The clock takes the largest share at both levels. In the partition the
register clock pins and the clock network draw 12.00 mW, 50.4% of
23.80 mW, and at the top 13.75 mW, 81.8% of the top's own 16.81 mW. A
register's clock pin costs about 43 fJ a cycle even when D and Q hold
still (the registers that toggle only their clock pin give that figure),
or 5.8 uW at 136 MHz. Leakage is under 0.01 mW at each level.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Level
     - Register clock pins
     - Registers, rest
     - Clock network
     - Logic
     - SRAMs
     - Total
   * - ``quadrant`` (QS3)
     - 8.915
     - 3.904
     - 3.081
     - 3.594
     - 4.300
     - 23.798
   * - ``phasemeter`` own logic (PM2)
     - 9.491
     - 1.002
     - 4.263
     - 1.555
     - 0.492
     - 16.811

Banks that hold still with a running clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition 537 registers hold still on a running clock and draw
3.04 mW. Most of them are high bits of wide banks that load every cycle.
Ten whole banks of four registers or more hold still (139 registers,
0.71 mW at their clock pins), and three more load far less than every
cycle. ``u_readout_port.readout_data`` takes a word in 7 cycles of each
readout interval and in each response cycle and loads zero otherwise, and ``request_data`` and ``request_address`` sample the
configuration bus in every cycle although a request comes in 6.6% of them.
At the top 1,073 registers hold still (5.69 mW). Whole banks of four
registers or more make up 754 of them (44 banks, 3.96 mW at their clock
pins), and 83 smaller banks hold 97 more (0.50 mW).

.. list-table:: Largest still banks with a running clock
   :header-rows: 1

   * - Level
     - Bank
     - Registers
     - Clock pins (mW)
     - Q toggles per edge, most active bit
   * - ``quadrant``
     - ``u_config_registers.beat_centre_high``, ``pilot_centre_high``
     - 44
     - 0.226
     - 0.0001
   * - ``quadrant``
     - ``u_config_registers.beat_gains``, ``pilot_gains``
     - 40
     - 0.208
     - 0.0002
   * - ``quadrant``
     - ``u_despreader.window_current``, ``window_next``, ``window_base``
     - 40
     - 0.202
     - 0.0004
   * - ``quadrant``
     - ``u_lock_detect.status``, ``u_cic_decimator.ratio``, ``run_delay``
     - 15
     - 0.074
     - 0.0005
   * - ``phasemeter``
     - ``u_datapath.u_fir.history_capture``, ``history_wdata``
     - 192
     - 0.989
     - 0.0052
   * - ``phasemeter``
     - ``u_datapath.result_data``
     - 64
     - 0.320
     - 0.0015
   * - ``phasemeter``
     - ``u_control.u_frame_reader.word_data``
     - 64
     - 0.319
     - 0.0018
   * - ``phasemeter``
     - ``u_control.u_tx_fifo.storage``
     - 64
     - 0.282
     - 0.0085
   * - ``phasemeter``
     - ``u_datapath.u_fir`` coefficient path (``coef_sram_wdata``, ``coefficient``, ``coef_capture``, ``request_data``)
     - 128
     - 0.740
     - 0.0000
   * - ``phasemeter``
     - ``u_control.u_config_bus.quadrant_rdata``
     - 32
     - 0.184
     - 0.0002
   * - ``phasemeter``
     - 34 further banks of 4 to 16 registers
     - 210
     - 1.123
     - under 0.01

Registers that load every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition 29 banks of eight registers or more toggle often (1,336
registers, 6.39 mW at their clock pins, 9.67 mW in all). Seven of them are
pairs in which a register and its ``_other`` twin swap the beat and pilot
state in every cycle. Each register of a pair carries the two loops' values
in turn, so its bits toggle on 18% to 30% of the edges, although each
loop's own state changes only in every second cycle and not at all while
the loop is stopped.

.. list-table:: Context-swap pairs in the partition
   :header-rows: 1

   * - Pair
     - Registers
     - Clock pins (mW)
     - Total (mW)
   * - ``u_cic_decimator.integrator1``, ``integrator2``, ``integrator3`` and their ``_other``
     - 612
     - 3.032
     - 4.343
   * - ``u_nco.phase_accumulator``, ``phase_other``
     - 108
     - 0.498
     - 0.817
   * - ``u_loop_filter.integral``, ``integral_other``
     - 108
     - 0.557
     - 0.785
   * - ``u_quadrature_filter.filtered``, ``u_in_phase_filter.filtered`` and their ``_other``
     - 128
     - 0.601
     - 0.991
   * - All
     - 956
     - 4.689
     - 6.937

The other banks that toggle often are stages of the loop (the mixer, sine
lookup, phase word, phase error and frequency word), which take a new
sample every cycle and must go on loading every cycle. The despreader's
three accumulators (144 registers, 0.87 mW) and its code phase load only
on beat samples and hold zero while the despreader is off. At the top the
collection and lock-sum registers (242 registers, 1.62 mW) load every cycle
although the beat values that they carry change only in every second
cycle.

Clock network
~~~~~~~~~~~~~

The gates that release 1.3 has are nearly always closed and work well. In
the partition 16 gates (0.034 mW) are open on 0.01% to 6.7% of the edges,
and the 1,130 registers behind them, 38.3% of 2,949, draw 0.169 mW in all.
At the top 26 gates hold 3,141 of the 4,883 ``clk_core`` registers (64.3%),
and ``clk_link`` has no gate. The rest of the clock power is in the
ungated tree and the 1,819 (partition) and 1,870 (top) registers that it
clocks in every cycle.

.. list-table:: Clock network
   :header-rows: 1

   * - Level
     - Buffers (mW)
     - Of them behind gates (mW)
     - Leaf buffers (mW)
     - Leaf power per clock pin (uW)
     - Gates (mW)
     - Registers behind gates
   * - ``quadrant``
     - 478 (3.047)
     - 201 (0.013)
     - 234 (2.301)
     - 1.25
     - 16 (0.034)
     - 1,130 of 2,949
   * - ``phasemeter``, ``clk_core``
     - 823 (4.085)
     - 545 (0.091)
     - 233 (2.735)
     - 1.54
     - 26 (0.055)
     - 3,141 of 4,883
   * - ``phasemeter``, ``clk_link``
     - 21 (0.124)
     - 0
     - 16 (0.078)
     - 0.61
     - 0
     - 0 of 128

SRAMs
~~~~~

The enable of every macro is ``A_MEN``, active high, as are ``A_WEN`` and
``A_REN``, both in the Liberty's clock-pin power and in the kit's
behavioural model, where an access needs ``A_MEN`` high at the clock edge.
The sine table's wrapper ties ``A_MEN`` high, so the table is read in every
cycle (1.000 accesses per cycle, 3.50 mW, 14.7% of the partition, 25.7 pJ
an access against 26.0 pJ for a read in the Liberty). The loops run in
59.6% of the workload's cycles and configuration writes take 3.1%, so no
more than 0.63 accesses per cycle can return a word that differs from the
one before. The code memory is accessed in 40.5% of the cycles (0.80 mW),
almost all of them window refreshes that the despreader requests in every
cycle while it is off. Its fetches while running add under 0.001 accesses
per cycle. The top's four macros are accessed in 0.7% to 1.7% of the
cycles and draw 0.49 mW together, most of it idle clock and pin power, so
their enables already follow their accesses.

Left unchecked
~~~~~~~~~~~~~~

The split of a register's power between its clock pin and the rest is an
estimate, read from the Liberty at one fitted slew. It matches the
sign-off's power within 0.982 to 1.010 on the registers whose clock pin
alone toggles, and it is not checked on the others. The sign-off's
activity comes from a run without cell delays, so glitch power is not in
any figure. Logic without a hierarchical name is shared among the banks
that it feeds by an equal split, which is a convention and not a
measurement. The top counts each partition at QS3's figure from the
partition's own testbench, not from the top's stimulus.
