Dijon-WDRC interface
====================

``dijon_wdrc`` takes 16-bit samples from the decimation filter, compresses them
through a 64-channel loudness model and returns one 16-bit sample for every
sample it accepts, exactly 800 ``clk`` cycles later. A fitting image is loaded
through an 8-bit daisy-chained ring on its own clock. This note gives what is
seen at the ports and in the registers, and the outcome wherever two requests
can meet on one resource.

Ports
-----

All inputs are registered at the block edge and all outputs leave from a
register, with no logic between a pin and its first or last flop.

=================== ===== ====== ========== ===== =============================================
port                dir   width  clock      edge  notes
=================== ===== ====== ========== ===== =============================================
``clk``             in    1                 west  compute clock, 120 MHz
``rst_n``           in    1      async      west  compute reset, active low
``s_axis_tvalid``   in    1      clk        west  one sample per high cycle, no TREADY
``s_axis_tdata``    in    16     clk        west  two's complement sample
``m_axis_tvalid``   out   1      clk        east  one output sample per high cycle
``m_axis_tdata``    out   16     clk        east  two's complement sample
``ring_clk``        in    1                 north fitting ring clock, 25 MHz at most. It may
                                                      stop between fittings, and the compute domain
                                                      runs, and takes a compute reset, without it.
``ring_rst_n``      in    1      async      north ring reset, active low
``ring_in_valid``   in    1      ring_clk   north byte strobe from the previous device
``ring_in_data``    in    8      ring_clk   north
``ring_out_valid``  out   1      ring_clk   north byte strobe to the next device
``ring_out_data``   out   8      ring_clk   north
``scan_en``         in    1      static     south scan shift enable, 0 in functional mode
``test_mode``       in    1      static     south bypasses the reset synchronizers, 0 in functional mode
``scan_in``         in    8      per chain  south chain inputs
``scan_out``        out   8      per chain  south chain outputs, driven low by the RTL
=================== ===== ====== ========== ===== =============================================

The output stage always accepts, so ``m_axis_tvalid`` has no ready. Both
streams carry one sample per cycle in which ``tvalid`` is high.

Sample stream
-------------

A sample is *accepted* when ``s_axis_tvalid`` is high, the compute domain is
out of reset, the block is running and ready (``STATUS.ready`` = 1), and at
least 576 cycles have passed since the previous accepted sample was
registered. The first sample after the block becomes ready is always
accepted. Every accepted sample produces exactly one output, whose
``m_axis_tvalid`` cycle is 800 cycles after the cycle in which the input
register captured the sample. The latency is the same at any load and
whether or not a solve is running.

A sample offered at any other time is *dropped*:

=========================================== ============================================
condition                                   outcome
=========================================== ============================================
compute domain in reset                     ignored, not counted
block held (``CONTROL.run`` = 0)            dropped and counted
running, state clearing after a restart     dropped and counted
less than 576 cycles after the previous one dropped and counted
=========================================== ============================================

Counting increments ``DROP_COUNT`` (saturating at 65,535) and sets the sticky
``STATUS.dropped`` flag.

Frames are groups of 32 accepted samples, counted from the restart. The gains
solved from the band energies of frame f apply from the first sample of frame
f+2. Samples of frames 0 and 1 use the fitted initial gains.

Fitting ring
------------

The ring carries bytes on ``ring_clk``. Every byte that enters on
``ring_in_*`` leaves on ``ring_out_*`` two cycles later (input register, then
output register), so the devices on the ring see the same frames. A cycle with
``ring_in_valid`` low ends a frame, and frames must be separated by at least
one such cycle. Bytes may arrive in every cycle. The ring has no back-pressure.

Frame format
~~~~~~~~~~~~

======= ========================================================================
byte    content
======= ========================================================================
0       device select, ``0xD5`` for this block. Frames with another value are
        forwarded and otherwise ignored.
1       command: ``0x01`` write, ``0x02`` read. Other values make the block
        ignore the rest of the frame.
2       target in bits [7:4], word address bit 8 in bit [0]. Bits [3:1] are
        ignored.
3       word address bits [7:0]
4       word count minus one (1 to 256 words)
5 ...   write: the words, least significant byte first.
        read: eight pad bytes, then one slot byte for each byte of each word.
======= ========================================================================

========= ================================= ============ ===================
target    resource                          word width   bytes per word
========= ================================= ============ ===================
0 to 3    ``bank64`` 0 to 3 (512 words)     64 bits      8
4 to 7    ``bank32`` 0 to 3 (512 words)     32 bits      4
8         control registers (compute side)  32 bits      4
9         ring registers (ring side)        32 bits      4
========= ================================= ============ ===================

