r05: first clock tree and global route (stopped)
================================================

``flow/cts.tcl`` ran on the placed database of r04b. The tree was built and
setup repaired in seconds (-0.474 to +0.003 ns), but hold repair at both
corners made no progress past its first iteration in 24 minutes and was
stopped::

    [INFO RSZ-0046] Found 2982 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS
            0 |       0 |       0 |            0 |    +0.0% |  -1.076 | -556.403

No ``cts.odb`` exists. To learn the rest, the tree was written before timing
repair (the first part of ``flow/cts.tcl`` run alone), and
``flow/global_route.tcl`` and ``flow/report_corners.tcl`` ran on it. These
are probe figures of an unrepaired tree, not a stage result.

==================== ========== ========== ========== ==========
mode and corner      setup WNS  setup TNS  hold WNS   hold TNS
==================== ========== ========== ========== ==========
func slow, tree      -0.474     -18.39     -1.076     -556.4
func fast, tree      0          0          -0.448     -297.3
func slow, global    -0.390     -2.91      -1.060     -598.7
func fast, global    0          0          -0.448     -297.2
==================== ========== ========== ========== ==========

Global route had no overflow on any layer (Metal2 54%, Metal3 57%, Metal4
22.5%, Metal5 24%, TopMetal1 1.3% used).

Diagnosis
---------

The tree is the cause. It holds about 5,870 buffers plus 636 delay buffers
for balancing, almost all ``sg13g2_buf_16``. The mean register arrival of
``clk`` is 4.72 ns at the slow corner, with arrivals from 1.98 to 5.50 ns
across the corners and a reported skew of 3.9 ns. Hold is worse at the slow
corner than at the fast one, which points at skew rather than short paths.
The worst hold path is the mask input of ``bank64_0``, whose clock sits
behind 8 extra delay buffers, 0.40 ns after its mask register at the fast
corner, before the macro's own 0.37 to 0.41 ns hold time. Three root buffers
drive 16 sinks, against the kit's limit of 8. The tree builder balanced the
latency of every clock gate's branch, which lengthened the whole tree.

Next
----

- Build a shorter tree with smaller buffers and an own trunk, and repair the
  root fanout.
- Clock each SRAM with its input registers on one branch, or move its clock
  by ``insert_buffer -load_pins`` after the tree, so hold repair faces about
  0.45 ns per SRAM input instead of 1.1 ns.
- Write the database straight after the tree, so repair can restart from it,
  and start global route only once hold converges.
