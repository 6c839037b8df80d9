r13: the kit's extra DRC rules on r12's final GDS
=================================================

The sign-off leaves out the kit's extra DRC rules, as a release of a block
over 10,000 cells does. ``make drc-extra`` runs them through ``signoff run
--only drc`` with ``signoff/extra_rules.toml``. On r12's final GDS the same
command was started at 00:54 with two threads in a checkout of ``97eff79``
beside r12's build, directly rather than through make, since make would
have rebuilt the build's stages first::

    signoff run signoff/extra_rules.toml --only drc --out build/signoff-extra -j 2 -v

The run streams the GDS again (01:05) and runs the main deck's three parts
tiled, then the kit's ``sg13g2_maximal.drc`` flat on one thread::

    klayout -b -r .../rule_decks/sg13g2_maximal.drc -rd input=.../checked.gds -rd thr=1
        -rd threads=1 -rd run_mode=flat -rd log=/dev/null -rd no_recommended=false

======================= ======= ======= ============================================
part                    started ended   result
======================= ======= ======= ============================================
wells (main deck)       01:06   01:16   0 markers, 9 rules
front end (main deck)   01:16   01:32   0 markers, 41 rules
back end (main deck)    01:32   01:51   0 markers, 540 rules
maximal (extra rules)   01:06   06:39   0 markers, 272 rules
======================= ======= ======= ============================================

The maximal deck writes no log (``log=/dev/null`` is the tool's setting)
and its report only at the end, so its progress could not be read while it
ran. It ended after 5 h 33 min on one core, at up to 12.8 GB resident, and
the run printed::

    PASS  drc          3 of 3 items passed, 20752 s
        pass deck: ran 862 KLayout rules; markers in .../signoff-extra/drc
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked
    figures: drc_violations=0

So the kit's extra rules find no marker on r12's final GDS, the first GDS
of this floorplan they have judged to the end. The SRAMs are black boxes
and density is not checked. r15's final GDS, with the same floorplan and
the cells that the transition limit added, has not been judged by the extra
rules: its layout ended at 06:07, too late for a run of this length in the
same session.
