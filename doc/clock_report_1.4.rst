Clock report
============

This report is written by ``make LEVEL=bpa_top flat-timing`` through
scripts/clock_report.py from the flat timing of run release-1.4 at commit
38e893b (modified), and is not edited by hand.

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

The largest insertion is 4.142 ns and the core-domain skew is 0.430 ns over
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
     - 2.146
     - 2.372
   * - ``u_lane1``
     - 2.093
     - 2.313
     - 2.098
     - 2.319
   * - ``u_lane2``
     - 2.218
     - 2.452
     - 2.224
     - 2.459
   * - ``u_lane3``
     - 2.120
     - 2.343
     - 2.125
     - 2.349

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
     - 3.829
     - 3.970
     - 3.880
     - 0.141
   * - ``u_lane1``
     - 1383
     - 3.743
     - 3.884
     - 3.794
     - 0.141
   * - ``u_lane2``
     - 1383
     - 3.884
     - 4.025
     - 3.936
     - 0.141
   * - ``u_lane3``
     - 1383
     - 3.805
     - 3.946
     - 3.857
     - 0.141
   * - Top, ``core_clk``
     - 3031
     - 3.712
     - 4.142
     - 3.960
     - 0.430
   * - Top, ``apb_clk``
     - 93
     - 0.914
     - 0.926
     - 0.922
     - 0.012

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.833
     - 3.820
   * - ``u_acc_bank1.u_macro``
     - 3.950
     - 3.983
   * - ``u_acc_bank2.u_macro``
     - 3.966
     - 3.928
   * - ``u_acc_bank3.u_macro``
     - 3.874
     - 3.831
   * - ``u_line_bank0.u_macro``
     - 3.850
     - 3.891
   * - ``u_line_bank1.u_macro``
     - 3.827
     - 3.941
   * - ``u_line_bank2.u_macro``
     - 3.946
     - 3.844
   * - ``u_line_bank3.u_macro``
     - 3.833
     - 3.852

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 3.425
     - 3.833
     - 0.083
     - 0.110
   * - ``u_acc_bank0.u_macro/clk1``
     - 3.452
     - 3.820
     - 0.086
     - 0.115
   * - ``u_acc_bank1.u_macro/clk0``
     - 3.571
     - 3.950
     - 0.082
     - 0.109
   * - ``u_acc_bank1.u_macro/clk1``
     - 3.610
     - 3.983
     - 0.086
     - 0.114
   * - ``u_acc_bank2.u_macro/clk0``
     - 3.587
     - 3.966
     - 0.082
     - 0.109
   * - ``u_acc_bank2.u_macro/clk1``
     - 3.558
     - 3.928
     - 0.085
     - 0.113
   * - ``u_acc_bank3.u_macro/clk0``
     - 3.488
     - 3.874
     - 0.082
     - 0.110
   * - ``u_acc_bank3.u_macro/clk1``
     - 3.468
     - 3.831
     - 0.084
     - 0.112
   * - ``u_line_bank0.u_macro/clk0``
     - 3.453
     - 3.850
     - 0.083
     - 0.110
   * - ``u_line_bank0.u_macro/clk1``
     - 3.537
     - 3.891
     - 0.086
     - 0.115
   * - ``u_line_bank1.u_macro/clk0``
     - 3.434
     - 3.827
     - 0.083
     - 0.111
   * - ``u_line_bank1.u_macro/clk1``
     - 3.579
     - 3.941
     - 0.085
     - 0.114
   * - ``u_line_bank2.u_macro/clk0``
     - 3.584
     - 3.946
     - 0.082
     - 0.109
   * - ``u_line_bank2.u_macro/clk1``
     - 3.489
     - 3.844
     - 0.086
     - 0.115
   * - ``u_line_bank3.u_macro/clk0``
     - 3.483
     - 3.833
     - 0.082
     - 0.110
   * - ``u_line_bank3.u_macro/clk1``
     - 3.482
     - 3.852
     - 0.085
     - 0.113

Fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.536 ns and the core-domain skew is 0.169 ns over
8579 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.796
     - 0.880
     - 0.799
     - 0.884
   * - ``u_lane1``
     - 0.782
     - 0.864
     - 0.784
     - 0.867
   * - ``u_lane2``
     - 0.827
     - 0.914
     - 0.830
     - 0.917
   * - ``u_lane3``
     - 0.791
     - 0.874
     - 0.794
     - 0.877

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
     - 1.413
     - 1.471
     - 1.446
     - 0.058
   * - ``u_lane1``
     - 1383
     - 1.389
     - 1.447
     - 1.422
     - 0.058
   * - ``u_lane2``
     - 1383
     - 1.440
     - 1.498
     - 1.473
     - 0.058
   * - ``u_lane3``
     - 1383
     - 1.407
     - 1.464
     - 1.439
     - 0.058
   * - Top, ``core_clk``
     - 3031
     - 1.367
     - 1.536
     - 1.469
     - 0.169
   * - Top, ``apb_clk``
     - 93
     - 0.338
     - 0.348
     - 0.346
     - 0.010

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.405
     - 1.399
   * - ``u_acc_bank1.u_macro``
     - 1.453
     - 1.455
   * - ``u_acc_bank2.u_macro``
     - 1.450
     - 1.442
   * - ``u_acc_bank3.u_macro``
     - 1.412
     - 1.399
   * - ``u_line_bank0.u_macro``
     - 1.407
     - 1.430
   * - ``u_line_bank1.u_macro``
     - 1.396
     - 1.447
   * - ``u_line_bank2.u_macro``
     - 1.441
     - 1.419
   * - ``u_line_bank3.u_macro``
     - 1.414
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
     - 1.292
     - 1.399
     - 0.033
     - 0.044
   * - ``u_acc_bank1.u_macro/clk0``
     - 1.343
     - 1.453
     - 0.031
     - 0.042
   * - ``u_acc_bank1.u_macro/clk1``
     - 1.348
     - 1.455
     - 0.033
     - 0.044
   * - ``u_acc_bank2.u_macro/clk0``
     - 1.343
     - 1.450
     - 0.031
     - 0.042
   * - ``u_acc_bank2.u_macro/clk1``
     - 1.334
     - 1.442
     - 0.032
     - 0.043
   * - ``u_acc_bank3.u_macro/clk0``
     - 1.302
     - 1.412
     - 0.032
     - 0.042
   * - ``u_acc_bank3.u_macro/clk1``
     - 1.295
     - 1.399
     - 0.032
     - 0.043
   * - ``u_line_bank0.u_macro/clk0``
     - 1.294
     - 1.407
     - 0.032
     - 0.042
   * - ``u_line_bank0.u_macro/clk1``
     - 1.326
     - 1.430
     - 0.033
     - 0.043
   * - ``u_line_bank1.u_macro/clk0``
     - 1.283
     - 1.396
     - 0.032
     - 0.043
   * - ``u_line_bank1.u_macro/clk1``
     - 1.341
     - 1.447
     - 0.032
     - 0.043
   * - ``u_line_bank2.u_macro/clk0``
     - 1.337
     - 1.441
     - 0.031
     - 0.042
   * - ``u_line_bank2.u_macro/clk1``
     - 1.314
     - 1.419
     - 0.033
     - 0.043
   * - ``u_line_bank3.u_macro/clk0``
     - 1.311
     - 1.414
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
     - 810
     - 3295.7
     - 269344.6
     - 1.22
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
     - 998
     - 4101.4
     - 676810.4
     - 0.61

Scan shift mode
---------------

Slow corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 4.142 ns and the core-domain skew is 0.430 ns over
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
     - 2.146
     - 2.372
   * - ``u_lane1``
     - 2.093
     - 2.313
     - 2.098
     - 2.319
   * - ``u_lane2``
     - 2.218
     - 2.452
     - 2.224
     - 2.459
   * - ``u_lane3``
     - 2.120
     - 2.343
     - 2.125
     - 2.349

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
     - 3.829
     - 3.970
     - 3.880
     - 0.141
   * - ``u_lane1``
     - 1383
     - 3.743
     - 3.884
     - 3.794
     - 0.141
   * - ``u_lane2``
     - 1383
     - 3.884
     - 4.025
     - 3.936
     - 0.141
   * - ``u_lane3``
     - 1383
     - 3.805
     - 3.946
     - 3.857
     - 0.141
   * - Top, ``core_clk``
     - 3031
     - 3.712
     - 4.142
     - 3.960
     - 0.430
   * - Top, ``apb_clk``
     - 93
     - 0.914
     - 0.926
     - 0.922
     - 0.012

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.833
     - 3.820
   * - ``u_acc_bank1.u_macro``
     - 3.950
     - 3.983
   * - ``u_acc_bank2.u_macro``
     - 3.966
     - 3.928
   * - ``u_acc_bank3.u_macro``
     - 3.874
     - 3.831
   * - ``u_line_bank0.u_macro``
     - 3.850
     - 3.891
   * - ``u_line_bank1.u_macro``
     - 3.827
     - 3.941
   * - ``u_line_bank2.u_macro``
     - 3.946
     - 3.844
   * - ``u_line_bank3.u_macro``
     - 3.833
     - 3.852

