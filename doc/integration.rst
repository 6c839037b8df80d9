Dijon-WDRC integration notes
============================

``dijon_wdrc`` is one flat hard macro for IHP SG13G2 with eight SRAM macros.
It runs on ``clk`` and on the fitting ring clock ``ring_clk``, which are
asynchronous to each other. Port behaviour is in the interface note.

The block described here is the final block of run r22, built from a clean
clone of ``257bc38`` with an empty build folder, whose layout stages and
constraints are those of r15. Its sign-off with ``--record`` printed SIGNOFF
PASS with 31 checks, and every own check passed on it. Release 1.0 is run
r23: a clean checkout of ``e2e7d5f`` rebuilt the same block file for file
(dates in the GDS and SPEF headers aside) and passed sign-off at the release
bars and every own check. Each figure below names the run it comes from.

Views
-----

``make gds`` streams the final database into ``build/flow/final.gds``, with
the kit's standard cells and SRAMs merged. ``make views`` writes the other
views of the same database into ``build/views/``:

=============================== ==================================================
file                            content
=============================== ==================================================
``dijon_wdrc.lef``              abstract with the outline, the pins and
                                obstructions on Metal1 to TopMetal1
``dijon_wdrc.v``                final netlist without fill and decoupling cells
``dijon_wdrc_power.v``          final netlist with all cells and their supply
                                connections
``dijon_wdrc.spef``             extraction at nominal capacitance (typical corner)
``dijon_wdrc_slow.spef``        the same with capacitance 12% up (slow corner)
``dijon_wdrc_fast.spef``        the same with capacitance 12% down (fast corner)
``dijon_wdrc.sdc``              functional-mode constraints with propagated clocks
``dijon_wdrc_slow.lib``         timing model at 1.08 V, 125 C
``dijon_wdrc_fast.lib``         timing model at 1.32 V, -40 C
``dijon_wdrc.v.gz``             the netlist compressed with gzip, for the
                                committed copy
=============================== ==================================================

Each timing model is written in a session that loads its corner alone.
With both corners loaded, the fast model took the slow clock-to-output and
would hide hold misses at the top level. The models are also written without
the driving cells of the constraints. The chip drives the clocks from its
tree, and a driver at a clock pin would be counted into each arc. The SDC view
keeps the driving cells.

``make release`` builds what is missing and collects the GDS and the views
above, all but the compressed netlist, into ``build/release/``. It adds
``commit.txt``, which holds the commit and any changed tracked file, and
``MANIFEST.sha256`` with the SHA-256 sum of each other file in the folder. The
chip should take the block from such a folder as a whole and check it with
``sha256sum -c MANIFEST.sha256``.

``make read-views`` reads the views once as the chip reads them: the LEF's
pins on their edges and layers with nothing on TopMetal2, both netlists
linked against the kit, and a chip netlist that holds the block as a black
box, timed with each corner's model against the port budgets (54 of 54
items pass on the committed views, r22). Two limits of the models remain.
``write_timing_model`` writes only the late clock-to-output arc, so a chip
hold check on ``m_axis_*`` and ``ring_out_*`` that uses the model is
optimistic by the spread between the early and the late path, and ``VDD``
and ``VSS`` appear in the models as plain input pins. The hold margins of
those ports at the fast corner are +0.383 ns and +0.448 ns (r22).

The LEF, both timing models, the SDC and the compressed netlist are also
committed in ``views/``, written from the final database of r22. The
``rebuilt`` check of sign-off compares each with the copy just built, the
timing models within 1% or 0.5 ps. A rebuild that moves a view fails sign-off
until the committed copy is renewed. The GDS, the netlist with supply
connections and the SPEF files come only from a build.

Outline and pins
----------------

The die is 2,947.68 x 1,855.98 um (5,470,835 um2), long side west to east,
with its origin at the lower left corner (r22). The core is 2,927.52 x
1,833.30 um, inset 10.08 um from the west and east edges and 11.34 um from the
south and north edges. The block draws Metal1 to TopMetal1 and has no shape
on TopMetal2, which is left to the chip. The LEF obstructs Metal1 to TopMetal1
over the whole outline, and chip wiring can cross the block on TopMetal2 only.

The 74 signal pins are 0.2 um wide and reach 0.72 um into the die. The
tables below are generated from the LEF view by ``make pin-table``. They list
the signal pins by edge with their layers and coordinates, and then the supply
straps.

