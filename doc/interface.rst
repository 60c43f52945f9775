Interface
=========

The block ``bpa_top`` has one core clock domain (``core_clk``) and one APB
domain (``apb_clk``), asynchronous to each other. Every port except the APB
ports, ``apb_clk`` and ``apb_rst_n`` belongs to the core domain. Bus bit 0 is
the least significant bit, and every multi-bit quantity is two's complement
unless it is called unsigned.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - in
     - south
     - Core clock, up to 100 MHz in functional mode from release 1.5 (80 MHz
       before), 20 MHz in scan shift.
   * - ``apb_clk``
     - in
     - south
     - APB clock, 25 MHz, asynchronous to ``core_clk``; 20 MHz in scan shift.
   * - ``core_rst_n``
     - in
     - south
     - Core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer on ``core_clk``.
   * - ``apb_rst_n``
     - in
     - south
     - APB reset, active low, asserted asynchronously, released through a
       two-flop synchronizer on ``apb_clk``.
   * - ``scan_en``
     - in
     - south
     - Scan shift enable. Also forces every clock gate open.
   * - ``test_mode``
     - in
     - south
     - Bypasses the reset synchronizers, so that the reset ports drive the
       flops directly. Low in functional use.
   * - ``scan_in[10:0]``
     - in
     - south
     - Scan chain inputs (see `Scan chains`_).
   * - ``scan_out[10:0]``
     - out
     - south
     - Scan chain outputs.
   * - ``rl_valid``
     - in
     - north
     - Range line beat valid.
   * - ``rl_ready``
     - out
     - north
     - Range line beat accepted in a cycle where ``rl_valid`` is also high.
       Driven from a flop.
   * - ``rl_data[63:0]``
     - in
     - north
     - Two bins: bin 2m in bits 31:0 and bin 2m + 1 in bits 63:32. Each bin
       holds I in its low 16 bits and Q in its high 16 bits.
   * - ``rl_last``
     - in
     - north
     - Marks the last beat of a line, which must be beat 511.
   * - ``img_valid``
     - out
     - south
     - Image pixel valid. Driven from a flop.
   * - ``img_ready``
     - in
     - south
     - Image pixel accepted in a cycle where ``img_valid`` is also high.
   * - ``img_data[63:0]``
     - out
     - south
     - One pixel: I accumulator in bits 31:0, Q accumulator in bits 63:32.
   * - ``img_last``
     - out
     - south
     - Marks the last pixel of a tile (output index 1023).
   * - ``pt_in[127:0]``
     - in
     - west
     - Pass-through bus input.
   * - ``pt_out[127:0]``
     - out
     - east
     - ``pt_in`` delayed by exactly two ``core_clk`` cycles. No reset, no
       enable.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - south
     - APB controls (AMBA APB, without PPROT and PSTRB).
   * - ``apb_paddr[11:0]``
     - in
     - south
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - south
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - south
     - Read data, valid in the cycle where ``apb_pready`` is high; zero
       otherwise.
   * - ``apb_pready``
     - out
     - south
     - Ends the access phase. Driven from a flop.
   * - ``apb_pslverr``
     - out
     - south
     - Error response, valid with ``apb_pready``.
   * - ``apb_irq``
     - out
     - south
     - Interrupt, active high, level, driven from an ``apb_clk`` flop.

Range line
----------

A line is 512 beats. A beat is transferred in a cycle where ``rl_valid`` and
``rl_ready`` are both high. ``rl_ready`` may be high without ``rl_valid``, and
``rl_valid`` may rise or fall in any cycle; ``rl_data`` and ``rl_last`` are
only read in a transfer cycle.

``rl_ready`` is low while the core is in reset, and rises at the third rising
edge of ``core_clk`` after ``core_rst_n`` rises. It is then high while the
loader can take a beat. It is low while both line halves hold lines that the
lanes have not finished with. It is computed from the loader's next state, so
it is already low in the cycle after the beat that fills the second half.

