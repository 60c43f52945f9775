Release 1.4
===========

Release 1.4 is a new base at both levels that recovers power with clock
gates on the sixteen SRAM clock pins and on idle registers, with a designed
core reset tree and closer spare cells, and the function, pins and outline
of release 1.3. The specification's section Release 1.4 gives the plan,
the estimates and the goals. The figures below come from the build that
recorded ``runs/signoff.csv`` (run rec14b, commit aaf6351, eight threads),
unless another run is named. The clean-clone run that declares the release
is given under Sign-off.

Power of release 1.3
--------------------

Sign-off's power check of release 1.3 (run release-1.3, the release's own sign-off step) gives 157.3 mW on the workload at the
typical corner. Its groups and instance table break that down as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Part
     - Power (mW)
     - Source
   * - SRAM clock pins, 16 pins of the eight macros
     - 35.6
     - the macro's Liberty, 13.8 pJ an edge at each pin whatever ``csb`` is
   * - SRAMs' own power, 6 mW a macro
     - 48.0
     - the specification's figure for the macro
   * - Lanes, 10.68 mW each
     - 42.7
     - the lane's own power check
   * - Clock tree of the top
     - 8.2
     - clock group
   * - Registers of the top
     - 9.4
     - sequential group, 0.55 mW of it in the spare flops
   * - Combinational cells of the top
     - 13.4
     - combinational group, 11.3 mW of it in 9,457 repair buffers
   * - Total
     - 157.3
     -

The repair buffers drive the top's long nets: the pass-through stations'
words, the bank capture flops' words to the lanes, the line loader's words to
the banks, the geometry unit's broadcast, the lanes' outputs to the
accumulators and ``scan_en``. 9.6 mW of their figure is the switching of
those wires, which clock gating does not change. The SRAM clock pins'
figure is the macros' internal power, 4.42 mW a macro, or 2.21 mW a pin.


Sign-off
--------

The verdicts of run release14-2, one ``make signoff`` from a clean clone of
aaf6351 with ``build/`` empty, each sign-off with ``--release``::

    SIGNOFF PASS bpa_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bpa_top: 31 passed; not applicable: frozen, rebuilt, faults
    FAIL top-views
    PASS lane-views, lane-signoff-run, top-signoff-run, top-flat-timing
    PASS top-clock-report-fails, top-reset-report-fails, top-sram-gates-fails
    PASS lane-bench-gates, lane-scan-shift, top-scan-shift, xprop
    PASS lane-check-floorplan, top-check-floorplan, lane-equivalence, top-equivalence
    PASS lane-spare-report, top-spare-report, lane-spare-report-fails, top-spare-report-fails
    PASS lane-lef-check, top-lef-check, revision-cells-all, top-revision-geometry,
         top-revision-geometry-fails
    PASS sram-toggle-rates, sram-toggle-rates-fails, sram-extra-edge-fails,
         sram-gate-assertion-fails, sram-open-assertion-fails, register-gate-assertion-fails,
         register-activity, mutant-equivalence
    PASS top-metal-eco-exercise, top-metal-eco-exercise-frozen, top-metal-eco-exercise-fails
    PASS lane-eco-exercise, top-eco-exercise

The failing step is the top's hand-off read-back at the functional slow
corner::

    FAIL setup func slow: 0.6306 ns read back, 0.6139 ns on the routed database
    FAIL setup func slow final: 0.6306 ns read back, 0.614 ns in the final report

The step stops at that read-back. Run on their own in the recorded build
(``make -k LEVEL=bpa_top handoff-sdc``), the other five read-backs (the
functional fast and typical corners and the shift mode at all three) pass.
The routed DEFs of both levels equal those of rec14b byte for byte. The
metal-only exercise took a margin of 0.093 ns by the plan's rule, wired one
spare buffer in (0 cells added, removed, resized or moved; frozen check
passed), and the 0.25 ns case failed naming the violation.

Runs that decided something
---------------------------

build14-1 (idle-register gates only) and build14-2 (with the SRAM gates and
their placement beside the pins) built both levels from the RTL in about six
minutes. Flat setup was +0.133 ns, and the first power check gave 9.17 mW for
the lane and 87.3 mW for the top with each lane at zero, because the lane's
own report came from a partial run; with the lanes counted it was about
124 mW.

