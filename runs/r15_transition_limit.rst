r15: layout with every net held to 1.5 ns
=========================================

Sign-off of r12 read its worst slew at 2.476 ns against the kit's 2.507 ns,
the last point of the Liberty tables, where delays are extrapolated. The
nets over 1.5 ns were read on r12's final database (slow corner, RC 12% up,
``set_max_transition 1.5`` added to the sign-off constraints in a probe):
246 nets in ``func``, the same set in ``shift`` and in the flow's mode, where
``scan_en`` and ``test_mode`` are free. None of the latter two was over.

======================================= ===== =====================================================
driver                                  nets  what it drives
======================================= ===== =====================================================
``sg13g2_nor4_1``                       111   the band clock gates' enables (``a_energy`` or
                                              ``a_spread`` with ``m2_index == BAND``, 107 nets),
                                              ``load_synth_state``, ``u_out.release_now``
``sg13g2_buf_1``                        45    repeaters of placement's repair on wires up to 890 um
``sg13g2_sdfrbpq_1``, ``_2``            34    flops on long or loaded nets (``bank64_rdata``,
                                              ``cfg_wdata``, bank capture data)
``nand2_1``, ``o21ai_1``, ``a221oi_1``,  56    single-stage logic on wires of 300 to 500 um
``nand3b_1`` and others
======================================= ===== =====================================================

Of the 246, 43 were over 2.0 ns, 79 between 1.75 and 2.0 and 124 between
1.5 and 1.75. The worst were the band gates' enables, a weak four-input NOR
driving the gate's ``GATE`` pin and its neighbour across the lane::

    2.49  g_tile[0].g_lane[0].u_lane.g_band[1].u_gate_spread.enable  sg13g2_nor4_1  2 loads
    2.46  g_tile[3].g_lane[1].u_lane.g_band[5].u_gate_energy.enable  sg13g2_nor4_1  2 loads
    2.33  _052672_                                                   sg13g2_a21oi_1 1 load, 440 um

Fix
---

``constraints/dijon_wdrc.sdc`` now sets ``set_max_transition 1.5`` on the
design, in every mode, and ``signoff/dijon_wdrc.toml`` sets
``timing.max_slew_ns = 1.5``, so that sign-off's electrical check holds the
SDC's limit. The flow needed no new step: placement, global route and both
ECO rounds already run ``repair_design``, and the ECO rounds size each
driver on its extracted load (``flow/eco_size.tcl``). The specification's
timing budgets state the limit and its reason.

The same commit (``0e1ab20``) holds both resets released by case analysis
in ``shift`` instead of bounding them, and names the crossing registers in
the clock-domain bounds (see the specification's exceptions table).

Run
---

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record -v"`` in a clean
checkout of ``0e1ab20`` with an empty build folder, from 01:29.

=============== ======= ======================================== ====================================
stage           ended   r15 flow reading                         r12 at the same stage
=============== ======= ======================================== ====================================
placement       02:10   18 slew violations repaired              3 repaired
clock tree      02:35   setup -0.17 ns, 4,032 hold buffers       -0.05 ns, 4,829
global route    02:53   0.00 ns setup, 0.00 ns hold after repair -0.03 ns, -0.12 ns
route           03:56   -0.590 ns setup, -0.451 ns hold          -0.707 ns, -0.972 ns
ECO round 1     05:10   6 drivers over a limit after repair      28
final           06:05   3 pins over a limit before legalization  6
GDS             06:07
=============== ======= ======================================== ====================================

The layout picture of r15's final block shows the same floorplan as r12.

Worst paths
-----------

``runs/r15_worst_paths.txt`` holds the excerpts (``make worst-paths`` on
r15's sign-off reports): the five worst setup paths at the slow corner in
``func``, the worst in ``shift``, and the five worst hold paths at the fast
corner in both modes.

- Setup, ``func``: all five start at ``g_tile[3].g_lane[1].u_lane.a_filter_reg``,
  the A stage's one-hot select of lane 7, and end in its accumulators
  (+0.154 to +0.187 ns). The select drives the accumulate muxes of the
  whole lane from a ``sg13g2_sdfrbpq_1`` (1.048 ns from clock to Q), and
  then 20 to 24 stages of adder and mux follow. A stronger or duplicated
  select flop would move them.
- Setup, ``shift``: +4.838 ns, a request FIFO word into ``u_regs.read_wait_reg``
  under the crossings' 8 ns bound; shift mode has 40 ns periods.
- Hold, both modes: the ``bank64`` macros' ``A_DIN`` and ``A_BM`` pins
  (+0.038 to +0.048 ns), where a capture register beside the macro and one
  buffer give little delay against the SRAM's hold requirement. The ECO
  rounds repair to a 0.03 ns margin, and no more is kept.

r12's worst setup path ended at lane 4's coarse gate (``u_gate_lane``,
+0.236 ns), whose enable a ``sg13g2_nand4_1`` drove with a 1.44 ns slew
against a gate clocked 2.46 ns before the launching register. With the
transition limit that driver was repaired, and the path is no longer among
the five worst. Clocking the launching register ahead of the balance delays
or registering the decoded enable in each lane would move such paths
further; the RTL is frozen, so neither was done.

Sign-off
--------

The run's ``signoff run signoff/dijon_wdrc.toml -D stage=final -j 12
--record -v`` started at 06:14 and printed SIGNOFF PASS at 07:01 (29
passed, the lock compared; record written, not compared)::

    pass slew/func/slow_1p08V_125C: 0 pins over; worst g_tile[1].tile_x0[11]_reg/D 1.495 ns (at most 1.5)
    pass setup/func/slow_1p08V_125C: 0.15367 ns (at least 0), g_tile[3].g_lane[1].u_lane.a_filter_reg/Q to g_tile[3].g_lane[1].u_lane.partial_sum[52]_reg/D
    pass hold/func/fast_1p32V_m40C: 0.037901 ns (at least 0), g_tile[0].u_bank64.macro_data[56]_reg/Q to g_tile[0].u_bank64.u_macro/A_DIN[56]
    pass slew/func/typ_1p20V_25C: 125.49 ps (at most 150), g_tile[3].g_lane[1].u_lane.m1_round_reg/CLK; 0 of 21037 pins over
    PASS  drc          3 of 3 items passed, 2482 s

The own checks passed on the same build, run by make alongside the
sign-off: reset-xcheck, scan-flush (8 of 8 chains), power (idle 3.36%, half
load 50.83% of 92.61 mW), gated-share-final (99.44%) and check-final (49
of 49).

================================ ============ ============
figure                           r12          r15
================================ ============ ============
setup WNS, slow, ``func``        +0.236 ns    +0.154 ns
hold WNS, fast                   +0.051 ns    +0.038 ns
worst slew, slow                 2.476 ns     1.495 ns
clock slew at register pins      78.7 ps      125.5 ps
excepted of timed endpoints      29,064 of    786 of
                                 114,819      100,732
cell area                        2.508 mm2    2.512 mm2
placed cells                     129,620      130,130
static IR drop, VDD              0.069%       0.107%
sign-off power                   48.74 mW     48.61 mW
================================ ============ ============

The setup margin fell by 82 ps and the clock slew rose to 125.5 ps, within
its 150 ps limit; neither was traced to a cause in this run. The excepted
endpoints fell because ``shift`` no longer bounds the reset pins, which it
now holds released. The timed endpoints fell by 14,087, close to the 14,040
reset pins that ``shift`` bounded before (r12, ``make exceptions`` probe);
those are neither excepted nor timed in that mode now, and ``func`` times
the same reset tree from the synchronizers.
