# jonzac-bpa

A SAR back-projection accumulator in sky130 (sky130_fd_sc_hd with
sky130_sram_macros) at 100 MHz, whose views also serve an 80 MHz chip. Each range-compressed line adds its
contribution to a tile of 1,024 pixels: four lanes step through 256 pixels
each, fetch and interpolate two range bins, rotate by the range phase and
accumulate 32-bit I and Q in their own SRAM. The block is a two-level
hierarchy: the top `bpa_top`, with eight 512 x 32 SRAMs, and four copies of
the hardened lane `bpa_lane`.

![bpa_top, release 1.5, routed](doc/bpa_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst). The tools that each
step uses are listed in [tools/README.rst](tools/README.rst).

## Releases

| Release | Commit | Content | Rebuilt by |
|---|---|---|---|
| 1.5 | `5618f6f` | new base at both levels for a 100 MHz grade: release 1.4's function cycle for cycle, pins and outline, the image drain's `img_ready` paths restructured, the flow closed at 10.0 ns; `ID` 0x4250_0105; the same views at 12.5 ns for 80 MHz | `make signoff` in a clean clone of that commit |
| 1.4 | `aaf6351` | new base at both levels that recovers power: clock gates on the SRAM clock pins and idle registers, a designed core reset tree, closer spare cells; `ID` 0x4250_0104, release 1.3's function, pins and outline | `make signoff` in a clean clone of that commit |
| 1.3 | `64119dd` | `CTRL.HALT_ON_ERROR` and `ID` 0x4250_0103, as a metal-only ECO of release 1.2's top on its spare cells | `make signoff` in a clean clone of that commit (rebuilds 1.2 first); one such run passed every step (run release-1.3-repeat) |
| 1.2 | `b6dbe09` | new base at both levels: release 1.1's change in the RTL, spare cells, a revision field set by metal, release 1.0's outline and pins | `make signoff` in a clean clone of that commit |
| 1.1 | `b5c3347` | pulse overrun interrupt, as a functional ECO of release 1.0's top | `make signoff` in a clean clone of `b5c3347` (rebuilds 1.0 first) |
| 1.0 | `7057af7` | first release; RTL frozen at `8006ae8` | `make signoff` in a clean clone of `7057af7` |

## Status

Release 1.5 is commit `5618f6f`, a 100 MHz speed grade. One `make signoff` from a clean clone of `5618f6f`, with `build/` empty (run release15-3), built both levels from the RTL and ended in **SIGNOFF PASS** with `--release` at the lane and at the top, the period and power goals and the record included. 42 of its 43 steps passed (46 minutes at eight threads). The one that failed is flat timing's lane budget check: the lane's request outputs keep 0.253 ns above what the assembled top needs after their pins, where the specification keeps 0.3 ns; every other check of flat timing passes, and the miss stands in `signoff/pending`. So release 1.5 is signed off by `signoff` at both levels at 100 MHz, but not in full: one of the project's own checks misses. The figures below come from that run, whose layouts equal those of the earlier clean-clone runs of `7c49637` and `c557326` (release15-1 and release15-2) byte for byte ([runs/release_1.5.rst](runs/release_1.5.rst)). Later commits change only documents and records.

The core clock is 10.0 ns in functional mode at both levels, with release 1.4's function at every port: the locked testbench, unchanged, passes at 10.0 ns in sign-off at both levels and at 10.0 and 12.5 ns in `make bench-all`. Only the image drain's RTL changed, so that `img_ready` selects between values computed from registered state; it is proved equal to release 1.4's from its reset (`make unit-equivalence`). The geometry unit and the lane keep release 1.4's RTL and close through the flow: synthesis at high effort at the top, repair margins at each stage, the lane's request outputs budgeted at 8.2 ns through a buf_4, and a bound on the top's clock wires. The same layout timed flat at 12.5 ns passes every check of flat timing, for the 80 MHz grade.

