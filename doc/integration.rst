Integration notes
=================

``bpa_top`` is delivered as a hard block of 3,488.2 by 2,189.6 um, routed on
met1 to met5, with four copies of the hardened lane ``bpa_lane`` and eight
SRAM macros inside. The current release is 1.5, a 100 MHz speed grade in a new
base revision built from the RTL at both levels with release 1.0's outline,
pins and pin order, and with release 1.4's function cycle for cycle (see
Release 1.5 below). The same views serve an 80 MHz chip. The figures below
come from release 1.0 (commit 7057af7), whose record is
``runs/release_1.0.rst``, unless another run is named; the sections on
releases 1.2 to 1.5 give what changed.

Views
-----

``make LEVEL=bpa_top views`` builds the top, and the lane before it, from RTL
to the views below. Each timing view and its SPEF is written in a session
with only its own corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File under ``build/bpa_top/views``
     - Contents
   * - ``bpa_top.gds``
     - Layout, with the lanes' and the SRAMs' layouts merged
   * - ``bpa_top.lef``
     - Abstract, with antenna areas on every signal pin
   * - ``bpa_top.v``
     - Final netlist, without taps and fillers
   * - ``bpa_top_ss_100C_1v60.lib``, ``bpa_top_tt_025C_1v80.lib``,
       ``bpa_top_ff_n40C_1v95.lib``
     - Timing views at the slow, typical and fast corners
   * - ``bpa_top_ss_100C_1v60.spef``, ``bpa_top_tt_025C_1v80.spef``,
       ``bpa_top_ff_n40C_1v95.spef``
     - Parasitics at the same corners, with maximum, nominal and minimum RC
   * - ``bpa_top_func_ss_100C_1v60.sdc``, ``bpa_top_func_tt_025C_1v80.sdc``,
       ``bpa_top_func_ff_n40C_1v95.sdc``
     - Functional constraints at the slow, typical and fast corners (typical
       from release 1.2)
   * - ``bpa_top_shift_ss_100C_1v60.sdc``, ``bpa_top_shift_tt_025C_1v80.sdc``,
       ``bpa_top_shift_ff_n40C_1v95.sdc``
     - Scan shift constraints at the same corners

The lane's own views have the same names under ``build/bpa_lane/views``. The
project's constraints in ``constraints/`` place each port delay at the block's
mean clock arrival through the sign-off command's helper. The hand-off SDCs
hold every clock, port delay, exception, driver and load as plain commands.
Each port delay is counted from the clock's ideal edge and holds the corner's
clock arrival at the block's reference register, less the clock path that
the port's worst path shares with that register. Each file is read back by
the timing analyzer in a fresh session on the netlist, SPEF and Liberty
alone, and gives the routed database's worst setup and hold, and those of the
paths from the inputs and to the outputs, within 5 ps (3.0 ps at most in
release 1.0).

Supplies
--------

The supplies are ``VDD`` and ``VSS``, on met4 and met5 straps. Their pins are
the ends of the met5 straps on the west and east edges, 80 shapes for each
net, and the chip grid must join the pins at both edges. The SRAMs'
``vccd1`` and ``vssd1`` join ``VDD`` and ``VSS`` inside the block, and the
lanes' met4 supply pins join the top's met5 straps.

The chip's budget of 3% static drop per rail is shared between the levels,
because their drops add. Sign-off's static analysis, fed at the block's pins
with the workload's power, gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Measured drop
     - Power on the workload
   * - ``bpa_top``
     - 2.0%
     - 0.51% (``VSS``), 0.46% (``VDD``)
     - 154.5 mW
   * - ``bpa_lane``
     - 1.0%
     - 0.012% (``VDD``), 0.011% (``VSS``)
     - 10.55 mW a lane

The chip grid's own drop up to the block's pins comes on top of these, and
must stay within what the 3% leaves.

Clocks
------

``core_clk`` runs at up to 100 MHz in functional use from release 1.5 (80 MHz
before) and ``apb_clk`` at 25 MHz,
asynchronous to it. Both run at 20 MHz in scan shift. The block's own trees
take, from each clock pin to its registers and macro clock pins:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion, late arrival (ns)
     - Mean arrival at the registers (ns)
   * - ``core_clk``, slow
     - 3.151 to 3.644
     - 3.266
   * - ``core_clk``, fast
     - 1.181 to 1.354
     - 1.234
   * - ``apb_clk``, slow
     - 0.918 to 0.935
     - 0.881
   * - ``apb_clk``, fast
     - 0.349 to 0.356
     - 0.340

