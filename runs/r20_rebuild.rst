r20: a clean rebuild against r15
================================

The views in ``views/`` were written from r15's final database, and a
release run must rebuild them byte for byte for sign-off's ``rebuilt``
check to pass. To learn whether the flow repeats itself, a clean checkout
of ``a8cb07f`` (flow, constraints and RTL equal to r15's ``0e1ab20``) built
the block into an empty build folder at r15's thread count::

    make views build/flow/final.gds THREADS=12

It started at 08:56 beside the extra DRC run of r18 and other work, so the
machine was more loaded than in r15.

================ ========= =========== ============================================
stage            r15 end   r20 end     r20 against r15
================ ========= =========== ============================================
synthesis        01:30     08:57       ``synth.v`` equal
placement        02:10     09:33       ``place.def`` and scan chains equal
clock tree       02:35     09:51
global route     02:53     10:05
route            03:57     11:04
ECO round 1      05:12     12:01       ``eco1.def`` and its changed-net list equal
ECO round 2      06:07     12:56       ``final.def`` and ``final.spef`` equal, the
                                       SPEF's date line aside
views, GDS       06:15     13:05       LEF, SDC, both netlists and both timing
                                       models equal; the GDS equal but for the
                                       dates in its library and cell headers
================ ========= =========== ============================================

The layout took 4 h 0 min and the whole run 4 h 9 min, against 4 h 38 min
for r15's layout. Every file compared is equal to r15's, so at 12 threads
the flow repeats itself from RTL to the views. The GDS was compared record
by record with the date fields of its BGNLIB and BGNSTR records left out
(16,124,173 records, equal SHA-256). The timing models of this checkout were
written with the driving cells of the constraints (the views script before
``b22059e``) and equal r15's models of that script. The committed models
come from the later script on r15's database; the release run judges them.

A release run therefore needs ``THREADS=12``. At another thread count the
router and the repair steps divide their work differently, and nothing says
that the views would come out the same.
