First pass, closure
===================

The first full pass (top-4) left flat setup, the top's clock-pin slew and the
gate-level runs from random starts open. Two RTL changes, a tighter tree at
the top and a change to the layout's electrical repair closed them. The lane
(lane-4) and the top (top-7) then passed their whole sign-off runs.

Flat setup
----------

Top-4 missed flat setup by 0.032 ns on ``img_ready`` into the drain's read
index::

    6.800   11.160 v input external delay
    0.910   12.628 v _10276_/X (sky130_fd_sc_hd__or4_4)
    ...
    0.270   15.330 v _11076_/X (sky130_fd_sc_hd__xor2_2)
            -0.032   slack (VIOLATED)

The drain issued a read on a credit that came back in the same cycle as its
pixel left, so ``img_ready`` ran through the issue decision and the index
increment. A credit now returns in the next cycle, and the pixel FIFO grows
from six entries to seven, which covers the seven cycles from a read's issue
to its credit's return and keeps one pixel a cycle (commit 8006ae8). The
paths from ``img_ready`` now end at the output register's load, with 3.1 ns
of slack at the typical corner in sign-off. Flat setup at the slow corner is
+0.517 ns, inside lane 3.

Clock-pin slew at the top
-------------------------

With the tree bounded at 0.25 ns, 44 leaf pins of the top were at 158 ps at
the typical corner against 150. With the drain's path gone, the bound of
0.22 ns that had passed this check in top-2 costs no setup. Sign-off read
138.6 ps at worst over 2,957 pins in top-5.

Gate-level runs from random starts
----------------------------------

The lane's gate-level runs read ``WAVE_RATIO`` as 16072018 after reset from
seeds 1 and 2. In those runs the top is RTL. When the simulator's start state
has the reset synchronizer's output already low, the internal reset has no
edge, and a register with an asynchronous reset is then cleared only at a
clock edge. The registers behind clock gates saw no edge while in reset, and
kept their start values. The netlists did not show it, because the sign-off
simulator gives their flops a power-on event. Each clock gate's enable now
also holds in reset (commit 8006ae8), so the gated registers are clocked
while reset is low.

The bench also judged state before any reset had acted. Its resets now start
high and fall in each test, no check runs before the first reset has reached
the clocks' edges, and the resets run holds both resets from its start
(commit 7dd9d2c). All eleven runs then passed on the RTL from random starts 1
to 3, and gatesim passed at both levels (22 of 22 items at each).

Test pins' nets
---------------

Top-5's whole run passed every check but ``electrical``: 189 pins over the
0.5 ns slew limit at the slow corner, 1.565 ns at worst, all on the tree of
``scan_en``. Timing-driven placement had strung the port through chains of
``inv_1``. The functional constraints hold ``scan_en`` and ``test_mode`` by
case analysis, which takes their nets out of the electrical repair and of
every stage report, so the flow saw nothing. Repair and the electrical
reports now run with the hold lifted (commit 92705e4). Top-6 left three pins
at 0.517 ns in sign-off's extraction, which the flow's own had read under the
limit; the top's electrical repair after the tree now aims 20% under the
limit (top-7).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
     - top-5
     - top-6
     - top-7
   * - Flat setup, slow (ns)
     - -0.032
     - +0.517
     - +0.517
     - +0.498
   * - Flat hold, fast (ns)
     - +0.108
     - +0.109
     - +0.111
     - +0.120
   * - Insertion, slow (ns)
     - 4.559
     - 4.562
     - 5.054
     - 5.065
   * - Skew across both levels, slow (ns)
     - 0.523
     - 0.453
     - 0.405
     - 0.422
   * - Clock-pin slew, typical (ps)
     - 158
     - 138.6
     - 130.0
     - 130.7
   * - Pins over the slew limit, slow
     - 0
     - 189
     - 3
     - 0
   * - Sign-off verdict
     - not run
     - 28 passed, electrical failed
     - 29 passed, electrical failed
     - SIGNOFF PASS, 30 passed

Top-7's whole run (commit 80a2560) ended in SIGNOFF PASS::

    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed, 1418 s
    PASS  levels       1 of 1 items passed
    figures: bench_pulse_cycles=528 ... power_mw=157.2 period_ns=12.5
             setup_slack_ns=0.62576 hold_slack_ns=0.085235
    SIGNOFF PASS bpa_top: 30 passed

By the lanes' timing views, setup is +0.626 ns and hold +0.085 ns; clock-pin
slew 130.7 ps, IR drop 0.52%, lines 100% and branches 99.7% covered, 30 of 30
mutants and 19 of 20 control mutants caught. The one control survivor (the
pulse counter counting outside a pulse) is equivalent, since the counter is
read only within a pulse and restarts in its first cycle; that reasoning was
not checked by a tool. Its record is the top's row of ``signoff.csv``.

The lane's whole run on the build of 92705e4 ended in SIGNOFF PASS
(27 passed, with --record): setup +0.760 ns, hold +0.094 ns, clock latency
1.450 ns, clock-pin slew 135 ps, 528 cycles a pulse, 11.0 mW, lines and
branches 100% covered, 27 of 30 mutants caught. Its record is the lane's row
of ``signoff.csv``. With the bench changes of commit 15d8e11 and the lane's
own bench, its run at commit d15a6e0 on the same build ended in SIGNOFF PASS
with 28 passed, the record compared within 2%, and 30 of 30 mutants and 20 of
20 control mutants caught (96.7% and 95.0% by the top's bench alone).

Insertion at the top grew by 0.5 ns from top-5 to top-6, where only the test
pins' repair changed; the tree stayed under its 6.0 ns limit and its skew
fell, and the cause was not looked into.

The four surviving mutants of the lane and three of the top were answered by
the bench: pulses without contention must take 525 cycles, ``apb_irq`` must
stay low for four ``apb_clk`` edges after an APB reset, and a bench of the
lane alone checks the lane's port contracts against a twin whose free inputs
carry random values. That bench is an extra bench of the lane's sign-off,
which counts for coverage and mutants but not at a release, and sign-off's
gate-level runs do not run it.
