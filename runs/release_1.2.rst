Release 1.2
===========

Release 1.2 is a new base revision, built from the RTL by the full flow at
both levels: release 1.1's change merged into the RTL and the bench, spare
groups at both levels, the revision field of ``ID`` in eight tie cells drawn
as metal, and release 1.0's die, core, pins and pin order. It is the build of
commit b6dbe09, made by one ``make signoff`` from a clean clone of that
commit with ``build/`` empty (run release-1.2), in 65 minutes. Its layouts and sign-off figures equal
those of the build that recorded ``runs/signoff.csv`` (the same commit's
content at eight threads): the top's routed DEF is byte for byte the same.

Sign-off
--------

The verdicts of run release-1.2, each with ``--release``, and the steps of
``make signoff``::

    SIGNOFF PASS bpa_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bpa_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS bpa_top_rehearsal: 32 passed; not applicable: rebuilt, faults
    PASS top-flat-timing
    PASS lane-bench-gates
    PASS lane-scan-shift
    PASS top-scan-shift
    PASS xprop
    PASS lane-check-floorplan
    PASS top-check-floorplan
    PASS lane-equivalence
    PASS top-equivalence
    PASS lane-spare-report
    PASS top-spare-report
    PASS lane-lef-check
    PASS top-lef-check
    PASS revision-cells-all
    PASS top-revision-geometry
    PASS top-revision-geometry-fails
    PASS rehearsal-synth
    PASS rehearsal-gds
    PASS rehearsal-revision-geometry
    PASS rehearsal-eco-check-fails
    FAIL lane-eco-exercise

The failing step asks the post-route ECO stage, on a copy of the lane, for a
hold margin of 0.2 ns that the layout does not have. It reached the margin
(fast hold +0.220 ns from +0.101 ns) but its hold buffers left slow
functional setup at -0.292 ns from +0.128 ns, and the stage stopped with
FLW-0031. Release 1.0's lane, with +0.175 ns of setup, passed the same
exercise. It stands in ``signoff/pending``; it is not a sign-off check, and
the lane's sign-off passed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Run
     - Commit
     - Seen
     - Cause and fix
   * - top12-1
     - 3246319
     - The merged RTL at release 1.0's outline and pins: flat setup
       +0.175 ns, skew 0.564 ns slow, insertion 4.316 ns; every macro at
       release 1.0's origin and the pins section of the DEF equal to
       release 1.0's.
     - The die and core had to be fixed: the old floorplan script gave the
       merged netlist a core 0.46 um wider and moved every macro.
   * - top12-2
     - 10e8c27
     - With the spares, flat skew 0.704 ns at the slow corner against
       0.7 ns. The lanes' flops arrived 3.70 to 3.96 ns and the top's
       3.26 to 3.68 ns.
     - The clkbuf_8 at each lane's clock pin added 0.33 ns, where the tree
       now met the lanes' views within 0.07 ns. It was removed
       (``CTS_LANE_BUFFER`` empty): skew 0.399 ns.
   * - top12-3
     - c775bc4
     - Sign-off of the top failed antenna:
       ``net12921 on met2 at u_lane1/dr_pixel[3] (ratio 538.29, at most
       400.00)``, and record (cell area and wire length 7% and 6% over
       release 1.0's row, from the spares).
     - The lane's abstract gave the pin's gate area on met3 only, so the
       router's check read the net at 22 on met3 and nothing on met2. The
       views now give gate areas for every layer, and the top's stages
       follow the abstracts' content (they had not rerun on a changed lane
       LEF). Antenna passed. The record was renewed with ``--record``.
   * - top12-4
     - 14e9d7a
     - With the revision geometry: the top's sign-off passed (30 checks),
       but the lane budget table showed the released core reset at the
       lanes' pins 7.691 ns after their mean arrival, against a budget of
       7.5 ns, and nothing failed.
     - The reset's net was rebuffered through about twenty buffers. The
       lane's own paths from the pin had 2.3 ns to spare, so the lane's
       budget became 8.5 ns in both modes with the pins fixed, and the
       budget check now fails on a lost margin.
   * - top12-5
     - 514c013
     - Lane and top rebuilt: the reset delivered at 5.618 ns (margin
       2.882 ns), the smallest margin 0.099 ns (``gq_*`` outputs, hold);
       flat setup +0.128 ns, hold +0.108 ns, skew 0.483 ns. Sign-off of
       the lane, the top and the rehearsal recorded in
       ``runs/signoff.csv``.
     - The release build.

