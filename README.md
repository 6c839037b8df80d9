# Dijon-WDRC

Dijon-WDRC is the loudness-model compressor of a hearing-aid DSP. It splits
16-bit samples at 32 kHz into 64 gammachirp channels at half-ERB spacing,
measures band energy over 32-sample frames, solves a loudness model for 64
band gains once per frame, and returns the gain-weighted sum of the channels
exactly 800 cycles after each input. It is one flat IHP SG13G2 hard macro,
`dijon_wdrc`, at 120 MHz with eight SRAM macros, loaded at fitting time
through an 8-bit ring on its own clock.

![Final block by unit](doc/layout_units.png)

The picture is r15's final block drawn by unit (`make pictures`, which also
draws the clock trees in `doc/clock_tree.png` and the global-route demand in
`doc/congestion.png`): each lane in its own colour, the solver, sequencer,
input, output and ring side, and each SRAM labelled with the lanes it
serves. The placement follows the data flow only in part. Samples enter on
the west edge, and the input unit sits at the west mouth of the channel
between the bank stacks, as near the `s_axis` pins as the west stack allows.
The north tiles keep each lane beside its banks: lanes 0 to 3 hold 95 to
100% of their cell area in their tile's quarter, 168 to 272 um from their
`bank32` and 283 to 477 um from their `bank64`. The south tiles do not. The
solver (16,277 cells) fills the band between the two south `bank32` macros,
and lanes 4 to 7 move north into the channel that the specification gives to
the solver, keeping 44 to 82% of their area in their quarters, 602 to 822 um
from their `bank32`. Samples do not leave east either: the output unit and
its sum tree sit at the die's centre, where the eight partial sums meet,
1.3 mm from the `m_axis` pins, and the ring side sits beside the solver,
1.2 mm south of its pins. The placer has no regions or fences, so connectivity and timing
alone decide this (figures from `build/pictures/layout_units.txt`, r15).

**Status: signed off at the release bars; the release run of 1.0 (r21) not yet ended.** Run r15
rebuilt the block from a clean checkout of `0e1ab20` (every net held to
1.5 ns, both resets held released in `shift`, crossings bounded from their
named registers), and its `signoff run --record` printed SIGNOFF PASS (29
checks, the lock compared). With those figures committed, `make signoff
RELEASE=1` on the same build at `299d44f` (r17) printed SIGNOFF PASS at the
release bars (31 checks: the lock, the record and the two power-intent
faults included), and every own check passed: reset-xcheck, power-intent,
scan-flush (8 of 8 chains), power (idle 3.36%, half load 50.83%),
gated-share-final (99.44%) and check-final (49 of 49). The kit's extra DRC
rules, which a release of this size leaves out, found no marker on r15's
final GDS (r18). The
hand-off views are committed in `views/` and a clean rebuild at 12 threads
repeated r15's layout and views exactly (r20). The release run of 1.0, one
`make signoff release RELEASE=1 THREADS=12` from a clean checkout of
`e405f25` (r21), rebuilt the block equal to r15 in every file, and its
sign-off's `rebuilt` check held the rebuilt views equal to `views/`; its
verdict, own checks and manifest were not yet in when this was written, so
release 1.0 is not declared.

## Targets and results

Figures of the final block come from run r15: RTL `6126978`, flow and
constraints `0e1ab20`, built in one `make signoff` from a clean checkout
with an empty build folder and signed off (1.6d) with `--record`
(runs/r15_transition_limit.rst); r17 judged the same build at the release
bars with equal figures (runs/r17_release_mode.rst). Rows marked r11 were read from r11's
reports, on the same RTL.

