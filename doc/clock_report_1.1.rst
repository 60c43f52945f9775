Clock report
============

This report is written by ``make LEVEL=bpa_top_eco flat-timing`` through
scripts/clock_report.py from the flat timing of run release-1.1 at commit
b5c3347 (modified), and is not edited by hand.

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
8353 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 1.952
     - 2.157
     - 1.956
     - 2.162
   * - ``u_lane1``
     - 1.942
     - 2.146
     - 1.946
     - 2.151
   * - ``u_lane2``
     - 1.934
     - 2.138
     - 1.938
     - 2.142
   * - ``u_lane3``
     - 1.977
     - 2.185
     - 1.981
     - 2.190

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
     - 3.501
     - 3.616
     - 3.537
     - 0.116
   * - ``u_lane1``
     - 1363
     - 3.491
     - 3.607
     - 3.528
     - 0.116
   * - ``u_lane2``
     - 1363
     - 3.482
     - 3.597
     - 3.518
     - 0.116
   * - ``u_lane3``
     - 1363
     - 3.529
     - 3.644
     - 3.565
     - 0.116
   * - Top, ``core_clk``
     - 2885
     - 3.168
     - 3.467
     - 3.341
     - 0.299
   * - Top, ``apb_clk``
     - 91
     - 0.918
     - 0.935
     - 0.925
     - 0.017

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.289
     - 3.260
   * - ``u_acc_bank1.u_macro``
     - 3.257
     - 3.275
   * - ``u_acc_bank2.u_macro``
     - 3.284
     - 3.195
   * - ``u_acc_bank3.u_macro``
     - 3.248
     - 3.204
   * - ``u_line_bank0.u_macro``
     - 3.243
     - 3.231
   * - ``u_line_bank1.u_macro``
     - 3.246
     - 3.279
   * - ``u_line_bank2.u_macro``
     - 3.279
     - 3.152
   * - ``u_line_bank3.u_macro``
     - 3.158
     - 3.161

Fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.354 ns and the core-domain skew is 0.173 ns over
8353 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.727
     - 0.804
     - 0.730
     - 0.806
   * - ``u_lane1``
     - 0.722
     - 0.798
     - 0.725
     - 0.801
   * - ``u_lane2``
     - 0.722
     - 0.798
     - 0.724
     - 0.801
   * - ``u_lane3``
     - 0.736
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
     - 1.345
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
     - 1.294
     - 1.339
     - 1.322
     - 0.045
   * - ``u_lane3``
     - 1363
     - 1.309
     - 1.354
     - 1.337
     - 0.045
   * - Top, ``core_clk``
     - 2885
     - 1.183
     - 1.293
     - 1.244
     - 0.110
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
     - 1.226
     - 1.212
   * - ``u_acc_bank1.u_macro``
     - 1.213
     - 1.210
   * - ``u_acc_bank2.u_macro``
     - 1.215
     - 1.189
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
     - 1.182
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
     - 236828.4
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
     - 644644.5
     - 0.14

Scan shift mode
---------------

Slow corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 3.644 ns and the core-domain skew is 0.492 ns over
8353 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 1.952
     - 2.157
     - 1.956
     - 2.162
   * - ``u_lane1``
     - 1.942
     - 2.146
     - 1.946
     - 2.151
   * - ``u_lane2``
     - 1.934
     - 2.138
     - 1.938
     - 2.142
   * - ``u_lane3``
     - 1.977
     - 2.185
     - 1.981
     - 2.190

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
     - 3.501
     - 3.616
     - 3.537
     - 0.116
   * - ``u_lane1``
     - 1363
     - 3.491
     - 3.607
     - 3.528
     - 0.116
   * - ``u_lane2``
     - 1363
     - 3.482
     - 3.597
     - 3.518
     - 0.116
   * - ``u_lane3``
     - 1363
     - 3.529
     - 3.644
     - 3.565
     - 0.116
   * - Top, ``core_clk``
     - 2885
     - 3.168
     - 3.467
     - 3.341
     - 0.299
   * - Top, ``apb_clk``
     - 91
     - 0.918
     - 0.935
     - 0.925
     - 0.017

.. list-table:: SRAM clock pins, late arrival (ns, estimates)
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
   * - ``u_acc_bank0.u_macro``
     - 3.289
     - 3.260
   * - ``u_acc_bank1.u_macro``
     - 3.257
     - 3.275
   * - ``u_acc_bank2.u_macro``
     - 3.284
     - 3.195
   * - ``u_acc_bank3.u_macro``
     - 3.248
     - 3.204
   * - ``u_line_bank0.u_macro``
     - 3.243
     - 3.231
   * - ``u_line_bank1.u_macro``
     - 3.246
     - 3.279
   * - ``u_line_bank2.u_macro``
     - 3.279
     - 3.152
   * - ``u_line_bank3.u_macro``
     - 3.158
     - 3.161

Fast corner, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest insertion is 1.354 ns and the core-domain skew is 0.173 ns over
8353 sinks.

.. list-table:: Lane clock pins, rising edge (ns)
   :header-rows: 1

   * - Lane
     - Pin, early
     - Pin, late
     - Root buffer, early
     - Root buffer, late
   * - ``u_lane0``
     - 0.727
     - 0.804
     - 0.730
     - 0.806
   * - ``u_lane1``
     - 0.722
     - 0.798
     - 0.725
     - 0.801
   * - ``u_lane2``
     - 0.722
     - 0.798
     - 0.724
     - 0.801
   * - ``u_lane3``
     - 0.736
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
     - 1.345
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
     - 1.294
     - 1.339
     - 1.322
     - 0.045
   * - ``u_lane3``
     - 1363
     - 1.309
     - 1.354
     - 1.337
     - 0.045
   * - Top, ``core_clk``
     - 2885
     - 1.183
     - 1.293
     - 1.244
     - 0.110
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
     - 1.226
     - 1.212
   * - ``u_acc_bank1.u_macro``
     - 1.213
     - 1.210
   * - ``u_acc_bank2.u_macro``
     - 1.215
     - 1.189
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
     - 1.182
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
     - 236828.4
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
     - 644644.5
     - 0.14
