Dijon-WDRC specification
========================

Dijon-WDRC is the loudness-model compressor of a hearing-aid DSP. It splits
the 32 kHz input into 64 gammachirp channels at half-ERB spacing, measures the
band energy of each channel over 32-sample frames, solves a loudness model
once per frame for 64 band gains, and returns the gain-weighted sum of the
channels. It is one flat IHP SG13G2 hard macro, ``dijon_wdrc``, clocked at
120 MHz, with eight SRAM macros. The ports, registers and ring protocol are
in the interface note. This document gives the arithmetic, the schedule, the
memories and the physical plan, and every number that verification needs.

Notation. ``>>>`` is an arithmetic shift right (a floor division by a power
of two). ``rne(v, n)`` divides by 2^n and rounds to nearest, ties to even.
``sat(v, w)`` clamps to the signed range of ``w`` bits. All products and sums
are exact integers unless a width is stated, and no stated width overflows
for any input.

Numbers that set the design
---------------------------

- ``clk`` at 8.333 ns. One sample period at 32 kHz is 3,750 cycles.
- A pass, one sample through 64 channels of 8 sections, is 512 cycles of each
  ``bank64``: every bank serves 128 sections with 4 accesses each.
- The block accepts one sample per 576 cycles at most (full load). A frame at
  full load is 32 x 576 = 18,432 cycles.
- Latency from the input register to the output register is 800 cycles.
- ``LANES`` = 8. Four banks serve two lanes each, and every other count leaves
  a pass longer than 512 cycles or a lane without a bank.
- The planned size is the first synthesis of the full RTL (run r01): 92,602
  logic cells, buffers and ties aside, about three times the requirements'
  estimate of 31,000, because the lanes' accumulators and the solver's band
  registers take 21,037 flops. The limits plan 185,000 cells, about twice
  that count, and the size check allows 1.5 times the plan. The die may not
  exceed 5,470,836 um2, the outline that 54% starting utilization gave at RTL
  freeze.

Filter arithmetic
-----------------

Each channel is a cascade of eight direct-form-I biquad sections. Samples,
section inputs and outputs are 24-bit Q1.23 words. The input of section 0 is
the 16-bit sample shifted left by 8. The input of section s is the output of
section s-1.

A section has three feed-forward coefficients ``b0``, ``b1``, ``b2``, two
feedback coefficients ``a1``, ``a2`` (all 16-bit signed) and a 4-bit static
shift ``sh``. Feedback coefficients are Q2.14. A feed-forward coefficient has
the value ``b / 2^(14 + sh)``, so narrow low channels keep their precision, as
in the static floating-point scheme of "An energy-efficient, high-precision
SFP LPFIR filter engine for digital hearing aids", section 3. With ``x0, x1,
x2`` the section input at n, n-1, n-2 and ``y1, y2`` its own output at n-1,
n-2, the 44-bit accumulator (37 fraction bits) holds::

    acc = ((b0*x0) >>> sh) + ((b1*x1) >>> sh) + ((b2*x2) >>> sh) - a1*y1 - a2*y2
    y   = sat(rne(acc, 14), 24)

Every product is 24 x 16 bits. The five terms stay below 2^41, so the
accumulator never wraps. Rounding is to nearest even with saturation at every
section output.

Band energy
~~~~~~~~~~~

The output ``y`` of section 7 is split into ``yh = y >>> 8`` (16 bits, signed)
and ``yl = y & 255``. Two 24 x 16 products give the square scaled by 2^-8::

    e = y*yh + rne(y*yl, 8)          # equals rne(y*y, 8)

Each channel has an unsigned 44-bit energy accumulator that adds ``e`` for
every sample of a frame. Thirty-two section outputs of -2^23 reach 2^43, so
the accumulator holds any frame. A full-scale sine at a channel's centre
reaches about 2^42. The solver reads and clears it at the end of
the frame.

Synthesis
~~~~~~~~~

Section 7's coefficient word 1 also carries the applied weights ``a0``,
``a1`` (16-bit signed) and their shift ``ash`` (4 bits). Each channel adds::

    t = ((a0*y[n]) << ash) + ((a1*y[n-1]) << ash)

