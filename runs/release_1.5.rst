Release 1.5
===========

Release 1.5 is a 100 MHz speed grade in a new base at both levels, with
``core_clk`` at 10.0 ns in functional mode and release 1.4's function, pins
and outline. The specification's section Release 1.5 gives the plan, the
fixes by class and the goals.

Placed trial of release 1.4's RTL at 10.0 ns
--------------------------------------------

Release 1.4's RTL was built at 10.0 ns at both levels, with scan flops,
clock gates, on-chip variation and uncertainty in (runs trial15-lane and
trial15-top, the constraints of commit 4a57782, four threads). The lane's
port budgets were four fifths of release 1.4's, and the top read release
1.4's lane views. The table gives each path class at detailed placement
(before the clock tree, clocks ideal) and at global route (after the clock
tree and the reset tree), from ``flow/path_classes.tcl`` with every
endpoint within 20 ns and ``scripts/path_classes.py --named``. Endpoints
counts each endpoint once, at its worst path. A class named under "none
listed" has no endpoint at that level, and endpoints of no named class (the
register file, the line loader, the pass-through stations, the SRAM address
pins and the rest) are left out; at global route the closest of them kept
+0.750 ns at the top (the sequencer) and +0.481 ns in the lane (the
accumulator).

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 8 9 42

   * - Level and stage
     - Class
     - Endpoints
     - Failing
     - Worst (ns)
     - Worst path
   * - lane, placed
     - lane recurrences
     - 652
     - 0
     - +0.003
     - ``u_stepper.phase_step[0]$_DFFE_PN0P_/Q`` to ``u_stepper.phase[31]$_DFFE_PN0P_/D``
   * - lane, placed
     - interpolation rotation
     - 834
     - 5
     - -0.317
     - ``u_sine_table.address[0]$_DFFE_PN0P_/Q`` to ``u_sine_table.magnitude[6]$_DFF_PN0_/D``
   * - lane, placed
     - arbitration cycle
     - 14
     - 2
     - -0.141
     - ``u_fetch.gq_lo$_DFFE_PN0P_/Q`` to ``gq_lo``
   * - lane, placed
     - crossbar into gd
     - 260
     - 0
     - +2.277
     - ``gd_valid`` to ``u_fetch.entry_ready[1]$_DFFE_PN0P_/D``
   * - lane, placed
     - port paths
     - 423
     - 0
     - +0.861
     - ``ctl_start`` to ``u_stepper.range[1]$_DFFE_PN0P_/D``
   * - lane, placed
     - half cycle reads
     - 32
     - 0
     - +1.292
     - ``acc_dout1[15]`` to ``u_accumulator.stored[15]$_DFF_PN0_/D``
   * - lane, placed
     - reset
     - 1365
     - 0
     - +1.364
     - ``core_rst_n`` to ``u_fetch.entry_low_data[0][2]$_DFF_PN0_/RESET_B``
   * - lane, placed
     - none listed
     -
     -
     -
     - geometry unit, lane ports, sram gate enables
   * - lane, placed
     - worst of the level
     -
     -
     - -0.320
     -
   * - lane, global route
     - lane recurrences
     - 642
     - 0
     - +0.308
     - ``u_stepper.range_step2[0]$_DFF_PN0_/Q`` to ``u_stepper.range_step[36]$_DFFE_PN0P_/D``
   * - lane, global route
     - interpolation rotation
     - 834
     - 0
     - +0.126
     - ``u_sine_table.magnitude[2]$_DFF_PN0_/Q`` to ``u_rotator.q_sin[22]$_DFFE_PN0P_/D``
   * - lane, global route
     - arbitration cycle
     - 20
     - 0
     - +0.061
     - ``u_fetch.gq_bin[2]$_DFFE_PN0P_/Q`` to ``gq_bin[2]``
   * - lane, global route
     - crossbar into gd
     - 260
     - 0
     - +2.156
     - ``gd_valid`` to ``u_fetch.entry_ready[1]$_DFFE_PN0P_/D``
   * - lane, global route
     - port paths
     - 531
     - 0
     - +0.104
     - ``core_rst_n`` to ``clone_5_u_stepper_g_shadow_5__u_gate_u_cell/GATE``
   * - lane, global route
     - half cycle reads
     - 32
     - 0
     - +1.464
     - ``acc_dout1[29]`` to ``u_accumulator.stored[29]$_DFF_PN0_/D``
   * - lane, global route
     - reset
     - 1365
     - 0
     - +0.814
     - ``core_rst_n`` to ``u_fetch.entry_low_data[2][29]$_DFF_PN0_/RESET_B``
   * - lane, global route
     - none listed
     -
     -
     -
     - geometry unit, lane ports, sram gate enables
   * - lane, global route
     - worst of the level
     -
     -
     - +0.060
     -
   * - top, placed
     - geometry unit
     - 2529
     - 56
     - -0.590
     - ``u_geometry.operand_q[25]$_DFF_PN0_/Q`` to ``u_geometry.partial_q[75]$_DFF_PN0_/D``
   * - top, placed
     - arbitration cycle
     - 54
     - 5
     - -0.102
     - ``u_lane3/gq_bin[1]`` to ``u_gather.bank_addr_q[6]$_DFF_PN0_/D``
   * - top, placed
     - crossbar into gd
     - 260
     - 0
     - +3.151
     - ``u_gather.bank_data_q[117]$_DFF_P_/Q`` to ``u_lane0/gd_lo[21]``
   * - top, placed
     - port paths
     - 563
     - 73
     - -0.737
     - ``img_ready`` to ``u_drain.data_q[1]$_DFFE_PN0P_/D``
   * - top, placed
     - lane ports
     - 459
     - 0
     - +1.463
     - ``u_lane1/scan_out[0]`` to ``scan_out[2]``
   * - top, placed
     - half cycle reads
     - 384
     - 0
     - +2.033
     - ``u_acc_bank0.u_macro/dout0[4]`` to ``u_drain.capture_q[4]$_DFF_P_/D``
   * - top, placed
     - sram gate enables
     - 16
     - 0
     - +0.473
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_line_bank3.u_port1_gate.u_cell/GATE``
   * - top, placed
     - reset
     - 1802
     - 1
     - -1.063
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_lane3/core_rst_n``
   * - top, placed
     - none listed
     -
     -
     -
     - lane recurrences, interpolation rotation
   * - top, placed
     - worst of the level
     -
     -
     - -1.060
     -
   * - top, global route
     - geometry unit
     - 2560
     - 62
     - -0.537
     - ``u_geometry.operand_q[20]$_DFF_PN0_/Q`` to ``u_geometry.partial_q[115]$_DFF_PN0_/D``
   * - top, global route
     - arbitration cycle
     - 52
     - 0
     - +0.348
     - ``u_lane1/gq_bin[2]`` to ``u_gather.bank_addr_q[4]$_DFF_PN0_/D``
   * - top, global route
     - crossbar into gd
     - 260
     - 0
     - +2.531
     - ``u_gather.select_3_q[0]$_DFF_PN0_/Q`` to ``u_lane0/gd_lo[10]``
   * - top, global route
     - port paths
     - 563
     - 78
     - -0.914
     - ``img_ready`` to ``u_drain.data_q[14]$_DFFE_PN0P_/D``
   * - top, global route
     - lane ports
     - 426
     - 0
     - +0.879
     - ``u_lane1/scan_out[0]`` to ``scan_out[2]``
   * - top, global route
     - half cycle reads
     - 384
     - 0
     - +2.265
     - ``u_acc_bank0.u_macro/dout0[3]`` to ``u_drain.capture_q[3]$_DFF_P_/D``
   * - top, global route
     - sram gate enables
     - 16
     - 0
     - +1.747
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_line_bank3.u_port0_gate.u_cell/GATE``
   * - top, global route
     - reset
     - 1802
     - 0
     - +0.620
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_lane3/core_rst_n``
   * - top, global route
     - none listed
     -
     -
     -
     - lane recurrences, interpolation rotation
   * - top, global route
     - worst of the level
     -
     -
     - -0.910
     -