Bytes after the last word of a frame are forwarded and otherwise ignored.
Targets 10 to 15 are ignored like an unknown command. The address increments
after each word and wraps within 512 words. A write
frame that ends inside a word discards that word. A read frame that ends early
leaves the remaining words unread.

In a read frame the block replaces every slot byte on ``ring_out_data`` with
the read data, least significant byte first, and leaves ``ring_out_valid``
as it came. The host fills slots with any value. The pad bytes give the read
its crossing time: the request for word n is issued when the first byte of
that word's slot position minus eight arrives, and the data is back within
five ring cycles. If a word is still missing when its first slot byte passes,
the slot bytes are sent as ``0x00`` and ``RING_STATUS.reply_late`` is set.

Load time
~~~~~~~~~

The block accepts bytes at line rate, one per ``ring_clk`` cycle. A full
image is 16,384 bytes for the four ``bank64`` and 8,192 bytes for the four
``bank32``. Written as 16 frames of 256 words, each with a five-byte header
and one idle cycle, it takes 24,576 + 16 x 6 = 24,672 ring cycles, which is
0.99 ms at 25 MHz. State words and words 496 to 511 need not be loaded, since a restart
clears them.

Resources shared by requests
----------------------------

================================================ ==================================================
case                                             outcome
================================================ ==================================================
bank write or read from the ring while running   refused: a write is discarded, a read returns
or while a restart is clearing                   zeros, and ``STATUS.refused`` is set
bank access while held                           performed in arrival order
register access at any time                      performed, in arrival order
ring frame to targets 0 to 8 in a compute reset  a word due while the ring side sees the
                                                 compute domain down cuts the frame: its
                                                 remaining words are discarded, read slots
                                                 return zeros, and
                                                 ``RING_STATUS.compute_reset`` is set. A read
                                                 cut this way may also set
                                                 ``RING_STATUS.reply_late``. The ring side
                                                 sees the domain down from the reset until
                                                 the sixth ``ring_clk`` edge after ``rst_n``
                                                 rises, or the seventh when a synchronizer
                                                 resolves late, and never past it. A frame
                                                 with no word due in that window is served.
compute reset while words are queued             the queued words are discarded with the frame
ring reset while a word crosses                  the word is written whole or not at all
pass and solver on one ``bank64`` cycle          the pass wins; the solver waits for a free cycle
solver weight copy and the next pass             the copy of channel c finishes before the pass
                                                 reads section 7 of channel c (timing table in
                                                 the specification)
sample during hold, clearing or reset            see the sample stream table
``CONTROL.run`` cleared                          the pass and its output finish, the solve and its
                                                 weight copy are cancelled, ``STATUS.held``
                                                 rises when nothing is in flight, a
                                                 read-back write under way included
``CONTROL.run`` set                              restart: states cleared, initial gains applied,
                                                 ``STATUS.ready`` rises when done
================================================ ==================================================

Resets
------

``rst_n`` and ``ring_rst_n`` are independent. Each is synchronized into its own
domain, on assertion as well as on release. The compute domain needs ``clk``
running to enter reset, and ``ring_clk`` likewise for the ring domain.
``test_mode`` bypasses both synchronizers.

A compute reset alone:

- deselects every bank on the first ``clk`` edge after the synchronized reset,
  then clears the other compute flops one cycle later, so no bank sees a
  partial access,
- clears ``CONTROL`` (``run`` = 0), so the block is held after the reset,
- loses the samples and outputs in flight, and ignores samples while it lasts,
- keeps every SRAM word,
- flushes the ring-to-compute and compute-to-ring FIFOs on both sides. The
  ring domain keeps forwarding bytes, cuts each frame of targets 0 to 8 that
  has a word due in the window given under Resources shared by requests, and
  sets ``RING_STATUS.compute_reset`` when it cuts a frame or discards queued
  words. Frames of target 9 are served.

A ring reset alone:

- stops forwarding. ``ring_out_valid`` is low during the reset and stays low
  after it until ``ring_in_valid`` has been low for one cycle, so the next
  device never sees the tail of a cut frame. Bytes taken at the first two
  ``ring_clk`` edges that sample ``ring_rst_n`` low may still be forwarded,
  and a word that they complete may still be written, whole,
- makes the frame parser wait for a cycle with ``ring_in_valid`` low,
- flushes both FIFOs. A word is written to a bank whole or not at all,
- leaves the compute domain running, its registers unchanged.

