r23: the release run of 1.0
===========================

Release 1.0 is one ``make signoff`` at the release bars from a clean
checkout with an empty build folder. A fresh clone of ``e2e7d5f`` (RTL
``257bc38``, flow and constraints of r22; the later commits change only
documents, records, the bench's cases and the views) was made, its
``build/`` linked to a new, empty folder, and the run started at 15:00 UTC
in one invocation, with no other job on the machine::

    make signoff release RELEASE=1 THREADS=12 SIGNOFF_ARGS="-j 12 -v"

It ended at 18:46 with exit status 0. The home folder was the session's
own, not an empty one.

Rebuild
-------

The end of each stage, read from the time of the database that the stage
writes last, with r22's (the build that was signed off and whose views are
committed) beside it:

================ ========= ========= =========================================
stage            r22 end   r23 end   r23 against r22
================ ========= ========= =========================================
synthesis        05:02     15:01     ``synth.v`` equal
placement        05:26     15:27     ``place.def`` and ``scan_chains.rpt``
                                     equal
clock tree       05:37     15:42     ``cts.rpt`` equal
global route     05:53     15:57     ``global_route.rpt`` equal
route            06:37     16:18
ECO round 1      07:12     17:21     ``eco1.def`` and its changed-net list
                                     equal
ECO round 2      07:32     17:43     ``final.def`` and its changed-net list
                                     equal
GDS              07:33     17:44     equal but for the dates of its library
                                     and cell headers (16,341,490 records)
views            07:37     17:49     LEF, both netlists, SDC and both timing
                                     models equal; the three SPEF files equal
                                     but for their ``*DATE`` line
================ ========= ========= =========================================

The layout and views took 2 h 49 min, against 2 h 36 min for r22. Files
were compared with ``cmp``; the SPEF files without their third line; the
GDS record by record with the date fields of its BGNLIB and BGNSTR records
left out (a one-off Python reading, which gave a different digest on a copy
with one byte flipped). The rebuilt netlist equals the uncompressed
``views/dijon_wdrc.v.gz``. So at 12 threads the flow repeats r22's block
from the RTL to the views, and the committed views are this run's.

Sign-off
--------

``signoff run signoff/dijon_wdrc.toml -D stage=final --release -j 12 -v``
ran from 17:49 to about 18:17::

    PASS  rebuilt      5 of 5 items passed, 0 s
        pass views/dijon_wdrc.lef: equals build/views/dijon_wdrc.lef
        pass views/dijon_wdrc_slow.lib: 0 entries differ from build/views/dijon_wdrc_slow.lib
        pass views/dijon_wdrc_fast.lib: 0 entries differ from build/views/dijon_wdrc_fast.lib
        pass views/dijon_wdrc.sdc: equals build/views/dijon_wdrc.sdc
    PASS  slack        36 of 36 items passed, 479 s
        pass setup/func/slow_1p08V_125C: 0.13598 ns (at least 0), u_solver.g_group[0].request_reg/Q to g_tile[0].u_bank64.macro_data[28]_reg/D
    PASS  mutants      2 of 2 items passed, 644 s
        pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
        pass control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 1380 s
    PASS  lvs          11 of 11 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 78 s
    PASS  record       22 of 22 items passed, 0 s
        pass setup_slack_ns: 0.13598, recorded as 0.13598 (within 0.167)
        pass hold_slack_ns: 0.04341, recorded as 0.04341 (within 0.167)
        pass power_mw: 49.286, recorded as 49.286 (within 0.986)
    SIGNOFF PASS dijon_wdrc: 32 passed; not applicable: frozen, levels

All 32 groups passed (lock, rebuilt, design, size, bench, placement,
structure, antenna, grid, crossings, equiv, coverage, macros, parasitics,
electrical, corners, slack, gatesim, mutants, power, exceptions, sdc,
clocks, constrained, routing, ir, rtl, lvs, drc, goals, faults, record);
``frozen`` and ``levels`` do not apply. Every figure that the record holds
(22, from ``runs/signoff.csv``, r22's) was measured again and equal.
``signoff/pending`` is empty.

The own checks followed at 12 threads, 18:17 to 18:45, and all passed:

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
check-final         PASS    49 of 49
read-views          PASS    54 of 54
=================== ======= ==================================================

``make release`` then collected the GDS and the views;
``r23_MANIFEST.sha256`` is its ``build/release/MANIFEST.sha256``, copied
here, and ``commit.txt`` holds ``e2e7d5f`` with a clean tree. Against
``r22_MANIFEST.sha256`` only ``commit.txt``, the GDS and the three SPEF
files differ, each by the dates named above.

Release 1.0 is this run's block: ``e2e7d5f``, SIGNOFF PASS at the release
bars, every own check passed.