trial14-1, sign-off of build14-2, failed the lane's gate-level runs from all
ones: the read check of ``bpa_sram`` judged its copy of the held write at
time zero, before reset had acted. The check now judges a port 1 read at the
clock edge that takes it, against the write that port 0 holds while its gate
stays shut, and still fails without the extra edge.

build14-3, the first with the reset tree, stopped in the tree stage: with the
SRAM gates' enables on the released reset, synthesis had made the test
multiplexer an inverting mux2i folded into them. The multiplexer is now a
kit cell inside the synchronizer. The rebuilt top met the reset target
(5.099 ns at lane 3) with flat setup +0.286 ns.

trial14-2, sign-off of build14-3, passed DRC, LVS and power (123.21 mW) and
failed the slew check on one net at the slow corner (0.5089 ns against
0.5), which the post-route ECO stage had read under the limit. The stage now
counts slew misses against 0.48 ns at the top and repairs them with its
usual margin.

build14-4 to build14-6 brought the spare cells in. The tap sizing holds the
gates it sizes, which stopped the reset stage from rewiring them (it now
lifts and restores the hold on its sinks); flops that the stage had sized
were taken back by the clock tree stage's setup repair, so flops are left
out of the sizing; and a drain flop that detailed placement moved 121 um from
its global place lay 58.4 um from its group, so the control groups aim at
20 um. With that denser grid the case that removed the group nearest a named
register no longer failed, so the case now removes the group that the good
layout's report names as most needed by the control logic.

rec14 recorded both levels (SIGNOFF PASS, lane 28 checks, top 30). Its top
views failed the hand-off read-back by 41 ps: the router's timer gives
+0.614 ns of setup and the open timer +0.656 ns on the same netlist,
parasitics and constraints, the project's or the hand-off's, with the
difference on one fa_2 carry arc of the geometry unit's adders (0.823 against
0.772 ns at the same slew and load). The hand-off SDC is faithful, the two
timers differ, and the miss stands in ``signoff/pending``.

release14-1, one ``make signoff`` from a clean clone of de5e027 (43
minutes), ended in SIGNOFF PASS at both levels with ``--release`` and passed
36 of its 38 steps. It failed the same read-back, and the top's floorplan
check on scan chain 10, which ended on the APB acknowledge synchronizer's
first stage: the spare grid had moved the ``apb_clk`` group, and the
stitcher orders flops by place alone. The stitcher now trades such a flop
with the nearest one inside the chain (3893136). rec14b rebuilt and recorded
that content (SIGNOFF PASS, top 124.08 mW, setup +0.789 ns, hold
+0.081 ns); its read-back misses by 17 ps (+0.631 ns open timer, +0.614 ns
router's timer, on the geometry unit's adders again).

Power
-----

Sign-off's power check on the workload at the typical corner, release 1.3
(run release-1.3) against release 1.4 (rec14b).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Saved (mW)
   * - SRAM clock pins
     - 35.61
     - 14.65
     - 20.96
   * - SRAMs' own power, 6 mW a macro
     - 48.00
     - 48.00
     - 0
   * - Lanes, four
     - 42.72
     - 36.67
     - 6.05
   * - Clock tree of the top
     - 8.19
     - 7.13
     - 1.06
   * - Registers of the top
     - 9.38
     - 4.63
     - 4.75
   * - Combinational cells of the top
     - 13.44
     - 12.99
     - 0.45
   * - Total
     - 157.34
     - 124.08
     - 33.26

The goals were at most 147.0 mW at the top and 10.68 mW a lane; release 1.4
takes 124.08 mW and 9.17 mW. The top's clock gates take 0.55 mW themselves
and the lane's 0.32 mW. Every SRAM figure is an estimate, since the macro has
only a typical Liberty.

Each gate's estimate against its measured saving, the register groups from
the flops' power in the two instance tables and the SRAM pins from the
macros' own power:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Gates
     - Estimate (mW)
     - Measured (mW)
   * - Line banks' clock pins, eight
     - 13.04
     - 13.02
   * - Accumulators' clock pins, eight
     - 7.95
     - 7.94
   * - Drain pixel store
     - 1.17
     - 1.15
   * - Drain capture registers
     - 0.37
     - 0.36
   * - Drain pairing word and pixel counters
     - 0.18
     - 0.19
   * - Gather bank capture flops
     - 0.33
     - 0.33
   * - Geometry record terms, lane terms, operand, output, products
     - 2.00
     - 2.01
   * - Registers' request, read data, geometry data and fields, sequencer tile limit
     - 0.72
     - 0.74
   * - Lane return buffer context and data, per lane
     - 1.25
     - 1.20

