r16: power-intent checks and the surviving mutants
==================================================

Mutants 15 and 99 of the sign-off's draw break only clock gating and
operand isolation, which no port shows, and the design bench may not reach
inside the design. The own check ``make power-intent``
(``tests/power_intent/``) binds a checker into every ``wdrc_lane`` of the
unchanged RTL and bench and runs ``workload`` and ``ring_rules`` in
Verilator with assertions on:

- ``gate_closed``: with ``scan_en`` low, the lane's coarse gate is closed
  in every cycle without work. Work is derived from the lane's inputs and
  the specification's schedule: the pass from its enable to the partial sum
  at G0 + 528, each tile-bus word, clears and readout changes, restarts, and
  the products still owed for queued broadcast words with their 7-edge
  drain.
- ``operands_held``: the multiplier's operand registers keep their value in
  every slot that carries no product (filter slots 0 to 4 of groups 0 to 63,
  slots 5 to 7 of groups 8c + 8, slot 5 of groups 8c + 9, and a spreading
  product three edges after each weight request).

A run passes only with ``BENCH PASS``, no assertion error, and both checks
exercised. On ``e0e0e65``:

========== ============ ============= ==============================
run        gate_closed  operands_held CPU
========== ============ ============= ==============================
workload   876,883      1,115,376     7.6 s (202,784 inside a pass)
ring_rules 318,808      318,776       1.4 s
========== ============ ============= ==============================

Each allowance of ``gate_closed`` was shortened by one edge once, and the
clean RTL then failed, so none is wider than the design needs. The runs
``cases``, ``ring_rst``, ``half_load`` and ``idle`` also pass with no
assertion firing, but are not part of the check.

Mutants as faults
-----------------

Both mutants are written as patches in ``tests/faults/`` and listed as
``[[fault]]`` entries of ``signoff/dijon_wdrc.toml``, so that sign-off
plants each in a copy and requires ``make power-intent`` to fail::

    PASS  faults       2 of 2 items passed, 69 s
        pass mutant15_lane_clock: the command exited with 2 and printed 'clock gate open with no work'
        pass mutant99_idle_slot_operands: the command exited with 2 and printed 'operand registers loaded in a slot that carries no product'

Mutant 15 (``rtl/wdrc_lane.v:818``, ``a_energy`` inverted in the readout
refresh term, lane 4) fails ``gate_closed`` 12,311 times. Mutant 99
(``rtl/wdrc_lane.v:451``, the slot-5 energy condition stuck at 1 in the
issue logic, lane 3) fails ``operands_held`` 14,332 times and
``gate_closed`` 11,733 times. Both still print ``BENCH PASS`` on the design
bench, so the sign-off's own mutant runs, which use only that bench, still
count them as survivors; its bars (26 of 30, 14 of 20) are met without
them.

Other survivors
---------------

The mutant table was drawn again on ``97eff79`` (``signoff --only
mutants``, 15 min at four threads; its mutated netlist equals r12's). The
mutant that r03 numbered 20, lane 7 counting filter products as spreading
work, is number 19 of this draw (``rtl/wdrc_lane.v:676``). Each of the three
was measured against the clean RTL on scratch copies:

======= =================================================================
mutant  what it moves
======= =================================================================
19      the broadcast phase of an iteration, 920 cycles with its tail,
        becomes 924; the iteration stays at 1,728 cycles and the solve at
        16,127 cycles with eight iterations, so the 75-cycle slip margin of
        the specification's solve budget shrinks by 4 and no stated bound
        moves
92      the ring side no longer waits for the compute side's flush
        handshake after a compute reset; in every simulated reset the
        compute-up flag itself rose within one ring edge of the handshake,
        so the ring side reopened after six ring edges in both versions.
        With other clock phases a word could reach the FIFO while the
        compute side still flushes. No run of the bench varies the phase
        of ``ring_clk`` against ``clk`` enough to show this, and none was
        added (the bench already takes more than its 40 s of CPU).
102     none; the readout ends three cycles after its last group, and an
        extra group would need six cycles before its first read, so the
        limit is redundant
======= =================================================================

The checker sees only each lane's coarse gate and operand registers. The
bank-wrapper, solver and ring-parser gates and the fine gates are not
checked, a reload of equal operand values is not seen, and ``scan_en``
stays low in both runs.
