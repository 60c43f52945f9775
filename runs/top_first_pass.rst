Top, first pass
===============

The top was taken from synthesis to GDS on the lane's own abstract and timing
views (run top-1). Synthesis gave 10,335 cells (2,892 registers) with the
lanes as black boxes, against the estimate of 13,000. The routed top holds
21,162 cells, of which 144 are the ``buf_16`` drivers of the SRAM address
pins and most of the rest are port, fanout and long-wire buffers on a die of
3.5 mm.

Outline
-------

The core is sized at 44% from the cell area (120,690 um2), the eight SRAMs
(2,276,324 um2), the four lanes (835,085 um2) and taps at 1.64% of the rows,
which gives 7.51 mm2. At 1.6:1 the core is 3,466.56 by 2,167.84 um and the
die 3,486.8 by 2,189.6 um. Utilization after placement was 45.3%. The lane
came out at 280 um high instead of the plan's 477 um, so the bands between
the macro rows grew: the crossbar band is 381 um and the north band 342 um.

Findings
--------

The first placement read no timing view for the lanes ("LEF master bpa_lane
has no liberty cell"), so every boundary path was untimed. The lane's
Liberty of each corner is now given to each layout session. Placed, the worst
path was the released core reset into lane 3 (+0.07 ns), through 17 buffers
across the die into the lane's 3.0 ns input budget.

The tree builder placed the lanes' clock pins 0.19 ns early at the slow
corner. A ``clkbuf_8`` beside each lane's clock pin brings the lanes' mean
arrival (4.02 to 4.16 ns) to that of the top's flops (4.08 ns). Hanging the
SRAM clock pins on the register tree after the tree was built saved 0.7 ns of
insertion but widened the spread from 0.26 to 0.35 ns, so the SRAMs stay on
the tree.

The stage scripts switched modes by reading the SDCs in turn in one session,
so the functional false hold path on the reset ports carried into shift, and
flat timing showed -0.634 ns of shift hold there. The top's tree and routing
stages now load each mode with its own constraints and repair all four modes
and corners together.

Global routing first overflowed at the mouth of the channel between lanes 1
and 2. A placement density of 0.35 and layer adjustments of 0.15, 0.05, 0.05,
0 and 0 on met1 to met5 gave zero overflow (congestion at most 90% of what the
detailed router can fill). The SRAM's LEF names no FOREIGN cell, so the first
GDS held the macro's abstract; the run-time copy of the LEF now names it and
the GDS holds the full macro.

Flat timing
-----------

``make LEVEL=bpa_top flat-timing`` links both levels' netlists and
parasitics (each lane's SPEF by its instance path) and reads every mode at
both corners::

    slow setup_wns_ns 0.235    slow hold_wns_ns 0.453
    fast setup_wns_ns 3.726    fast hold_wns_ns 0.107
    slow clock_insertion_max_ns 4.288    slow clock_skew_ns 0.385
    fast clock_insertion_max_ns 1.583    fast clock_skew_ns 0.121
    PASS hold cells shift: 0.24% of cell area, limit 8.0%

These are from commit 19c3a4b. The worst hold slack at the fast corner sits
at the 0.1 ns repair margin. The
check was seen to fail with a skew limit of 0.3 ns and an insertion limit of
4.0 ns. These figures rest on the SRAM's typical-only Liberty with a 10%
derate, so the macro-pin figures are estimates.

Clock tree after the register change
------------------------------------

At 0.3 ns the typical-corner clock-pin slew was 175 ps against sign-off's
150 ps; 0.22 ns on the same RTL (commit 76930c0) passed it with +0.263 ns,
4.258 ns and 0.494 ns. Commit f3325b9 then took the reset off the APB response registers, which moved
synthesis, and the tree came out 0.7 ns deeper (top-2): 13 levels to the
drain's flops, insertion 5.087 ns, and flat setup -0.057 ns on ``img_ready``
into ``u_drain.index_q``, whose credit logic takes about 4 ns after the
6.8 ns input budget. A tree of ``clkbuf_16`` alone (top-3) made it worse
(-0.155 ns, skew 0.717 ns over its limit) and was dropped. The slew bound was
then derived from the typical-corner limit: 0.3 ns at the slow corner had
given 175 ps at the typical corner, a ratio of 0.58, so 0.25 ns gives about
145 ps against 150. That run (top-4) has insertion 4.559 ns, skew 0.523 ns
and flat setup -0.032 ns on the same path, with the lanes 0.1 ns later than
the top's flops. The miss stays open: its cause is the depth of the drain's
credit logic behind ``img_ready``.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew bound (ns)
     - Buffers
     - Flat setup (ns)
     - Insertion (ns)
     - Skew (ns)
   * - top-1
     - 0.3
     - clkbuf_16, clkbuf_8
     - +0.235
     - 4.288
     - 0.385
   * - top-2
     - 0.22
     - clkbuf_16, clkbuf_8
     - -0.057
     - 5.087
     - 0.524
   * - top-3
     - 0.22
     - clkbuf_16
     - -0.155
     - 5.324
     - 0.717
   * - top-4
     - 0.25
     - clkbuf_16, clkbuf_8
     - -0.032
     - 4.559
     - 0.523

Not yet run on the top-4 layout: a whole sign-off run. Its layout, timing and
deck groups (DRC passed in 23 minutes) ran on top-1.
