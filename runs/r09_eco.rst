r09: two ECO rounds on the routed block
=======================================

Start: ``route.odb`` of r07 (RTL ``1d73dc1``, flow ``096b008``). Round one
ran ``flow/eco.tcl`` as of ``cc33d43`` into ``eco1.odb``, round two the same
script, with the repeater case of ``flow/clock_slew.tcl`` added
(``ced289f``), into ``final.odb``. Both at 8 threads.

Parasitics at the corners
-------------------------

Sign-off reads the kit's nominal extraction with its capacitance 12% up at
the slow corner and 12% down at the fast one (``*C_UNIT 1.12 PF`` and
``0.88 PF`` in its SPEF). The flow had read ``route.spef`` unscaled at both
corners, which is why its own count of 74 setup endpoints in r07 fell so
far short of sign-off's 432. The ECO now reads ``route_slow.spef`` and
``route_fast.spef``, which differ from sign-off's files only in their date
line. Its reading of ``route.odb`` before any repair:

=================== ============ ============
                    flow (ECO)   sign-off r07
=================== ============ ============
worst setup (ns)    -2.874       -2.752
worst hold (ns)     -0.069       -0.077
=================== ============ ============

The flow's constraints time both modes' paths at once, which accounts for
the rest.

Units in the hold lists
-----------------------

``find_timing_paths -slack_max`` takes ns and ``get_property ... slack_max``
gives ns, while the hold scripts passed and compared seconds. The endpoint
lists therefore held only endpoints below zero (the largest listed slack
was -9e-14 s), so the 0.03 ns and 0.05 ns margins never applied, and no
chain ever stopped at its setup room. The ECO's copies of ``hold_slacks``
and ``hold_chain`` convert; with the margin applied, round one listed 770
hold endpoints in ``func`` and 779 in ``shift`` where the old lists held
187 and 198. The stages before routing keep the old copies until the next
layout, which has the fix in ``flow/hold_chain.tcl``.

Clock slew
----------

``flow/eco_clock.tcl`` reads the routed block at the typical corner alone,
where the specification bounds clock slew at 150 ps, and lists every net
that brings a register clock pin over 135 ps. On ``route.odb`` it listed 4
nets (17 pins, worst 249.5 ps): three leaf nets of tile 3, lane 1, whose
product and stage registers are spread over 900 um with their buf_16
drivers 450 to 570 um from the far ones, and the trunk net
``clknet_4_5_0_clk``. A first version read the slow corner
with the bound in seconds against slews in ns and so listed 4,201 nets; it
was stopped before it had changed anything that was kept.

Rounds
------

================================ ========================= =========================
                                 round 1 (route to eco1)   round 2 (eco1 to final)
================================ ========================= =========================
setup before repair (ns)         -2.874                    -0.934
hold before repair (ns)          -0.069                    -0.048
clock nets split                 2 (6 buffers)             2 (2 repeaters)
repair_design                    41 buffers, 5 resized     15 buffers, 2 resized
setup repair                     856 endpoints, -1.658 to  35 endpoints, -0.815 to
                                 +0.013 ns (35 resized)    +0.003 ns (5 resized)
hold chains                      735 endpoints, 741 cells  119 endpoints, 119 cells
cells added or resized           822                       143
detailed route                   3,574, 706, 621, 2, 0     903, 144, 114, 0
antenna rounds                   22 nets, 57 diodes; 0     3 nets, 3 diodes; see below
================================ ========================= =========================

The buffers that a round adds have no parasitics in that round (EST-0027:
an estimate ahead of the extraction stops ``insert_buffer`` with EST-0104),
so each round sees its own new nets as bare pins. Sign-off of ``eco1``
showed what that costs: buf_1 fanout buffers from ``repair_design`` drove
up to 555 fF once routed, and one of them made the worst setup path
(-0.848 ns into the solver's clock gate). That is why a second round runs
on round one's extraction.

In round one the two clock-net entries of tile 3's ``clk_m1`` were left
alone, since their registers lie within 200 um of each other; their driver
is 500 um away, and sign-off of ``eco1`` still read 152.5 ps there. Round
two puts one buffer beside such a group.

Sign-off of the final block
---------------------------

Every check ran on ``final.odb`` and ``final.gds`` (RTL ``6126978``, whose
write mask is the only change since ``1d73dc1``), as parallel ``signoff
run --only`` groups with their own ``--out`` and ``--record``; the checks of
the RTL alone (lock, design, bench, coverage, mutants) ran on the same RTL
before round two.

=============================================== ===================================================
check                                           result
=============================================== ===================================================
lock, design, bench, coverage, mutants, goals   pass (coverage 98.8% / 98.4%, mutants 90% / 80%,
                                                goals 4 of 4)
gatesim                                         pass, 8 of 8 (synthesized and final netlist)
size, structure, equiv, crossings               pass
rtl                                             pass, 7 of 7: 35 of 65,397 points rest on random
                                                cycles (solver products), the rest proved
placement, macros, grid, routing, antenna,      pass (router: no marker, open or short; no
power                                           antenna violation; 48.19 mW on the workload)
ir                                              pass: 0.0558% on VDD, 0.0526% on VSS, fed at the
                                                696 TopMetal2 crossings of each net
corners, parasitics, sdc, constrained,          pass
exceptions, clocks
slack                                           hold: pass in both modes at every corner;
                                                setup: -1.519 ns, 4 endpoints (below)
electrical                                      22 slew and 51 capacitance pins (below)
lvs                                             pass, 11 of 11 items (318,804 instances, 125,749
                                                nets, 76 ports; SRAMs as black boxes)
drc                                             2,771 markers in 11 rules, all on the SRAMs'
                                                west and east sides (below); a run of its own,
                                                11,300 s with the extra rules
=============================================== ===================================================

The four setup misses are clock-gate enables fed across the die:

=========================================== =============================================== =========
start                                       end                                             slack (ns)
=========================================== =============================================== =========
``u_solver.class_valid_reg``                ``u_solver.u_gate_solver``                      -1.519
``g_tile[3].tile_select[0]_reg``            ``g_tile[3].g_lane[1].u_lane.u_gate_lane``      -0.956
``g_tile[3].tile_select[0]_reg``            ``g_tile[1].g_lane[0].u_lane.u_gate_lane``      -0.651
``u_solver.class_valid_reg``                ``g_tile[1].u_gate_class``                      -0.324
=========================================== =============================================== =========

Synthesis shares one ``tile_select`` register between tiles, so its net
crosses the die as ``class_valid``'s does. Each enable is launched from a
register deep in a gated branch (4.66 ns of clock latency) and captured at
a gate near the root (1.76 ns for ``u_gate_solver``), which costs 2.9 ns of
the period before any wire. Round two split ``class_valid``'s net again and resized it, but the
new ``fanout53395`` is a buf_1 that drives 561 fF once routed (slew 2.8 to
3.5 ns). The ECO sees every net that it changes without parasitics, so it
read these paths as met. The electrical misses are the same kind of net:
buf_1 and buf_2 buffers on long wires.

DRC of the final GDS
--------------------

``signoff run --only drc`` on ``final.gds``, in a run of its own with the
kit's extra rules (11,300 s; one part of the extra rules, the front-end
rules run flat on one thread, took 10,292 s of it):

