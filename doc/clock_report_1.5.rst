Clock report
============

This report is written by ``make LEVEL=bpa_top flat-timing`` through
scripts/clock_report.py from the flat timing of run release-1.5 at commit
5618f6f, and is not edited by hand.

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

The largest insertion is 4.368 ns and the core-domain skew is 0.504 ns over
8580 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 2.512
     - 2.776
     - 2.517
     - 2.782
   * - ``u_lane1``
     - 2.413
     - 2.667
     - 2.419
     - 2.673
   * - ``u_lane2``
     - 2.341
     - 2.588
     - 2.348
     - 2.596
   * - ``u_lane3``
     - 2.489
     - 2.751
     - 2.494
     - 2.756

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
     - 4.154
     - 4.254
     - 4.211
     - 0.099
   * - ``u_lane1``
     - 1383
     - 4.045
     - 4.145
     - 4.102
     - 0.099
   * - ``u_lane2``
     - 1383
     - 3.971
     - 4.071
     - 4.028
     - 0.099
   * - ``u_lane3``
     - 1383
     - 4.128
     - 4.227
     - 4.184
     - 0.099
   * - Top, ``core_clk``
     - 3032
     - 3.864
     - 4.368
     - 4.160
     - 0.504
   * - Top, ``apb_clk``
     - 93
     - 0.875
     - 0.892
     - 0.887
     - 0.017

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 4.118
     - 4.101
   * - ``u_acc_bank1.u_macro``
     - 4.087
     - 4.226
   * - ``u_acc_bank2.u_macro``
     - 4.260
     - 4.098
   * - ``u_acc_bank3.u_macro``
     - 4.064
     - 4.033
   * - ``u_line_bank0.u_macro``
     - 3.987
     - 4.016
   * - ``u_line_bank1.u_macro``
     - 4.016
     - 4.106
   * - ``u_line_bank2.u_macro``
     - 4.105
     - 4.126
   * - ``u_line_bank3.u_macro``
     - 4.079
     - 4.040

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 3.769
     - 4.118
     - 0.082
     - 0.110
   * - ``u_acc_bank0.u_macro/clk1``
     - 3.765
     - 4.101
     - 0.087
     - 0.117
   * - ``u_acc_bank1.u_macro/clk0``
     - 3.689
     - 4.087
     - 0.082
     - 0.110
   * - ``u_acc_bank1.u_macro/clk1``
     - 3.828
     - 4.226
     - 0.086
     - 0.114
   * - ``u_acc_bank2.u_macro/clk0``
     - 3.830
     - 4.260
     - 0.083
     - 0.111
   * - ``u_acc_bank2.u_macro/clk1``
     - 3.738
     - 4.098
     - 0.084
     - 0.112
   * - ``u_acc_bank3.u_macro/clk0``
     - 3.685
     - 4.064
     - 0.082
     - 0.109
   * - ``u_acc_bank3.u_macro/clk1``
     - 3.659
     - 4.033
     - 0.083
     - 0.111
   * - ``u_line_bank0.u_macro/clk0``
     - 3.607
     - 3.987
     - 0.082
     - 0.110
   * - ``u_line_bank0.u_macro/clk1``
     - 3.641
     - 4.016
     - 0.086
     - 0.114
   * - ``u_line_bank1.u_macro/clk0``
     - 3.644
     - 4.016
     - 0.082
     - 0.109
   * - ``u_line_bank1.u_macro/clk1``
     - 3.718
     - 4.106
     - 0.085
     - 0.113
   * - ``u_line_bank2.u_macro/clk0``
     - 3.720
     - 4.105
     - 0.082
     - 0.110
   * - ``u_line_bank2.u_macro/clk1``
     - 3.758
     - 4.126
     - 0.085
     - 0.113
   * - ``u_line_bank3.u_macro/clk0``
     - 3.657
     - 4.079
     - 0.083
     - 0.111
   * - ``u_line_bank3.u_macro/clk1``
     - 3.686
     - 4.040
     - 0.084
     - 0.111

Fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.612 ns and the core-domain skew is 0.166 ns over
8580 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.942
     - 1.041
     - 0.945
     - 1.045
   * - ``u_lane1``
     - 0.905
     - 1.000
     - 0.908
     - 1.004
   * - ``u_lane2``
     - 0.874
     - 0.966
     - 0.878
     - 0.971
   * - ``u_lane3``
     - 0.933
     - 1.031
     - 0.936
     - 1.034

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
     - 1.554
     - 1.612
     - 1.582
     - 0.059
   * - ``u_lane1``
     - 1383
     - 1.513
     - 1.571
     - 1.540
     - 0.059
   * - ``u_lane2``
     - 1383
     - 1.480
     - 1.539
     - 1.508
     - 0.059
   * - ``u_lane3``
     - 1383
     - 1.543
     - 1.602
     - 1.571
     - 0.059
   * - Top, ``core_clk``
     - 3032
     - 1.446
     - 1.598
     - 1.545
     - 0.152
   * - Top, ``apb_clk``
     - 93
     - 0.331
     - 0.342
     - 0.339
     - 0.011

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.509
     - 1.514
   * - ``u_acc_bank1.u_macro``
     - 1.494
     - 1.535
   * - ``u_acc_bank2.u_macro``
     - 1.548
     - 1.501
   * - ``u_acc_bank3.u_macro``
     - 1.503
     - 1.485
   * - ``u_line_bank0.u_macro``
     - 1.474
     - 1.490
   * - ``u_line_bank1.u_macro``
     - 1.490
     - 1.508
   * - ``u_line_bank2.u_macro``
     - 1.508
     - 1.505
   * - ``u_line_bank3.u_macro``
     - 1.490
     - 1.479

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 1.407
     - 1.509
     - 0.031
     - 0.042
   * - ``u_acc_bank0.u_macro/clk1``
     - 1.414
     - 1.514
     - 0.033
     - 0.044
   * - ``u_acc_bank1.u_macro/clk0``
     - 1.382
     - 1.494
     - 0.032
     - 0.042
   * - ``u_acc_bank1.u_macro/clk1``
     - 1.422
     - 1.535
     - 0.033
     - 0.044
   * - ``u_acc_bank2.u_macro/clk0``
     - 1.433
     - 1.548
     - 0.033
     - 0.043
   * - ``u_acc_bank2.u_macro/clk1``
     - 1.396
     - 1.501
     - 0.032
     - 0.043
   * - ``u_acc_bank3.u_macro/clk0``
     - 1.394
     - 1.503
     - 0.031
     - 0.042
   * - ``u_acc_bank3.u_macro/clk1``
     - 1.377
     - 1.485
     - 0.032
     - 0.043
   * - ``u_line_bank0.u_macro/clk0``
     - 1.364
     - 1.474
     - 0.032
     - 0.042
   * - ``u_line_bank0.u_macro/clk1``
     - 1.381
     - 1.490
     - 0.033
     - 0.044
   * - ``u_line_bank1.u_macro/clk0``
     - 1.382
     - 1.490
     - 0.032
     - 0.042
   * - ``u_line_bank1.u_macro/clk1``
     - 1.396
     - 1.508
     - 0.033
     - 0.043
   * - ``u_line_bank2.u_macro/clk0``
     - 1.397
     - 1.508
     - 0.032
     - 0.042
   * - ``u_line_bank2.u_macro/clk1``
     - 1.399
     - 1.505
     - 0.032
     - 0.043
   * - ``u_line_bank3.u_macro/clk0``
     - 1.374
     - 1.490
     - 0.033
     - 0.043
   * - ``u_line_bank3.u_macro/clk1``
     - 1.376
     - 1.479
     - 0.032
     - 0.042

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
     - 653
     - 2778.9
     - 276968.1
     - 1.00
   * - ``u_lane0``
     - 79
     - 337.8
     - 104961.9
     - 0.32
   * - ``u_lane1``
     - 79
     - 337.8
     - 104961.9
     - 0.32
   * - ``u_lane2``
     - 79
     - 337.8
     - 104961.9
     - 0.32
   * - ``u_lane3``
     - 79
     - 337.8
     - 104961.9
     - 0.32
   * - Both levels
     - 969
     - 4130.2
     - 696815.8
     - 0.59