to its lane's 60-bit partial sum, where ``y[n-1]`` is read from section 7's
state word. The sum of the eight lanes is 63 bits, and the output is::

    out = sat(rne(total, 30), 16)

The channels are summed with no delay alignment. A delay line of 4 ms on
every channel would need about 200 kbit, which the banks do not have. The
fitted two-tap synthesis weights ``w0``, ``w1`` align the phases of
neighbouring channels at their crossovers instead.

Flat-fit response
~~~~~~~~~~~~~~~~~

With every gain at 0 dB, the model's bit-exact response from 200 Hz to 8 kHz
is given in the table below (``make model-report``), measured with a
multisine. It is a measured property of the filterbank and its synthesis
weights.

After a loud low-frequency input followed by digital silence, the lowest
channels settle on small constants set by the rounding (up to about 4,200
LSB of a 24-bit section output, and 0 to 4 LSB at the output), and bands 0 to
4 keep a level near 17.4. This is a property of the fixed-point filters, kept
small by placing the compensation sections first and the resonator whose
zero is nearest z = 1 last. An impulse therefore does not measure the
flat-fit response.

.. include:: model_report.rst

Loudness solver
---------------

The solver works once per frame on the 64 band energies. A band is a channel.
Levels and loudness are kept as base-2 logarithms in Q6.10, gains in Q4.11
(log2 of amplitude). Because energy is the square of amplitude, a gain
``g`` in Q4.11 adds exactly ``g`` to a Q6.10 log energy. Levels ``lambda``,
the class limits ``tau`` and ``epsilon`` are unsigned. Targets, ``v``,
``ls``, ``N`` and ``err`` are signed and kept exact (18, 20 and 21 bits for
``ls``, ``N`` and ``err``). The register fields ``mu``, ``kappa`` and
``alpha`` are unsigned 16-bit values, and ``kappa`` must stay below 32,768 so
that ``gs`` stays within the range of ``ash``.

Tables
~~~~~~

Each ``bank64`` holds a copy of two 128-entry tables, loaded with the fitting.
The copies must be equal, and the solver reads the copy in the bank of the
band it works on:

- ``LOG2[m] = round(65536 * log2(1 + m/128))``, capped at 65,535,
- ``EXP2[m] = round(32768 * 2^(m/128))``.

The logarithm of an unsigned integer ``v`` is::

    log2q(0) = 0
    log2q(v) = e*1024 + (LOG2[m] >> 6)   where e = bitlength(v) - 1,
                                          m = ((v << 7) >> e) & 127

Steps of one solve
~~~~~~~~~~~~~~~~~~

For frame f, with ``E[i]`` the energy accumulators of the 64 bands:

1. Snapshot. ``lambda[i] = log2q(E[i])``, and the accumulators are cleared.
2. Level class. ``c[i] = (lambda[i] >= tau1) + (lambda[i] >= tau2) +
   (lambda[i] >= tau3)``.
3. Target. The band's seven-point table ``P[i][0..6]`` gives the normal-hearing
   target loudness at input levels ``L_p = 16384 + 4096 p`` (16 to 40 in log2
   energy), as in "High-performance Digital Hearing Aid Processor Chip with
   Nonlinear Multiband Loudness Correction", section 2. Below ``L_0`` the target
   is ``P[0]``, from ``L_6`` on it is ``P[6]``, and in between::

       p = (lambda - 16384) >> 12,  r = (lambda - 16384) & 4095
       T = P[p] + (((P[p+1] - P[p]) * r) >>> 12)