The mean arrival is sign-off's, the mean over the top's own registers of the midpoint
of early and late arrival. The port budgets below count from it, so the
chip's tree must drive ``core_clk`` and ``apb_clk`` that much earlier than
the registers of the neighbouring blocks that exchange data with this one.
The arrival at every lane clock pin and macro clock pin, each lane's sinks
and the hold buffers of each level are in ``doc/clock_report.rst``.

Port budgets
------------

Inputs give the time after the block's mean clock arrival at which the chip
delivers the signal, and outputs the time that the chip needs after the
block's port. Minimum delays are 0.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget
   * - ``rl_*``
     - ``core_clk``
     - 5.0 ns
   * - ``img_*``
     - ``core_clk``
     - 6.8 ns
   * - ``pt_*``
     - ``core_clk``
     - 5.6 ns
   * - ``apb_p*``, ``apb_irq``
     - ``apb_clk``
     - 16 ns
   * - ``scan_in[9:0]``, ``scan_out[9:0]``, functional use
     - ``core_clk``
     - 6.25 ns
   * - ``scan_in[10]``, ``scan_out[10]``, functional use
     - ``apb_clk``
     - 20 ns
   * - Every port in scan shift
     - the port's own clock
     - 20 ns

The inputs are taken as driven by a sky130_fd_sc_hd__buf_2. ``core_rst_n``
and ``apb_rst_n`` are bounded to one core period from the pin to the clears
that they reach, and ``scan_en`` and ``test_mode`` are held by case analysis.

Lane budgets
------------

Each lane is timed at its own level against the budgets of its functional
constraints, counted from the lane's own mean clock arrival at its flops.
Flat timing of the assembled design, with both levels' netlists and extracted
parasitics, measures what the top delivers at every pin of the four lane
copies. On the max side, at the slow corner, an input delivers its latest
arrival less the lane's mean arrival, and an output delivers the time that
the top takes after the lane's pin. On the min side, at the fast corner, the
signs are turned so that a smaller figure is again the kinder one. The margin
is the budget less the delivered figure, so it is positive where the
assembled design is kinder than the lane's constraints assume. Each row gives
the worst pin over the four lanes. The table is written by
``make LEVEL=bpa_top flat-timing`` (scripts/lane_budgets.py), here from
release 1.5's clean-clone build at 10.0 ns (release15-1), where the request
outputs keep 0.253 ns, under the 0.3 ns that must be spare (``signoff/pending``).

