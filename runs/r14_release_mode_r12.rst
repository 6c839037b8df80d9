r14: release-mode sign-off of r12's build
=========================================

``signoff run signoff/dijon_wdrc.toml --release -j 8 -v`` ran at 00:55 on
r12's final database and GDS, in a clean checkout of ``97eff79`` with the
corrected limits copied in (185,000 cells planned, the die at most
5,470,836 um2), to see what the release bars add to r12's pass.

The run did not end. The kernel's out-of-memory killer stopped one of its
Python processes (10.9 GB resident) at about 01:26, while the DRC and LVS
of this run, the kit's extra DRC rules of r13, the placement of r15 and
three timing probes of 3 to 5 GB each shared the machine's 47 GB. No verdict
was printed.

Before it stopped, 23 checks had passed and two were N/A (frozen, rebuilt),
with the same figures as r12::

    PASS  electrical   19 of 19 items passed, 743 s
        pass slew/func/slow_1p08V_125C: 0 pins over; worst g_tile[0].g_lane[0].u_lane.g_band[1].u_gate_spread.u_cell/GATE 2.476 ns (at most 2.507)
    PASS  exceptions   3 of 3 items passed, 1196 s
        pass paths: 0 of 16 exceptions match no path in any mode
    PASS  constrained  19 of 19 items passed, 1196 s
        note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  routing      6 of 6 items passed, 1519 s

No verdict was printed for drc, lvs, ir, rtl, mutants, goals and record. The release
bars were therefore not judged on r12, and the release-mode run of r17 on
the new layout stands in for it. Later sign-off runs keep the machine to
one DRC job besides the extra rules, and no probes alongside.
