Whole sign-off of the M9 strap and scan-out database
====================================================

``make signoff SIGNOFF_ARGS="-j 8"`` rebuilt A0 from a clean build folder on
commit fc607cd: synthesis of the RTL frozen at be70595 (84,215 cells), the
flow to GDS (run layout-fc607cd, -23.5 ps in the flow), the project's own
checks, then the whole sign-off run signoff-fc607cd. The project's checks
passed: reset known on the RTL and on the synthesized netlist (7 of 7
each), the scan flush of all 16 chains (18,696 scan flip-flops), the
floorplan check (15 items: utilization 62.1%, SLVT 31.0%, no signal wire
above M7) and the bump sources (440 points per rail, equal to the committed
file). The sign-off ran for 9,653 s, beside CI runs ci-fc607cd and
ci-df4eadc, the B0 rounds of run b0-fc607cd and the views; the commits made
during it changed records and CI only.

Verdict::

    SIGNOFF FAIL naics (not signed off): 27 passed; failed: record; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults

Results
-------

.. list-table:: A0, run signoff-fc607cd
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open (listed): setup func SS -14.1 ps on 47 of 42,110 ends, TNS
       -0.251 ns; TT +76.9 ps, FF +110.4 ps; shift setup +5.34 ns at SS;
       hold +8.8, +8.3 and +4.2 ps at SS, TT and FF in both modes
   * - electrical
     - pass, 13 of 13: no slew, capacitance or port-buffer miss (six
       scan-out pins over the slew limit in so-timing before)
   * - drc
     - pass on 208 of the die's 1,040 windows; 164,568 markers in 19
       rules that stock blocks break too are not judged
   * - routing
     - pass, 6 of 6; the router's own check after detailed routing found no
       marker (157 M9 spacing markers on the database of commit 975e7fb)
   * - ir
     - pass: VDD 2.04% (14.3 mV), VSS 1.84% (12.9 mV), 440 source points
       per rail
   * - power
     - pass: 86.4 mW at TT on the workload, 53.3 mW of it in the SRAMs
       (estimates from typical-only models), 6.8 mW clock, 4.5 mW leakage
   * - coverage
     - pass: 99.26% of lines, 98.63% of branches
   * - mutants
     - pass: 93.3% caught (28 of 30), 95% in control (19 of 20); the
       survivors are listed in the README
   * - bench, gatesim
     - pass: 16 of 16 bench items, 24 of 24 gate-level runs
   * - equiv, rtl, lvs, placement, macros, grid, crossings, parasitics,
       corners, clocks, sdc, constrained, exceptions, structure, size,
       design, lock, goals
     - pass
   * - record
     - fail: runs/signoff.csv held the figures of run signoff-81e7541, and
       five bench figures were not in it at all

The worst setup path at SS, from the committed report excerpt of
``timing/func/SS/setup.rpt``::

    0.3140 ^ g_quarter[0].u_bank_quarter.u_interferer.u_macro/clk (fakeram7_256x256)
    0.5538 v g_quarter[0].u_bank_quarter.u_interferer.u_macro/rd_out[26] (fakeram7_256x256)
    0.7031 v rebuffer97557/Y (BUFx6f_ASAP7_75t_SL)      four repeaters across the die
    0.9981 v u_ich_estimator.g_engine[0].row_channel[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
    0.9841   data required time
    -0.0141  slack (VIOLATED)

The macro's clock comes through its clock gate at 314 ps, 43 ps after the
capturing flip-flop's, the macro's clock-to-output is 240 ps, and the wire
from quarter 0 at the west edge to the estimator in the centre takes four
repeaters and 149 ps. The next ends are the decision unit's ``complement``
registers (-13.2 ps) and more ``row_channel`` bits.

The worst nodes of the drop, from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``::

    VDD  FILLER_305_2075  M1  (114.264, 84.510) um  0.685722 V
    VSS  FILLER_408_2107  M1  (115.992, 112.320) um  0.012860 V

Both lie west of the die's middle (x of 114 to 116 um of 399.6); which
cells and straps surround them was not read from the layout.

The record check
----------------

The record check holds the run's main figures to runs/signoff.csv, which
only a run with ``--record`` writes. The file still held run
signoff-81e7541's figures (setup -499.9 ps, 201 mW), and ``make signoff``
does not record. Run so-record-a0 renewed the figures of the checks
concerned on the same database with
``--only size,placement,constrained,exceptions,slack,power,bench --record``;
the whole sign-off of A0 has not been run again since, so its verdict
stands as above.

What make signoff did next
--------------------------

After A0, ``make signoff`` ran the B0 rounds again, although run
b0-fc607cd had already built them from the same inputs: the third round,
which gained nothing, had kept copies of the second round's database with
the second round's file times, so make took them as older than the round's
stamp. The run was stopped there; the round now gives its copies its own
time. The rest of the B0 chain (the rounds' equivalence, the scan flush on
B0 and the whole sign-off of B0 with ``--record``) was then run by hand on
the same build, as below.

B0
--

Run b0-fc607cd's database then went through the rest of the B0 chain: the
rounds' equivalence again (``Verdict: EQUIVALENT`` for b0_1, b0_2, b0_3
and b0_final), the scan flush of all 16 chains on b0_final (18,696 scan
flip-flops, 16 passed), and the whole sign-off run signoff-b0-fc607cd,
``signoff run signoff/naics_b0.toml -j 8 --record``, started at 09:50 UTC.
It had not ended when the session had to stop, about 2 h 10 min in (the A0
run took 2 h 41 min); the stop ends it, so it gave no verdict and did not
write its figures to runs/signoff.csv. The checks that had reported by then:

.. list-table:: B0, run signoff-b0-fc607cd (not finished)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open (listed): setup func SS -45.9 ps on 637 of 42,110 ends, TNS
       -8.38 ns; TT +48.7 ps, FF +94.9 ps; shift setup +5.34 ns at SS;
       hold +8.9, +7.5 and +3.4 ps at SS, TT and FF in both modes
   * - frozen
     - pass, 5 of 5: logic, pins, pin order, outline, clock tree
   * - electrical
     - pass, 13 of 13 (8 scan-out pins over the slew limit in run so-b0
       before)
   * - bench, coverage, gatesim, mutants
     - pass: 16 of 16, lines and branches as A0, 24 of 24, 2 of 2
   * - lock, size, design, structure, equiv, crossings, lvs, grid,
       placement, rtl, parasitics, corners
     - pass
   * - drc
     - pass on 208 of 1,040 windows
   * - power
     - fail: ``the workload test=workload runs clk at 0.741 ns, and the mode
       func signs it off at 0.7092 ns``; the B0 configuration now gives the
       workload ``+period_ns=0.7092`` (not yet run)
   * - ir
     - error: no workload power, for the reason above
   * - macros, clocks, sdc, constrained, exceptions
     - pass
   * - routing, goals, record
     - not reported when the session stopped

The worst B0 ends in sign-off are the estimator's ``row_channel``
registers behind quarter 0's interferer macro (-45.9 ps) and the lane's
``rotated_q`` registers (-43.8 ps), ends that already miss at A0's period.
