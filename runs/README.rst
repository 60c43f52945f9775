Runs
====

Each row is a run of the flow that decided something. WNS and TNS are setup
slack at the slow corner (ss, 1.60 V, 100 C, maximum RC) and hold is the worst
hold slack at the fast corner (ff, 1.95 V, -40 C, minimum RC), in ns, with 5%
OCV and the specification's uncertainty. Placed figures use ideal clocks and
placement wire estimates; routed figures use extracted parasitics. Area is the
standard-cell area without taps and fill. The record of each run is in the
file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 8 8 8 8 8 12 14

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane-1
     - 2a08b93
     - placed
     - -0.60
     - -0.82
     - -0.01
     -
     -
     - 97,393
     - lane_first_pass.rst
   * - lane-2
     - 2a08b93
     - routed, GDS
     - +0.463
     - 0
     - +0.124
     - 0
     - 0 router, 2 GDS
     - 101,631
     - lane_first_pass.rst
   * - lane-3
     - 19c3a4b
     - routed, GDS
     - +0.263
     - 0
     - +0.095
     - 0
     - 0
     - 103,881
     - lane_first_pass.rst
   * - top-1
     - 19c3a4b
     - routed, GDS
     - +0.235
     - 0
     - +0.107
     - 0
     - 0 router
     - 227,182
     - top_first_pass.rst
   * - top-2
     - f3325b9
     - routed, GDS
     - -0.057
     - -0.116
     - +0.095
     - 0
     - 0 router
     - 227,000
     - top_first_pass.rst
   * - top-3
     - f3325b9
     - routed, GDS
     - -0.155
     - -0.777
     - +0.106
     - 0
     - 0 router
     - 227,000
     - top_first_pass.rst
   * - top-4
     - e16363d
     - routed, GDS
     - -0.032
     - -0.032
     - +0.108
     - 0
     - 0 router
     - 225,499
     - top_first_pass.rst
   * - lane-4
     - 8006ae8
     - routed, GDS
     - +0.517
     - 0
     - +0.090
     - 0
     - 0
     - 102,831
     - first_pass_closure.rst
   * - top-5
     - a753eb2
     - routed, GDS
     - +0.517
     - 0
     - +0.109
     - 0
     - 0 router
     - 236,303
     - first_pass_closure.rst
   * - top-6
     - 92705e4
     - routed, GDS
     - +0.517
     - 0
     - +0.111
     - 0
     - 0 router
     - 237,156
     - first_pass_closure.rst
   * - top-7
     - 80a2560
     - routed, GDS
     - +0.498
     - 0
     - +0.120
     - 0
     - 0 router
     - 232,591
     - first_pass_closure.rst
   * - top-8
     - 7502d8b
     - routed, GDS
     - +0.517
     - 0
     - +0.135
     - 0
     - 0 router
     - 229,720
     - second_pass_closure.rst
   * - lane-5
     - 7057af7
     - routed, ECO, GDS
     - +0.175
     - 0
     - +0.095
     - 0
     - 0
     - 101,954
     - release_1.0.rst
   * - top-9
     - 7057af7
     - routed, ECO, GDS
     - +0.175
     - 0
     - +0.132
     - 0
     - 0 router
     - 234,870
     - release_1.0.rst
   * - eco-1
     - 7057af7
     - ECO on lane-5, 0.2 ns hold margin
     - +0.135
     - 0
     - +0.222
     - 0
     - 0
     - 103,239
     - release_1.0.rst
   * - eco11-7
     - 5a9173c
     - release 1.1 ECO on top-9, signed off
     - +0.175
     - 0
     - +0.128
     - 0
     - 0 router
     - 236,818
     - release_1.1.rst
   * - top-10
     - b5c3347
     - release 1.1 ECO on top-9, signed off
     - +0.175
     - 0
     - +0.128
     - 0
     - 0 router
     - 236,818
     - release_1.1.rst
   * - top12-1
     - 3246319
     - routed, merged RTL at release 1.0's outline
     - +0.175
     - 0
     - +0.126
     - 0
     - 0 router
     - 233,765
     - release_1.2.rst
   * - top12-2
     - 10e8c27
     - routed with spares, skew 0.704 ns
     - +0.183
     - 0
     - +0.105
     - 0
     - 0 router
     - 250,995
     - release_1.2.rst
   * - top12-3
     - c775bc4
     - signed off but antenna, record
     - +0.183
     - 0
     - +0.106
     - 0
     - 0 router
     - 251,490
     - release_1.2.rst
   * - top12-4
     - 14e9d7a
     - signed off, lane reset budget missed
     - +0.183
     - 0
     - +0.112
     - 0
     - 0 router
     - 250,683
     - release_1.2.rst
   * - top12-5
     - 514c013
     - release 1.2 build, signed off
     - +0.128
     - 0
     - +0.108
     - 0
     - 0 router
     - 253,117
     - release_1.2.rst
   * - eco13-1
     - (not committed)
     - patch routed, 42 slew misses
     - +0.981
     - 0
     - +0.105
     - 0
     - 0 router
     - 253,117
     - release_1.3.rst
   * - eco13-2
     - (not committed)
     - patch routed, 37 slew misses
     - +0.981
     - 0
     - +0.105
     - 0
     - 0 router
     - 253,117
     - release_1.3.rst
   * - eco13-3
     - (not committed)
     - patch routed, 17 slew misses
     - +0.981
     - 0
     - +0.105
     - 0
     - 0 router
     - 253,117
     - release_1.3.rst
   * - eco13-4
     - (not committed)
     - patch routed, 9 slew misses
     - +0.981
     - 0
     - +0.105
     - 0
     - 0 router
     - 253,117
     - release_1.3.rst
   * - eco13-5
     - (not committed)
     - patch routed, 3 slew misses
     - +0.981
     - 0
     - +0.105
     - 0
     - 0 router
     - 253,117
     - release_1.3.rst
   * - eco13-6
     - d53db9c
     - release 1.3 patch, signed off
     - +0.128
     - 0
     - +0.108
     - 0
     - 0 router
     - 253,117
     - release_1.3.rst
   * - top13-1
     - f9b4a8e
     - release 1.3 build, signed off (its sign-off step again at 64119dd)
     - +0.128
     - 0
     - +0.108
     - 0
     - 0 router
     - 253,117
     - release_1.3.rst
   * - top13-2
     - 64119dd
     - release 1.3 repeated from a clean clone, signed off
     - +0.128
     - 0
     - +0.108
     - 0
     - 0 router
     - 253,117
     - release_1.3.rst
   * - top14-1
     - b698b0a
     - release 1.4, SRAM and register gates, routed
     - +0.133
     - 0
     - +0.103
     - 0
     - 0 router
     - 253,980
     - release_1.4.rst
   * - top14-2
     - 17f1193
     - with the reset tree, routed; sign-off failed one slew
     - +0.286
     - 0
     - +0.111
     - 0
     - 0 router
     - 249,313
     - release_1.4.rst
   * - top14-3
     - 9ed275e
     - with the spare grid and tap sizing, recorded (rec14); its clean-clone run failed the floorplan check
     - +0.164
     - 0
     - +0.078
     - 0
     - 0 router
     - 269,310
     - release_1.4.rst
   * - top14-4
     - aaf6351
     - with the chains kept off the synchronizers, recorded (rec14b)
     - +0.164
     - 0
     - +0.091
     - 0
     - 0 router
     - 270,104
     - release_1.4.rst
   * - trial15-top
     - 4a57782
     - release 1.4's RTL at 10.0 ns, global route
     - -0.910
     - -73.62
     - not read
     - 0
     - not routed
     - not kept
     - release_1.5.rst
   * - top15-b
     - cf77202
     - release 1.5, drain fixed, routed
     - +0.161
     - 0
     - +0.101
     - 0
     - 0 router
     - not kept
     - release_1.5.rst
   * - top15-g
     - 884ee02
     - top synthesis at high effort, routed
     - +0.143
     - 0
     - +0.116
     - 0
     - 0 router
     - not kept
     - release_1.5.rst
   * - top15-j
     - 1a3cd84
     - budgets from the assembled top, routed
     - +0.163
     - 0
     - +0.104
     - 0
     - 0 router
     - not kept
     - release_1.5.rst
   * - rec15
     - a075fa4
     - recorded at 0388db9; its top's later stages at four threads
     - +0.193
     - 0
     - +0.123
     - 0
     - 0 router
     - 276,702
     - release_1.5.rst
   * - release15-3
     - 5618f6f
     - clean-clone make signoff, the release (release15-1 and -2 the same layouts)
     - +0.193
     - 0
     - +0.121
     - 0
     - 0 router
     - 276,968
     - release_1.5.rst

