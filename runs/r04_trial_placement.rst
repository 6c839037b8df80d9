r04: trial placement at 8.333 ns
================================

The full netlist was taken through floorplan, power grid and placement with
``make place`` at 4 threads, and timed at the slow corner (1.08 V, 125 C)
with the functional constraints, 5% derates, 250 ps setup uncertainty, ideal
clocks and placement-estimated parasitics.

First placement
---------------

With one plain global placement, repair and detailed placement, the block
missed by 5.4 ns::

    wns max -5.40
    tns max -4212.11
    ...
    u_solver.stage_ring[0]_reg/Q (sg13g2_sdfrbpq_1)   0.48
    fanout19804/X (sg13g2_buf_1)                      1.10
    fanout19803/X (sg13g2_buf_1)                      1.85
    ...
    fanout16706/X (sg13g2_buf_1)                      7.12
    u_solver.cast_shift[3]_reg/D                     13.03

The worst paths spent up to 7 ns in chains of ``sg13g2_buf_1`` that
``repair_design`` had strung on high-fanout nets, among them the solver's
ring selects and the reset tree (0.29 ns of recovery missed). ``scan_en`` was
held at 0 by case analysis in the constraints the flow optimized with, so its
net of 21,414 loads was never buffered, and without stitched chains a
timing-driven placement could not keep the resizer's buffering.

Fixes in the next run, all in the flow: the flow optimizes with its own
constraint file, the functional one with ``scan_en`` and ``test_mode`` left
free (sign-off still times both modes with them held), the chains are
stitched after a first placement, and a second global placement runs timing
driven with the chains in place, before port buffering, ``repair_design`` and
detailed placement.

Result
------

======================== ================= ================== ===============
run                      WNS (ns)          TNS (ns)           placed cells
======================== ================= ================== ===============
plain placement          -5.40             -4,212             not recorded
timing-driven, stitched  +0.07             0                  115,340
======================== ================= ================== ===============

Two intermediate timing-driven runs ended at -0.01 ns. In the final run
(RTL of ``b66c965``, flow of ``9ef57e8``) the worst six paths go from ``u_solver.head_ring[0]`` to
``u_solver.block_next[0..7]``, 33 cells deep, at +0.07 to +0.42 ns. Next are
a lane's ``partial_sum[57]`` at +0.47 ns and the spreading accumulators at
+0.57 ns. Reset recovery keeps at least +3.36 ns and the crossings +5.19 ns.
Shift mode has no violation. The placed block holds 115,340 cells
(14,584 buffers and 8,154 tie cells) in 2.147 mm2, 57.1% of the core with
the macros. The figure of the issue, WNS of at least -0.42 ns, is met.

Not checked here: hold (no clock tree yet), routing congestion (no global
route), and IR drop.

Power grid
----------

The plan draws Metal5 horizontal straps across the whole core. With them
pdngen dropped the stacked vias of the Metal1 rails (``PDN-0179``), so this
run draws Metal5 over the SRAMs only, where it crosses their Metal4 supply
pins, and joins the rails straight to TopMetal1 straps at a 50.4 um pitch.
This departs from the plan and is listed as open until the drop has been
analysed.
