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

Runs that decided something
---------------------------

Each build below is both levels, from the commit named or its working tree,
and its flat figures are across both levels. A build that stopped in the
top's post-route ECO stage left no final layout, and its figures are the
stage's own.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Run
     - Commit
     - Result
     - Cause and fix
   * - trial15-lane, trial15-top
     - 4a57782
     - release 1.4's RTL: the drain's ports -0.914 ns and the geometry unit
       -0.537 ns at global route; the lane's ECO stage 0.004 ns short
     - the plan's fixes by class (the specification's section Release 1.5)
   * - lane15-a
     - 4a57782 and its tree
     - with prefix adders and a banked sine table +0.011 ns at the lane's
       end, +0.258 ns with the request outputs at 8.0 ns and repair margins,
       +0.255 ns with release 1.4's RTL
     - synthesis read the request outputs 0.53 ns short at 8.4 ns and built
       the whole lane for a slower clock; the budget moved to 8.0 ns and the
       lane kept release 1.4's RTL (0514abc)
   * - top15-b
     - cf77202 and its tree
     - with the drain's fix: flat setup +0.161 ns; the lane budgets of the
       geometry inputs and the return data lost -0.517 and -0.119 ns
     - budgets derived again from this build (8b65043)
   * - top15-d
     - 8b65043 and its tree
     - the post-route ECO stage left three clock pins at up to 0.59 ns of
       slew: the tree joined its root to its two branches by 800 um
     - a longest tree wire of 400 um raised the insertion to 6.064 ns, so
       700 um (884ee02, 1a3cd84)
   * - top15-f
     - 884ee02 and its tree
     - with the lane's new views the top's ECO stage ended at +0.067 ns,
       short of its margin, on ``img_ready`` and the geometry products
     - synthesis of the top at high effort: +0.309 ns in the ECO stage on
       the same RTL (top15-g)
   * - top15-h, top15-i
     - 884ee02 and its tree
     - with repair margins of 0.5 ns at the top flat setup +0.289 ns, the
       request outputs 0.252 ns above what the top needed; with those at
       8.2 ns +0.217 ns and 0.255 ns, and the geometry inputs and the return
       data moved later with their budgets
     - the lane's outputs through a buf_4, and the budgets of the geometry,
       pulse and return ports set further above what the top delivers
   * - top15-j
     - 1a3cd84
     - flat setup +0.163 ns, every budget margin 0.307 ns or more
     - the closure of both levels
   * - lane15-k
     - 1a3cd84
     - sign-off of the lane failed its clock-pin slew (153.7 ps typical at
       30 pins) and the shift constraints' geometry and return budgets
     - clock leaves at 220 ps, the shift constraints at the functional
       budgets (a075fa4)
   * - rec15
     - a075fa4 (recorded at 0388db9)
     - recorded ``runs/signoff.csv``: SIGNOFF PASS at both levels, flat
       setup +0.193 ns, every budget margin 0.448 ns or more
     - its top's stages from detailed placement on had been rebuilt by a
       check run at four threads, which a stage's stamp does not record, so
       its layout is not the one that a clean clone builds at eight
   * - release15-1
     - 7c49637
     - clean-clone ``make signoff``: SIGNOFF PASS with ``--release`` at both
       levels, the record included; flat timing failed its budget check on
       the request outputs, 0.253 ns above what the top needs where 0.3 ns
       must be spare; the run was stopped after 20 steps
     - budgets of 8.3 ns with the lane's ECO at 0.10 ns (rec15b-a, 0.284 ns)
       and top repair margins of 0.7 ns (rec15b-b, 0.299 ns) on clean
       builds did not reach 0.3 ns, so 8.2 ns stays and the miss stands in
       ``signoff/pending`` (df64674, c557326)
   * - release15-2
     - c557326
     - clean-clone ``make signoff``, uninterrupted: SIGNOFF PASS with
       ``--release`` at both levels; 40 of 43 steps passed; flat timing
       failed on the request outputs' spare at 10.0 ns and at 12.5 ns (an
       absolute 8.2 ns budget there, where release 1.4's was 10.5 ns), and
       the spare report's repair case passed a layout that it must fail,
       since the one gate that it put back still met the rule
     - the request outputs' budget follows the period (the period less
       1.8 ns), the case puts back every gate that a later stage sized
       (5618f6f); on that build flat timing at 12.5 ns then passed and the
       case failed as it must, with the layouts unchanged
   * - release15-3
     - 5618f6f
     - clean-clone ``make signoff``, uninterrupted, 46 minutes: SIGNOFF PASS
       with ``--release`` at both levels, the goals and the record included;
       42 of 43 steps passed; flat timing failed only its budget check on
       the request outputs' spare at 10.0 ns (0.253 ns)
     - the release run