4. Iterations, at most eight, each with all bands updated from the same
   start (Jacobi order):

   a. ``v[j] = lambda[j] + gamma[j]``, and the block exponent
      ``B = max over j of (v[j] >>> 10)``.
   b. Gained excitation, below 2^23:
      ``X[j] = (EXP2[(v[j] >>> 3) & 127] << 7) >> (B - (v[j] >>> 10))``. The
      shift can reach about 75, and any shift of 23 or more gives 0.
   c. Spreading over sixteen neighbours, with the weights of the band's level
      class: ``S[i] = sum over k of W[i][c[i]][k] * X[i-8+k]``, for
      ``0 <= i-8+k <= 63``. ``S`` is a 44-bit signed sum.
   d. Specific loudness, as a logarithm:
      ``ls = log2q(max(S[i], 0)) + (B - 37)*1024`` and
      ``N = (alpha * ls) >>> 14``. The exponent ``alpha`` plays the role of the
      compressive exponent of loudness, and ``EXP2`` returns to the linear
      domain in step b.
   e. ``err = T[i] - N``, and
      ``gamma[i] = clamp(gamma[i] + ((err*mu) >>> 15), -16384, 16383)``.
   f. The solve stops after this iteration if ``max |err| < epsilon`` and
      ``CONTROL.full_solve`` is 0, and after the eighth in any case. ``err``
      is the one computed in this iteration, before its update. An iteration
      shrinks the error by only about 6% with the reset value of ``mu``, so
      with the reset ``epsilon`` nearly every solve runs eight iterations.

   ``gamma`` starts each solve from the previous solve's result.
5. Smoothing. ``gs[i] = gs[i] + (((gamma[i] - gs[i]) * kappa) >>> 15)``.
6. Applied weights, with ``w0``, ``w1`` the band's fitted synthesis weights::

       n    = gs >>> 11                  # -8 to 7
       mant = EXP2[(gs >>> 4) & 127]
       a0   = (mant * w0) >>> 16
       a1   = (mant * w1) >>> 16
       ash  = n + 8

   The solver keeps them in its band registers at the end of the solve,
   during frame f+1, writes a copy into words 496 to 511 for the fitting
   software to read back, and writes them into section 7's coefficient
   word 1 between the last pass of frame f+1 and the first pass of frame
   f+2.

With ``gs`` = 0, ``mant`` is 32,768 and ``ash`` is 8, so a weight ``w0`` of
32,767 passes the channel at unit gain within 2^-14. The applied weights
``a0``, ``a1`` of section 7 are not the feedback coefficient ``a1`` of
coefficient word 0.

Gain low-pass
~~~~~~~~~~~~~

The one-pole low-pass of step 5 has a time constant of ``-1 /
ln(1 - kappa/32768)`` frames. The reset value of ``kappa``, 1,598, gives 20.0
frames, which is 20 ms at the 32 kHz audio rate. A 32-sample frame covers 1 ms,
a fraction of a 50 Hz period, so the frame energy of a low channel swings with
the phase of the waveform. The low-pass keeps that swing out of the gains. The
model reports the gain ripple for a 50 Hz tone in the table above.

Restart
~~~~~~~

Setting ``CONTROL.run`` starts a restart, and so does the end of a compute
reset followed by ``run``. The restart clears every state word, sets
``gamma`` and ``gs`` of every band to its fitted initial gain, writes the
applied weights of step 6 from those gains into section 7's coefficient words,
clears the energy, spreading and output accumulators, the frame position and
the sample history, and then sets ``STATUS.ready``. The initial gains sit in
words that the solver never writes, so a restart never starts from solved
gains.

Schedule
--------

Pass
~~~~

The input register captures an accepted sample at edge ``t``. Group 0 of the
pass starts at ``G0 = t + 16``. Lane A of each bank (lanes 0, 2, 4, 6) runs
group ``g`` from ``G = G0 + 8g``, lane B (lanes 1, 3, 5, 7) four cycles later.
A group is one section of one channel. A lane walks its eight channels in
order, and the eight sections of each channel in order, so ``g = 8c + s`` for
``g`` = 0 to 63.

A lane's multiplier takes one product per cycle. Its pipeline is: operand
registers (loaded only for a valid slot), M1 (radix-4 Booth partial products and
carry-save reduction), M2 (carry-propagate add), A (static shift and 44-bit
accumulate, or one of the other accumulators), R (round and saturate). A
product issued at edge ``E`` is accumulated at ``E+3``.

