Runs
====

Every flow run that decided something, at the slow corner in ``func`` with
ideal clocks unless noted. Hold, overflow and DRC stay empty until the clock
tree, global route and detailed route exist.

======= ========= ======== ============ ========= ====== ======== ===== ============ ==========================
run     RTL       flow     stage        WNS (ns)  TNS    hold     over- DRC          cell area
                                                  (ns)   (ns)     flow               (mm2)
======= ========= ======== ============ ========= ====== ======== ===== ============ ==========================
r01     b66c965   9ef57e8  synthesis    \-        \-     \-       \-    \-           1.668 (92,220 cells)
r04a    805441d   draft    placement    -5.40     -4,212 not run  \-    \-           not recorded
r04b    b66c965   9ef57e8  placement    +0.07     0      not run  \-    \-           2.147 (115,340 cells)
r05     b66c965   probe    global route -0.390    -2.91  -1.060   0     \-           not recorded
r06     b66c965   0c89d56  clock tree   0.000     0      0.000    \-    \-           not recorded
r07     1d73dc1   0c89d56  global route -0.01     -0.01  -0.00    0     \-           not recorded
r07     1d73dc1   096b008  route        see r07   \-     \-       \-    0 (router)   \-
r07     1d73dc1   096b008  sign-off     -2.752    -79.97 -0.077   0     0 (router)   2.438 (124,600 cells)
r09     1d73dc1   cc33d43  ECO round 1  -0.848    -1.88  -0.028   \-    0 (router)   not recorded
r09     1d73dc1   ced289f  sign-off     -1.519    -3.45  met      \-    2,771        2.452 (125,580 cells)
r10     6126978   8fd9d08  global route -0.00     -0.00  0.00     0     \-           not recorded
r10     6126978   f773cb6  route        -1.021    \-     -0.024   \-    0 (router)   not recorded
r10     6126978   28f2d18  ECO round 1  -0.800    -1.1   -0.000   \-    0 (router)   not recorded
r11     6126978   6e7dad3  route        -0.707    \-     -0.972   \-    0 (router)   not recorded
r11     6126978   6e7dad3  sign-off     +0.236    0      +0.051   \-    0            2.508 (129,620 cells)
r12     6126978   6e7dad3  sign-off     +0.236    0      +0.051   \-    0            2.508 (equal to r11)
r15     6126978   0e1ab20  global route 0.00      0.00   0.00     0     \-           not recorded
r15     6126978   0e1ab20  route        -0.590    \-     -0.451   \-    0 (router)   not recorded
r15     6126978   0e1ab20  sign-off     +0.154    0      +0.038   \-    0            2.512 (130,130 cells)
r17     6126978   0e1ab20  release      +0.154    0      +0.038   \-    0            2.512 (r15's build)
r20     6126978   a8cb07f  rebuild      \-        \-     \-       \-    \-           equal to r15 (every file)
r21     6126978   e405f25  release      lost      \-     \-       \-    \-           rebuild equal to r15 (every file)
r22     257bc38   257bc38  global route -0.01     -0.01  0.00     0     \-           not recorded
r22     257bc38   257bc38  route        -0.532    \-     -0.775   \-    0 (router)   not recorded
r22     257bc38   de5593a  sign-off     +0.136    0      +0.043   \-    0            2.541 (132,104 cells)
r23     257bc38   e2e7d5f  release      +0.136    0      +0.043   \-    0            2.541 (equal to r22)
======= ========= ======== ============ ========= ====== ======== ===== ============ ==========================

Records:

- ``r01_first_synthesis.rst``: cell count against the estimate, ``LANES``,
  trial outline.
- ``r02_bench_ring_reset.rst``: first bench run on the full RTL, ring reset
  recovery, bench time.
- ``r03_mutants.rst``: mutant runs and the survivors.
- ``r04_trial_placement.rst``: placement from -5.40 ns to +0.07 ns, power
  grid departure.
- ``r05_first_clock_tree.rst``: first clock tree, hold repair stopped, global
  route of the unrepaired tree with no overflow.
- ``r06_balanced_clock_tree.rst``: builder settings, the latency balance pass
  and its three rounds.
- ``r07_first_route.rst``: fanout split, endpoint hold chains, global and
  detailed route of the full block, antenna rounds.
- ``r08_rtl_freeze.rst``: RTL freeze, cell and SRAM areas, the outline.
- ``r09_eco.rst``: extraction at each corner's capacitance, the units of the
  hold scripts, clock slew, two ECO rounds and the sign-off of the final
  block.
- ``r10_second_layout.rst``: the layout of RTL ``6126978`` with the
  corrected flow: route, ECO rounds that see the wires of the nets they
  change, the macro-side strips, sign-off.
- ``r11_release.rst``: the stacks 5.22 um apart and rows 2.88 um short of
  the SRAMs' sides, ``make signoff`` from a clean checkout, SIGNOFF PASS.
- ``r12_release.rst``: one ``make signoff`` in a clean checkout of ``0748e88``,
  SIGNOFF PASS with the lock compared and every own check passing; an exact
  repeat of r11. The extra DRC rules on its pre-ECO GDS did not end.
- ``r13_extra_rules.rst``: the kit's extra DRC rules on r12's final GDS,
  862 rules with no marker in 5 h 46 min.
- ``r14_release_mode_r12.rst``: the release-mode sign-off of r12's build,
  stopped by the out-of-memory killer.
- ``r15_transition_limit.rst``: the nets r12 left over 1.5 ns and their
  drivers, the limit in the constraints, and the layout built with it.
- ``r16_power_intent.rst``: the power-intent check, mutants 15 and 99 as
  sign-off faults, and mutants 19, 92 and 102.
- ``r17_release_mode.rst``: ``make signoff RELEASE=1`` on r15's build,
  SIGNOFF PASS at the release bars with the record compared, own checks
  passing.
- ``r18_extra_rules_r15.rst``: the kit's extra DRC rules on r15's final GDS.
- ``r19_views_read.rst``: the views written without driving cells in their
  timing models, committed, and read as the chip reads them.
- ``r20_rebuild.rst``: a clean rebuild at 12 threads, equal to r15 from
  synthesis to the views.
- ``r21_release_1_0.rst``: the release run of 1.0 from a clean checkout of
  ``e405f25``: its rebuild equal to r15 in every file and its ``rebuilt``
  check passing; its verdict was lost with the machine before it was read.
- ``r22_solver_read_back.rst``: the solver's read-back fix, its bench
  tests, the full-scale tone case in full, and the new layout with its
  sign-off and own checks; ``r22_worst_paths.txt`` and
  ``r22_MANIFEST.sha256`` go with it.
- ``r23_release_1_0.rst``: release 1.0, ``make signoff release RELEASE=1``
  from a clean checkout of ``e2e7d5f``: its rebuild equal to r22 from
  synthesis to the views, SIGNOFF PASS at the release bars with every
  recorded figure equal, every own check passed; ``r23_MANIFEST.sha256``
  goes with it.

The route and ECO round 1 rows of r10 are the flow's own readings of the
extraction at each corner's capacitance, taken by the ECO round that
follows, not sign-off's.

The RTL column of r09 names the netlist's source; r09 was judged against
RTL ``6126978``. ``runs/signoff.csv`` holds its figures, written by
``signoff run --record`` on each group of its checks.

r11 is the first run of ``make signoff`` from a clean checkout, at 12
threads: its route row gives the ECO's first reading of the extraction at
each corner (hold at the fast corner), its sign-off row the command's
figures. Its record is ``r11_release.rst``.