Clean builds at eight threads repeat exactly: release15-1, release15-2 and
release15-3 built the same layouts at both levels, byte for byte. The figures below
come from them, unless another run is named.

Path classes after the changes
------------------------------

The same table as the trial's, on the clean-clone build (release15-1), at
global route and on the final layout of each level. The top is timed with
the lane's views, so the lane's own classes show in the lane's rows.

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 8 9 42

   * - Level and stage
     - Class
     - Endpoints
     - Failing
     - Worst (ns)
     - Worst path
   * - lane, global route
     - lane recurrences
     - 639
     - 0
     - +0.485
     - ``u_stepper.range_step[1]$_DFFE_PN0P_/Q`` to ``u_stepper.range_step[39]$_DFFE_PN0P_/D``
   * - lane, global route
     - interpolation rotation
     - 833
     - 0
     - +0.364
     - ``u_sine_table.magnitude[2]$_DFF_PN0_/Q`` to ``u_rotator.q_sin[22]$_DFFE_PN0P_/D``
   * - lane, global route
     - arbitration cycle
     - 14
     - 0
     - +0.289
     - ``u_fetch.gq_bin[9]$_DFFE_PN0P_/Q`` to ``gq_bin[9]``
   * - lane, global route
     - crossbar into gd
     - 260
     - 0
     - +0.635
     - ``gd_valid`` to ``u_fetch.entry_ready[0]$_DFFE_PN0P_/D``
   * - lane, global route
     - port paths
     - 522
     - 0
     - +0.438
     - ``core_rst_n`` to ``clone_1_u_stepper_g_shadow_4__u_gate_u_cell/GATE``
   * - lane, global route
     - half cycle reads
     - 32
     - 0
     - +1.514
     - ``acc_dout1[15]`` to ``u_accumulator.stored[15]$_DFF_PN0_/D``
   * - lane, global route
     - reset
     - 1365
     - 0
     - +0.737
     - ``core_rst_n`` to ``u_interp.base_i[3]$_DFF_PN0_/RESET_B``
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
     - +0.290
     -
   * - lane, final
     - lane recurrences
     - 644
     - 0
     - +0.258
     - ``u_stepper.range_step[1]$_DFFE_PN0P_/Q`` to ``u_stepper.range_step[39]$_DFFE_PN0P_/D``
   * - lane, final
     - interpolation rotation
     - 833
     - 0
     - +0.193
     - ``u_sine_table.magnitude[2]$_DFF_PN0_/Q`` to ``u_rotator.q_sin[22]$_DFFE_PN0P_/D``
   * - lane, final
     - arbitration cycle
     - 14
     - 0
     - +0.291
     - ``u_fetch.gq_bin[9]$_DFFE_PN0P_/Q`` to ``gq_bin[9]``
   * - lane, final
     - crossbar into gd
     - 260
     - 0
     - +0.615
     - ``gd_valid`` to ``u_fetch.entry_ready[0]$_DFFE_PN0P_/D``
   * - lane, final
     - port paths
     - 517
     - 0
     - +0.361
     - ``dr_read`` to ``u_accumulator.acc_addr0[8]$_DFFE_PN0P_/D``
   * - lane, final
     - half cycle reads
     - 32
     - 0
     - +1.435
     - ``acc_dout1[15]`` to ``u_accumulator.stored[15]$_DFF_PN0_/D``
   * - lane, final
     - reset
     - 1365
     - 0
     - +0.722
     - ``core_rst_n`` to ``u_interp.sample_q[13]$_DFF_PN0_/RESET_B``
   * - lane, final
     - none listed
     -
     -
     -
     - geometry unit, lane ports, sram gate enables
   * - lane, final
     - worst of the level
     -
     -
     - +0.190
     -
   * - top, global route
     - geometry unit
     - 2552
     - 0
     - +0.521
     - ``u_geometry.operand_q[24]$_DFF_PN0_/Q`` to ``u_geometry.partial_q[113]$_DFF_PN0_/D``
   * - top, global route
     - arbitration cycle
     - 52
     - 0
     - +0.622
     - ``u_lane0/gq_bin[4]`` to ``u_gather.bank_addr_q[9]$_DFF_PN0_/D``
   * - top, global route
     - crossbar into gd
     - 260
     - 0
     - +2.333
     - ``u_gather.select_3_q[7]$_DFF_PN0_/Q`` to ``u_lane3/gd_lo[20]``
   * - top, global route
     - port paths
     - 583
     - 0
     - +0.454
     - ``img_ready`` to ``u_drain.valid_copy_q$_DFF_PN0_/D``
   * - top, global route
     - lane ports
     - 424
     - 0
     - +1.390
     - ``u_lane0/scan_out[0]`` to ``scan_out[0]``
   * - top, global route
     - half cycle reads
     - 384
     - 0
     - +2.192
     - ``u_acc_bank0.u_macro/dout0[5]`` to ``u_drain.capture_q[5]$_DFF_P_/D``
   * - top, global route
     - sram gate enables
     - 16
     - 0
     - +3.025
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_line_bank0.u_port0_gate.u_cell/GATE``
   * - top, global route
     - reset
     - 1803
     - 0
     - +2.377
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
     - +0.450
     -
   * - top, final
     - geometry unit
     - 2552
     - 0
     - +0.486
     - ``u_geometry.operand_q[6]$_DFF_PN0_/Q`` to ``u_geometry.partial_q[71]$_DFF_PN0_/D``
   * - top, final
     - arbitration cycle
     - 52
     - 0
     - +0.476
     - ``u_lane2/gq_bin[1]`` to ``u_gather.bank_addr_q[3]$_DFF_PN0_/D``
   * - top, final
     - crossbar into gd
     - 260
     - 0
     - +1.942
     - ``u_gather.select_3_q[7]$_DFF_PN0_/Q`` to ``u_lane3/gd_lo[20]``
   * - top, final
     - port paths
     - 583
     - 0
     - +0.395
     - ``img_ready`` to ``u_drain.data_q[59]$_DFF_PN0_/D``
   * - top, final
     - lane ports
     - 424
     - 0
     - +1.603
     - ``u_lane0/scan_out[0]`` to ``scan_out[0]``
   * - top, final
     - half cycle reads
     - 384
     - 0
     - +2.206
     - ``u_acc_bank0.u_macro/dout0[22]`` to ``u_drain.capture_q[22]$_DFF_P_/D``
   * - top, final
     - sram gate enables
     - 16
     - 0
     - +2.969
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_line_bank0.u_port0_gate.u_cell/GATE``
   * - top, final
     - reset
     - 1803
     - 0
     - +2.463
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_lane3/core_rst_n``
   * - top, final
     - none listed
     -
     -
     -
     - lane recurrences, interpolation rotation
   * - top, final
     - worst of the level
     -
     -
     - +0.390
     -

