Runs
====

Each row is one run that decided something. Synthesis rows give the
synthesized netlist's figures, layout rows the figures of the stage reached.
WNS and TNS are setup slack at the slow corner against the A0 period of
740.7 ps unless the row says otherwise. A dash means that the stage did not
give the figure. The records below the table give cause and fix.
runs/signoff.csv holds the figures that the sign-off command's
``--record`` wrote: A0's (rows ``naics``) from run signoff-78bc2c6, B0's
(rows ``naics_b0``) from run signoff-b0-e95891b.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - synth-lanes4
     - 2235935
     - synthesis
     - -596 (estimate)
     - -2,762 (estimate)
     - -
     - -
     - -
     - 252,781
     - 35,311
   * - synth-lanes1
     - 2235935 with LANES = 1
     - synthesis
     - -217 (estimate)
     - -
     - -
     - -
     - -
     - 119,570
     - 16,815

   * - synth-08aeabd
     - 08aeabd
     - synthesis
     - -112 (estimate after layout)
     - -
     - -
     - -
     - -
     - 86,420
     - -
   * - place-lanes1
     - 574b6c5
     - placement
     - +16.0
     - -
     - -5.6 (ideal clocks)
     - -
     - -
     - 141,422
     - -
   * - ci-d7153f9
     - d7153f9
     - detailed routing, stopped in its hold rounds
     - -43.2 placed, -33.9 after the tree, -61.7 at global route
     - -14.1 placed, -9.7 at global route
     - +6.0 at global route, -41.4 after routing
     - 25,074 tracks at global route
     - 269 (hold round, not final)
     - 158,826
     - 70,570 (design area)

   * - layout-cf940ed
     - cf940ed
     - global routing
     - -5.3 placed (-36.8 at 709.2 ps), -49.1 after the tree, -136.7 at global route
     - -0.01 placed, -116.1 at global route
     - +6.2 at global route
     - 14,044 tracks
     - -
     - 112,648
     - 64,407 (design area)
   * - synth-7ff7643
     - 7ff7643
     - synthesis
     - -280 (estimate after layout)
     - -
     - -
     - -
     - -
     - 80,279
     - -
   * - layout-7ff7643
     - 7ff7643
     - global routing
     - -96.2 placed (-127.7 at 709.2 ps), -139.0 after the tree, -299.5 at global route
     - -61.2 placed, -170.8 at global route
     - +6.2 at global route
     - 6,949 tracks
     - -
     - 111,028
     - 64,028 (design area)

   * - ci-a09c3c1
     - a09c3c1
     - final, GDS and picture
     - -32.8 placed (-64.3 at 709.2 ps), -51.9 after the tree, -107.6 at global route, -118.2 routed
     - -0.24 placed, -60.8 at global route, -59.3 routed
     - +5.9 routed
     - 15,116 tracks at global route
     - 0
     - 118,525
     - 64,513 (design area)

   * - layout-e500dab
     - e500dab
     - final, GDS and picture
     - +5.4 placed, -71.3 after the tree, -57.8 at global route, -75.5 routed
     - -18.0 at global route, -15.6 routed
     - +10.0 routed
     - 9,431 tracks at global route
     - 0
     - 115,773
     - 64,351 (design area)
   * - layout-cbadf60
     - cbadf60
     - final, GDS and picture
     - -42.7 placed, -34.9 after the tree, -84.5 at global route, -78.5 routed
     - -
     - +7.4 routed
     - -
     - 0
     - 113,733
     - 64,098 (design area)
   * - layout-649e3ec
     - 649e3ec
     - final, GDS and picture
     - -17.1 placed, -31.3 after the tree, -185.8 at global route, -102.5 routed
     - -16.2 at global route, -14.7 routed
     - +8.8 routed
     - -
     - 0
     - 112,702
     - -

   * - layout-81e7541
     - 81e7541
     - final, GDS and picture
     - -17.1 placed, -45.9 after the tree, -117.9 at global route, -117.5 routed, -83.0 after the routed repair
     - -11.5 routed
     - +8.2 routed
     - -
     - 0
     - 108,833
     - 15,890 (cells, sign-off)
   * - signoff-81e7541
     - 81e7541
     - whole sign-off, both modes, three corners
     - -499.9 func SS (scan hop), -81.2 functional; +5,286 shift SS
     - -7.34 func SS
     - +1.6 shift FF, +6.6 func FF
     - -
     - 5,948 (V6.S.1-2-3)
     - 108,833
     - 15,890

   * - ci-0606be7
     - 0606be7
     - final, GDS and picture, with bench, coverage and mutants
     - -83.0 routed (the same database as layout-81e7541)
     - -11.5 routed
     - +8.2 routed
     - -
     - 0
     - 108,833
     - -

   * - m2
     - 1f36c88 RTL with one zero-mask flag a quarter, trial flow
     - global routing
     - -86.4 placed, -51.1 after the tree, -40.2 at global route
     - -
     - +8.3 at global route
     - 15,224 tracks at global route
     - -
     - 114,346
     - -
   * - m3
     - 1f36c88, trial flow (skew buffer chains)
     - global routing
     - +11.8 placed, -53.6 after the tree, -115.5 at global route
     - -24.5 at global route
     - +2.8 at global route
     - 13,374 tracks at global route
     - -
     - 110,366
     - -
   * - m4
     - 1f36c88, port registers held by their edges
     - global routing
     - +0.7 placed, -30.9 after the tree, -90.6 at global route
     - -
     - +1.8 at global route
     - 14,133 tracks at global route
     - -
     - 111,859
     - -
   * - m5
     - 1f36c88, one skew buffer where the gap exceeds 20 ps
     - final, GDS and picture
     - +0.7 placed, -27.1 after the tree, -40.5 at global route, -52.5 routed, -21.4 after the routed repair
     - -1.1 at global route, -1.2 routed
     - +7.7 routed
     - -
     - 0
     - 115,719
     - -
   * - m6
     - m5 without skew buffers
     - final, GDS and picture
     - -26.6 after the tree, -29.6 at global route, -71.1 routed
     - -4.2 at global route
     - +3.6 routed
     - -
     - 0
     - 112,840
     - -
   * - ra
     - m5, routed repair rounds kept for any gain
     - routed repair
     - -19.8 routed (-51.3 at 709.2 ps, 1,454 ends)
     - -0.75 routed (-25.3 at 709.2 ps)
     - +8.2 routed
     - -
     - -
     - 115,816
     - -
   * - e3
     - ra with synthesis at 715 ps
     - routed repair
     - +19.0 placed, -17.5 after the tree, -7.8 at global route, -48.8 routed, -5.4 after the routed repair
     - -0.01 routed
     - +8.5 routed
     - -
     - -
     - 112,170
     - -
   * - e4
     - ra with synthesis at 709.2 ps
     - routed repair
     - +14.5 placed, -21.5 after the tree, -115.0 at global route, -104.5 routed, -16.3 after the routed repair
     - -1.6 at global route
     - +6.7 routed
     - -
     - -
     - 111,600
     - -
   * - e5
     - e3 with the skew buffer only where the gap exceeds 45 ps (the flow of 71d7584)
     - routed repair
     - +19.0 placed, -7.7 after the tree, -71.8 at global route, -77.8 routed, -2.3 after the routed repair (-33.8 at 709.2 ps, 949 ends)
     - -0.007 routed (-9.4 at 709.2 ps)
     - +9.5 routed
     - -
     - -
     - 113,103
     - -

   * - bench-1f36c88
     - 1f36c88 (bench before the L-2 and L-3 runs)
     - sign-off's design, bench and coverage checks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mutants-1f36c88
     - 1f36c88 (bench before the L-2 and L-3 runs)
     - sign-off's mutant check: 29 of 30, 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - layout-0ad52b5
     - 0ad52b5 (make signoff, clean build folder)
     - final, GDS and picture
     - +19.0 placed, -7.7 after the tree, -71.8 at global route, -77.8 routed, -2.3 after the routed repair
     - -0.007 routed
     - +9.5 routed
     - -
     - 0
     - 113,103
     - -
   * - b0-e5
     - 84b5804 B0 rounds on a copy of e5's database
     - three ECO rounds at 709.2 ps
     - -27.5 at 709.2 ps (-25.4 in sign-off's slack check)
     - -0.53 at 709.2 ps
     - +4.4 func FF (+0.8 sign-off), -5.2 shift FF (sign-off)
     - -
     - 0
     - 113,135 instances, 1,684 changed, 294 moved
     - -
   * - ci-0885291
     - 0885291
     - CI: 17 passed, 1 failed (coverage stopped on the failing pilot_end run, then listed)
     - -2.3 routed (the database of layout-0ad52b5)
     - -
     - -
     - -
     - 0
     - -
     - -

   * - signoff-0ad52b5
     - 0ad52b5 (the database of layout-0ad52b5)
     - whole sign-off, both modes, three corners; not finished in the session (DRC 94 of 208 windows, VSS drop and seven checks outstanding)
     - +0.9 func SS, +84.4 TT, +118.7 FF; +5,361 shift SS
     - -
     - +7.3 func FF, -4.9 shift FF
     - -
     - no V6 marker in 94 windows
     - 113,103
     - -
   * - ci-61c904b
     - 61c904b
     - CI: 18 passed, 0 failed, 47 minutes beside the whole sign-off
     - -2.3 routed (the flow's figure, listed)
     - -
     - -
     - -
     - 0
     - -
     - -
   * - x3
     - 42b436a with the port nets kept from repair after placement (netlist of 1f36c88)
     - final
     - +18.7 placed, -89.2 after the tree, -87.1 at global route, -81.0 after the routed repair
     - -
     - -77.5 shift (before the shift stage)
     - -
     - 0
     - 109,869
     - -
   * - x5
     - x3 with the port nets kept before placement and no clock-net repair after the tree
     - final
     - +18.1 placed, -4.3 after the tree, -11.5 at global route, -10.1 after the routed repair
     - -
     - +9.4 func, +5.7 shift after the shift stage
     - -
     - 0
     - 111,843
     - -
   * - x8
     - x5 with cell swaps after the routed repair (the flow of the commit that adds runs/scan_shift.rst)
     - final, GDS and picture
     - -4.3 after the tree, -11.5 at global route, +2.7 after the routed repair and swaps
     - 0 routed
     - +5.1 func, +5.1 shift after the shift stage
     - -
     - 0
     - 111,843
     - -
   * - ir1
     - the database of layout-0ad52b5 with the bumps as 16 um pads
     - sign-off's power and drop checks alone: VDD 3.19%, VSS 2.45% at 86.9 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - x6
     - the flow of 42b436a with the M9 straps every 5 um (netlist of 1f36c88)
     - final, GDS
     - +17.5 placed, +3.4 after the tree, -28.4 at global route, -2.4 after the routed repair
     - -
     - +5.2 func
     - -
     - 0
     - 115,193
     - -
   * - ir2
     - the database of x6
     - sign-off's power and drop checks alone: VDD 2.16%, VSS 1.79% at 86.7 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench-pilot
     - be70595 (the pilot path change), run bench2
     - sign-off's bench and coverage: 12 runs pass; pilot_end 36 + k, dmrs_end 36 + k, latency 35, full_rate 124, single_prb 125/125/104; lines 99.26%, branches 98.63%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - x9
     - the flow of 308b03b on the netlist of the pilot path change (84,215 cells)
     - final
     - -43.4 placed, -33.1 after the tree, -94.8 at global route, -14.1 after the routed repair and swaps
     - -0.13 routed
     - +5.0
     - -
     - 0
     - 118,360
     - -
   * - x10
     - x9's routed database with useful skew ahead of the swaps
     - routed repair
     - -17.3 (not kept)
     - -
     - +0.1
     - -
     - 0
     - 118,489
     - -
   * - signoff-975e7fb
     - 975e7fb (make signoff, clean build folder; netlist of be70595)
     - whole sign-off, stopped by a full disk after 50 minutes: lock, size, structure, design, equiv, bench, coverage, crossings passed
     - -25.7 (the flow's figure)
     - -
     - +5.0 func and shift (the flow's figure)
     - -
     - 157 router markers (M9 supply spacing)
     - 116,969
     - -
   * - so-timing, so-layout, so-drc, so-power, so-function
     - the database of signoff-975e7fb, checks run with --only
     - slack, electrical, clocks, sdc, constrained, exceptions, parasitics, corners; lvs, placement, macros, grid, routing, rtl; drc; power, ir; gatesim, mutants
     - -20.7 func SS (26 ends), +76.4 TT, +94.6 FF; shift +5,319
     - -0.224 func SS
     - +4.6 SS, +5.2 TT, +2.4 FF in both modes
     - -
     - deck passed on 208 windows
     - 116,969
     - 16,592
   * - b0-975e7fb
     - make b0 on the database of signoff-975e7fb
     - three ECO rounds at 709.2 ps, every netlist equivalent; frozen check passed
     - -57.4 at 709.2 ps (flow)
     - -9.01 at 709.2 ps
     - +4.2 func FF (flow)
     - -
     - 0
     - 117,001 instances, 3,394 changed, 1,370 moved
     - -
   * - x11
     - 975e7fb with each scan_out buffer at its pin
     - final; sign-off's electrical check alone passed 13 of 13 (so-x11-electrical)
     - -73.1 after the routed repair and swaps (not kept)
     - -
     - +5.0
     - -
     - 0
     - 116,264
     - -
   * - ci-9d05020
     - 9d05020
     - CI: 17 passed, 1 failed (the router's M9 spacing markers, listed since), 40 minutes beside sign-off checks
     - -25.7 routed (the flow's figure, listed)
     - -
     - +5.0
     - -
     - 157 router markers
     - -
     - -
   * - layout-fc607cd
     - fc607cd (make signoff's flow, clean build folder; netlist of be70595)
     - final; M9 straps 1.5 um with 1.0 um between the nets, scan-out port nets repaired in the shift stage
     - -23.5 routed (-42.0 after the tree, -89.8 at global route)
     - -1.049
     - +5.0 func and shift (the flow's figure)
     - -
     - 0 router markers after routing and after the shift stage
     - 118,129
     - -
   * - ci-fc607cd
     - fc607cd
     - CI: 18 passed, 0 failed, 60 minutes beside the A0 sign-off of the same commit
     - -23.5 routed (the flow's figure, listed)
     - -
     - +5.0
     - -
     - 0
     - -
     - -
   * - b0-fc607cd
     - make b0 on the database of layout-fc607cd
     - three ECO rounds at 709.2 ps (the third gained nothing and stands unchanged), every netlist equivalent
     - -52.9 at 709.2 ps (flow)
     - -14.13 at 709.2 ps
     - +4.3 func FF (flow)
     - -
     - 0
     - 118,161 instances, 2,590 changed (2.19%), 1,057 moved (0.89%)
     - -
   * - ci-df4eadc
     - df4eadc (the placed- and routed-design checks run beside each other)
     - CI: 19 passed, 0 failed, 40 minutes beside the A0 sign-off and run b0-fc607cd; the layout chain took about 36 minutes against 60 in ci-fc607cd, the bench 39.5
     - -23.5 routed (the flow's figure, listed)
     - -
     - +5.0
     - -
     - 0
     - -
     - -
   * - signoff-fc607cd
     - fc607cd (make signoff, clean build folder; the database of layout-fc607cd)
     - whole sign-off, 9,653 s: SIGNOFF FAIL, 27 passed, record failed (runs/signoff.csv held signoff-81e7541's figures), slack open
     - -14.1 func SS (47 ends), +76.9 TT, +110.4 FF; shift +5,339
     - -0.251 func SS
     - +8.8 SS, +8.3 TT, +4.2 FF in both modes
     - -
     - deck passed on 208 windows; router 0
     - 118,129
     - 16,750
   * - views-fc607cd
     - make views views-check on the databases of layout-fc607cd (A0) and b0-fc607cd (B0, b0_final), and views-check-fault on A0
     - every read-back item passed for both levels; the fault run on A0 failed as it must (GDS beyond the die, a LEF pin missing)
     - -
     - -
     - -
     - -
     - -
     - 118,129 linked
     - -
   * - so-record-a0
     - the database of signoff-fc607cd, --only size,placement,constrained,exceptions,slack,power,bench --record
     - renewed runs/signoff.csv (21 figures); the same figures as signoff-fc607cd
     - -14.1 func SS
     - -0.251 func SS
     - +4.2 FF
     - -
     - -
     - 118,129
     - 16,750
   * - signoff-b0-fc607cd
     - the database of b0-fc607cd (b0_final), whole sign-off with --record
     - not finished: stopped with the session about 2 h 10 min in; 24 checks had passed, slack open, power failed (workload at 741 ps), ir could not run; routing, goals and record not reported
     - -45.9 func SS at 709.2 ps (637 ends), +48.7 TT, +94.9 FF; shift +5,339
     - -8.38 func SS
     - +8.9 SS, +7.5 TT, +3.4 FF in both modes
     - -
     - deck passed on 208 windows
     - 118,129
     - -
   * - bench-split
     - 32e1008 (each bench test in a process of its own)
     - sign-off's lock, design, bench and coverage checks: bench 307 s and coverage 314 s with the build (about 36 minutes of build before); figures as bench-pilot, lines 99.26%, branches 98.63%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mutants-split
     - 32e1008
     - sign-off's mutant check: 28 of 30, 19 of 20, the same three survivors, 584 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - layout-cf9bcdb
     - cf9bcdb (clean build folder after the machine's shutdown; netlist of be70595)
     - final; every stage's figure as layout-fc607cd
     - -23.5 routed (-42.0 after the tree, -89.8 at global route)
     - -1.049
     - +5.0 (the flow's figure)
     - -
     - 0 router markers
     - 118,129
     - -
   * - ci-cf9bcdb
     - cf9bcdb
     - CI: 19 passed, 0 failed, 2,305 s beside signoff-cf9bcdb and b0-cf9bcdb; the bench step 423 s
     - -23.5 routed (the flow's figure, listed)
     - -
     - +5.0
     - -
     - 0
     - -
     - -
   * - b0-cf9bcdb
     - make b0 on the database of layout-cf9bcdb
     - three ECO rounds, every figure as b0-fc607cd; every netlist equivalent; scan flush 16 of 16 on b0_final
     - -52.9 at 709.2 ps (flow)
     - -14.13 at 709.2 ps
     - +4.3 func FF (flow)
     - -
     - 0
     - 118,161 instances, 2,590 changed (2.19%), 1,057 moved (0.89%)
     - -
   * - views-cf9bcdb
     - make views views-check on the databases of layout-cf9bcdb (A0) and b0-cf9bcdb (B0, b0_final), views-check-fault on each
     - every read-back item passed for both levels, with views-fc607cd's figures; both fault runs failed as they must
     - -
     - -
     - -
     - -
     - -
     - 118,129 linked
     - -
   * - mc1
     - cf9bcdb's flow from layout-cf9bcdb's placement, the macro clock gates aimed 39.5 ps earlier (scratch copy, not kept)
     - final; all 32 macros got a skew buffer, the macros landed about 10 ps earlier
     - -130.0 final (-48.1 after the tree, -57.8 at global route, -37.1 after routed repair)
     - -
     - +4.0
     - -
     - -
     - 116,602
     - -
   * - signoff-cf9bcdb
     - cf9bcdb (clean build folder; the database of layout-cf9bcdb)
     - whole sign-off, 6,924 s: SIGNOFF OPEN, 28 passed, slack open (listed), record passed
     - -14.1 func SS (47 ends), +76.9 TT, +110.4 FF; shift +5,339
     - -0.251 func SS
     - +8.8 SS, +8.3 TT, +4.2 FF in both modes
     - -
     - deck passed on 208 windows; router 0
     - 118,129
     - 16,750
   * - signoff-b0-cf9bcdb
     - the database of b0-cf9bcdb (b0_final), whole sign-off with --record
     - whole sign-off, 6,409 s: SIGNOFF OPEN, 28 passed, slack open (listed); frozen and the change goals passed (3,647 changed as counted by the goal, 1,057 moved); record wrote the naics_b0 rows
     - -45.9 func SS at 709.2 ps (637 ends), +48.7 TT, +94.9 FF; shift +5,338
     - -8.38 func SS
     - +8.9 SS, +7.5 TT, +3.4 FF in both modes
     - -
     - deck passed on 208 windows; router 0
     - 118,129
     - 16,818
   * - ci-d69fd41
     - d69fd41 (the records of release 1.0)
     - CI: 19 passed, 0 failed, 1,829 s with nothing else running; bench 267 s, mutants 506 s, flow 1,229 s after placement
     - -23.5 routed (the flow's figure, listed)
     - -
     - +5.0
     - -
     - 0
     - -
     - -
   * - rtl-672b8c4
     - 672b8c4 (the final A0 database of a CI build), no retimed list
     - sign-off's rtl check alone: passed, 7 of 7 items, 749 s; 1,470 of 61,286 compare points rest on 20,000 random cycles, the rest proved
     - -
     - -
     - -
     - -
     - -
     - 118,129
     - -
   * - b0-672b8c4
     - 8d26331 (B0 rounds on the database of rtl-672b8c4)
     - three rounds as in b0-cf9bcdb: changed 2,590 (2.19%), moved 1,057 (0.89%); router markers of each round 0, SLVT 31.00% in every round and in b0_final
     - -
     - -
     - -
     - -
     - 0
     - 118,129
     - -
   * - rtl-b0-672b8c4
     - the database of b0-672b8c4, no retimed list
     - sign-off's rtl check of naics_b0 alone: passed, 7 of 7 items; the same 1,470 points rest on random cycles
     - -
     - -
     - -
     - -
     - -
     - 118,129
     - -
   * - ci-8d26331
     - 8d26331 (CI with the figure, reroute marker and SLVT gates)
     - CI: 22 passed, 0 failed, 1,051 s; setup at its listed figure, markers 0 in 5_2_route, 5_3_repair and 5_4_shift, SLVT 31.00% of 6_final; figures-fault and slvt-fault failed their damaged inputs as they must
     - -23.5 routed (the flow's figure, listed)
     - -
     - +5.0
     - -
     - 0
     - 118,129
     - -
   * - bench-old-rtl
     - e82800f (RTL frozen at be70595) with the testbench and model of 1bc0779
     - sign-off's bench: pacing, pilot_wait, partial_close and the single_prb rate figures failed (windows of one to four symbols 129, 99, 69, 39 + k; 14-symbol windows ending on pilots 53 + k; full rate 142 + k; pilot positions 77 + k; pilot rate 85; partial close 105 + k; one-symbol windows 104)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - probe-lane-takes
     - 2c92b02, a copy of the testbench with a monitor of the lane's takes (not committed)
     - RE 0 taken 13 cycles after the same PRB's RE 11 when queued, 18 after a pilot at RE 11 and 18 at one RE per eight cycles; 90 to 95 cycles a symbol at the full rate; acceptance 4 cycles after a take at the full rate
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-2c92b02
     - 2c92b02 (the latency mends)
     - CI: 22 passed, 1 failed (setup); the placer's repair strung quarter 1's interferer flag net into an 88-level chain
     - -795.0 at 5_2_route (-869.0 placed)
     - -418.1
     - +0.7
     - -
     - 0
     - 104,604
     - -
   * - expa
     - 2c92b02, global placement keeping none of its repairs (scratch copy, not kept)
     - global route
     - -145.8 at global route (-15.8 placed, -76.7 after the tree)
     - -
     - +6.9
     - -
     - -
     - 110,300
     - -
   * - expb
     - 2c92b02, nets of 128 loads or more held through global placement
     - detailed route
     - -162.0 routed (-0.9 placed, -38.6 after the tree, -67.1 at global route); the mend's take paths to the clock gates at -161.5 and -133.6
     - -
     - +0.3
     - -
     - -
     - 113,522
     - -
   * - expb2
     - 1bc0779 RTL with the flow of 7acd7a5 (place.tcl as committed but for its comment)
     - final
     - -39.4 routed (+4.8 placed, -43.0 after the tree, -51.8 at global route, -146.9 after detailed route)
     - -1.707
     - +5.1
     - -
     - 0 router markers
     - 115,315
     - -
   * - ci-7acd7a5
     - 7acd7a5 (clean clone; its build folder is the database of the sign-off runs below)
     - CI: 22 passed, 1 failed: the flow's setup -39.4 ps against the -23.5 listed then (listed at -39.4 from 0c11cd0); every other step passed, the bench 237 s
     - -39.4 routed, as expb2
     - -1.707
     - +5.1
     - -
     - 0
     - 115,315
     - -
   * - ci-a70f9e8
     - a70f9e8 (clean clone; the commit that landed as 4d15863)
     - CI: 22 passed, 0 failed, about 2,500 s beside signoff-7acd7a5 and b0-7acd7a5; the flow's setup at its listed -39.4 ps
     - -39.4 routed (the flow's figure, listed)
     - -1.707
     - +5.1
     - -
     - 0
     - 115,315
     - -
   * - signoff-7acd7a5
     - the A0 database of ci-7acd7a5 (RTL of 1bc0779), whole sign-off with --record, -j 8
     - whole sign-off, 6,134 s: SIGNOFF FAIL, 25 passed; rtl failed (446 registers), electrical failed (two scan-out slews at 0.3305 and 0.3275 ns), slack open (listed); record wrote the naics rows
     - -38.4 func SS (106 ends), +55.7 TT, +74.6 FF; shift +5,316
     - -0.781 func SS
     - +9.2 SS, +7.0 TT, +2.0 FF (shift FF +3.7)
     - -
     - deck passed on 208 windows; router 0
     - 115,315
     - 16,644
   * - rtl-rerun-7acd7a5
     - the same database, ``--only rtl``
     - the rtl check failed again on the same 446 registers, and a third time in run rtl-rerun2-7acd7a5 on a less loaded machine
     - -
     - -
     - -
     - -
     - -
     - 115,315
     - -
   * - rtl-old-e82800f
     - e82800f (RTL of be70595), the flow rebuilt to its final database on this machine, then ``--only rtl``
     - flow final -23.5 ps as layout-cf9bcdb; rtl passed, 7 of 7, 1,470 of 61,286 points on random cycles, every register paired
     - -23.5 routed
     - -
     - +5.0
     - -
     - -
     - 118,129
     - -
   * - b0-7acd7a5
     - make b0 on the database of ci-7acd7a5
     - three rounds: changed 2,242 (1.94%), moved 738 (0.64%) in the first, no gain in the second; every netlist equivalent; scan flush 16 of 16 on b0_final; markers 0; SLVT 31.00%
     - -71.1 at 709.2 ps (flow)
     - -23.22 at 709.2 ps
     - +3.6 func FF (flow)
     - -
     - 0
     - 115,347 instances, 2,242 changed (1.94%), 738 moved (0.64%)
     - -
   * - views-7acd7a5
     - make views views-check on the databases of ci-7acd7a5 (A0) and b0-7acd7a5 (B0, b0_final)
     - every read-back item passed for both levels; the models within 0.5/0.4/0.3 ps (A0) and 0.6/0.4/0.4 ps (B0) of the router's flat timing at SS/TT/FF; the fault runs were not repeated
     - -
     - -
     - -
     - -
     - -
     - 115,315 linked
     - -
   * - signoff-b0-7acd7a5
     - the database of b0-7acd7a5 (b0_final), whole sign-off with --record, -j 8
     - whole sign-off, about 6,300 s: SIGNOFF FAIL, 26 passed; rtl failed (the same 446 registers), electrical failed (the same two scan-out slews, 0.329 and 0.3275 ns), slack open (listed); frozen and the change goals passed (2,980 changed as the goal counts them, 738 moved); record wrote the naics_b0 rows
     - -69.6 func SS at 709.2 ps (963 ends), +24.9 TT, +43.8 FF; shift +5,326
     - -16.18 func SS
     - +8.3 SS, +6.2 TT, +1.6 FF (shift FF +2.0)
     - -
     - deck passed on 208 windows; router 0
     - 115,315
     - -
   * - slew-x1
     - be2bf6f's flow with the scan_out buffers resized to BUFx4f in the shift stage (scratch copy, not in the flow yet), then ``--only electrical``
     - final; sign-off's electrical check passed every item (13 of 13), failing only on its now empty pending row
     - -39.4 routed
     - -
     - +5.1
     - -
     - 0
     - 115,315
     - -
   * - bench-staging-old
     - 1bc0779's RTL with the bench of 5ce683f
     - bench runs pilot_symbol and pilot_symbol_full_rate: both failed, 39 + k (bound 36 + k) and 128 + k (bound 124 + k), 10 of 10 cases over each
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench-staging
     - 5ce683f
     - the same two runs: 35 + k and 124 + k, 0 of 10 over; the bench's 12 runs passed (also on 7df6f30)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - probe-random-pilots
     - 5ce683f, scratch bench with random pilot flags and ports
     - 3,584 cases (windows of 1 to 14 symbols, four densities, four offer gaps, four seeds, both clocks), none over its bound, worst 36 + k and 124 + k; 2 of 896 over (127 + k) on 1bc0779's RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - rtl-p8
     - b4c9ba7's database (signoff-7acd7a5) with patience = 8 in a scratch configuration
     - sign-off's rtl check alone: failed as before, 446 registers through 2,402 unpaired
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - rtl-n1
     - 94c5e3f with array bits named as the check names them (586d95d), the database after scan insertion
     - rtl check alone: 286 registers differ through 146 and 120 unpaired registers of four constant-index arrays
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - rtl-n3
     - 7df6f30 with those names, the database after scan insertion
     - rtl check alone: every register paired, 17,195 of 18,805 proved, the rest without a difference in 64 random runs; failed only on its now empty pending row
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - e0-layout
     - 94c5e3f
     - final
     - -43.1 routed
     - -
     - +5.1
     - -
     - 0
     - 117,432
     - -
   * - e1-layout
     - 94c5e3f, interferer SRAM gates a tree level earlier
     - final
     - -50.1 routed
     - -
     - +5.0
     - -
     - -
     - 119,595
     - -
   * - n1-layout
     - 94c5e3f with those names, the router's own tree repair after the tree
     - tree (stopped)
     - -106.6 tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - x1-layout
     - as n1-layout with a tree skew bound of 25 ps instead
     - global route (stopped)
     - -157.0 global route
     - -
     - -
     - -
     - -
     - -
     - -
   * - x2-layout
     - x1-layout and the interferer gates of e1-layout
     - global route (stopped)
     - -81.5 global route
     - -
     - -
     - -
     - -
     - -
     - -
   * - n3-layout
     - 7df6f30
     - routed repair (stopped)
     - -48.5 routed
     - -
     - +4.2
     - -
     - -
     - 117,518
     - -
   * - a1-layout
     - 7df6f30, product units' clock gates a tree level earlier
     - routed repair (stopped)
     - -77.6 routed
     - -
     - -
     - -
     - -
     - -
     - -
   * - a2-layout
     - 7df6f30 with the area price of 3580801 (the flow of f79fa1b)
     - final
     - -31.8 routed
     - -0.917
     - +5.2
     - -
     - 0
     - 121,033
     - -
   * - probe-tokens
     - 7df6f30, scratch bench
     - one to eight full-rate one-symbol windows, then twelve at one RE per eight cycles: 71 to 119 + k, steady; at one per nine back to 35 + k within seven windows
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-f79fa1b
     - f79fa1b
     - CI: 21 passed, 1 failed (the equivalence checker INCONCLUSIVE, its reference with the old array names); the flow as a2-layout, -31.8 ps
     - -31.8 routed (listed)
     - -
     - +5.2
     - -
     - 0
     - 121,033
     - -
   * - eq-f79fa1b
     - a2-layout's database with the equivalence reference of 2c03b31
     - make equivalence: EQUIVALENT
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-2c03b31
     - 2c03b31
     - CI: 22 passed, 0 failed, about 1,800 s beside signoff-f79fa1b; the flow's setup figure at its listed -31.8 ps
     - -31.8 routed (listed)
     - -
     - +5.2
     - -
     - 0
     - 121,033
     - -
   * - signoff-f79fa1b
     - f79fa1b (a2-layout's database)
     - whole sign-off, -j 8 --record: SIGNOFF OPEN, 27 passed, setup at SS open (listed), 6,535 s
     - -24.1 SS (55 ends), +65.5 TT, +101.3 FF
     - -0.343
     - +12.2 SS, +9.4 TT, +4.0 FF
     - -
     - deck passed on 208 windows; router 0
     - 121,033
     - 17,211
   * - b0-f79fa1b
     - f79fa1b, equivalence with the reference of 2c03b31
     - three rounds: changed 2,572 / 2,860 / 2,989 (2.47%), moved 403 / 541 / 604 (0.50%) in total; every netlist EQUIVALENT; scan flush 16 of 16
     - -56.3 at 709.2 ps (flow)
     - -10.71
     - +5.0
     - -
     - 0 in every round
     - 121,033
     - -
   * - views-f79fa1b
     - a2-layout's database and b0-f79fa1b's b0_final
     - make views views-check for both levels: every item passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-38b7494
     - 38b7494 (every stage's hash with the hooks file)
     - CI: 22 passed, 0 failed, about 2,300 s beside signoff-b0-f79fa1b; the flow's setup figure at its listed -31.8 ps
     - -31.8 routed (listed)
     - -
     - +5.2
     - -
     - 0
     - -
     - -
   * - signoff-b0-f79fa1b
     - f79fa1b (b0_final of b0-f79fa1b)
     - whole sign-off, -j 8 --record: SIGNOFF OPEN, 28 passed, setup at SS open (listed), 6,530 s; frozen 5 of 5, goals 8 of 8
     - -51.0 SS (423 ends), +63.9 TT, +84.6 FF at 709.2 ps
     - -7.465
     - +6.5 SS, +7.4 TT, +1.3 FF
     - -
     - deck passed on 208 windows; router 0
     - 121,033
     - 17,251
   * - t1-layout
     - a3e2b7d, clock tree buffers and clock gates in SLVT
     - final
     - -32.6 routed
     - -0.666
     - +5.1
     - -
     - 0
     - 117,926
     - -
   * - t2-layout
     - a3e2b7d, 35 ps of useful skew asked of the tree builder
     - tree (stopped): the builder declined the skew and built a2-layout's tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - t3-layout
     - t1-layout with the useful skew of t2-layout
     - tree (stopped): declined again, the same tree as t1-layout
     - -38.4 tree
     - -3.975
     - +6.1
     - -
     - -
     - 114,761
     - -
   * - t4-layout
     - a3e2b7d, one buffer ahead of each register clock gate whose inputs trail its outputs by over 45 ps (25 gates)
     - final
     - -28.9 routed
     - -0.429
     - +5.0
     - -
     - 0
     - 123,217
     - -
   * - so-t4
     - t4-layout's database, ``--only timing``
     - timing: setup at SS open, the other 32 items passed
     - -20.1 SS (16 ends)
     - -0.122
     - -
     - -
     - -
     - -
     - -
   * - t5-layout
     - t1-layout and t4-layout together (13 gates)
     - final
     - -24.7 routed
     - -0.497
     - +5.3
     - -
     - 0
     - 117,844
     - -
   * - t6-layout
     - t5-layout with a gap of 30 ps (17 gates), the flow of 78bc2c6
     - final
     - -15.7 routed
     - -0.065
     - +5.2
     - -
     - 0
     - 119,606
     - -
   * - signoff-78bc2c6
     - 78bc2c6 (t6-layout's database)
     - whole sign-off, -j 7 --record: SIGNOFF FAIL, 25 passed; drc and lvs could not run (no GDS, the trial's merge having been stopped), setup at SS open (listed)
     - -11.6 SS (6 ends), +77.5 TT, +116.1 FF
     - -0.041
     - +17.2 SS, +9.7 TT, +3.7 FF
     - -
     - router 0
     - 119,606
     - 16,991
   * - so-a0-drc2
     - t6-layout's database, its GDS merged again from the same DEF
     - ``--only drc,lvs``, -j 10: SIGNOFF PARTIAL, drc 3 of 3 and lvs 7 of 7 passed, 1,350 s
     - -
     - -
     - -
     - -
     - deck passed on 208 windows
     - -
     - -
   * - b0-t6
     - b0 rounds of a3e2b7d (SLVT cap 31%) on t6-layout's database
     - two rounds kept, the third gained nothing
     - -47.2 at 709.2 ps
     - -3.89
     - +4.4 FF
     - -
     - 0
     - 119,606
     - -
   * - b0-t6b
     - b0 rounds of e95891b (SLVT up to 32%) on t6-layout's database; b0-equivalence and the scan flush
     - one round kept, the second gained nothing; every netlist EQUIVALENT, 16 of 16 chains flushed
     - -46.5 at 709.2 ps
     - -3.70
     - +4.7 FF
     - -
     - 0
     - 119,606
     - -
   * - ci-4e8d01c
     - 4e8d01c (the flow of 78bc2c6, the pending rows of t6-layout)
     - CI: 22 passed, 0 failed, about 2,300 s beside signoff-b0-e95891b; the routed DEF byte for byte that of t6-layout
     - -15.7 routed (listed)
     - -0.065
     - +5.2
     - -
     - 0
     - 119,606
     - -
   * - signoff-b0-e95891b
     - e95891b (b0_final of b0-t6b)
     - whole sign-off, -j 7 --record: SIGNOFF OPEN, 28 passed, setup at SS open (listed), 5,290 s; frozen 5 of 5, goals 8 of 8 (2,356 changed, 281 moved)
     - -42.3 SS (173 ends), +63.2 TT, +100.1 FF at 709.2 ps
     - -1.642
     - +10.1 SS, +7.8 TT, +0.0 FF
     - -
     - deck passed on 208 windows; router 0
     - 119,606
     - -
   * - ci-eb18426
     - eb18426 (the merge of the clock tree work)
     - CI: 22 passed, 0 failed, about 2,250 s; the flow's setup figure at its listed -15.7 ps
     - -15.7 routed (listed)
     - -0.065
     - +5.2
     - -
     - 0
     - 119,606
     - -
   * - ci-62d10bd
     - 62d10bd (build/ made by make)
     - CI: 22 passed, 0 failed, about 1,165 s beside signoff-62d10bd's flow; the routed DEF the same as signoff-62d10bd's
     - -15.7 routed (listed)
     - -0.065
     - +5.2
     - -
     - 0
     - 119,606
     - -
   * - signoff-62d10bd
     - 62d10bd, ``make signoff SIGNOFF_ARGS="-j 7"`` in a fresh clone with no build/
     - A0 and B0 rebuilt and signed off in one command, exit 0, 8,858 s: A0 SIGNOFF OPEN, 28 passed, DRC and LVS among them; B0 SIGNOFF OPEN, 29 passed; setup at SS open at both (listed); record check passed at both
     - A0 -11.6 SS (6 ends); B0 -42.3 SS (173 ends) at 709.2 ps
     - -0.041; -1.642
     - A0 +17.2 SS, +9.7 TT, +3.7 FF; B0 +10.1, +7.8, +0.0
     - -
     - deck passed on 208 windows at both; router 0
     - 119,606
     - -

Records
-------

.. toctree::

   first_synthesis
   first_layout
   unit_reductions
   routing_hold
   routed_setup
   signoff_first_pass
   functional_setup
   scan_domains
   port_buffers
   v6_spacing
   ir_drop
   scan_shift
   pilot_path
   signoff_pilot
   b0_rounds
   signoff_refrozen
   signoff_straps
   signoff_release
   latency_mends
   pilot_staging
   clock_skew
   make_signoff
