r22: layout of the solver's read-back fix
=========================================

A clear of ``CONTROL.run`` during the last phase of a solve, its read-back
write of words 496 to 511, cancelled that write part way and never counted
the solve. Once held, the fitting software read a set of words that mixed
the cancelled solve's weights with the restart's zeros while ``SOLVE_INFO``
counted no solve. A frame end in that phase, which would drop a late solve,
left the words in the same state.

Cause and fix
-------------

The solver counted a solve (``solve_done``, ``last_iterations``,
``pending``) only when the read-back write ended, and the sequencer's
``cancel`` aborted the engines in every phase. ``257bc38`` counts the solve
when the weight sweep ends, that is once its weights are computed, and the
read-back write is then cut neither by ``cancel`` nor by a frame end. A clear
during it only cancels the weight copy into section 7, and ``STATUS.held``
waits for the write. The restart's own weight write is still cut by a clear.

Without competing passes the read-back write ends 20 cycles after the
count; at full load it waits for the bank's free cycles and took 230 to 254
cycles in the bench (a scratch monitor on the ``cases`` and ``workload``
runs, not committed).

Bench
-----

``run_clear_read_back`` in the cases run loads quiet_bands with
fitting_loss, runs one frame from a restart and clears ``run`` through the
ring at a chosen time after the frame's 32nd capture. Once held, the count
and all 64 read-back words must agree: count unchanged and every word zero,
or one more solve and every word equal to a reference trial's, which is
itself checked against ``quiet_bands/read_back.hex``. The clear time is
bisected to one ring cycle, and the run fails unless both outcomes are seen
one ring cycle apart. It takes 9 trials and 292,038 cycles.

=================== ============================================= =========================
RTL                 result                                        count moves between
=================== ============================================= =========================
before ``257bc38``  FAIL: cleared 2,167 ring cycles after frame   2,169 and 2,170 ring
                    0, count unchanged at 12, 28 of 64 words      cycles
                    hold weights; at 2,169, 64 of 64
``257bc38``         PASS                                          2,165 and 2,166
=================== ============================================= =========================

The same commit replays the full-scale tone case whole (192 samples, was 98).
Channel 40's band energy is 2^41.0 in frame 2 and 2^41.7 to 2^41.9 in
frames 3 to 5 (model), so the solves of frames 2 and 3 now set checked
outputs. With the energy accumulators cut to 40 bits
(``tests/faults/energy_40_bits.patch``) the cases run fails 12 outputs
from sample 130 on (output 130 is 0xb6c8, expected 0xb7e1); with the old
length the same mutant passes. Only those 12 outputs of frames 4 and 5
are unsaturated, so they alone judge bits 40 to 43.

The cases run grew from 752,754 to 1,099,733 cycles. Run one after another
with a layout on other cores, the four runs took 25.1 s of CPU (workload
3.2, cases 20.2, ring_rst 0.8, ring_rules 1.0), and sign-off's
``rtl_simulation_s`` read 16.9 s, both under the 40 s budget. The mutant
draw (``signoff --only bench,coverage,mutants``) caught 27 of 30 and 16 of
20, with the same survivors as before (15, 19, 25, 91, 92, 99, 102), and
coverage rose to 98.8% of lines and 98.4% of branches.

Layout
------

``make build/flow/final.gds views THREADS=12`` in a clean clone of
``257bc38`` with an empty build folder, from 05:01. Its layout stages and
constraints are those of r15 (``0e1ab20``); the views are written as since
r19.

=============== ======= ==========================================================
stage           ended   flow reading
=============== ======= ==========================================================
synthesis       05:02
placement       05:26   timing-driven placement's last worst slack -0.015 ns
clock tree      05:37   setup and hold met after repair, 4,995 hold buffers
global route    05:53   no overflow, setup -0.01 ns after repair, hold met
route           06:37   setup -0.532 ns, hold -0.775 ns (extraction, each corner)
ECO round 1     07:12   -0.170 ns, -0.414 ns after repair, before the hold chains
                        are routed; 14 pins over a limit
ECO round 2     07:32   -0.708 ns, -0.076 ns on round 1's extraction; -0.057 ns,
                        -0.118 ns after repair, before routing; 0 pins over a limit
