Clock report
============

This report is written by ``make LEVEL=bpa_top flat-timing`` through
scripts/clock_report.py from the flat timing of run release-1.4 at commit
aaf6351, and is not edited by hand.

Both levels are timed flat on their extracted parasitics with 5% on-chip
variation, each lane copy through its own clock tree. An arrival is that of
the rising clock edge, a register's insertion is its late arrival, and the
core-domain skew is the spread of the late arrivals over every ``core_clk``
sink: the lanes' registers, the sixteen SRAM clock pins and the top's
registers. Each SRAM clock pin is driven by a clock gate of its own beside the
pin, and is counted at the pin, past its gate. The slow corner is ss, 1.60 V,
100 C with maximum RC, and the fast corner ff, 1.95 V, -40 C with minimum RC.
The specification allows 6.0 ns of insertion at the slow corner and 0.7 ns of
skew.

The timer gives a lane's clock pin the arrival of the top's buffer that drives
it, so each lane is also given at the input of its root clock buffer, past the
top's wire. The APB registers are counted with ``apb_clk``. The SRAM has only
a typical timing view, so the arrivals at its clock pins are estimates.

Hold buffers are the cells that the layout adds for hold (delay cells and hold
buffers). Each share is of the standard-cell area of its level, SRAMs left
out, and the specification's limit is 8% for both levels together.

Functional mode
---------------

Slow corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 4.115 ns and the core-domain skew is 0.416 ns over
8579 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 2.140
     - 2.365
     - 2.145
     - 2.371
   * - ``u_lane1``
     - 2.082
     - 2.301
     - 2.087
     - 2.307
   * - ``u_lane2``
     - 2.219
     - 2.452
     - 2.225
     - 2.459
   * - ``u_lane3``
     - 2.127
     - 2.351
     - 2.133
     - 2.357

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1383
     - 3.828
     - 3.969
     - 3.880
     - 0.141
   * - ``u_lane1``
     - 1383
     - 3.731
     - 3.872
     - 3.782
     - 0.141
   * - ``u_lane2``
     - 1383
     - 3.885
     - 4.025
     - 3.936
     - 0.141
   * - ``u_lane3``
     - 1383
     - 3.813
     - 3.954
     - 3.865
     - 0.141
   * - Top, ``core_clk``
     - 3031
     - 3.700
     - 4.115
     - 3.957
     - 0.416
   * - Top, ``apb_clk``
     - 93
     - 0.918
     - 0.932
     - 0.927
     - 0.014

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.831
     - 3.791
   * - ``u_acc_bank1.u_macro``
     - 3.952
     - 3.982
   * - ``u_acc_bank2.u_macro``
     - 3.979
     - 3.936
   * - ``u_acc_bank3.u_macro``
     - 3.881
     - 3.827
   * - ``u_line_bank0.u_macro``
     - 3.821
     - 3.861
   * - ``u_line_bank1.u_macro``
     - 3.802
     - 3.933
   * - ``u_line_bank2.u_macro``
     - 3.938
     - 3.845
   * - ``u_line_bank3.u_macro``
     - 3.835
     - 3.848

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 3.423
     - 3.831
     - 0.083
     - 0.110
   * - ``u_acc_bank0.u_macro/clk1``
     - 3.424
     - 3.791
     - 0.087
     - 0.116
   * - ``u_acc_bank1.u_macro/clk0``
     - 3.570
     - 3.952
     - 0.082
     - 0.109
   * - ``u_acc_bank1.u_macro/clk1``
     - 3.607
     - 3.982
     - 0.086
     - 0.114
   * - ``u_acc_bank2.u_macro/clk0``
     - 3.600
     - 3.979
     - 0.081
     - 0.108
   * - ``u_acc_bank2.u_macro/clk1``
     - 3.565
     - 3.936
     - 0.084
     - 0.112
   * - ``u_acc_bank3.u_macro/clk0``
     - 3.495
     - 3.881
     - 0.082
     - 0.110
   * - ``u_acc_bank3.u_macro/clk1``
     - 3.464
     - 3.827
     - 0.084
     - 0.112
   * - ``u_line_bank0.u_macro/clk0``
     - 3.425
     - 3.821
     - 0.083
     - 0.110
   * - ``u_line_bank0.u_macro/clk1``
     - 3.507
     - 3.861
     - 0.086
     - 0.115
   * - ``u_line_bank1.u_macro/clk0``
     - 3.409
     - 3.802
     - 0.083
     - 0.111
   * - ``u_line_bank1.u_macro/clk1``
     - 3.572
     - 3.933
     - 0.085
     - 0.114
   * - ``u_line_bank2.u_macro/clk0``
     - 3.577
     - 3.938
     - 0.082
     - 0.109
   * - ``u_line_bank2.u_macro/clk1``
     - 3.488
     - 3.845
     - 0.086
     - 0.115
   * - ``u_line_bank3.u_macro/clk0``
     - 3.483
     - 3.835
     - 0.082
     - 0.110
   * - ``u_line_bank3.u_macro/clk1``
     - 3.477
     - 3.848
     - 0.085
     - 0.113

Fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.526 ns and the core-domain skew is 0.158 ns over
8579 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.798
     - 0.882
     - 0.801
     - 0.885
   * - ``u_lane1``
     - 0.780
     - 0.862
     - 0.783
     - 0.865
   * - ``u_lane2``
     - 0.829
     - 0.916
     - 0.832
     - 0.920
   * - ``u_lane3``
     - 0.795
     - 0.879
     - 0.798
     - 0.882

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1383
     - 1.415
     - 1.472
     - 1.447
     - 0.058
   * - ``u_lane1``
     - 1383
     - 1.387
     - 1.445
     - 1.420
     - 0.058
   * - ``u_lane2``
     - 1383
     - 1.443
     - 1.500
     - 1.475
     - 0.058
   * - ``u_lane3``
     - 1383
     - 1.411
     - 1.469
     - 1.444
     - 0.058
   * - Top, ``core_clk``
     - 3031
     - 1.369
     - 1.526
     - 1.469
     - 0.158
   * - Top, ``apb_clk``
     - 93
     - 0.339
     - 0.350
     - 0.348
     - 0.011

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.405
     - 1.392
   * - ``u_acc_bank1.u_macro``
     - 1.456
     - 1.456
   * - ``u_acc_bank2.u_macro``
     - 1.455
     - 1.446
   * - ``u_acc_bank3.u_macro``
     - 1.416
     - 1.400
   * - ``u_line_bank0.u_macro``
     - 1.399
     - 1.421
   * - ``u_line_bank1.u_macro``
     - 1.390
     - 1.444
   * - ``u_line_bank2.u_macro``
     - 1.439
     - 1.420
   * - ``u_line_bank3.u_macro``
     - 1.416
     - 1.417

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 1.291
     - 1.405
     - 0.032
     - 0.043
   * - ``u_acc_bank0.u_macro/clk1``
     - 1.285
     - 1.392
     - 0.033
     - 0.044
   * - ``u_acc_bank1.u_macro/clk0``
     - 1.345
     - 1.456
     - 0.032
     - 0.042
   * - ``u_acc_bank1.u_macro/clk1``
     - 1.348
     - 1.456
     - 0.033
     - 0.043
   * - ``u_acc_bank2.u_macro/clk0``
     - 1.347
     - 1.455
     - 0.031
     - 0.042
   * - ``u_acc_bank2.u_macro/clk1``
     - 1.339
     - 1.446
     - 0.032
     - 0.043
   * - ``u_acc_bank3.u_macro/clk0``
     - 1.306
     - 1.416
     - 0.032
     - 0.042
   * - ``u_acc_bank3.u_macro/clk1``
     - 1.295
     - 1.400
     - 0.032
     - 0.043
   * - ``u_line_bank0.u_macro/clk0``
     - 1.287
     - 1.399
     - 0.032
     - 0.042
   * - ``u_line_bank0.u_macro/clk1``
     - 1.317
     - 1.421
     - 0.033
     - 0.043
   * - ``u_line_bank1.u_macro/clk0``
     - 1.277
     - 1.390
     - 0.032
     - 0.043
   * - ``u_line_bank1.u_macro/clk1``
     - 1.339
     - 1.444
     - 0.032
     - 0.043
   * - ``u_line_bank2.u_macro/clk0``
     - 1.335
     - 1.439
     - 0.031
     - 0.042
   * - ``u_line_bank2.u_macro/clk1``
     - 1.315
     - 1.420
     - 0.033
     - 0.043
   * - ``u_line_bank3.u_macro/clk0``
     - 1.313
     - 1.416
     - 0.031
     - 0.042
   * - ``u_line_bank3.u_macro/clk1``
     - 1.309
     - 1.417
     - 0.033
     - 0.043