=========== ======= ===================================================
rule        markers what
=========== ======= ===================================================
M1.b        1,002   Metal1 space 0.18 um: cells, fill and rails end on
                    the side, the SRAM's Metal1 lies 0.06 um inside it
NW.b1       560     PWell 1.8 um between NWells of different nets
NW.f        552     NWell to substrate tie 0.24 um
NW.d        408     NWell to N+ Activ 0.31 um
NW.b        88      NWell space, same net, 0.62 um
NBL.d       84      PWell 2.2 um between nBuLay and NWell
NBL.b       30      nBuLay space, same net, 1.5 um
TV1.b       29      TopVia1 space, where the core grid's rail vias meet
                    the macro grid's arrays on the TopMetal1 strap across
                    the east side of g_tile[0]'s 512x64 bank
TV1.a       9       TopVia1 width, same place
NW.a        6       NWell width 0.62 um
NW.c        3       NWell enclosure of P+ Activ 0.31 um
=========== ======= ===================================================

The markers were placed against the SRAMs' outlines from the decks' own
reports (``drc/*.lyrdb``; sign-off counts a marker once and leaves out those
inside the SRAMs, so its counts are lower). Two causes, both in the
floorplan (``flow/floorplan.tcl``):

- The rows were cut 30 um beyond the pin edges and flush with the west and
  east sides, so the cells' wells and Metal1 abut the SRAM's. Every marker
  of M1.b, NW.f, NW.d, NW.b, NBL.d, NBL.b, NW.a, NW.c, TV1.a and TV1.b, and
  60 of NW.b1, lies within 3 um of a side. The ECO rounds from ``ed0dad1``
  on clear a strip 2.88 um wide beside each side (``flow/edge.tcl``).
- The two SRAMs of each 512x64 stack stand 1.44 um apart (924.66 to
  926.10 um), and the deck reads their NWells as different nets with less
  than 1.8 um of PWell between them: 516 NW.b1 markers in the decks'
  reports, along the gap. No ECO can move the SRAMs; the next floorplan
  needs the stacks at least 1.8 um apart (2.2 um covers NBL.d too) and a
  side halo when the rows are cut.

Build notes
-----------

- Round one was run as the single ECO stage of ``cc33d43`` into
  ``final.odb``. Splitting the stage into two rounds only renamed its
  inputs and outputs and added the extraction at its end, so its database
  was renamed ``eco1.odb``, extracted by the same commands into
  ``eco1.spef``, and kept rather than rebuilt. The repeater case of
  ``ced289f`` then changed ``flow/clock_slew.tcl`` after round one, so a
  clean checkout runs round one with it too. A later ``make`` that saw this
  started round one again and was stopped before it wrote a database, but
  it had already emptied round one's log; the round-one figures above were
  read from that log before.
- The views and the project's own checks of the final block were made with
  ``make -o build/flow/final.odb -o build/flow/final.def``, since the RTL
  change makes every stage older than its sources.
- Nothing of this layout comes from a run from a clean checkout.

Own checks of the final block
-----------------------------

All five pass on ``final.odb``: the four-state reset simulation, the gating
share (20,919 of 21,037 flops, 99.44%), the floorplan check (41 of 41), the
scan flush of all 8 chains, and power from ``make power``:

::

    load   window ns   internal  switching    leakage   cells mW   SRAMs mW      pins annotated
    full      770010    62.2755    29.4327     0.0347    91.7429    22.3954    421612  100.00%
    half      918822    31.7800    14.8800     0.0348    46.6948     3.2275    421612  100.00%
    idle      153605     2.1598     0.9263     0.0342     3.1202     0.0024    421612  100.00%

    idle / full     3.40%    15.0%  pass
    half / full    50.90%    60.0%  pass

The SRAM figures come from the kit's Liberty and are estimates.

Feed points
-----------

``make ir-sources`` writes ``signoff/ir_sources.toml`` from the power grid
of ``pdn.odb``, and ``make ir-sources-check`` (in CI) writes it again and
compares. A copy with one point moved by 0.11 um fails the comparison
(``differ: byte 155, line 5``). With these feeds the drop is 0.0558% on
VDD against 0.0533% fed over every pin shape in r07, so the 58 straps of
each net spread the current well at this power.
