Clock report
============

This report is written by ``make LEVEL=bpa_top flat-timing`` through
scripts/clock_report.py from the flat timing of run release-1.2 at commit
14e9d7a, and is not edited by hand.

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

The largest insertion is 4.105 ns and the core-domain skew is 0.392 ns over
8571 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 2.168
     - 2.396
     - 2.174
     - 2.403
   * - ``u_lane1``
     - 2.217
     - 2.451
     - 2.223
     - 2.457
   * - ``u_lane2``
     - 2.220
     - 2.453
     - 2.225
     - 2.459
   * - ``u_lane3``
     - 2.315
     - 2.558
     - 2.320
     - 2.564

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
     - 3.813
     - 3.929
     - 3.841
     - 0.116
   * - ``u_lane1``
     - 1381
     - 3.835
     - 3.951
     - 3.864
     - 0.116
   * - ``u_lane2``
     - 1381
     - 3.837
     - 3.953
     - 3.866
     - 0.116
   * - ``u_lane3``
     - 1381
     - 3.972
     - 4.088
     - 4.001
     - 0.116
   * - Top, ``core_clk``
     - 3031
     - 3.713
     - 4.105
     - 3.959
     - 0.392
   * - Top, ``apb_clk``
     - 93
     - 1.076
     - 1.105
     - 1.092
     - 0.029

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.805
     - 3.822
   * - ``u_acc_bank1.u_macro``
     - 4.005
     - 3.872
   * - ``u_acc_bank2.u_macro``
     - 3.863
     - 3.911
   * - ``u_acc_bank3.u_macro``
     - 3.885
     - 3.746
   * - ``u_line_bank0.u_macro``
     - 3.777
     - 3.991
   * - ``u_line_bank1.u_macro``
     - 3.789
     - 3.740
   * - ``u_line_bank2.u_macro``
     - 3.722
     - 3.733
   * - ``u_line_bank3.u_macro``
     - 3.766
     - 3.745

Fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.532 ns and the core-domain skew is 0.155 ns over
8571 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.805
     - 0.890
     - 0.809
     - 0.894
   * - ``u_lane1``
     - 0.823
     - 0.909
     - 0.826
     - 0.913
   * - ``u_lane2``
     - 0.822
     - 0.908
     - 0.825
     - 0.912
   * - ``u_lane3``
     - 0.856
     - 0.946
     - 0.859
     - 0.950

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
     - 1.400
     - 1.467
     - 1.436
     - 0.067
   * - ``u_lane1``
     - 1381
     - 1.412
     - 1.479
     - 1.448
     - 0.067
   * - ``u_lane2``
     - 1381
     - 1.411
     - 1.477
     - 1.447
     - 0.067
   * - ``u_lane3``
     - 1381
     - 1.455
     - 1.522
     - 1.491
     - 0.067
   * - Top, ``core_clk``
     - 3031
     - 1.377
     - 1.532
     - 1.474
     - 0.155
   * - Top, ``apb_clk``
     - 93
     - 0.405
     - 0.422
     - 0.415
     - 0.017

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.412
     - 1.425
   * - ``u_acc_bank1.u_macro``
     - 1.488
     - 1.434
   * - ``u_acc_bank2.u_macro``
     - 1.430
     - 1.453
   * - ``u_acc_bank3.u_macro``
     - 1.446
     - 1.392
   * - ``u_line_bank0.u_macro``
     - 1.392
     - 1.473
   * - ``u_line_bank1.u_macro``
     - 1.412
     - 1.389
   * - ``u_line_bank2.u_macro``
     - 1.383
     - 1.394
   * - ``u_line_bank3.u_macro``
     - 1.403
     - 1.392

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
     - 429
     - 2122.0
     - 250682.9
     - 0.85
   * - ``u_lane0``
     - 9
     - 46.3
     - 102883.7
     - 0.04
   * - ``u_lane1``
     - 9
     - 46.3
     - 102883.7
     - 0.04
   * - ``u_lane2``
     - 9
     - 46.3
     - 102883.7
     - 0.04
   * - ``u_lane3``
     - 9
     - 46.3
     - 102883.7
     - 0.04
   * - Both levels
     - 465
     - 2307.2
     - 662217.6
     - 0.35

