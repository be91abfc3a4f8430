Sign-off of both levels from a clean checkout
=============================================

Run signoff-62d10bd is ``make signoff SIGNOFF_ARGS="-j 7"`` in a fresh clone
of commit 62d10bd, started with no ``build/``. The first target made
``build/`` a link to a new, empty folder under ``/var/cache/naics``, so
every result below was rebuilt from the committed files: synthesis, the A0
flow to GDS, the project's checks (outputs known after reset on the RTL and
the netlist, the scan flush of all 16 chains, the floorplan checks, the bump
sources), the whole sign-off of A0, the B0 rounds with their change count,
router markers and SLVT share, the equivalence of every B0 netlist, the scan
flush of B0 and the whole sign-off of B0. The command exited 0: both
verdicts are SIGNOFF OPEN, with functional setup at SS, listed in
``signoff/pending``, as the one open check at each level.

It took 8,858 s (2 h 28 min) on this machine, with CI's run ci-62d10bd beside
it during the flow: the flow with its GDS about 17 min, the A0 sign-off
3,723 s, the B0 rounds, their equivalence and the scan flush about 14 min,
the B0 sign-off about 54 min. ``make signoff`` without ``SIGNOFF_ARGS`` runs
each sign-off with four jobs, and was not timed.

Excerpts
--------

A0, at 740.7 ps::

    PASS  lvs          7 of 7 items passed, 1154 s
    PASS  rtl          7 of 7 items passed, 1612 s
    PASS  electrical   13 of 13 items passed, 1843 s
    OPEN  slack        32 of 33 items passed, 1848 s
            fail setup/func/SS: -0.011608 ns (at least 0), g_quarter[0].u_bank_quarter.u_interferer.u_macro/rd_out[24] to u_ich_estimator.g_engine[0].row_channel[35]$_DFFE_PP_/D; 6 of 42197 endpoints miss, by 0.04058 ns in all
    PASS  drc          3 of 3 items passed, 2516 s
    PASS  ir           2 of 2 items passed, 3071 s
    PASS  routing      6 of 6 items passed, 3723 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF OPEN naics (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

B0, at 709.2 ps::

    PASS  frozen       5 of 5 items passed, 540 s
    PASS  lvs          7 of 7 items passed, 768 s
    PASS  rtl          7 of 7 items passed, 1182 s
    PASS  electrical   13 of 13 items passed, 1842 s
    OPEN  slack        32 of 33 items passed, 1848 s
            fail setup/func/SS: -0.042337 ns (at least 0), g_quarter[0].u_bank_quarter.u_interferer.u_macro/rd_out[24] to u_ich_estimator.g_engine[0].row_channel[35]$_DFFE_PP_/D; 173 of 42197 endpoints miss, by 1.642 ns in all
    PASS  drc          3 of 3 items passed, 2404 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF OPEN naics_b0 (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults

The B0 rounds, from the log of the same run::

    round (build/naics/flow/5_4_shift.def to build/naics/b0/b0_1.def): 0 added, 0 removed, 2075 resized, 281 moved; changed 2075 (1.73%), moved 281 (0.23%)
    PASS drc: no router DRC marker in the rounds (b0_1 0, b0_2 0, its wires dropped with the round, b0_3 passed its start on)
    PASS slvt share: b0_final.def: 31.72% SLVT (37945 of 119606 cells), 21.7% LVT, 46.6% RVT (at most 32%)

Figures
-------

Every timing, hold, power and IR figure of both runs is the one that
signoff-78bc2c6 and signoff-b0-e95891b gave, read from the two runs'
``report.json``: A0 setup -11.6, +77.5 and +116.1 ps at SS, TT and FF, hold
+17.2, +9.7 and +3.7 ps, 86.9 mW, VDD drop 2.20% (15.4 mV); B0 setup -42.3,
+63.2 and +100.1 ps, hold +10.1, +7.8 and +0.0 ps (functional FF, a write
of a metric SRAM; +3.3 ps in shift), 88.8 mW, VDD drop 2.33% (16.3 mV). The
record check held the main figures of both to ``runs/signoff.csv`` and
passed. The routed A0 DEF of this run and that of CI's run ci-62d10bd have
the same SHA-256. At A0 this run is the first whole sign-off of the
database with its GDS in place: DRC (the deck on 208 of 1,040 windows)
and LVS passed in it.
