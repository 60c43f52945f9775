Clock report
============

This report is written by ``make LEVEL=bpa_top_eco flat-timing`` through
scripts/clock_report.py from the flat timing of run release-1.3 at commit
f9b4a8e, and is not edited by hand.

Both levels are timed flat on their extracted parasitics with 5% on-chip
variation, each lane copy through its own clock tree. An arrival is that of
the rising clock edge, a register's insertion is its late arrival, and the
core-domain skew is the spread of the late arrivals over every ``core_clk``
sink: the lanes' registers, the sixteen SRAM clock pins and the top's
registers. The slow corner is ss, 1.60 V, 100 C with maximum RC, and the fast
corner ff, 1.95 V, -40 C with minimum RC. The specification allows 6.0 ns of
insertion at the slow corner and 0.7 ns of skew.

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

The largest insertion is 4.317 ns and the core-domain skew is 0.483 ns over
8571 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 2.416
     - 2.670
     - 2.421
     - 2.676
   * - ``u_lane1``
     - 2.522
     - 2.788
     - 2.527
     - 2.793
   * - ``u_lane2``
     - 2.492
     - 2.754
     - 2.497
     - 2.760
   * - ``u_lane3``
     - 2.420
     - 2.675
     - 2.425
     - 2.680

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1381
     - 4.031
     - 4.171
     - 4.090
     - 0.140
   * - ``u_lane1``
     - 1381
     - 4.148
     - 4.288
     - 4.206
     - 0.141
   * - ``u_lane2``
     - 1381
     - 4.117
     - 4.257
     - 4.175
     - 0.140
   * - ``u_lane3``
     - 1381
     - 4.034
     - 4.175
     - 4.093
     - 0.140
   * - Top, ``core_clk``
     - 3031
     - 3.869
     - 4.317
     - 4.153
     - 0.447
   * - Top, ``apb_clk``
     - 93
     - 1.078
     - 1.085
     - 1.082
     - 0.008

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.894
     - 3.931
   * - ``u_acc_bank1.u_macro``
     - 3.905
     - 4.105
   * - ``u_acc_bank2.u_macro``
     - 4.101
     - 4.213
   * - ``u_acc_bank3.u_macro``
     - 4.208
     - 3.833
   * - ``u_line_bank0.u_macro``
     - 4.005
     - 3.983
   * - ``u_line_bank1.u_macro``
     - 3.984
     - 3.978
   * - ``u_line_bank2.u_macro``
     - 3.979
     - 4.003
   * - ``u_line_bank3.u_macro``
     - 4.120
     - 3.960

Fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.597 ns and the core-domain skew is 0.170 ns over
8571 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.901
     - 0.996
     - 0.904
     - 0.999
   * - ``u_lane1``
     - 0.939
     - 1.038
     - 0.942
     - 1.041
   * - ``u_lane2``
     - 0.929
     - 1.027
     - 0.932
     - 1.030
   * - ``u_lane3``
     - 0.906
     - 1.001
     - 0.908
     - 1.004

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1381
     - 1.504
     - 1.555
     - 1.533
     - 0.051
   * - ``u_lane1``
     - 1381
     - 1.546
     - 1.597
     - 1.575
     - 0.051
   * - ``u_lane2``
     - 1381
     - 1.536
     - 1.587
     - 1.564
     - 0.051
   * - ``u_lane3``
     - 1381
     - 1.509
     - 1.560
     - 1.538
     - 0.051
   * - Top, ``core_clk``
     - 3031
     - 1.434
     - 1.596
     - 1.545
     - 0.162
   * - Top, ``apb_clk``
     - 93
     - 0.415
     - 0.422
     - 0.420
     - 0.007

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.458
     - 1.458
   * - ``u_acc_bank1.u_macro``
     - 1.463
     - 1.516
   * - ``u_acc_bank2.u_macro``
     - 1.514
     - 1.557
   * - ``u_acc_bank3.u_macro``
     - 1.556
     - 1.427
   * - ``u_line_bank0.u_macro``
     - 1.494
     - 1.485
   * - ``u_line_bank1.u_macro``
     - 1.488
     - 1.482
   * - ``u_line_bank2.u_macro``
     - 1.482
     - 1.481
   * - ``u_line_bank3.u_macro``
     - 1.526
     - 1.486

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
     - 199
     - 954.7
     - 253149.0
     - 0.38
   * - ``u_lane0``
     - 21
     - 101.3
     - 103463.0
     - 0.10
   * - ``u_lane1``
     - 21
     - 101.3
     - 103463.0
     - 0.10
   * - ``u_lane2``
     - 21
     - 101.3
     - 103463.0
     - 0.10
   * - ``u_lane3``
     - 21
     - 101.3
     - 103463.0
     - 0.10
   * - Both levels
     - 283
     - 1360.1
     - 667001.0
     - 0.20

