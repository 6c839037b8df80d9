# Dijon-WDRC

Dijon-WDRC is the loudness-model compressor of a hearing-aid DSP. It splits
16-bit samples at 32 kHz into 64 gammachirp channels at half-ERB spacing,
measures band energy over 32-sample frames, solves a loudness model for 64
band gains once per frame, and returns the gain-weighted sum of the channels
exactly 800 cycles after each input. It is one flat IHP SG13G2 hard macro,
`dijon_wdrc`, at 120 MHz with eight SRAM macros, loaded at fitting time
through an 8-bit ring on its own clock.

![Final block by unit](doc/layout_units.png)

The picture is r22's final block drawn by unit (`make pictures`, which also
draws the clock trees in `doc/clock_tree.png` and the global-route demand in
`doc/congestion.png`): each lane in its own colour, the solver, sequencer,
input, output and ring side, and each SRAM labelled with the lanes it
serves. The placement follows the data flow only in part. Samples enter on
the west edge, but the input unit sits near the die's centre, 1.29 mm east
of the `s_axis` pins, beside the ring side and the sequencer. The north
tiles keep each lane beside its banks: lanes 0 to 3 hold 96 to 100% of their
cell area in their tile's quarter, 139 to 279 um from their `bank32` and 288
to 480 um from their `bank64`. The south tiles do so only for `bank64`:
lanes 4 to 7 lie 0 to 170 um from it but 602 to 759 um from their `bank32`,
since the solver (16,257 cells) fills the band between the two south
`bank32` macros, and they keep 45 to 80% of their area in their quarters.
Samples do not leave east either: the output unit and its sum tree sit just
north of the die's centre, where the eight partial sums meet, 1.46 mm west
of the `m_axis` pins, and the ring side sits south of the centre, 1.19 mm
from its pins on the north edge. The placer has no regions or fences, so
connectivity and timing alone decide this (figures from
`build/pictures/layout_units.txt`, r22).

