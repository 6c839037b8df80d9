# Dijon-WDRC

Dijon-WDRC is the loudness-model compressor of a hearing-aid DSP. It splits
16-bit samples at 32 kHz into 64 gammachirp channels at half-ERB spacing,
measures band energy over 32-sample frames, solves a loudness model for 64
band gains once per frame, and returns the gain-weighted sum of the channels
exactly 800 cycles after each input. It is one flat IHP SG13G2 hard macro,
`dijon_wdrc`, at 120 MHz with eight SRAM macros, loaded at fitting time
through an 8-bit ring on its own clock.

![Placed block](doc/layout_placed.png)

The picture is the placed block of run r04b (`flow/picture.py`): the four
512x64 banks in two stacks across the middle, the 512x32 banks on the north
and south edges, standard cells in blue.

**Status: not signed off.** This is the trial netlist. The RTL, the bench,
the model and the flow through placement are complete at full size. The
clock tree, routing, GDS and the full sign-off run have not been made yet,
so every layout, power and sign-off timing target is open.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 8.333 ns | placed WNS +0.07 ns, ideal clocks | r04b: RTL `b66c965`, flow `9ef57e8` |
| sample interval at full load | at most 576 cycles | 576 | bench `workload`, `6725eca` |
| latency, input to output register | exactly 800 cycles | 800 in every run (min and max) | bench, `6725eca` |
| outputs against the bit-exact model | every output | every output of all 4 runs | bench, `6725eca` |
| gains of frame f from frame f+2 | at full load, 8 iterations | met, each solve 16,122 of 18,432 cycles | bench `workload`; solver unit bench |
| flat-fit response, 200 Hz to 8 kHz | stated in the specification | -1.82 dB, ripple 0.024 dB | `make model-report` |
| gain ripple, 48.7 Hz tone | filtered by a 20 ms low-pass | 0.10 dB | `make model-report` |
| mutants | 85% of 30, 70% of 20 | 90%, 80% | r03, `6725eca` |
| coverage | 90% of lines and branches | 98.8%, 98.4% | `signoff --only coverage`, `b66c965` |
| cells in the synthesized netlist | 62,000 planned, 93,000 allowed | 92,602 logic cells, size check passes (estimate in the requirements 31,000) | r01, `signoff --only size` |
| starting utilization | 54% | 53.9% | floorplan check, r04b |
| outline | 1.6:1, from the synthesized area | die 2,947.68 x 1,855.98 um | r01, r04b |
| flops behind clock gates | at least 90% | 99.44% (20,919 of 21,037), routed figure open | `make gated-share` on r04b |
| setup and hold, both modes, both corners, extracted | no violation | not run | open |
| static IR drop | 3% per rail | not run | open |
| idle power / full load | at most 15% | not run | open |
| half-load power / full load | at most 60% | not run | open |
| DRC, LVS, antennas | clean | not run | open |

## Closed and open

Closed in this state:

- Specification (`doc/plan.rst`), interface note (`doc/interface.rst`) and
  review table (`doc/design_review.rst`).
- Bit-exact model (`model/`) and its vectors (`tests/cases/`).
- RTL of every unit at full size (`rtl/`), self-checking bench (`tb/`) with
  mutants and coverage above their bars.
- Constraints by mode (`constraints/`), flow through placement (`flow/`), and
  the floorplan and scan check on the placed database.
- Two of the project's own checks: a four-state simulation in Icarus in which
  no output is unknown once the resets have acted (`make reset-xcheck`), and
  the share of flops behind clock gates (`make gated-share`). Both run in CI,
  on the RTL and on the placed database. Flat timing across a hierarchy does
  not apply, since the block is flat.

Open:

- A first clock tree (r05) left 1.08 ns of hold to repair, mostly from
  3.9 ns of skew, and hold repair did not converge. Global route of that
  unrepaired tree had no overflow. `flow/cts.tcl` therefore does not complete
  yet, and `flow/global_route.tcl` has run only on the probe tree.
- Routing, fill, GDS, and the full `signoff run` with the
  remaining own scripts (scan-shift simulation of the routed netlist, the
  power ratios) and the gating share on the routed database. RTL freeze is
  not declared.
- The power grid draws Metal5 only over the SRAMs, not across the core as the
  plan says, because pdngen dropped the rails' vias with full-width Metal5
  straps (r04).
- The block is three times the estimated cell count (r01), so the
  synthesized netlist sits 0.4% under the size bar.
- `wdrc_lane` shares one loop variable between always blocks, and Yosys
  warns of conflicting drivers on it before optimization removes it.
- Seven mutants survive with reasons in r03. Mutants 20 and 92 move timing
  that the specification leaves free.
- A full-load solve with eight iterations takes 16,122 of 18,432 cycles
  (12.5% margin), bound by the once-per-sample bank window for its table
  reads.
- Placement forms one dense region in the middle of the core, and the lanes
  are not yet kept beside their banks.
- The bench takes about 32 s of CPU, most of it in Verilator's handling of
  the gated clocks.

## Using the repository

The project needs the installed `signoff` command (the sign-off), Yosys,
OpenROAD, Verilator, KLayout and Python 3 with NumPy, with the IHP SG13G2 kit
in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make -j2 ci` | the test command: model check, regeneration check of the vectors, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, flow through placement, floorplan and scan check, gating share, `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make report picture` | timing reports of the placed block in both modes, and its picture |
| `make model-report` | the flat-fit and 50 Hz figures of the specification |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` may be a link to a folder elsewhere. Run records are in `runs/`.