Hold buffers, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Hold buffers by level
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Cell area (um2)
     - Share (%)
   * - Top's own cells
     - 878
     - 3637.2
     - 270139.1
     - 1.35
   * - ``u_lane0``
     - 47
     - 201.4
     - 101866.4
     - 0.20
   * - ``u_lane1``
     - 47
     - 201.4
     - 101866.4
     - 0.20
   * - ``u_lane2``
     - 47
     - 201.4
     - 101866.4
     - 0.20
   * - ``u_lane3``
     - 47
     - 201.4
     - 101866.4
     - 0.20
   * - Both levels
     - 1066
     - 4443.0
     - 677604.9
     - 0.66

Scan shift mode
---------------

Slow corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 4.115 ns and the core-domain skew is 0.416 ns over
8579 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 2.140
     - 2.365
     - 2.145
     - 2.371
   * - ``u_lane1``
     - 2.082
     - 2.301
     - 2.087
     - 2.307
   * - ``u_lane2``
     - 2.219
     - 2.452
     - 2.225
     - 2.459
   * - ``u_lane3``
     - 2.127
     - 2.351
     - 2.133
     - 2.357

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1383
     - 3.828
     - 3.969
     - 3.880
     - 0.141
   * - ``u_lane1``
     - 1383
     - 3.731
     - 3.872
     - 3.782
     - 0.141
   * - ``u_lane2``
     - 1383
     - 3.885
     - 4.025
     - 3.936
     - 0.141
   * - ``u_lane3``
     - 1383
     - 3.813
     - 3.954
     - 3.865
     - 0.141
   * - Top, ``core_clk``
     - 3031
     - 3.700
     - 4.115
     - 3.957
     - 0.416
   * - Top, ``apb_clk``
     - 93
     - 0.918
     - 0.932
     - 0.927
     - 0.014

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.831
     - 3.791
   * - ``u_acc_bank1.u_macro``
     - 3.952
     - 3.982
   * - ``u_acc_bank2.u_macro``
     - 3.979
     - 3.936
   * - ``u_acc_bank3.u_macro``
     - 3.881
     - 3.827
   * - ``u_line_bank0.u_macro``
     - 3.821
     - 3.861
   * - ``u_line_bank1.u_macro``
     - 3.802
     - 3.933
   * - ``u_line_bank2.u_macro``
     - 3.938
     - 3.845
   * - ``u_line_bank3.u_macro``
     - 3.835
     - 3.848

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 3.423
     - 3.831
     - 0.083
     - 0.110
   * - ``u_acc_bank0.u_macro/clk1``
     - 3.424
     - 3.791
     - 0.087
     - 0.116
   * - ``u_acc_bank1.u_macro/clk0``
     - 3.570
     - 3.952
     - 0.082
     - 0.109
   * - ``u_acc_bank1.u_macro/clk1``
     - 3.607
     - 3.982
     - 0.086
     - 0.114
   * - ``u_acc_bank2.u_macro/clk0``
     - 3.600
     - 3.979
     - 0.081
     - 0.108
   * - ``u_acc_bank2.u_macro/clk1``
     - 3.565
     - 3.936
     - 0.084
     - 0.112
   * - ``u_acc_bank3.u_macro/clk0``
     - 3.495
     - 3.881
     - 0.082
     - 0.110
   * - ``u_acc_bank3.u_macro/clk1``
     - 3.464
     - 3.827
     - 0.084
     - 0.112
   * - ``u_line_bank0.u_macro/clk0``
     - 3.425
     - 3.821
     - 0.083
     - 0.110
   * - ``u_line_bank0.u_macro/clk1``
     - 3.507
     - 3.861
     - 0.086
     - 0.115
   * - ``u_line_bank1.u_macro/clk0``
     - 3.409
     - 3.802
     - 0.083
     - 0.111
   * - ``u_line_bank1.u_macro/clk1``
     - 3.572
     - 3.933
     - 0.085
     - 0.114
   * - ``u_line_bank2.u_macro/clk0``
     - 3.577
     - 3.938
     - 0.082
     - 0.109
   * - ``u_line_bank2.u_macro/clk1``
     - 3.488
     - 3.845
     - 0.086
     - 0.115
   * - ``u_line_bank3.u_macro/clk0``
     - 3.483
     - 3.835
     - 0.082
     - 0.110
   * - ``u_line_bank3.u_macro/clk1``
     - 3.477
     - 3.848
     - 0.085
     - 0.113