A line whose ``rl_last`` arrives on a beat other than 511, or whose beat 511
has no ``rl_last``, is malformed. Its beats are written up to the point of
detection. A line whose ``rl_last`` comes on a beat before 511 ends at that
beat, and the next beat begins a new line. After a beat 511 without
``rl_last`` the loader discards every further beat through the next
``rl_last`` (with ``rl_ready`` high). A malformed line is paired with the next
geometry record as a void pulse, in which every pixel is out of range. The
interrupt flag ``LINE_ERROR`` is set and ``LINE_DROPS`` counts it.

After a core reset the loader discards beats through the first ``rl_last``
that it accepts (the status bit ``RESYNC`` is high meanwhile). Those beats
form no line and consume no geometry record, whether a line was cut by the
reset or the reset fell between lines.

Image drain
-----------

After the last pulse of a tile the 1,024 pixels are sent in the order of
output index q = 4p + j, for pixel p = 0 to 255 of lane j = 0 to 3. A pixel is
transferred in a cycle where ``img_valid`` and ``img_ready`` are both high.
``img_valid`` stays high until the pixel is taken, and ``img_data`` and
``img_last`` do not change meanwhile. ``img_valid`` is low while the core is in
reset. The drain can send one pixel a cycle.

Pass-through
------------

``pt_out`` in cycle t + 2 equals ``pt_in`` in cycle t, for every t. The bus
has no reset, so ``pt_out`` is unknown for the first two cycles after power
up. A core reset has no effect on it.

APB
---

Each access has a setup phase and one or more access phases (wait states).
Every access that is forwarded to the core takes at least five ``apb_clk``
cycles, because its request crosses into the core domain and its acknowledge
crosses back. An access refused while the core is in reset is not forwarded,
and can end in three. An access ends with ``apb_pslverr`` high, and has no
effect, when:

- the core is in reset, or its reset ended less than four ``apb_clk`` cycles
  before the access reached the core;
- the address is not in the register map;
- it is a write to ``PUSH`` that the queue refuses (see ``PUSH_ERROR``).

While ``apb_rst_n`` is low ``apb_pready`` and ``apb_irq`` are low, and no
access completes.

Registers
---------

