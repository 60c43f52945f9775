# jonzac-bpa

A SAR back-projection accumulator in sky130 (sky130_fd_sc_hd with
sky130_sram_macros) at 80 MHz. Each range-compressed line adds its
contribution to a tile of 1,024 pixels: four lanes step through 256 pixels
each, fetch and interpolate two range bins, rotate by the range phase and
accumulate 32-bit I and Q in their own SRAM. The block is a two-level
hierarchy: the top `bpa_top`, with eight 512 x 32 SRAMs, and four copies of
the hardened lane `bpa_lane`.

![bpa_top, release 1.3, routed](doc/bpa_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst). The tools that each
step uses are listed in [tools/README.rst](tools/README.rst).

## Releases

| Release | Commit | Content | Rebuilt by |
|---|---|---|---|
| 1.3 | `64119dd` | `CTRL.HALT_ON_ERROR` and `ID` 0x4250_0103, as a metal-only ECO of release 1.2's top on its spare cells | `make signoff` in a clean clone of that commit (rebuilds 1.2 first); one such run passed every step (run release-1.3-repeat) |
| 1.2 | `b6dbe09` | new base at both levels: release 1.1's change in the RTL, spare cells, a revision field set by metal, release 1.0's outline and pins | `make signoff` in a clean clone of that commit |
| 1.1 | `b5c3347` | pulse overrun interrupt, as a functional ECO of release 1.0's top | `make signoff` in a clean clone of `b5c3347` (rebuilds 1.0 first) |
| 1.0 | `7057af7` | first release; RTL frozen at `8006ae8` | `make signoff` in a clean clone of `7057af7` |

## Status

Main is building release 1.4, a new base at both levels that recovers power (see [doc/plan.rst](doc/plan.rst), Release 1.4). Its `rtl/` and `tb/` are release 1.3's patched sources, merged, with `ID` at 0x4250_0104, and release 1.3's ECO level, its patches and its checks stay at `64119dd`, which rebuilds release 1.3. Nothing of release 1.4 is signed off yet. The rest of this section and the tables below describe release 1.3.

Release 1.3 is commit `64119dd`. One `make signoff` from a clean clone of commit `f9b4a8e`, with `build/` empty, built release 1.2 at both levels from the RTL and then release 1.3's metal-only change of its top (92 minutes). `signoff run --release` ended in **SIGNOFF PASS** at the lane (29 checks passed) and at release 1.2's top (31), and every project check of both releases passed, the lane's and the top's 0.2 ns ECO exercises and the metal-only exercises included. Release 1.3's own sign-off step failed there, because its make rule did not ask for the patched sources and their synthesis, which no layout stage reads; `f20804b` and `64119dd` add those dependencies and nothing else, and the step, run again in the same build, ended in **SIGNOFF PASS (32 checks passed)** with the record check. One uninterrupted `make signoff` of `64119dd` from a clean clone, run later, passed all 46 of its steps with the same layouts byte for byte (run release-1.3-repeat). The figures below come from that build (run release-1.3, [runs/release_1.3.rst](runs/release_1.3.rst)); the lane and release 1.2's top are those of release 1.2, byte for byte. Later commits change only documents and records.

