# jonzac-bpa

A SAR back-projection accumulator in sky130 (sky130_fd_sc_hd with
sky130_sram_macros) at 80 MHz. Each range-compressed line adds its
contribution to a tile of 1,024 pixels: four lanes step through 256 pixels
each, fetch and interpolate two range bins, rotate by the range phase and
accumulate 32-bit I and Q in their own SRAM. The block is a two-level
hierarchy: the top `bpa_top`, with eight 512 x 32 SRAMs, and four copies of
the hardened lane `bpa_lane`.

![bpa_top, release 1.2, routed](doc/bpa_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst). The tools that each
step uses are listed in [tools/README.rst](tools/README.rst).

## Releases

| Release | Commit | Content | Rebuilt by |
|---|---|---|---|
| 1.2 | `b6dbe09` | new base at both levels: release 1.1's change in the RTL, spare cells, a revision field set by metal, release 1.0's outline and pins | `make signoff` in a clean clone of that commit |
| 1.1 | `b5c3347` | pulse overrun interrupt, as a functional ECO of release 1.0's top | `make signoff` in a clean clone of `b5c3347` (rebuilds 1.0 first) |
| 1.0 | `7057af7` | first release; RTL frozen at `8006ae8` | `make signoff` in a clean clone of `7057af7` |

## Status

Release 1.2 is commit `b6dbe09`. One `make signoff` from a clean clone of that commit, with `build/` empty, built both levels and the rehearsal from the RTL (65 minutes) and ended with `signoff run --release` in **SIGNOFF PASS** at the lane (29 checks passed), the top (31) and the rehearsal (32), each with its record check, and every check of the release passed: flat timing with the clock report and the lane budgets, scan shift, the four-state reset check, both levels' equivalence, the floorplan, LEF, spare and revision checks and the rehearsal's. One other step of the target failed: the ECO exercise on the lane (`make lane-eco-exercise`), which asks the post-route ECO stage for a 0.2 ns hold margin, reached it but left the lane's slow setup at -0.292 ns; it stands in `signoff/pending`. The figures below come from
that build (run release-1.2, [runs/release_1.2.rst](runs/release_1.2.rst)).
Later commits change only documents, records and the pending list.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 12.5 ns | +0.128 ns flat; +1.124 ns top, +0.244 ns lane | flat timing; sign-off slack |
| Hold, fast corner | 0 | +0.108 ns flat; +0.104 ns top, +0.099 ns lane | flat timing; sign-off slack |
| Scan shift at 20 MHz | 50 ns | +13.4 ns setup, +0.108 ns hold | flat timing, shift |
| Pulse length on the workload | at most 700 cycles | 655 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 4.316 ns | flat timing |
| Core-domain skew, both levels | at most 0.7 ns | 0.483 ns slow, 0.170 ns fast | flat timing |
| Hold buffers | under 8% of cell area | 0.20% | flat timing |
| Clock-pin slew, typical corner | at most 150 ps | 136.6 ps top, 123.6 ps lane | sign-off clocks |
| Outline | about 1.6:1, release 1.0's | 1.593 (3,488.18 x 2,189.6 um), lane 745.2 x 280.16 um | sign-off figures, `make lef-check` |
| Die area (goal) | 7,720,000 um2 top, 211,000 um2 lane | 7,637,719 um2, 208,775 um2 | sign-off goals |
| Utilization | 44% top, 50% lane at the start | 45.7% top, 54.0% lane routed | sign-off figures |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | 0.52% top, 0.016% lane | sign-off ir |
| Coverage | 90% of lines and branches | top 100% and 99.7%, lane 100% and 100% | sign-off coverage |
| Mutants caught, all and control draws | 85% and 70% | top 100% and 95%, lane 100% and 100% | sign-off mutants |
| Spare cells, farthest cell from a group | 250 um top, 120 um lane | 240.3 um (74 groups, 4.5% of cell area), 116.3 um (9 groups, 1.34%) | `make spare-report` |
| Rehearsal size (its goals) | 0 cells added, removed, resized, moved; 3 nets rerouted | 0, 0, 0, 0; 2 nets rerouted | rehearsal sign-off, frozen |
| Lane cells | at most 18,200 (planned 9,125; estimate 16,000) | 9,146 (synthesis), phasor width 14 | sign-off figures |
| Top cells | at most 21,000 (planned 10,549; estimate 13,000) | 10,596 (synthesis) | sign-off figures |
| Placed cells in all | about 77,000 estimated | 63,304 (23,252 top, 10,013 a lane) | sign-off figures |

