# jonzac-bpa

A SAR back-projection accumulator in sky130 (sky130_fd_sc_hd with
sky130_sram_macros) at 80 MHz. Each range-compressed line adds its
contribution to a tile of 1,024 pixels: four lanes step through 256 pixels
each, fetch and interpolate two range bins, rotate by the range phase and
accumulate 32-bit I and Q in their own SRAM. The block is a two-level
hierarchy: the top `bpa_top`, with eight 512 x 32 SRAMs, and four copies of
the hardened lane `bpa_lane`.

![bpa_top, routed](doc/bpa_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The tools that each step uses
are listed in [tools/README.rst](tools/README.rst).

## Status

Both levels are **signed off**: the whole `signoff run` of the lane ends in
SIGNOFF PASS at commit `372f28a` on the build of run lane-4 (the lane's layout
is unchanged since commit `92705e4`), and that of the top in SIGNOFF PASS at
commit `44cdfdc` on the build of commit `7502d8b` (run top-8 in
[runs/second_pass_closure.rst](runs/second_pass_closure.rst)). Both meet the
outline goals of the locked limits. The RTL is frozen at commit `8006ae8`.
The figures below come from those runs and from the project's own checks on
the top-8 build; `signoff/pending` is empty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 12.5 ns | +0.517 ns flat; +0.810 ns top, +0.760 ns lane | flat timing; sign-off slack |
| Hold, fast corner | 0 | +0.135 ns flat; +0.131 ns top, +0.094 ns lane | flat timing; sign-off slack |
| Scan shift at 20 MHz | 50 ns | +14.7 ns setup, +0.137 ns hold | flat timing, shift |
| Pulse length on the workload | at most 700 cycles | 655 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 3.991 ns | flat timing |
| Lane insertion, slow corner | 1.5 ns budget | 1.42 ns mean (1.39 to 1.50) | flat timing |
| Core-domain skew, both levels | at most 0.7 ns | 0.470 ns slow, 0.162 ns fast | flat timing |
| Hold buffers | under 8% of cell area | 0.21% | flat timing |
| Clock-pin slew, typical corner | at most 150 ps | 130.8 ps top, 135.2 ps lane | sign-off clocks |
| Outline | about 1.6:1 | 1.593 (3,488.2 x 2,189.6 um) | sign-off figures |
| Die area (goal) | 7,720,000 um2 top, 211,000 um2 lane | 7,637,719 um2, 208,775 um2 | sign-off goals |
| Utilization | 44% top, 50% lane at the start | 45.4% top, 53.7% lane routed | sign-off figures |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | 0.51% top, 0.011% lane | sign-off ir |
| Coverage | 90% of lines and branches | top 100% and 99.7%, lane 100% and 100% | sign-off coverage |
| Mutants caught | 85% | top 30 of 30, lane 30 of 30 | sign-off mutants |
| Lane cells | at most 18,200 (planned 9,125; estimate 16,000) | 9,125 (synthesis), phasor width 14 | sign-off figures |
| Top cells | at most 21,000 (planned 10,549; estimate 13,000) | 10,549 (synthesis) | sign-off figures |
| Placed cells in all | about 77,000 estimated | 61,520 (21,400 top, 10,030 a lane) | sign-off figures |

Power on the workload is 155.0 mW at the top, of which the SRAMs take 126.5 mW,
and 10.7 mW a lane. DRC and LVS are clean at both levels, gate-level runs
pass from three random starts and from all ones, the lane's own bench passes
on the routed lane netlist, the scan shift passes through all eleven chains
of the routed netlists, and the four-state reset check leaves no control
output unknown. The cycle model of the arbitration agrees with the RTL on all
40 directed runs ([runs/model_cycles.rst](runs/model_cycles.rst)), and the
supported step is 1.25 bins a pixel.

Open and limits:

- the SRAM has only a typical Liberty, so every figure at its pins is an
  estimate (its arcs carry a 10% derate), and its address pins are held to
  the SDC's slew limit in place of their own 0.04 ns (0.062 to 0.068 ns
  measured, [runs/sram_pin_slew.rst](runs/sram_pin_slew.rst));
- steps above 1.25 bins a pixel are not supported: at 1.5 one geometry takes
  784 cycles on the model and the RTL;
- the top's control mutant whose pulse counter counts outside a pulse is
  proved equivalent (`make mutant-equivalence`) only under the lanes' port
  contract, which the lane's bench checks by simulation, and sign-off's mutant
  check still lists it as a survivor;
- the lane's own bench is an extra bench of the sign-off: it counts for
  coverage and mutants but not at a release, and sign-off's gate-level runs
  don't run it (the project's `make lane-bench-gates` does);
- sign-off's RTL comparison settles 120 compare points at each level by
  20,000 random cycles rather than by proof;
- the top's tree bound of 0.4 ns rests on measurements of the tree builder,
  whose own skew reserve is not visible; flat skew is 0.23 ns inside its
  limit.

## Building

The project needs the sign-off command `signoff` (installed at
/opt/signoff), the PDK at `$PDK_ROOT` and the tools listed in
tools/README.rst. `build/` holds every result and is not committed.

| Command | Does |
|---|---|
| `make LEVEL=bpa_lane views` | the lane from RTL to GDS and its hand-off views |
| `make LEVEL=bpa_top views` | the top to GDS and its views (builds the lane first) |
| `make LEVEL=bpa_top flat-timing` | flat timing and the clock report across both levels |
| `make LEVEL=bpa_top scan-shift` | shifts patterns through every scan chain of the netlist |
| `make xprop` | the four-state reset check of the RTL |
| `make bench-all` | every run of both testbenches in four states |
| `make model-check` | the cycle model against the RTL's directed geometry runs |
| `make mutant-equivalence` | the proof of the top's surviving control mutant |
| `make lane-bench-gates` | the lane's own bench on the routed lane netlist |
| `make signoff` | every level from a clean checkout, then `signoff run` at each level |
| `make ci` | what CI runs (the test command) |

The test command is `bash .ci/run`, which runs `make ci`.