======= ================ =========== ==============================================
slot    edge (lane A)    product     operands
======= ================ =========== ==============================================
0       G                a1 * y1     coefficient word 0, own state
1       G+1              a2 * y2     coefficient word 1, own state
2       G+2              b1 * x1     previous section's old state, or sample history
3       G+3              b2 * x2     previous section's old state, or sample history
4       G+4              b0 * x0     previous section's output, or the sample
5 to 7  G+5 to G+7       spare       energy, synthesis and spreading products
======= ================ =========== ==============================================

``b0 * x0`` is issued last because ``x0`` is the previous section's output,
which leaves R at ``G`` of the following group. After section 7 of channel
``c`` the lane issues four products in spare slots: ``y*yh`` and ``y*yl`` in
slots 5 and 6 and ``a0*y[n]`` in slot 7 of group ``8c+8``, and ``a1*y[n-1]``
in slot 5 of group ``8c+9``. The last channel uses groups 64 and 65, so a
lane's pass ends with its partial sum complete at ``G0 + 528`` (lane A) and
``G0 + 532`` (lane B).

Bank cycles
~~~~~~~~~~~

An access whose address register loads at edge ``e`` is sampled by the macro
at ``e+1``, captured beside the macro at ``e+2`` and loaded into the lane at
``e+3``. The two lanes of a bank take alternate halves of each 8-cycle window:

======================= ================ ================ ======================
access                  lane A edge      lane B edge      words
======================= ================ ================ ======================
coefficient word 0      G - 7            G - 3            ``q``
state read              G - 6            G - 2            ``256 + q``
coefficient word 1      G - 4            G                ``128 + q``
state write, section    G + 3            G + 7            ``256 + q'``
of the previous group
======================= ================ ================ ======================

``q = 64*(lane & 1) + 8c + s`` is the section's index in its bank and ``q'``
that of the previous group. Group 0 has no write, and group 64 has only the
write of section 63. Each bank therefore makes 512 accesses between
``G0 - 7`` and ``G0 + 519``, 527 cycles that hold 15 free ones. At full load
a bank has 64 free cycles in every 576: 49 in one run between passes and 15
inside the pass.

Frame and solve
~~~~~~~~~~~~~~~

- The energy of frame f is complete once the pass of its 32nd sample ends.
  The sequencer signals the end of the frame at ``t + 542``, after the last
  bank access of the pass (``t + 535``) and the last energy product
  (``t + 541``). The solver then reads and clears all 64 energy accumulators
  in channel order, about 14 cycles per channel for the eight lanes, before
  the next pass reaches any of them (the earliest is ``G0 + 67`` of the next
  pass).
- The solve of frame f runs during frame f+1. It uses each ``bank64``'s free
  cycles, the spare multiplier slots of every lane and the ``bank32`` of each
  lane pair. It is never stalled as a whole.
- At the end of the last pass of frame f+1 the applied weights of a finished
  solve are written into section 7's coefficient words, channel 0 of both
  lanes first: 16 masked writes per bank, which end 19 cycles after the end
  of the frame when every cycle is granted. At full load the bank has 42 free
  cycles before the next pass, and the first read of section 7 in the next
  pass is lane A channel 0 at ``G0 + 52``.
- A solve still running at that point is dropped, ``STATUS.solve_late`` is set,
  and the previous gains stay. The next solve then starts.
- A solve has finished once its applied weights are computed. Its 16
  read-back writes into words 496 to 511 then always complete, whether the
  frame ends or ``run`` is cleared meanwhile, so those words and
  ``SOLVE_INFO`` describe the same solve.

Demand and supply for an eight-iteration solve at full load (one frame,
18,432 cycles). The last row is the solver's own sequence, which binds:

=========================== ============================ ================== =========
resource                    demand per solve             supply per frame   margin
=========================== ============================ ================== =========
each ``bank64``             16 log2 (snapshot) + 28        32 x 64 = 2,048    82%
                            targets + 8 x 32 (exp2,
                            log2) + 16 exp2 + 16 weights
                            + 16 read-back writes + 16
                            copy writes = 364 cycles
