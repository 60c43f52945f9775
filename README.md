# jonzac-bpa

A SAR back-projection accumulator in sky130 (sky130_fd_sc_hd with
sky130_sram_macros) at 80 MHz. Each range-compressed line adds its
contribution to a tile of 1,024 pixels: four lanes step through 256 pixels
each, fetch and interpolate two range bins, rotate by the range phase and
accumulate 32-bit I and Q in their own SRAM. The block is a two-level
hierarchy: the top `bpa_top`, with eight 512 x 32 SRAMs, and four copies of
the hardened lane `bpa_lane`.

![bpa_top, release 1.1, routed](doc/bpa_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst). The tools that each
step uses are listed in [tools/README.rst](tools/README.rst).

## Status

Release 1.1 is commit `b5c3347`. It adds the pulse overrun interrupt
(`PULSE_LIMIT` at 0x04C, reset 700; bit 3 of `IRQ_STATUS` and of
`IRQ_ENABLE`) and changes `ID` to 0x4250_0101, as a functional ECO of release
1.0's routed top; the lane is unchanged. One `make signoff` from a clean clone
of that commit, with `build/` empty, rebuilt release 1.0 and ended with
`signoff run --release` in **SIGNOFF PASS** at all three configurations (the
lane with 29 checks passed, release 1.0's top with 31 and release 1.1's top
with 32, its record check included), and with every other step of the target passing (run release-1.1,
[runs/release_1.1.rst](runs/release_1.1.rst)). The figures below come from
that run and are release 1.1's. `signoff/pending` is empty.

