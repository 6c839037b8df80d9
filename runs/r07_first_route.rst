r07: first route of the full block
==================================

RTL ``1d73dc1`` (netlist identical to ``b66c965``), placement of r04b, the
balanced tree of r06 with the fanout split, then ``make cts global_route
route`` at 4 threads (tree, repair, global route) and 8 threads (detailed
route).

Clock tree and repair
---------------------

``flow/clock_fanout.tcl`` split 15 gated nets whose root buffer drove 16 or
32 sinks (32 buffers). The balance then took three rounds as in r06 (1,122,
404 and 166 cells on ``clk``). Setup repair met 82 endpoints, and the
endpoint hold chains met every hold endpoint at both corners in three rounds
(1,986 cells, the SRAM pins' chains ending in ``sg13g2_buf_4``). The
resizer's own hold repair had made no progress in 20 minutes on the same
tree and was stopped. With estimated parasitics, ``cts.rpt`` shows no setup
or hold violation and no slew, capacitance or fanout violator. The first
attempt at the endpoint chains drove the SRAM pins from a delay cell at the
macro's origin, which gave 280 slew violations of up to 1.53 ns (limit
0.60 ns) and left global route with 147 overflows at the west end of the
``bank64`` stack, where the chains had been legalized. Placing the chains at
the pin and ending them in a buffer removed both.

The shift mode of the tree has six hold violations of up to -0.24 ns at the
fast corner, all at the first flop of a chain (``scan_in`` to ``SCD``). The
flow's constraints give ``scan_in`` no hold check, so no stage repaired
them. The ECO stage (``flow/eco.tcl``) mends them on the routed block from
the shift mode's own list.

Global route
------------

Signals use Metal2 to TopMetal1. A trial on Metal2 to Metal5 had not
cleared its overflow after 40 extra iterations: the SRAMs block Metal1 to
Metal4, so only TopMetal1 crosses the macro column north to south.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          389091        212334           54.57%             0 /  0 /  0
    Metal3          706525        400887           56.74%             0 /  0 /  0
    Metal4          972709        216900           22.30%             0 /  0 /  0
    Metal5         1266528        311171           24.57%             0 /  0 /  0
    TopMetal1       119574          1607            1.34%             0 /  0 /  0

Setup read -0.83 ns (TNS -8.33) and hold -0.08 ns after global route, and
-0.01 / -0.00 ns after repair (29 setup endpoints resized, 141 hold cells).
Antenna repair took four rounds of jumpers and diodes (301 violations, then
57, 15, 3, 1 and 0; 107 diodes), and 193,883 fill cells went in.

Detailed route
--------------

=========== ============ ===============
iteration   violations   elapsed (min)
=========== ============ ===============
0           38,648       15.8
1           5,791        13
2           4,715        10
3           51           about 6
4           0            0.5
=========== ============ ===============

Metal2 spacing and shorts were most of the violations in iterations 1
and 2. The route took 47 minutes and 6 CPU hours; wire length 8.34 m, 922,704
vias. Antenna check after it found 52 nets, which got 63 diodes and a second
detailed route.

Sign-off of the routed block
----------------------------

Every check ran on ``route.odb`` and ``route.gds`` with ``-D stage=route``,
as six ``signoff run --only`` groups side by side, each with its own
``--out``, because one whole run in series would not have ended within the
session. Own checks ran on the same database.

=============================================== ===================================================
check                                           result
=============================================== ===================================================
lock, design, bench, coverage, mutants, goals   pass (coverage 98.8% / 98.4%, goals 3 of 3)
gatesim                                         pass, 8 of 8 (synthesized and routed netlist)
size, structure, equiv, crossings               pass
placement, macros, grid, routing, power, ir     pass (router: no marker, open or short;
                                                IR 0.053% fed over all TopMetal1 pins)
lvs                                             pass, 11 of 11 items
drc                                             not ended when this record was written: one of
                                                six parts of the extra rules had finished, with
                                                no marker
antenna                                         fail: 2 nets on Metal4, ratios 404 and 366
slack                                           fail: setup -2.752 ns (432 endpoints);
                                                hold -0.050 ns func, -0.077 ns shift
electrical                                      fail: 43 slew and 69 capacitance pins
clocks                                          fail: 10 clock pins over 150 ps at typical;
                                                port registers within 0.05 ns of the mean
corners, parasitics, sdc, constrained,          pass
exceptions
scan-flush, gated-share-final, check-final,     pass (8 chains; 99.44%; 41 of 41)
reset-xcheck
power (own)                                     pass: idle 3.35%, half load 50.87% of full load
=============================================== ===================================================

The setup miss sits on nets between the lanes' request registers and the
bank64 address registers. They run 0.6 to 0.9 mm from 1x drivers (a nand3b
drove 320 fF), and the extraction loads them about twice as much as the
per-micron estimates that global-route repair used, which had read -0.01 ns.
The ECO stage therefore repairs slew, capacitance and setup again on the
extracted parasitics before its hold chains. Its first run on this database
read 74 setup endpoints on the flow's own extraction against sign-off's 432,
so the flow's extraction does not yet agree with sign-off's slow corner
either.

IR drop was judged with the block fed over all its TopMetal1 pin shapes,
which is sign-off's default, not with the plan's feeds at the crossings of
150 um TopMetal2 straps; that figure shows little and the stricter one is
still to be run.

Build notes
-----------

Three edits that cannot change a stage's result were made while the stages
after them were built or running, and the built databases were kept rather
than rebuilt: moving the chain sizing of ``flow/hold_fix.tcl`` into
``flow/hold_chain.tcl`` unchanged (``cts.odb`` kept), letting the clock walk
of ``flow/netlist_walk.tcl`` pass delay cells, which exist only after the
tree (``place.odb`` kept), and the loop variables of r08 (byte-identical
netlist). A run from a clean checkout has not been made with them yet.
