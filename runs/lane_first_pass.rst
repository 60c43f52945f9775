Lane, first pass
================

The lane was taken from its first synthesis to GDS and hand-off views at full
size, 80 MHz and a phasor width of 14. Synthesis gave 9,131 cells (1,363
registers and 7 clock gates) against the statement of work's estimate of
16,000, at every phasor width from 10 (4,777 cells in an untimed trial) to 14.
The width of 14 is the one that comes nearest the estimate, and no logic was
added to reach a size. The core is 734.16 by 269.28 um, sized at 50% from the
scan-swapped cell area with taps, in a die of 1,620 sites (745.2 um) so that
the channels at the top's 775.1 um pitch are 29.9 um.

Placement
---------

The first placement (lane-1) missed by 0.60 ns at the slow corner, on the
phasor table decode of ``bpa_sine_table`` (19 levels of logic between the
address register and the magnitude, 11.5 to 11.9 ns). A second placement with
the ``acc_dout1`` pins laid over the SRAM's ``dout1`` pins gave -0.08 ns on
the same path, which the repair after the clock tree closed.

Clock tree and routing
----------------------

With the stock buffer choice the tree's insertion at the slow corner was
2.03 ns over 5 to 6 levels, against the lane's budget of 1.5 ns. A tree of
``clkbuf_16`` alone, with the slew bounded at 0.23 ns and the clock gates
cloned, gave 3 levels and 1.40 to 1.52 ns. Global routing with the stock layer
adjustments left 1,747 tracks of overflow on met1 and met2, none over real
capacity. Adjustments of 0.3, 0.25, 0.1 and 0.1 reached zero overflow at a
cost of 0.18 ns of slow setup (0.642 to 0.463 ns). Detailed routing ended with
no violations after 6 passes (620, 231, 113, 29, 10, 0).

Sign-off findings
-----------------

The first sign-off run of the layout groups on lane-2 failed two checks::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  drc          fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (443.52, 273.49) in bpa_lane, (439.68, 273.49) in bpa_lane

The lane has no reset synchronizer, so ``test_mode`` was taken off its ports.
Both npc.2 markers lay where an ``and2_0`` abutted a port buffer, so
``and2_0`` joined ``conb_1`` in the cells that keep a site clear on each side
at every legalization. The same checks on lane-3 passed (DRC 0).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, lane-2)
     - Value
   * - Setup slack, slow
     - +0.789 ns
   * - Hold slack, fast
     - +0.096 ns
   * - Clock latency, slow
     - 1.543 ns (budget 1.5 ns)
   * - Clock skew
     - 0.071 ns
   * - Clock-pin slew, typical
     - 139 ps
   * - Power on the workload
     - 10.69 mW
   * - Static IR drop
     - 0.019%
   * - Utilization
     - 53.2%

The lane's insertion counted by sign-off includes the stand-in driver of its
clock port and the wire from the pin to the root, and is 43 ps over the
plan's 1.5 ns budget. From the pin alone the views give 1.34 to 1.46 ns. The
top's tree takes the lane's insertion from its timing view, so the budget is
a planning figure and the targets are judged flat.
