SAR back-projection accumulator
===============================

The block forms a SAR image tile of 1,024 pixels by back-projection. Each
range-compressed line (one pulse) adds its contribution to every pixel of the
tile. It is built in sky130 (sky130_fd_sc_hd, with sky130_sram_macros) at
100 MHz (``core_clk`` at 10.0 ns, from release 1.5) as a two-level hierarchy:
the top ``bpa_top`` and four copies of the hardened lane partition ``bpa_lane``
(instances ``u_lane0`` to ``u_lane3``). All eight SRAMs are instances of
``sky130_sram_2kbyte_1rw1r_32x512_8`` (512 x 32, one read-write port and one
read port) and sit at the top. The same views serve an 80 MHz chip, which
times the layout at 12.5 ns.

Ports and registers are specified in the interface document, which this
specification relies on.

Operation
---------

A tile is a number of pulses (``TILE_PULSES``), captured when the tile's first
pulse starts. For each pulse the line loader writes one range line into the
idle half of the four line banks, the geometry unit loads each lane with its
coefficients, and the sequencer starts the four lanes together once a line and
the coefficients are both ready, ``CTRL.RUN`` is set and no pulse or drain is
in progress. A pulse ends when the last lane has written its last pixel.
After the last pulse of a tile the sequencer drains the tile, raises
``TILE_DONE`` when the last pixel is taken, and then starts the next tile.

The first pulse of a tile writes its contribution instead of adding it, so no
clearing pass is needed. A pixel is in range when 0 <= k <= 1022, where k is
the integer part of its range in bins. An out-of-range pixel contributes zero,
so it is still written in the first pulse. Every pixel of a void pulse (one
paired with a malformed line) is out of range.

Each lane steps through its 256 pixels at one pixel every two cycles at most.
The rate is set by the accumulator SRAM, which needs two reads and two writes
for each pixel and has one read and one write port. Four lanes give the peak
of two pixel updates a cycle. A cycle that a lane loses to a bank conflict is
never made up.

The intended pixel layout is a strip of 1,024 pixels in which lane j takes
pixel 4n + j, so that the drain order is the strip's raster order. Layouts of
four rows of 256 pixels are also supported.

Arithmetic
----------

Every register is two's complement and wraps modulo its width. The host keeps
geometries within the ranges that it needs; no saturation is applied except
where stated.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Quantity
     - Format
     - Definition
   * - r(n), range of pixel n
     - 40 bits, 12.28
     - r(0) = R0_j with 8 zero fraction bits appended; r(n + 1) = r(n) + d(n)
   * - d(n), range step
     - 40 bits, 12.28
     - d(0) = D1_j with 8 zero fraction bits appended; d(n + 1) = d(n) + D2,
       with D2 sign-extended
   * - k, bin
     - 12 bits, signed
     - r(n)[39:28]; in range when 0 <= k <= 1022
   * - f, fraction
     - 8 bits, unsigned
     - r(n)[27:20]
   * - p(n), phase
     - 32 bits, cycles mod 1
     - p(0) = P0_j; p(n + 1) = p(n) + q(n)
   * - q(n), phase step
     - 32 bits, cycles mod 1
     - q(0) = P1_j; q(n + 1) = q(n) + P2
   * - u, phasor index
     - W bits
     - p(n)[31:32 - W]
   * - sample
     - 16 + 16 bits
     - I and Q of the interpolated bin pair
   * - rotated sample
     - 17 + 17 bits
     - rounded product of sample and phasor
   * - accumulator
     - 32 + 32 bits
     - sum over the tile's pulses

Lane coefficients
~~~~~~~~~~~~~~~~~

For lane j the geometry unit forms, in 32-bit wrapping arithmetic:

- R0_j = R0 + j E1 + j(j - 1)/2 E2, by forward differences (lane 0 R0, the
  step from lane j to j + 1 being E1 + j E2);
- D1_j = D1 + j F1;
- D2 for every lane.

With L the unsigned ``WAVE_RATIO`` (8.24), the phase coefficients are bit
slices of exact products, with R0_j, D1_j and D2 signed and L unsigned:

- P0_j = (R0_j x L)[43:12];
- P1_j = (D1_j x L)[43:12];
- P2 = (D2 x L)[51:20].

These give the phase in cycles with 32 fraction bits. The phase recurrence is
exact in its own terms and tracks r(n) L to within the truncation of the
three coefficients.

Interpolation
~~~~~~~~~~~~~

For a pixel with pair (a, b) = (bin k, bin k + 1) and fraction f, each of I
and Q is

    s = a + floor(f (b - a) / 256)

which lies between a and b, so it fits 16 bits.

Phasor
~~~~~~

W is the phasor width, the RTL parameter ``PHASOR_WIDTH`` (10 to 14; see
`Size`_ for the value chosen). The quarter-wave table has N = 2^(W-2) entries
of W - 1 magnitude bits,

    T[i] = round((2^(W-1) - 1) sin(2 pi (i + 0.5) / 2^W)),  i = 0 .. N - 1

