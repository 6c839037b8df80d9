Design review
=============

The plan was read for faults before design work, with only the requirements
and the plan as input. The first round was three independent readings side
by side, one of ordinary operation, one of limits, errors and mode changes,
and one of budgets. A second round read the fixed plan again from the same
inputs. Nothing was simulated or run in either round: each finding was worked
through by hand with the plan's numbers and the kit's views, and kept only
with a failing case. The fixes are in the specification and the interface
note, and no requirement was eased. The last column names the bench run
(``+test=NAME``) or run record that covers the case now.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Full load, eight iterations forced: a solver that stalls whenever the pass holds a bank gets about 1,540 cycles per frame, so the gains of frame f miss frame f+2.
     - critical
     - Solver arbitrated per resource: its own free ``bank64`` cycles, lane spare slots, ``bank32``. Demand against supply per resource in the specification, each with over 10% margin.
     - ``workload`` (gains switch at the first sample of frame f+2, interval 576)
   * - DR2
     - Flat fit, 300 Hz to 6 kHz sweep: the plain channel sum is 10 to 30 dB low with about 12 dB of ripple (about 105 degrees between neighbours at crossover).
     - critical
     - Two-tap synthesis weights per channel, combined with the gain into applied weights read by the pass. The flat-fit response is a measured property in the specification.
     - ``cases`` (flat fit), model report
   * - DR3
     - ``rst_n`` falls 0.3 ns after an SRAM clock edge during a state write: asynchronously cleared wrapper flops move the address inside the hold window and can write any word.
     - critical
     - No flop that drives an SRAM input has an asynchronous reset. Banks are deselected on an edge by a synchronous reset one cycle before the rest of the domain clears.
     - ``cases`` (eight compute resets, one at each cycle of a group)
   * - DR4
     - A ``bank32`` burst brings a word every 4 ring cycles, a four-phase handshake needs 6, and ring writes starve at full load.
     - critical
     - Words assembled on the ring side cross through a four-entry Gray-pointer FIFO. Bank access from the ring only while held, refused and flagged otherwise.
     - ``cases`` (full image at line rate and read-back), ``ring_rules`` (write while running refused)
   * - DR5
     - ``ring_rst_n`` during a request: address and data clear while the compute side still sees the request. After release the parser reads a data byte as a command.
     - major
     - FIFO entries have no reset and both FIFOs are flushed on either reset, so a word is written whole or not at all. The parser waits for an idle cycle after a ring reset.
     - ``ring_rst``
   * - DR6
     - No input for a frame: the compute-side synchronizer, arbiter and bank are gated, so ring writes never complete.
     - major
     - Pointer synchronizer and wake flop on the ungated clock. A non-empty FIFO opens the gates of the crossing, arbiter and bank. Wake latency stated in the interface note.
     - ``cases`` (one idle frame, then writes and read-back)
   * - DR7
     - ``y*y`` needs 24 x 24 bits, and 32 exact squares reach 2^51 against a 44-bit accumulator: a tone 20 dB below full scale overflows.
     - major
     - Two 24 x 16 products (``y*yh``, ``y*yl``), the square scaled by 2^-8 into an unsigned 44-bit accumulator that holds 32 full-scale samples.
     - ``cases`` (full-scale tone, all six frames: channel 40 passes 2^41 from frame 2, and an accumulator cut to 40 bits fails the outputs of frames 4 and 5)
   * - DR8
     - A steady 48.7 Hz tone: a 32-sample frame sees part of a period, so frame energy swings from -18 to +3 dB and the gains follow.
     - minor
     - One-pole gain low-pass with a time constant of 20 frames (20 ms at the audio rate).
     - ``cases`` (48.7 Hz tone), model report
   * - DR9
     - With 1.0 mm2 of cells the 54% core is 2,385 x 1,490 um, not the stated 2,350 x 1,470 um.
     - minor
     - The outline is derived from the synthesized area by ``W = sqrt(1.6 A)``, ``H = W / 1.6``.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` falls 0.3 ns before an edge during a state write: sequencer flops clear asynchronously while unreset address flops capture, so a state word lands on a coefficient.
     - critical
     - Reset assertion is synchronized as well as release. The banks are deselected first and the other compute flops clear a cycle later.
     - ``cases`` (eight compute resets, one at each cycle of a group)
   * - R2
     - ``run`` cleared just after the last pass of frame f+1 starts: the pass runs 500 more cycles while ring writes are accepted, and the solver's weight copy overwrites new weights.
     - major
     - The pass in flight finishes, the solve and its weight copy are cancelled, and bank access from the ring is refused until ``STATUS.held`` is set.
     - ``ring_rules``
   * - R3
     - A reset or a hold after ten loud frames: the restart uses the last solved gains, and the smoother, energy, frame position and history keep old values.
     - major
     - Fitted initial gains sit in words the solver never writes. Every restart rebuilds the applied weights and the smoother from them, and clears energies, frame position and history.
     - ``cases`` (``short`` replayed after the compute resets)
   * - R4
     - ``ring_rst_n`` of this block alone in the middle of a burst to the next device: the forwarded tail looks like a new frame to it.
     - major
     - After a ring reset ``ring_out_valid`` stays low until ``ring_in_valid`` has been low for a cycle.
     - ``ring_rst``
   * - R5
     - A read is followed at once by a frame for another device: read data and forwarded bytes need ``ring_out`` in the same cycles.
     - major
     - Read frames carry eight pad bytes and one slot byte per data byte. The block writes the data into the slots, so forwarding never competes.
     - ``ring_rules``
   * - R6
     - ``rst_n`` alone for 1 us during a fitting load: about three words are lost silently and the load looks complete.
     - major
     - ``run`` is 0 after a compute reset. A compute reset cuts the current ring frame, discards frames that arrive during it, and sets a sticky ``RING_STATUS.compute_reset`` in the ring domain.
     - ``ring_rules``

The first review also recomputed and found sound: the 512-cycle pass, the
``bank32`` capacity, the representability of the lowest channel's
coefficients with the static shift, the filter rounding noise (about
-94 dBFS), the SRAM read path at the slow corner, the two-stage multiplier,
port budgets, gating-check slack, pin counts per edge, the floorplan's fit for
0.65 to 1.0 mm2 of cells, idle power and IR drop with feeds at a 150 um
pitch.

Decisions taken while writing the specification
------------------------------------------------

- Forwarding on the ring takes two registers, not one, because the read slots
  are substituted between the input and the output register (R5).
- Reset assertion is synchronous in both domains (R1). A domain therefore needs
  its clock running to enter reset, and the ring interface needs three
  ``ring_clk`` edges after ``ring_rst_n`` rises before it takes a frame, in
  line with the rule that no port accepts a transfer while the logic behind it
  is in reset. The first version of the interface note let a frame start in
  the first cycle after the reset, and the ``ring_rst`` run failed on it. The
  note now states the recovery, and the run checks that such a frame is
  neither executed nor forwarded and that one starting at the fourth edge is
  served.
- The specific loudness is kept as a logarithm, ``alpha * log2 S``, and the
  normal-hearing target is compared in that form. ``EXP2`` returns gains and
  excitation to the linear domain.