**Status: signed off (r22).** The solver change of `257bc38`, which makes
a clear of `run` during a solve's read-back write leave words 496 to 511 and
`SOLVE_INFO` describing the same solve, needed a new layout. Run r22 built
it from a clean clone of `257bc38` with an empty build folder (flow and
constraints of r15) in 2 h 36 min, and `signoff run --record` on that build
at `de5593a` (the bench's new tests and the views included, nothing that
feeds the layout) printed SIGNOFF PASS (31 checks, the lock compared, the
record written). Every own check passed on it: reset-xcheck, power-intent,
scan-flush (8 of 8 chains), power (idle 3.50%, half load 50.93%),
gated-share-final (99.44%), check-final (49 of 49, after the outline
check's fix in `a5864c4`) and read-views (54 of 54). The hand-off views in
`views/` are r22's. The kit's extra DRC rules found no marker on r22's
final GDS (`make drc-extra`, 862 rules, 4,773 s).

**Release 1.0: `e2e7d5f` (run r23).** `make signoff release RELEASE=1` from
a clean clone of `e2e7d5f` with an empty build folder rebuilt r22's block
in 2 h 49 min, equal to it from synthesis to the views (dates in the GDS
and SPEF headers aside), printed SIGNOFF PASS at the release bars (32
checks; every figure recorded in `runs/signoff.csv` measured again and
equal; `rebuilt` holds the committed views equal to the rebuild), passed
every own check and wrote the manifest `runs/r23_MANIFEST.sha256`
(runs/r23_release_1_0.rst).

## Targets and results

Figures of the final block come from run r22: a clean clone of `257bc38`
(its layout stages and constraints as in r15, its views written as since
r19), built with an empty build folder and signed off (1.6d) with `--record` at
`de5593a` (runs/r22_solver_read_back.rst). The own checks ran on the same
build at `de5593a`, check-final again at `5c97036`. The release run r23
(`e2e7d5f`) rebuilt the same block and measured every recorded figure and
every own check's reading again, equal.

| target | specification | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 8.333 ns | setup WNS +0.136 ns | `signoff` slack, r22 |
| hold, both modes, every corner | no violation | met, worst +0.043 ns at the fast corner | `signoff` slack, r22 |
| slew, capacitance, fanout | 1.5 ns on every net, the kit's limits, fanout 8 | met; nearest its limit an SRAM data input at 0.580 of 0.595 ns, an SRAM output at 55.4 of 64 fF, fanout 8 | `signoff` electrical, r22 |
| clock slew at register pins | 150 ps, typical corner | met, worst 101.5 ps | `signoff` clocks, r22 |
| sample interval at full load | at most 576 cycles | 576 | bench `workload`, goal passes |
| latency, input to output register | exactly 800 cycles | 800 in every run (min and max) | bench, goals pass |
| outputs against the bit-exact model | every output | every output of all runs, on the RTL, the synthesized and the final netlist | `signoff` bench and gatesim, r22 |
| final netlist against the RTL | equal | rtl: 26 of 26 outputs, 21,213 of 21,251 register next states proved, the rest in 64 random runs with no difference; equiv with the synthesized netlist | `signoff` rtl and equiv, r22 |
| gains of frame f from frame f+2 | at full load, 8 iterations | met, each solve 16,122 of 18,432 cycles | bench `workload`; solver unit bench |
| flat-fit response, 200 Hz to 8 kHz | stated in the specification | -1.82 dB, ripple 0.024 dB | `make model-report` |
| gain ripple, 48.7 Hz tone | filtered by a 20 ms low-pass | 0.10 dB | `make model-report` |
| mutants | 85% of 30, 70% of 20 | 90%, 80% | `signoff` mutants, r22 |
| power intent | clock gates and operand isolation | both checks pass; mutants 15 and 99 fail them as sign-off faults | `make power-intent`, `signoff` faults, r22 |
| coverage | 90% of lines and branches | 98.8%, 98.4% | `signoff` coverage, r22 |
| cells in the synthesized netlist | 185,000 planned, 277,500 allowed | 92,537 logic cells (estimate in the requirements 31,000) | `signoff` size, r22 |
| starting utilization | 54% | 53.9% | floorplan check |
| outline at RTL freeze | die at most 5,470,836 um2 | core 2,927.52 x 1,833.30 um, die 2,947.68 x 1,855.98 um (5,470,835 um2) | r08, goal passes |
| final cells and utilization | | 132,104 cells, 2.541 mm2, 64.5% of the core with the macros | `signoff` placement, r22 |
| timing exceptions | each with a reason | 17, covering 788 of 100,733 timed endpoints | `signoff` exceptions, r22; specification |
| flops behind clock gates | at least 90% | 99.44% (20,919 of 21,037) on the final block | `make gated-share-final`, r22 |
| idle power / full load | at most 15% | 3.50% (3.28 of 93.87 mW, standard cells, typical corner, extracted) | `make power`, r22 |
| half-load power / full load | at most 60% | 50.93% (47.81 of 93.87 mW); SRAMs 22.40 mW at full load, not judged | `make power`, r22 |
| static IR drop | 3% per rail | 0.045% on VDD, 0.048% on VSS, fed at the 696 points a net where 150 um TopMetal2 straps cross the TopMetal1 pins | `signoff` ir, r22 |
| LVS | clean | 11 of 11 items pass, SRAMs as black boxes | `signoff` lvs, r22 |
| DRC | clean | 0 markers with the main deck (590 rules); 0 markers with the kit's extra rules besides it (862 rules in all) | `signoff` drc and `make drc-extra`, r22 |
| antennas | clean | no violation | `signoff` antenna, r22 |
| router rules, opens, shorts | clean | no marker, no open or short | `signoff` routing, r22 |
| scan chains | every chain flushes | 8 of 8 chains | `make scan-flush`, r22 |

## Closed and open

Closed:

- Specification (`doc/plan.rst`), interface note (`doc/interface.rst`) and
  review table (`doc/design_review.rst`).
- Bit-exact model (`model/`) and its vectors (`tests/cases/`).
- RTL of every unit at full size (`rtl/`), frozen at `1d73dc1` (r08), with
  two changes since: the write mask of `wdrc_regs` holds one register for its
  high half and constants for its low half (`6126978`), for the rtl check,
  and the solver counts a solve once its weights are computed and always
  finishes its read-back write of words 496 to 511 (`257bc38`), for a failing
  test: a clear of `run` during that write had left the words partly written
  while `SOLVE_INFO` counted no solve. After freeze an RTL change needs a
  reason from a report, a review or a failing test.
- Self-checking bench (`tb/`), with mutants and coverage above their bars in
  CI, and runs for full load, half load and idle that give the activity for
  power. The cases run replays the full-scale tone case whole, so band
  energies up to 2^41.9 set checked outputs (an accumulator cut to 40 bits
  fails it, `tests/faults/energy_40_bits.patch`), and bisects a clear of
  `run` around the end of a solve to check `SOLVE_INFO` against words 496 to
  511. Its four runs take 25.1 s of CPU one after another (cases 20.2 s) with
  a layout running on other cores, and sign-off read 16.9 s and 23.0 s
  (`rtl_simulation_s`) in two runs under load, within the 40 s that keeps gatesim and mutants quick,
  since every wait in it is a constant delay.
- Constraints by mode (`constraints/`) and the flow to a final database and
  GDS (`flow/`): synthesis, scan, floorplan, power grid, placement, clock
  tree with latency balance, hold chains, global and detailed route, antenna
  repair, fill, two ECO rounds on extracted parasitics, the GDS stream and
  the hand-off views.
- The hand-off views of the final block: GDS (`make gds`), and the LEF,
  netlist with and without supplies, nominal SPEF for power, slow and fast
  SPEF (capacitance 12% up and down) and Liberty at the slow and fast
  corners, each corner's model from a session of its own and without the
  constraints' driving cells (`make views`), collected with their SHA-256
  sums by `make release`. The LEF, both Liberty models, the SDC and the
  compressed netlist are committed in `views/`, and sign-off's `rebuilt`
  check holds every rebuild to them; those of r22 were committed from its
  build, and r23's clean rebuild wrote them again byte for byte. `make read-views` reads each view as the chip reads it and is an
  own check of `make signoff` (54 of 54 on r22's views).
- Integration notes (`doc/integration.rst`): views, outline and pin table,
  supply grid and drop, clock insertion delays, port budgets, scan chains,
  power, and physical verification, each figure with its run.
- Pictures of the final block by unit, of its clock trees and of its
  global-route demand (`make pictures`).
- The static drop is judged with the block fed only where the chip's
  TopMetal2 straps, assumed at a 150 um pitch for each net, cross its
  TopMetal1 pins (`signoff/ir_sources.toml`, written by `make ir-sources`
  and compared with the grid in CI).
- The project's own checks, each seen to fail on a bad input: the four-state
  reset simulation in Icarus (`make reset-xcheck`), the scan-shift flush of
  the layout's netlist (`make scan-flush`), power at three loads with the two
  ratios (`make power`), the gating share (`make gated-share-final`) and the
  floorplan, utilization and scan check (`make check-final`). Flat timing
  across a hierarchy does not apply, since the block is flat.

Open:

- Sign-off leaves out the kit's extra DRC rules (`decks.extra_rules =
  false` in `signoff/dijon_wdrc.toml`), as a release of a block over 10,000
  cells does, so `make drc-extra` runs them on their own through `signoff
  run --only drc` with `signoff/extra_rules.toml`. They found no marker on
  r12's final GDS (r13), on r15's (r18) and on r22's (862 rules in the
  main deck's three parts and the maximal deck's six, 4,773 s at four
  threads). The SRAMs are black boxes there and density is not checked.
- After a clear of `run` in a block with nothing in flight, `STATUS.held`
  rises in the first cycle, falls again briefly while the solver takes its
  cancel through an empty realignment, and rises for good four cycles after
  the clear (seen on the bench's clears with a scratch monitor). The ring's bank accesses that the first
  pulse admits meet no solver access, since the solver only turns its band
  registers then, but a host that polls `held` can see it fall once.
- A clear of `run` does not stop the solver's log pipeline, so after a
  clear that cuts a solve's band-sum readout or snapshot, the values still
  in it turn the scratch or level ring once the cancel's realignment has
  ended, and the solver idles with that ring off its start. The next
  restart realigns before it uses the rings, so no data is affected; only
  its time grows, within the bound that the interface note (Registers)
  gives.
- r22's worst setup path (+0.136 ns) runs from the solver's bank request
  (`u_solver.g_group[0].request_reg`) to `bank64_0`'s data register, through
  a hold delay cell (0.68 ns); the next four (+0.277 to +0.301 ns) end at
  `bank64_1`'s clock gate (from lane 3's bank request), at another
  `bank64_0` data register and at lane 6's spreading accumulators. Hold is closest at the SRAM data pins (+0.043 ns).
  Excerpts are in `runs/r22_worst_paths.txt`; the RTL is frozen, so no
  register was duplicated or moved.
- The flow's own hold reading in the first ECO round (-0.414 ns in r22) is
  taken before its hold chains are routed; sign-off reads hold met.
- Sign-off's own power figure (49.29 mW, r22) averages the whole workload
  run, fitting load included; `make power` judges the traffic window.
- The power grid draws Metal5 only over the SRAMs, not across the core as the
  plan says, because pdngen dropped the rails' vias with full-width Metal5
  straps (r04).
- The block is three times the requirements' estimate of 31,000 cells
  (r01). The limits now plan 185,000 cells, about twice r01's count.
- Mutants survive the sign-off's draw with reasons in r03 and r16 (the same
  seven in r22: 15, 19, 25, 91, 92, 99 and 102). Mutants 15 and 99 break
  only clock gating and operand isolation, which the design bench cannot
  see; `make power-intent` catches both, and sign-off plants them as faults,
  but its own mutant runs still count them as survivors. Mutant 92 (r16)
  lets the ring side reopen without the compute side's flush handshake,
  which no run of the bench can show at the clock phases it uses.
- A full-load solve with eight iterations takes 16,122 of 18,432 cycles
  (12.5% margin), bound by the once-per-sample bank window for its table
  reads. A solve dropped as late is therefore not reached by any run of the
  bench.
- The clock tree reaches about 4.9 ns of latency (slow corner, r22), set by
  the solver's state registers behind two gates, and its gated branches draw
  about a third of the standard-cell power at full load.
- SRAM clock pins are kept out of the latency balance (`doc/plan.rst`,
  Clock tree) rather than balanced against their capture registers: at the
  slow corner each SRAM clock arrived 0.18 to 0.49 ns ahead of the registers
  that capture its read data on r12's global route
  (`flow/report_corners.tcl`), which adds to the read path's slack and to
  the hold margin of the SRAM inputs. This was not read again on r22.
- The coarse clock gates (one per lane, bank wrapper, solver and ring
  parser) are the first sinks of the clock tree, but no flow step pulls them
  toward the root: the placer puts each beside the registers it gates.
- r22's global route has no GCell over capacity (`doc/congestion.png`,
  `make pictures`). The grid that the final database keeps after antenna
  repair and the ECO rounds, which had two GCells one track over on r15,
  was not read on r22. Detailed routing is clean (`signoff` routing, r22).
- `make pictures` finds the unit of a named cell from its name, but 71,134
  of r22's 92,547 synthesized cells have no name from the RTL, and their
  unit is inferred from their connections in `synth.v`. Against a scratch
  synthesis that kept scope names, 99.88% of r15's were assigned right, and
  the 87 misses were glue logic; that comparison was not repeated on r22.
- The timing models hold only the late clock-to-output arc
  (`write_timing_model`), so a chip hold check on `m_axis_*` and
  `ring_out_*` made with them is optimistic by the spread between early and
  late paths; the block's own hold margins there are +0.383 and +0.448 ns at
  the fast corner (`make read-views`, r22). The supplies appear in the
  models as plain inputs.
- The placement keeps the south lanes away from their `bank32` and the input
  and output units near the die's centre (see the picture above); the placer
  has no regions.
- The integration notes (`doc/integration.rst`) give r22's figures where
  sign-off, the own checks and the views give them; their clock insertion
  table was computed on r15 by hand and not again on r22.

## Using the repository

The project needs the installed `signoff` command (the sign-off), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, with
the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make -j2 ci` | the test command: model check, regeneration check of the vectors, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the power-intent check, flow through placement, floorplan and scan check and its failure on a damaged copy (`check-bad`), gating share, `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make tree cts global_route route eco` | clock tree and balance, repair, global route, detailed route, two ECO rounds into `eco1.odb` and `final.odb` |
| `make gds views` | the GDS, and the LEF, netlist, SPEF, SDC and per-corner Liberty views in `build/views/` |
| `make signoff` | rebuilds what is missing, runs `signoff run signoff/dijon_wdrc.toml` in full and the own checks; `SIGNOFF_STAGE=route` judges `route.odb` instead of `final.odb` |
| `make signoff RELEASE=1` | the same at the release bars (`signoff run --release`): the record in `runs/signoff.csv` is compared, and no check, own ones included, may stay open on `signoff/pending` |
| `make power-intent` | the lanes' clock gates and operand isolation checked by assertions bound into the RTL, on the `workload` and `ring_rules` runs |
| `make exceptions` | the endpoints that each timing exception covers on the judged block, by mode |
| `make worst-paths` | excerpts of the last sign-off run's worst setup and hold paths |
| `make release` | collects the GDS and every view of the final database into `build/release/` with `MANIFEST.sha256` and `commit.txt` |
| `make pictures` | the unit, clock-tree and congestion pictures of the final database into `build/pictures/` |
| `make read-views` | reads the views as the chip would (LEF pins and edges, no TopMetal2, both netlists linked, a chip netlist with the block as a black box at each corner, the timing models' arcs against the port budgets); `make read-views-bad` shows each of its checks failing on damaged copies |
| `make pin-table` | the pin table of the integration notes (`doc/pins.rst`) from the LEF view |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, through `signoff run --only drc` (hours) |
| `make model-report` | the flat-fit and 50 Hz figures of the specification |

`build/` may be a link to a folder elsewhere. A stage is redone when a source's content changes, not its date (checksums under `build/flow/sources`). Run records are in `runs/`.