with round to nearest, halves away from zero. The phasor index u is split
into the quadrant u[W-1:W-2] and the offset i = u[W-3:0]. With
i' = N - 1 - i:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - cos
     - sin
   * - 0
     - T[i']
     - T[i]
   * - 1
     - -T[i]
     - T[i']
   * - 2
     - -T[i']
     - -T[i]
   * - 3
     - T[i]
     - -T[i']

This is cos and sin of 2 pi (u + 0.5) / 2^W, scaled by 2^(W-1) - 1.

Rotation
~~~~~~~~

With sample (I, Q) and phasor (c, s):

    I' = round((I c - Q s) / 2^(W-1)),  Q' = round((I s + Q c) / 2^(W-1))

where round(x / 2^m) is (x + 2^(m-1)) >> m, an arithmetic shift. Each
product is exact. The rotated components satisfy ``|I'|, |Q'| <= 46,342``.

Accumulation
~~~~~~~~~~~~

I of pixel n is at accumulator address 2n and Q at 2n + 1. In a tile's first
pulse each word is written with the rotated component sign-extended to 32 bits
(zero for an out-of-range pixel). In later pulses it is read, the component
is added, and the sum is written back. A tile of up to 46,339 pulses cannot
overflow (46,339 x 46,342 < 2^31); a longer tile wraps.

Geometry record and queue
-------------------------

A record is the six ``GEO_*`` words and ``WAVE_RATIO``, pushed by a write to
``PUSH``. The queue holds two records. The geometry unit takes the head
record as soon as the lanes' shadow coefficients are free, computes the
twelve phase products on one shared pipelined multiplier, and writes the six
coefficients of each lane into its shadow registers over ``geo_*``. The
shadow is free again when a pulse starts and copies it. So the record of pulse
n + 1 is loaded during pulse n, and up to two further records can wait in the
queue.

Records are paired with lines in order: the first record waiting with the
first line loaded. A malformed line consumes its record as a void pulse, so a
bad line never shifts the pairing of later lines. The remainder of a line cut
by a core reset consumes no record.

Tile sequence and drain
-----------------------

``TILE_PULSES`` is captured at the first pulse of a tile; a value of 0 is
taken as 1. The tile ends after the pulse at which the count of finished
pulses reaches the captured value. The drain then reads every pixel from the
accumulator SRAMs through port 0, pairs I and Q into a 64-bit pixel, and sends
the pixels in output order q = 4p + j. Reads are paced by credits against a
pixel FIFO of seven entries (the output register and six stored), so no read
is issued without space for its pixel. A credit comes back in the cycle after
its pixel leaves, so ``img_ready`` reaches no read logic, and the seven
entries cover the seven cycles from a read's issue to its credit's return,
which keeps one pixel a cycle while ``img_ready`` stays high. A new
tile's first pulse waits until the drain has sent its last pixel.

``LAST_PULSE_CYCLES`` counts from the cycle of ``ctl_start`` to the cycle of
the pulse's last accumulator write, both included, and ``MAX_PULSE_CYCLES``
keeps the largest value.

Line loader
-----------

Beat m of a line carries bins 2m and 2m + 1. Bin k goes to line bank k mod 4
at address {h, k div 4}, where h is the half being written (address bit 8).
Even beats write banks 0 and 1, odd beats banks 2 and 3, each through port 0.
A half is free when no started or waiting pulse uses it. A void pulse holds
its line's half until it ends, as any pulse does. The loader writes the halves
alternately, beginning with half 0 after reset.

The loader has three states: writing a line, discarding, and waiting for a
free half. Beats are accepted while writing or discarding. See the interface
for malformed lines and for the discard after a core reset.

Gather
------

The lane keeps the pair of bins k and k + 1 that its last pixel used, with a
valid flag. The flag is cleared at reset, at the start of every pulse, and by
every out-of-range pixel. For each in-range pixel:

- if the flag is set and k is unchanged, no request is sent;
- if the flag is set and k moved by +1, only bin k + 1 is requested
  (``gq_hi``), and the old bin k + 1 becomes bin k;
- if the flag is set and k moved by -1, only bin k is requested (``gq_lo``),
  and the old bin k becomes bin k + 1;
- otherwise both bins are requested, and the flag is set.

An out-of-range pixel sends no request. Bin k is in bank k mod 4 at address
{h, k div 4}, where h is the half that the pulse reads.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - 0
     - The lane's request flops drive ``gq_*``. The arbiter settles and the
       grant is registered at the top at the end of the cycle.
   * - 1
     - The registered grant drives ``addr1`` and ``csb1`` of the line banks
       and returns to the lane on ``gq_grant``.
   * - 2
     - The banks read; data leaves each macro after the falling edge and is
       captured in flops next to it at the end of the cycle.
   * - 3
     - The crossbar steers bins k and k + 1 to the lane (``gd_*``), which
       captures them at the end of the cycle.
   * - 4 to 6
     - The pixel leaves the return buffer (cycle 4). The pair is merged with
       the held bins and differenced, the differences are scaled by the
       fraction (cycle 5), and the base is added (cycle 6). The sample is in
       the lane at the end of cycle 6.
   * - 6 to 12
     - Table reads for cos and sin (cycles 6 and 7), rotator products
       (cycles 7 and 8), rounded sums (cycle 9), accumulator reads of 2n and
       2n + 1 on port 1 (cycles 8 and 9), writes of I and Q on port 0
       (cycles 11 and 12).

The uncontended latency from request to interpolated sample is therefore
seven cycles, which the statement of work allows. The return buffer holds a
pixel from its request to cycle 4, so four entries cover the two or three
pixels that can be in flight at one pixel every two cycles. An uncontended
pulse whose first pixel is in range takes 525 cycles from ``ctl_start`` to
the last accumulator write. A pulse whose first pixel needs no request, a void
pulse among them, takes 521 to 525.

The stepper offers the next pixel in every cycle. The lane takes it into the
return buffer when the buffer has a free entry and, if the pixel needs a
request, when no request is waiting or the waiting one sees its grant in that
cycle. A pixel that needs no request therefore enters behind a waiting one and
waits in the buffer behind earlier pixels, so samples stay in pixel order. A
pixel leaves the buffer at most every second cycle, once its data are in. An
entry that a pixel leaves is free from the next cycle.

Arbitration
~~~~~~~~~~~

A request of lane j names bank addresses: bin k when ``gq_lo`` is set and
bin k + 1 when ``gq_hi`` is set. In each cycle the arbiter:

1. takes as candidates the lanes whose ``gq_valid`` is high, leaving out any
   lane that it granted in the previous cycle (its request is still on
   ``gq_*`` for one cycle after the grant);
2. visits the candidates in priority order, starting at the pointer lane and
   going up modulo 4;
3. grants a candidate if every bank that it needs is either unclaimed or
   already claimed at the same address by a lane granted before it in this
   cycle, and then claims those banks at those addresses;
4. moves the pointer to one past the first granted lane, if any lane was
   granted.

A lane is therefore granted all the bins of its request in one cycle or none,
requests for the same bin are merged into one read, each bank serves one
address, and a lane is granted at most every second cycle. The pointer is 0
after reset.

Supported geometries
~~~~~~~~~~~~~~~~~~~~

The cycle model of this arbitration (``model/arbitration.py``) steps each
lane's pixels through the gather rules, the return buffer and the arbiter
above. It gives the pulse length from ``ctl_start`` to the last accumulator
write from each starting pointer, since the pointer that a pulse inherits
from the last one decides how its lanes meet. The testbench's ``geometries``
run measures directed geometries on the RTL from all four starting pointers,
and ``make model-check`` requires the two to agree pulse by pulse.

The 700-cycle limit is supported for geometries in which each lane's range
moves by at most 1.25 bins a pixel, whatever the offsets between lanes. Over
450 such geometries the model's longest pulse is 655 cycles, as is the RTL's
over the directed ones. At 1.5 bins a pixel most offsets stay under 700, but
some do not (784 cycles on both from pointer 1, at E1 = 39.6 bins and
E2 = 0.68 bins), so steps above 1.25 bins a pixel are outside the supported
range. The tables are in runs/model_cycles.rst.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 160 ns (four ``apb_clk`` periods)
     - Every core-domain flop, the lanes included, is reset. Both line halves
       become free, the queue and staged words are emptied, every register
       takes its reset value, a pulse or drain in progress is abandoned, and
       the loader discards through the next ``rl_last``. ``rl_ready`` and
       ``img_valid`` are low during the reset. APB accesses end with
       ``apb_pslverr`` from the core reset's assertion until four ``apb_clk``
       cycles after its release. The pass-through is unaffected.
   * - ``apb_rst_n``
     - 80 ns (two ``apb_clk`` periods)
     - The APB interface is reset: ``apb_pready`` and ``apb_irq`` go low and
       an access in progress is abandoned. Core registers keep their values.
       After the release the interface waits for the core's acknowledge to be
       low before it forwards a new access.

The core reset's minimum covers the four ``apb_clk`` cycles in which the APB
side sees the core reset, drops its request and lets the core see it low.
A shorter core reset still resets every core flop, because the assertion is
asynchronous, but an access in flight may then end later. The APB reset's
minimum covers the two-flop release synchronizer.

With both resets together the longer minimum applies. ``test_mode`` bypasses
both synchronizers.

APB crossing
~~~~~~~~~~~~

An access is forwarded to the core by a four-phase request and acknowledge,
each passed through a two-flop synchronizer. The address, write data and
direction are held in APB-domain flops from the request's rise to the
acknowledge's fall, so the core samples them stable. The core acts on a rising
request only after it has seen the request low since its own reset. A flag in
the APB domain is set asynchronously by the core reset and released through
two ``apb_clk`` flops; it then passes through two further ``apb_clk`` flops
with no asynchronous set before any APB logic uses it, so its assertion is
synchronized too. While it is set every access ends with ``apb_pslverr`` and
the request is dropped.

Workload
--------

The sustained workload run (``+test=workload``) has three tiles:

1. the interleaved strip: lane j takes strip pixel 4n + j, R0 = 300.0,
   E1 = 0.25 and D1 = 1.0 bins (0.25 a strip pixel), D2 and E2 small;
2. four rows, lanes four bins apart at one bin a pixel: E1 = 4.0, D1 = 1.0
   (every lane on the same banks);
3. the step limit: D1 = 1.25 and R0 = 100.0, with lane offsets (E1, E2) of
   (-40.77, 0.818), (24.48, 0.0355), (1.25, 0) and (43.32, 1.194) bins in
   turn. The third is the conflicting set, and the second and fourth take
   their longest, 655 cycles, from the pointers that the pulses before them
   leave.

Each tile has four pulses with random line data and ``WAVE_RATIO`` = 66.7
cycles a bin. The run prints ``FIGURE pulse_cycles N``, the largest
``MAX_PULSE_CYCLES`` over the run, which the specification bounds by 700.

Floorplan
---------

Utilization is the area of standard cells, taps and macros (SRAMs and lane
partitions) over the core area. The top starts at 44% and the lane at 50%,
both rectangles. The data flow runs from north to south:

1. north band: ``rl_*`` pins, the line loader, and the pass-through channel
   along the north edge with its two stations at about one third and two
   thirds of the width (``pt_in`` on the west edge, ``pt_out`` on the east);
2. the four line banks in a row, mirrored about x so that ``dout1`` faces
   south;
3. the crossbar band: arbiter, bank capture flops, crossbar, geometry unit
   and sequencer;
4. the four lanes in a row, lane j under line bank j, with channels of 30 um
   at most between lanes;
5. the four accumulator SRAMs, each under its lane, unmirrored so that
   ``dout1`` faces north;
6. south band: drain, APB and crossing logic, with ``img_*``, ``apb_*``,
   clock, reset and test pins.

The lane core was sized at release 1.0 from its synthesized cell area plus
taps at 50%, and the top's core from its cells and macros at 44%. From
release 1.2 both die and core are fixed at those release 1.0 sizes (the top's
die 3,488.18 by 2,189.6 um, the lane's 745.2 by 280.16 um), so that the
merged change and the spare cells move no pin. The lanes and the SRAMs below
and above them share a pitch of 775.1 um (1,685 sites), which leaves 92 um
between macros for the pin drivers. Each SRAM
address and mask pin gets its own strong driver in rows beside the macro
edge, because the macro allows a 40 ps transition there. Macros lie on the
manufacturing grid, flush with their row edges, with halos that keep short
rows out.

Layers: the lane routes on met1 to met4, with its supply pins on met4; the
top routes on met1 to met5, with power straps on met4 and met5.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Sinks
   * - ``core_clk``
     - 10.0 ns (12.5 ns in an 80 MHz chip)
     - 50 ns
     - Every macro clock pin, lane flop and top flop except APB
   * - ``apb_clk``
     - 40 ns
     - 50 ns
     - APB-domain flops

Every ``core_clk`` sink (the lanes' flops through each lane's own tree, the
sixteen macro clock pins, and the top's flops) must arrive within 0.7 ns of
the others, with insertion delay at most 6.0 ns at the slow corner. The
lane's own insertion delay is budgeted at 1.5 ns. The top drives each lane's
clock pin that much earlier than the macro pins and top flops, which are
balanced to the lanes' mean arrival. Flat timing of the assembled design is
the judge of this.

Clock gates (``bpa_clock_gate``, on sky130_fd_sc_hd__sdlclkp) gate the
coefficient registers of the lanes and the staging and queue registers of the
geometry unit. Each passes the clock while ``scan_en`` is high.

Power
-----

The top has met4 and met5 straps, and the lanes have met1 rails and met4
straps whose pins the top joins from met5. The SRAMs' ``vccd1`` and ``vssd1``
join the top's supplies. Each SRAM is taken as 6 mW. The 3% static drop per
rail is shared as 2.0% at the top and 1.0% in the lane, because the drops of
the two levels add. The top is fed at its edges, as a chip grid would join
it.

Lane timing budget
------------------

The lane's ports are budgeted against its own clock pin's mean arrival at
its flops, in the lane's functional constraints. Inputs give the time after
the clock edge at which the top delivers the signal, and outputs give the time
that the top needs after the lane's port. The budgets follow what the
assembled design delivers in flat timing, with at least 0.3 ns to spare on
the late side, which flat timing's budget check holds, and the integration
notes give each group's measured margins. The table gives release 1.5's
budgets at 10.0 ns, with release 1.4's at 12.5 ns beside them.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 45

   * - Ports
     - Input (ns)
     - Output (ns)
     - Release 1.4
     - Reason
   * - ``gq_*``
     - 2.4
     - 8.2, the period less 1.8
     - 3.0, 10.5
     - The arbiter needs most of cycle 0 at the top, and the lane drives its
       request flops through a buf_4 to the port; at 8.4 ns synthesis read
       that path 0.53 ns short and built the whole lane for a slower clock.
   * - ``gd_*``
     - 7.3
     -
     - 7.0
     - The crossbar's mux and the wire from the bank capture flops to the lane.
   * - ``geo_*``, ``ctl_*``, ``dr_*``
     - 6.6
     - 7.2
     - 6.5, 8.5
     - The geometry unit and the pulse sequencer sit in the top's south band,
       up to 2 mm of repeated wire from the farthest lane.
   * - ``acc_*`` to the SRAM
     -
     - 7.2
     - 9.0
     - The wire to the macro, its pin driver and the macro's setup time.
   * - ``acc_dout1``
     - 6.75
     -
     - 8.0
     - Half-cycle path: the falling edge at 5.0 ns, the macro's access time
       and the wire to capture flops at the lane's south edge.
   * - ``core_rst_n``
     - 6.5
     -
     - 7.5
     - The released reset leaves the top's synchronizer through the designed
       reset tree, which delivers it within 5.5 ns. Releases 1.2 and 1.3 left
       it to the flow's repair and budgeted 8.5 ns, because one build of
       release 1.2's top delivered it at 7.69 ns.
   * - ``scan_in``, ``scan_out``
     - 7.0
     - 7.0
     - 8.0, 8.0
     - In functional use the chains run to the top's test pins, whose own
       budget is half the period.

Minimum input delays are 0.0 ns except ``acc_dout1``, whose earliest arrival
is 4.25 ns at 10.0 ns (5.5 ns at 12.5 ns): the falling edge plus the macro's
fastest access, less the lead of the SRAMs' clock over the lane's registers.
In scan shift the chains take 10 ns on each side of the lane, and the read
data comes 20 ns later than in functional use.

Scan
----

Every flop is a scan flop, the spare flops of release 1.2 included. The lanes
have two chains each, passed through the top's ports. The top's core-domain
flops have two chains and its APB-domain flops one, so no chain crosses a
clock domain. Chains are stitched by
location after the first global placement. Clock gates pass the clock while
``scan_en`` is high, and ``test_mode`` bypasses the reset synchronizers.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Measured (cells)
   * - Lane, synthesized
     - 16,000
     - 9,146
   * - Top's own logic, synthesized
     - 13,000
     - 10,596
   * - Placed, both levels
     - about 77,000
     - 63,304 (23,252 at the top, 10,013 a lane)

The lane is measured at a ``PHASOR_WIDTH`` of 14, the top of its accepted
range, and the planned size is now this measured one. It is smaller than the estimate
because a pixel occupies a lane for two cycles, and the sine table and the
rotator's two multipliers serve the cosine in the first cycle and the sine in
the second. One table lookup and two multipliers therefore do the work that
two lookups and four multipliers would do at one pixel a cycle. The measured
figures come from the synthesis and the routed layouts of release 1.2
(runs/release_1.2.rst), spare cells included; release 1.0 had 10,549 cells
synthesized at the top and 61,450 placed. The lane's synthesis grew from 9,125 to
9,146 cells when its port budgets were set to what the assembled design
delivers. Nothing was added to
reach the estimate.

RTL freeze
----------

The RTL is frozen at commit 8006ae8, after the first full pass. Every later
change to rtl/ needs a reason from a report, a review finding or a failing
test, given in its commit message.

Release 1.1
-----------

Release 1.1 adds the pulse overrun interrupt of the interface document
(``PULSE_LIMIT``, bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``) and changes
``ID`` to 0x4250_0101. Software then learns when a pulse breaks the 700-cycle
bound, which happens for steps above the supported 1.25 bins a pixel. The
lane does not change, and its views stay those of release 1.0.

The change is made as a functional ECO of the top on release 1.0's routed
database, because release 1.0 is signed off and handed to chip integration.
Only the top's register file changes, so an ECO keeps every other cell, the
clock tree, the pins and the lane views as they were signed off, and chip
integration swaps only the top's views. Release 1.0's RTL, bench and scripts
stay as they are and make still rebuilds its database. The patches, the ECO
level and its scripts named below are those of release 1.1's commit
(b5c3347); from release 1.2 the change is part of the RTL.

Method
~~~~~~

The RTL and bench changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy of the sources in
``build/bpa_top_eco/src``. The make level ``bpa_top_eco`` synthesizes that
copy with the top's settings and then runs two stages on release 1.0's
routed top (the database after the top's ECO stage).

- The patch stage (``flow/bpa_top_eco/13_patch.tcl``) applies the cones that
  ``flow/bpa_top_eco/cones.py`` finds. That script simulates the routed
  netlist and the patched synthesis on the same 262,144 random patterns at
  their ports, register outputs and macro outputs, with ``scan_en`` low. A
  register whose next state has no equal in the routed netlist, or that is
  new, is changed. Its fan-in cone is copied from the patched synthesis down
  to nets that have an equal in the routed netlist, taking the equal net whose
  driver is nearest the interrupt status register. Nets that toggle in fewer
  than 64 patterns are copied rather than matched. The stage then removes the
  released gates left without loads, places the new cells in the south band
  with every other cell locked, grows cells that break a slew limit on their
  placed wires, stitches the new registers behind the last register of the
  core-clock chain that ends nearest them, and routes the changed nets
  incrementally.
- The repair stage runs the top's own ECO stage (``flow/12_eco.tcl``) on the
  patched layout. It mends slew, capacitance, setup and hold, and fails if
  anything is left.

The new registers are scan flops on the clock leaf of ``IRQ_STATUS`` bit 0,
which the patch stage traces back to ``core_clk`` through buffers only and
refuses if any other cell lies on the way. Their scan enable is that
register's, and their resets are taken from nets that equal theirs in
functional use and in scan, so a reset ahead of the synchronizers' scan
bypass is never used. The equivalence of the result with the patched
synthesis is proved by sign-off.

Size and goals
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers added (the limit, the flag, its enable, the once-a-pulse flop)
     - 19
   * - Registers whose next state changes (read data bits 15:0, the error, the
       interrupt request)
     - 18
   * - Gates copied from the patched synthesis
     - 224
   * - Released gates removed (the read multiplexer of bits 15:0, the address
       decode and the error and interrupt cones)
     - 237

The sign-off configuration ``signoff/bpa_top_eco.toml`` bounds the change
with goals of at most 410 cells added and 1,390 nets rerouted. They were set
from the first version of the cone summary (327 cells, and 1,112 nets whose
pins the patch changes), each with a quarter more for the repair. That
summary counted nets that toggle in fewer than a sixty-fourth of the patterns
as unmatched, and the patch stage had been run once on it before the goals
were written, although the repair stage had not. The goals were not moved
when the matching was refined to the 64-pattern rule above, which shrank the
patch.

Release 1.2
-----------

Release 1.2 is a new base revision, built from the RTL by the full flow at
both levels, so that later fixes can be made by metal alone. Releases 1.0
and 1.1 stay as released, and each is rebuilt from its own commit by that
commit's ``make signoff``.

RTL changes
~~~~~~~~~~~

- Release 1.1's change is part of the RTL and the bench: ``PULSE_LIMIT``,
  bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, as the interface document gives
  them. Release 1.1 made it by an ECO, which a new base no longer needs.
- ``ID`` bits 7:0 hold the release's minor number, 0x02 at release 1.2. Each
  bit comes from its own ``sky130_fd_sc_hd__conb_1`` in the wrapper
  ``bpa_revision``, whose value is the define ``BPA_REVISION`` of the design's
  settings. The wrapper's outputs carry keep, since synthesis would otherwise
  take the tie outputs as constants and drop the cells. ``make
  revision-cells`` fails unless the netlist holds the eight cells, under the
  names ``u_registers.u_revision.g_bit[0..7].u_tie``, each loaded on the
  output that its bit selects. Bits 31:8 stay constants of synthesis.
- Assertions in the registers check the cycle in which ``PULSE_OVERRUN``
  sets against the sequencer's running count, which the bench cannot see at
  the ports. They are seen to fail on a comparison in the start cycle and on
  a flag set a cycle late (``make overrun-assertion-fails``); the bench's own
  checks pass the second.
- The bench takes the expected revision from the define
  ``BPA_EXPECTED_REVISION``, which each configuration sets.

Outline and pins
~~~~~~~~~~~~~~~~

Both levels keep release 1.0's die, core, pins and pin order, and the top's
macros keep their places, so that chip integration can put release 1.2 in
the place of 1.0 or 1.1. The pins are drawn from the tables
``flow/bpa_lane/pins.tsv`` and ``flow/bpa_top/pins.tsv``, which
``scripts/pin_table.py`` generated once from release 1.0's routed layouts,
and not by the pin placer. ``make lef-check`` compares each level's abstract
with its table and fails on a moved pin, a changed pin order or a changed
outline.

Revision geometry
~~~~~~~~~~~~~~~~~

The eight tie cells of the revision field sit in one south-band row beside
the register read logic, each in a slot of five sites with a free site on
either side, placed and fixed after the first global placement
(``flow/bpa_top/revision.tcl``). The value of a bit is geometry drawn by the
flow and not by the router. Before the detailed route the tie cell's HI and
LO outputs are run up to landing pads in the free sites on either side, and
the bit's net is routed to a landing via over the cell's centre, with the
tie pins let go. After it the tie pin that the netlist names is joined to
the net again, and a met3 jumper joins the net's landing via to that
output's pad (``revision_route.tcl`` and ``revision_wires.tcl``, also run
by the post-route ECO stage when it has work). The pads and the landing via
are 1.84 um and 0.92 um apart. All three carry a via2 for either value,
because sign-off counts a via on both of its metal layers and the router
reads no via drawn on via2 and met3 alone, so a change of a bit redraws
met3 and no other layer. A routing blockage on met3 and via2 covers each
slot less its landing shapes, grown by the layers' spacing, so no other net
reaches them. ``make revision-geometry`` checks in the final layout that
each jumper lands on the output that the netlist names and that no other
net has shapes in a slot, and is seen to fail on a layout with bit 0's
jumper on the wrong pad and a foreign wire in slot 1.

Rehearsal of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before release 1.2 was declared, the revision was set from 0x02 to 0x03 by
metal alone on a copy of its routed top. This is a rehearsal and is not
released. The make level ``bpa_top_rehearsal`` synthesizes the RTL with
``BPA_REVISION`` at 3, and its stage ``13_revision`` moves the read logic's
pin of bit 0 from the low net to the high net and redraws bit 0's met3
jumper, with no router. The top's post-route ECO stage then runs as a check
that must find nothing to fix and change nothing. The sign-off
configuration ``signoff/bpa_top_rehearsal.toml`` takes the top's limits,
the rehearsal's RTL and synthesis and the bench at 0x4250_0103, with a
[frozen] table against release 1.2's routed top that keeps ``base_layers``,
placement, clock tree, ports, pins, pin order and outline, and holds the
wires of every layer but met3 and via2. Its goals were set before its first
run: no cell added, removed, resized or moved, and at most three nets
rerouted (bit 0's net and the two output nets of its tie cell). At release
1.3 the rehearsal's level left main, since release 1.3's own level runs the
same revision stage. Its record stays in the runs.

Spare cells
~~~~~~~~~~~

Spare groups are placed and fixed after the first global placement, before
the scan chains are stitched, by ``flow/spares.tcl``. A group holds 2
``inv_2``, 2 ``nand2_2``, 2 ``nor2_2``, an ``a21oi_2``, an ``o21ai_2``, a
``mux2_2``, an ``xor2_2``, a ``buf_4`` and 2 ``sdfrtp_2``, with a ``conb_1``
of its own through which every input is tied (about 155 um2 of logic). The
gates and the tie cell are dont_touch. The flops are left to the tree
builder, which would stop on a dont_touch flop. Their D is tied low and
their reset inactive, they take the clock port's net before the tree is
built, so they sit on ungated leaves, and the stitch stage puts them in the
chains like any other flop. A fix that uses one changes only its D, Q and
reset wiring. The group nearest the APB-domain flops takes ``apb_clk`` and
its chain, and the others ``core_clk``. The chain count stays release
1.0's, since the ports are fixed.

The groups lie on a grid derived from the height and width of each region of
rows. At the top these are the north band, the crossbar band, the band
between the accumulator SRAMs and the lanes, the south band, the strips
beside the macros, the gaps between SRAMs and the channels between lanes; in
the lane the whole core, in two staggered rows. Every standard cell must lie
within 250 um at the top, and 120 um in the lane, of a group's nearest cell
(Manhattan distance). The plan's estimate of 60 groups at the top and 8 in
the lane was short: the grid needs 74 at the top (about 4.5% of its
standard-cell area), since each band and strip is covered alone and the
35 um band under the lanes takes 7 groups, and 9 in the lane (5 and 4),
since two staggered rows of four leave its corners 130 to 138 um from a
group. The project's spare report (``make spare-report``) gives each level's
spares by kind, their share of the cell area, the groups and the largest
distance from a cell to a group, and fails on a layout with one region's
groups removed (``make spare-report-fails``).

The post-route ECO stage is not metal-only: when it has work it resizes and
inserts cells, adds antenna diodes and replaces the fill. A later fix on the
spare cells therefore needs a metal-only mode of that stage, built with that
fix, which repairs only by wiring spare buffers and inverters in and by
moving wires to other layers, and fails, naming the violation, where that is
not enough. Release 1.2's spares are first used there, and any fault of
theirs that the fix finds is listed against release 1.2.

Release 1.3
-----------

Release 1.3 adds ``CTRL`` bit 1 ``HALT_ON_ERROR`` of the interface document
and changes ``ID`` to 0x4250_0103. After a malformed line or an overrunning
pulse the sequencer then stops by itself, so that no further record is
consumed and no further pulse is accumulated into the tile before software
has looked.

The change is made by metal alone on release 1.2's routed top, with release
1.2's spare cells. Every cell of the top keeps its master and place, the lane
is untouched and its views stay those of release 1.2 byte for byte, and chip
integration swaps only the top's views and the masks that changed. Release
1.2's RTL, bench and scripts stay as they are, and make still rebuilds both
of its levels. The RTL and bench changes are the patches ``eco/rtl.patch``
and ``eco/tb.patch``, which make applies to a copy of the sources in
``build/bpa_top_eco/src``. The make level ``bpa_top_eco`` synthesizes that
copy with ``BPA_REVISION`` at 3 and runs its stages on a copy of release
1.2's routed top.

Logic
~~~~~

The change is one register bit, its write enable, one term of the ``CTRL``
read multiplexer and a gate on ``RUN``'s next state::

    halt_next = ctrl_write ? wdata[1] : halt
    run       = run_next & !(halt_next & (line_error | overrun | irq_status[1] | irq_status[3]))

The gate takes the halt bit's next value rather than the register, so that a
write which sets ``HALT_ON_ERROR`` while a flag is set, or in the cycle of an
event, leaves ``RUN`` clear and no pulse can start in the cycle after it.
Because the flags are part of the gate, ``RUN`` stays clear until software
clears them, which also covers an error that arrives while ``RUN`` is
already low. Two assertions in the registers check the same-edge clear and
``RUN`` held clear, and ``make eco-halt-assertion-fails`` shows both firing
on three broken copies. The bench's new run ``halt`` covers the cases of the
interface document's table. Its trials that make an event meet the cycle in
which the core takes a ``CTRL`` write are confirmed by a probe bound into the
registers in make's runs of the bench (``make eco-halt-coincidence``), since
sign-off's bench may not reach inside the design. To keep the bench at twelve
runs, ``pairs`` and ``edges`` are one run, ``pairs_edges``.

Patch
~~~~~

The stage ``flow/bpa_top_eco/14_patch.tcl`` finds the nets of the change by
walking release 1.2's netlist from the registers' names, and checks each cell
kind and pin role that it relies on. It then takes each gate from a spare
group, rewires pins only, and lists the nets that changed. Release 1.2's
cells near the registers are small (an o21ai_0 forms ``RUN``'s next state,
an or4_1 the ``CTRL`` write enable, an sdfrtp_1 holds each write data bit,
an inv_1 gives the line error beside its flag), and the nearest spare groups
lie 100 to 250 um from them, where those cells would break the slow corner's
0.5 ns slew limit (up to 1.4 ns in the first trials). The patch therefore
builds the write enable and ``RUN``'s next state again in spare cells from
release 1.2's own terms, and joins each existing signal at the strongest copy
in the buffer tree that carries it (a buf_6 for ``wdata[1]``, an inv_8 for
``wdata[0]``, a buf_4 for the line error's inverse). Such a net keeps its
wiring and gains a routed branch. The overrun flag's next state stands in for
the overrun event, since with the flag itself it covers the event. The read
term enters the a31oi that forms bit 1's read value, whose output reaches the
multiplexer through two inverters on a met4 net that the patch must keep.
The gates on ``RUN`` take the group nearest ``run_q`` and the error flags,
and the halt register, its write and its read the next group. A spare whose
loads lie more than 120 um away drives them through its group's ``buf_4``,
or else a pair of its group's cells wired as inverters. The o21ai_0 is left
without a load.

.. list-table::
   :header-rows: 1

   * - Role
     - Cells
     - Group
   * - Halt register, on a ``core_clk`` leaf traced through buffers and
       inverters only
     - sdfrtp_2
     - south_0_4
   * - Halt bit's next value, and its driver toward the gate on ``RUN``
     - mux2_2, buf_4
     - south_0_4
   * - ``CTRL`` write enable from the write access and the index decode, and
       its driver
     - nor2_2, nand2_2, a21oi_2 and inv_2 as a buffer
     - south_0_4
   * - Read term of bit 1 (the halt bit and the ``CTRL`` index), joined into
       the read value's a31oi
     - xor2_2 as an inverter, nor2_2, nand2_2, o21ai_2 as a nand2, inv_2
     - south_0_4
   * - Index decode, and its driver
     - nor2_2, buf_4
     - south_0_3
   * - ``RUN``'s next state
     - mux2_2, inv_2
     - south_0_3
   * - Error events and flags
     - xor2_2 as an inverter, nor2_2, o21ai_2 as a nor2, nand2_2
     - south_0_3
   * - Gate on ``RUN``, and its driver
     - a21oi_2, nand2_2 and inv_2 as a buffer
     - south_0_3

That is 23 spare cells: 16 gates, 6 cells that drive long nets, and one flop,
from two groups. The flop's reset joins the core's synchronized reset at the
buffer of its tree nearest the flop. ``make eco-patch-clock-fails`` shows the
stage refusing the flop of the ``apb_clk`` group beside the APB logic. The
patched layout's netlist is proved equal to the patched RTL by the project's
equivalence check (``make eco-patch-equivalence``), which is seen to find
release 1.2's layout and a patch with the halt multiplexer's inputs swapped
different.

Masks
~~~~~

Revision bit 0 is redrawn by release 1.2's revision stage (met3 only). The
patch's nets are routed by ``flow/metal_route.tcl`` on met1 to met3 only,
in a scratch session in which every other net is held as fixed special
wiring, and their wiring is spliced into the patched database. A net that
only gains pins keeps its wiring and gets a branch. mcon, met1, via, met2,
via2 and met3 may change. li1, via3, met4, via4, met5 and every base layer
are held. A new contact to a spare pin lies inside the pin's li1 shape, so
the li1 mask is unchanged, but sign-off's frozen check counts the contact on
li1. ``[frozen]`` therefore holds via3, met4, via4 and met5, and the
project's mask comparison (``make eco-mask-compare``, an XOR of every GDS
layer between release 1.2 and 1.3) holds the rest and names the layers that
changed. It is seen to fail with one li1 shape added.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

The post-route ECO stage has a metal-only mode (``ECO_MODE=metal``, in
``flow/12_eco_metal.tcl``). It times every mode at both corners after its
last edit, repairs a hold miss only by wiring a free spare ``buf_4`` or a
pair of spare inverters in front of the endpoint, routes the changed nets
with the metal-only router step, and fails with the violation named where
the spares cannot meet a margin. It adds, removes, moves and resizes no cell.
Slew and capacitance misses are not repaired by it and fail the stage.

The full-mask mode's hold repair now runs once with every mode's scenes
loaded, so that it spends no setup that another mode's paths lack. At
release 1.2 it repaired each mode in its own pass, and the shift-mode pass
put hold cells on functional paths with 0.24 to 0.29 ns of setup, which
left the lane's exercise at -0.292 ns.

Sign-off and goals
~~~~~~~~~~~~~~~~~~

``signoff/bpa_top_eco.toml`` takes the top's limits, the patched RTL, its
synthesis as ``files.synth`` and the patched bench with the revision define
at 3. Its ``[frozen]`` table against release 1.2's routed top keeps
``base_layers``, placement, clock tree, ports, pins, pin order and outline,
and holds via3, met4, via4 and met5. Its goals were set from the patch's own
list before the first run: no cell added, removed, resized or moved, and at
most 55 nets rerouted. These are the 41 nets that the patch lists (22 new
nets on spare outputs, 13 existing nets that it joins, among them the flop's
scan output and the core reset, 2 that it cuts, among them the unloaded
o21ai_0 output, and the 4 tie nets of the two groups), the two nets of revision bit 0, and three nets for each of at
most four spare buffers or inverter pairs that the metal-only repair may wire
in. A repair that needs more is a new patch with a new list and a new first
run.

Work for the next base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only release cannot change these, so they stand for the next base.

- The top's core reset distribution is left to the flow's repair, so its
  arrival at the lanes moves from build to build (7.69 ns in one build of
  release 1.2, 5.62 ns in the released one). The lane's reset budget was
  raised from 7.5 to 8.5 ns on the first figure. The next base should build
  the reset tree by design, with an arrival that the budget can rest on.
- Release 1.2's spare groups meet their distance rule (250 um at the top),
  but near the registers the small cells that a fix must tap cannot drive
  the wire to them within the 0.5 ns slew limit. Release 1.3 rebuilt two
  terms in spares and tapped strong copies for that reason. The south band
  beside the registers needs a denser grid, or groups with stronger buffers.

Release 1.4
-----------

Release 1.4 is a new base at both levels, built from the RTL by the full
flow, that takes less power on the workload. Its function is release 1.3's,
cycle for cycle at every port, and it is verified by release 1.3's testbench,
which is held unchanged through this release. ``rtl/`` holds release 1.3's
patched sources, and ``ID`` reads 0x4250_0104, drawn by the revision
geometry. Both levels keep release 1.0's die, core, pins and pin order, and no
port is added, so chip integration swaps every view and keeps its floorplan.
Every target of the earlier releases holds, and no timing margin is given
away: flat setup stays at least release 1.3's +0.128 ns at the slow corner,
and hold, insertion, skew and the hold-buffer share stay within their
targets, measured at every flop and at the sixteen gated macro pins.

Power at release 1.3
~~~~~~~~~~~~~~~~~~~~

On the workload release 1.3 takes 157.3 mW at the typical corner. The
sixteen SRAM clock pins take 35.6 mW of it, since the macro's Liberty charges
13.8 pJ for each edge at each clock pin whatever ``csb`` is, and a cycle in
which a port is not accessed costs as much as an access. The SRAMs' own 6 mW
each take 48.0 mW, the four lanes 42.7 mW, and the top's own cells 31.0 mW
(clock tree 8.2 mW, registers 9.4 mW, combinational cells 13.4 mW, 11.3 mW
of it in the repair buffers of the long nets). Only the geometry unit and
the lane stepper have clock gates. The record of release 1.4 gives the
breakdown (runs/release_1.4.rst).

Clock gates of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the sixteen macro clock pins gets its own clock gate inside
``bpa_sram``, placed beside the pin, with the port's registered chip select as
its enable, so that the gate passes exactly the edges at which the macro
samples a low ``csb``. The macro registers its controls at the rising edge
and keeps them while its clock is stopped. A port 0 that rests after a write
therefore still holds that write, and a port 1 read of the same address would
be taken for a same-cycle collision. A line bank's port 1 can read that
address before port 0 is clocked again, because the next pulse reads the half
that was just filled, so a line bank's port 0 passes one more edge, at which
the macro samples ``csb0`` high, after the beat that ends a line or a
discard. An accumulator's port 0 never needs one, because a lane reads its
pixels in increasing order ahead of its writes and a drain ends on port 0
reads. Both gates pass the clock while the core reset is asserted, so that
every macro samples its chip selects high before the first access, and in
scan shift. Every ``csb`` is a flop output, so each enable is an inverter, or
an OR with one flop for the extra edge, and has the whole cycle to reach its
gate.

The estimate counts each pin's edges on the workload run of release 1.3's
RTL (11,191 core clock edges, 16 of them in reset). A pin that passes ``n``
of them saves 2.21 mW x (1 - n / 11,191).

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14 22

   * - Pins
     - Accesses a pin
     - Extra edges
     - Edge rate
     - Estimated saving
   * - Line banks, port 0 (four)
     - 3,072
     - 13
     - 0.277
     - 1.60 mW a pin
   * - Line banks, port 1 (four)
     - 2,761 to 2,771
     - 0
     - 0.249
     - 1.66 mW a pin
   * - Accumulators, port 0 (four)
     - 7,680
     - 0
     - 0.688
     - 0.69 mW a pin
   * - Accumulators, port 1 (four)
     - 4,608
     - 0
     - 0.413
     - 1.30 mW a pin
   * - All sixteen pins
     -
     -
     -
     - 21.0 mW

The workload spends many cycles between pulses (line loading, setup and the
three drains), so the saving is larger than a count over one pulse of about
530 cycles gives. The extra edges are the twelve line ends and the discard
that follows the reset. Design assertions state that a macro gate passes an
edge only for an access, the extra edge or a reset, and that no port 1 read
meets a resting port-0 write to its address. The power record gives each
macro clock pin's edge rate on the workload against its port's accesses
(``make sram-toggle-rates``).

Clock gates of idle registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group of at least eight flops that holds its value in at least half of the
workload's cycles gets a clock gate in place of its hold multiplexer. The
enable of each gate is a flop output or a short decode of flops, so that no
gate enable path ends within a few gates of a long path. The estimate of a
group is its flops' internal power in release 1.3's power check times the
fraction of the workload's cycles in which its enable is low, less 2.2 uW for
each gate. The removed multiplexers and the lighter leaf clock nets are not
counted. The lanes' figures use the top workload's idle fraction, and the
lane's own workload holds the return buffers slightly longer (0.87 and
0.95).

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 8 10 20

   * - Unit
     - Registers
     - Flops
     - Gates
     - Idle
     - Estimated saving
   * - Drain
     - pixel store, six entries
     - 390
     - 6
     - 0.954
     - 1.17 mW
   * - Drain
     - lane capture registers
     - 128
     - 4
     - 0.863
     - 0.37 mW
   * - Drain
     - pairing word, pixel counters, output register
     - 129
     - 6
     - 0.73 to 0.93
     - 0.37 mW
   * - Gather
     - bank capture flops
     - 128
     - 4
     - 0.752
     - 0.33 mW
   * - Geometry
     - record terms, operand, record output, products
     - 542
     - 5
     - 0.970 to 0.999
     - 2.00 mW
   * - Registers and sequencer
     - request, read data, register fields
     - 204
     - 9
     - 0.983 to 1.000
     - 0.72 mW
   * - Lane fetch, each of four
     - return buffer context and data, four entries
     - 356
     - 8
     - 0.858 and 0.931
     - 1.22 mW a lane
   * - All
     -
     -
     -
     -
     - 9.9 mW

The geometry unit's staged words and record queue and the lane stepper's
shadow registers have had clock gates since release 1.0. The stepper's
recurrences, the sequencer's pulse counters and the gather's bank addresses
are left with their multiplexers, because their enables come from long paths
(the window compare, the lanes' done outputs and the arbiter's grant).

Goals
~~~~~

The power goals on the workload, by sign-off's power check at the typical
corner, are at most 147.0 mW at the top with the lanes (6.5% under release
1.3's 157.3 mW) and at most release 1.3's 10.68 mW for a lane. They stand as
``power_mw`` goals in ``signoff/bpa_top.toml`` and ``signoff/bpa_lane.toml``.
The estimates above give about 126 mW at the top and about 9.4 mW a lane.
Every SRAM figure is an estimate, because the kit gives only a typical
Liberty for the macro.

Core reset tree
~~~~~~~~~~~~~~~

The synchronized core reset, from the synchronizer's test multiplexer to the
four lanes' ``core_rst_n`` and the top's core flops, is a designed buffer
tree. Its own stage of the top's flow builds it from the sinks' places after
placement, with its trunk along the crossbar band and one branch to each lane
pin, and the flow's repair leaves it alone afterwards. Its arrival at every
lane pin is at most 6.5 ns at the slow corner, so the lane's reset budget
returns to 7.5 ns with 1.0 ns to spare. Recovery and removal are met at every
core flop at both corners.

The stage (``flow/bpa_top/reset_tree.tcl``, ``7_reset_tree``, between
detailed placement and the clock tree) starts at the test multiplexer, which
is a kit cell inside the synchronizer so that synthesis cannot fold it into
its loads. It removes every buffer that synthesis and repair put on the net
and builds the tree from buf_16 repeaters at most 600 um apart: a riser from
the multiplexer, a trunk along the middle of the crossbar band and trunks in
the south and north bands, one branch down each lane's west channel with a
repeater every 300 um, and clusters of at most 24 flops within 150 um, each
on a buf_6, joined to the trunk through buf_12 taps. Loads that use the
reset as logic (the SRAM gates' enables among them) hang on a buf_2 of their
own, which repair may size. The tree's cells and nets are kept from every
later change. The stage fails when its own estimate of a lane pin's arrival
exceeds 6.5 ns, and flat timing's reset report fails on a late pin or a
recovery or removal miss.

Clock tree of the gated pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the SRAM pin drivers, each macro clock gate is placed by query in the
nearest free row within 30 um of its pin and fixed, so that the gated net is
a few microns of wire. The tree builder then counts each gate's delay, about
0.4 ns at the slow corner, and balances the gated pin through its gate with
the lanes' flops and the top's registers. Flat timing and the clock reports
include the sixteen gated pins in insertion and skew, and fail on a macro
clock pin that has no gate of its own. The chip selects that enable the
accumulators' gates leave the lane's flops through its ``acc_*`` outputs,
whose 9.0 ns budget covers the top's wire, an inverter and the gate's setup,
which counts from the gate's clock, some 0.6 ns ahead of the lane's
registers.

Spare cells
~~~~~~~~~~~

The outputs that release 1.3's patch had to tap were weak gates (an
o21ai_0, an or4_1) as well as sdfrtp_1 flops. A fix takes a weak control
term to a spare group through the group's buffer, so the spare input of the
rule is the buf_4's input, 2.51 fF at the slow corner. With their own loads
and that input, the weakest gate kinds of the control logic (the register
file, the sequencer, the APB side and the drain's control) reach the 0.5 ns
limit within 7 to 21 um (nor3_1, o21ai_0, nor4_2), and some exceed it with
the largest spare input at no wire at all, so no grid serves them as they
are. The spare stage therefore sizes every control gate that cannot drive a
tap of 55 um of met1 (9.48 fF) with its own loads and the buffer input within
0.5 ns to the smallest drive of its kind that can, and keeps it from later
resizing. Flops are not sized, since they must stay free for the scan chains
and the tree. The weakest register output, an sdfrtp_1 at the largest load of
its kind (18.65 fF), reaches the limit at about 94 um with the buffer input, and at
55 um with the largest spare input, the xor2_2's 9.06 fF. Every standard cell
of the control logic therefore lies within 55 um of a group. The control
logic is found by query from the four units' registers, less the drain's
pixel data registers, through their fan-in cones back to registers, ports and
macros and the cells that they drive. Repeaters are passed and not counted,
and clock, gate, scan and reset pins are not followed.

The control groups hold the gates of a grid group and its buf_4, and no
flop, since each flop is a clock sink that the tree must balance: 130 added
flops raised the flat skew from 0.525 to 0.661 ns in one trial. The grid's
own groups keep a flop within 250 um of every cell. Every group holds a
buf_8, so that a spare net that must go far needs one cell. The rest of the
grid keeps release 1.2's rules. The spare report measures the control reach
from every cell of the control logic, checks that every size that the spare
stage gave is still there, and gives the tap rule's figure on the final
layout, where repair has added and changed gates after the spare stage. It
names the group that the control logic needs most, and is seen to fail on a
layout without that group and on one with a sized gate put back to its weak
drive.

Scan chains
~~~~~~~~~~~

The chains are stitched by place, as before, and a synchronizer's first
stage that falls at either end of a chain trades places with the nearest
flop inside it, since a chain must not begin or end on one. Release 1.4's
spare grid moved the ``apb_clk`` spare group, and chain 10 then ended on the
APB acknowledge synchronizer's first stage.

Metal-only exercise
~~~~~~~~~~~~~~~~~~~

The metal-only ECO mode is exercised on a copy of release 1.4's routed top,
with a hold margin 2 ps above that top's worst hold slack at the fast corner
in either mode, after the full-mask ECO stage, so that only the worst
endpoints miss it. The margin follows from the layout by that rule, which
was set before the first routed build of this release. Its failing case is a
margin of 0.25 ns, under which about two thousand endpoints lie. The mode
still refuses an endpoint whose net climbs above met3, and an exercise whose
worst endpoint is such a net fails and is listed.

Release 1.5
-----------

Release 1.5 is a 100 MHz speed grade in a new base at both levels, built
from the RTL by the full flow, with ``core_clk`` at 10.0 ns in functional
mode. ``apb_clk`` stays at 40 ns and scan shift at 50 ns. The function is
release 1.4's, cycle for cycle at every port, and release 1.4's testbench,
held unchanged, judges it: an uncontended pulse takes 525 cycles, the
workload's longest 655, a gather seven cycles and the pass-through bus two.
Both levels keep release 1.0's die, core, pins and pin order, and ``ID``
reads 0x4250_0105. The same views serve an 80 MHz chip, which times the
layout at 12.5 ns.

Placed trial
~~~~~~~~~~~~

Release 1.4's RTL was placed at 10.0 ns at both levels, with scan flops,
clock gates, on-chip variation and uncertainty in, the lane with port budgets
at four fifths of release 1.4's and the top with release 1.4's lane views.
Its table of path classes is in the record of release 1.5
(runs/release_1.5.rst). At global route three classes miss or come close.
The image drain's port paths miss by 0.914 ns, from ``img_ready`` to the
drain's output registers (78 endpoints). The geometry unit misses by
0.537 ns, from its operand register through the 32 x 8 products into the
partial registers (62 endpoints). The lane's interpolation and rotation keep
+0.126 ns, from the sine table's address register through the lookup and
from the table's magnitude into the rotator's products, and the lane's whole
flow from that RTL ends 0.004 ns short on the lookup. Every other class
holds at global route: the lane recurrences with +0.308 ns, the arbitration
cycle with +0.061 ns on the lane side and +0.348 ns on the top's, the
crossbar into ``gd_*`` with +2.531 ns, the half-cycle reads with +2.265 ns
at the top and +1.464 ns in the lane, the SRAM gates' enables with
+1.747 ns and the reset, once the designed tree is in, with +0.620 ns at a
lane pin. The lane recurrences need no change at 10 ns, because synthesis
at the shorter clock builds their adders from faster structures itself.

Fixes by class
~~~~~~~~~~~~~~

No port sees a cycle change, so no stage is added, and nothing is added to
the constraints inside ``core_clk``. The three short classes are fixed in
the RTL, each inside its own unit and keeping every register of the unit
with its next-state function, so that the unit is proved equal to its
release 1.4 version by equivalence checking:

* Image drain. Everything that does not depend on ``img_ready`` is computed
  from registered state, so that ``img_ready`` only selects between two
  values at each output register, and its fanout is driven by a buffer tree
  of its own.
* Geometry unit. The 32 x 8 signed products and the sums after them are
  built as carry-save reductions with parallel-prefix final adders, in place
  of the ripple carry chains of full-adder cells that synthesis gave.
* Interpolation and rotation. The sine table's lookup and the rotator's
  products get shallower structures, a table split by address bits with a
  final selection, and carry-save products with a parallel-prefix adder.

Each class has at least 0.4 ns at global route, since routing and the
assembled design take some of it and flat setup must keep +0.10 ns. A
class that then still misses is fixed in its unit by the same means, or
its driver is duplicated, and the record gives the slack before and after
each change.

What the builds decided
~~~~~~~~~~~~~~~~~~~~~~~

Only the image drain's fix went into the RTL. The other two short classes
closed in the flow, and their RTL fixes were built, measured and left out:

* Image drain. Each output-side register takes its next state for
  ``img_ready`` high and for ``img_ready`` low from registered state alone,
  and ``img_ready`` only selects between them. One register is added,
  ``valid_copy_q``, a copy of ``valid_q`` with the same next-state function
  that serves the drain's own logic, so that ``valid_q`` drives
  ``img_valid`` and little else: with about 70 loads on ``valid_q`` the
  output fell to +0.297 ns. The drain is therefore proved equal to release
  1.4's from its reset. At global route ``img_ready`` went from -0.914 ns
  (78 failing endpoints) to +0.218 ns.
* Geometry unit. Carry-save byte products with parallel-prefix adders,
  held by keep attributes, took the worst product path at global route only
  from -0.537 to -0.422 ns, for 4,950 more cells at synthesis, and their
  proof against release 1.4 did not finish. Release 1.4's RTL with the top's
  synthesis at high effort and repair margins of 0.5 ns after the tree and
  at global route ends with +0.30 ns on these paths, so the unit keeps
  release 1.4's RTL.
* Interpolation and rotation. Prefix adders in the interpolator and the
  stepper and a sine table banked by its low address bits, each proved
  equal to release 1.4's, gave the lane +0.258 ns after routing against
  +0.255 ns with release 1.4's RTL under the same constraints. What bound
  the lane was the request outputs' budget: at 8.4 ns synthesis read that
  path 0.53 ns short and built the whole lane for a slower clock. With the
  request outputs at 8.2 ns through a buf_4 and repair margins of 0.5 ns,
  the lane closes on release 1.4's RTL.

The top's clock tree may run no wire longer than 700 um, since one build
joined the root to its branches by 800 um at 0.59 ns of slew.

Lane budgets, arbitration and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's port budgets are derived again for 10.0 ns from what the
assembled top delivers in flat timing, with at least 0.3 ns to spare on the
late side, and the budget check fails on a lost margin. Until the assembled
top gives them, they stand at four fifths of release 1.4's. The arbitration
cycle, from a lane's request flop to the top's registered grant, is split so
that the lane keeps 1.8 ns from its clock to its ``gq_*`` pins for its
request flops' clock-to-output and pin drivers, and the top keeps 8.2 ns
for the wire, the arbiter and the grant register's setup. Both sides meet it
in one cycle. The trial's split of 1.6 and 8.4 ns left the lane short, as
the section above says. In the release build the top needs 7.947 ns after the request
pins, so their budget keeps 0.253 ns, under the 0.3 ns above; what the top
needs there follows the lane's own timing view rather than the budget, and
moved from 7.41 to 8.02 ns between layouts, so the miss stands open with
the flat path meeting in one cycle. The designed reset tree delivers the released
core reset to every lane pin within 5.5 ns at the slow corner, which its
stage and the reset report now hold, and the lane's reset budget is 6.5 ns,
which leaves the lane 3.1 ns for its own distribution and recovery.
Recovery and removal are met at every core flop at both corners.

Testbenches
~~~~~~~~~~~

Sign-off runs the top's testbench at 10.0 ns at both levels, so it judges
the 100 MHz function and gives the power activity at the constraints'
period. The lane's own testbench is a zero-delay, cycle-level bench that
checks that no output moves between 0.5 and 5.5 ns after the falling edge,
and places its power-up and reset draws against a 12.5 ns clock, so its runs
carry their own 12.5 ns period in the lane's configuration and no bench file
changes. ``make bench-all`` runs both benches at 12.5 ns as well, for the
80 MHz grade.

Goals
~~~~~

The goals stand in the project's configurations, committed after the
placed trial and before any run of release 1.5's RTL: ``period_ns`` at most
10.0 at the top and the lane, and power on the workload at 100 MHz, by
sign-off's power check at the typical corner, at most 148.0 mW at the top
with the lanes and 12.0 mW a lane. These allow 5% more energy a cycle than
release 1.4 for the faster logic, whose dynamic power at 100 MHz would be
1.25 x (124.08 - 48.0) = 95.1 mW at the top beside the eight macros' fixed
48.0 mW, and 1.25 x 9.17 = 11.46 mW a lane. Flat setup across both levels
is at least +0.10 ns at the slow corner, 1% of the period, which flat
timing judges, so that a later ECO has room. The same layout timed flat at
12.5 ns passes every check that release 1.4 passed at 80 MHz, and its power
at 80 MHz comes from a power-only sign-off run at 12.5 ns.

Hand-off read-back and tap rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off read-back keeps its 5 ps tolerance. Release 1.4's miss on the
geometry unit's full-adder carry arcs is checked against the kit's own table
by hand, on release 1.4's routed top, before the adders change, and the
record gives which timer matches it and why the other differs. The tap rule
of the spare cells holds on the final layout: control gates that repair
adds or resizes after the spare stage are sized again before routing, and
the spare report fails on a miss.

Metal-only exercise
~~~~~~~~~~~~~~~~~~~

The metal-only ECO mode is exercised on a copy of release 1.5's routed top
by release 1.4's rule, set before the first routed build of this release: a
hold margin 2 ps above that top's worst hold slack at the fast corner in
either mode, after the full-mask ECO stage. Its failing case stays a margin
of 0.25 ns.
