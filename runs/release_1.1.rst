Release 1.1
===========

Release 1.1 adds the pulse overrun interrupt (``PULSE_LIMIT``, bit 3 of
``IRQ_STATUS`` and ``IRQ_ENABLE``) and ``ID`` 0x4250_0101, as a functional
ECO of release 1.0's routed top. It is the build of commit b5c3347, made by
one ``make signoff`` from a clean clone of that commit with ``build/`` empty
(run release-1.1), which rebuilt release 1.0 first and then the ECO on it.
The lane was not changed. A first clean-clone run, of commit 4532ad1,
rebuilt and signed off release 1.0 but failed at the ECO's views: the level
took its list of patched sources from a variable that the Makefile sets only
after the level's settings, so the patched RTL had no rule, where the working
build already held the copies. Commit b5c3347 fixed that, and the rebuild of
the ECO in that first clone then gave the working build's layout byte for
byte.

The patch
---------

``eco/rtl.patch`` changes three files (48 lines added, 15 removed):
the registers gain the limit, the flag, its enable and the once-a-pulse flop,
and the sequencer's running count and the start cycle are brought to them.
``eco/tb.patch`` changes the top bench (367 lines added, 31 removed). The
patched synthesis has 10,709 cells against release 1.0's 10,549.

The cone search found 19 new registers and 18 whose next state changed
(``rdata_q[15:0]``, ``error_q``, ``irq_q``). It copied 224 gates and left
237 released gates dead. The new registers joined chain 8, behind
``u_geometry.pair_q[39]``, and take the clock leaf
``clknet_leaf_54_core_clk``, traced to ``core_clk`` through eight buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - Patch (``13_patch``)
     - 243
     - 237
     - 109
     - 47
     - 893
   * - Repair (``14_repair``)
     - 89
     - 0
     - 51
     - 3
     - 347
   * - Sign-off's frozen figures, against release 1.0
     - 332
     - 237
     - 108
     - 48
     - 1,240

The repair added 89 buffers for slew on the copied cones' long wires and
no hold cell. Sign-off's goals allow 410 cells added and 1,390 nets rerouted.

Runs of the ECO
---------------

Seven runs of the two stages led to the release build. Each was judged on
the change reports and, from eco11-5 on, a whole sign-off of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Seen
     - Cause and fix
   * - eco11-1
     - 327 cells from the patch and 225 from the repair (552), against
       the goal of 410 set from this run's cone summary before the repair
       had run; 604 slew violations before the repair.
     - The search copied every net that toggles in fewer than a sixty-fourth
       of the patterns, the address decode included, so new decoders drove
       long wires to the index register. Nets are now matched down to 64
       patterns, and a net from a register, port or macro is taken from its
       buffered copy nearest the patch.
   * - eco11-2
     - 243 and 200 cells (443).
     - The copies, sized by synthesis without wires, broke the slew limit on
       their placed wires. The patch stage now grows them.
   * - eco11-3
     - 96 size steps; the repair left two slew violations and failed.
     - The released drivers that gained loads were left weak, and the sizes
       were judged at the limit, not at the repair's 20% margin. Both are
       now grown, to the margin.
   * - eco11-4
     - The router stopped with DRT-0073 (a pin without access).
     - Grown released cells stayed locked and overlapped their neighbours.
       They are now legalized with the new cells.
   * - eco11-5
     - 243 and 85 cells (328). Sign-off failed parasitics (43 nets with
       partial parasitics), power and IR (a net not found), and
       ``make patched-scan-shift`` failed chain 8.
     - The new registers were named without the database's escaped
       brackets. Their resets came from the core reset synchronizer ahead
       of its scan bypass, because the search held ``test_mode`` low and
       took the two nets as equal. ``test_mode`` is now free in the search.
   * - eco11-6
     - Sign-off failed clocks: 194.8 ps of slew at the typical corner on the
       new registers' clock pins, against 150 ps.
     - The leaf's clkbuf_8 drove 30 sinks instead of 11. The patch stage
       grows the leaf's buffer to clkbuf_16.
   * - eco11-7
     - SIGNOFF PASS (31 checks) with ``--record``; 332 cells added and 1,240
       nets rerouted.
     - Recorded in runs/signoff.csv.

