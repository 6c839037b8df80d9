r08: RTL freeze and the outline
===============================

The RTL is frozen at commit ``1d73dc1``. Its last change gave each loop of
``wdrc_lane`` its own loop variable, which removed the 256 Yosys warnings of
conflicting drivers on the shared one. The netlist that ``make synth`` writes
from the frozen RTL is byte-identical to the one of ``b66c965`` that the
layout runs r04b to r07 were built from (``cmp`` of the two ``synth.v``), so
those stages were kept. ``signoff run --only lock,design,bench,coverage,mutants``
passed on the frozen RTL.

Areas and outline
-----------------

The floorplan sizes the core from the standard-cell area after every flop
has become its mux-scan twin, since that is what is placed. The Yosys area
of the synthesized netlist is given beside it.

============================================== ==============
figure                                         value
============================================== ==============
standard cells, synthesized (Yosys)            1,667,331 um2
standard cells after scan replacement          1,972,842 um2
SRAM macros (4 x 512x64, 4 x 512x32)           919,289 um2
A = (cells + SRAMs) / 0.54                     5,355,798 um2
W = sqrt(1.6 A), H = W / 1.6                   2,927.33 x 1,829.58 um
core, on the site and row grid                 2,927.52 x 1,833.30 um (5,367,022 um2)
die, with the 10 um margin for pins            2,947.68 x 1,855.98 um (5,470,835 um2)
============================================== ==============

From the synthesized area alone, the same formula would give 2,768.40 x
1,730.25 um. The floorplan check in CI holds the core to the formula within
one site and one row.

As a goal for the limits, the die area of the frozen design is
5,470,835 um2 and its core 5,367,022 um2. After freeze an RTL change needs a
reason from a report, a review or a failing test.