The top's control survivor is mutant 90, as at releases 1.0 and 1.1: its
pulse counter counts outside a pulse, which no output shows under the lanes'
port contract (`make mutant-equivalence`). The lane's draws are judged by the
top's bench with the lane in place, since the lane's own bench is an extra
bench that does not count at a release.

Power on the workload is 157.3 mW at the top, of which the SRAMs take
126.3 mW, and 10.68 mW a lane. DRC and LVS are clean at both levels,
gate-level runs pass from three random starts and from all ones, the lane's
own bench passes on the routed lane netlist, the scan shift passes through
all eleven chains with the spare flops in them, the four-state reset check
leaves no control output unknown, and the project's equivalence proves both
levels' stitched netlists equal to the RTL. The lane's port budgets hold in
the assembled design with at least 0.099 ns to spare on every group. The
clock report is [doc/clock_report.rst](doc/clock_report.rst).

`ID` reads 0x4250_0102. Its bits 7:0 come from eight tie cells whose value is
drawn as one met3 jumper a bit, so a later metal-only revision can set them.
The rehearsal of such a change, which sets them to 0x03 on a copy of the
routed top without a router, passes its own sign-off; it is not a release
and has no views.

## Hand-off views

`make LEVEL=bpa_top views` writes the top's views, and builds the lane's
views before it. Each timing view and SPEF is written in a session with only
its own corner loaded. The SDCs hold plain numbers and commands, with no
helper, and each is read back on the views alone (`make LEVEL=... handoff-sdc`).

| View | Top | Lane |
|---|---|---|
| GDS | `build/bpa_top/views/bpa_top.gds` | `build/bpa_lane/views/bpa_lane.gds` |
| Abstract LEF | `build/bpa_top/views/bpa_top.lef` | `build/bpa_lane/views/bpa_lane.lef` |
| Netlist | `build/bpa_top/views/bpa_top.v` | `build/bpa_lane/views/bpa_lane.v` |
| Liberty, slow, typical, fast | `build/bpa_top/views/bpa_top_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` | `build/bpa_lane/views/bpa_lane_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` |
| SPEF, slow, typical, fast | `build/bpa_top/views/bpa_top_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` | `build/bpa_lane/views/bpa_lane_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` |
| SDC, functional, slow, typical and fast | `build/bpa_top/views/bpa_top_func_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc` | `build/bpa_lane/views/bpa_lane_func_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc` |
| SDC, scan shift, slow, typical and fast | `build/bpa_top/views/bpa_top_shift_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc` | `build/bpa_lane/views/bpa_lane_shift_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc` |

