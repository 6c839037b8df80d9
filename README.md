# Dijon-WDRC

Dijon-WDRC is the loudness-model compressor of a hearing-aid DSP. It splits
16-bit samples at 32 kHz into 64 gammachirp channels at half-ERB spacing,
measures band energy over 32-sample frames, solves a loudness model for 64
band gains once per frame, and returns the gain-weighted sum of the channels
exactly 800 cycles after each input. It is one flat IHP SG13G2 hard macro,
`dijon_wdrc`, at 120 MHz with eight SRAM macros, loaded at fitting time
through an 8-bit ring on its own clock.

![Routed block](doc/layout_routed.png)

The picture is the routed block of run r07 (`flow/picture.py` on
`route.def`): the four 512x64 banks in two stacks across the middle, the
512x32 banks on the north and south edges, standard and fill cells in blue.

**Status: not signed off.** The block is placed, clock-tree synthesized and
routed at full size, with a GDS, and the RTL is frozen at `1d73dc1`. Every
check of `signoff` has run on the routed database `route.odb` of run r07,
and its misses stand in `signoff/pending`: setup (-2.75 ns on long
lane-to-bank nets), hold (-0.08 ns), slew and capacitance, clock slew, two
antenna nets, the rtl check and the record. The ECO stage meant to mend the
timing misses had not finished when these figures were taken.

## Targets and results

Figures of the routed block come from run r07: RTL `1d73dc1`, flow
`096b008`, database `build/flow/route.odb`, sign-off 1.6d.

| target | specification | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 8.333 ns | setup WNS -2.752 ns, 432 of 43,296 endpoints (TNS -79.97 ns), lane requests to the bank64 address registers | `signoff` slack, r07 |
| hold, both modes, both corners | no violation | func -0.050 ns (5 endpoints slow, 19 fast), shift -0.077 ns at the chain heads (25 fast); port registers within 0.05 ns of the mean arrival | `signoff` slack, r07 |
| sample interval at full load | at most 576 cycles | 576 | bench `workload`, goal passes |
| latency, input to output register | exactly 800 cycles | 800 in every run (min and max) | bench, goals pass |
| outputs against the bit-exact model | every output | every output of all runs, on the RTL, the synthesized and the routed netlist | `signoff` bench and gatesim, r07 |
| gains of frame f from frame f+2 | at full load, 8 iterations | met, each solve 16,122 of 18,432 cycles | bench `workload`; solver unit bench |
| flat-fit response, 200 Hz to 8 kHz | stated in the specification | -1.82 dB, ripple 0.024 dB | `make model-report` |
| gain ripple, 48.7 Hz tone | filtered by a 20 ms low-pass | 0.10 dB | `make model-report` |
| mutants | 85% of 30, 70% of 20 | 90%, 80% | `signoff` mutants, r07 |
| coverage | 90% of lines and branches | 98.8%, 98.4% | `signoff` coverage, r07 |
| cells in the synthesized netlist | 62,000 planned, 93,000 allowed | 92,602 logic cells (estimate in the requirements 31,000) | `signoff` size |
| starting utilization | 54% | 53.9% | floorplan check |
| outline at RTL freeze | 1.6:1 from the synthesized area | core 2,927.52 x 1,833.30 um, die 2,947.68 x 1,855.98 um (5,470,835 um2) | r08 |
| flops behind clock gates | at least 90% | 99.44% (20,919 of 21,037) on the routed block | `make gated-share-final`, r07 |
| idle power / full load | at most 15% | 3.35% (3.07 of 91.60 mW, standard cells, typical corner, extracted) | `make power`, r07 |
| half-load power / full load | at most 60% | 50.87% (46.60 of 91.60 mW); SRAMs 22.40 mW at full load, not judged | `make power`, r07 |
| static IR drop | 3% per rail | 0.053% on VDD, 0.052% on VSS, fed over all 58 TopMetal1 pin shapes (the 150 um feed pattern of the plan is not set up yet) | `signoff` ir, r07 |
| LVS | clean | 11 of 11 items pass | `signoff` lvs, r07 |
| DRC | clean | not judged: the run had not ended (one of six parts of the extra rules finished, with no marker) | `signoff` drc, r07 |
| antennas | clean | 2 nets on Metal4 at ratios 404 and 366 (limit 200) | `signoff` antenna, r07 |
| router rules, opens, shorts | clean | no marker, no open or short; 8.34 m of wire, 922,704 vias | `signoff` routing, r07 |
| scan chains | every chain flushes | 8 of 8 chains, lengths 2,937 to 2,938 and 472 | `make scan-flush`, r07 |