The top takes 142.94 mW on the workload at 100 MHz with its lanes (goal 148.0 mW; release 1.4 124.08 mW at 80 MHz) and a lane 11.45 mW (goal 12.0 mW). At 80 MHz the same layout takes 124.1 mW at the top with the lanes at their own 80 MHz power of 9.18 mW (sign-off's power-only run gives 133.24 mW, counting each lane at its 100 MHz run). Every SRAM figure is an estimate, since the macro has only a typical Liberty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 10.0 ns (goal `period_ns` at both levels), flat setup at least +0.10 ns | +0.193 ns flat; +0.423 ns top, +0.340 ns lane | flat timing; sign-off slack |
| 80 MHz grade, setup | 12.5 ns, every check of flat timing | +2.693 ns flat, every check passed | `make LEVEL=bpa_top flat-timing-80` |
| Hold, fast corner | 0 | +0.121 ns flat; +0.105 ns top, +0.092 ns lane | flat timing; sign-off slack |
| Scan shift at 20 MHz | 50 ns | +14.401 ns setup, +0.121 ns hold | flat timing, shift |
| Pulse length on the workload | at most 700 cycles | 655 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 4.368 ns, gated SRAM pins included | flat timing |
| Core-domain skew, both levels | at most 0.7 ns | 0.504 ns slow, 0.166 ns fast, at every flop and the sixteen gated macro pins | flat timing |
| Hold buffers | under 8% of cell area | 0.59% | flat timing |
| Clock-pin slew | 0.5 ns slow (SDC), 150 ps typical (sign-off) | 0.379 ns slow at the top's pins; 133.5 ps top, 145.6 ps lane typical | flat timing; sign-off clocks |
| Power on the workload (goals) | 148.0 mW top, 12.0 mW lane, at 100 MHz | 142.94 mW, 11.45 mW | sign-off power |
| Core reset at the lane pins | at most 5.5 ns slow; lane budget 6.5 ns | 4.736 ns latest (lane 3); recovery and removal met at every core flop | `make LEVEL=bpa_top flat-timing`, [doc/reset_report.rst](doc/reset_report.rst) |
| Lane budgets | at least 0.3 ns above what the top delivers, late side | 0.253 ns at the request outputs (missed, `signoff/pending`), 0.332 ns or more elsewhere | flat timing's budget check |
| Outline | about 1.6:1, release 1.0's | 1.593 (3,488.18 x 2,189.6 um), lane 745.2 x 280.16 um, pins as release 1.0 | sign-off figures, `make lane-lef-check top-lef-check` |
| Die area (goal) | 7,720,000 um2 top, 211,000 um2 lane | 7,637,719 um2, 208,775 um2 | sign-off figures |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | 0.45% top, 0.016% lane | sign-off ir |
| Coverage | 90% of lines and branches | top 100% and 99.5%, lane 100% and 100% | sign-off coverage |
| Mutants caught, all and control draws | 85% and 70% | top 100% and 90%, lane 93.3% and 95% by the top's bench alone (100% and 100% with the lane's own bench) | sign-off mutants |
| Spare cells, farthest cell from a group | 55 um in the control logic, 250 um top, 120 um lane | 22.5 um, 248.8 um (229 groups, 10.25% of cell area), 113.4 um (9 groups, 1.45%) | `make LEVEL=bpa_top spare-report`, `make LEVEL=bpa_lane spare-report` |
| Tap rule on the final layout | every control output within 0.5 ns with a 55 um tap | 1,485 of 1,485 | `make LEVEL=bpa_top spare-report` |
| Lane cells | at most 18,200 | 9,130 (synthesis) | sign-off figures |
| Top cells | at most 21,000 | 10,183 (synthesis) | sign-off figures |