.. list-table:: Lane port budgets in the assembled design (ns)
   :header-rows: 1
   :widths: 24 8 10 8 9 8 9 12 12

   * - Ports
     - Dir
     - Side
     - Budget
     - Delivered
     - Margin
     - Worst lane
     - Worst pin
     - Left out
   * - ``core_rst_n``
     - in
     - max, slow
     - 6.500
     - 4.736
     - 1.764
     - ``u_lane3``
     - ``core_rst_n``
     - none
   * - ``core_rst_n``
     - in
     - min, fast
     - 0.000
     - -0.693
     - 0.693
     - ``u_lane1``
     - ``core_rst_n``
     - none
   * - ``scan_en``
     - in
     - max, slow
     - 2.400
     - untimed
     - untimed
     - none
     - none
     - ``scan_en`` untimed in every lane
   * - ``scan_en``
     - in
     - min, fast
     - 0.000
     - untimed
     - untimed
     - none
     - none
     - ``scan_en`` untimed in every lane
   * - ``scan_in[*]``
     - in
     - max, slow
     - 7.000
     - 6.442
     - 0.558
     - ``u_lane2``
     - ``scan_in[0]``
     - none
   * - ``scan_in[*]``
     - in
     - min, fast
     - 0.000
     - -0.124
     - 0.124
     - ``u_lane3``
     - ``scan_in[1]``
     - none
   * - ``scan_out[*]``
     - out
     - max, slow
     - 7.000
     - 6.490
     - 0.510
     - ``u_lane0``
     - ``scan_out[0]``
     - none
   * - ``scan_out[*]``
     - out
     - min, fast
     - 0.000
     - -0.289
     - 0.289
     - ``u_lane1``
     - ``scan_out[1]``
     - none
   * - ``geo_*``, ``ctl_start``, ``ctl_first``, ``ctl_void``, ``dr_*``
     - in
     - max, slow
     - 6.600
     - 6.268
     - 0.332
     - ``u_lane3``
     - ``geo_data[0]``
     - none
   * - ``geo_*``, ``ctl_start``, ``ctl_first``, ``ctl_void``, ``dr_*``
     - in
     - min, fast
     - 0.000
     - -0.199
     - 0.199
     - ``u_lane3``
     - ``dr_pixel[6]``
     - none
   * - ``ctl_busy``, ``ctl_done``
     - out
     - max, slow
     - 7.200
     - 6.450
     - 0.750
     - ``u_lane3``
     - ``ctl_done``
     - ``ctl_busy`` unconstrained in every lane
   * - ``ctl_busy``, ``ctl_done``
     - out
     - min, fast
     - 0.000
     - -0.313
     - 0.313
     - ``u_lane2``
     - ``ctl_done``
     - ``ctl_busy`` unconstrained in every lane
   * - ``gq_grant``
     - in
     - max, slow
     - 2.400
     - 1.361
     - 1.039
     - ``u_lane3``
     - ``gq_grant``
     - none
   * - ``gq_grant``
     - in
     - min, fast
     - 0.000
     - -0.155
     - 0.155
     - ``u_lane0``
     - ``gq_grant``
     - none
   * - ``gq_valid``, ``gq_bin[*]``, ``gq_lo``, ``gq_hi``
     - out
     - max, slow
     - 8.200
     - 7.947
     - 0.253
     - ``u_lane2``
     - ``gq_bin[1]``
     - none
   * - ``gq_valid``, ``gq_bin[*]``, ``gq_lo``, ``gq_hi``
     - out
     - min, fast
     - 0.000
     - -0.113
     - 0.113
     - ``u_lane1``
     - ``gq_bin[1]``
     - none
   * - ``gd_*``
     - in
     - max, slow
     - 7.300
     - 6.566
     - 0.734
     - ``u_lane3``
     - ``gd_lo[20]``
     - none
   * - ``gd_*``
     - in
     - min, fast
     - 0.000
     - -0.169
     - 0.169
     - ``u_lane1``
     - ``gd_valid``
     - none
   * - ``acc_csb0``, ``acc_web0``, ``acc_addr0[*]``, ``acc_din0[*]``, ``acc_csb1``, ``acc_addr1[*]``
     - out
     - max, slow
     - 7.200
     - 2.034
     - 5.166
     - ``u_lane1``
     - ``acc_din0[8]``
     - none
   * - ``acc_csb0``, ``acc_web0``, ``acc_addr0[*]``, ``acc_din0[*]``, ``acc_csb1``, ``acc_addr1[*]``
     - out
     - min, fast
     - 0.000
     - -0.140
     - 0.140
     - ``u_lane1``
     - ``acc_csb1``
     - none
   * - ``acc_dout1[*]``
     - in
     - max, slow
     - 6.750
     - 5.976
     - 0.774
     - ``u_lane1``
     - ``acc_dout1[31]``
     - none
   * - ``acc_dout1[*]``
     - in
     - min, fast
     - -4.250
     - -5.213
     - 0.963
     - ``u_lane3``
     - ``acc_dout1[19]``
     - none

At the other corner the margin is smaller for these groups:

- ``acc_dout1[*]``, min side, slow corner: delivered -4.919 ns, margin 0.669 ns (``u_lane3/acc_dout1[19]``)

``scan_en`` is held by case analysis in both modes and has no timed path.
``ctl_busy`` has no load at the top, which reads it only in an assertion of
the testbench, so it is unconstrained there.

Test
----

Scan has eleven chains (see the interface). ``scan_en`` and ``test_mode`` are
high through shift, at 20 MHz. ``test_mode`` bypasses both reset
synchronizers, so the tester must hold the resets inactive while shifting.
The chains pass straight through the top to the lanes and back, with no flop
between, and each lane side takes 10 ns of the 50 ns shift period.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers. ``core_rst_n`` must be low for at least 160 ns (four
``apb_clk`` periods), and ``apb_rst_n`` for at least 80 ns (two ``apb_clk``
periods). With both low together the longer minimum applies.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Parasitics
     - Used for
   * - Slow
     - ss, 1.60 V, 100 C
     - maximum RC
     - setup, hold, insertion, skew
   * - Fast
     - ff, 1.95 V, -40 C
     - minimum RC
     - setup, hold, skew
   * - Typical
     - tt, 1.80 V, 25 C
     - nominal RC
     - power, IR drop, clock-pin slew

Every corner carries 5% on-chip variation and the specification's clock
uncertainty (0.375 ns setup, 0.05 ns hold).

Estimates
---------