each ``bank32``             8 x 256 = 2,048 reads        18,368 cycles      89%
each lane's multiplier      8 x 128 = 1,024 products     32 x 214 = 6,848   85%
broadcast bus               8 x 64 = 512 words           18,368 cycles      97%
solver sequence             8 x 1,728 + 2,298 = 16,122    18,432 cycles      12.5%
                            cycles (measured)
=========================== ============================ ================== =========

A lane's spare slots in a 576-cycle period are 3 x 64 in the pass, 48 outside
it, less the 32 energy and synthesis products (3 x 64 + 48 - 32 = 208; the
table uses 214 with groups 64 and 65, whose filter slots are free).

An iteration takes exactly three sample periods at full load (1,728 cycles).
The broadcast and the spreading take 913 cycles, bound by the lanes' spare
slots, the readout of the sums 116 and the update 514. The ``EXP2`` and
``LOG2`` reads of an iteration each wait for the bank's free run between
passes, which comes once per 576 cycles, so an iteration can grow by about 75
cycles in the update before it slips to four periods. The solve figure was
measured on the solver's unit bench with the pass's bank timing and the
lanes' spare-slot timing, and the ``workload`` run confirms it: every solve
of that run completes eight iterations before the end of the next frame.

Spreading on the lanes
~~~~~~~~~~~~~~~~~~~~~~

The solver broadcasts ``X[j]`` for every ``j`` along the macro row,
registered once per tile, interleaved across the lanes so that every lane
has work at once (band ``16s + 8(k & 1) + (k >> 1)`` for ``k`` = 0 to 15,
``s`` = 0 to 3 within each ``k``). Each lane keeps the level classes of its own eight
bands and a four-entry queue of broadcast words. For each queued ``X[j]`` and
each of its bands ``i`` for which ``k = j - i + 8`` lies in 0 to 15, it reads
the weight from its
``bank32`` (the two lanes of a bank take even and odd cycles) and issues the
product in its next free spare slot, adding it to the band's 44-bit spreading
accumulator. The solver holds the broadcast while any lane's queue is full,
and reads the 64 sums once every lane has drained its queue.

Memories
--------

``bank64`` b (``RM_IHPSG13_1P_512x64_c2_bm_bist``) serves lanes 2b and 2b+1,
channels 16b to 16b+15. Its words, with ``q`` the section index and ``i`` the
band within the bank (0 to 15):

============= ==============================================================
word          content
============= ==============================================================
``q``         coefficient word 0: [15:0] ``b0``, [31:16] ``b1``,
(0-127)       [47:32] ``b2``, [63:48] ``a1``
``128 + q``   coefficient word 1: [15:0] ``a2``, [19:16] ``sh``, and in
              section 7 [23:20] ``ash``, [47:32] ``a0``, [63:48] ``a1``
              (applied). Other bits are zero.
``256 + q``   state: [23:0] ``y[n-1]``, [47:24] ``y[n-2]``, other bits zero
384-415       ``LOG2``: entry m in word ``384 + m/4``, bits ``16*(m%4)`` up
416-447       ``EXP2``: entry m in word ``416 + m/4``
448-475       targets: entry ``7i + p`` in word ``448 + (7i+p)/4``, bits
              ``16*((7i+p)%4)`` up, signed Q6.10
476-491       band words: ``476 + i``: [15:0] ``w0``, [31:16] ``w1``, signed
              Q1.15, other bits zero
492-495       initial gains: band i in word ``492 + i/4``, bits ``16*(i%4)``
              up, signed Q4.11
496-511       applied weights of the last finished solve, for read-back:
              ``496 + i`` holds ``ash``, ``a0``, ``a1`` of band i in the bit
              positions of coefficient word 1, whether or not the weight
              copy has applied them yet. A restart writes zeros.
============= ==============================================================