Scan shift mode
---------------

Slow corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 4.317 ns and the core-domain skew is 0.483 ns over
8571 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 2.416
     - 2.670
     - 2.421
     - 2.676
   * - ``u_lane1``
     - 2.522
     - 2.788
     - 2.527
     - 2.793
   * - ``u_lane2``
     - 2.492
     - 2.754
     - 2.497
     - 2.760
   * - ``u_lane3``
     - 2.420
     - 2.675
     - 2.425
     - 2.680

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1381
     - 4.031
     - 4.171
     - 4.090
     - 0.140
   * - ``u_lane1``
     - 1381
     - 4.148
     - 4.288
     - 4.206
     - 0.141
   * - ``u_lane2``
     - 1381
     - 4.117
     - 4.257
     - 4.175
     - 0.140
   * - ``u_lane3``
     - 1381
     - 4.034
     - 4.175
     - 4.093
     - 0.140
   * - Top, ``core_clk``
     - 3031
     - 3.869
     - 4.317
     - 4.153
     - 0.447
   * - Top, ``apb_clk``
     - 93
     - 1.078
     - 1.085
     - 1.082
     - 0.008

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.894
     - 3.931
   * - ``u_acc_bank1.u_macro``
     - 3.905
     - 4.105
   * - ``u_acc_bank2.u_macro``
     - 4.101
     - 4.213
   * - ``u_acc_bank3.u_macro``
     - 4.208
     - 3.833
   * - ``u_line_bank0.u_macro``
     - 4.005
     - 3.983
   * - ``u_line_bank1.u_macro``
     - 3.984
     - 3.978
   * - ``u_line_bank2.u_macro``
     - 3.979
     - 4.003
   * - ``u_line_bank3.u_macro``
     - 4.120
     - 3.960

Fast corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.597 ns and the core-domain skew is 0.170 ns over
8571 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.901
     - 0.996
     - 0.904
     - 0.999
   * - ``u_lane1``
     - 0.939
     - 1.038
     - 0.942
     - 1.041
   * - ``u_lane2``
     - 0.929
     - 1.027
     - 0.932
     - 1.030
   * - ``u_lane3``
     - 0.906
     - 1.001
     - 0.908
     - 1.004

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1381
     - 1.504
     - 1.555
     - 1.533
     - 0.051
   * - ``u_lane1``
     - 1381
     - 1.546
     - 1.597
     - 1.575
     - 0.051
   * - ``u_lane2``
     - 1381
     - 1.536
     - 1.587
     - 1.564
     - 0.051
   * - ``u_lane3``
     - 1381
     - 1.509
     - 1.560
     - 1.538
     - 0.051
   * - Top, ``core_clk``
     - 3031
     - 1.434
     - 1.596
     - 1.545
     - 0.162
   * - Top, ``apb_clk``
     - 93
     - 0.415
     - 0.422
     - 0.420
     - 0.007

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.458
     - 1.458
   * - ``u_acc_bank1.u_macro``
     - 1.463
     - 1.516
   * - ``u_acc_bank2.u_macro``
     - 1.514
     - 1.557
   * - ``u_acc_bank3.u_macro``
     - 1.556
     - 1.427
   * - ``u_line_bank0.u_macro``
     - 1.494
     - 1.485
   * - ``u_line_bank1.u_macro``
     - 1.488
     - 1.482
   * - ``u_line_bank2.u_macro``
     - 1.482
     - 1.481
   * - ``u_line_bank3.u_macro``
     - 1.526
     - 1.486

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
     - 199
     - 954.7
     - 253149.0
     - 0.38
   * - ``u_lane0``
     - 21
     - 101.3
     - 103463.0
     - 0.10
   * - ``u_lane1``
     - 21
     - 101.3
     - 103463.0
     - 0.10
   * - ``u_lane2``
     - 21
     - 101.3
     - 103463.0
     - 0.10
   * - ``u_lane3``
     - 21
     - 101.3
     - 103463.0
     - 0.10
   * - Both levels
     - 283
     - 1360.1
     - 667001.0
     - 0.20