GDS             07:33
views           07:37
=============== ======= ==========================================================

The whole build took 2 h 36 min (peak 13.3 GB), against about 4 h for r15
on another machine. The views' pins equal r15's. The ``ring_clk`` ports'
reference register, the one nearest that clock's mean arrival, is now
``u_request_fifo.entry1[0]_reg``. The views in ``views/`` were copied from
this build, so this run's ``rebuilt`` check shows only that they are the
committed copies. No clean rebuild has yet repeated them.

Sign-off
--------

The clone was brought to ``de5593a``, which adds the bench's tests, the
documents and the views of this build, none of them an input of a layout
stage, and ``signoff run signoff/dijon_wdrc.toml -D stage=final -j 12 -v
--record`` ran on the build from 07:41 to 08:04::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 465 s
        pass setup/func/slow_1p08V_125C: 0.13598 ns (at least 0), u_solver.g_group[0].request_reg/Q to g_tile[0].u_bank64.macro_data[28]_reg/D
        pass hold/func/fast_1p32V_m40C: 0.04341 ns (at least 0), g_tile[1].u_bank64.macro_data[58]_reg/Q to g_tile[1].u_bank64.u_macro/A_DIN[58]
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 1117 s
    PASS  lvs          11 of 11 items passed, 1233 s
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  faults       2 of 2 items passed, 72 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dijon_wdrc: 31 passed; not applicable: frozen, levels, record

=========================== ================= =================
figure                      r15               r22
=========================== ================= =================
setup WNS, slow corner      +0.154 ns         +0.136 ns
hold, fast corner           +0.038 ns         +0.043 ns
synthesized cells           92,631            92,547
final cells, cell area      130,130, 2.512    132,104, 2.541
                            mm2               mm2
wire length                 8.62 m            8.75 m
clock slew, typical         125.5 ps          101.5 ps
IR drop VDD, VSS            0.107%, 0.046%    0.045%, 0.048%
sign-off power              48.61 mW          49.29 mW
=========================== ================= =================

The own checks ran one after another on the same build at two threads
(07:41 to 08:06), beside the sign-off:

=================== ======= ==================================================
check               result  reading
=================== ======= ==================================================
reset-xcheck        PASS    645 compute and 132 ring checks, no unknown output
power-intent        PASS
scan-flush          PASS    8 of 8 chains
power               PASS    full 93.87 mW, half 47.81 mW (50.93%), idle 3.28
                            mW (3.50%), standard cells; SRAMs 22.40 mW at full
                            load
gated-share-final   PASS    99.44% (20,919 of 21,037)
check-final         FAIL    48 of 49: ``outline``, core 2,927.52 x 1,833.30
                            um against the formula's 2,927.11 x 1,829.44 um
read-views          PASS    54 of 54
=================== ======= ==================================================

The floorplan sized the core with its rounding (width up to whole sites,
height from the rounded width up to whole rows), which gives the same core
as for r15, but the check compared the core with the unrounded width and
width / 1.6 within one site and one row, and the height lay 3.86 um away.
``a5864c4`` derives both with the floorplan's rounding and requires them
equal within 1e-3 um; ``make check-bad`` now also raises the recorded cell
area by 2% and requires the outline to fail (formula 2,947.20 x 1,844.64
um). ``make check-final`` at ``5c97036`` on the same build passed 49 of 49,
and ``make check-bad`` passed.

``make pictures``, ``make worst-paths`` (``runs/r22_worst_paths.txt``) and
``make release`` followed at ``5c97036``. ``runs/r22_MANIFEST.sha256`` is
``build/release/MANIFEST.sha256`` of that ``make release``, copied here.
The kit's extra DRC rules ran on r22's final GDS with ``signoff run
signoff/extra_rules.toml --only drc -j 4`` (what ``make drc-extra`` runs,
with its own ``--out``), from 08:16 to 09:36. The maximal deck now runs in
six parts beside the main deck's three; the longest took 4,388 s::

    PASS  drc          3 of 3 items passed, 4773 s
        pass deck: ran 862 KLayout rules; markers in /var/cache/dijon-build/r22-extra/drc
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked
