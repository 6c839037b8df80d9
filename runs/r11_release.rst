r11: release run from a clean checkout
======================================

We moved the causes of r09's DRC markers into the floorplan (``6e7dad3``):
the two bank64 of each stack now stand 5.22 um apart, the first row-grid
step over the kit's 2.2 um (NW.b1, NBL.d), and ``cut_rows`` stops the rows
2.88 um short of every SRAM's west and east sides. The floorplan check
judges both, and ``make check-bad`` shows it failing on a copy of the placed
block with the west stack 1.44 um apart and bank32_1 moved two sites east
(``FAIL stack/west: bank64_0 stands 1.44 um above bank64_2`` and
``FAIL side/...u_bank32.u_macro: 51 rows and 2 cells within 2.88 um``).

Then ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record -v"`` ran in a
fresh clone of ``6e7dad3`` with an empty build folder: synthesis to the
final block, GDS, views, the command and the own checks in 134 min (811
min of CPU). The command failed only on the three rows of
``signoff/pending`` that nothing failed under any more (``nothing fails
under the pending row: remove the row``) and read the lock as absent,
since the clone stood outside the project's folder. With the rows removed,
``signoff run signoff/dijon_wdrc.toml -j 12 --record`` on the same build,
from the project's folder at ``a2a24e1``, printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1330 s
    SIGNOFF PASS dijon_wdrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Note that ``make check-bad`` was first run on that build with the new
checksum stamps, which had none yet, so make rebuilt ``synth.v``,
``floorplan.odb``, ``pdn.odb`` and ``place.odb`` there (14:12 to 14:24)
from the same sources. The second sign-off read that ``synth.v`` for its
size, equiv and rtl checks; ``final.odb`` and everything after it were not
touched.

Route and ECO rounds
--------------------

=========================== ========================= =========================
                            round 1 (route to eco1)   round 2 (eco1 to final)
=========================== ========================= =========================
setup before repair (ns)    -0.707                    -0.460
hold before repair (ns)     -0.972 (fast corner)      -0.000
its reading after repairs   setup -0.139, hold -0.700 setup +0.004, hold -0.003
macro-side strips           100 rail ends, 2 cells    nothing left
detailed route violations   3,460, 519, 442, 4, 0     252, 50, 51, 0
antenna diodes              65, then 3                none
=========================== ========================= =========================

The first detailed route went from 40,158 violations to 0 in eight passes,
with antenna rounds of 69 and 8 diodes, each routed clean again. The
strips of ``flow/edge.tcl`` found only 100 rail ends and two cells, where
r10's found 612 rail ends and 152 cells, since the rows no longer reach the
SRAMs' sides.

Round one's own hold reading (-0.700 ns) was taken before its hold chains
were routed and extracted, and sign-off reads hold met at every corner, so
the figure is the flow's, not a miss.

Sign-off figures
----------------

========================== ===================================================
check                      r11
========================== ===================================================
setup, slow corner         +0.236 ns, ``g_tile[3].tile_select[2]_reg`` to a lane's clock gate
hold, fast corner          +0.051 ns (slow corner +0.111 ns)
slew, capacitance, fanout  none over; worst 2.476 of 2.507 ns, 296.7 of 300 fF, 7 of 8
clock slew                 78.7 ps
DRC                        0 markers (main deck, extra rules off), 1,330 s
LVS                        11 of 11, 317,611 instances, 129,766 nets, 76 ports
IR drop                    0.069% VDD, 0.045% VSS
final cells, utilization   129,620 cells, 2.508 mm2, 63.9% of the core
========================== ===================================================

The project's own checks in the same run: ``reset-xcheck``, ``scan-flush``
(8 of 8 chains), ``power`` (idle 3.56%, half load 50.95% of full load),
``gated-share-final`` (99.44%, 20,919 of 21,037 flops) and ``check-final``
(49 of 49) all passed.

Not run: the kit's extra DRC rules (``decks.extra_rules = false``); on r09
they found NW.f, NW.d, NW.a and NW.c markers, all at the SRAMs' sides,
which this floorplan no longer has, but this GDS was not checked with them.