Release 1.0 is commit `7057af7` ([runs/release_1.0.rst](runs/release_1.0.rst)),
with the RTL frozen at commit `8006ae8`. Release 1.1's RTL and bench are that
RTL and bench with the patches of `eco/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 12.5 ns | +0.175 ns flat; +1.109 ns top, +0.415 ns lane | flat timing; sign-off slack |
| Hold, fast corner | 0 | +0.128 ns flat; +0.129 ns top, +0.086 ns lane | flat timing; sign-off slack |
| Scan shift at 20 MHz | 50 ns | +14.1 ns setup, +0.142 ns hold | flat timing, shift |
| Pulse length on the workload | at most 700 cycles | 655 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 3.644 ns | flat timing |
| Lane insertion, slow corner | 1.5 ns budget | 1.38 ns mean (1.34 to 1.46) | flat timing |
| Core-domain skew, both levels | at most 0.7 ns | 0.492 ns slow, 0.173 ns fast | flat timing |
| Hold buffers | under 8% of cell area | 0.13% | flat timing |
| Clock-pin slew, typical corner | at most 150 ps | 132.3 ps top, 134.8 ps lane | sign-off clocks |
| Outline | about 1.6:1 | 1.593 (3,488.2 x 2,189.6 um) | sign-off figures |
| Die area (goal) | 7,720,000 um2 top, 211,000 um2 lane | 7,637,719 um2, 208,775 um2 | sign-off goals |
| Utilization | 44% top, 50% lane at the start | 45.5% top, 53.3% lane routed | sign-off figures |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | 0.51% top, 0.012% lane | sign-off ir |
| Coverage | 90% of lines and branches | top 100% and 99.7%, lane 100% and 100% | sign-off coverage |
| Mutants caught, all and control draws | 85% and 70% | see below | sign-off mutants |
| ECO size (goals of release 1.1) | 410 cells added, 1,390 nets rerouted | 332 cells, 1,240 nets | sign-off frozen |
| Lane cells | at most 18,200 (planned 9,125; estimate 16,000) | 9,146 (synthesis), phasor width 14 | sign-off figures |
| Top cells | at most 21,000 (planned 10,549; estimate 13,000) | 10,709 (synthesis of the patched RTL) | sign-off figures |
| Placed cells in all | about 77,000 estimated | 61,545 (22,041 top, 9,876 a lane) | sign-off figures |

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The lane's stand-alone bench is an extra bench, which does
not count at a release, so the lane's draws are judged by the top's bench
with the lane in place.

| Level and release | All | Control |
|---|---|---|
| Lane, 1.0 and 1.1 | 29 of 30 (96.7%), 1 equivalent | 19 of 20 (95%), 2 equivalent |
| Top, 1.0 | 30 of 30, 1 equivalent | 19 of 20 (95%), 2 equivalent, 1 set aside |
| Top, 1.1 | 30 of 30, 1 equivalent | 19 of 20 (95%), 2 equivalent, 1 set aside |

The top's control survivor is mutant 90 at both releases (see below), and
the lane's survivors are mutants 15 (all) and 92 (control).

Power on the workload is 154.6 mW at the top, of which the SRAMs take
125.8 mW, and 10.55 mW a lane. DRC and LVS are clean at both levels,
gate-level runs pass from three random starts and from all ones, the lane's
own bench passes on the routed lane netlist, the scan shift passes through
all eleven chains of the routed netlists of both releases, and the
four-state reset check leaves no control output unknown on either RTL. The
lane's port budgets hold in the assembled design with at least 0.03 ns to
spare on every group ([doc/integration.rst](doc/integration.rst)). The
clock reports are [doc/clock_report_1.1.rst](doc/clock_report_1.1.rst) and
[doc/clock_report.rst](doc/clock_report.rst) (release 1.0).

## Hand-off views

`make LEVEL=bpa_top_eco views` writes release 1.1's views of the top, and
`make LEVEL=bpa_top views` release 1.0's; each builds the lane's views
before it. Each timing view and SPEF is written in a session with only its
own corner loaded. The SDCs hold plain numbers and commands, with no helper,
and each is read back on the views alone (`make LEVEL=... handoff-sdc`).

| View | Top, release 1.1 | Lane, both releases |
|---|---|---|
| GDS | `build/bpa_top_eco/views/bpa_top.gds` | `build/bpa_lane/views/bpa_lane.gds` |
| Abstract LEF | `build/bpa_top_eco/views/bpa_top.lef` | `build/bpa_lane/views/bpa_lane.lef` |
| Netlist | `build/bpa_top_eco/views/bpa_top.v` | `build/bpa_lane/views/bpa_lane.v` |
| Liberty, slow, typical, fast | `build/bpa_top_eco/views/bpa_top_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` | `build/bpa_lane/views/bpa_lane_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` |
| SPEF, slow, typical, fast | `build/bpa_top_eco/views/bpa_top_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` | `build/bpa_lane/views/bpa_lane_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` |
| SDC, functional, slow and fast | `build/bpa_top_eco/views/bpa_top_func_{ss_100C_1v60,ff_n40C_1v95}.sdc` | `build/bpa_lane/views/bpa_lane_func_{ss_100C_1v60,ff_n40C_1v95}.sdc` |
| SDC, scan shift, slow and fast | `build/bpa_top_eco/views/bpa_top_shift_{ss_100C_1v60,ff_n40C_1v95}.sdc` | `build/bpa_lane/views/bpa_lane_shift_{ss_100C_1v60,ff_n40C_1v95}.sdc` |

Release 1.0's top views have the same names under `build/bpa_top/views`.
To move from release 1.0 to 1.1, chip integration swaps the top's GDS,
netlist, Liberty, SPEF and SDCs. The abstract LEF is byte for byte release
1.0's (`make LEVEL=bpa_top_eco lef-check`), so the outline, pins and pin
order do not change, and the lane's views are release 1.0's
(`make LEVEL=bpa_top_eco lane-views-check` compares them with the digests of
release 1.0's in `eco/lane_views_1.0.sha256`, the GDS with its dates
masked). Software reads `ID` 0x4250_0101 and may use the new register and
flag; with `IRQ_ENABLE` bit 3 clear the block behaves as release 1.0, except
that 0x04C is now in the register map.

## Closed and open

Closed at release 1.1:

- the change specified in the interface document and the plan, reviewed
  (findings E1 to E5 in the design review), and tested by the patched bench's
  `overrun` run and its checks in the workload and geometry runs;
- the ECO built by make on release 1.0's routed top (`flow/bpa_top_eco/`),
  with the lane's views unchanged;
- sign-off of the ECO'd top with the release bars, its [frozen] table against
  release 1.0 and its goals on the change's size;
- flat timing and the clock report, scan shift on the ECO's netlist with its
  own chain report, the four-state reset check on the patched RTL and the
  floorplan checks on the ECO's placement.

Closed at release 1.0:

- both levels signed off with the release bars from a clean clone;
- hand-off views of both levels, with an SDC for each mode at the slow and
  fast corners that reads back within 5 ps of the routed database's worst
  setup and hold;
- the clock report, generated by `make LEVEL=bpa_top flat-timing`;
- the lane's budgets measured against the assembled design: five groups that
  the top did not deliver were rebudgeted at the lane, which was then closed
  again with the top;
- the post-route ECO stage (`flow/12_eco.tcl`), which in the release build
  mended two slew violations at the top and left the lane unchanged.

Open and limits:

- the SRAM has only a typical Liberty, so every figure at its pins is an
  estimate (its arcs carry a 10% derate), and its address pins are held to
  the SDC's slew limit in place of their own 0.04 ns (0.062 to 0.068 ns
  measured);
- steps above 1.25 bins a pixel are not supported: at 1.5 one geometry takes
  784 cycles on the model and the RTL;
- the top's control mutant whose pulse counter counts outside a pulse is
  proved equivalent (`make mutant-equivalence`) only under the lanes' port
  contract, which the lane's bench checks by simulation, and sign-off's mutant
  check still lists it as a survivor;
- the lane's own bench is an extra bench of the sign-off, so it doesn't count
  at a release (the lane's bench alone catches 96.7% of its mutants there),
  and sign-off's gate-level runs don't run it (`make lane-bench-gates` does);
- sign-off's RTL comparison settles 120 compare points at each level by
  20,000 random cycles rather than by proof;
- the top's tree bound of 0.4 ns rests on measurements of the tree builder,
  whose own skew reserve is not visible; flat skew is 0.21 ns inside its
  limit;
- the hand-off SDCs are given for the slow and fast corners, where sign-off
  times the block; the typical corner has Liberty and SPEF only;
- a hand-off SDC's port delay holds the clock path that the port's worst path
  shares with the reference register, so another path through the same port
  can read a few ps more pessimistic than with the project's constraints;
- the ECO stage times each mode alone, but repairs hold in one mode after the
  other, so exceptions of the functional constraints stay loaded while the
  scan shift's hold is repaired;
- the lane budgets are compared in the functional mode only, and
  `ctl_busy` is unconstrained at the top, which reads it only in a testbench
  assertion;
- release 1.1's cone search matches nets by random simulation; the result
  rests on sign-off's equivalence proof of the ECO's netlist against the
  patched synthesis;
- the goals on the ECO's size were set from the patch's first cone summary
  after one trial of the patch stage, though before any repair
  ([doc/plan.rst](doc/plan.rst)); the ECO grows 48 released cells, the
  interrupt status's clock leaf buffer among them, which the [frozen] table
  lists;
- the bench cannot see the start cycle of a pulse at the ports, so the
  overrun's cycle is checked exactly only through pulses at the limit and one
  under it, and the rise of `apb_irq` within a window of about 25 cycles.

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
| `make LEVEL=bpa_top_eco views` | release 1.1: the patched sources and synthesis, the ECO on release 1.0's top, and its views |
| `make LEVEL=bpa_top_eco frozen-table` | the [frozen] table of release 1.1's sign-off, from the ECO's change reports |
| `make LEVEL=bpa_top_eco patched-scan-shift` | scan shift on the ECO's netlist with its chain report |
| `make LEVEL=bpa_top_eco patched-xprop` | the four-state reset check of the patched RTL |
| `make LEVEL=bpa_top_eco patch-clock-fails` | the ECO's clock trace on a gated leaf, which must fail |
| `make LEVEL=bpa_top flat-timing` | flat timing, the clock report and the lane budgets across both levels |
| `make LEVEL=bpa_top clock-report-fails` | the report generators on damaged figures, which must fail |
| `make LEVEL=bpa_top scan-shift` | shifts patterns through every scan chain of the netlist |
| `make xprop` | the four-state reset check of the RTL |
| `make bench-all` | every run of both testbenches in four states |
| `make model-check` | the cycle model against the RTL's directed geometry runs |
| `make mutant-equivalence` | the proof of the top's surviving control mutant |
| `make lane-bench-gates` | the lane's own bench on the routed lane netlist |
| `make signoff` | both releases from a clean checkout, `signoff run --release` at each configuration, and the project's own checks |
| `make ci` | what CI runs (the test command) |

The test command is `bash .ci/run`, which runs `make ci`.
