r12: release run repeated in one invocation
============================================

r11's SIGNOFF PASS came from a second ``signoff run`` on a build folder in
which ``make check-bad`` had rebuilt ``synth.v`` and the placed block, and
from a clone that stood outside the project's folder, so its first run read
the lock as absent. r12 repeats the release in one invocation with neither
weakness.

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record -v"`` ran in a fresh
clone of ``0748e88`` beside the project's folder, with an empty build
folder, from 18:10 to 23:45 UTC on 2026-12-22 (the machine also ran the
extra-rules check below from 20:55). Flow sources are those of r11
(``6e7dad3``); later commits changed records, the README and the
Makefile's stamps only.

The run repeats r11 exactly at 12 threads: the route stage read setup
-0.707 ns and hold -0.972 ns, ECO round one -0.139 and -0.700 ns, as in
r11; ``flow/picture.py`` on r12's ``final.def`` gives a file byte-equal to
r11's picture (MD5 ``d8d7a95e``), and ``--record`` rewrote
``runs/signoff.csv`` with the same 20 figures, so the file is unchanged.

The command's verdict, with the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 656 s
    PASS  ir           2 of 2 items passed, 1816 s
    PASS  rtl          7 of 7 items passed, 1883 s
    PASS  lvs          11 of 11 items passed, 1923 s
    PASS  drc          3 of 3 items passed, 1992 s
    SIGNOFF PASS dijon_wdrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures (``report.json``): setup +0.236 ns (slow), hold +0.051 ns (fast,
both modes), clock slew 78.7 ps, IR 0.069%, 129,623 placed cells, cell
area 2.508 mm2, utilization 63.9%, die 5,470,835 um2, 92,631 synthesized
cells, sign-off power 48.74 mW.

The project's own checks in the same invocation all passed:
``reset-xcheck``, ``scan-flush`` (8 of 8 chains), ``power`` (idle 3.56%,
half load 50.95% of 92.71 mW at full load), ``gated-share-final`` (99.44%,
20,919 of 21,037 flops) and ``check-final`` (49 of 49). ``make signoff``
ended with exit status 0.

SRAM clocks
-----------

``flow/report_corners.tcl`` on r12's ``global_route.odb`` with its
per-corner SPEF (run by hand into a scratch folder): at the slow corner each
SRAM clock pin arrives 0.18 to 0.49 ns ahead of the mean clock of the
registers that capture its read data, and the worst path out of an SRAM has
0.877 ns of slack (``g_tile[0].u_bank64``). The flow keeps SRAM clock pins
out of its latency balance (``doc/plan.rst``, Clock tree).

Extra DRC rules
---------------

r12's ``final.gds`` was written at 22:10, too late for the extra rules'
flat part to end within the session, so it was not checked with them.
Instead ``route.def`` and ``route.gds`` were written by hand from r12's
``route.odb`` (before the ECO rounds, which add or move 522 cells in round
one and rerouted nets in both), and at 20:55::

    signoff run signoff/extra_rules.toml -D stage=route --only drc \
        --out build/signoff-extra-route -j 2 -v

The main deck's three parts (wells, front end, back end) ended by 21:49
with no marker. The kit's maximal deck, flat and single-threaded, started
at 21:05 and had not ended at 00:00, when the session stopped; it left no
verdict. The extra rules therefore remain unchecked on any GDS of this
floorplan (README, Open).