At global route the image drain's port paths from ``img_ready`` miss by
0.914 ns and the geometry unit's products by 0.537 ns; every other class
holds, the lane's interpolation and rotation with +0.126 ns, its arbitration
outputs with +0.061 ns and the lane's reset into its register gates with
+0.104 ns. The top's reset class misses at placement only because the
reset tree is built after it. The whole lane flow from that RTL ends with
its ECO stage 0.004 ns short, on the sine table's lookup
(``u_sine_table.address[1]`` to ``u_sine_table.magnitude[6]``), followed by
the rotator's products at 0.000 to +0.02 ns.

The goals were committed after these trials and before any run of release
1.5's RTL.

The lane's own bench at 10.0 ns
-------------------------------

``signoff run signoff/bpa_lane.toml --only mutants`` on release 1.4's RTL
with the design's period at 10.0 ns failed before the lane's bench runs
carried their own period: "with no mutant on, run test=pulses,seed=1 of
bpa_lane_tb does not pass on the RTL as Yosys reads it: Assertion failed in
bpa_lane_tb.fail: 305.500 ns, cycle 30: pulses: an output changed between
the falling and the rising clock edge". With ``+period_ns=12.5`` in each of
the lane bench's runs it passed, 2 of 2 items, with 93.3% of all draws and
95.0% of the control draws caught by the design's own bench.

Hand-off read-back on release 1.4's top
---------------------------------------

Release 1.4's read-back of the top's functional hand-off SDC at the slow
corner missed by 17 ps (+0.614 ns in the router's timer, +0.631 ns in the
open timer). On that routed top (build rec14b) the router's worst path runs
from ``u_geometry.partial_q[42]`` to ``pair_q[48]``, and its full adder
``_10797_`` (fa_2), CIN falling to COUT falling, reads differently in the
two timers. Both read the kit's slow Liberty
(sky130_fd_sc_hd__ss_100C_1v60, 1.60 V, 100 C) and its ``cell_fall`` table,
with the same late derate of 1.05, the same input slew (0.1353 ns) and the
same load (0.00796 pF with the wire of the extraction), inside the table.
The table's four points around that slew and load (0.69468, 0.79135,
0.75282 and 0.84943 ns), interpolated bilinearly by a short script outside
the flow, give 0.73726 ns, and with the derate 0.7741 ns.

.. list-table::
   :header-rows: 1

   * - Source
     - CIN to COUT, falling (ns)
   * - The kit's table, by hand, with the derate
     - 0.7741
   * - Open timer
     - 0.7741
   * - Router's timer
     - 0.8201

The open timer matches the kit's table. The router's timer adds 0.04379 ns
before the derate for inputs of one gate that carry one signal, taken as
switching together: the full adder's A input and the input of the adder
that drives its CIN are buffered copies of ``partial_q[40]``. The next gate
(``_10799_``, B1 to Y) gets the same term, 0.1651 against 0.1415 ns, and
the two arcs take 70.6 ps of that path. The flow's inputs were not at
fault. With the term off, the router's timer gives +0.6282 ns against the
open timer's +0.6306 ns, 2.4 ps apart, and hold is unchanged at +0.4481 ns.
The read-back's reference figures and the ECO stage's report are now timed
on the kit's cell delays alone, and the read-back keeps its 5 ps tolerance.
Repair still counts the term, which only adds margin there.