| target | specification | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 8.333 ns | setup WNS +0.154 ns | `signoff` slack, r15 |
| hold, both modes, every corner | no violation | met, worst +0.038 ns at the fast corner | `signoff` slack, r15 |
| slew, capacitance, fanout | 1.5 ns on every net, the kit's capacitance limits, fanout 8 | met; worst 1.495 ns, SRAM pins 46.8 of 64 fF, fanout 8 | `signoff` electrical, r15 |
| clock slew at register pins | 150 ps, typical corner | met, worst 125.5 ps | `signoff` clocks, r15 |
| sample interval at full load | at most 576 cycles | 576 | bench `workload`, goal passes |
| latency, input to output register | exactly 800 cycles | 800 in every run (min and max) | bench, goals pass |
| outputs against the bit-exact model | every output | every output of all runs, on the RTL, the synthesized and the final netlist | `signoff` bench and gatesim, r15 |
| final netlist against the RTL | equal | rtl: 26 of 26 outputs, 21,214 of 21,251 register next states proved, the rest in 64 random runs with no difference; equiv with the synthesized netlist | `signoff` rtl and equiv, r15 |
| gains of frame f from frame f+2 | at full load, 8 iterations | met, each solve 16,122 of 18,432 cycles | bench `workload`; solver unit bench |
| flat-fit response, 200 Hz to 8 kHz | stated in the specification | -1.82 dB, ripple 0.024 dB | `make model-report` |
| gain ripple, 48.7 Hz tone | filtered by a 20 ms low-pass | 0.10 dB | `make model-report` |
| mutants | 85% of 30, 70% of 20 | 90%, 80% | `signoff` mutants, r15 |
| power intent | clock gates and operand isolation | both checks pass; mutants 15 and 99 fail them as sign-off faults | `make power-intent`, r16 |
| coverage | 90% of lines and branches | 98.8%, 98.4% | `signoff` coverage, r15 |
| cells in the synthesized netlist | 185,000 planned, 277,500 allowed | 92,621 logic cells (estimate in the requirements 31,000) | `signoff` size, r15 |
| starting utilization | 54% | 53.9% | floorplan check |
| outline at RTL freeze | die at most 5,470,836 um2 | core 2,927.52 x 1,833.30 um, die 2,947.68 x 1,855.98 um (5,470,835 um2) | r08, goal passes |
| final cells and utilization | | 130,130 cells, 2.512 mm2, 63.9% of the core | `signoff` placement, r15 |
| timing exceptions | each with a reason | 17, covering 786 of 100,732 timed endpoints | `signoff` exceptions, r15; specification |
| flops behind clock gates | at least 90% | 99.44% (20,919 of 21,037) on the final block | `make gated-share-final`, r15 |
| idle power / full load | at most 15% | 3.36% (3.11 of 92.61 mW, standard cells, typical corner, extracted) | `make power`, r15 |
| half-load power / full load | at most 60% | 50.83% (47.08 of 92.61 mW); SRAMs 22.40 mW at full load, not judged | `make power`, r15 |
| static IR drop | 3% per rail | 0.107% on VDD, 0.046% on VSS, fed at the 696 points a net where 150 um TopMetal2 straps cross the TopMetal1 pins | `signoff` ir, r15 |
| LVS | clean | 11 of 11 items pass, SRAMs as black boxes | `signoff` lvs, r15 |
| DRC | clean | 0 markers with the main deck (590 rules); 0 markers with the kit's extra rules (maximal deck, 272 rules) on r15's final GDS | `signoff` drc, r15; `make drc-extra`, r18 |
| antennas | clean | no violation | `signoff` antenna, r15 |
| router rules, opens, shorts | clean | no marker, no open or short | `signoff` routing, r15 |
| scan chains | every chain flushes | 8 of 8 chains | `make scan-flush`, r15 |

## Closed and open

Closed:

- Specification (`doc/plan.rst`), interface note (`doc/interface.rst`) and
  review table (`doc/design_review.rst`).
- Bit-exact model (`model/`) and its vectors (`tests/cases/`).
- RTL of every unit at full size (`rtl/`), frozen at `1d73dc1` (r08), with
  one change since: the write mask of `wdrc_regs` holds one register for its
  high half and constants for its low half (`6126978`), for the rtl check.
  After freeze an RTL change needs a reason from a report, a review or a
  failing test.
