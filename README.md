# jonzac-bpa

A SAR back-projection accumulator in sky130 (sky130_fd_sc_hd with
sky130_sram_macros) at 80 MHz. Each range-compressed line adds its
contribution to a tile of 1,024 pixels: four lanes step through 256 pixels
each, fetch and interpolate two range bins, rotate by the range phase and
accumulate 32-bit I and Q in their own SRAM. The block is a two-level
hierarchy: the top `bpa_top`, with eight 512 x 32 SRAMs, and four copies of
the hardened lane `bpa_lane`.

![bpa_top, release 1.4, routed](doc/bpa_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst). The tools that each
step uses are listed in [tools/README.rst](tools/README.rst).

## Releases

| Release | Commit | Content | Rebuilt by |
|---|---|---|---|
| 1.4 | `aaf6351` | new base at both levels that recovers power: clock gates on the SRAM clock pins and idle registers, a designed core reset tree, closer spare cells; `ID` 0x4250_0104, release 1.3's function, pins and outline | `make signoff` in a clean clone of that commit |
| 1.3 | `64119dd` | `CTRL.HALT_ON_ERROR` and `ID` 0x4250_0103, as a metal-only ECO of release 1.2's top on its spare cells | `make signoff` in a clean clone of that commit (rebuilds 1.2 first); one such run passed every step (run release-1.3-repeat) |
| 1.2 | `b6dbe09` | new base at both levels: release 1.1's change in the RTL, spare cells, a revision field set by metal, release 1.0's outline and pins | `make signoff` in a clean clone of that commit |
| 1.1 | `b5c3347` | pulse overrun interrupt, as a functional ECO of release 1.0's top | `make signoff` in a clean clone of `b5c3347` (rebuilds 1.0 first) |
| 1.0 | `7057af7` | first release; RTL frozen at `8006ae8` | `make signoff` in a clean clone of `7057af7` |

## Status

Release 1.4 is commit `aaf6351`. One `make signoff` from a clean clone of `aaf6351`, with `build/` empty (run release14-2, 41 minutes at eight threads), built both levels from the RTL and ended in **SIGNOFF PASS** with `--release` at the lane (29 checks passed) and at the top (31 checks passed, the power goals and the record included). 37 of its 38 steps passed. The one that failed is the top's hand-off views step: the read-back of the functional SDC at the slow corner gives +0.631 ns of setup in the open timer against +0.614 ns in the router's timer on the routed database, 17 ps apart where 5 ps is allowed, while the router's timer gives +0.614 ns on the same views with the hand-off SDC as well; the other five read-backs pass. That miss stands in `signoff/pending`, so release 1.4 is signed off by `signoff` at both levels but not in full: one of the project's own checks misses. The layouts of that run equal those of the build that recorded `runs/signoff.csv` (rec14b) byte for byte, and the figures below come from it ([runs/release_1.4.rst](runs/release_1.4.rst)). Later commits change only documents and records.