Scan shift mode
---------------

Slow corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 4.105 ns and the core-domain skew is 0.392 ns over
8571 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 2.168
     - 2.396
     - 2.174
     - 2.403
   * - ``u_lane1``
     - 2.217
     - 2.451
     - 2.223
     - 2.457
   * - ``u_lane2``
     - 2.220
     - 2.453
     - 2.225
     - 2.459
   * - ``u_lane3``
     - 2.315
     - 2.558
     - 2.320
     - 2.564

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
     - 3.813
     - 3.929
     - 3.841
     - 0.116
   * - ``u_lane1``
     - 1381
     - 3.835
     - 3.951
     - 3.864
     - 0.116
   * - ``u_lane2``
     - 1381
     - 3.837
     - 3.953
     - 3.866
     - 0.116
   * - ``u_lane3``
     - 1381
     - 3.972
     - 4.088
     - 4.001
     - 0.116
   * - Top, ``core_clk``
     - 3031
     - 3.713
     - 4.105
     - 3.959
     - 0.392
   * - Top, ``apb_clk``
     - 93
     - 1.076
     - 1.105
     - 1.092
     - 0.029

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.805
     - 3.822
   * - ``u_acc_bank1.u_macro``
     - 4.005
     - 3.872
   * - ``u_acc_bank2.u_macro``
     - 3.863
     - 3.911
   * - ``u_acc_bank3.u_macro``
     - 3.885
     - 3.746
   * - ``u_line_bank0.u_macro``
     - 3.777
     - 3.991
   * - ``u_line_bank1.u_macro``
     - 3.789
     - 3.740
   * - ``u_line_bank2.u_macro``
     - 3.722
     - 3.733
   * - ``u_line_bank3.u_macro``
     - 3.766
     - 3.745

Fast corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.532 ns and the core-domain skew is 0.155 ns over
8571 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.805
     - 0.890
     - 0.809
     - 0.894
   * - ``u_lane1``
     - 0.823
     - 0.909
     - 0.826
     - 0.913
   * - ``u_lane2``
     - 0.822
     - 0.908
     - 0.825
     - 0.912
   * - ``u_lane3``
     - 0.856
     - 0.946
     - 0.859
     - 0.950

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
     - 1.400
     - 1.467
     - 1.436
     - 0.067
   * - ``u_lane1``
     - 1381
     - 1.412
     - 1.479
     - 1.448
     - 0.067
   * - ``u_lane2``
     - 1381
     - 1.411
     - 1.477
     - 1.447
     - 0.067
   * - ``u_lane3``
     - 1381
     - 1.455
     - 1.522
     - 1.491
     - 0.067
   * - Top, ``core_clk``
     - 3031
     - 1.377
     - 1.532
     - 1.474
     - 0.155
   * - Top, ``apb_clk``
     - 93
     - 0.405
     - 0.422
     - 0.415
     - 0.017

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.412
     - 1.425
   * - ``u_acc_bank1.u_macro``
     - 1.488
     - 1.434
   * - ``u_acc_bank2.u_macro``
     - 1.430
     - 1.453
   * - ``u_acc_bank3.u_macro``
     - 1.446
     - 1.392
   * - ``u_line_bank0.u_macro``
     - 1.392
     - 1.473
   * - ``u_line_bank1.u_macro``
     - 1.412
     - 1.389
   * - ``u_line_bank2.u_macro``
     - 1.383
     - 1.394
   * - ``u_line_bank3.u_macro``
     - 1.403
     - 1.392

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
     - 429
     - 2122.0
     - 250682.9
     - 0.85
   * - ``u_lane0``
     - 9
     - 46.3
     - 102883.7
     - 0.04
   * - ``u_lane1``
     - 9
     - 46.3
     - 102883.7
     - 0.04
   * - ``u_lane2``
     - 9
     - 46.3
     - 102883.7
     - 0.04
   * - ``u_lane3``
     - 9
     - 46.3
     - 102883.7
     - 0.04
   * - Both levels
     - 465
     - 2307.2
     - 662217.6
     - 0.35