Between eco11-5 and eco11-6, ``make LEVEL=bpa_top_eco flat-timing`` began
the whole flow on the patched netlist in the ECO's folder, because flat
timing's prerequisites named the top's final stage before the ECO level had
renamed it. It was stopped at the clock tree and its outputs removed, and the
level now names its final stage before it reads the top's rules. The
netlist that it wrote over the ECO's own was also removed and rebuilt.

Sign-off
--------

The verdicts of run release-1.1, each with ``--release``, and the steps of
``make signoff`` (60 minutes in all)::

    SIGNOFF PASS bpa_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bpa_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS bpa_top_eco: 32 passed; not applicable: rebuilt, faults
    PASS top_eco-flat-timing
    PASS top_eco-patched-scan-shift
    PASS top_eco-patched-xprop
    PASS top_eco-check-floorplan
    PASS top_eco-lane-views-check
    PASS top_eco-lane-views-check-fails
    PASS top_eco-lef-check
    PASS top_eco-patch-clock-fails

Every step of release 1.0 passed as well. The ECO's sign-off gave setup
+1.109 ns, hold +0.129 ns, static IR drop 0.51%, power 154.6 mW, coverage of
100% of lines and 99.7% of branches, and mutants 30 of 30 over all modules
and 19 of 20 in control logic (survivor 90, as at release 1.0).

Before and after
----------------

Flat timing across both levels, with extracted parasitics, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, functional, slow
     - +0.175
     - +0.175
   * - Hold, functional, slow
     - +0.412
     - +0.398
   * - Setup, functional, fast
     - +3.895
     - +3.919
   * - Hold, functional, fast
     - +0.132
     - +0.128
   * - Setup, shift, slow
     - +14.043
     - +14.056
   * - Hold, shift, slow
     - +0.558
     - +0.558
   * - Setup, shift, fast
     - +17.920
     - +17.943
   * - Hold, shift, fast
     - +0.142
     - +0.142
   * - Insertion, slow / fast
     - 3.644 / 1.354
     - 3.644 / 1.354
   * - Core-domain skew, slow / fast
     - 0.492 / 0.173
     - 0.492 / 0.173
   * - Hold cells, share of cell area
     - 0.14%
     - 0.13%

Sign-off of the top: setup +1.109 ns in both releases, hold at the fast
corner +0.132 ns in 1.0 and +0.132 ns in 1.1 (+0.129 ns over every group),
clock-pin slew 132.2 and 132.3 ps, power 154.5 and 154.6 mW. Chain 8 grew
from 1,433 to 1,452 flops; chains 9 and 10 keep 1,433 and 91.

Frozen check of release-1.1 against release 1.0's routed top::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 285 changes
            note: clock_tree: frozen.except allows 20 changes
    figures: cells_added=332 cells_removed=237 cells_resized=108 cells_moved=48 nets_rerouted=1240

What was not run
----------------

- The project's own equivalence target (``make equivalence``) checks the
  stitched netlist of the placement flow, which the ECO does not have. The
  ECO's netlist is proved equal to the patched synthesis by sign-off's
  equivalence check, and compared with the patched RTL by its random runs.
- The hand-off SDCs cover the slow and fast corners only, as in release 1.0.
- The floorplan checks read the ECO's layout with its fillers and signal
  wires taken out (``build/bpa_top_eco/14_repair.placed.def``), since their
  utilization target counts cells over the core and their layer check does
  not read routed wires; sign-off judges the routing.
- The lane was not rebuilt or signed off anew for 1.1: its views are
  compared with release 1.0's digests (the GDS with its dates masked), and
  its sign-off of the same run stands.
- The bench cannot see the start cycle of a pulse at the ports. The
  overrun's cycle is checked exactly only through a pulse at the limit and at
  the limit less one; the rise of ``apb_irq`` is checked within a window of
  about 25 core cycles.