Release 1.3 changes only wiring: every cell of release 1.2's top keeps its master and place (sign-off's frozen check: 0 cells added, removed, resized or moved, 43 nets rerouted against a goal of 55), the lane is untouched, and only mcon, met1, via, met2, via2 and met3 differ from release 1.2 (the project's mask comparison). The patch takes 23 of the top's 1,036 spare cells, in two groups beside the registers.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 12.5 ns | +0.128 ns flat; +1.124 ns top, +0.244 ns lane | flat timing; sign-off slack |
| Hold, fast corner | 0 | +0.108 ns flat; +0.104 ns top, +0.099 ns lane | flat timing; sign-off slack |
| Scan shift at 20 MHz | 50 ns | +13.4 ns setup, +0.108 ns hold | flat timing, shift |
| Pulse length on the workload | at most 700 cycles | 655 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 4.317 ns | flat timing |
| Core-domain skew, both levels | at most 0.7 ns | 0.483 ns slow, 0.170 ns fast | flat timing |
| Hold buffers | under 8% of cell area | 0.20% | flat timing |
| Clock-pin slew, typical corner | at most 150 ps | 136.6 ps top, 123.6 ps lane | sign-off clocks |
| Outline | about 1.6:1, release 1.0's | 1.593 (3,488.18 x 2,189.6 um), lane 745.2 x 280.16 um | sign-off figures, `make eco-top-lef-unchanged` |
| Die area (goal) | 7,720,000 um2 top, 211,000 um2 lane | 7,637,719 um2, 208,775 um2 | sign-off goals |
| Utilization | 44% top, 50% lane at the start | 45.7% top, 54.0% lane routed | sign-off figures |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | 0.52% top, 0.016% lane | sign-off ir |
| Coverage | 90% of lines and branches | top 100% and 99.7%, lane 100% and 100% | sign-off coverage |
| Mutants caught, all and control draws | 85% and 70% | top 100% and 95%, lane 100% and 100% | sign-off mutants |
| Size of the change (goals) | 0 cells added, removed, resized, moved; 55 nets rerouted | 0, 0, 0, 0; 43 nets | release 1.3 sign-off, frozen |
| Masks changed | mcon to met3 only | mcon, met1, via, met2, via2, met3 | `make eco-mask-compare` |
| Spare cells, farthest cell from a group | 250 um top, 120 um lane | 240.3 um (74 groups, 4.5% of cell area; 23 cells used), 116.3 um (9 groups, 1.34%) | `make eco-spare-use-report`, `make lane-spare-report` |
| Lane cells | at most 18,200 (planned 9,125; estimate 16,000) | 9,146 (synthesis), phasor width 14 | sign-off figures |
| Top cells | at most 21,000 (planned 10,549; estimate 13,000) | 10,637 (synthesis of release 1.3's RTL) | sign-off figures |
| Placed cells in all | about 77,000 estimated | 63,304 (23,252 top, 10,013 a lane) | sign-off figures |

The top's control survivor is mutant 90, as at earlier releases: its pulse
counter counts outside a pulse, which no output shows under the lanes' port
contract (`make mutant-equivalence`). The lane's draws are judged by the
top's bench with the lane in place, since the lane's own bench is an extra
bench that does not count at a release.

Power on the workload is 157.3 mW at the top, of which the SRAMs and the
lanes take 126.3 mW, and 10.68 mW a lane. DRC and LVS are clean at both
levels and at release 1.3, gate-level runs pass, the scan shift passes
through all eleven chains of release 1.3's netlist, the four-state reset
check of the patched RTL leaves no control output unknown, and the project's
equivalence proves release 1.3's final netlist equal to the patched RTL from
a reset of both domains. The lane's port budgets hold in the assembled
design with at least 0.099 ns to spare on every group. The clock reports
are [doc/clock_report.rst](doc/clock_report.rst) (release 1.2) and
[doc/clock_report_1.3.rst](doc/clock_report_1.3.rst).

`ID` reads 0x4250_0103, set by redrawing revision bit 0's met3 jumper. With
`HALT_ON_ERROR` set, a malformed line or an overrun clears `RUN` at the edge
that sets its flag, and `RUN` stays clear until the flags are cleared
([doc/interface.rst](doc/interface.rst), Halt on error).

## Hand-off views

`make LEVEL=bpa_top views` writes release 1.2's top views, and builds the
lane's views before it. At `64119dd`, `make eco-views` writes release 1.3's top views under
`build/bpa_top_eco/views`, with the same names, and builds release 1.2 first. Each timing view and SPEF is written in a session with only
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

To move from release 1.2 to 1.3, chip integration swaps the top's GDS,
netlist, Liberty, SPEF and SDCs for those of `build/bpa_top_eco/views`. The
top's abstract is release 1.2's byte for byte (`make eco-top-lef-unchanged`),
the lane's views are release 1.2's by digest (`make eco-lane-views-check`),
and the masks that change are mcon, met1, via, met2, via2 and met3
(`make eco-mask-compare`). Software gets `CTRL` bit 1 `HALT_ON_ERROR` and
reads `ID` 0x4250_0103. The pins, budgets, clocks, supplies and scan chains
are release 1.2's.

To move from release 1.0 or 1.1 to 1.2, chip integration swaps every view of
both levels. The outline, the pins and their order are release 1.0's
(`make lane-lef-check top-lef-check` compares the abstracts with the pin
tables taken from release 1.0's layout), so the chip's floorplan and routes
to the block stay. The antenna values of the abstracts differ from release
1.0's. The scan chains are longer by the spare flops (chains 8 to 10 hold
1,515, 1,516 and 93 flops, and each lane's chains 690 and 691), so the
shift patterns must follow the 1.2 netlists.

## Closed and open

Closed at release 1.3:

- `CTRL.HALT_ON_ERROR` in the specification and its contention table, the
  RTL and bench patches in `eco/`, with the design's assertions on the
  same-edge clear and on `RUN` held clear (seen to fire on three broken
  copies) and a probe in make's bench runs that confirms the trials met the
  cycle of a `CTRL` write;
- the patch on release 1.2's spare cells found by query, with the flop's
  clock traced to `core_clk` (seen to refuse the `apb_clk` group's flop),
  nothing added, removed, moved or resized, and its nets routed on met1 to
  met3 with every other wire held, a joined net keeping its wiring and
  gaining a branch;
- the post-route ECO stage's metal-only mode, with its exercise on a copy of
  release 1.3's top (two spare units wired in, 0 cells changed, sign-off's
  frozen check kept) and a margin that the spares cannot meet, which fails
  naming the endpoint;
- the full-mask mode's hold repair with every mode loaded at once, so that
  the 0.2 ns exercises pass at the lane (+0.126 ns setup) and the top;
- release 1.3 signed off with the release bars as a metal-only change, with
  flat timing, the clock report and the lane budgets, scan shift, the
  four-state reset check, equivalence, the floorplan, LEF, lane view,
  revision, mask and spare checks; release 1.2 signed off again at both
  levels by the same run;
- findings M1 to M5 of the design review, each with its test or run.

Open and limits:

- release 1.2's spare grid meets its distance rule but not the cells that a
  fix must tap: near the registers, release 1.2's small cells (an o21ai_0,
  an or4_1, sdfrtp_1 outputs, an inv_1) cannot drive the 100 to 250 um to
  the groups within the 0.5 ns slew limit, so the patch builds the write
  enable and `RUN`'s next state again in spares and taps strong copies; this
  is listed against release 1.2 and is work for the next base;
- the top's core reset distribution is left to the flow's repair, so its
  arrival at the lanes moves from build to build (7.69 ns in one build of
  release 1.2, 5.62 ns in the released one), and the lane's reset budget was
  raised to 8.5 ns on the first figure; a metal-only release cannot redesign
  it, and it is work for the next base revision;
- the metal-only mode repairs hold only; a slew or capacitance miss fails it,
  and it refuses an endpoint whose net climbs above met3 (one line-bank
  endpoint of the exercise at 0.106 ns, so the passing exercise uses
  0.1055 ns);
- the router step gives an extended net one branch from one tap, and routes
  the core reset net whole, since letting its flops' reset pins go in the
  scratch session left slivers of met1 (30 router violations in one run);
- the project's equivalence of a routed top's netlist holds from a reset of
  both domains only; without one the checker gives no answer, release 1.2's
  routed top included;
- the trials of `+test=halt` that make an event meet a `CTRL` write are
  confirmed only in make's runs (`make eco-halt-coincidence`), since
  sign-off's bench may not reach inside the design;
- the spare grid needs 74 groups at the top (4.5% of its cell area) and 9 in
  the lane, where the plan estimated about 60 and 8; the lane's farthest
  cell is 116.3 um from a group against 120 um; only one spare group, two
  flops, is on `apb_clk`;
- the top's routing blockages over the revision slots are streamed into the
  GDS on the blockage datatypes of met3 and via2 (DRC passes with them);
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
| `make LEVEL=bpa_top eco-exercise` | the full-mask ECO on a copy of the top with a 0.2 ns hold margin |
| `make LEVEL=bpa_top metal-eco-exercise` | the post-route ECO stage's metal-only mode on a copy of the routed top (`metal-eco-exercise-fails` with a margin that the spares cannot meet) |
| `make LEVEL=bpa_top revision-geometry` | each revision bit's jumper and slot in the final layout (`revision-geometry-fails` on a bad one) |
| `make revision-cells NETLIST=...` | the eight tie cells of the revision, by name and load (`revision-cells-all` on the three top netlists) |
| `make LEVEL=... spare-report` | the spare cells of a level and the farthest cell from a group (`spare-report-fails` on damaged layouts) |
| `make LEVEL=... lef-check` | the abstract against release 1.0's pin table (`lef-check-fails` on a moved pin and a changed outline) |
| `make LEVEL=... equivalence` | the stitched netlist of a level proved equal to the RTL |
| `make halt-assertion-fails` | the halt runs on three broken register files, where the design's assertions must fire |
| `make halt-coincidence` | the halt run with the probe of the registers, which confirms that its trials met the cycle of a `CTRL` write (`halt-coincidence-fails` on late trials) |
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
