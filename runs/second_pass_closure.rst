Second pass, closure
====================

The first pass (runs lane-4 and top-7) signed off both levels but left four
items at reasoning or at an unknown cause: the cycle model against the RTL,
the top's 0.5 ns of insertion gained between top-5 and top-6, one surviving
control mutant of the top, and the lane's own bench on gates. The outline
also became a goal of both levels' sign-off. Each item was settled at its
cause, and one change to the top's tree followed (run top-8). The RTL is
unchanged since its freeze at 8006ae8, and the lane's layout is that of
lane-4.

Outline and size
----------------

The locked limits now hold the die area to at most 211,000 um2 for the lane
and 7,720,000 um2 for the top, and the cell ceilings to 18,200 and 21,000.
Both goals pass in the whole sign-off runs: 208,775 um2 for the lane and
7,637,719 um2 for the top. The planned size in the plan is now the measured
one (9,125 cells a lane, 10,549 at the top).

Cycle model against the RTL
---------------------------

The model gave 655 cycles for lanes 1.5 bins apart at a step of 1.5 bins a
pixel, where the workload measured 526 on the RTL. A new testbench run
(``geometries``) sets the arbiter's starting pointer with a pulse in which
only the lane before it is in range, and measures each directed geometry
from all four pointers. The RTL takes 526 cycles from pointers 0, 2 and 3 and
655 from pointer 1, as the model does, so the gap came from the pointer at
which the workload's pulse started, and neither side was wrong there. The
random geometry of 784 cycles at 1.5 bins a pixel takes 784 on the RTL too.

The model was wrong where a lane starts out of range::

    offsets_d125_b   model 528, 655, 587, 528   RTL 528, 651, 544, 528

It held a pixel that needs no request behind a waiting request and spaced
such pixels two cycles apart. The lane takes one into its return buffer in
every cycle that the buffer has room, and the plan now says so. The model
steps the buffer as the RTL does, and agrees with all 40 directed runs
(``make model-check``, in CI). The supported step stays 1.25 bins a pixel,
where the longest pulse is 655 cycles in both. The workload's third tile now
holds the step-limit geometries at 1.25 bins a pixel, two of them started
from their worst pointer, and ``FIGURE pulse_cycles`` rose from 528 to 655.
The tables are in model_cycles.rst.

Clock tree at the top
---------------------

Top-5, top-6 and top-7 were rebuilt from their commits and gave the recorded
4.562, 5.054 and 5.065 ns. The lane's netlist, layout and views are the same
in top-5 and top-6, and no sink moved. Every sink got later by 0.4 to 0.5 ns,
and the tree grew::

    top-5   Created 287 clock buffers   Max level of the clock tree: 13
    top-6   Created 361 clock buffers   Max level of the clock tree: 16

The test pins' repair of 92705e4 changed about 35 cells in the south band
and no clock cell, and the scan enable's buffers lie apart from the clock
pin. The tree builder keeps about 0.45 ns of its skew bound back for
legalization and routing, and reported that the bound of 0.25 ns left it no
room, so it padded every branch toward the slowest. Its insertion then
followed small changes of placement: on one placed database, five variants
with a few dozen unconnected cells added gave 3.73 to 4.80 ns. This is a
fault of the flow's setting. With a bound of 0.4 ns the three layouts give
3.975 to 3.991 ns, and top-8 has 215 buffers over 11 levels. A bound of
0.5 ns gave 0.636 ns of flat skew, too near the 0.7 ns limit.

Insertion of top-7 at the slow corner, 5.065 ns:

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Arrival (ns)
   * - ``core_clk`` pin and root clkbuf_16
     - south edge, x = 1,709 um
     - 0.429
   * - Trunk north, one clkbuf_16
     - under lane 2, y = 645 um
     - 0.746
   * - Branches to the lanes, 8 to 10 buffers of 0.28 to 0.44 ns, three
       clkbuf_8 as pure delay (0.67 ns) on lane 2's, a loop to y = 1,466 um
       on lane 3's
     - south band and crossbar band
     - 3.19 to 3.28
   * - Lane-pin clkbuf_8, 0.29 ns
     - 8 um below each lane's clock pin
     - 3.47 to 3.57 at the lane pins
   * - Lanes' own trees, 1.39 to 1.50 ns
     - inside the lanes
     - 4.86 to 5.07 at the lane flops
   * - Line-bank row, about 2.5 ns to the branch and up to six clkbuf_8 as
       pure delay (1.22 ns on average)
     - north trunk, y = 1,420 um
     - 4.64 to 4.77
   * - Accumulator-bank row, four clkbuf_8 as pure delay (0.82 ns)
     - south band, y = 302 um
     - 4.66 to 4.85
   * - Top flops, pure delay of 0.65 ns (south band, 2,149 flops), 1.22 ns
       (crossbar band, 275) and 1.78 ns (north band, 442)
     - all three bands
     - 4.69 to 4.96

Top-7 left 0.94 ns under the 6.0 ns limit, and one late placement change
could redraw the tree for up to 1.07 ns. In top-8 the lane pins see 2.45 to
2.50 ns, the lanes' own trees add 1.39 to 1.50 ns (lane flops at 3.83 to
3.99 ns), the macro clock pins are at 3.52 to 3.74 ns and the top's flops at
3.64 to 3.93 ns. The structure leaves 2.0 ns under the limit. The lanes are
the latest sinks, since the top balances to them, and any growth of the
lane's own latency (1.42 ns mean, against its 1.5 ns budget) passes one for
one into every sink. Flat skew rose from 0.422 to 0.470 ns, 0.23 ns inside
its limit.