Scan shift mode
---------------

Slow corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 4.368 ns and the core-domain skew is 0.504 ns over
8580 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 2.512
     - 2.776
     - 2.517
     - 2.782
   * - ``u_lane1``
     - 2.413
     - 2.667
     - 2.419
     - 2.673
   * - ``u_lane2``
     - 2.341
     - 2.588
     - 2.348
     - 2.596
   * - ``u_lane3``
     - 2.489
     - 2.751
     - 2.494
     - 2.756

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
     - 4.154
     - 4.254
     - 4.211
     - 0.099
   * - ``u_lane1``
     - 1383
     - 4.045
     - 4.145
     - 4.102
     - 0.099
   * - ``u_lane2``
     - 1383
     - 3.971
     - 4.071
     - 4.028
     - 0.099
   * - ``u_lane3``
     - 1383
     - 4.128
     - 4.227
     - 4.184
     - 0.099
   * - Top, ``core_clk``
     - 3032
     - 3.864
     - 4.368
     - 4.160
     - 0.504
   * - Top, ``apb_clk``
     - 93
     - 0.875
     - 0.892
     - 0.887
     - 0.017

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 4.118
     - 4.101
   * - ``u_acc_bank1.u_macro``
     - 4.087
     - 4.226
   * - ``u_acc_bank2.u_macro``
     - 4.260
     - 4.098
   * - ``u_acc_bank3.u_macro``
     - 4.064
     - 4.033
   * - ``u_line_bank0.u_macro``
     - 3.987
     - 4.016
   * - ``u_line_bank1.u_macro``
     - 4.016
     - 4.106
   * - ``u_line_bank2.u_macro``
     - 4.105
     - 4.126
   * - ``u_line_bank3.u_macro``
     - 4.079
     - 4.040

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 3.769
     - 4.118
     - 0.082
     - 0.110
   * - ``u_acc_bank0.u_macro/clk1``
     - 3.765
     - 4.101
     - 0.087
     - 0.117
   * - ``u_acc_bank1.u_macro/clk0``
     - 3.689
     - 4.087
     - 0.082
     - 0.110
   * - ``u_acc_bank1.u_macro/clk1``
     - 3.828
     - 4.226
     - 0.086
     - 0.114
   * - ``u_acc_bank2.u_macro/clk0``
     - 3.830
     - 4.260
     - 0.083
     - 0.111
   * - ``u_acc_bank2.u_macro/clk1``
     - 3.738
     - 4.098
     - 0.084
     - 0.112
   * - ``u_acc_bank3.u_macro/clk0``
     - 3.685
     - 4.064
     - 0.082
     - 0.109
   * - ``u_acc_bank3.u_macro/clk1``
     - 3.659
     - 4.033
     - 0.083
     - 0.111
   * - ``u_line_bank0.u_macro/clk0``
     - 3.607
     - 3.987
     - 0.082
     - 0.110
   * - ``u_line_bank0.u_macro/clk1``
     - 3.641
     - 4.016
     - 0.086
     - 0.114
   * - ``u_line_bank1.u_macro/clk0``
     - 3.644
     - 4.016
     - 0.082
     - 0.109
   * - ``u_line_bank1.u_macro/clk1``
     - 3.718
     - 4.106
     - 0.085
     - 0.113
   * - ``u_line_bank2.u_macro/clk0``
     - 3.720
     - 4.105
     - 0.082
     - 0.110
   * - ``u_line_bank2.u_macro/clk1``
     - 3.758
     - 4.126
     - 0.085
     - 0.113
   * - ``u_line_bank3.u_macro/clk0``
     - 3.657
     - 4.079
     - 0.083
     - 0.111
   * - ``u_line_bank3.u_macro/clk1``
     - 3.686
     - 4.040
     - 0.084
     - 0.111

