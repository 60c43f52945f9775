Release 1.3
===========

Release 1.3 adds ``CTRL`` bit 1 ``HALT_ON_ERROR`` and reads ``ID``
0x4250_0103. It is a metal-only change of release 1.2's routed top, made
with release 1.2's spare cells: every cell keeps its master and place, the
lane is untouched, and only mcon to met3 change. Release 1.3 is commit
64119dd. It was built by one ``make signoff`` from a clean clone of commit
f9b4a8e with ``build/`` empty (run release-1.3), which built release 1.2 at
both levels from the RTL first; the two commits after it add make
dependencies of release 1.3's sign-off step and nothing else, and that step
was run again in the same build at 64119dd. One uninterrupted ``make
signoff`` of 64119dd was not run. The release 1.3 layout equals that of the
build that recorded ``runs/signoff.csv`` for it (eco13-6, the same content at
eight threads): the ECO's routed DEF is byte for byte the same.

Sign-off
--------

The verdicts of run release-1.3, each with ``--release``, and the steps of
``make signoff``::

    SIGNOFF PASS bpa_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bpa_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL bpa_top_eco (not signed off): 18 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals, record; not applicable: rebuilt, faults
    PASS lane-views
    PASS top-views
    PASS eco-views
    PASS lane-signoff-run
    PASS top-signoff-run
    FAIL eco-signoff-run
    PASS top-flat-timing
    PASS eco-flat-timing
    PASS lane-bench-gates
    PASS lane-scan-shift
    PASS top-scan-shift
    PASS eco-patched-scan-shift
    PASS xprop
    PASS eco-xprop
    PASS lane-check-floorplan
    PASS top-check-floorplan
    PASS eco-check-floorplan
    PASS lane-equivalence
    PASS top-equivalence
    PASS eco-equivalence
    PASS eco-patch-equivalence
    PASS eco-patch-equivalence-fails
    PASS lane-spare-report
    PASS top-spare-report
    PASS eco-spare-use-report
    PASS eco-spare-use-report-fails
    PASS lane-lef-check
    PASS top-lef-check
    PASS eco-top-lef-unchanged
    PASS eco-top-lef-unchanged-fails
    PASS eco-lane-views-check
    PASS eco-lane-views-check-fails
    PASS revision-cells-all
    PASS eco-revision-cells-all
    PASS top-revision-geometry
    PASS top-revision-geometry-fails
    PASS eco-revision-geometry
    PASS eco-mask-compare
    PASS eco-mask-compare-fails
    PASS eco-patch-clock-fails
    PASS eco-patch-route-fails
    PASS eco-metal-eco-exercise
    PASS eco-metal-eco-exercise-frozen
    PASS eco-metal-eco-exercise-fails
    PASS lane-eco-exercise
    PASS top-eco-exercise

Every step passed but release 1.3's sign-off. Its make rule did not ask for
the patched sources and their synthesis, which no layout stage of the level
reads, so sign-off found neither in the clean build and failed every check
that reads them. Commits f20804b and 64119dd add the dependencies (the
second names the GDS by path) and change nothing else. With them, that step
was run again in the same build, on the same layout, and gave::

    SIGNOFF PASS bpa_top_eco: 32 passed; not applicable: rebuilt, faults

The release 1.3 layout of this run equals that of eco13-6 byte for byte, and
release 1.2's routed top that of the release 1.2 run. The run took 92
minutes. Two earlier starts of it were stopped by hand: the first ran with
no copy of the lock beside the clone, so the lane's lock check was not
applicable, and the second found a sign-off folder that the first's stopped
processes had written into.

ECO runs
--------

