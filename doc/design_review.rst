Design review
=============

The plan was reviewed against the statement of work before any design work,
by working concrete cases through it. Each finding below has its failing
case, its severity, the fix now in the specification, and the testbench run
or flow script that covers it. Testbench runs are named by their
``+test=`` argument. A second round of cases, found later by reading the plan,
is listed as S1 to S3. S4 was found after the first full pass, by running the
cycle model's worst geometries on the RTL, and V1 by the sign-off's mutant
check. E1 to E5 come from the same review of the release 1.1 change (the
pulse overrun interrupt, made as an ECO), against its specification and the
released sequencer and registers; the make targets named in their rows are those of release 1.1's commit. B1 to B5 come from the review of the plan
of release 1.2 (the base revision with spare cells and a metal-programmable
revision field), against the whole plan, the released floorplan, scan,
clock-tree and ECO scripts, the registers and the testbench. M1 to M5 come
from the review of the plan of release 1.3 (the halt on error, made by metal
alone on release 1.2's spare cells), against the whole plan, the earlier
findings, the registers, sequencer and loader, the interface document, the
spare, ECO, revision and rehearsal scripts and sign-off's frozen check. P1
to P3 come from the review of the plan of release 1.4 (power recovery in a
new base), against the plan, the memories, the loader, the gather, the
lanes' accesses, release 1.3's power check and its spare patch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes four bins apart at one bin a pixel want the same two banks at
       different addresses on every pixel, so rotating priority grants one
       lane a cycle and a pulse takes over 1,000 cycles against 700.
     - Serious
     - The lane keeps the bin that its last pair shares with the next and
       requests only the new one. The supported geometries are stated,
       backed by the cycle model, which puts the supported step at
       1.25 bins a pixel (at 1.5 some lane offsets exceed 700 cycles).
     - ``workload`` (``FIGURE pulse_cycles``), ``geometries``,
       ``make model-check``
   * - R2
     - The grant is registered and seen by the lane a cycle later, so a
       held-until-granted request is granted twice and the second grant is
       taken for the next pixel.
     - Serious
     - The arbiter ignores a lane in the cycle after its grant.
     - ``pairs`` (bins that carry their own index), RTL assertions in the
       fetch unit and the arbiter
   * - R3
     - ``rl_ready`` registered from the current state stays high one beat
       after the second half fills, so beat 0 of the next line lands in a
       half that a pulse is reading.
     - Serious
     - ``rl_ready`` is computed from the loader's next state.
     - ``lines`` (``rl_valid`` held high, pulses longer than 512 cycles), RTL
       assertion in the loader
   * - R4
     - A core reset in mid-line, or an early, late or missing ``rl_last``,
       leaves the loader out of step with the compressor for every later
       line.
     - Serious
     - After a reset, and after a malformed line, beats are discarded through
       the next ``rl_last``. A malformed line is flagged and consumes its
       record as a void pulse (S2).
     - ``lines``, ``resets``
   * - R5
     - A core reset just after the core raised its acknowledge clears it
       before the APB side sees it; the request stays high and the core,
       out of reset, pushes a record of cleared words.
     - Serious
     - An APB-domain flag set by the core reset ends every access with
       ``apb_pslverr`` and drops the request; the core acts only on a
       request it has seen low; a push needs every word written since the
       last push.
     - ``resets`` (core reset in each cycle of a write and of a read, access
       in the first cycle after each reset)
   * - R6
     - The macro's port 1 pins are on three edges, and its address and mask
       pins allow 40 ps of transition, which a register or a long wire
       cannot meet at the slow corner.
     - Serious
     - The real pin map and orientations are kept, gaps are 92 um at a
       775.1 um pitch, and each such pin gets its own strong driver beside
       the macro.
     - Floorplan check in CI, sign-off's electrical check, pins that still
       miss listed under ``[[timing.macro_pin]]``
   * - R7
     - A ratio written while a record is processed gives lanes different
       ratios; a pulse count lowered below the current count hangs the tile.
     - Minor
     - The ratio is captured with each record and the pulse count at tile
       start; a tile ends on count >= limit.
     - ``settings``
   * - R8
     - About five pixels are in flight when ``img_ready`` falls, against a
       skid buffer of two.
     - Minor
     - A seven-entry pixel FIFO with credit pacing; a credit returns in the
       cycle after its pixel leaves.
     - ``drain`` (random and long-low ``img_ready``), RTL assertion
   * - R9
     - k = 1023 needs bin 1024, which wraps into bin 0 or the other half.
     - Minor
     - A pixel is in range only for 0 <= k <= 1022.
     - ``edges``
   * - R10
     - Utilization left out taps and end caps, and the macro pitch missed the
       site grid (59.9 um between macros).
     - Minor
     - The lane core is sized from cells plus taps, and the pitch is 775.1 um
       (1,685 sites).
     - Floorplan check in CI (utilization at floorplan and after placement)
   * - R11
     - The macro has only a typical Liberty, so every half-cycle and
       macro-pin figure rests on it.
     - Minor
     - Those figures are marked as estimates, and a 10% derate applies to the
       macro cells.
     - The documents, sign-off's sdc check
   * - S1
     - With D1 = D2 = 0 a lane keeps k unchanged into the next pulse and
       reuses the bins of the previous line, and a pixel at k = 0 after one
       at k = -1 takes bin 0 from a pair that was never loaded.
     - Serious
     - The held pair has a valid flag, cleared at reset, at each pulse start
       and by every out-of-range pixel; while it is clear both bins are
       requested. Specified before the RTL.
     - ``pairs`` (two pulses with the same k and different lines; k = -1
       then 0)
   * - S2
     - A discarded malformed line leaves its record at the head of the
       queue, so every later line is focused with its predecessor's record.
     - Serious
     - A malformed line consumes its record as a void pulse, in which every
       pixel is out of range. Only the remainder of a line cut by a core
       reset consumes no record.
     - ``lines`` (the line after a malformed one uses its own record)
   * - S3
     - The core-reset flag is set asynchronously and used directly by APB
       logic, so at an ``apb_clk`` edge the ready and error flops can
       capture different values and a lost write can complete without an
       error.
     - Serious
     - The flag passes through two further ``apb_clk`` flops without
       asynchronous set before any APB logic uses it. The core reset's
       minimum length covers the drop of the request.
     - ``resets`` (core reset at its minimum length in each cycle of an APB
       access), crossing check at sign-off
   * - S4
     - The cycle model spaced pixels that need no request two cycles apart
       behind a waiting request, and the workload's pulse at 1.5 bins a pixel
       with lanes 1.5 bins apart started at a pointer where it takes 526
       cycles. From pointer 1 it takes 655, and a random geometry at that
       step takes 784.
     - Serious
     - The model follows the lane's return buffer and is compared pulse by
       pulse with directed runs from every starting pointer. The supported
       step is 1.25 bins a pixel, and the workload holds the step-limit
       geometries from their worst pointers.
     - ``geometries``, ``workload``, ``make model-check``
   * - V1
     - A control mutant of the sequencer, whose pulse-length counter also
       counts outside a pulse, survives the bench. At the sequencer's own
       ports it differs when every lane reports done in the cycle of
       ``ctl_start``, which then records the stale count.
     - Minor
     - None in the RTL. The lanes' port contract rules that case out
       (``ctl_done`` falls inside ``ctl_busy``, which is low in the cycle of
       ``ctl_start``). Under that contract and the sequencer's own input
       assertions, an abc pdr proof shows the mutant equal to the RTL from
       reset.
     - ``make mutant-equivalence`` (SymbiYosys, tests/equiv/sequencer.sby),
       which also fails without the contract; the lane's bench checks the
       contract on RTL and on the routed lane netlist
   * - E1
     - The pulse cycle count holds the last pulse's length plus one after the
       pulse and into the next pulse's start cycle. A 700-cycle pulse at a
       limit of 700 leaves 701, so a comparison made every cycle flags it
       after it ended, and one qualified by the pulse state alone flags the
       next pulse, even one of 528 cycles, in its start cycle.
     - Serious
     - The count is compared only in the pulse state past its start cycle.
     - ``overrun`` (a pulse of exactly the limit, then a shorter one, neither
       flagged; the same pulse at the limit less one, flagged once),
       ``geometries``
   * - E2
     - With the event as the level "count above the limit", a 784-cycle pulse
       at a limit of 700 holds it for 84 cycles, so the handler's clear,
       about half a microsecond after the set, meets a live event and is
       undone.
     - Serious
     - A flop set by the event and cleared at each pulse start makes the
       event fire once a pulse.
     - ``overrun`` (a clear during the overrun at a limit of 100, then clear
       to the end of that pulse and set again by the next)
   * - E3
     - The frozen check counts removed cells, and the ECO removes released
       gates left dead by the new cones and moves cells that it grows.
     - Minor
     - The [frozen] table lists the swept cells, the grown cells that moved
       and the new registers, each group with its reason. It is generated from
       the ECO's change reports, and make fails if the committed table differs
       from the build's.
     - sign-off of ``signoff/bpa_top_eco.toml``, check ``frozen``;
       ``make LEVEL=bpa_top_eco frozen-table-check``
   * - E4
     - The scan-shift test reads chain lengths from the stitch stage's report
       and simulates that stage's netlist, so it stops on the new scan flops
       or keeps shifting release 1.0. The nearest chain end in the south band
       can be the ``apb_clk`` chain.
     - Serious
     - The new registers join a ``core_clk`` chain. The ECO writes its own
       chain report, and the scan-shift test and the floorplan checks read the
       ECO's netlist and layout.
     - ``make LEVEL=bpa_top_eco patched-scan-shift``,
       ``make LEVEL=bpa_top_eco check-floorplan``
   * - E5
     - The geometry unit's staging flops in the south band are clocked
       through gates that open only after a write to one ``GEO_*`` word, so a
       limit register on that leaf captures a write only by accident. Scan
       shift opens the gates and does not notice.
     - Serious
     - The new registers take the ungated leaf of the interrupt status. The
       patch stage traces it to ``core_clk`` and fails on any cell other than
       a buffer or an inverter.
     - sign-off's equivalence of the ECO, ``overrun`` (the limit written and
       read back as the first accesses after a core reset),
       ``make LEVEL=bpa_top_eco patch-clock-fails`` (the trace refuses a
       staging flop's gated leaf)
   * - B1
     - Moving bit 0 of the revision from the low net to the high net and
       rerouting incrementally destroys both nets' wires, routes the high
       net again on any layer from met1 to met5, and moves neighbouring wires
       and clock trunks, which the router does whatever wires are marked
       fixed. The rehearsal's hold on layers and its goal on rerouted nets
       fail.
     - Serious
     - Each bit's value is geometry drawn by the flow. Both tie outputs and
       the bit's net end on landing points, one short wire and via on two
       named layers join the net to one of them, and a routing blockage on
       those layers covers the eight cells. The rehearsal redraws bit 0's
       wire and via by script with no router, and the post-route ECO stage
       then runs as a check that must find nothing.
     - sign-off of ``signoff/bpa_top_rehearsal.toml`` (``frozen`` with
       ``base_layers`` and every other layer held, ``goals`` of no cell
       changed and at most three nets rerouted); ``make top-revision-geometry``
   * - B2
     - The bench compares ``ID`` with a constant, so every run that reads it
       fails on the rehearsal's RTL and netlists, the mutant check's run
       without a mutant included. The bench already has twelve runs, the
       sign-off's cap.
     - Serious
     - The expected revision comes from one bench define, which each
       configuration sets and which has no default.
     - the bench passing at release 1.2 (0x4250_0102) and in the rehearsal
       (0x4250_0103); ``make bench-revision-fails`` (the bench fails on
       ``ID`` with the define of the other revision)
   * - B3
     - The post-route ECO stage resizes and inserts cells, adds hold cells
       and antenna diodes and replaces the fill when it has work, so a later
       fix through a spare gate that breaks hold or slew would fail
       ``base_layers``. The rehearsal never reaches that path.
     - Serious
     - The rehearsal runs no repair, since the ECO stage there only checks,
       and its goals include no resized cell. A metal-only mode of the stage,
       repairing only with spare buffers and inverters and by wire layers, is
       built with the first fix on the spares.
     - the rehearsal's goal on resized cells; the metal-only mode by the next
       metal-only release (not built in release 1.2)
   * - B4
     - The lane core is 734 by 269 um and a group about 58 um long, so six
       groups leave the core's middle farther than 120 um from any group,
       and the top's three bands, macro strips, SRAM gaps and lane channels
       need about 60 groups at 250 um, not 40.
     - Serious
     - The groups lie on a grid derived from each region's height, about 60
       at the top and 8 in a lane.
     - ``make lane-spare-report top-spare-report`` (the largest distance from
       a cell to a group, by level); ``make lane-spare-report-fails
       top-spare-report-fails`` (one region's groups removed)
   * - B5
     - The pin placer, run on the changed netlist, would move the top's pins.
       Synthesis drops an instantiated cell whose outputs the Liberty gives as
       constants. A rebuilt top moves the arrivals at the lane's hold-side
       budgets, which had 32 to 67 ps to spare at release 1.1.
     - Minor
     - Pins come from committed tables of release 1.0's pin shapes and order.
       The revision wrapper's outputs carry keep, and make checks the eight
       loaded ``conb_1`` under their names. The lane's budgets are checked
       against the assembled top of release 1.2 and rebudgeted with the
       lane's pins fixed where they fail.
     - ``make lane-lef-check top-lef-check`` and ``lane-lef-check-fails``
       (a moved pin and a changed outline); ``make revision-cells`` and
       ``revision-cells-fails``; the lane budget table of
       ``make top-flat-timing``
   * - M1
     - Holding li1 in ``[frozen]`` fails on the first new contact: the spare
       gates' outputs had no connection, so the patch adds met1-to-li1
       contacts, and sign-off's frozen check counts each on every layer that
       it spans, although the li1 mask does not change.
     - Serious
     - ``[frozen]`` holds via3, met4, via4 and met5. The project's mask
       comparison, an XOR of each GDS layer between release 1.2 and 1.3,
       holds li1 and the base layers and names the layers that changed.
     - the ECO's sign-off, frozen; ``make eco-mask-compare`` and
       ``eco-mask-compare-fails`` (one li1 shape added)
   * - M2
     - The halt flop could come from the ``apb_clk`` spare group beside the
       APB logic, whose flop would sample the one-cycle ``CTRL`` write enable
       on the wrong clock and feed ``RUN`` with no synchronizer.
     - Serious
     - The flop comes only from a ``core_clk`` group, and the patch stage
       checks before any rewiring that its clock pin traces to ``core_clk``
       through buffers and inverters only.
     - ``make eco-patch-clock-fails`` (the ``apb_clk`` group's flop);
       sign-off's crossings on the ECO; ``+test=halt`` (write and read-back
       of ``HALT_ON_ERROR`` at 50 phases of ``apb_clk``)
   * - M3
     - An error that arrives while ``RUN`` is low was forgotten: with only
       the one-cycle event gating ``RUN``, a resume write after a second
       malformed line starts its void pulse.
     - Serious
     - ``RUN`` is held clear while ``HALT_ON_ERROR`` and either flag are set,
       so software must clear the flags to resume.
     - ``+test=halt`` (a second malformed line while ``RUN`` is low, then a
       resume write; ``HALT_ON_ERROR`` set with a flag already set); the
       registers' assertion on ``RUN`` held clear
   * - M4
     - The halt does not stop the loader, since ``rl_ready`` depends only on
       the line halves, so the stated purpose was wrong.
     - Serious
     - The plan and the interface document state the guarantee as no
       further pulse start and no further record consumed. The loader fills
       at most its free halves and then holds ``rl_ready`` low.
     - ``+test=halt`` (no pulse starts, the queue is not consumed, and
       ``rl_ready`` falls once both halves are full)
   * - M5
     - A goal of exactly the patch's nets left no room for the metal-only
       repair, whose spare buffer splits a net and leaves a tie net.
     - Minor
     - The goal allows three nets for each of at most four such repairs,
       stated before the first run; a larger repair is a new patch.
     - the ECO's sign-off, goals (55 nets); ``make eco-metal-eco-exercise``
       (spares wired in on a copy, frozen check kept by
       ``eco-metal-eco-exercise-frozen``)
   * - P1
     - Port 0's extra edge after every access run cancelled most of the
       saving: each line bank is written on alternate beats, so an extra edge
       after each write clocks port 0 at every edge of a load, and the
       accumulators' writes pause only for single conflict cycles.
     - Serious
     - The extra edge is given only where port 1 can read port 0's resting
       write, a line bank after the beat that ends a line or a discard; an
       accumulator never takes one.
     - design assertion ``read_meets_held_write``, seen to fail with the
       extra edge removed (``make sram-extra-edge-fails``, run
       ``pairs_edges``); the power goals in sign-off; the edge rates of
       ``make sram-toggle-rates``
   * - P2
     - A macro gate stuck open is invisible to the testbench: every port
       behaves as at release 1.3 and only the power moves, by about 2.2 mW
       a pin.
     - Serious
     - Design assertions state when each macro gate may pass an edge (an
       access, the extra edge or a reset, or scan shift), and the power
       record gives each pin's edge rate against its port's accesses.
     - assertions ``port0_edge`` and ``port1_edge``, each of the sixteen
       seen to fail on a copy with its enable tied high
       (``make sram-gate-assertion-fails``), ``port0_open`` and
       ``port1_open`` (``make sram-open-assertion-fails``); sign-off's
       mutants on the gated design; ``make sram-toggle-rates``
   * - P3
     - The new spare distance was derived for the wrong driver: the outputs
       that failed the slew limit at release 1.3 were an o21ai_0 and an or4_1
       as well as sdfrtp_1, and a tapped net keeps its own loads, so a
       distance for an sdfrtp_1 with one spare load is too long, and
       measuring from flops alone misses the gates.
     - Serious
     - The specification derives the distance from the weakest output kinds
       of the control logic with their own loads and a group buffer's input;
       the weakest gates reach the limit within 7 to 21 um, so the spare
       stage sizes every control gate to drive 55 um, and the grid among the
       control logic lies within 55 um of every cell.
     - derivation in the specification (Release 1.4, Spare cells);
       ``make LEVEL=bpa_top spare-report`` measured from every control cell,
       with the sizes checked, seen to fail without the group most needed by
       the control logic and with a sized gate put back
       (``make LEVEL=bpa_top spare-report-fails``)

   * - S1
     - The lane's own testbench fails every run at 10.0 ns: it samples the
       outputs 0.5 ns after each falling edge and 5 ns later, which at
       10.0 ns falls after the rising edge, so ``acc_addr1`` moves between
       the samples; its power-up and reset draws are placed against a
       12.5 ns clock.
     - Serious
     - The lane bench's runs carry their own 12.5 ns period in the lane's
       configuration, since that bench is zero-delay and cycle-level; the
       top's bench runs at 10.0 ns at both levels and gives the 100 MHz
       function and the power activity; no bench file changes.
     - ``signoff run signoff/bpa_lane.toml --only mutants`` at 10.0 ns on
       release 1.4's RTL, seen to fail with that message before the runs
       carried their period and to pass after (runs/release_1.5.rst)
