r17: release-mode sign-off of r15's build
=========================================

With r15's figures recorded in ``runs/signoff.csv`` (``299d44f``), the
release bars were judged on r15's final database and GDS, in a clean
checkout of ``299d44f`` beside r15's build, which make reused without
redoing a stage::

    make signoff RELEASE=1 THREADS=12 SIGNOFF_ARGS="-j 12 -v"

It started at 07:02. The sign-off printed its verdict at 07:49::

    PASS  faults       2 of 2 items passed, 137 s
        pass mutant15_lane_clock: the command exited with 2 and printed 'clock gate open with no work'
        pass mutant99_idle_slot_operands: the command exited with 2 and printed 'operand registers loaded in a slot that carries no product'
    PASS  record       22 of 22 items passed, 0 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS dijon_wdrc: 31 passed; not applicable: frozen, rebuilt, levels

The figures equal r15's, since the database is the same. The faults and the
record, which r15's ``--record`` run left out, pass. ``signoff/pending`` is
empty, so with ``RELEASE=1`` no own check could have been excused by it.
The own checks followed and all passed, ending at 08:00::

    PASS  reset-xcheck
    PASS  power-intent
    PASS  scan-flush
    PASS  power
    PASS  gated-share-final
    PASS  check-final

The kit's extra DRC rules are left out of a release of this size. They ran
to the end on r12's final GDS (r13) with no marker, and have not run on
r15's.