Release 1.4 takes 124.08 mW on the workload at the top with its lanes, against 157.34 mW at release 1.3 and a goal of 147.0 mW, and 9.17 mW a lane against 10.68 mW. The sixteen SRAM clock pins save 20.96 mW (each passes an edge only for an access, the line banks' extra edge after a line or a discard, and reset), and 41 clock gates on idle registers save 4.8 mW in the top's registers, with 1.1 mW more in its clock tree, and 1.5 mW a lane. Every SRAM figure is an estimate, since the macro has only a typical Liberty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 12.5 ns, at least release 1.3's +0.128 ns flat | +0.164 ns flat; +0.789 ns top, +0.312 ns lane | flat timing; sign-off slack |
| Hold, fast corner | 0 | +0.091 ns flat; +0.081 ns top, +0.085 ns lane | flat timing; sign-off slack |
| Scan shift at 20 MHz | 50 ns | +14.80 ns setup, +0.091 ns hold | flat timing, shift |
| Pulse length on the workload | at most 700 cycles | 655 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 4.115 ns, gated SRAM pins included | flat timing |
| Core-domain skew, both levels | at most 0.7 ns | 0.416 ns slow, 0.158 ns fast, at every flop and the sixteen gated macro pins | flat timing |
| Hold buffers | under 8% of cell area | 0.66% | flat timing |
| Clock-pin slew | 0.5 ns slow (SDC), 150 ps typical (sign-off) | 0.412 ns slow at every register and macro clock pin; 135.6 ps top, 140.6 ps lane typical | flat timing; sign-off clocks |
| Power on the workload (goals) | 147.0 mW top, 10.68 mW lane | 124.08 mW, 9.17 mW | sign-off power |
| Core reset at the lane pins | at most 6.5 ns slow; lane budget 7.5 ns | 5.108 ns latest (lane 3); recovery and removal met at every core flop | `make LEVEL=bpa_top flat-timing`, [doc/reset_report.rst](doc/reset_report.rst) |
| Outline | about 1.6:1, release 1.0's | 1.593 (3,488.18 x 2,189.6 um), lane 745.2 x 280.16 um, pins as release 1.0 | sign-off figures, `make lane-lef-check top-lef-check` |
| Die area (goal) | 7,720,000 um2 top, 211,000 um2 lane | 7,637,719 um2, 208,775 um2 | sign-off goals |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | 0.41% top, 0.012% lane | sign-off ir |
| Coverage | 90% of lines and branches | top 100% and 99.7%, lane 100% and 100% | sign-off coverage |
| Mutants caught, all and control draws | 85% and 70% | top 100% and 90%, lane 100% and 100% | sign-off mutants |
| Spare cells, farthest cell from a group | 55 um in the control logic, 250 um top, 120 um lane | 32.6 um, 248.8 um (207 groups, 9.67% of cell area), 113.8 um (9 groups, 1.49%) | `make LEVEL=bpa_top spare-report`, `make LEVEL=bpa_lane spare-report` |
| Lane cells | at most 18,200 | 8,717 (synthesis) | sign-off figures |
| Top cells | at most 21,000 | 9,998 (synthesis) | sign-off figures |

The top's control survivors are mutant 91, the pulse counter counting outside a pulse (mutant 90 of releases 1.0 to 1.3), which `make mutant-equivalence` proves invisible under the lanes' port contract, and mutant 95, a return-buffer context gate of a lane opened without a pixel on offer, a power-only change whose port proof (`make lane-fetch-mutant-equivalence`) the checker leaves undecided. The lane's draws are judged by the top's bench with the lane in place.

`ID` reads 0x4250_0104, drawn by the revision geometry. The clock report of release 1.4 is [doc/clock_report_1.4.rst](doc/clock_report_1.4.rst), with the gated macro pins, and the edge rates of the macro clock pins are in [runs/sram_toggle_rates.rst](runs/sram_toggle_rates.rst).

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

To move from release 1.3 to 1.4, chip integration swaps every view of both levels. The outline, the pins and their order, the clocks and the supplies are release 1.0's (`make lane-lef-check top-lef-check`), so the chip's floorplan and routes to the block stay. Software reads `ID` 0x4250_0104; the function is release 1.3's at every port. The scan chains follow the 1.4 netlists. [doc/integration.rst](doc/integration.rst) gives the power, the reset budget and what else changed.

## Closed and open

Closed at release 1.4:

- release 1.3's patched sources merged into `rtl/` and `tb/`, with `tb/` held equal to the locked bench, and release 1.3's ECO level left at `64119dd`, whose own `make signoff` was repeated uninterrupted from a clean clone (all 46 steps passed, run release-1.3-repeat);
- the sixteen SRAM clock gates with the line banks' extra edge only after a line or a discard, their design assertions on every edge and on the read of a resting write, each seen to fail (`make sram-extra-edge-fails sram-gate-assertion-fails sram-open-assertion-fails`), and the edge rates against the accesses (`make sram-toggle-rates`);
- clock gates on 21 groups of idle registers, their design assertions seen to fail (`make register-gate-assertion-fails`), and their activity (`make register-activity`);
- the power goals in both configurations, met with 22.9 mW and 1.5 mW to spare;
- the designed core reset tree with the lanes' reset budget back at 7.5 ns, its reset report and its failing case (`make LEVEL=bpa_top reset-report-fails`);
- the spare grid among the control logic at 55 um, the tap sizing of its gates, a buf_8 in every group, and the spare report's failing cases;
- the post-route ECO stage's slew count under the limit that sign-off's extraction needs;
- findings P1 to P3 of the design review, each with its test or run.

Open and limits:

- the top's hand-off read-back misses by 17 ps at the functional slow corner: the router's timer gives +0.614 ns of setup and the open timer +0.631 ns on the same views, with either SDC, so the SDC is faithful and the timers differ (`signoff/pending`, runs/release_1.4.rst); sign-off's timing gives +0.789 ns;
- 55 of the 1,392 control-logic outputs miss the tap rule on the final layout, since repair adds and resizes gates after the spare stage; a fix that taps one of them takes the signal at the gate that it drives;
- the lane fetch survivor 95 has no decided proof;
- the metal-only mode repairs hold only and refuses an endpoint whose net climbs above met3; its exercise on release 1.4's top takes the margin 2 ps above the routed top's worst hold slack, a rule set before the first build;
- the router step gives an extended net one branch from one tap;
- the project's equivalence of a routed netlist holds from a reset of both domains;
- the halt coincidence probe runs only in make's bench runs;
- the top's routing blockages over the revision slots are streamed into the GDS on the blockage datatypes of met3 and via2;
- the SRAM has only a typical Liberty, so every figure at its pins is an estimate, and its address pins are held to the SDC's slew limit in place of their own 0.04 ns;
- steps above 1.25 bins a pixel are not supported;
- the lane's own bench is an extra bench of the sign-off and doesn't count at a release (`make lane-bench-gates` runs it on the routed lane);
- sign-off's RTL comparison settles some compare points at each level by random cycles rather than by proof;
- a hand-off SDC's port delay holds the clock path that the port's worst path shares with the reference register, so another path through the same port can read a few ps more pessimistic than with the project's constraints;
- the lane budgets are compared in the functional mode only, and `ctl_busy` is unconstrained at the top, which reads it only in a testbench assertion;
- only one spare group, two flops, is on `apb_clk`.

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
| `make LEVEL=bpa_top flat-timing` | flat timing, the clock report and the lane budgets across both levels |
| `make LEVEL=bpa_top clock-report-fails` | the report generators on damaged figures, which must fail |
| `make LEVEL=bpa_top scan-shift` | shifts patterns through every scan chain of the netlist |
| `make xprop` | the four-state reset check of the RTL |
| `make bench-all` | every run of both testbenches in four states |
| `make model-check` | the cycle model against the RTL's directed geometry runs |
| `make mutant-equivalence` | the proof of the top's surviving control mutant |
| `make lane-bench-gates` | the lane's own bench on the routed lane netlist |
| `make signoff` | both levels from a clean checkout, `signoff run --release` at each, and the project's own checks |
| `make ci` | what CI runs (the test command) |

The test command is `bash .ci/run`, which runs `make ci`.
