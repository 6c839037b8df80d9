r10: second layout, from RTL 6126978
====================================

A layout from scratch of RTL ``6126978`` with the flow changes that r07 and
r09 called for, at 4 threads: the wire estimates take the capacitance 12%
up at the slow corner and 12% down at the fast one, the flow's constraints
keep shift mode's hold check at ``scan_in``, and the hold chains convert
their units, so the 0.05 ns margin and the setup room apply from the tree
on. It was built in a separate build folder beside r09, from the commits of
the branch that the next landing merges.

=================== ====================================================
stage               result
=================== ====================================================
synthesis           92,639 cells, 1.668 mm2 (92,620 from RTL ``1d73dc1``)
placement           timing-driven, worst slack +0.07 ns at its end
clock tree, repair  setup -0.300 ns (7 endpoints) to met; hold chains in
                    three rounds, 2,472, 741 and 156 endpoints below
                    0.05 ns (3,692 cells)
global route        no overflow; setup -0.935 ns (85 endpoints) to
                    -0.00 ns; hold chains for 450, 17 and 22 endpoints;
                    antenna repair with 441 jumpers and 131 diodes
detailed route      at 8 threads from ``global_route.odb``: 39,246,
                    6,047, 4,894, 70 and 0 violations in 48 min; antenna
                    rounds of 55 nets (68 diodes) and 7 nets (16 diodes),
                    each with a detailed route of 11 min; 1 net left for
                    the ECO; 8.47 m of wire, 937,263 vias
=================== ====================================================

Global route demand, for comparison with r07:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          389091        213469           54.86%             0 /  0 /  0
    Metal3          706525        400091           56.63%             0 /  0 /  0
    Metal4          972709        225491           23.18%             0 /  0 /  0
    Metal5         1266528        318665           25.16%             0 /  0 /  0
    TopMetal1       119574          2564            2.14%             0 /  0 /  0

The first detailed route of this layout ran at 4 threads beside other
runs and had not ended after 2 h 38 min when its session closed; the run
above started again from ``global_route.odb`` at 8 threads, with
``flow/route.tcl`` of ``f773cb6`` plus the save of ``route_detailed.odb``
ahead of the antenna rounds.

Extraction of the routed block
------------------------------

Read by the first ECO round at each corner's capacitance: worst setup
-1.021 ns, worst hold -0.024 ns, against -2.874 and -0.069 ns on r07's
routed block. Three clock nets were over 135 ps at the typical corner (worst
231.7 ps, 8 pins).

ECO rounds
----------

Both rounds ran ``flow/eco.tcl`` at 8 threads with the repairs of
``65ce697`` on: every net estimated from its placement, the extraction read
over it, and the extraction read again without the nets that added cells
join, so that the repairs see the wires of the nets they change; drivers
over a slew or capacitance limit on the extraction sized by
``flow/eco_size.tcl``. Round one ran the script of ``28f2d18`` without the
macro-side strips (``flow/edge.tcl`` was not yet in it); round two ran that
of ``ed0dad1``, with the strips.

================================ ========================= =========================
                                 round 1 (route to eco1)   round 2 (eco1 to final)
================================ ========================= =========================
setup before repair (ns)         -1.021                    -0.800
hold before repair (ns)          -0.024                    -0.000
clock nets split                 3 (12 buffers)            none listed
repair_design                    42 buffers, 10 resized    8 buffers
sizing on extracted loads        37 resized, 2 buffered    2 resized
its own reading after repairs    setup +0.027, hold        setup +0.027, hold
                                 -0.084, 9 electrical pins -0.018, no electrical pin
hold chains                      204 endpoints, 204 cells  125 endpoints, 125 cells
cells added, resized or moved    314                       290, of them 152 moved out
                                                           of the macro-side strips
detailed route                   3,180, 404, 347, 1, 0     2,057, 291, 283, 0
antenna rounds                   17 nets, 41 diodes; 2     16 nets, 29 diodes; 3
                                 nets, 3 diodes; 0         nets, 11 diodes; 0
================================ ========================= =========================

Round two's strips cut 612 rail ends, took out 600 rail-via shapes and moved
152 cells (290 legalized in all, largest move 80.6 um); its fill placement
left nothing in a strip, and its check found no cell or rail there. Its
``final.odb`` was written at 08:45.

Round one's own reading before routing (+0.027 ns) still missed the -0.800
ns that its extraction shows; the hold chains' needs of the session were
read before the last refresh of the parasitics, which is why its hold
reading was -0.084 ns.

Sign-off
--------

Not judged in this session: ``final.odb`` of round two was written late in
the session, and its sign-off run (``signoff run`` with ``-j 10``), GDS,
views and the project's own checks were started after the session's last
landing, so no figure of the final block of r10 is recorded here. The
README's figures remain those of r09.