.. include:: pins.rst

Supply grid
-----------

``VDD`` and ``VSS`` are upright TopMetal1 straps, listed above with their
count, width, pitch and first and last centre. They run from y = 11.12 to
1,845.27 um (``VDD``) and from y = 10.71 to 1,844.86 um (``VSS``). Inside the
block they feed the Metal1 rails, and Metal5 straps over the SRAMs reach the
Metal4 supply pins of the SRAMs. The SRAM array supply shares ``VDD``. The
TopMetal2 straps of the chip must cross these pins and connect to them where
they cross.

Sign-off judged the static drop with the block fed only where horizontal
TopMetal2 straps at a 150 um pitch for each net cross its pins, with ``VDD``
at y = 75 + 150 k um and ``VSS`` at y = 150 + 150 k um (k = 0 to 11). This
gives 696 feed points a net. A chip grid with fewer crossings is not covered
by the figures below.

======== =========== ======== =========
net      drop        limit    run
======== =========== ======== =========
``VDD``  0.045%      3%       r22
         (0.542 mV)
``VSS``  0.048%      3%       r22
         (0.571 mV)
======== =========== ======== =========

The drop was judged at the sign-off power of 49.29 mW (standard cells and
SRAMs, typical corner), which averages the whole workload run with the fitting
load. Full load draws 116.3 mW (see Power). Scaled by power alone, the drop on
``VSS`` at full load would be about 0.11%. The drop of the chip grid adds to
these figures.

Clocks
------

``clk`` runs at 8.333 ns and ``ring_clk`` at 40 ns. Scan shift runs both at
40 ns.

After a compute reset the block stays held until ``CONTROL.run`` is set
through the ring. A ring host must therefore be able to set it whenever
``rst_n`` can be asserted.

The port budgets count from the clock edge as it reaches a register inside
the block, not from the edge at the clock pin. The constraints name that
register with ``-reference_pin``. For each clock it is the register whose
arrival lies nearest the mean arrival of all registers of that clock. An
input budget of 3.3 ns thus lets the data reach the pin up to 3.3 ns after
the edge reaches the registers of the block, and a minimum of 0 ns means that
the data must not change before that edge. An output budget of 3.75 ns is the
time from the pin to the next edge at a chip register clocked together with
the registers of the block.

The chip must therefore balance its tree so that the block and the chip
registers on each interface see the edge at the same time. ``clk`` and
``ring_clk`` must reach the block pins earlier than the chip registers by the
insertion delays below. The timing models carry the clock insertion as
minimum and maximum clock tree path arcs of ``clk`` and ``ring_clk``, which a
chip tool can balance against. At the slow corner they state 3.625 and
5.404 ns for ``clk`` and 1.543 and 1.708 ns for ``ring_clk`` (rise, r22),
and the models do not name the pins that set them. Note
that a chip timed with an ideal clock shifts the block's checks by these
arcs rather than by the mean below, so the chip should time the block with
its propagated tree. If the pins were clocked as late as the chip
registers, the registers of the block would see the edge later by the whole
insertion delay. The inputs would need that much more hold, and the outputs
would lose as much of their budget.

Insertion delay from the clock pin to the registers, in ns (r22):

============ ======== ============== ===============
clock        corner   register mean  sign-off mean,
                                     buffer at pin
============ ======== ============== ===============
``clk``      slow     4.290          4.941
``clk``      typical                 3.110
``clk``      fast     1.896          2.072
``ring_clk`` slow     1.643          2.096
``ring_clk`` typical                 1.312
``ring_clk`` fast     0.726          0.862
============ ======== ============== ===============

The register means are those that ``make read-views`` reads on the views,
with the extraction of each corner and the functional constraints read
without their driving cells, as for the timing models. They are the means
by which the constraints choose each clock's reference register, taken over
the registers of the clock. The sign-off means were read with the
``sg13g2_buf_2`` of the constraints driving each clock pin, and they
include the delay of that buffer into the pin load. The typical corner has
no timing model, so it has no register mean.

