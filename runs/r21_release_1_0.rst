r21: the release run of 1.0
===========================

Release 1.0 is one ``make signoff`` at the release bars from a clean
checkout with an empty build folder. A fresh clone of ``e405f25`` was made,
its ``build/`` linked to a new, empty folder, and the run started at 14:49
UTC with an empty home folder, in one invocation::

    make signoff release RELEASE=1 THREADS=12 SIGNOFF_ARGS="-j 12 -v"

No other job ran on the machine beside it.

Rebuild
-------

The end of each stage, read from the file that the stage writes last, with
r20's (a clean rebuild of the same flow at the same thread count) beside it:

================ ========= ========= =====================================
stage            r20 time  r21 end   r21 against r15
================ ========= ========= =====================================
synthesis        1 min     14:51     ``synth.v`` equal
placement        36 min    15:39     ``place.def`` equal
clock tree       18 min    16:07
global route     14 min    16:23
route            59 min    17:35
ECO round 1      58 min    18:55     ``eco1.def`` equal
ECO round 2      54 min    19:48     ``final.def`` and ``final.spef`` equal,
                                     the SPEF's date line aside
GDS, views       9 min     19:58     LEF, SDC, both netlists, the three
                                     SPEF files (date line aside) and both
                                     timing models equal; the GDS equal but
                                     for the dates of its library and cell
                                     headers (16,124,173 records)
================ ========= ========= =====================================

The layout and views took 5 h 9 min, against 4 h 9 min for r20: every
stage ran 1.2 to 1.5 times slower on this machine than the day before,
with the same thread count and nothing else running. The files were
compared with ``cmp`` against r15's build; the GDS record by record with
the date fields of its BGNLIB and BGNSTR records left out.

Sign-off
--------

The sign-off started at 19:59. Its first groups passed, the ``rebuilt``
check among them, which holds the rebuilt views to those committed in
``views/``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
        pass views/dijon_wdrc.lef: equals build/views/dijon_wdrc.lef
        pass views/dijon_wdrc_slow.lib: 0 entries differ from build/views/dijon_wdrc_slow.lib
        pass views/dijon_wdrc_fast.lib: 0 entries differ from build/views/dijon_wdrc_fast.lib
        pass views/dijon_wdrc.sdc: equals build/views/dijon_wdrc.sdc
        pass views/dijon_wdrc.v.gz: equals build/views/dijon_wdrc.v.gz

By 20:43 these groups had passed as well, in this order: design, size,
bench, placement, structure, grid, antenna, coverage, crossings, equiv,
macros, gatesim, electrical, parasitics, corners, slack, mutants, power,
exceptions, clocks, sdc, constrained, routing, ir (1,925 s), lvs (2,354 s)
and drc (2,441 s); the rtl, goals, faults and record checks were still to
come.

Not recorded
------------

This record was written while the sign-off was still running, with the
rtl, goals, faults and record checks, the own checks and ``make release``
still to come. The machine was replaced before the next session, and the
run's log and build folder went with it, so its verdict, figures, own checks
and manifest were never read. Release 1.0 was not declared from this run.
The RTL has since changed (the solver's read-back write, ``257bc38``), so no
release is made from ``e405f25``.
