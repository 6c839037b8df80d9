Design review
=============

The plan was reviewed before design work on the requirements and the plan
alone, by reviewers who had no part in it, in three parallel reviews of
ordinary operation, of limits, errors and mode changes, and of budgets. A
second review of the plan followed, from the same inputs. Each finding below
was worked through with numbers. The fixes are in the specification and the
interface note, and no requirement was eased. The last column names the
bench run (``+test=NAME``) or run record that covers the case.

First review
------------

==== ============================================ ======== ================================================ =========================
id   failing case                                 severity fix                                              covered by
==== ============================================ ======== ================================================ =========================
DR1  Full load, eight iterations forced: a solver critical  Solver arbitrated per resource: its own free     ``workload`` (gains switch
     that stalls whenever the pass holds a bank            ``bank64`` cycles, lane spare slots, ``bank32``.  at the first sample of
     gets about 1,540 cycles per frame, so the             Demand against supply per resource in the        frame f+2, interval 576)
     gains of frame f miss frame f+2.                      specification, each with over 10% margin.
DR2  Flat fit, 300 Hz to 6 kHz sweep: the plain    critical Two-tap synthesis weights per channel, combined   ``flat_fit``, model report
     channel sum is 10 to 30 dB low with about             with the gain into applied weights read by the
     12 dB of ripple (about 105 degrees between            pass. The flat-fit response is a measured
     neighbours at crossover).                             property in the specification.
DR3  ``rst_n`` falls 0.3 ns after an SRAM clock    critical No flop that drives an SRAM input has an          ``rst_mid_traffic``
     edge during a state write: asynchronously             asynchronous reset. Banks are deselected on an
     cleared wrapper flops move the address inside         edge by a synchronous reset one cycle before
     the hold window and can write any word.               the rest of the domain clears.
DR4  A ``bank32`` burst brings a word every 4 ring critical Words assembled on the ring side cross through   ``ring_rules`` (full image
     cycles, a four-phase handshake needs 6, and           a four-entry Gray-pointer FIFO. Bank access       at line rate, write while
     ring writes starve at full load.                      from the ring only while held, refused and       running refused)
                                                           flagged otherwise.
DR5  ``ring_rst_n`` during a request: address and  major    FIFO entries have no reset and both FIFOs are   ``ring_rst``
     data clear while the compute side still sees          flushed on either reset, so a word is written
     the request. After release the parser reads a         whole or not at all. The parser waits for an
     data byte as a command.                               idle cycle after a ring reset.
DR6  No input for a frame: the compute-side        major    Pointer synchronizer and wake flop on the       ``idle``
     synchronizer, arbiter and bank are gated, so          ungated clock. A non-empty FIFO opens the
     ring writes never complete.                           gates of the crossing, arbiter and bank. Wake
                                                           latency stated in the interface note.
DR7  ``y*y`` needs 24 x 24 bits, and 32 exact      major    Two 24 x 16 products (``y*yh``, ``y*yl``), the  ``full_scale_tone``
     squares reach 2^51 against a 44-bit                   square scaled by 2^-8 into an unsigned 44-bit
     accumulator: a tone 20 dB below full scale            accumulator that holds 32 full-scale samples.
     overflows.
DR8  A steady 48.7 Hz tone: a 32-sample frame      minor    One-pole gain low-pass with a time constant of  ``tone_50hz``, model report
     sees part of a period, so frame energy swings         20 frames (20 ms at the audio rate).
     from -18 to +3 dB and the gains follow.
DR9  With 1.0 mm2 of cells the 54% core is         minor    The outline is derived from the synthesized     floorplan check in CI
     2,385 x 1,490 um, not the stated 2,350 x              area by ``W = sqrt(1.6 A)``, ``H = W / 1.6``.
     1,470 um.
==== ============================================ ======== ================================================ =========================

Second review
-------------

==== ============================================ ======== ================================================ =========================
id   failing case                                 severity fix                                              covered by
==== ============================================ ======== ================================================ =========================
R1   ``rst_n`` falls 0.3 ns before an edge during  critical Reset assertion is synchronized as well as      ``rst_mid_traffic``
     a state write: sequencer flops clear                  release. The banks are deselected first and
     asynchronously while unreset address flops            the other compute flops clear a cycle later.
     capture, so a state word lands on a
     coefficient.
R2   ``run`` cleared just after the last pass of  major    The pass in flight finishes, the solve and its   ``ring_rules``
     frame f+1 starts: the pass runs 500 more              staging copy are cancelled, and bank access
     cycles while ring writes are accepted, and the        from the ring is refused until ``STATUS.held``
     solver's staging copy overwrites new weights.         is set.
R3   A reset or a hold after ten loud frames: the  major    Fitted initial gains sit in words the solver    ``rst_mid_traffic``
     restart uses the last solved gains, and the           never writes. Every restart rebuilds the         (``short`` replayed after
     smoother, energy, frame position and history          applied weights and the smoother from them, and   each restart)
     keep old values.                                      clears energies, frame position and history.
R4   ``ring_rst_n`` of this block alone in the     major    After a ring reset ``ring_out_valid`` stays low ``ring_rst``
     middle of a burst to the next device: the             until ``ring_in_valid`` has been low for a
     forwarded tail looks like a new frame to it.          cycle.
R5   A read is followed at once by a frame for    major    Read frames carry eight pad bytes and one slot  ``ring_rules``
     another device: read data and forwarded               byte per data byte. The block writes the data
     bytes need ``ring_out`` in the same cycles.           into the slots, so forwarding never competes.
R6   ``rst_n`` alone for 1 us during a fitting    major    ``run`` is 0 after a compute reset. A compute   ``ring_rules``
     load: about three words are lost silently             reset cuts the current ring frame, discards
     and the load looks complete.                          frames that arrive during it, and sets a sticky
                                                           ``RING_STATUS.compute_reset`` in the ring domain.
==== ============================================ ======== ================================================ =========================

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
  its clock running to enter reset.
- The specific loudness is kept as a logarithm, ``alpha * log2 S``, and the
  normal-hearing target is compared in that form. ``EXP2`` returns gains and
  excitation to the linear domain.