The port registers lie within 0.105 ns of the mean for ``clk`` and 0.078 ns
for ``ring_clk`` at the slow corner (sign-off, r22). Sign-off timed each port
from the arrival at its port register against the reference, and this spread
is already inside the budgets. The clock pins load the driver of the chip with
0.233 pF (``clk``) and 0.141 pF (``ring_clk``) at the slow corner and 0.189 pF
and 0.117 pF at the fast corner (timing models of r22).

Port budgets
------------

Budgets are the time outside the block, as the constraints set them for the
functional mode ``func`` and the scan shift mode ``shift``:

===================================== ============ ============================ =============================
ports                                 clock        ``func``                     ``shift``
===================================== ============ ============================ =============================
``s_axis_*``                          ``clk``      input delay 3.3 ns,          held by the tester
                                                   minimum 0
``m_axis_*``                          ``clk``      output delay 3.75 ns,        ignored by the tester
                                                   minimum 0
``ring_in_*``                         ``ring_clk`` input delay 18 ns,           held by the tester
                                                   minimum 0
``ring_out_*``                        ``ring_clk`` output delay 18 ns,          ignored by the tester
                                                   minimum 0
``scan_in[6:0]``, ``scan_out[6:0]``   ``clk``      unused                       input and output delay
                                                                                10 ns, minimum 0
``scan_in[7]``, ``scan_out[7]``       ``ring_clk`` unused                       input and output delay
                                                                                10 ns, minimum 0
``rst_n``, ``ring_rst_n``             none         asynchronous, synchronized   held at 1 (released)
                                                   inside
``scan_en``, ``test_mode``            none         held at 0                    held at 1
===================================== ============ ============================ =============================

Ports that a mode holds at a constant are not timed in that mode. The other
ports without a budget are bounded inside the block at 8 ns from or to their
pins, with no hold check, which asks nothing of the chip. The block side of each budget is signed off with 0.25 ns of setup and 0.05 ns of hold
uncertainty and 5% OCV derates, at the slow, typical and fast corners.

Scan chains
-----------

The block has full scan with eight chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by placement (r22):

======= ============ ============
chain   clock        flops
======= ============ ============
0       ``clk``      2,937
1 to 6  ``clk``      2,938 each
7       ``ring_clk`` 472
======= ============ ============

All 21,037 scan flops are on a chain (``make check-final``, r22), and ``make
scan-flush`` shifted zeros, ones and random data through the eight chains of
the netlist of the layout (r22).

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In shift mode
both are held at 1. Each flop then takes its scan input, the clock gates are
open and the reset synchronizers are bypassed. The tester must also hold
``rst_n`` and ``ring_rst_n`` high while the chains shift, because through the
bypass a reset would clear all flops. The constraints have no capture mode
(``scan_en`` low with ``test_mode`` high), and a capture cycle is not signed
off.

In the layout ``scan_out[i]`` is the last flop of chain ``i`` and also
toggles in functional mode. Nothing outside needs to read it there.

Power
-----

Power at the typical corner (1.20 V, 25 C), from the activity of the bench on
the final netlist with the nominal extraction and propagated clocks, with all
pins annotated (``make power``, r22):

=================================== ============== ==========
load                                standard cells SRAMs
=================================== ============== ==========
full, one sample per 576 cycles     93.87 mW       22.40 mW
half, one sample per 1,152 cycles   47.81 mW       3.23 mW
idle, running without input         3.28 mW        0.002 mW
=================================== ============== ==========

Idle standard-cell power is 3.50% of full load, against a bar of 15%, and
half load is 50.93%, against a bar of 60%. The ratios count standard cells
only. The SRAM figures come from the SRAM Liberty files of the kit at the
typical corner and are not judged. Of the flops, 99.44% (20,919) sit behind a
clock gate, against a bar of 90% (``make gated-share-final``, r22).

Physical verification
---------------------

================ =============================================================== =====
check            result                                                          run
================ =============================================================== =====
DRC, main deck   590 rules, no marker, SRAMs as black boxes, density not checked r22
DRC, extra rules main deck and the kit's extra rules, 862 rules, no marker         r22
LVS              11 of 11 items pass, with 318,198 instances, 132,272 nets and   r22
                 76 ports compared and the SRAMs as black boxes
antenna          no net breaks an antenna rule                                   r22
routing          no router violation, open or short                              r22
================ =============================================================== =====

The extra rules are the kit's 272 rules of the maximal deck besides the main
deck, run by ``make drc-extra`` with the SRAMs as black boxes and density not
checked.