Fast corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.612 ns and the core-domain skew is 0.166 ns over
8580 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.942
     - 1.041
     - 0.945
     - 1.045
   * - ``u_lane1``
     - 0.905
     - 1.000
     - 0.908
     - 1.004
   * - ``u_lane2``
     - 0.874
     - 0.966
     - 0.878
     - 0.971
   * - ``u_lane3``
     - 0.933
     - 1.031
     - 0.936
     - 1.034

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
     - 1.554
     - 1.612
     - 1.582
     - 0.059
   * - ``u_lane1``
     - 1383
     - 1.513
     - 1.571
     - 1.540
     - 0.059
   * - ``u_lane2``
     - 1383
     - 1.480
     - 1.539
     - 1.508
     - 0.059
   * - ``u_lane3``
     - 1383
     - 1.543
     - 1.602
     - 1.571
     - 0.059
   * - Top, ``core_clk``
     - 3032
     - 1.446
     - 1.598
     - 1.545
     - 0.152
   * - Top, ``apb_clk``
     - 93
     - 0.331
     - 0.342
     - 0.339
     - 0.011

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.509
     - 1.514
   * - ``u_acc_bank1.u_macro``
     - 1.494
     - 1.535
   * - ``u_acc_bank2.u_macro``
     - 1.548
     - 1.501
   * - ``u_acc_bank3.u_macro``
     - 1.503
     - 1.485
   * - ``u_line_bank0.u_macro``
     - 1.474
     - 1.490
   * - ``u_line_bank1.u_macro``
     - 1.490
     - 1.508
   * - ``u_line_bank2.u_macro``
     - 1.508
     - 1.505
   * - ``u_line_bank3.u_macro``
     - 1.490
     - 1.479

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 1.407
     - 1.509
     - 0.031
     - 0.042
   * - ``u_acc_bank0.u_macro/clk1``
     - 1.414
     - 1.514
     - 0.033
     - 0.044
   * - ``u_acc_bank1.u_macro/clk0``
     - 1.382
     - 1.494
     - 0.032
     - 0.042
   * - ``u_acc_bank1.u_macro/clk1``
     - 1.422
     - 1.535
     - 0.033
     - 0.044
   * - ``u_acc_bank2.u_macro/clk0``
     - 1.433
     - 1.548
     - 0.033
     - 0.043
   * - ``u_acc_bank2.u_macro/clk1``
     - 1.396
     - 1.501
     - 0.032
     - 0.043
   * - ``u_acc_bank3.u_macro/clk0``
     - 1.394
     - 1.503
     - 0.031
     - 0.042
   * - ``u_acc_bank3.u_macro/clk1``
     - 1.377
     - 1.485
     - 0.032
     - 0.043
   * - ``u_line_bank0.u_macro/clk0``
     - 1.364
     - 1.474
     - 0.032
     - 0.042
   * - ``u_line_bank0.u_macro/clk1``
     - 1.381
     - 1.490
     - 0.033
     - 0.044
   * - ``u_line_bank1.u_macro/clk0``
     - 1.382
     - 1.490
     - 0.032
     - 0.042
   * - ``u_line_bank1.u_macro/clk1``
     - 1.396
     - 1.508
     - 0.033
     - 0.043
   * - ``u_line_bank2.u_macro/clk0``
     - 1.397
     - 1.508
     - 0.032
     - 0.042
   * - ``u_line_bank2.u_macro/clk1``
     - 1.399
     - 1.505
     - 0.032
     - 0.043
   * - ``u_line_bank3.u_macro/clk0``
     - 1.374
     - 1.490
     - 0.033
     - 0.043
   * - ``u_line_bank3.u_macro/clk1``
     - 1.376
     - 1.479
     - 0.032
     - 0.042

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
     - 653
     - 2778.9
     - 276968.1
     - 1.00
   * - ``u_lane0``
     - 79
     - 337.8
     - 104961.9
     - 0.32
   * - ``u_lane1``
     - 79
     - 337.8
     - 104961.9
     - 0.32
   * - ``u_lane2``
     - 79
     - 337.8
     - 104961.9
     - 0.32
   * - ``u_lane3``
     - 79
     - 337.8
     - 104961.9
     - 0.32
   * - Both levels
     - 969
     - 4130.2
     - 696815.8
     - 0.59
