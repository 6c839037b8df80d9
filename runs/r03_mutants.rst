r03: mutants
============

``signoff run signoff/dijon_wdrc.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. On commit ``b66c965`` the bench caught
26 of 30 and 16 of 20 (bars 85% and 70%) in 371 s, with eight survivors.

A bit of one lane's spreading accumulator, inverted, survived because every
run kept the spreading sums above 10^5, where the 7-bit logarithm cannot see
a change of 32. The run ``quiet_bands`` (commit ``6725eca``) drives one frame
of an 8 kHz tone with a fast solver setting, so bands far from the tone end
their last iteration with sums near 160, and the bench reads back the solved
weights of all 64 bands (words 496 to 511). The mutant now moves band 26's
smoothed gain by 990 and fails ``cases``::

    band 26 applied weights in word 506 of bank64_1 read 0x3510332f00e00000,
    expected 0x24eb239c00f00000

The other survivors were worked through against the RTL and the
specification. None of them changes a port in a way the specification
defines:

======= ================================================ ==========================================
mutant  change                                           why no port shows it
======= ================================================ ==========================================
15      lane readout refresh held on                     keeps the lane clock running, every flop
                                                         reloads the value it holds
99      idle slots issue products                        they land in the filter accumulator after
                                                         R has taken it, and the next group's first
                                                         product discards them
26      ``energy_pick`` without reset                    reloaded on the first lane clock, and the
                                                         cleared flags hide it until then
91      solver ``pending`` without reset                 read only with a frame request, which needs
                                                         a restart, which clears it
102     readout group limit stuck                        the readout ends within three cycles, and a
                                                         new read needs five
20      lane 7 counts filter products as spreading work  ends a broadcast 4 cycles later in some
                                                         iterations; every solve still ends on the
                                                         same cycle, and no bound is specified
92      ring side's compute-up flag stuck                after a compute reset of 1 or 2 cycles the
                                                         ring side reopens one cycle earlier, inside
                                                         the window the interface note leaves open
======= ================================================ ==========================================

Mutants 15 and 99 break power intent only (clock gating and operand
isolation), which the power runs judge and no functional port can show. For
all seven, the values of ``m_axis`` and ``ring_out`` in every cycle of all
four runs, hashed on the tool's own mutated netlists, equal those of the
unmutated design.

======= ============== ============== =========
commit  all modules    control logic  time
======= ============== ============== =========
b66c965 26 of 30       16 of 20       371 s
6725eca 27 of 30       16 of 20       432 s
======= ============== ============== =========