``q = 8i + s`` for section s of band i. Lane 2b holds bands 0 to 7 of the
bank, and lane 2b+1 holds bands 8 to 15. The write into section 7 is masked
to bits [63:32] and [23:20]. The applied-weight fields of section 7, the
state words and words 496 to 511 need not be loaded, since a restart writes
them.

``bank32`` b (``RM_IHPSG13_1P_512x32_c2_bm_bist``) holds the spreading
weights of bands 16b to 16b+15. Weight ``W[i][c][k]`` (band i of the bank,
class c, neighbour k, signed Q1.15) is in word ``32i + 8c + k/2``, bits
``16*(k%2)`` up. Neighbours outside bands 0 to 63 are never read. The pass
never uses ``bank32``.

Reads are captured beside the macro with nothing between ``A_DOUT`` and the
capture flop. BIST ports are tied inactive, ``A_DLY`` is tied high, and
``A_BM`` carries the write mask, which the weight copy, the solver and the
ring's bank32 writes use. No flop that drives a macro input has an
asynchronous reset.

Clocks and resets
-----------------

============ ================================ ==========================================
clock        period                           use
============ ================================ ==========================================
``clk``      8.333 ns (func), 40 ns (shift)   everything but the ring interface
``ring_clk`` 40 ns (func and shift)           fitting ring, asynchronous to ``clk``
============ ================================ ==========================================

Each reset passes a two-flop synchronizer in its own domain, on assertion and
release (bypassed by ``test_mode``). In the compute domain the synchronized
reset first deselects the banks, through the synchronous reset of the bank
wrappers' flops, and one cycle later clears the other flops through their
asynchronous reset, so no bank input changes near a clock edge while an
access is in flight. A reset of one domain is synchronized into the other to
flush the two FIFOs there.

The domains meet only in two asynchronous FIFOs of four entries with
Gray-coded pointers: ring to compute carries whole assembled words with their
target and address, compute to ring carries read data. Entry flops have no
reset. The compute-side read pointer synchronizer and one wake flop run on the
ungated clock. Crossings are bounded at 8 ns with ``set_max_delay``.

Hold and run
~~~~~~~~~~~~

With ``run`` = 0 the block starts no pass and no solve, drops and counts
samples and sends no output. Clearing ``run`` lets a pass in flight finish and
send its output, cancels the solve and its weight copy, and raises
``STATUS.held`` once nothing is in flight, a read-back write under way
included. The ring reaches the banks only while ``held`` is 1, so ring writes
never meet a pass or a solve. Setting ``run`` starts a restart. ``run`` is 0
after a compute reset.

A clear of ``run`` stops a weight copy under way, which leaves section 7's
applied fields partly written. A clear during a restart leaves those fields,
the state words and words 496 to 511 partly written. The next restart writes
all of them.

Clock gating
------------

Gating has two levels, all through ``wdrc_clock_gate`` (``sg13g2_slgcp_1``,
test enable on ``scan_en``):

- a coarse gate per lane, per bank wrapper, for the solver and for the ring
  parser, placed near the trunk,
- fine gates per register group behind it: operand and pipeline registers,
  word registers, each accumulator bank, the solver's band registers.

``wdrc_seq`` issues each lane's enables one cycle early, and the lane registers
them before its gates, so the gating check sees a local path. Operand
registers load only for a valid slot, which isolates an idle multiplier.
Idle, only the input register's enable logic, the reset synchronizers, the
crossings' wake logic and the ring's forwarding registers are clocked. SRAMs
are deselected and their clocks gated. At least 90% of the flops sit behind a
gate.

Clock tree
~~~~~~~~~~

The tree builder gives every gated net a tree of its own behind its gate,
with leaf clusters of eight sinks at most and a buffer every 200 um, and adds
no latency balancing. Root buffers that would drive more than eight sinks
have their sinks split into groups of eight behind buffers of their own, since
the kit's fanout limit of 8 holds on clock nets too.

