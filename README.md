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

The design is **not signed off**. Both levels are placed, routed and streamed
to GDS at full size. The figures below come from the build of commit
`e16363d`; sign-off figures of the lane come from its whole `signoff run` on
that build. Every open item stands in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 12.5 ns | **-0.032 ns** (open) | flat timing, func |
| Hold, fast corner | 0 | +0.108 ns | flat timing, func and shift |
| Scan shift at 20 MHz | 50 ns | +14.4 ns setup, +0.108 ns hold | flat timing, shift |
| Lane alone, setup and hold | 0 | +0.528 ns, +0.092 ns | sign-off, lane |
| Pulse length on the workload | at most 700 cycles | 528 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 4.559 ns | flat timing |
| Core-domain skew, both levels | at most 0.7 ns | 0.523 ns slow, 0.184 ns fast | flat timing |
| Hold buffers | under 8% of cell area | 0.24% | flat timing |
| Clock-pin slew, typical corner | at most 150 ps | **158 ps** at 44 of 2,892 top pins (open); lane 139 ps | sign-off clocks |
| Outline | about 1.6:1 | 1.592 (3,486.8 x 2,189.6 um) | top floorplan |
| Starting utilization | 44% top, 50% lane | 45%, 51% after placement | placement reports |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | pass at both levels (lane 0.02%) | sign-off ir |
| Lane cells | 16,000 estimated | 9,118 (synthesis), phasor width 14 | lane synthesis |
| Top cells | 13,000 estimated | 10,343 (synthesis) | top synthesis |
| Placed cells in all | about 77,000 | 60,598 | routed reports |

The lane's whole sign-off run passes every check but gatesim and record:
lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
crossings, placement, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions. The
top's whole run on the same build passes 26 checks, DRC and LVS included
(setup slack +0.055 ns and hold +0.104 ns by the lanes' Liberty views, power
159 mW on the workload), and fails its clock-pin slew; gatesim, levels and
record are open.

Open:

- flat setup misses by 0.032 ns on `img_ready` into the drain's credit logic;
- gate-level runs from random starts fail (a register read after reset, and
  an assertion before the first reset), see `signoff/pending`;
- the cycle model and the RTL disagree on conflicting geometries at a step of
  1.5 bins a pixel, so the supported step is stated as 1.25;
- RTL freeze is not declared;
- the SRAM has only a typical Liberty, so every figure at its pins is an
  estimate.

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
| `make signoff` | every level from a clean checkout, then `signoff run` at each level |
| `make ci` | what CI runs (the test command) |

The test command is `bash .ci/run`, which runs `make ci`.
