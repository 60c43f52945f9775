Clock report
============

This report is written by ``make LEVEL=bpa_top flat-timing`` through
scripts/clock_report.py from the flat timing of run release-1.0 at commit
7057af7, and is not edited by hand.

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

The largest insertion is 3.644 ns and the core-domain skew is 0.492 ns over
8334 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 1.951
     - 2.156
     - 1.955
     - 2.161
   * - ``u_lane1``
     - 1.941
     - 2.145
     - 1.945
     - 2.150
   * - ``u_lane2``
     - 1.933
     - 2.137
     - 1.938
     - 2.142
   * - ``u_lane3``
     - 1.976
     - 2.184
     - 1.980
     - 2.189

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1363
     - 3.500
     - 3.616
     - 3.536
     - 0.116
   * - ``u_lane1``
     - 1363
     - 3.490
     - 3.606
     - 3.527
     - 0.116
   * - ``u_lane2``
     - 1363
     - 3.481
     - 3.596
     - 3.517
     - 0.116
   * - ``u_lane3``
     - 1363
     - 3.528
     - 3.644
     - 3.564
     - 0.116
   * - Top, ``core_clk``
     - 2866
     - 3.167
     - 3.450
     - 3.334
     - 0.283
   * - Top, ``apb_clk``
     - 91
     - 0.918
     - 0.935
     - 0.924
     - 0.017

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.284
     - 3.256
   * - ``u_acc_bank1.u_macro``
     - 3.252
     - 3.273
   * - ``u_acc_bank2.u_macro``
     - 3.282
     - 3.194
   * - ``u_acc_bank3.u_macro``
     - 3.247
     - 3.203
   * - ``u_line_bank0.u_macro``
     - 3.242
     - 3.230
   * - ``u_line_bank1.u_macro``
     - 3.245
     - 3.277
   * - ``u_line_bank2.u_macro``
     - 3.276
     - 3.151
   * - ``u_line_bank3.u_macro``
     - 3.157
     - 3.160

Fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.354 ns and the core-domain skew is 0.173 ns over
8334 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.727
     - 0.803
     - 0.729
     - 0.806
   * - ``u_lane1``
     - 0.722
     - 0.797
     - 0.724
     - 0.800
   * - ``u_lane2``
     - 0.722
     - 0.797
     - 0.724
     - 0.800
   * - ``u_lane3``
     - 0.735
     - 0.813
     - 0.738
     - 0.816

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1363
     - 1.299
     - 1.344
     - 1.327
     - 0.045
   * - ``u_lane1``
     - 1363
     - 1.294
     - 1.339
     - 1.322
     - 0.045
   * - ``u_lane2``
     - 1363
     - 1.293
     - 1.339
     - 1.321
     - 0.045
   * - ``u_lane3``
     - 1363
     - 1.308
     - 1.354
     - 1.337
     - 0.045
   * - Top, ``core_clk``
     - 2866
     - 1.183
     - 1.279
     - 1.242
     - 0.096
   * - Top, ``apb_clk``
     - 91
     - 0.349
     - 0.356
     - 0.352
     - 0.006

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.225
     - 1.211
   * - ``u_acc_bank1.u_macro``
     - 1.212
     - 1.209
   * - ``u_acc_bank2.u_macro``
     - 1.214
     - 1.188
   * - ``u_acc_bank3.u_macro``
     - 1.212
     - 1.191
   * - ``u_line_bank0.u_macro``
     - 1.201
     - 1.206
   * - ``u_line_bank1.u_macro``
     - 1.202
     - 1.198
   * - ``u_line_bank2.u_macro``
     - 1.198
     - 1.181
   * - ``u_line_bank3.u_macro``
     - 1.181
     - 1.182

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
     - 152
     - 703.2
     - 234880.3
     - 0.30
   * - ``u_lane0``
     - 7
     - 41.3
     - 101954.0
     - 0.04
   * - ``u_lane1``
     - 7
     - 41.3
     - 101954.0
     - 0.04
   * - ``u_lane2``
     - 7
     - 41.3
     - 101954.0
     - 0.04
   * - ``u_lane3``
     - 7
     - 41.3
     - 101954.0
     - 0.04
   * - Both levels
     - 180
     - 868.3
     - 642696.4
     - 0.14

