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
maximal (extra rules)   01:06   not     no verdict; see below
======================= ======= ======= ============================================

The maximal deck writes no log (``log=/dev/null`` is the tool's setting) and
its report only at the end, so how far it got cannot be read while it runs.
At 06:10 it had run 5 h 04 min of wall time at one core, at 10.7 GB
resident, and had not ended. The extra rules have therefore judged no GDS of
this floorplan: the run on r12's pre-ECO route GDS (previous session) also
stopped unfinished after 2 h 55 min, and r09's GDS of the earlier
floorplan found NW.f, NW.d, NW.a and NW.c markers at the SRAMs' sides, which
the floorplan since r11 keeps rows 2.88 um away from.
