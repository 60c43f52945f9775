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
SIGNOFF PASS at commit `d15a6e0` on the build of commit `92705e4` (the lane is
unchanged since), and that of the top in SIGNOFF PASS on the build of commit
`80a2560` (run top-7 in
[runs/first_pass_closure.rst](runs/first_pass_closure.rst)). The RTL is
frozen at commit `8006ae8`. `make signoff` on a clean clone of commit
`dd2e033` rebuilt both levels from their sources and repeated both verdicts
with the same figures, and both levels also pass the command's `--release`
bars on that build. The figures below come from those runs and from
the project's own checks on the top-7 build; `signoff/pending` is empty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 12.5 ns | +0.498 ns flat; +0.626 ns top, +0.760 ns lane | flat timing; sign-off slack |
| Hold, fast corner | 0 | +0.120 ns flat; +0.085 ns top, +0.094 ns lane | flat timing; sign-off slack |
| Scan shift at 20 MHz | 50 ns | +13.6 ns setup, +0.124 ns hold | flat timing, shift |
| Pulse length on the workload | at most 700 cycles | 528 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 5.065 ns | flat timing |
| Lane insertion, slow corner | 1.5 ns budget | 1.450 ns mean | sign-off clocks, lane |
| Core-domain skew, both levels | at most 0.7 ns | 0.422 ns slow, 0.143 ns fast | flat timing |
| Hold buffers | under 8% of cell area | 0.27% | flat timing |
| Clock-pin slew, typical corner | at most 150 ps | 130.7 ps top, 135.2 ps lane | sign-off clocks |
| Outline | about 1.6:1 | 1.593 (3,488.2 x 2,189.6 um) | sign-off figures |
| Utilization | 44% top, 50% lane at the start | 45.5% top, 53.7% lane routed | sign-off figures |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | 0.52% top, 0.011% lane | sign-off ir |
| Coverage | 90% of lines and branches | top 100% and 99.7%, lane 100% and 100% | sign-off coverage |
| Mutants caught | 85% | top 30 of 30, lane 30 of 30 | sign-off mutants |
| Lane cells | 16,000 estimated | 9,125 (synthesis), phasor width 14 | sign-off figures |
| Top cells | 13,000 estimated | 10,549 (synthesis) | sign-off figures |
| Placed cells in all | about 77,000 | 61,869 (21,749 top, 10,030 a lane) | sign-off figures |

Power on the workload is 157.2 mW at the top, of which the SRAMs take
127.5 mW, and 11.0 mW a lane. DRC and LVS are clean at both levels, gate-level
runs pass from three random starts and from all ones, the scan shift passes
through all eleven chains of the routed netlists, and the four-state reset
check leaves no control output unknown.

Open and limits:

- the SRAM has only a typical Liberty, so every figure at its pins is an
  estimate (its arcs carry a 10% derate);
- the cycle model and the RTL disagree on conflicting geometries at a step of
  1.5 bins a pixel, so the supported step is stated as 1.25;
- the lane's own bench, which kills the lane's last two mutants, is an extra
  bench of the sign-off: it counts for coverage and mutants but not at a
  release, and the gate-level runs do not run it;
- one control mutant of the top (the pulse counter counting outside a pulse)
  survives; it is equivalent by reasoning, which no tool checked;
- the top's clock insertion grew by 0.5 ns between top-5 and top-6, where only
  the test pins' repair changed, and the cause was not looked into;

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
| `make signoff` | every level from a clean checkout, then `signoff run` at each level |
| `make ci` | what CI runs (the test command) |

The test command is `bash .ci/run`, which runs `make ci`.