A reset pulse shorter than one period of its clock may be ignored. An access
may be offered in the first cycle after either reset ends, and its outcome is
defined. The ring parser needs three ``ring_clk`` edges to leave
reset, so the first byte of a frame is taken from the fourth edge at which
``ring_rst_n`` is sampled high, after a cycle with ``ring_in_valid`` low. A
frame that starts earlier is neither parsed nor forwarded. After a compute
reset, a ring frame that starts in the first ring cycle after ``rst_n`` rises
is served if none of its words is due inside the window given under Resources
shared by requests, and is cut with ``RING_STATUS.compute_reset`` set
otherwise.
A sample offered in the first cycle after ``rst_n`` rises is ignored while the
synchronized reset is still asserted and is otherwise dropped and counted,
since the block is held.

Wake latency
~~~~~~~~~~~~

A write or read that crosses into the compute domain while the block is idle
wakes the gated logic itself. Counting ``clk`` edges after the ``ring_clk``
edge that writes the word into the FIFO, the pointer is synchronized at edge
2, the wake flop opens the gates at edge 3, the request reaches the bank
wrapper at edge 4 and the macro samples it at edge 6. Each step is one edge
later when the first ``clk`` edge misses the crossing. A read is back on the
ring side at most five ring cycles after its request, so the eight pad bytes
leave three cycles of margin.

Registers
---------

Compute-side registers (target 8) are 32 bits wide. Sticky status bits are
cleared by writing 1. Unused bits read as 0, and writes to them are ignored,
in ``RING_STATUS`` as well.

======= =================== ==== =========== ===================================================
word    name                kind reset       fields
======= =================== ==== =========== ===================================================
0       ``CONTROL``         RW   0           [0] ``run``, [1] ``full_solve``: every solve runs
                                             all eight iterations. A restart starts when
                                             ``run`` goes from 0 to 1. Writing ``run`` = 1
                                             while it is 1 changes only ``full_solve``.
1       ``STATUS``          RO,  0x1         [0] ``held``, [1] ``ready``, [2] ``dropped``,
                            W1C              [3] ``refused``, [4] ``solve_late``
2       ``DROP_COUNT``      RO,  0           [15:0] dropped samples, saturating. Any write
                            W                clears it.
3       ``SOLVER_STEP``     RW   0x2000      [15:0] gain step ``mu``, Q1.15
4       ``SMOOTHING``       RW   0x063E      [15:0] low-pass coefficient ``kappa``, Q1.15
5       ``TOLERANCE``       RW   0x0040      [15:0] early-stop error ``epsilon``, Q6.10
6       ``LOUDNESS``        RW   0x1000      [15:0] loudness exponent ``alpha``, Q2.14
7       ``CLASS_LOW``       RW   0x78006000  [15:0] ``tau1``, [31:16] ``tau2``, Q6.10
8       ``CLASS_HIGH``      RW   0x00009000  [15:0] ``tau3``, Q6.10
9       ``SOLVE_INFO``      RO   0           [3:0] iterations of the last solve,
                                             [31:16] completed solves, wrapping. Kept
                                             across a restart, cleared by a compute reset.
10      ``IDENT``           RO   0xD5C00001  block identity and revision
======= =================== ==== =========== ===================================================

Reads of unlisted words return zero, and writes to them are ignored.

``STATUS.held`` is 1 when ``run`` is 0 and no pass, output or solve is in
flight. ``STATUS.ready`` is 1 when ``run`` is 1 and the restart has finished.
``STATUS.solve_late`` is set when a solve has not finished by the end of the
following frame. That solve is then dropped and the previous gains stay. A
solve has finished, and is counted in ``SOLVE_INFO``, once its weights are
computed.

Verification can rely on two bounds:

- ``STATUS.ready`` rises at most 896 cycles after ``run`` is set in a held
  block. The restart takes 881 cycles when the solver's rings rest at their
  start. A clear of ``run`` that cuts a solve's band-sum readout or snapshot
  can leave a ring off its start. The restart then first turns each ring on
  to its start, one position a cycle, which takes at most 15 cycles more,
  since a ring has 16 positions.
- ``STATUS.held`` rises at most one cycle after the last output, or at most
  24 cycles after the clear when no pass or output is in flight.

A write to ``SOLVER_STEP``, ``SMOOTHING``, ``TOLERANCE``, ``LOUDNESS``,
``CLASS_LOW`` or ``CLASS_HIGH`` during a solve is used from the solver's next
read of that field, band by band, so that one solve can mix old and new
values. A write between solves acts from the next solve.

Ring-side register (target 9):

======= =================== ==== ===== ===================================================
word    name                kind reset fields
======= =================== ==== ===== ===================================================
0       ``RING_STATUS``     RO,  0     [0] ``compute_reset``: a frame of targets 0 to 8 was
                            W1C        cut, or queued words were discarded, because the
                                       compute domain was in reset, [1] ``overflow``: a word
                                       was lost on a full FIFO, [2] ``reply_late``
======= =================== ==== ===== ===================================================

``RING_STATUS`` is cleared by a ring reset only.