## Closed and open

Closed:

- Specification (`doc/plan.rst`), interface note (`doc/interface.rst`) and
  review table (`doc/design_review.rst`).
- Bit-exact model (`model/`) and its vectors (`tests/cases/`).
- RTL of every unit at full size (`rtl/`), frozen at `1d73dc1` (r08). After
  freeze an RTL change needs a reason from a report, a review or a failing
  test.
- Self-checking bench (`tb/`), with mutants and coverage above their bars in
  CI, and runs for full load, half load and idle that give the activity for
  power.
- Constraints by mode (`constraints/`) and the flow to a routed database and
  GDS (`flow/`): synthesis, scan, floorplan, power grid, placement, clock
  tree with latency balance, hold chains, global and detailed route, antenna
  repair, fill, the GDS stream and the hand-off views.
- The hand-off views of the routed block: GDS (`make gds`), and the LEF,
  netlist, SPEF, SDC and Liberty at the slow and fast corners, each corner's
  model from a session of its own (`make views`), written from `route.odb`.
- The project's own checks, each seen to fail on a bad input: the four-state
  reset simulation in Icarus (`make reset-xcheck`), the scan-shift flush of
  the layout's netlist (`make scan-flush`), power at three loads with the two
  ratios (`make power`), the gating share (`make gated-share-final`) and the
  floorplan, utilization and scan check (`make check-final`). Flat timing
  across a hierarchy does not apply, since the block is flat.

Open:

- The ECO stage (`make eco`, `flow/eco.tcl`) repairs slew, capacitance and
  setup on the extracted block, mends the hold misses of both modes with
  delay chains, and reroutes what changed into `final.odb`. Its first run
  was still routing when these figures were taken, so no figure here comes
  from it, and the two antenna nets are not part of it yet.
- The rtl check cannot reach the write-mask registers that synthesis
  merged, so it ends in an error; they are to be kept apart in synthesis
  (signoff/pending).
- `make signoff` has not yet run as one invocation from a clean checkout.
  The checks of r07 ran as parallel `signoff run --only` groups on
  `route.odb` (`-D stage=route`), and runs/signoff.csv, which the record
  check compares with, has not been written.
- Static IR drop was judged fed over every TopMetal1 pin shape, sign-off's
  default. The plan's feeds, only where 150 um TopMetal2 straps cross the
  pins, are not set up as power sources yet, so the 0.053% shows little.
- Sign-off's own power figure (48.1 mW) averages the whole workload run,
  fitting load included; `make power` judges the traffic window (91.6 mW of
  standard cells at full load).
- The flow's extraction and sign-off's slow corner disagree: the ECO's setup
  repair saw 74 failing endpoints where sign-off saw 432.
- The power grid draws Metal5 only over the SRAMs, not across the core as the
  plan says, because pdngen dropped the rails' vias with full-width Metal5
  straps (r04).
- The block is three times the estimated cell count (r01), so the
  synthesized netlist sits 0.4% under the size bar.
- Seven mutants survive with reasons in r03. Mutants 20 and 92 move timing
  that the specification leaves free.
- A full-load solve with eight iterations takes 16,122 of 18,432 cycles
  (12.5% margin), bound by the once-per-sample bank window for its table
  reads.
- The clock tree reaches about 4.7 ns of latency, set by the solver's state
  registers behind two gates, and its gated branches draw about a third of
  the standard-cell power at full load.
- The bench takes about 42 s of CPU, over the 40 s that keeps gatesim and
  mutants quick.

## Using the repository

The project needs the installed `signoff` command (the sign-off), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, with
the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make -j2 ci` | the test command: model check, regeneration check of the vectors, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, flow through placement, floorplan and scan check, gating share, `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make tree cts global_route route eco` | clock tree and balance, repair, global route, detailed route, ECO into `final.odb` |
| `make gds views` | the GDS, and the LEF, netlist, SPEF, SDC and per-corner Liberty views in `build/views/` |
| `make signoff` | rebuilds what is missing, runs `signoff run signoff/dijon_wdrc.toml` in full and the own checks; `SIGNOFF_STAGE=route` judges `route.odb` instead of `final.odb` |
| `make model-report` | the flat-fit and 50 Hz figures of the specification |

`build/` may be a link to a folder elsewhere. Run records are in `runs/`.