.. list-table:: SRAM clock gates, late arrival and slew (ns, estimates)
   :header-rows: 1

   * - Macro pin
     - Gate clock
     - Macro pin
     - Gate output slew
     - Macro pin slew
   * - ``u_acc_bank0.u_macro/clk0``
     - 3.425
     - 3.833
     - 0.083
     - 0.110
   * - ``u_acc_bank0.u_macro/clk1``
     - 3.452
     - 3.820
     - 0.086
     - 0.115
   * - ``u_acc_bank1.u_macro/clk0``
     - 3.571
     - 3.950
     - 0.082
     - 0.109
   * - ``u_acc_bank1.u_macro/clk1``
     - 3.610
     - 3.983
     - 0.086
     - 0.114
   * - ``u_acc_bank2.u_macro/clk0``
     - 3.587
     - 3.966
     - 0.082
     - 0.109
   * - ``u_acc_bank2.u_macro/clk1``
     - 3.558
     - 3.928
     - 0.085
     - 0.113
   * - ``u_acc_bank3.u_macro/clk0``
     - 3.488
     - 3.874
     - 0.082
     - 0.110
   * - ``u_acc_bank3.u_macro/clk1``
     - 3.468
     - 3.831
     - 0.084
     - 0.112
   * - ``u_line_bank0.u_macro/clk0``
     - 3.453
     - 3.850
     - 0.083
     - 0.110
   * - ``u_line_bank0.u_macro/clk1``
     - 3.537
     - 3.891
     - 0.086
     - 0.115
   * - ``u_line_bank1.u_macro/clk0``
     - 3.434
     - 3.827
     - 0.083
     - 0.111
   * - ``u_line_bank1.u_macro/clk1``
     - 3.579
     - 3.941
     - 0.085
     - 0.114
   * - ``u_line_bank2.u_macro/clk0``
     - 3.584
     - 3.946
     - 0.082
     - 0.109
   * - ``u_line_bank2.u_macro/clk1``
     - 3.489
     - 3.844
     - 0.086
     - 0.115
   * - ``u_line_bank3.u_macro/clk0``
     - 3.483
     - 3.833
     - 0.082
     - 0.110
   * - ``u_line_bank3.u_macro/clk1``
     - 3.482
     - 3.852
     - 0.085
     - 0.113

Fast corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.536 ns and the core-domain skew is 0.169 ns over
8579 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.796
     - 0.880
     - 0.799
     - 0.884
   * - ``u_lane1``
     - 0.782
     - 0.864
     - 0.784
     - 0.867
   * - ``u_lane2``
     - 0.827
     - 0.914
     - 0.830
     - 0.917
   * - ``u_lane3``
     - 0.791
     - 0.874
     - 0.794
     - 0.877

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
     - 1.413
     - 1.471
     - 1.446
     - 0.058
   * - ``u_lane1``
     - 1383
     - 1.389
     - 1.447
     - 1.422
     - 0.058
   * - ``u_lane2``
     - 1383
     - 1.440
     - 1.498
     - 1.473
     - 0.058
   * - ``u_lane3``
     - 1383
     - 1.407
     - 1.464
     - 1.439
     - 0.058
   * - Top, ``core_clk``
     - 3031
     - 1.367
     - 1.536
     - 1.469
     - 0.169
   * - Top, ``apb_clk``
     - 93
     - 0.338
     - 0.348
     - 0.346
     - 0.010

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.405
     - 1.399
   * - ``u_acc_bank1.u_macro``
     - 1.453
     - 1.455
   * - ``u_acc_bank2.u_macro``
     - 1.450
     - 1.442
   * - ``u_acc_bank3.u_macro``
     - 1.412
     - 1.399
   * - ``u_line_bank0.u_macro``
     - 1.407
     - 1.430
   * - ``u_line_bank1.u_macro``
     - 1.396
     - 1.447
   * - ``u_line_bank2.u_macro``
     - 1.441
     - 1.419
   * - ``u_line_bank3.u_macro``
     - 1.414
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
     - 1.292
     - 1.399
     - 0.033
     - 0.044
   * - ``u_acc_bank1.u_macro/clk0``
     - 1.343
     - 1.453
     - 0.031
     - 0.042
   * - ``u_acc_bank1.u_macro/clk1``
     - 1.348
     - 1.455
     - 0.033
     - 0.044
   * - ``u_acc_bank2.u_macro/clk0``
     - 1.343
     - 1.450
     - 0.031
     - 0.042
   * - ``u_acc_bank2.u_macro/clk1``
     - 1.334
     - 1.442
     - 0.032
     - 0.043
   * - ``u_acc_bank3.u_macro/clk0``
     - 1.302
     - 1.412
     - 0.032
     - 0.042
   * - ``u_acc_bank3.u_macro/clk1``
     - 1.295
     - 1.399
     - 0.032
     - 0.043
   * - ``u_line_bank0.u_macro/clk0``
     - 1.294
     - 1.407
     - 0.032
     - 0.042
   * - ``u_line_bank0.u_macro/clk1``
     - 1.326
     - 1.430
     - 0.033
     - 0.043
   * - ``u_line_bank1.u_macro/clk0``
     - 1.283
     - 1.396
     - 0.032
     - 0.043
   * - ``u_line_bank1.u_macro/clk1``
     - 1.341
     - 1.447
     - 0.032
     - 0.043
   * - ``u_line_bank2.u_macro/clk0``
     - 1.337
     - 1.441
     - 0.031
     - 0.042
   * - ``u_line_bank2.u_macro/clk1``
     - 1.314
     - 1.419
     - 0.033
     - 0.043
   * - ``u_line_bank3.u_macro/clk0``
     - 1.311
     - 1.414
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
     - 810
     - 3295.7
     - 269344.6
     - 1.22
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
     - 998
     - 4101.4
     - 676810.4
     - 0.61