The SRAM macro has only a typical timing view, which stands in at the slow
and fast corners with a 10% derate on its arcs. Every timing figure at its
pins, the arrivals at its clock pins, and the SRAMs' power are estimates.
At release 1.3 the SRAMs take 83.6 mW of the top's 157.3 mW on the
workload: 35.6 mW at their clock pins from the macro's Liberty and the 6 mW
that sign-off adds for each macro. The power check's macro figure of
126.3 mW also holds the four lanes' 42.7 mW, so it is not the SRAMs'
share. Its address pins are held to the
SDC's 0.5 ns transition limit in place of the macro's own 0.04 ns, which no
cell of the kit reaches at the slow corner. The routed top gives them 0.062
to 0.068 ns there (runs/sram_pin_slew.rst).

Release 1.1
-----------

Release 1.1 (commit b5c3347, run release-1.1, ``runs/release_1.1.rst``)
changes only the top's register file: ``PULSE_LIMIT`` at 0x04C, bit 3 of
``IRQ_STATUS`` and ``IRQ_ENABLE``, and ``ID`` 0x4250_0101, as the interface
document specifies. It was made as an ECO of release 1.0's routed top, so the
outline, the pins and their order, the placement of every other cell, the
clock tree and the lane are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1
   * - Top GDS, netlist, Liberty, SPEF, SDCs
     - New, under ``build/bpa_top_eco/views`` with release 1.0's names
       (``make LEVEL=bpa_top_eco views``); chip integration swaps them
   * - Top abstract LEF
     - Byte for byte release 1.0's (``make LEVEL=bpa_top_eco lef-check``)
   * - Lane views
     - Release 1.0's, checked against their digests
       (``make LEVEL=bpa_top_eco lane-views-check``)

The top's supply pins, its share of the IR drop (0.51% of 2.0%), the clock
insertion that the chip's tree must allow for (3.644 ns at the slow corner),
the port budgets, scan and resets are as for release 1.0. Scan chain 8 is
19 flops longer (1,452), and the shift patterns must follow the 1.1
netlist. The limit, the flag, its enable and the once-a-pulse flop are reset by the core reset.
Power on the workload is 154.6 mW.

Release 1.2
-----------

Release 1.2 (commit b6dbe09, run release-1.2, ``runs/release_1.2.rst``) is
a new base of both levels, built from the RTL by the full flow. It holds
release 1.1's registers, reads ``ID`` 0x4250_0102, and adds spare groups at
both levels and a revision field that a metal-only revision can set. The
die, core, pins and pin order of both levels, and the places of the macros,
are release 1.0's, so the chip's floorplan and its routes to the block stay.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2
   * - Top and lane GDS, netlists, Liberty, SPEF
     - New, under ``build/bpa_top/views`` and ``build/bpa_lane/views`` with
       release 1.0's names (``make LEVEL=bpa_top views``); chip integration
       swaps them all
   * - Abstract LEFs
     - Pins, pin order and outline as release 1.0's (``make lane-lef-check
       top-lef-check``); antenna values and obstructions are new
   * - SDCs
     - New, with the typical corner added to the slow and fast ones

Sign-off's mean clock arrival at the top's registers, from which the port
budgets count, is at release 1.2:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 4.028
     - 2.264
     - 1.519
   * - ``apb_clk``
     - 1.039
     - 0.599
     - 0.408

The flow measures the top's ``core_clk`` insertion at 2.419 to 4.316 ns at
the slow corner and 0.903 to 1.596 ns at the fast one. The chip's tree must
drive the clock pins earlier by the mean arrival, which is later than at
release 1.0. The supplies are unchanged, with an IR drop of 0.52% of the
top's 2.0% and 0.016% of the lane's 1.0%, and power on the workload is
157.3 mW.

The scan chains hold the spare flops: the top's chains 8 to 10 have 1,515,
1,516 and 93 flops and each lane's chains 690 and 691, so the shift patterns
must follow the 1.2 netlists. The spare flops hold 0 after reset and in
functional use, and feed nothing but the chains. The lane's budget for the
released core reset is 8.5 ns (7.5 ns before), since one 1.2 build of the
top delivered it at 7.69 ns; the release build delivers it at 5.62 ns. Every
other lane budget is unchanged, with at least 0.099 ns to spare in the
assembled design.

Release 1.3
-----------

