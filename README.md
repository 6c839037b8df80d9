# Dijon-WDRC

Dijon-WDRC is the loudness-model compressor of a hearing-aid DSP. It splits
16-bit samples at 32 kHz into 64 gammachirp channels at half-ERB spacing,
measures band energy over 32-sample frames, solves a loudness model for 64
band gains once per frame, and returns the gain-weighted sum of the channels
exactly 800 cycles after each input. It is one flat IHP SG13G2 hard macro,
`dijon_wdrc`, at 120 MHz with eight SRAM macros, loaded at fitting time
through an 8-bit ring on its own clock.

![Routed block](doc/layout_routed.png)

The picture is the final block of run r09 (`flow/picture.py` on
`final.def`): the four 512x64 banks in two stacks on the west and east
sides, the 512x32 banks at the corners of the north and south edges,
standard and fill cells in blue.

**Status: not signed off.** The block is placed, clock-tree synthesized,
routed and repaired by two ECO rounds at full size, with a GDS. The checks
of `signoff` on `final.odb` of run r09 all pass except setup (-1.52 ns at 4
clock-gate enables fed across the die), slew and capacitance (22 and 51
pins on long nets driven by small ECO buffers) and DRC (2,771 markers, all
where the SRAMs meet the rows beside them), which stand in
`signoff/pending`. LVS of the final GDS passes. The RTL was frozen at
`1d73dc1`; `6126978` changed the write mask after freeze because the rtl
check could not reach its merged registers, and the rtl check now proves
the final netlist against that RTL. A second layout from RTL `6126978`
(r10), with ECO rounds that see the wires of the nets they change and clear
the SRAMs' sides, is routed and through both ECO rounds; it has not been
judged, so its figures are not in this table.

## Targets and results

Figures of the final block come from run r09: the routed block of r07
(RTL `1d73dc1`, flow `096b008`), ECO rounds of `flow/eco.tcl` at
`cc33d43` and `ced289f`, judged against RTL `6126978` with
sign-off 1.6d on `build/flow/final.odb`.

| target | specification | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 8.333 ns | setup WNS -1.519 ns, 4 of 43,296 endpoints (TNS -3.45 ns), clock-gate enables fed across the die from the solver's class_valid and from a tile_select register that synthesis shares between tiles | `signoff` slack, r09 |
| hold, both modes, every corner | no violation | met; port registers within 0.05 ns of the mean arrival | `signoff` slack and clocks, r09 |
| slew, capacitance, fanout | the kit's limits, 300 fF | 22 pins over the slew limit (worst 3.51 ns of 2.51) and 51 over 300 fF (worst 561 fF), on ECO buffers | `signoff` electrical, r09 |
| clock slew at register pins | 150 ps, typical corner | met, worst 120.8 ps (the ECO split two clock nets and put repeaters on two more, all over 135 ps at first) | `signoff` clocks, r09 |
| sample interval at full load | at most 576 cycles | 576 | bench `workload`, goal passes |
| latency, input to output register | exactly 800 cycles | 800 in every run (min and max) | bench, goals pass |
| outputs against the bit-exact model | every output | every output of all runs, on the RTL, the synthesized and the final netlist | `signoff` bench and gatesim, r09 |
| final netlist against the RTL | equal | rtl: 65,362 of 65,397 points proved, 35 solver product points on random cycles; equiv with the synthesized netlist | `signoff` rtl and equiv, r09 |
| gains of frame f from frame f+2 | at full load, 8 iterations | met, each solve 16,122 of 18,432 cycles | bench `workload`; solver unit bench |
| flat-fit response, 200 Hz to 8 kHz | stated in the specification | -1.82 dB, ripple 0.024 dB | `make model-report` |
| gain ripple, 48.7 Hz tone | filtered by a 20 ms low-pass | 0.10 dB | `make model-report` |
| mutants | 85% of 30, 70% of 20 | 90%, 80% | `signoff` mutants, r09 |
| coverage | 90% of lines and branches | 98.8%, 98.4% | `signoff` coverage, r09 |
| cells in the synthesized netlist | 62,000 planned, 93,000 allowed | 92,602 logic cells (estimate in the requirements 31,000) | `signoff` size |
| starting utilization | 54% | 53.9% | floorplan check |
| outline at RTL freeze | 1.6:1 from the synthesized area | core 2,927.52 x 1,833.30 um, die 2,947.68 x 1,855.98 um (5,470,835 um2) | r08, goal passes |
| final cells and utilization | | 125,580 cells, 2.452 mm2, 62.8% of the core | `signoff` placement, r09 |
| flops behind clock gates | at least 90% | 99.44% (20,919 of 21,037) on the final block | `make gated-share-final`, r09 |
| idle power / full load | at most 15% | 3.40% (3.12 of 91.74 mW, standard cells, typical corner, extracted) | `make power`, r09 |
| half-load power / full load | at most 60% | 50.90% (46.69 of 91.74 mW); SRAMs 22.40 mW at full load, not judged | `make power`, r09 |
| static IR drop | 3% per rail | 0.056% on VDD, 0.053% on VSS, fed only at the 696 points a net where 150 um TopMetal2 straps cross the TopMetal1 pins | `signoff` ir, r09 |
| LVS | clean | 11 of 11 items pass: 318,804 instances, 125,749 nets and 76 ports compared, SRAMs as black boxes | `signoff` lvs, r09 |
| DRC | clean | 2,771 markers in 11 rules, with the kit's extra rules: M1.b, NW.b1, NW.f, NW.d, NW.b, NBL.d, NBL.b, TV1.b, TV1.a, NW.a, NW.c, all at the SRAMs' west and east sides or in the 1.44 um gap of each 512x64 stack (r09 record) | `signoff` drc, r09 |
| antennas | clean | no violation | `signoff` antenna, r09 |
| router rules, opens, shorts | clean | no marker, no open or short | `signoff` routing, r09 |
| scan chains | every chain flushes | 8 of 8 chains | `make scan-flush`, r09 |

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
  power.