A register behind two gates then arrives up to 2.8 ns after an ungated one.
The flow balances this by delaying early branches to the latest register of
each clock. Delay cells go in at the highest pin whose whole subtree is early
by the same amount, and behind the gate where that pin is a gate's clock
input, so that a closed gate also stops them. At the slow corner, ``clk``
registers then arrive between 4.46 and 4.92 ns and ``ring_clk`` registers
between 2.26 and 2.40 ns, so the port registers sit within 300 ps of the mean
arrival that the port budgets count from.

SRAM clock pins are kept out of the balance. Each SRAM clock arrives 0.1 to
0.7 ns ahead of its capture registers at the slow corner, which adds to the
6.7 ns read path's slack and to the hold margin of the SRAM inputs. The inputs still need up to
1.05 ns of hold at the slow corner, which delay chains at the pins provide.
Hold elsewhere is mended the same way, one chain per endpoint, held to the
endpoint's setup slack.

DFT
---

Full scan with eight chains, stitched by placement. The ``ring_clk`` domain
has a chain of its own, and no chain ends on a synchronizer's first stage.
Clock gates take ``scan_en`` on their test enable. ``test_mode`` bypasses the
reset synchronizers. A scan-shift simulation flushes every chain.

Floorplan
---------

The core area at RTL freeze is ``A = (cell area + 0.919 mm2) / 0.54``, with
``W = sqrt(1.6 A)`` and ``H = W / 1.6``. The macro column takes
4 x 191.34 + 4 x 30 = 885 um of the height.

::

    north    [bank32_0 R0]          ring pins          [bank32_1 R0]
               lanes 0, 1                                 lanes 2, 3
    west     [bank64_0 MX]                             [bank64_1 MX]      east
    s_axis   [bank64_2 R0]    solver, seq, sum tree    [bank64_3 R0]      m_axis
               lanes 4, 5                                 lanes 6, 7
    south    [bank32_2 MX]          scan pins          [bank32_3 MX]

- The four ``bank64`` form the macro row across the middle, in two
  back-to-back stacks with pins facing their lanes. ``bank32`` sit on the north
  and south edges with pins facing inward.
- Solver, sequencer and sum tree sit in the channel between the two stacks.
  The broadcast leaves the solver west and east along the row, registered once
  per tile. The sample goes from the west edge to all lanes through registered
  stages, and the partial sums converge on the sum tree and leave east.
- Halos are 30 um on pin edges. Macros are placed by script, R0 and MX only,
  on the manufacturing grid.

The outline used before RTL freeze is given in the run records.

Power grid
~~~~~~~~~~

Metal1 rails, Metal5 horizontal straps that also cross the SRAMs' Metal4
supply pins, and TopMetal1 vertical straps that are the block's supply pins.
Nothing is drawn on TopMetal2, which carries the chip's grid. Static drop is
judged with the block fed only where the chip's TopMetal2 straps, assumed at a
150 um pitch, cross the TopMetal1 pins. The limit is 3% per rail.

The trial placement (run r04) draws Metal5 only over the SRAMs and joins the
Metal1 rails straight to TopMetal1 straps at a 50.4 um pitch, because pdngen
dropped the rails' stacked vias under full-width Metal5 straps. The grid is
open until its drop has been analysed.

Timing budgets
--------------

Slow corner 1.08 V, 125 C, with 5% OCV derates early and late, setup
uncertainty 250 ps, hold uncertainty 50 ps. Hold is also met at the fast
corner.

Every net, in every mode, has a transition of at most 1.5 ns at the slow
corner. The kit's own limit of 2.507 ns is the last point of the Liberty
tables, where a cell's delay is extrapolated, and 1.5 ns (18% of the 8.333 ns
period) keeps every input slew between the tables' points. Nets that a mode
holds static, such as ``scan_en`` and ``test_mode``, are repaired to the same
limit in the flow's own timing mode, which leaves them free. Clock pins keep
their tighter limit of 150 ps at the typical corner.

===================================== ==============================================
path                                  budget and answer
===================================== ==============================================
``bank64`` read to capture flop       6.7 ns clock-to-output of 8.333 ns, flop beside
                                      the macro, no mux in between