Rehearsal
---------

The rehearsal stage ``13_revision`` moved ``_14554_/A2`` from
``u_registers.u_revision.low[0]`` to ``high[0]`` and redrew bit 0's met3
jumper. The ECO stage that followed reported ``to_fix none`` and wrote its
inputs unchanged. Frozen check of the rehearsal against release 1.2's routed
top:

::

    PASS  frozen       16 of 16 items passed
            base_layers, placement, clock_tree, ports, pins, pin_order, outline: 0 changes
            layer li1, mcon, met1, via, met2, via3, met4, via4, met5: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The two rerouted nets are ``low[0]`` and ``high[0]``; the read net of bit 0
is ``low[0]`` itself at release 1.2, so the goal's three nets were two. The
whole sign-off of the rehearsal passed (31 checks), with the bench at
0x4250_0103, its own synthesis (10,424 cells) and the top's limits.

Before and after
----------------

Flat timing across both levels with extracted parasitics, and sign-off of the
top and the lane, release 1.1 (run release-1.1) against release 1.2. Times are
in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, functional, slow
     - +0.175
     - +0.128
   * - Hold, functional, slow
     - +0.398
     - +0.433
   * - Setup, functional, fast
     - +3.919
     - +3.887
   * - Hold, functional, fast
     - +0.128
     - +0.108
   * - Setup, shift, slow
     - +14.056
     - +13.364
   * - Hold, shift, slow
     - +0.558
     - +0.433
   * - Setup, shift, fast
     - +17.943
     - +17.673
   * - Hold, shift, fast
     - +0.142
     - +0.108
   * - Insertion, slow / fast
     - 3.644 / 1.354
     - 4.316 / 1.597
   * - Core-domain skew, slow / fast
     - 0.492 / 0.173
     - 0.483 / 0.170
   * - Hold cells, share of cell area
     - 0.13%
     - 0.20%
   * - Top sign-off, setup / hold
     - +1.109 / +0.129
     - +1.124 / +0.104
   * - Lane sign-off, setup / hold
     - +0.415 / +0.086
     - +0.244 / +0.099
   * - Power, top with lanes / one lane (mW)
     - 154.6 / 10.55
     - 157.3 / 10.68
   * - Utilization, top / lane (routed)
     - 45.5% / 53.3%
     - 45.7% / 54.0%
   * - Cells synthesized, top / lane
     - 10,709 / 9,146
     - 10,596 / 9,146
   * - Cells placed, top / lane
     - 22,041 / 9,876
     - 23,252 / 10,013

Sign-off of release 1.2's top by mode and corner, setup and hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - Functional
     - +1.124 / +0.432
     - +3.106 / +0.199
     - +3.899 / +0.104
   * - Scan shift
     - +13.292 / +0.432
     - +16.395 / +0.199
     - +17.629 / +0.104

Spare figures
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of cell area
     - Farthest cell from a group
   * - Top
     - 74
     - 1,036
     - 4.50%
     - 240.3 um (limit 250)
   * - Lane
     - 9
     - 126
     - 1.34%
     - 116.3 um (limit 120)

Each group holds 14 cells (2 inv_2, 2 nand2_2, 2 nor2_2, a21oi_2,
o21ai_2, mux2_2, xor2_2, buf_4, 2 sdfrtp_2 and its conb_1). Scan chains 8 to
10 hold 1,515, 1,516 and 93 flops, and each lane's chains 690 and 691.

What was not run
----------------

- The post-route ECO stage has no metal-only mode; the rehearsal needed no
  repair, so that mode stays to be built with the first fix on the spares.
- The lane budgets are compared in the functional mode only.
- The top's ECO exercise with a forced hold margin of 0.2 ns
  (``make LEVEL=bpa_top eco-exercise``) misses that margin, with and without
  the revision hooks; it is not a sign-off step (the lane's is).