Tests
-----

The top's surviving control mutant (the pulse-length counter counting outside
a pulse) is not equivalent at the sequencer's own ports: if every lane
reported done in the cycle of ``ctl_start``, ``LAST_PULSE_CYCLES`` would take
the stale count. The lanes' port contract rules that out, and under it and
the sequencer's own input assertions an abc pdr proof shows the mutant equal
to the RTL from reset (``make mutant-equivalence``, 6 s, in CI)::

    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

The same proof fails on a counter that restarts at 0 (step 5) and on the
mutant without the lane contract (step 11). The contract itself rests on the
lane's bench, not on a proof. The team's equivalence checker takes no input
assumptions, so the open formal tools run this proof.

``make lane-bench-gates`` runs the four listed runs of the lane's own bench
on the routed lane netlist with the kit's cell models, from an unknown start,
with a monitor that fails any unknown lane output after the first reset. All
four pass with the same figures as on RTL, and ``make signoff`` now runs it.
``make lane-bench-gates-fails`` shows it failing a netlist with a stuck write
bit, one whose flop lost its reset, and a missing netlist.

Flat timing now reports the transition at every SRAM address and mask pin
(sram_pin_slew.rst). The 144 address pins read 0.062 to 0.068 ns at the slow
corner in top-7 and top-8, against the 0.055 ns that the sign-off exception
claimed, and the 32 mask pins are tied high at under 0.001 ns. The exception
now names the address pins alone, with their measured figure, and sign-off
holds the mask pins to the macro's own 0.04 ns.

Worst paths of top-8
--------------------

From flat timing across both levels:

- Functional setup, slow corner, +0.517 ns: in lane 3 (the east lane, its
  west end near the top edge, x = 2,541 to 2,673 um, y = 949 to 966 um), the
  stepper's 32-bit phase step through two full adders and a carry chain of
  30 gates, 10.0 ns of logic. It is the lane's own worst path, and the top's
  tree ahead of the lane pin leaves it 0.24 ns less than the lane's own
  sign-off (+0.760 ns), which starts at the lane's clock pin.
- Functional hold, fast corner, +0.135 ns: the APB reset synchronizer's
  output into the removal check of ``u_apb.prdata_q[3]`` through one mux and
  one hold buffer, at the south edge beside the APB pins (x = 1,213 to
  1,242 um, y = 14 to 44 um), on the short ``apb_clk`` tree.
- Shift setup, slow corner, +14.727 ns: ``core_rst_n`` into
  ``u_apb.core_released_1_q`` at the south edge, bounded by the 20 ns input
  budget and the reset's 40 ns maximum delay.
- Shift hold, fast corner, +0.137 ns: a geometry staging word straight into
  its record entry (x = 958 to 963 um, y = 220 to 237 um), both behind clock
  gates; the capture gate's branch has two more clock buffers, 0.17 ns later.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
   * - Flat setup, functional, slow (ns)
     - +0.498
     - +0.517
   * - Flat hold, functional, fast (ns)
     - +0.120
     - +0.135
   * - Flat setup and hold, shift (ns)
     - +13.642, +0.124
     - +14.727, +0.137
   * - Insertion, slow and fast (ns)
     - 5.065, 1.877
     - 3.991, 1.466
   * - Skew across both levels, slow and fast (ns)
     - 0.422, 0.143
     - 0.470, 0.162
   * - Clock buffers at the top, levels
     - 361, 16
     - 215, 11
   * - Hold cells, share of cell area
     - 0.27%
     - 0.21%
   * - Sign-off setup and hold (ns)
     - +0.626, +0.085
     - +0.810, +0.131
   * - Clock-pin slew, typical (ps)
     - 130.7
     - 130.8
   * - SRAM address pins, slow (ns, flat)
     - 0.062 to 0.068
     - 0.062 to 0.068
   * - Workload's worst pulse (cycles)
     - 528
     - 655
   * - Power on the workload (mW)
     - 157.2
     - 155.0
   * - Static IR drop, worst rail
     - 0.52%
     - 0.51%
   * - Placed cells at the top
     - 21,749
     - 21,400

Top-8's whole run (commit 44cdfdc, build of 7502d8b) ended in SIGNOFF PASS::

    PASS  clocks       16 of 16 items passed, 226 s
    PASS  lvs          11 of 11 items passed, 692 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_pulse_cycles=655 ... power_mw=154.98 period_ns=12.5
             setup_slack_ns=0.81039 hold_slack_ns=0.13084
    SIGNOFF PASS bpa_top: 30 passed

The lane's whole run at commit 372f28a (build of lane-4) ended in SIGNOFF
PASS with 28 passed, 655 cycles a pulse and 10.7 mW. Both rows of
signoff.csv come from these runs.

Left open: the sign-off's mutant check still lists the proved control mutant
as a survivor, since it does not read the project's proof. The sign-off's
own RTL comparison settles 120 of 10,177 compare points at the top and 120 of
4,121 in the lane by 20,000 random cycles, not by proof. The tree's skew
reserve is the builder's own, and the bound of 0.4 ns rests on the
measurements above.