- Self-checking bench (`tb/`), with mutants and coverage above their bars in
  CI, and runs for full load, half load and idle that give the activity for
  power. Its four runs take 18.7 s of CPU on a quiet machine (21.9 s in a
  sign-off run under load), within the 40 s that keeps gatesim and mutants
  quick, since every wait in it is a constant delay.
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
  check holds every rebuild to them. Each view was read once as the chip
  reads it (`make read-views`, r19).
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
  run --only drc` with `signoff/extra_rules.toml` (about 5 h). They found no
  marker on r12's final GDS (r13) and on r15's (r18: the main deck's three
  parts and the 272 rules of the maximal deck, 18,828 s). The SRAMs are
  black boxes there and density is not checked.
- r15's five worst setup paths (+0.154 to +0.187 ns) start at lane 7's
  A-stage select (`a_filter_reg`), a single `sg13g2_sdfrbpq_1` that drives
  the accumulate muxes of the whole lane; r12's worst ended at lane 4's
  coarse clock gate behind a weak `sg13g2_nand4_1`, which the transition
  limit repaired. Hold is closest at the `bank64` data and mask pins
  (+0.038 ns). Excerpts and what would move each are in r15's record; the
  RTL is frozen, so no register was duplicated or moved.
- The flow's own hold reading in the first ECO round (-0.435 ns in r15) is taken
  before its hold chains are routed; sign-off reads hold met.
- Sign-off's own power figure (48.61 mW, r15) averages the whole workload run,
  fitting load included; `make power` judges the traffic window.
- The power grid draws Metal5 only over the SRAMs, not across the core as the
  plan says, because pdngen dropped the rails' vias with full-width Metal5
  straps (r04).
- The block is three times the requirements' estimate of 31,000 cells
  (r01). The limits now plan 185,000 cells, about twice r01's count.
- Mutants survive the sign-off's draw with reasons in r03 and r16. Mutants 15
  and 99 break only clock gating and operand isolation, which the design
  bench cannot see; `make power-intent` catches both, and sign-off plants
  them as faults, but its own mutant runs still count them as survivors.
  Mutant 92 (r16) lets the ring side reopen without the compute side's flush
  handshake, which no run of the bench can show at the clock phases it uses.
- A full-load solve with eight iterations takes 16,122 of 18,432 cycles
  (12.5% margin), bound by the once-per-sample bank window for its table
  reads.
- The clock tree reaches about 4.7 ns of latency, set by the solver's state
  registers behind two gates, and its gated branches draw about a third of
  the standard-cell power at full load. Enables launched deep in a gated
  branch and captured at a gate near the root lose that latency, which is
  where the last setup misses sit.
- SRAM clock pins are kept out of the latency balance (`doc/plan.rst`,
  Clock tree) rather than balanced against their capture registers: at the
  slow corner each SRAM clock arrives 0.18 to 0.49 ns ahead of the registers
  that capture its read data (r12, global route, `flow/report_corners.tcl`),
  which adds to the read path's slack (worst 0.877 ns there) and to the hold
  margin of the SRAM inputs.
- The coarse clock gates (one per lane, bank wrapper, solver and ring
  parser) are the first sinks of the clock tree, but no flow step pulls them
  toward the root: the placer puts each beside the registers it gates.
- Release 1.0 is not declared. Its run, r21 (one `make signoff release
  RELEASE=1 THREADS=12` from a clean checkout of `e405f25` with an empty
  build folder, started at 14:49), rebuilt the block equal to r15 in every
  file by 19:58 (5 h 9 min on a machine running 1.2 to 1.5 times slower than
  for r20), and by 20:43 28 of the sign-off's check groups had passed, the
  lock and `rebuilt` among them; the rtl, goals, faults and record checks,
  the own checks and `make release` had not ended when this was written
  (runs/r21_release_1_0.rst). At this pace the whole run takes
  about 6 h 40 min.
- The global route that the final database keeps (after antenna repair and
  the ECO rounds) has two GCells one track over their capacity, on Metal2
  and Metal3 in the solver's band south of the die's centre
  (`doc/congestion.png`); the flow's own report reads the grid before that
  repair and prints no overflow. Detailed routing is clean there (`signoff`
  routing, r15).
- `make pictures` finds the unit of a named cell from its name, but 71,218
  of the 92,621 synthesized cells have no name from the RTL, and their unit
  is inferred from their connections in `synth.v`. Against a scratch
  synthesis that kept scope names (same netlist otherwise), 99.88% of them
  were assigned right, and the 87 misses are glue logic.
- The timing models hold only the late clock-to-output arc
  (`write_timing_model`), so a chip hold check on `m_axis_*` and
  `ring_out_*` made with them is optimistic by the spread between early and
  late paths; the block's own hold margins there are +0.396 and +0.501 ns at
  the fast corner (r19). The supplies appear in the models as plain inputs.
- The placement keeps the south lanes away from their banks and the output
  unit in the die's centre (see the picture above); the placer has no
  regions.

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