Registers live in the core domain. Offsets are byte addresses. Bits outside a
register's fields read 0. Reads of write-only fields return zero. A write to a
read-only register has no effect and no error. Release 1.1 adds
``PULSE_LIMIT`` and bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and release
1.2 keeps them. Release 1.0 has none of them: there bits 31:3 of both words
read zero, and 0x04C is outside the register map. Release 1.3 adds bit 1 of
``CTRL``, which reads zero in earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4250_01RR, where RR (bits 7:0) is the release's minor number:
       0x4250_0105 in release 1.5, 0x4250_0104 in release 1.4, 0x4250_0103 in
       release 1.3, 0x4250_0102 in release 1.2, 0x4250_0101 in release 1.1 and 0x4250_0100 in release
       1.0. From release 1.2 each bit of RR is set by
       metal alone, so a later metal-only revision can change it.
   * - 0x004
     - ``CTRL``
     - RW
     - Bit 0 ``RUN``: pulses start only while it is set. Clearing it lets
       the pulse in progress finish, and the tile's drain when that pulse is
       the tile's last, then holds the sequencer.
       From release 1.3 bit 1 ``HALT_ON_ERROR``: while it is set, a
       ``LINE_ERROR`` or ``PULSE_OVERRUN`` clears ``RUN`` and holds it clear
       (see Halt on error). Reset 0, by the core reset only.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``TILE_ACTIVE`` (a tile has started and not yet drained),
       bit 1 ``PULSE_ACTIVE``, bit 2 ``DRAINING``, bit 3 ``RESYNC`` (set only
       in the discard after a core reset),
       bits 5:4 ``QUEUE_COUNT`` (records waiting, 0 to 2),
       bits 7:6 ``LINES_READY`` (loaded lines not yet started, 0 to 2; a
       malformed line counts from the beat that shows it malformed),
       bit 8 ``GEOMETRY_READY`` (the lanes hold the next pulse's coefficients).
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - Bit 0 ``TILE_DONE`` (the last pixel of a tile was taken),
       bit 1 ``LINE_ERROR`` (a malformed line), bit 2 ``PUSH_ERROR`` (a push
       was refused), and from release 1.1 bit 3 ``PULSE_OVERRUN`` (a pulse
       ran longer than ``PULSE_LIMIT``). Writing 1 clears a bit; an event in
       the same cycle as its clear sets it. ``TILE_DONE`` reads set from the
       third cycle after the cycle in which the tile's last pixel is taken,
       and ``LINE_ERROR`` from the second cycle after the beat that shows the
       line malformed. Reset 0.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - Bits 3:0 (bits 2:0 in release 1.0) enable the flags of
       ``IRQ_STATUS`` onto ``apb_irq``. Reset 0.
   * - 0x014
     - ``TILE_PULSES``
     - RW
     - Bits 15:0, pulses a tile. Captured when a tile's first pulse starts;
       0 is taken as 1. Reset 1.
   * - 0x018
     - ``WAVE_RATIO``
     - RW
     - Unsigned two-way wavelength ratio L, cycles of phase a bin, 8 integer
       and 24 fraction bits. Captured with each record at its push. Reset 0.
   * - 0x01C
     - ``PUSH``
     - WO
     - A write of any value pushes the six ``GEO_*`` words and ``WAVE_RATIO``
       as one record. It is refused (``apb_pslverr``, ``PUSH_ERROR``) when the
       queue holds two records or any ``GEO_*`` word has not been written
       since the last accepted push.
   * - 0x020
     - ``GEO_R0``
     - RW
     - Range R0 of lane 0's pixel 0, bins, 12 integer and 20 fraction bits.
       Reset 0.
   * - 0x024
     - ``GEO_D1``
     - RW
     - First difference D1 of range along lane 0, same format. Reset 0.
   * - 0x028
     - ``GEO_D2``
     - RW
     - Second difference D2 along a lane, 4 integer and 28 fraction bits.
       Reset 0.
   * - 0x02C
     - ``GEO_E1``
     - RW
     - First difference E1 of R0 across lanes, 12.20 format. Reset 0.
   * - 0x030
     - ``GEO_E2``
     - RW
     - Second difference E2 of R0 across lanes, 12.20 format. Reset 0.
   * - 0x034
     - ``GEO_F1``
     - RW
     - Difference F1 of D1 across lanes, 12.20 format. Reset 0.
   * - 0x038
     - ``PULSE_COUNT``
     - RO
     - Bits 15:0, pulses finished in the current tile. Returns to 0 when
       the tile's last pixel has been taken. Reset 0.
   * - 0x03C
     - ``TILE_COUNT``
     - RO
     - Bits 15:0, tiles drained since reset, wrapping. Reset 0.
   * - 0x040
     - ``LINE_DROPS``
     - RO
     - Bits 15:0, malformed lines since reset, saturating. Reset 0.
   * - 0x044
     - ``LAST_PULSE_CYCLES``
     - RO
     - Bits 15:0, cycles of the last pulse, from the lanes' start to the
       last accumulator write of the pulse, both counted. Reset 0.
   * - 0x048
     - ``MAX_PULSE_CYCLES``
     - RW
     - Bits 15:0, the longest pulse since reset or since the last write to
       this register, which clears it. Reset 0.
   * - 0x04C
     - ``PULSE_LIMIT``
     - RW
     - Release 1.1. Bits 15:0, unsigned, the longest pulse, in the cycles of
       ``LAST_PULSE_CYCLES``, that sets no ``PULSE_OVERRUN``. Bits 31:16 read
       0. Reset 700.

The ``GEO_*`` words read back as last written. Each has a written flag, set
by its write and cleared by an accepted push.

``apb_irq`` is the OR of the enabled ``IRQ_STATUS`` flags, passed through two
``apb_clk`` flops and a third that drives the port, so it follows a change of
the flags by two to four ``apb_clk`` cycles. After ``apb_rst_n`` rises,
``apb_irq`` stays low through the next four rising edges of ``apb_clk``,
because the APB reset holds those three flops clear until its release has
passed the two-flop reset synchronizer. With an enabled flag set, it rises at
the fifth.

Pulse overrun
-------------

From release 1.1 the core flags a pulse that runs longer than
``PULSE_LIMIT``, so that software learns when the 700-cycle bound of the
supported geometries is broken. With the reset limit, the workload's pulses
(655 cycles at most) set no flag, and the 784-cycle pulse of a range step of
1.5 bins a pixel sets it once.

The start cycle of a pulse is the cycle in which the lanes are started. The
pulse is active in its start cycle and in the L cycles after it, where L is
the figure that ``LAST_PULSE_CYCLES`` then reads. In the n-th cycle after the
start cycle the pulse's running count is n. In its start cycle the count
still holds the previous pulse's figure plus one, and that value is never
compared.

The overrun event occurs in the first cycle after the start cycle in which
the running count is greater than ``PULSE_LIMIT``, and at most once in a
pulse. ``PULSE_OVERRUN`` reads set from the next cycle on. With a limit held
through the pulse, the event occurs exactly when L is greater than the limit,
in the (limit + 1)-th cycle after the start cycle. A pulse of exactly the
limit is not flagged, and neither is the pulse after it, whatever its length
compared with its predecessor's.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``PULSE_OVERRUN`` cleared while the pulse that set it is still active
     - The flag stays clear for the rest of that pulse, however long it runs.
       The next pulse that runs past the limit sets it again.
   * - Clear and event in one cycle
     - The flag stays set.
   * - ``PULSE_LIMIT`` written during a pulse
     - The new value is compared from the cycle after the core takes the
       write. A limit below the running count then gives the event in that
       cycle, unless the pulse has already had its event. A limit raised
       after the event does not undo it.
   * - ``PULSE_LIMIT`` of 0
     - Every pulse is flagged, in the first cycle after its start cycle.
   * - ``PULSE_LIMIT`` of 0xFFFF
     - No pulse is flagged.
   * - ``CTRL.RUN`` cleared during a pulse
     - The pulse runs to its end and is compared as any other. No further
       pulse starts, and so no further event occurs.
   * - A core reset
     - ``PULSE_LIMIT`` returns to 700, and bit 3 of ``IRQ_STATUS`` and of
       ``IRQ_ENABLE`` to 0. The pulse in progress is lost, and the first
       pulse after the reset is compared as any other.
   * - An APB reset
     - Has no effect on the limit, the flag or its enable. ``apb_irq``
       behaves as after any APB reset.

``PULSE_OVERRUN`` reaches ``apb_irq`` as the other flags do, when bit 3 of
``IRQ_ENABLE`` is set.

Halt on error
-------------

From release 1.3 the sequencer can stop by itself on an error, so that no
further pulse is accumulated into the tile before software has looked. After
a malformed line the loader's discard can swallow the next line, and lines
and geometry records can then be paired wrongly. After an overrun the
real-time bound is broken.

While ``HALT_ON_ERROR`` is set and ``LINE_ERROR`` or ``PULSE_OVERRUN`` is set
in ``IRQ_STATUS``, ``RUN`` is clear, and a ``CTRL`` write that keeps
``HALT_ON_ERROR`` set cannot set it. The event that sets either flag clears
``RUN`` at the clock edge that sets the flag. Clearing ``RUN`` in this way
acts as a write of 0 does (see ``CTRL``), so no further pulse starts and no
further geometry record is consumed.

The halt does not stop the loader. ``rl_ready`` behaves as with the halt
clear: the loader finishes a discard and fills its free line halves, then
holds ``rl_ready`` low, since no pulse starts to free a half. Lines that were
loaded stay paired with the records that follow, in order. Software resumes
by clearing the flags in ``IRQ_STATUS`` and then setting ``RUN``.
``PUSH_ERROR`` does not halt, because a refused push changes no image. The
flags, their enables and ``apb_irq`` behave as with the halt clear, and with
``HALT_ON_ERROR`` clear the block behaves as release 1.2.

The halt is judged on the next value of ``HALT_ON_ERROR`` and on the flags
before a clear takes effect, in the cycle in which the core takes a write.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - An event while ``HALT_ON_ERROR`` is set
     - ``RUN`` reads clear from the cycle in which the flag reads set.
   * - An event in the cycle in which the core takes a ``CTRL`` write
     - ``HALT_ON_ERROR`` takes the written value. If that is 1, ``RUN``
       is clear, whatever was written to it. If it is 0, ``RUN`` takes the
       written value.
   * - A ``CTRL`` write that sets ``HALT_ON_ERROR`` while a flag is set
     - ``RUN`` is clear from the next cycle, whatever was written to it. No
       pulse starts.
   * - A ``CTRL`` write that sets ``RUN`` and keeps ``HALT_ON_ERROR`` set
       while a flag is set
     - ``RUN`` stays clear, and ``HALT_ON_ERROR`` reads set.
   * - A ``CTRL`` write of ``RUN`` = 1 and ``HALT_ON_ERROR`` = 0 while a
       flag is set
     - The halt ends and ``RUN`` is set, as in release 1.2.
   * - A second malformed line that ends while ``RUN`` is clear
     - ``LINE_ERROR`` is set again (or stays set). A later write that sets
       ``RUN`` leaves it clear until the flag is cleared.
   * - Flags cleared, then ``RUN`` set
     - Pulses start again with the next line and record in the queue.
   * - Flags cleared in the cycle of a new event
     - The flag stays set, so ``RUN`` stays clear.
   * - ``PUSH_ERROR``
     - No halt.
   * - A core reset
     - ``HALT_ON_ERROR`` and ``RUN`` return to 0.
   * - An APB reset
     - Has no effect on ``HALT_ON_ERROR`` or ``RUN``.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two lanes want one bank at different addresses
     - The lane first in the rotating priority order is granted; the other
       holds its request. See the arbitration rules in the plan.
   * - Two lanes want the same bin
     - Both are granted in the same cycle from one read, if neither conflicts
       elsewhere.
   * - A push into a full queue
     - Refused with ``apb_pslverr``; ``PUSH_ERROR`` is set; the queue and the
       staged words are unchanged.
   * - A ``GEO_*`` or ``WAVE_RATIO`` write during a pulse
     - Changes only the staged words. Records already pushed keep the values
       they were pushed with.
   * - A ``TILE_PULSES`` write during a tile
     - Takes effect at the next tile's first pulse. A tile ends when its
       finished pulses reach the captured count.
   * - ``CTRL.RUN`` cleared during a pulse or drain
     - The pulse or drain finishes; no new pulse starts until it is set.
   * - An error event while ``CTRL.HALT_ON_ERROR`` is set, with or without
       a ``CTRL`` write in the same cycle
     - The event wins over the write of ``RUN``; see Halt on error.
   * - An APB access during a drain
     - Served normally; the drain is not disturbed.
   * - ``IRQ_STATUS`` cleared in the cycle of a new event
     - The flag stays set.
   * - A core reset during an APB access
     - The access ends with ``apb_pslverr``, unless the core had already
       answered it and its acknowledge was through the APB side's
       synchronizer before the reset's flag was: an access whose core reset
       begins in its last four ``apb_clk`` cycles may then end without an
       error, with read data from before the reset. Either way the core's
       registers are reset, so a write has no lasting effect.
   * - An APB reset during an access
     - The access is abandoned. A write that the core had already taken
       stays done; one that it had not taken is lost. Which of the two
       happens near the crossing is free.
   * - A core reset during a line
     - The line is lost; the loader discards through the next ``rl_last``.
   * - A core reset during a drain
     - The drain stops; ``img_valid`` falls asynchronously with the reset.
       The tile is lost.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Flops
   * - 0, 1
     - Lane 0 (its ``scan_in[1:0]`` and ``scan_out[1:0]``)
   * - 2, 3
     - Lane 1
   * - 4, 5
     - Lane 2
   * - 6, 7
     - Lane 3
   * - 8, 9
     - Top core-domain flops
   * - 10
     - APB-domain flops

Every flop is a scan flop. No chain crosses a clock domain, and no chain
begins or ends on the first stage of a synchronizer. ``scan_en`` and
``test_mode`` are high throughout shift.

Lane partition ports
--------------------

``bpa_lane`` is hardened once and placed four times. Every output is driven
from a flop. "Cycle" counts are ``core_clk`` cycles, with cycle 0 the cycle in
which a request is on ``gq_*``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst_n``
     - in
     - The top's released core reset (asynchronous assertion).
   * - ``scan_en``
     - in
     - As at the top. The lane has no reset synchronizer, so it needs no
       ``test_mode``.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - The lane's two scan chains.
   * - ``geo_valid``
     - in
     - Writes ``geo_data`` into shadow coefficient ``geo_addr``. While it is
       low, ``geo_addr`` and ``geo_data`` are ignored. A write in the cycle of
       ``ctl_start`` is for the next pulse, since the pulse that starts copies
       the values written before that cycle.
   * - ``geo_addr[2:0]``
     - in
     - 0 range, 1 first difference, 2 second difference, 3 phase, 4 phase
       first difference, 5 phase second difference.
   * - ``geo_data[31:0]``
     - in
     - Coefficient value.
   * - ``ctl_start``
     - in
     - One-cycle pulse: copy the shadow coefficients and start a pulse. Given
       only while ``ctl_busy`` is low.
   * - ``ctl_first``
     - in
     - With ``ctl_start``: the tile's first pulse (write, do not add).
   * - ``ctl_void``
     - in
     - With ``ctl_start``: every pixel of this pulse is out of range.
   * - ``ctl_busy``
     - out
     - High from the cycle after ``ctl_start`` through the cycle of
       ``ctl_done``, and low at every other time.
   * - ``ctl_done``
     - out
     - One-cycle pulse in the cycle after the pulse's last accumulator write.
   * - ``gq_valid``
     - out
     - A gather request is on ``gq_*``. Held, with ``gq_bin``, ``gq_lo`` and
       ``gq_hi`` unchanged, until the cycle after ``gq_grant``. While
       ``ctl_busy`` is high the lane sends, in pixel order, exactly the
       requests that the gather rules of the plan give its pixels.
   * - ``gq_bin[9:0]``
     - out
     - k, the lower bin of the pair, 0 to 1022.
   * - ``gq_lo``, ``gq_hi``
     - out
     - Bin k, bin k + 1, or both, are wanted. At least one is set with
       ``gq_valid``.
   * - ``gq_grant``
     - in
     - The request on ``gq_*`` in the previous cycle was granted. Registered
       at the top.
   * - ``gd_valid``
     - in
     - The bins of this lane's request granted three cycles earlier are on
       ``gd_lo`` and ``gd_hi``.
   * - ``gd_lo[31:0]``, ``gd_hi[31:0]``
     - in
     - Bins k and k + 1, in the range line's bin format. A bin that was not
       asked for, and either bin while ``gd_valid`` is low, carries no defined
       value.
   * - ``acc_csb0``, ``acc_web0``, ``acc_addr0[8:0]``, ``acc_din0[31:0]``
     - out
     - Port 0 of the lane's accumulator SRAM: one write of each of the 512
       words in every pulse, and reads during a drain.
   * - ``acc_csb1``, ``acc_addr1[8:0]``
     - out
     - Port 1 of the accumulator SRAM: reads during a pulse.
   * - ``acc_dout1[31:0]``
     - in
     - Port 1 read data, valid after the falling edge that follows the
       read's rising edge.
   * - ``dr_read``
     - in
     - One-cycle pulse, given only while ``ctl_busy`` is low and at most
       every second cycle: read pixel ``dr_pixel`` on port 0, its I word in
       the next cycle and its Q word in the cycle after.
   * - ``dr_pixel[7:0]``
     - in
     - Pixel to read.

The accumulator SRAM's clocks, ``wmask0`` (all ones) and ``dout0`` are
connected at the top.