Scan shift mode
---------------

Slow corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 3.644 ns and the core-domain skew is 0.492 ns over
8334 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 1.951
     - 2.156
     - 1.955
     - 2.161
   * - ``u_lane1``
     - 1.941
     - 2.145
     - 1.945
     - 2.150
   * - ``u_lane2``
     - 1.933
     - 2.137
     - 1.938
     - 2.142
   * - ``u_lane3``
     - 1.976
     - 2.184
     - 1.980
     - 2.189

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1363
     - 3.500
     - 3.616
     - 3.536
     - 0.116
   * - ``u_lane1``
     - 1363
     - 3.490
     - 3.606
     - 3.527
     - 0.116
   * - ``u_lane2``
     - 1363
     - 3.481
     - 3.596
     - 3.517
     - 0.116
   * - ``u_lane3``
     - 1363
     - 3.528
     - 3.644
     - 3.564
     - 0.116
   * - Top, ``core_clk``
     - 2866
     - 3.167
     - 3.450
     - 3.334
     - 0.283
   * - Top, ``apb_clk``
     - 91
     - 0.918
     - 0.935
     - 0.924
     - 0.017

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.284
     - 3.256
   * - ``u_acc_bank1.u_macro``
     - 3.252
     - 3.273
   * - ``u_acc_bank2.u_macro``
     - 3.282
     - 3.194
   * - ``u_acc_bank3.u_macro``
     - 3.247
     - 3.203
   * - ``u_line_bank0.u_macro``
     - 3.242
     - 3.230
   * - ``u_line_bank1.u_macro``
     - 3.245
     - 3.277
   * - ``u_line_bank2.u_macro``
     - 3.276
     - 3.151
   * - ``u_line_bank3.u_macro``
     - 3.157
     - 3.160

Fast corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.354 ns and the core-domain skew is 0.173 ns over
8334 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.727
     - 0.803
     - 0.729
     - 0.806
   * - ``u_lane1``
     - 0.722
     - 0.797
     - 0.724
     - 0.800
   * - ``u_lane2``
     - 0.722
     - 0.797
     - 0.724
     - 0.800
   * - ``u_lane3``
     - 0.735
     - 0.813
     - 0.738
     - 0.816

.. list-table:: Register clock pins, late arrival (ns)
   :header-rows: 1

   * - Registers
     - Clock pins
     - Minimum
     - Maximum
     - Mean
     - Spread
   * - ``u_lane0``
     - 1363
     - 1.299
     - 1.344
     - 1.327
     - 0.045
   * - ``u_lane1``
     - 1363
     - 1.294
     - 1.339
     - 1.322
     - 0.045
   * - ``u_lane2``
     - 1363
     - 1.293
     - 1.339
     - 1.321
     - 0.045
   * - ``u_lane3``
     - 1363
     - 1.308
     - 1.354
     - 1.337
     - 0.045
   * - Top, ``core_clk``
     - 2866
     - 1.183
     - 1.279
     - 1.242
     - 0.096
   * - Top, ``apb_clk``
     - 91
     - 0.349
     - 0.356
     - 0.352
     - 0.006

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 1.225
     - 1.211
   * - ``u_acc_bank1.u_macro``
     - 1.212
     - 1.209
   * - ``u_acc_bank2.u_macro``
     - 1.214
     - 1.188
   * - ``u_acc_bank3.u_macro``
     - 1.212
     - 1.191
   * - ``u_line_bank0.u_macro``
     - 1.201
     - 1.206
   * - ``u_line_bank1.u_macro``
     - 1.202
     - 1.198
   * - ``u_line_bank2.u_macro``
     - 1.198
     - 1.181
   * - ``u_line_bank3.u_macro``
     - 1.181
     - 1.182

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
     - 152
     - 703.2
     - 234880.3
     - 0.30
   * - ``u_lane0``
     - 7
     - 41.3
     - 101954.0
     - 0.04
   * - ``u_lane1``
     - 7
     - 41.3
     - 101954.0
     - 0.04
   * - ``u_lane2``
     - 7
     - 41.3
     - 101954.0
     - 0.04
   * - ``u_lane3``
     - 7
     - 41.3
     - 101954.0
     - 0.04
   * - Both levels
     - 180
     - 868.3
     - 642696.4
     - 0.14
