r02: first bench run on the full RTL
====================================

``signoff run signoff/dijon_wdrc.toml --only lock,design,bench`` on commit
``805441d``, the first with every unit in place. Six of the seven runs passed
bit-exactly against the model, every output 800 cycles after its input.
``ring_rst`` failed::

    fail run/test=ring_rst: BENCH FAIL at 244403.100 ns, cycle 29326: write in
    the first cycle after a ring reset: target 1 word 40 reads
    0x31ab387acbdc1e66, expected 0xda6d97a16655a047

The frame started in the first ``ring_clk`` cycle after ``ring_rst_n`` rose,
and the interface note of that commit said such a frame is taken. The ring
reset synchronizer releases three edges after the pin, so the parser and the
forwarding register are still in reset when the first byte arrives, and the
frame was neither executed nor forwarded. That is also what the requirements
ask of a port whose logic is in reset.

The note was wrong, not the design. It now states the recovery: the first
byte of a frame is taken from the fourth edge at which ``ring_rst_n`` is
sampled high. ``ring_rst`` checks frames starting at the first to the fourth
edge: the first three must be neither executed nor forwarded, the fourth
executed and forwarded. A change to ``wdrc_ring`` that forwards the early
frames, and one that drops the fourth, each make the run fail.

The same commit's bench took 61 s of CPU, over the 40 s that keeps gate-level
runs and mutants fast. The runs were regrouped into four (``workload``,
``cases``, ``ring_rst``, ``ring_rules``), with one fitting load for all the
cases, for 27.6 s. The cases kept every check.

======================= ============== =============
commit                  runs passed    CPU time
======================= ============== =============
``805441d``             6 of 7         61 s
``ea50481``             4 of 4         27.6 s
``6725eca``             4 of 4         about 32 s
======================= ============== =============