The ECO level's stages run on a copy of release 1.2's routed top, rebuilt by
the top's own make. Each run below took the patch through the metal-only
route to the ECO stage, whose timing of both modes at both corners decided
it. The figures are the stage's own, with the lanes' timing views. None of
the runs before eco13-6 was committed; each is described by what its patch
did.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Patch
     - Slew misses, worst
     - Cause
   * - eco13-1
     - the sketch's 11 gates and a flop, each from the nearest free spare of
       its kind (south_0_3, south_0_4 and south_0_5), the nets that it joins
       routed whole
     - 42, 3.20 ns
     - an a31oi_1 driving 390 um to the third group; nor2 and a21oi outputs
       between groups 250 um apart
   * - eco13-2
     - two groups only, ``RUN``'s next state rebuilt in a spare multiplexer,
       the read value cut ahead of its last inverter
     - 37, 1.23 ns
     - the nor3_1 of the overrun term, the or4_1 write enable, the sdfrtp_1
       write data and inter-group nets
   * - eco13-3
     - the write enable rebuilt from its terms, gates grouped by function,
       a group's buf_4 in front of loads beyond 120 um, the overrun flag's
       next state for the event, the read term joined into the a31oi
     - 17, 1.19 ns
     - the write data's only copies on met1 to met3 are a clkbuf_1 and the
       sdfrtp_1; the strong buf_6 and inv_8 copies climb to met4, so the
       route could not rebuild them
   * - eco13-4
     - the router step extends a net by a branch and keeps its wiring, so
       the strong copies are tapped; the line error's buf_4 inverse through
       an xor2
     - 30 router violations, then 9 slew misses at 0.60 ns
     - slivers of met1 on the reset pins of the flops that the scratch
       session lets go for the reset net's branch, so that net is routed
       whole; then the nand2_2 of the index decode, 225 um from its group
   * - eco13-5
     - the index decode moved to the group of the gates on ``RUN``, with its
       buf_4; the gate on ``RUN`` one a21oi; the halt's inverse on an xor2
     - 3, 0.54 ns
     - the halt multiplexer and the write enable's nand2_2, each driving
       250 um to the other group
   * - eco13-6
     - both of those through a buf_4 and an a21oi-and-inv_2 pair
     - 0
     - signed off but for the lane's sign-off, which that build folder
       lacked

Each run's cause and fix
~~~~~~~~~~~~~~~~~~~~~~~~

The first patch followed the plan's sketch, each gate from the nearest free
spare of its kind. The gates spread over three groups, one of them the
``apb_clk`` group 500 um from the registers, and the slow corner's slew
limit of 0.5 ns failed at 42 pins, worst at an a31oi_1 of the read
multiplexer driving 390 um (3.20 ns). Keeping the gates to the two groups
beside the registers (eco13-2) left the small cells of release 1.2 with long
branches: the o21ai_0 of ``RUN``'s next state, the or4_1 of the write enable
and the sdfrtp_1 of each write data bit (up to 1.23 ns). Eco13-3 built those
two terms again in spares from their inputs, gave each group's gates one
function, put a ``buf_4`` in front of loads beyond 120 um, and took the
overrun flag's next state for the overrun event. Its misses sat on the write
data, whose strong copies (a buf_6 and an inv_8) climb to met4 and could not
be routed again without changing met4.

The router step then learned to extend a net: its wiring stays as it is and
a branch joins the new pins to a tap on it (eco13-4). The reset net's branch
failed with 30 router violations, slivers of met1 left on the reset pins of
the flops that the scratch session lets go, so that net is routed whole; the
nand2_2 of the index decode then missed at 0.60 ns on a 225 um branch.
Eco13-5 moved the index decode to the other group with its own ``buf_4``,
made the gate on ``RUN`` a single a21oi and the halt's inverse an xor2, which
left the halt multiplexer and the write enable, each driving the 250 um
between the groups at 0.53 and 0.54 ns. Eco13-6 drives the first through a
``buf_4`` and the second through an a21oi and an inv_2 wired as a buffer, and
has no slew miss. Sign-off passed, but for LVS and the level check, which in
that build folder lacked the lane's own sign-off; with it the run passed and
recorded the figures.

Full-mask hold repair
---------------------

At release 1.2 the post-route ECO stage repaired hold in each mode in a pass
of its own, the shift mode first. On the lane's exercise (a 0.2 ns hold
margin forced on a copy) the shift pass inserted the hold cells hold895 to
hold1131 and the functional pass only hold1132 to hold1152. The functional
setup endpoints that failed afterwards all had shift-pass cells on their
paths:

.. list-table::
   :header-rows: 1

   * - Functional setup endpoint
     - Slack before (ns)
     - Slack after (ns)
     - Shift-pass hold cells on the path
   * - ``u_stepper.g_shadow[3].u_gate.u_cell/GATE`` and 7 more
     - +0.240 to +0.286
     - -0.245 to -0.292
     - hold895, hold1074
   * - ``u_stepper.range[36]/D``
     - +0.163
     - -0.033
     - hold1091