The top's WNS and TNS from top-2 on are flat figures across both levels,
which include the lanes' own trees. The arbitration cycle model's results, beside the RTL's, are in
model_cycles.rst, and the SRAM pin transitions of top-8 in sram_pin_slew.rst.
Top-5, top-6 and top-7 were rebuilt from their commits to find the cause of
top-6's longer clock tree (second_pass_closure.rst). Lane-5 and top-9 are the
build of release 1.0, made by ``make signoff`` from a clean clone, and eco-1
is the ECO stage run on a copy of lane-5 with a hold margin that the layout
lacks. Eco11-7 is the last of seven runs of release 1.1's ECO on top-9
(release_1.1.rst lists all seven), and top-10 is release 1.1, built by
``make signoff`` from a clean clone on a rebuilt top-9. Top12-1 to top12-5 lead to release 1.2, a new base
of both levels; their WNS is flat across both levels, and top12-5 is the
layout that ``make signoff`` rebuilt from a clean clone for the release. Eco13-1 to eco13-6 are
release 1.3's patch on copies of top12-5's routed top, with the ECO stage's
own timing in the metal-only mode (the lanes as timing views) up to eco13-5
and flat timing for eco13-6, whose content the release built again from a
clean clone (top13-1). Top13-2 is that release's
``make signoff`` repeated uninterrupted at its release commit. Top14-1 to
top14-4 lead to release 1.4, a new base of both levels; top14-4 is the build
that recorded ``runs/signoff.csv``, and the release's clean-clone run rebuilt
the same content. Trial15-top is release 1.4's RTL at 10.0 ns, and top15-b to
release15-3 lead to release 1.5, the 100 MHz grade; rec15 recorded
``runs/signoff.csv`` for it, and release15-3 is the clean-clone run that
declares it. Earlier builds of this release were overwritten, so their area
was not kept.