The top's control survivors are mutant 93, the pulse counter counting outside a pulse (release 1.4's 91), which `make mutant-equivalence` proves invisible under the lanes' port contract, and mutant 97, a return-buffer context gate of a lane opened without a pixel on offer (release 1.4's 95), a power-only change whose port proof (`make lane-fetch-mutant-equivalence`) the checker leaves undecided. The lane's draws are judged by the top's bench with the lane in place; at a release that bench alone counts, and it leaves the lane's mutants 12, 29 and 92 (`ctl_busy` held low, a shadow coefficient without its reset, a shadow write enable held high), as it did on release 1.4's RTL, while the lane's own bench catches them.

`ID` reads 0x4250_0105, drawn by the revision geometry. The clock report of release 1.5 is [doc/clock_report_1.5.rst](doc/clock_report_1.5.rst), and the edge rates of the macro clock pins at 100 MHz are in [runs/sram_toggle_rates.rst](runs/sram_toggle_rates.rst). Release 1.4 stays rebuilt by its own commit.

## Hand-off views

`make LEVEL=bpa_top views` writes the top's views, and builds the lane's views before it. Each timing view and SPEF is written in a session with only its own corner loaded. The SDCs hold plain numbers and commands, with no helper, and each is read back on the views alone (`make LEVEL=... handoff-sdc`).

| View | Top | Lane |
|---|---|---|
| GDS | `build/bpa_top/views/bpa_top.gds` | `build/bpa_lane/views/bpa_lane.gds` |
| Abstract LEF | `build/bpa_top/views/bpa_top.lef` | `build/bpa_lane/views/bpa_lane.lef` |
| Netlist | `build/bpa_top/views/bpa_top.v` | `build/bpa_lane/views/bpa_lane.v` |
| Liberty, slow, typical, fast | `build/bpa_top/views/bpa_top_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` | `build/bpa_lane/views/bpa_lane_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` |
| SPEF, slow, typical, fast | `build/bpa_top/views/bpa_top_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` | `build/bpa_lane/views/bpa_lane_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` |
| SDC, functional, slow, typical and fast | `build/bpa_top/views/bpa_top_func_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc` | `build/bpa_lane/views/bpa_lane_func_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc` |
| SDC, scan shift, slow, typical and fast | `build/bpa_top/views/bpa_top_shift_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc` | `build/bpa_lane/views/bpa_lane_shift_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc` |

To move from release 1.4 to 1.5, chip integration swaps every view of both levels. The outline, the pins and their order, the clocks and the supplies are release 1.0's (`make lane-lef-check top-lef-check`), so the chip's floorplan and routes to the block stay. Software reads `ID` 0x4250_0105; the function is release 1.4's at every port. The SDCs are written at 10.0 ns; an 80 MHz chip times the same views at 12.5 ns, with the core period, the one-period crossing bounds and the scan ports' half period moved. The scan chains follow the 1.5 netlists. [doc/integration.rst](doc/integration.rst) gives the power, the reset budget and what else changed.

## Closed and open

Closed at release 1.5:

