r01: first synthesis of the full design
=======================================

The full RTL of commit ``b66c965`` was synthesized with ``make synth``
(``flow/synth.tcl``: generic synthesis with Booth multipliers and
Kogge-Stone adders, scan flops from the first mapping, the slow-corner
library, ABC mapping for delay). Cell counts are per unit type, all
instances together, with the SRAM macros left out of the area.

================== ========= ================== =========== ============
unit               instances planned cells       cells       area (um2)
================== ========= ================== =========== ============
``wdrc_lane``      8         24,000 to 30,400   64,601      1,069,964
``wdrc_solver``    1         3,500              16,263      384,565
``wdrc_out``       1         400                3,731       38,603
``wdrc_bank64``    4         600                2,636       59,097
``wdrc_async_fifo`` 2        (with ring)        1,314       36,078
``wdrc_regs``      1         (with ring)        873         17,129
``wdrc_ring``      1         1,100 with both    812         12,416
``wdrc_bank32``    4         400                648         19,625
``wdrc_in``        1         400                181         4,783
``wdrc_seq``       1         600                149         2,301
wrappers, glue     \-        \-                 1,012       23,001
total                        about 31,000       92,220      1,667,562
================== ========= ================== =========== ============

The block is three times the estimate of the requirements. Flops decide
it: 21,037 scan flops make 61% of the cell area. Each lane holds 1,537
flops, of which 704 are the energy and spreading accumulators that the
architecture places in the lane (8 channels x 2 x 44 bits), 264 the section's
word registers and the rest the multiplier pipeline, the partial sum, the
spreading queue and the readout. The solver keeps five 16-bit values for each
of the 64 bands (5,120 flops). The planned per-unit figures did not count
these registers.

The locked limits plan 62,000 cells, and the sign-off size check allows 1.5
times that (93,000) in the synthesized netlist, buffers and ties aside.
``signoff run --only size`` on this netlist passes with 92,602 logic cells,
0.4% under the bar::

    pass cells: 92602 cells (at most 93000), buffers and ties aside; 62000 planned
    figures: synth_cells=92612 logic_cells=92602 registers=21037

LANES
-----

``LANES`` stays at 8. Four banks each serve two lanes, and the pass fits
512 cycles only when each lane walks 8 channels of 8 sections. Six lanes
would leave a bank with one lane and stretch the pass to 683 cycles, past the
576-cycle sample interval. A bank gives four accesses to each of two lanes
in every 8-cycle group, so ten lanes would leave two lanes without a bank. The count above
corrects the planned cell figure, not the lane count.

Outline
-------

The floorplan derives the outline from this netlist: 1,972,842 um2 of
standard cells after scan replacement and 919,289 um2 of SRAM give a core of
``A = 5,355,000 um2`` at 54%, so ``W = sqrt(1.6 A)`` = 2,927 um and
``H = W / 1.6`` = 1,830 um. The floorplan rounds it to 2,927.52 x 1,833.30 um
of core on the row and site grid, and a die of 2,947.68 x 1,855.98 um. This
is the trial outline. It is fixed at RTL freeze.