To move from release 1.0 or 1.1 to 1.2, chip integration swaps every view of
both levels. The outline, the pins and their order are release 1.0's
(`make lane-lef-check top-lef-check` compares the abstracts with the pin
tables taken from release 1.0's layout), so the chip's floorplan and routes
to the block stay. The antenna values of the abstracts differ from release
1.0's. The scan chains are longer by the spare flops (chains 8 to 10 hold
1,515, 1,516 and 93 flops, and each lane's chains 690 and 691), so the
shift patterns must follow the 1.2 netlists. Software reads `ID`
0x4250_0102 and has release 1.1's registers.

## Closed and open

Closed at release 1.2:

- release 1.1's change merged into the RTL and the bench, with assertions in
  the design on the overrun flag's cycle (seen to fail on two broken copies);
- both levels built from RTL by the full flow with release 1.0's die, core,
  pins and pin order, and the macros in their places;
- spare groups at both levels with the project's spare report, seen to fail
  with one region's groups removed;
- the revision field in eight tie cells checked by name and load in all
  three netlists, with its value drawn as geometry and checked in the layout;
- the rehearsal of a metal-only change with its sign-off, [frozen] table and
  goals;
- both levels signed off with the release bars, flat timing, the clock
  report and the lane budgets of the assembled top, scan shift, the
  four-state reset check, the project's equivalence, the floorplan, LEF and
  spare checks;
- hand-off SDCs at the typical corner beside the slow and fast ones;
- findings B1 to B5 of the design review, each with its test or run.

Open and limits:

- the ECO exercise on release 1.2's lane misses: asked for a 0.2 ns hold
  margin, the post-route ECO stage left slow functional setup at -0.292 ns
  from +0.128 ns, where release 1.0's lane passed the same exercise
  (`signoff/pending`); the exercise is not a sign-off check;
- the spare grid needs 74 groups at the top (4.5% of its cell area) and 9 in
  the lane, where the plan estimated about 60 and 8; the lane's farthest
  cell is 116.3 um from a group against 120 um;
- the post-route ECO stage is not metal-only: a fix on the spares needs a
  metal-only mode of it, which is built with that fix, and the rehearsal
  covers only a change that needs no repair;
- the top's routing blockages over the revision slots are streamed into the
  GDS on the blockage datatypes of met3 and via2 (DRC passes with them);
- only one spare group, two flops, is on `apb_clk`;
- the SRAM has only a typical Liberty, so every figure at its pins is an
  estimate (its arcs carry a 10% derate), and its address pins are held to
  the SDC's slew limit in place of their own 0.04 ns (0.067 ns at most);
- steps above 1.25 bins a pixel are not supported: at 1.5 one geometry takes
  784 cycles, and the overrun flag reports it;
- the top's control mutant 90 is proved equivalent only under the lanes'
  port contract, and sign-off lists it as a survivor;
- the lane's own bench is an extra bench of the sign-off, so it doesn't count
  at a release, and sign-off's gate-level runs don't run it
  (`make lane-bench-gates` does);
- sign-off's RTL comparison settles 120 compare points at each level by
  20,000 random cycles rather than by proof;
- a hand-off SDC's port delay holds the clock path that the port's worst path
  shares with the reference register, so another path through the same port
  can read a few ps more pessimistic than with the project's constraints;
- the ECO stage times each mode alone, but repairs hold in one mode after the
  other;
- the lane budgets are compared in the functional mode only, and
  `ctl_busy` is unconstrained at the top, which reads it only in a testbench
  assertion.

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
| `make LEVEL=bpa_top_rehearsal synth gds` | the rehearsal: its synthesis at revision 0x03, the metal change on a copy of the routed top, the ECO check, its GDS |
| `make LEVEL=bpa_top_rehearsal signoff-run` | the rehearsal's sign-off, with its [frozen] table and goals |
| `make LEVEL=bpa_top revision-geometry` | each revision bit's jumper and slot in the final layout (`revision-geometry-fails` on a bad one) |
| `make revision-cells NETLIST=...` | the eight tie cells of the revision, by name and load (`revision-cells-all` on the three top netlists) |
| `make LEVEL=... spare-report` | the spare cells of a level and the farthest cell from a group (`spare-report-fails` on damaged layouts) |
| `make LEVEL=... lef-check` | the abstract against release 1.0's pin table (`lef-check-fails` on a moved pin and a changed outline) |
| `make LEVEL=... equivalence` | the stitched netlist of a level proved equal to the RTL |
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
| `make signoff` | both levels and the rehearsal from a clean checkout, `signoff run --release` at each configuration, and the project's own checks |
| `make ci` | what CI runs (the test command) |

The test command is `bash .ci/run`, which runs `make ci`.
