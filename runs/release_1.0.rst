Release 1.0
===========

Release 1.0 is the build of commit 7057af7, made by one ``make signoff``
from a clean clone of that commit with ``build/`` empty (run release-1.0).
Before it, three things were added to the flow: the hand-off SDCs with their
read-back, the post-route ECO stage, and the clock and budget figures of flat
timing. The last of these showed that the lane's constraints were kinder than
the assembled design on five port groups, and the lane was rebudgeted and both
levels were built and signed off again (runs lane-5 and top-9, which are the
release build). The RTL is unchanged since its freeze at 8006ae8.

Lane budgets
------------

Flat timing of run top-8 measured, at every pin of the four lane copies,
what the top delivers against each port group of the lane's functional
constraints (the definitions are in the integration notes). Five groups
needed more than their budget, although flat setup and hold passed, because
the lanes had slack inside:

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Budget in top-8 (ns)
     - Delivered in top-8 (ns)
     - New budget (ns)
     - Margin in release-1.0 (ns)
   * - ``core_rst_n``
     - input, max
     - 3.0
     - 7.0
     - 7.5
     - 1.919
   * - ``scan_in``, functional
     - input, max
     - 3.0
     - 7.574
     - 8.0
     - 0.353
   * - ``scan_out``, functional
     - output, max
     - 7.0
     - 7.711
     - 8.0
     - 0.382
   * - ``geo_*``, ``ctl_*``, ``dr_*``
     - input, max
     - 3.0
     - 5.716
     - 6.5
     - 0.890
   * - ``gq_*``
     - output, max
     - 9.5
     - 9.950
     - 10.5
     - 1.415
   * - ``acc_dout1``
     - input, min
     - 6.6
     - 6.396 (fast), 5.98 (slow)
     - 5.5
     - 0.912 (fast), 0.548 (slow)
   * - ``ctl_busy``, ``ctl_done``
     - output, max
     - 7.0
     - 6.255
     - 8.5
     - 1.634

The geometry record and the pulse controls leave flops in the top's south
band and reach the farthest lane through up to 14 repeaters, the released
reset goes through the reset buffer tree, and the functional scan ports run
to the top's test pins, whose own budget is half the period. The read data's
earliest arrival is earlier than the falling edge plus the fastest access by
the lead of the SRAMs' clock over the lane's registers. The plan's budget
table, the lane's SDCs and its sign-off port entries took the new figures.

The first rebuild of both levels met the five groups, and the control outputs
then needed 7.72 ns of a 7.0 ns budget, so that budget became 8.5 ns. That
rebuild also showed that the top's layout stages did not follow a changed
lane Liberty view, because their stamps held the views' names and not their
content. They now hold the content (the Makefile's ``FLOW_COMMON``), and the
top was laid out again. Its routed database then had two slew violations at
the slow corner, which the ECO stage mended (below).

ECO stage
---------

``flow/12_eco.tcl`` reads the routed database, extracts both corners, times
each mode in a session of its own and counts slew and capacitance
violations. With nothing to fix it copies the database, DEF and SPEF byte for
byte, so the lane's outputs equal its finish stage's. At the top it found
(the violating pins from the stage's report beside the counts)::

    to_fix electrical
    before max_slew_violations 2          rebuffer501/A, rebuffer458/Y: 0.51 ns against 0.50
    after max_slew_violations 0
    after router_violations 0
    after antenna_violations 0
    instances_added 14
    instances_resized 6
    instances_moved 1
    nets_rerouted 39
    missed none

Worst setup and hold of every mode and corner were unchanged within 1 ps.
``make LEVEL=bpa_lane eco-exercise`` runs the stage on a copy of the lane's
routed database with a hold margin of 0.2 ns, which the layout lacks::

    to_fix hold
    after slow func setup_wns_ns 0.135
    after fast func setup_wns_ns 1.103
    after slow func hold_wns_ns 0.771
    after fast func hold_wns_ns 0.222
    after router_violations 0
    after antenna_violations 0
    instances_added 256
    instances_removed 0
    instances_resized 53
    instances_moved 26
    nets_rerouted 609
    missed none

Run once on the routed database of lane-4 with a setup margin of 3.0 ns, out
of reach, the stage resized 201 cells, reached +0.936 ns, and failed with
FLW-0031 as it must.

Hand-off SDCs
-------------

Each mode's SDC is written for the slow and fast corners and read back by
the timing analyzer in a fresh session on the netlist, SPEF and Liberty
alone. Every figure agreed within the 5 ps tolerance. The largest gap was
3.0 ps at the top (the outputs' setup at the slow corner), and 1.1 ps at the
lane. The top's functional read-back at the slow corner::

    PASS plain func slow: no helper and no reference register
    PASS setup func slow: 0.9468 ns read back, 0.9457 ns on the routed database
    PASS hold func slow: 0.4113 ns read back, 0.4118 ns on the routed database
    PASS inputs max func slow: 1.1458 ns read back, 1.1464 ns on the routed database
    PASS inputs min func slow: 0.5817 ns read back, 0.5820 ns on the routed database
    PASS outputs max func slow: 2.0409 ns read back, 2.0379 ns on the routed database
    PASS outputs min func slow: 0.9769 ns read back, 0.9770 ns on the routed database
    PASS setup func slow final: 0.9468 ns read back, 0.946 ns in the final report
    PASS hold func slow final: 0.4113 ns read back, 0.412 ns in the final report

The read-back fails on a file without the outputs' setup budgets and on one
with a single output budget past the period (``make handoff-sdc-fails``).

Release run
-----------

The run took 33 minutes. Every step of ``make signoff`` passed::

    PASS lane-views
    PASS top-views
    PASS lane-signoff-run
    SIGNOFF PASS bpa_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS top-signoff-run
    SIGNOFF PASS bpa_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS top-flat-timing
    PASS lane-bench-gates
    PASS lane-scan-shift
    PASS top-scan-shift
    PASS xprop
    PASS lane-check-floorplan
    PASS top-check-floorplan
    PASS lane-eco-exercise

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8 and lane-4
     - release-1.0
   * - Flat setup, slow (ns)
     - +0.517
     - +0.175
   * - Flat hold, fast (ns)
     - +0.135
     - +0.132
   * - Sign-off setup, top and lane (ns)
     - +0.810, +0.760
     - +1.109, +0.415
   * - Sign-off hold, top and lane (ns)
     - +0.131, +0.094
     - +0.130, +0.086
   * - Clock insertion, slow (ns)
     - 3.991
     - 3.644
   * - Skew, slow and fast (ns)
     - 0.470, 0.162
     - 0.492, 0.173
   * - Hold cells, share of cell area
     - 0.21%
     - 0.14%
   * - Lane cells, synthesis and placed
     - 9,125, 10,030
     - 9,146, 9,876
   * - Top cells placed
     - 21,400
     - 21,946
   * - Power, top and lane (mW)
     - 155.0, 10.7
     - 154.5, 10.55
   * - Static IR drop, top and lane
     - 0.51%, 0.011%
     - 0.51%, 0.012%

The lane's worst setup path is now inside the lane, from the sine table to
the rotator (+0.175 ns flat). The lane's bench, an extra bench of the
sign-off, does not count at a release, and the lane's own bench alone catches
96.7% of all mutants and 95% of the control mutants there, both above their
bars.

Not run
-------

The ECO's repair branch has run on the lane (hold and setup margins) and on
the top (slew), but not on a database where the router stops at a pin without
access. The lane budgets are compared in the functional mode only. The
typical corner has no hand-off SDC.