Release 1.3 (run release-1.3, ``runs/release_1.3.rst``) is a metal-only
revision of release 1.2's top. It adds ``CTRL`` bit 1 ``HALT_ON_ERROR`` and
reads ``ID`` 0x4250_0103. Every cell of the top keeps its master and place,
and the lane does not change: its views equal release 1.2's by digest
(``make eco-lane-views-check``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3
   * - Top GDS, netlist, Liberty, SPEF, SDCs
     - New, under ``build/bpa_top_eco/views`` with release 1.2's names
       (``make eco-views``); chip integration swaps them
   * - Top abstract LEF
     - Release 1.2's, byte for byte (``make eco-top-lef-unchanged``)
   * - Lane views
     - Release 1.2's
   * - Masks
     - mcon, met1, via, met2, via2 and met3 change; li1, via3, met4, via4,
       met5 and every base layer are release 1.2's (``make
       eco-mask-compare``)

Software sees ``CTRL`` bit 1 and ``ID`` 0x4250_0103. With ``HALT_ON_ERROR``
clear the block behaves as release 1.2. The pins, their timing budgets, the
clock insertion, the supplies and the scan chains, whose flops and order do
not change, are release 1.2's.


Release 1.4
-----------

Release 1.4 (commit aaf6351, runs rec14b and release14-2,
``runs/release_1.4.rst``) is a new base at both levels with release 1.3's
function at every port. Chip integration swaps every view of both levels.
The die, core, pins, pin order, clocks and supplies are release 1.0's
(``make lane-lef-check top-lef-check``), so the chip's floorplan and routes
to the block stay. Software reads ``ID`` 0x4250_0104.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power on the workload, top with lanes
     - 157.3 mW
     - 124.1 mW
   * - Power on the workload, a lane
     - 10.68 mW
     - 9.17 mW
   * - Static drop, top
     - 0.52%
     - 0.41%
   * - Lane's ``core_rst_n`` budget
     - 8.5 ns
     - 7.5 ns, delivered at 5.108 ns at most
   * - Clock insertion, slow
     - 4.317 ns
     - 4.115 ns

The sixteen SRAM clock pins are gated inside the block, each by its own gate
beside the pin, and the tree balances them with the lanes' flops, so the
clock that chip integration delivers is unchanged. The clock gates pass the
clock in scan shift, and the scan chains follow the 1.4 netlists.

The hand-off SDCs read back on the views within the tolerance except the
top's functional setup at the slow corner: the open timer gives +0.631 ns
where the router's timer gives +0.614 ns on the same netlist, parasitics and
constraints. A chip timed in the open timer therefore sees up to 17 ps more
setup slack on the top's worst path than the block's own flow did; sign-off
gives +0.789 ns there.


Release 1.5
-----------

Release 1.5 (runs release15-1 to release15-3, ``runs/release_1.5.rst``) is a new
base at both levels with release 1.4's function at every port, cycle for
cycle, and ``core_clk`` at up to 100 MHz. Chip integration swaps every view
of both levels. The die, core, pins, pin order, clocks and supplies are
release 1.0's (``make lane-lef-check top-lef-check``), so the chip's
floorplan and routes to the block stay. Software reads ``ID`` 0x4250_0105.

The same views serve both grades: a 100 MHz chip times them with its core
clock at 10.0 ns, and an 80 MHz chip at 12.5 ns, where flat timing of the
layout passes every check with +2.693 ns of setup. The hand-off SDCs are
written at 10.0 ns. For the 80 MHz grade the core clock's period, the
crossing bounds of one core period and the scan ports' half period move
with the clock, and every port delay of the statement stays, so a chip at
80 MHz changes only those figures in its copy.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Figure
     - Release 1.4
     - Release 1.5, 100 MHz
     - Release 1.5, 80 MHz
   * - Power on the workload, top with lanes
     - 124.1 mW
     - 142.9 mW
     - 124.1 mW (133.24 mW with the lanes at their 100 MHz power)
   * - Power on the workload, a lane
     - 9.17 mW
     - 11.45 mW
     - 9.18 mW
   * - Static drop, top
     - 0.41%
     - 0.45%
     - not run
   * - Lane's ``core_rst_n`` budget
     - 7.5 ns, delivered at 5.108 ns at most
     - 6.5 ns, delivered at 4.736 ns at most
     - as at 100 MHz
   * - Clock insertion, slow
     - 4.115 ns
     - 4.368 ns
     - 4.368 ns
   * - Flat setup, slow
     - +0.164 ns at 12.5 ns
     - +0.193 ns
     - +2.693 ns

Every hand-off SDC reads back on the views within its 5 ps tolerance at
release 1.5, the top's functional setup at the slow corner included (1.1 ps
apart), since the reference figures are now timed on the kit's cell delays
alone. The scan chains follow the 1.5 netlists.