- Constraints by mode (`constraints/`) and the flow to a final database and
  GDS (`flow/`): synthesis, scan, floorplan, power grid, placement, clock
  tree with latency balance, hold chains, global and detailed route, antenna
  repair, fill, two ECO rounds on extracted parasitics, the GDS stream and
  the hand-off views.
- The hand-off views of the final block: GDS (`make gds`), and the LEF,
  netlist, nominal SPEF for power, slow and fast SPEF (capacitance 12% up
  and down) and Liberty at the slow and fast corners, each corner's model
  from a session of its own (`make views`).
- Integration notes (`doc/integration.rst`): views, outline and pins,
  supply, clock insertion delays, port budgets and power.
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

- Setup and electrical misses of r09 (`signoff/pending`). Its ECO read the
  extraction alone, so every net that it changed had no parasitics
  (EST-0027) and it sized new buffers as if their nets had no wire: its own
  slack read +0.003 ns where sign-off reads -1.519 ns. From `65ce697` the
  ECO estimates every net from its placement, reads the extraction over the
  estimate, and after each batch of changes reads the extraction again
  without the nets that new cells join (`flow/spef_drop.py`), so changed
  nets keep an estimate of their wires; `flow/eco_size.tcl` then sizes the
  drivers that the extraction shows over a slew or capacitance limit,
  which `repair_design` leaves since it judges nets on its own estimate. A
  dry run on r09's final block read -1.604 ns and 54 such drivers before,
  and -0.036 ns and one pin after. r10 is the first layout repaired so.
- DRC of r09's final GDS: 2,771 markers, all where the floorplan put rows
  against the SRAMs (r09 record). The rows were cut flush with the SRAMs'
  west and east sides, so the cells' wells and Metal1 abut the SRAM's; the
  ECO rounds from `ed0dad1` clear a strip 2.88 um wide beside each side
  (`flow/edge.tcl`). The two SRAMs of each 512x64 stack stand 1.44 um
  apart, under the 1.8 um of PWell that NW.b1 asks between their NWells
  (516 of the markers in the deck's report); no ECO can move them, so the
  next floorplan needs the stacks at least 2.2 um apart and a halo on the
  sides when the rows are cut.
- Sign-off leaves out the kit's extra DRC rules (`decks.extra_rules =
  false` in `signoff/dijon_wdrc.toml`), as a release of a block over 10,000
  cells does: their flat front-end part alone took 10,292 s on r09's GDS.
  On that GDS they found NW.f, NW.d, NW.a and NW.c markers, all at the
  SRAMs' sides, which the main deck does not check.
- The routed block of r07 was built with hold scripts that passed seconds
  where `find_timing_paths` and `get_property` use ns, so their 0.05 ns
  margin never applied and no chain stopped at its setup room (r09). The
  fix is in `flow/hold_chain.tcl`, and the ECO rounds used corrected copies.
- The second layout (r10) is built from RTL `6126978` with that fix, wire
  estimates with the corners' 12% spread and shift mode's hold check at
  `scan_in` in the flow's constraints. It routed with no violation and one
  antenna net left; its extraction read -1.021 ns of setup where r07's read
  -2.874 ns. Both its ECO rounds ran (the second with the macro-side
  strips) and left no router violation or antenna; its final block has not
  been judged by sign-off yet (r10 record).
- `make signoff` has not yet run as one invocation from a clean checkout.
  The checks of r09 ran as parallel `signoff run --only` groups on
  `final.odb`, and the final block was built from the routed block of r07,
  whose netlist comes from RTL `1d73dc1`; a clean checkout synthesizes
  `6126978` and builds a new layout.
- Sign-off's own power figure (48.19 mW) averages the whole workload run,
  fitting load included; `make power` judges the traffic window.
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
  the standard-cell power at full load. Enables launched deep in a gated
  branch and captured at a gate near the root lose that latency, which is
  where the last setup misses sit.
- The bench takes about 46 s of CPU, over the 40 s that keeps gatesim and
  mutants quick.

## Using the repository

The project needs the installed `signoff` command (the sign-off), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, with
the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make -j2 ci` | the test command: model check, regeneration check of the vectors, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, flow through placement, floorplan and scan check, gating share, `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make tree cts global_route route eco` | clock tree and balance, repair, global route, detailed route, two ECO rounds into `eco1.odb` and `final.odb` |
| `make gds views` | the GDS, and the LEF, netlist, SPEF, SDC and per-corner Liberty views in `build/views/` |
| `make signoff` | rebuilds what is missing, runs `signoff run signoff/dijon_wdrc.toml` in full and the own checks; `SIGNOFF_STAGE=route` judges `route.odb` instead of `final.odb` |
| `make model-report` | the flat-fit and 50 Hz figures of the specification |

`build/` may be a link to a folder elsewhere. Run records are in `runs/`.
