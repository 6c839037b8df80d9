r19: the hand-off views read as the chip reads them
===================================================

The views of r15's final database were written again with the views
script of ``b22059e``, whose timing models leave out the constraints'
driving cells, and committed in ``views/``. ``signoff run --only rebuilt``
then found the five committed files equal to the ones just built (the two
Liberty models with 0 entries differing). ``make read-views`` read them
once as the chip would, at two threads::

    make read-views VIEWS_DIR=<r15 views> THREADS=2      5 min 44 s
    read_views: 54 passed, 0 failed

Driving cells
-------------

The constraints drive every input with ``sg13g2_buf_2``, the clock pins
too, and ``write_timing_model`` folds that buffer into every arc. Into the
163 fF of the ``clk`` pin it cost 0.44 to 0.52 ns at the slow corner and
0.13 to 0.16 ns at the fast one, and 0.56 to 0.66 ns into the 226 fF of
``ring_clk``. A chip that drives the pins from its own tree would have
counted its driver twice, so the models are now written without the
driving cells and count from the pin. The committed SDC view keeps them, as
the block's constraints. Clock insertion that the models state, rise:

========== ================= =================
clock      slow, min / max   fast, min / max
========== ================= =================
``clk``    3.309 / 4.318 ns  1.430 / 1.876 ns
``ring_clk`` 1.467 / 1.606 ns  0.652 / 0.737 ns
========== ================= =================

Before the change the slow model stated 3.822 / 4.837 ns for ``clk``.

What was read
-------------

- LEF: CLASS BLOCK, 2,947.68 x 1,855.98 um, 74 signal pins for the 74
  signal ports with their directions, each on the edge that the interface
  note gives (west Metal3 19, east Metal3 17, north Metal2 20, south Metal2
  18), none overlapping or outside the outline; ``VDD`` and ``VSS`` 58
  straps each on TopMetal1 alone at a 50.40 um pitch; no shape at all,
  pin or obstruction, on TopMetal2.
- Netlists: ``dijon_wdrc.v`` links against the kit's LEFs with 130,138
  instances and 8 SRAMs, ``dijon_wdrc_power.v`` with 318,654 instances,
  every supply pin on ``VDD`` or ``VSS``, its 76 ports the LEF's pins.
- Extraction and constraints: both SPEF corners annotate every driver, and
  the SDC view states the clocks and port delays of the constraints.
- Timing models: a chip netlist that holds the block once as a black box
  links to the LEF macro and to each corner's Liberty cell. Every budgeted
  stream port has its arcs, and OpenSTA's slack at each of the 104 port
  checks of a corner equals the script's own reading of the Liberty within
  2 ps.

Each port's arc was held to its budget, counted from the mean clock arrival
at the block's registers (L, measured on the netlist and extraction from
the clock pin: ``clk`` 3.909 ns slow and 1.712 ns fast, ``ring_clk`` 1.553
and 0.697 ns). Worst margins:

============== ======== ========= =========
ports          check    slow (ns) fast (ns)
============== ======== ========= =========
``s_axis_*``   setup    +2.571    +3.825
``s_axis_*``   hold     +1.010    +0.312
``m_axis_*``   setup    +2.091    +3.543
``m_axis_*``   hold     +1.139    +0.396
``ring_in_*``  setup    +20.136   +21.178
``ring_in_*``  hold     +0.861    +0.294
``ring_out_*`` setup    +19.651   +21.001
``ring_out_*`` hold     +1.458    +0.501
============== ======== ========= =========

The first reading measured L with the driving cells, while the new models
count from the pin, which moved the hold margins by up to 0.64 ns. The
script now reads the constraints without driving cells, as the models are
written, and the table above is from that reading.

Failure on bad input
--------------------

``make read-views-bad`` reads damaged copies in ``tests/cases/views_bad``
(an LEF with a pin on TopMetal2, a missing pin, a pin off its edge and
others; a slow model with a 1 ps time unit, a missing pin, a missing arc
and one port over budget in each of the eight groups; a fast model that
cannot be parsed; netlists without SRAMs, with an open supply pin and with
an unknown master; missing extraction, constraints and interface note).
Each of the 51 expected failures (42 on the damaged views, 8 on an
unreadable LEF with missing inputs, and the unknown master) appeared with
its message, and the target
passed. Every check that passes on the committed views fails at least once
there.

Limits
------

- ``write_timing_model`` writes only the late clock-to-output arc, so the
  chip's hold checks on ``m_axis_*`` and ``ring_out_*`` use the late arc
  and are optimistic by the spread between early and late.
- The supplies appear in the models as plain input pins.
- On an ideal chip clock OpenSTA shifts the block's checks by the stated
  clock tree path rather than by L, so the chip netlist is timed with a
  propagated clock.