The image drain's ports go from -0.914 ns at the trial's global route to
+0.395 ns on the final layout, the geometry unit from -0.537 to +0.486 ns
and the lane's interpolation and rotation from +0.126 to +0.193 ns, which is
the lane's final worst. Only the drain's change is in the RTL; the geometry
unit and the lane close in the flow (the specification's section "What the
builds decided").

Equivalence with release 1.4
----------------------------

``make unit-equivalence`` proves the one changed unit, the image drain,
equal to its release 1.4 source from its reset, since its copy of the valid
flag is a register that release 1.4 lacks; the checker accepted the proof
(mode replace, registers free, ``scan_en`` at 0). ``make
unit-equivalence-fails`` sees it refuse a drain whose store-empty compare
has one bit inverted. The geometry unit and the lane keep release 1.4's RTL.
The proofs made for the RTL fixes that were left out (the lane's prefix
adders and banked sine table, proved equal by Yosys's equivalence passes;
the geometry unit's carry-save products, whose proof did not finish) are
not part of the release.

Timing, release 1.4 against release 1.5
---------------------------------------

Flat timing across both levels (ns), release 1.4 at 12.5 ns against release
1.5 at 10.0 ns and at 12.5 ns (``make LEVEL=bpa_top flat-timing`` and
``flat-timing-80`` in release15-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 12.5 ns
     - Release 1.5, 10.0 ns
     - Release 1.5, 12.5 ns
   * - Setup, functional, slow / fast
     - +0.164 / +3.856
     - +0.193 / +2.048
     - +2.693 / +4.548
   * - Hold, functional, slow / fast
     - +0.448 / +0.091
     - +0.536 / +0.121
     - +0.536 / +0.121
   * - Setup, shift, slow / fast
     - +14.800 / +18.144
     - +14.401 / +17.995
     - +14.401 / +17.995
   * - Hold, shift, slow / fast
     - +0.448 / +0.091
     - +0.483 / +0.121
     - +0.483 / +0.121
   * - Insertion, slow
     - 4.115
     - 4.368
     - 4.368
   * - Skew, slow / fast
     - 0.416 / 0.158
     - 0.504 / 0.166
     - 0.504 / 0.166
   * - Hold cells, share of cell area
     - 0.66%
     - 0.59%
     - 0.59%
   * - Top sign-off setup / hold
     - +0.789 / +0.081
     - +0.423 / +0.105
     - not run
   * - Lane sign-off setup / hold
     - +0.312 / +0.085
     - +0.340 / +0.092
     - not run

Flat timing passes every check at 10.0 ns but the lane budget of the
request outputs (below), and at 12.5 ns every check passes, the lane budgets included, since the request outputs' budget follows the period (10.7 ns there). Sign-off's
clock-pin slew at the typical corner is 133.5 ps at the top and 145.6 ps in
the lane, against 150 ps.

.. list-table:: Worst paths by mode and corner
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - Release 1.4
     - Release 1.5, both periods
   * - Setup, functional, slow
     - lane 1, stepper ``range_step[0]`` to ``range_step[39]``
     - lane 0, sine table magnitude to rotator ``q_sin[22]``
   * - Setup, functional, fast
     - ``img_ready`` to the drain's output register
     - ``img_ready`` to the drain's copied valid flag
   * - Hold, functional, slow
     - the drain's stage valid flag to its gated capture registers
     - the APB reset synchronizer to the APB side's read data
   * - Hold, functional, fast
     - the drain's stage valid flag to its gated capture registers
     - the geometry unit's staging word to its queue entry
   * - Setup, shift, slow and fast
     - ``core_rst_n`` to the APB side's core reset flag
     - ``core_rst_n`` to the APB side's core release flag
   * - Hold, shift, fast
     - the drain's stage valid flag to its gated capture registers
     - the geometry unit's staging word to its queue entry

Hand-off read-back
------------------

All 46 read-backs of the top's hand-off SDCs pass in the clean-clone
builds, the functional slow corner with +0.4469 ns read back against
+0.4480 ns in the router's timer on the routed database (1.1 ps apart), and
the lane's pass as well.

Power at 100 and 80 MHz
-----------------------

Sign-off's power check at the typical corner on the workload. The 100 MHz
figures come from release15-2's sign-off runs, the 80 MHz figures from its
``make LEVEL=bpa_lane power-80`` and ``make LEVEL=bpa_top power-80``. The
top's run at 12.5 ns counts each lane at its own run's power, which is the
100 MHz run's 11.45 mW, so the top at 80 MHz with the lanes at their 80 MHz
power is 133.24 - 4 x (11.45 - 9.18) = 124.1 mW.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.4, 80 MHz
     - Release 1.5, 100 MHz
     - Release 1.5, 80 MHz
   * - Top with the lanes
     - 124.08
     - 142.94 (goal 148.0)
     - 133.24 as sign-off counts it, 124.1 with the lanes at 80 MHz
   * - A lane
     - 9.17
     - 11.45 (goal 12.0)
     - 9.18
   * - Macros: SRAMs' own, SRAM clock pins and the lanes
     - 48.0, 14.65, 36.67
     - 48.0, 18.22, 45.80
     - 48.0, 14.65, 45.80
   * - Top's clock tree
     - 7.13
     - 8.94
     - 7.17
   * - Top's registers
     - 4.63
     - 5.77
     - 4.63
   * - Top's combinational cells
     - 12.99
     - 16.22
     - 12.99

At 100 MHz a lane's power is 1.25 times release 1.4's, as the clock, and at
80 MHz the lane takes release 1.4's power. The sixteen SRAM clock gates save
26.27 mW at 100 MHz (``runs/sram_toggle_rates.rst``, ``make
sram-toggle-rates`` at 10.0 ns), and every gated register group keeps its
idle share of release 1.4 (``make register-activity``), since the function
is unchanged cycle for cycle. Every SRAM figure is an estimate, since the
kit gives only a typical Liberty for the macro.

Reset tree and lane budgets
---------------------------

The designed reset tree delivers the released core reset to the lane pins
at 4.279, 2.968, 4.305 and 4.736 ns at the slow corner (limit 5.5 ns, lane
budget 6.5 ns), and recovery and removal are met at every core flop at both
corners (``doc/reset_report.rst``). The lane budgets against what the
assembled top delivers at the slow corner, late side:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Delivered (ns)
     - Margin (ns)
   * - ``core_rst_n``
     - 6.5
     - 4.736
     - 1.764
   * - ``scan_in``, ``scan_out``
     - 7.0, 7.0
     - 6.442, 6.490
     - 0.558, 0.510
   * - ``geo_*``, ``ctl_start``, ``ctl_first``, ``ctl_void``, ``dr_*``
     - 6.6
     - 6.268
     - 0.332
   * - ``ctl_busy``, ``ctl_done``
     - 7.2
     - 6.450
     - 0.750
   * - ``gq_grant``
     - 2.4
     - 1.361
     - 1.039
   * - ``gq_*`` requests
     - 8.2
     - 7.947
     - 0.253, under the 0.3 ns that must be spare
   * - ``gd_*``
     - 7.3
     - 6.566
     - 0.734
   * - ``acc_*`` to the SRAM
     - 7.2
     - 2.034
     - 5.166
   * - ``acc_dout1``
     - 6.75
     - 5.976
     - 0.774

What the top needs after the request pins is the spare of the top's
arbitration path over the lane's own slack on its request outputs: the top's
repair sees the lane's timing view, not the budget, so the figure moved with
the budget and the layout, from 7.41 to 8.02 ns across this release's
builds. The arbitration cycle meets in one cycle in flat timing (+0.476 ns
at the top with the lane's views).

Spare cells
-----------

The top has 229 groups (10.25% of its standard-cell area), 158 of them
among the control logic, and the lane 9 (1.45%). Every control cell lies
within 22.5 um of a group (limit 55 um), every other cell within 248.8 um
(limit 250) and the lane's within 113.4 um (limit 120). The spare stage
sized 468 control gates for a tap and buffered 16 that no drive of their
kind lets meet the rule; the end of global route sized 48 more and buffered
3, and the post-route ECO sized 12 on the extracted wires and buffered 1. On
the final layout all 1,485 control outputs meet the tap rule, and every size
that the spare stage gave is still there (``make LEVEL=bpa_top
spare-report``); the report fails on a gate that a later stage sized put
back to its weak drive.

Other checks
------------

In release15-3 every other project check of ``make signoff`` passed: the
clock and reset report cases and the gated-pin case, the lane bench on the
routed lane, scan shift through every chain at both levels, the four-state
reset check, the floorplan checks, equivalence of both stitched netlists,
the spare reports and their failing cases, the LEF checks, the revision
checks reading 0x05 with the revision geometry and its failing case, the
SRAM toggle rates and the SRAM and register gate cases, the register
activity, the mutant proof of the sequencer survivor, the unit equivalence
and its failing case, the power-only runs at 12.5 ns, the full-mask ECO
exercises at both levels and the metal-only exercise on a copy of the top.
The metal-only exercise's hold margin is 0.123 ns by the plan's rule (2 ps
above the worst fast hold slack of +0.121 ns); it wired in two spare buffers,
on the geometry unit's staging words to its queue entries, and its frozen
check and its failing case passed. Mutants: top 100% and 90% (survivors 93,
the pulse counter counting outside a pulse, which ``make
mutant-equivalence`` proves invisible, and 97, the return-buffer context
gate of release 1.4's survivor 95, still without a decided proof); the lane,
judged by the top's bench alone at a release, 93.3% and 95% (survivors 12,
29 and 92, which the lane's own bench catches, as on release 1.4's RTL).
Coverage at the top 100% of lines and 99.5% of branches, in the lane 100%
and 100%. Cells at synthesis: top 10,183 (release 1.4: 9,998), lane 9,130
(8,717); placed, top 25,566 and lane 10,387.

Not run
-------

The lane fetch survivor's port proof (``make lane-fetch-mutant-equivalence``)
ends undecided, so that mutant stays a survivor. No gate-level power was
simulated with cell delays, so glitch power is left out. Sign-off's full
run was not made at 12.5 ns; the 80 MHz grade has flat timing and
power-only runs.
