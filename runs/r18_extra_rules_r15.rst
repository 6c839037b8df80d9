r18: the kit's extra DRC rules on r15's final GDS
=================================================

r15's final GDS is the one that r17 signed off at the release bars, and the
kit's extra rules had not judged it. ``make drc-extra`` was started on it at
08:48 with two threads, in the checkout of ``299d44f`` beside r15's build,
with make told that the GDS and its DEF are current so that no stage was
redone::

    make -o build/flow/final.gds -o build/flow/final.def drc-extra SIGNOFF_ARGS="-j 2"

which runs::

    signoff run signoff/extra_rules.toml --only drc --out build/signoff-extra -j 2

The run streams the GDS again, runs the main deck's three parts tiled, and
the kit's ``sg13g2_maximal.drc`` flat on one core beside them:

======================= ======= ======= ============================================
part                    started ended   result
======================= ======= ======= ============================================
wells (main deck)       08:59   09:09   0 markers, 9 rules
front end (main deck)   09:09   09:24   0 markers, 41 rules
back end (main deck)    09:25   09:41   0 markers, 542 rules executed
maximal (extra rules)   08:59   14:02   0 markers, 272 rules
======================= ======= ======= ============================================

The maximal deck writes no log (``log=/dev/null`` is the tool's setting)
and its report only at the end, so its progress could not be read while it
ran. It ended after 5 h 3 min on one core, at up to about 14 GB resident,
beside the clean rebuild of r20 and the other work of the session, and the
run printed::

    PASS  drc          3 of 3 items passed, 18828 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

Its report ``extra.lyrdb`` holds 272 rule categories and no item, and the
main deck's three reports hold none either. So the kit's extra rules find
no marker on r15's final GDS, the GDS that r17 signed off at the release
bars. As in r13 the SRAMs are black boxes and density is not checked. Since
r20 rebuilt this GDS unchanged, the verdict holds for a release run at 12
threads that rebuilds the same layout.