The drain's output register was left with its multiplexer (its enable needs
``img_ready``, a port with a 6.8 ns budget), so the plan's 0.37 mW row for
the drain's pairing word, pixel counters and output register came to 0.19
mW. The toggle rates of the sixteen macro clock pins against their ports'
accesses are in ``runs/sram_toggle_rates.rst``: every pin's edges are its
accesses, the line banks' twelve or thirteen extra edges and the sixteen
edges in reset.

Reset tree
----------

The tree has 343 buffers (36 buf_16, 104 buf_12, 203 buf_6) in at most 12
levels, and replaces 340 buffers of synthesis and repair. It drives the four
lane pins, 1,792 flop reset and set pins and 38 logic pins.

.. list-table::
   :header-rows: 1

   * - Lane pin
     - Arrival, slow (ns)
     - Arrival, fast (ns)
   * - ``u_lane0/core_rst_n``
     - 4.494
     - 1.615
   * - ``u_lane1/core_rst_n``
     - 3.161
     - 1.080
   * - ``u_lane2/core_rst_n``
     - 4.250
     - 1.517
   * - ``u_lane3/core_rst_n``
     - 5.108
     - 1.853

The target is 6.5 ns and the lane's budget 7.5 ns. Recovery and removal hold
at every core flop: on the tree +7.093 and +10.271 ns of recovery, +1.876 and
+0.651 ns of removal at the slow and fast corners (``doc/reset_report.rst``).

Spare cells
-----------

The top has 207 groups (9.67% of its standard-cell area), 136 of them among
the control logic, and the lane 9 (1.49%). The spare stage sized 441 control
gates for a tap (2,615 um2). On the final layout every control cell lies
within 32.6 um of a group (limit 55 um), every other cell within 248.8 um
(limit 250), and the lane's within 113.8 um (limit 120). 1,337 of 1,392
control outputs meet the tap rule on the final layout; the other 55 are
gates that repair added or resized after the spare stage, or whose loads grew
with routing. Without the group most needed by the control logic, a control
cell would lie 211.1 um from a group, and the report fails.

Timing, release 1.3 against release 1.4
---------------------------------------

Flat timing across both levels (ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, functional, slow / fast
     - +0.128 / +3.887
     - +0.164 / +3.856
   * - Hold, functional, slow / fast
     - +0.433 / +0.108
     - +0.448 / +0.091
   * - Setup, shift, slow / fast
     - +13.364 / +17.673
     - +14.800 / +18.144
   * - Hold, shift, slow / fast
     - +0.433 / +0.108
     - +0.448 / +0.091
   * - Insertion, slow
     - 4.317
     - 4.115
   * - Skew, slow / fast
     - 0.483 / 0.170
     - 0.416 / 0.158
   * - Hold cells, share of cell area
     - 0.20%
     - 0.66%
   * - Top sign-off setup / hold
     - +1.124 / +0.104
     - +0.789 / +0.081

The worst paths of each mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Release 1.3
     - Release 1.4
   * - Setup, functional, slow
     - lane 3, sine table magnitude to rotator ``q_sin``
     - lane 1, stepper ``range_step[0]`` to ``range_step[39]``
   * - Setup, functional, fast
     - ``img_ready`` to the drain's output register
     - ``img_ready`` to the drain's output register
   * - Hold, functional, slow and fast
     - ``rl_data`` to the loader's bank words
     - the drain's stage valid flag to its gated capture registers
   * - Setup, shift, slow and fast
     - ``core_rst_n`` to the APB side's core reset flag
     - ``core_rst_n`` to the APB side's core reset flag
   * - Hold, shift, slow and fast
     - ``rl_data`` to the loader's bank words
     - the drain's stage valid flag to its gated capture registers

The sixteen gated macro pins arrive among the lanes' and the top's flops
(``doc/clock_report_1.4.rst``). The largest clock-pin slew at the slow corner
is 0.412 ns against the SDC's 0.5 ns, over every register and macro clock
pin, so every gate's output is included; the gates' own outputs read 0.08 to
0.09 ns.

Not run
-------

The lane fetch survivor's port proof (``make lane-fetch-mutant-equivalence``)
ends undecided after 900 s, so that mutant stays a survivor. No gate-level
power was simulated with cell delays, so glitch power is left out, as
sign-off's note says.