Fast corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.526 ns and the core-domain skew is 0.158 ns over
8579 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.798
     - 0.882
     - 0.801
     - 0.885
   * - ``u_lane1``
     - 0.780
     - 0.862
     - 0.783
     - 0.865
   * - ``u_lane2``
     - 0.829
     - 0.916
     - 0.832
     - 0.920
   * - ``u_lane3``
     - 0.795
     - 0.879
     - 0.798
     - 0.882

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1383
     - 1.415
     - 1.472
     - 1.447
     - 0.058
   * - ``u_lane1``
     - 1383
     - 1.387
     - 1.445
     - 1.420
     - 0.058
   * - ``u_lane2``
     - 1383
     - 1.443
     - 1.500
     - 1.475
     - 0.058
   * - ``u_lane3``
     - 1383
     - 1.411
     - 1.469
     - 1.444
     - 0.058
   * - Top, ``core_clk``
     - 3031
     - 1.369
     - 1.526
     - 1.469
     - 0.158
   * - Top, ``apb_clk``
     - 93
     - 0.339
     - 0.350
     - 0.348
     - 0.011

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.405
     - 1.392
   * - ``u_acc_bank1.u_macro``
     - 1.456
     - 1.456
   * - ``u_acc_bank2.u_macro``
     - 1.455
     - 1.446
   * - ``u_acc_bank3.u_macro``
     - 1.416
     - 1.400
   * - ``u_line_bank0.u_macro``
     - 1.399
     - 1.421
   * - ``u_line_bank1.u_macro``
     - 1.390
     - 1.444
   * - ``u_line_bank2.u_macro``
     - 1.439
     - 1.420
   * - ``u_line_bank3.u_macro``
     - 1.416
     - 1.417

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 1.291
     - 1.405
     - 0.032
     - 0.043
   * - ``u_acc_bank0.u_macro/clk1``
     - 1.285
     - 1.392
     - 0.033
     - 0.044
   * - ``u_acc_bank1.u_macro/clk0``
     - 1.345
     - 1.456
     - 0.032
     - 0.042
   * - ``u_acc_bank1.u_macro/clk1``
     - 1.348
     - 1.456
     - 0.033
     - 0.043
   * - ``u_acc_bank2.u_macro/clk0``
     - 1.347
     - 1.455
     - 0.031
     - 0.042
   * - ``u_acc_bank2.u_macro/clk1``
     - 1.339
     - 1.446
     - 0.032
     - 0.043
   * - ``u_acc_bank3.u_macro/clk0``
     - 1.306
     - 1.416
     - 0.032
     - 0.042
   * - ``u_acc_bank3.u_macro/clk1``
     - 1.295
     - 1.400
     - 0.032
     - 0.043
   * - ``u_line_bank0.u_macro/clk0``
     - 1.287
     - 1.399
     - 0.032
     - 0.042
   * - ``u_line_bank0.u_macro/clk1``
     - 1.317
     - 1.421
     - 0.033
     - 0.043
   * - ``u_line_bank1.u_macro/clk0``
     - 1.277
     - 1.390
     - 0.032
     - 0.043
   * - ``u_line_bank1.u_macro/clk1``
     - 1.339
     - 1.444
     - 0.032
     - 0.043
   * - ``u_line_bank2.u_macro/clk0``
     - 1.335
     - 1.439
     - 0.031
     - 0.042
   * - ``u_line_bank2.u_macro/clk1``
     - 1.315
     - 1.420
     - 0.033
     - 0.043
   * - ``u_line_bank3.u_macro/clk0``
     - 1.313
     - 1.416
     - 0.031
     - 0.042
   * - ``u_line_bank3.u_macro/clk1``
     - 1.309
     - 1.417
     - 0.033
     - 0.043

Hold buffers, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Hold buffers by level
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Cell area (um2)
     - Share (%)
   * - Top's own cells
     - 878
     - 3637.2
     - 270139.1
     - 1.35
   * - ``u_lane0``
     - 47
     - 201.4
     - 101866.4
     - 0.20
   * - ``u_lane1``
     - 47
     - 201.4
     - 101866.4
     - 0.20
   * - ``u_lane2``
     - 47
     - 201.4
     - 101866.4
     - 0.20
   * - ``u_lane3``
     - 47
     - 201.4
     - 101866.4
     - 0.20
   * - Both levels
     - 1066
     - 4443.0
     - 677604.9
     - 0.66
