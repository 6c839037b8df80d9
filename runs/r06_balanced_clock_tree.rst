r06: clock tree with balanced latency
=====================================

The tree of r05 came from the builder's own latency balancing between clock
gates and registers. Its delay chains reached 28 buffers in some branches
(the reply FIFO's entry gates, for one), while the lanes' coefficient
registers had none, so arrivals spread from 1.98 to 5.50 ns and hold repair
did not converge. We tried three settings of the builder on the placed
database of r04b, each judged on the tree before any repair, with estimated
parasitics:

=================================================== ============ ========== ==========
builder setting                                     clk arrival  hold slow  hold fast
                                                    (ns, slow)   WNS / TNS  WNS / TNS
=================================================== ============ ========== ==========
as r05 (latency balancing on)                       1.98 to 5.50 -1.08/-556 -0.45/-297
as r05 with -balance_levels, -delay_buffer_derate 0 1.98 to 5.50 -1.08/-556 -0.45/-297
-no_insertion_delay, no delay buffers, 200 um       0.88 to 4.64 -1.80/-515 -0.91/-458
=================================================== ============ ========== ==========

The first two gave identical trees. The third builds each gated net's tree
behind its gate and adds no balancing. Its hold repair converged in five
minutes (3,556 buffers, every slack met at both corners with estimated
parasitics), but the spread of register arrivals stayed, so the port
registers sat 0.6 ns apart (``s_axis`` capture at 1.93 to 2.48 ns,
``m_axis`` launch at 2.53 to 3.10 ns), outside the 300 ps that sign-off
allows around the mean arrival.

Fix
---

``flow/clock_balance.tcl`` now runs after the builder. For each clock it
takes the latest register as the target, works out for every pin of the
tree the least delay that any register below it lacks, and inserts a chain
of delay cells at the highest pin where that amount exceeds 0.1 ns. Where
that pin is a clock gate's input, the chain goes behind the gate instead,
so that a closed gate also stops it. SRAM clock pins are left out, which
keeps each SRAM's clock ahead of its capture registers. Three rounds, each
followed by legalization:

===== ================= ============= ========== ======
round registers (ns)    pins delayed  cells      clock
===== ================= ============= ========== ======
1     1.868 to 4.640    929           1,168      clk
2     4.133 to 4.771    856           404        clk
3     4.284 to 4.909    686           224        clk
1     1.178 to 2.396    32            60         ring_clk
2     2.116 to 2.391    26            21         ring_clk
3     2.258 to 2.398    36            3          ring_clk
===== ================= ============= ========== ======

After the third round, ``clk`` registers arrive between 4.46 and 4.92 ns
(10% below 4.61, 10% above 4.78) and ``ring_clk`` registers between 2.26
and 2.40 ns. Each round raises the target a little, because the added cells
load the nets they hang on, so the pass stops at three rounds rather than at
a tolerance.

Not checked here
----------------

- The chains use delay cells, which slow down by 2.14 times from the fast to
  the slow corner against 1.83 times for the tree's buffers. Balanced at the
  slow corner, a branch with 2.7 ns of added delay arrives about 0.2 ns early
  at the fast corner. Hold repair covers that, but the fast corner's skew was
  not measured separately.
- The latest branch (the solver's state registers behind two levels of
  gating, with a tree of eight levels over the solver's area) sets the
  latency of the whole block at about 4.7 ns. A shorter solver tree was not
  tried.