The shift pass, which could not see functional setup, spent it. The stage
now loads every mode's constraints as modes of one session, with a scene for
each mode and corner, and runs hold repair once over all of them; the
timing after the repair is still read mode by mode in sessions of their own.
The lane's exercise then reaches +0.220 ns of hold with +0.126 ns of setup,
and the top's +0.214 ns with +0.979 ns (run release-1.3, ``make
lane-eco-exercise`` and ``top-eco-exercise``). Release 1.2's own ECO stages
have nothing to fix and are unchanged: their outputs are byte for byte
those of release 1.2.

Release 1.2 against release 1.3
-------------------------------

Flat timing across both levels (ns), and sign-off's power on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, functional, slow / fast
     - +0.128 / +3.887
     - +0.128 / +3.887
   * - Hold, functional, slow / fast
     - +0.433 / +0.108
     - +0.433 / +0.108
   * - Setup, shift, slow / fast
     - +13.364 / +17.673
     - +13.364 / +17.673
   * - Hold, shift, slow / fast
     - +0.433 / +0.108
     - +0.433 / +0.108
   * - Insertion, slow / fast
     - 4.316 / 1.597
     - 4.317 / 1.597
   * - Skew, slow / fast
     - 0.483 / 0.170
     - 0.483 / 0.170
   * - Hold cells, share of cell area
     - 0.20%
     - 0.20%
   * - Power, workload, typical
     - 157.35 mW
     - 157.34 mW
   * - Top sign-off setup / hold
     - +1.124 / +0.104
     - +1.124 / +0.104

The patch's paths have room: every setup and hold slack of the top is
release 1.2's, since the worst paths are elsewhere.

Spares and masks
----------------

The patch used 23 of the top's 1,036 spare cells, all in south_0_3 and
south_0_4 (11 and 12): 2 mux2_2, 4 nand2_2, 4 nor2_2, 4 inv_2, 2 a21oi_2,
2 o21ai_2, 2 xor2_2, 2 buf_4 and one sdfrtp_2. Left are 72 of each kind with
one a group, 144 of each with two, and 147 flops. The metal-only exercise
used two more units, on its copy only.

The project's mask comparison, an XOR of each GDS layer of the flat top
(``make eco-mask-compare``)::

    li1.drawing   67/20  held        81 own, 0 after the flat check
    mcon.drawing  67/44  may change  81 polygons, 2.341 um2
    met1.drawing  68/20  may change  105 polygons, 58.878 um2
    via.drawing   68/44  may change  130 polygons, 2.925 um2
    met2.drawing  69/20  may change  140 polygons, 172.274 um2
    via2.drawing  69/44  may change  161 polygons, 6.440 um2
    met3.drawing  70/20  may change  77 polygons, 746.087 um2
    via3, met4, via4, met5 and every base layer: 0
    PASS masks: no held layer differs, changed mcon met1 met2 met3 via via2

The 81 li1 shapes of the new contacts lie inside their pins' li1, so the flat
check finds no difference on li1. The met3 figure includes revision bit 0's
jumper.

Sign-off's frozen check against release 1.2's routed top: ``base_layers``,
placement, clock tree, ports, pins, pin order and outline kept, via3, met4,
via4 and met5 with 0 changes; 0 cells added, removed, resized or moved, and
43 nets rerouted (the patch's 41 and revision bit 0's two) against a goal of
55.

Not run
-------

- The bench's probe that confirms an event meeting a ``CTRL`` write runs only
  in make's bench runs, not in sign-off's bench.
- The metal-only mode's repair of slew and capacitance is not built: no run
  needed it once the patch met the limit.
- No run tried the metal-only exercise with more than four repairs.

Repeat at the release commit
----------------------------

One ``make signoff`` of 64119dd was then run from a clean clone with
``build/`` empty, uninterrupted, beside a copy of the lock as it stood at
release 1.3 (the two limits files), since the lock now also holds release
1.4's testbench (run release-1.3-repeat, 71 minutes at eight threads). Every
one of its 46 steps passed::

    SIGNOFF PASS bpa_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bpa_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS bpa_top_eco: 32 passed; not applicable: rebuilt, faults
    PASS eco-signoff-run
    PASS eco-metal-eco-exercise-frozen
    PASS top-eco-exercise

The routed DEFs of release 1.2's top and of release 1.3 are byte for byte
those of run release-1.3, and the clock reports that the run writes differ
from the committed ones only in the commit that they name. Release 1.3 is
therefore rebuilt by 64119dd's own ``make signoff``.
