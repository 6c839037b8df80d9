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