- the placed trial of release 1.4's RTL at 10.0 ns at both levels with its table of path classes, and the plan's fixes by class written before the RTL changed (runs/release_1.5.rst, the specification's section Release 1.5);
- the goals in both configurations written before any run of release 1.5's RTL (`period_ns` 10.0, `power_mw` 148.0 and 12.0, flat setup +0.10 ns in flat timing), all met;
- the image drain's `img_ready` paths from -0.914 ns to +0.420 ns, the drain proved equal to release 1.4's (`make unit-equivalence`, failing case `make unit-equivalence-fails`);
- the lane budgets derived again for 10.0 ns from the assembled top, and a budget check that fails where the late side keeps less than 0.3 ns (its failing case in `make LEVEL=bpa_top clock-report-fails`); every group keeps it but the request outputs (below);
- the reset tree's target of 5.5 ns at the lane pins and the lane's reset budget of 6.5 ns;
- release 1.4's hand-off read-back miss checked against the kit's table; the router's timer added a term for inputs that carry one signal, so the read-back's reference figures are timed on the kit's cell delays alone, and all read-backs pass within 5 ps;
- the tap rule held on the final layout at every control output, and the spare report fails on a miss;
- finding S1 of the design review: the lane bench's runs keep their own 12.5 ns period, with the mutant run that failed before and passed after;
- the 80 MHz grade: flat timing at 12.5 ns passes every check, and its power comes from power-only sign-off runs at 12.5 ns (`make LEVEL=bpa_lane power-80`, `make LEVEL=bpa_top power-80`).

Open and limits:

- the lane's request outputs (`gq_*`) keep 0.253 ns above what the assembled top needs after their pins, where the specification keeps 0.3 ns, so flat timing's budget check fails on them (`signoff/pending`); what the top needs there follows the lane's own timing view and moved from 7.41 to 8.02 ns between this release's layouts, and a budget of 8.3 ns (0.284 ns) and top repair margins of 0.7 ns (0.299 ns) did not reach it; the flat path meets in one cycle;
- a layout stage's stamp leaves out the thread count, so a stage that a run at another count rebuilt keeps its stamp: the build that recorded `runs/signoff.csv` (rec15) had its top's stages from detailed placement on built at four threads, and the clean-clone run's layout differs from it within the record's tolerance;
- the top's power-only run at 12.5 ns counts each lane at its 100 MHz power, so its 132.71 mW is over the 123.6 mW that the lanes' own 80 MHz runs give;
- the RTL fixes of the geometry unit and of the lane's interpolation and rotation were built, measured and left out (runs/release_1.5.rst), so those units keep release 1.4's structures and close through synthesis effort and repair margins;
- the lane fetch survivor 97 (release 1.4's 95) has no decided proof;
- the metal-only mode repairs hold only and refuses an endpoint whose net climbs above met3; its exercise on release 1.5's top takes the margin 2 ps above the routed top's worst hold slack, a rule set before the first build;
- the router step gives an extended net one branch from one tap;
- the project's equivalence of a routed netlist holds from a reset of both domains, and the drain's unit equivalence from its reset;
- the halt coincidence probe runs only in make's bench runs;
- the top's routing blockages over the revision slots are streamed into the GDS on the blockage datatypes of met3 and via2;
- the SRAM has only a typical Liberty, so every figure at its pins is an estimate, and its address pins are held to the SDC's slew limit in place of their own 0.04 ns;
- steps above 1.25 bins a pixel are not supported;
- the lane's own bench is an extra bench of the sign-off and doesn't count at a release (`make lane-bench-gates` runs it on the routed lane);
- sign-off's RTL comparison settles some compare points at each level by random cycles rather than by proof;
- a hand-off SDC's port delay holds the clock path that the port's worst path shares with the reference register, so another path through the same port can read a few ps more pessimistic than with the project's constraints;
- the lane budgets are compared in the functional mode only, and `ctl_busy` is unconstrained at the top, which reads it only in a testbench assertion;
- only one spare group, two flops, is on `apb_clk`;
- sign-off's full run was made at 10.0 ns only; the 80 MHz grade has flat timing and power-only runs.

## Building

The project needs the sign-off command `signoff` (installed at
/opt/signoff), the PDK at `$PDK_ROOT` and the tools listed in
tools/README.rst. `build/` holds every result and is not committed. The
layout repeats exactly only at a fixed thread count, which is eight unless
`THREADS` is given.

| Command | Does |
|---|---|
| `make LEVEL=bpa_lane views` | the lane from RTL to GDS and its hand-off views |
| `make LEVEL=bpa_top views` | the top to GDS and its views (builds the lane first) |
| `make LEVEL=bpa_top eco` | the layout to the ECO stage, the database that views and sign-off read |
| `make LEVEL=bpa_top handoff-sdc` | the hand-off SDCs and their read-back on the views |
| `make LEVEL=bpa_top handoff-sdc-fails` | the read-back on two damaged SDCs, which must fail |
| `make LEVEL=bpa_lane eco-exercise` | the ECO on a copy of the lane with a 0.2 ns hold margin |
| `make LEVEL=bpa_top eco-exercise` | the full-mask ECO on a copy of the top with a 0.2 ns hold margin |
| `make LEVEL=bpa_top metal-eco-exercise` | the post-route ECO stage's metal-only mode on a copy of the routed top (`metal-eco-exercise-fails` with a margin that the spares cannot meet) |
| `make LEVEL=bpa_top revision-geometry` | each revision bit's jumper and slot in the final layout (`revision-geometry-fails` on a bad one) |
| `make revision-cells NETLIST=...` | the eight tie cells of the revision, by name and load (`revision-cells-all` on the three top netlists) |
| `make LEVEL=... spare-report` | the spare cells of a level and the farthest cell from a group (`spare-report-fails` on damaged layouts) |
| `make LEVEL=... lef-check` | the abstract against release 1.0's pin table (`lef-check-fails` on a moved pin and a changed outline) |
| `make LEVEL=... equivalence` | the stitched netlist of a level proved equal to the RTL |
| `make halt-assertion-fails` | the halt runs on three broken register files, where the design's assertions must fire |
| `make halt-coincidence` | the halt run with the probe of the registers, which confirms that its trials met the cycle of a `CTRL` write (`halt-coincidence-fails` on late trials) |
| `make sram-toggle-rates` | each SRAM clock pin's edges on the workload against its port's accesses (`sram-toggle-rates-fails` on a lost count and an ungated pin) |
| `make sram-extra-edge-fails sram-gate-assertion-fails sram-open-assertion-fails` | the SRAM gates' design assertions on broken copies (extra edge removed, each enable tied high, gates shut in reset), where they must fire |
| `make register-gate-assertion-fails` | the register gates' design assertions on five broken copies, where they must fire |
| `make register-activity` | each gated register group's idle share on the top's and the lane's workloads |
| `make LEVEL=bpa_top reset-report-fails` | the reset report on a late lane pin and a failed removal, which it must refuse |
| `make lane-fetch-mutant-equivalence` | the port proof of the lane fetch survivor, with its failing case (undecided) |
| `make bench-revision-fails` | the bench with the other revision's define, which must fail |
| `make overrun-assertion-fails` | the overrun test on two broken register files, where the design's assertions must fail |
| `make LEVEL=bpa_top flat-timing` | flat timing at 10.0 ns, the clock report, the reset report and the lane budgets across both levels |
| `make LEVEL=bpa_top flat-timing-80` | the same flat timing of the layout at 12.5 ns, the 80 MHz grade |
| `make LEVEL=bpa_lane power-80`, `make LEVEL=bpa_top power-80` | sign-off's power check alone at 12.5 ns (`-D grade=80mhz`) |
| `make unit-equivalence` | each unit that release 1.5 changed proved equal to its release 1.4 source (`unit-equivalence-fails` on a changed bit) |
| `make LEVEL=... timing STAGE=... TIMING_SCRIPT=flow/path_classes.tcl` | a stage's setup paths by path class, for `scripts/path_classes.py` (`path-classes-fails` on an unread line) |
| `make LEVEL=bpa_top clock-report-fails` | the report generators on damaged figures, which must fail |
| `make LEVEL=bpa_top scan-shift` | shifts patterns through every scan chain of the netlist |
| `make xprop` | the four-state reset check of the RTL |
| `make bench-all` | every run of both testbenches in four states, the top's at the design's 10.0 ns and at 12.5 ns, the lane's at its runs' 12.5 ns |
| `make model-check` | the cycle model against the RTL's directed geometry runs |
| `make mutant-equivalence` | the proof of the top's surviving control mutant |
| `make lane-bench-gates` | the lane's own bench on the routed lane netlist |
| `make signoff` | both levels from a clean checkout, `signoff run --release` at each, and the project's own checks |
| `make ci` | what CI runs (the test command) |

The test command is `bash .ci/run`, which runs `make ci`.