24 x 16 multiply                      two stages, M1 and M2
accumulate with static shift          shift ahead of the adder, rounding in R
broadcast across the macro row        one register per tile, latency equalized
sequencer enables to lane gates       issued a cycle early, registered in the lane
sample input                          3.3 ns input delay, straight into a flop
sample output                         3.75 ns output delay, straight from a flop
ring ports                            18 ns of 40 ns each way
crossings                             ``set_max_delay`` 8 ns, no hold check
SRAM ``A_DIN`` and ``A_BM`` hold      up to 1.05 ns (slow), repaired with delay cells
===================================== ==============================================

Exceptions
~~~~~~~~~~

Each exception of the constraints is listed below with the endpoints whose
worst path it covers on the final block (``make exceptions``, counted on
r12's final database). None of them lies inside one clock, so none needs a
proof of a multicycle path. Paths between ``clk`` and ``ring_clk`` are
excepted only from the registers that the crossings table of the sign-off
configuration names, and a count of zero other paths between the clocks is
part of the report.

====================================== ===== ========= ==================================================
exception                              mode  endpoints reason and evidence
====================================== ===== ========= ==================================================
``scan_en``, ``test_mode`` held at 0   func  \-        functional mode; the gated-flop and gate-level
                                                       runs hold them the same way
``scan_en``, ``test_mode`` held at 1   shift \-        shift mode; ``make scan-flush`` shifts every chain
``rst_n``, ``ring_rst_n`` held at 1    shift \-        the tester keeps both resets released while the
                                                       chains shift, since the bypass would clear every
                                                       flop; the reset tree is timed in ``func`` as
                                                       recovery and removal from the synchronizers
``rst_n``, ``ring_rst_n``: 8 ns,       func  5         asynchronous inputs into their two-flop
no hold                                                synchronizers (sign-off crossings, reset scheme)
``scan_in``: 8 ns, no hold             func  9         reaches only scan inputs that ``scan_en``
                                                       deselects
``scan_out``: 8 ns                     func  8         repeats a register that nothing outside reads
``s_axis_*``, ``ring_in_*``: 8 ns,     shift 29        the tester holds them while the chains shift
no hold
``m_axis_*``, ``ring_out_*``: 8 ns     shift 26        carry shifted data that the tester ignores
``clk`` to ``ring_clk`` crossings:     func, 74, 71    Gray pointers, link flag, compute reset and the
8 ns, no hold                          shift           reply FIFO's words (sign-off crossings, bench
                                                       runs ``ring_rules`` and ``ring_rst``)
``ring_clk`` to ``clk`` crossings:     func, 95, 94    Gray pointers, link acknowledge, ring reset and
8 ns, no hold                          shift           the request FIFO's words, read only once the
                                                       synchronized write pointer shows them written
====================================== ===== ========= ==================================================

The flow's own mode leaves ``scan_en`` and ``test_mode`` free, bounded at
8 ns without hold, so that their nets are buffered and repaired.

Units
-----

========================== ===== ===================================================
unit                       count role
========================== ===== ===================================================
``wdrc_lane``              8     multiplier pipeline, filter, energy, synthesis and
                                 spreading accumulators for 8 channels
``wdrc_bank64``            4     512x64 macro, pass/solver/ring arbiter, capture register
``wdrc_bank32``            4     512x32 macro, lane/ring arbiter, capture register
``wdrc_solver``            1     snapshot, class, target, iterations, smoothing, weight copy
``wdrc_seq``               1     pass schedule, enables, restart, frame position, hold
``wdrc_in``                1     input register, acceptance, history, drop count
``wdrc_out``               1     sum tree, rounding, 800-cycle release
``wdrc_ring``              1     forwarding, frame parser, word assembly, read slots
``wdrc_regs``              1     compute-side registers and bank access from the ring
``wdrc_async_fifo``        2     ring to compute and compute to ring
``wdrc_clock_gate``        many  ``sg13g2_slgcp_1``
``wdrc_sync``              many  two-flop synchronizer
``wdrc_reset_sync``        2     reset synchronizer with ``test_mode`` bypass
========================== ===== ===================================================
