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
to GDS at full size. Figures below are from commit `a7e3c1e` unless a row
names another run. Open items are listed in `signoff/pending` and below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 12.5 ns | +0.263 ns | flat timing, func |
| Hold, fast corner | 0 | +0.107 ns | flat timing, func and shift |
| Scan shift at 20 MHz | 50 ns | +14.3 ns setup, +0.107 ns hold | flat timing, shift |
| APB clock | 40 ns | met | sign-off slack, top |
| Pulse length on the workload | at most 700 cycles | 528 cycles | testbench `+test=workload` |
| Clock insertion, slow corner | at most 6.0 ns | 4.258 ns | flat timing |
| Core-domain skew, both levels | at most 0.7 ns | 0.494 ns slow, 0.169 ns fast | flat timing |
| Hold buffers | under 8% of cell area | 0.22% | flat timing |
| Outline | about 1.6:1 | 1.592 (3,486.8 x 2,189.6 um) | top floorplan |
| Starting utilization | 44% top, 50% lane | 45.3%, 50.9% after placement | placement reports |
| Channels between lanes | at most 30 um | 29.9 um | top floorplan |
| Layers | lane met1-met4, top met1-met5 | as required | sign-off routing |
| Static IR drop | 2.0% top, 1.0% lane | pass at both levels | sign-off ir |
| Lane cells | 16,000 estimated | 9,131 (synthesis) | lane synthesis |
| Top cells | 13,000 estimated | 10,335 (synthesis) | top synthesis |
| Placed cells in all | about 77,000 | 60,494 | placement reports |

Closed: both levels placed and routed with no router violations, no antenna
violations and zero global-route overflow; flat timing across both levels in
both modes at both corners; the scan shift simulation through all eleven
chains; the four-state reset check; the lane's layout sign-off groups (logic,
timing, layout, DRC and LVS).

Open:

- the testbench does not pass every run yet (see `signoff/pending`);
- coverage and mutants have not been run, and RTL freeze is not declared;
- the top's LVS waits for a whole sign-off run of the lane that passes DRC
  and LVS on the same GDS;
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
