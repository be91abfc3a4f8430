Release runs from a clean build folder
======================================

The build folder of the earlier runs was lost when the machine was shut
down during a whole sign-off of A0 (it had reached the crossings check),
so every figure of release 1.0 comes from an empty build folder on commit
cf9bcdb. The steps are those of ``make signoff``, run as separate make
targets and sign-off commands on the same build so that the B0 rounds, the
views and CI could run beside the A0 sign-off; ``make signoff`` runs them
one after another, which takes about seven hours here. In order:

1. ``make flow``: synthesis and the flow to GDS (run layout-cf9bcdb);
2. ``make reset-known reset-known-netlist scan-flush floorplan-check
   power-sources``, then ``signoff run signoff/naics.toml -j 8`` (run
   signoff-cf9bcdb);
3. beside step 2: ``make b0 b0-equivalence``, the scan flush on
   ``b0_final`` (run b0-cf9bcdb), then ``make views views-check
   views-check-fault`` for A0 and for B0 (run views-cf9bcdb);
4. after step 2: ``signoff run signoff/naics_b0.toml -j 8 --record`` (run
   signoff-b0-cf9bcdb).

The bench of commit 32e1008 runs each test in a process of its own; its
part runs and the CI run of that tree are at the end of this record.

The flow and the rounds repeat
------------------------------

Run layout-cf9bcdb gave the figures of run layout-fc607cd stage by stage
(the same netlist, scripts and thread count): 84,215 synthesized cells;
setup -9.3 ps placed, -42.0 ps after the tree, -89.8 ps at global route,
-112.3 ps routed, -23.5 ps after the routed repair and at 6_final, TNS
-1.049 ns; hold +5.0 ps; 118,129 cells, SLVT 31.0%; no router marker. The
stages took 1,477 s in all, beside the bench and mutant part runs below.

Run b0-cf9bcdb gave run b0-fc607cd's figures round by round: b0_1 changed
2,221 and moved 848, b0_2 changed 505 and moved 256, b0_3 changed none and
kept its start database; in total 2,590 changed (2.19%) and 1,057 moved
(0.89%) of 118,161 instances, -52.9 ps, TNS -14.13 ns and 874 failing ends
at 709.2 ps in the flow, hold +4.3 ps at FF, SLVT 31.0%. The equivalence
job gave "Verdict: EQUIVALENT (exit 0)" for b0_1, b0_2, b0_3 and b0_final,
and the scan flush passed all 16 chains of b0_final (18,696 scan
flip-flops).

The project's own checks
------------------------

On the A0 database of run layout-cf9bcdb: reset known 7 of 7 on the RTL and
7 of 7 on the synthesized netlist; the scan flush of all 16 chains (chains
0 to 14 of 1,187 or 1,188 flip-flops on ``clk``, chain 15 of 884 on the
serving domain); the floorplan check (utilization 62.1%, SLVT 31.0% placed);
the bump sources (40 bumps and 440 points per rail, equal to the committed
file). Run views-cf9bcdb passed every read-back item for both levels, with
the figures of run views-fc607cd (models within 0.5 ps of the router's flat
timing at SS for A0 and 0.6 ps for B0; 118,129 cells, 32 macros and 503
ports linked), and its fault run on A0 failed as it must.

A0: run signoff-cf9bcdb
-----------------------

``signoff run signoff/naics.toml -j 8`` ran from 14:25 to 16:21 UTC
(6,924 s, against 9,653 s for run signoff-fc607cd with the old bench)
beside run b0-cf9bcdb, the views and run ci-cf9bcdb.

Verdict::

    SIGNOFF OPEN naics (not signed off): 28 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: A0, run signoff-cf9bcdb
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open (listed): setup func SS -14.1 ps on 47 of 42,110 ends, TNS
       -0.251 ns; func TT +76.9 ps, FF +110.4 ps (outputs; +111.7 ps
       register to register); shift setup +5.34, +5.43 and +5.48 ns at SS,
       TT and FF; hold +8.8, +8.3 and +4.2 ps at SS, TT and FF in both
       modes
   * - ir
     - pass: VDD 2.04% (14.3 mV), VSS 1.84% (12.9 mV)
   * - power
     - pass: 86.4 mW at TT on the workload at 741 ps, 53.3 mW of it in the
       SRAMs (estimates from typical-only models), 6.8 mW clock, 4.5 mW
       leakage; 100% of 455,427 pins annotated
   * - drc
     - pass: the deck's 258 rules on 208 of the die's 1,040 windows, no
       marker beyond the 19 rules that stock blocks break too (164,568
       markers there, not judged); the GDS holds every wire, via and cell
       of the database
   * - routing
     - pass, 6 of 6: no router marker; 2,088,974 um of wire, 1,506,694 vias,
       nothing on M1, M8 or M9
   * - record
     - pass, 25 of 25: the figures that run so-record-a0 wrote
   * - goals
     - pass, 5 of 5: 125 REs per 1,000 cycles per lane, one lane, latency
       35 cycles, die 100,124 um2
   * - electrical, coverage, mutants, bench, gatesim
     - pass: 13 of 13; 99.26% of lines and 98.63% of branches; 28 of 30 and
       19 of 20 mutants caught; 16 of 16 bench items; 24 of 24 gate-level
       runs
   * - lock, size, design, structure, equiv, crossings, grid, placement,
       lvs, rtl, macros, parasitics, corners, exceptions, constrained,
       clocks, sdc
     - pass

Every figure is that of run signoff-fc607cd on the same netlist and flow;
the worst setup path is the same, from ``timing/func/SS/setup.rpt``::

    0.2064 ^ clkbuf_leaf_5_clk/Y (BUFx12_ASAP7_75t_L)
    0.2766 ^ g_quarter[0].u_bank_quarter.u_interferer.u_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
    0.3140 ^ g_quarter[0].u_bank_quarter.u_interferer.u_macro/clk (fakeram7_256x256)
    0.5538 v g_quarter[0].u_bank_quarter.u_interferer.u_macro/rd_out[26] (fakeram7_256x256)
    0.7031 v rebuffer97557/Y (BUFx6f_ASAP7_75t_SL)      four repeaters across the die
    0.9981 v u_ich_estimator.g_engine[0].row_channel[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
    1.0116 ^ u_ich_estimator.g_engine[0].row_channel[29]$_DFFE_PP_/CLK (capture clock, 271.0 ps)
    0.9841   data required time
    -0.0141  slack (VIOLATED)

The worst nodes of the drop, from the IR check's items::

    VDD  2.0397 %  14.3 mV  at g_lane[0].u_lane.u_engine.link_delay[2][0][16]$_DFF_P_ (114.237, 84.51)
    VSS  1.8371 %  12.9 mV  at clkbuf_leaf_6_clk (116.046, 112.32)

The record check passed this time because run so-record-a0 had renewed
runs/signoff.csv; this run did not write it.

B0: run signoff-b0-cf9bcdb
--------------------------

``signoff run signoff/naics_b0.toml -j 8 --record`` ran from 16:21 to
18:08 UTC (6,409 s) after the A0 run, with nothing else running but the
end of the B0 views.

Verdict::

    SIGNOFF OPEN naics_b0 (not signed off): 28 passed; open: slack;
    not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: B0, run signoff-b0-cf9bcdb
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open (listed): setup func SS -45.9 ps on 637 of 42,110 ends, TNS
       -8.38 ns; func TT +48.7 ps, FF +94.9 ps; shift setup +5.34, +5.43
       and +5.49 ns at SS, TT and FF; hold +8.9, +7.5 and +3.4 ps at SS, TT
       and FF in both modes
   * - frozen
     - pass, 5 of 5: no change to logic, pins, pin order, outline or clock
       tree; 0 cells added, 0 removed, 2,590 resized, 1,057 moved, 6,210
       nets routed again
   * - goals
     - pass, 8 of 8: ``cells_changed`` 3,647 (at most 4,726; a resized cell
       that also moved counts twice), ``cells_moved`` 1,057 (at most
       2,363), ``period_ns`` 0.7092, and the five goals of A0
   * - power
     - pass: 88.4 mW at TT on the workload at 709.2 ps (the configuration's
       ``+period_ns=0.7092``; run signoff-b0-fc607cd had failed here on a
       workload at 741 ps), 53.4 mW of it in the SRAMs (estimates), 7.1 mW
       clock, 4.6 mW leakage
   * - ir
     - pass: VDD 2.17% (15.2 mV), VSS 1.94% (13.6 mV), at the nodes of A0's
       worst drop
   * - drc
     - pass on 208 of 1,040 windows, no marker beyond the stock-block rules
       (164,645 markers there, not judged)
   * - routing
     - pass, 6 of 6: no router marker; 2,091,970 um of wire, 1,515,933 vias
   * - record
     - not applicable: the run wrote its 24 figures to runs/signoff.csv as
       the rows ``naics_b0``; the rows ``naics`` were left as they were
   * - electrical, coverage, mutants, bench, gatesim
     - pass: 13 of 13; 99.26% and 98.63%; 28 of 30 and 19 of 20; 16 of 16;
       24 of 24
   * - lock, size, design, structure, equiv, crossings, grid, placement,
       lvs, rtl, macros, parasitics, corners, exceptions, constrained,
       clocks, sdc
     - pass

The worst path at SS is A0's, with 31.5 ps less period, from
``timing/func/SS/setup.rpt``::

    0.3144 ^ g_quarter[0].u_bank_quarter.u_interferer.u_macro/clk (fakeram7_256x256)
    0.5542 v g_quarter[0].u_bank_quarter.u_interferer.u_macro/rd_out[26] (fakeram7_256x256)
    0.7035 v rebuffer97557/Y (BUFx6f_ASAP7_75t_SL)
    0.9987 v u_ich_estimator.g_engine[0].row_channel[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
    0.9803 ^ u_ich_estimator.g_engine[0].row_channel[29]$_DFFE_PP_/CLK (capture clock, 271.1 ps)
    0.9528   data required time
    -0.0459  slack (VIOLATED)

The path has the same cells and cell types as in A0, so the rounds
changed none of them; its repeaters and logic are already SLVT, and the
macro's clock arrival is fixed by the frozen tree. In the flow the worst B0 ends are the lane's ``y_held``
registers (-52.9 ps), which sign-off reads as better.

No release run
--------------

Neither level gives SIGNOFF PASS, so ``signoff run --release`` was not run:
setup at SS stays open at both levels after the attempts listed in
``signoff/pending``. Release 1.0 is the commit that holds these records,
tagged ``v1.0``, with the databases that these steps rebuild from it.

A trial of the macro clock aim (run mc1, not kept)
--------------------------------------------------

Run macro-clock (the functional setup record) found the tree stage aiming
the macro clock gates at a placement estimate of the flops' mean clock
arrival, 311.0 ps, against 271.5 ps extracted. Run mc1 repeated the flow
from the placed database of layout-cf9bcdb with that aim lowered by the
39.5 ps measured, in a scratch copy of the tree stage; nothing else
changed.

.. list-table:: Run mc1 against layout-cf9bcdb, setup at SS in the flow (ps)
   :header-rows: 1

   * - Stage
     - layout-cf9bcdb
     - mc1
   * - after the tree
     - -42.0
     - -48.1
   * - global route
     - -89.8
     - -57.8
   * - routed
     - -112.3
     - -105.5
   * - routed repair
     - -23.5
     - -37.1 (the lane's ``front_end.product``)
   * - final, after the shift stage
     - -23.5
     - -130.0

The aim did not hold. With the macros aimed earlier, the placement
estimates saw the writes into every macro fall behind their reads by more
than 45 ps, so the useful-skew step put its buffer in front of all 32 gates
(26 in layout-cf9bcdb), and the macros landed at 281.8 to 352.4 ps, only
about 10 ps earlier. The reads of quarter 0's interferer macro came out at
-23.4 ps after the routed repair (-19.0 ps in run macro-clock), since the
capturing flip-flops' clock moved too (300.6 ps against 267.3 ps). The
shift stage then met a shift-mode hold miss of -11.3 ps, and its padding
left functional setup at -130.0 ps; that path was not read. The estimates
that decide the skew buffers are the cause named in the tree stage's own
comment (they miss the long read wires by up to 200 ps), so a better aim
needs the skew step judged on global-route parasitics rather than a
different target. The trial was not committed to the flow.

The bench in processes of its own
---------------------------------

Commit 32e1008 starts each test of the top-level bench in a process of its
own. The simulator had compiled the one process that called all thirteen
tests into one C++ routine of about 171,000 lines; now the largest C++
file of the bench's build holds 27,326 lines (30,724 for the reference
model's class).

.. list-table:: Part runs of sign-off's function checks on commit 32e1008
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - bench-split
     - ``--only lock,design,bench,coverage -j 4``
     - bench 16 of 16 in 307 s and coverage 3 of 3 in 314 s, build
       included (about 36 minutes of build before); every bench figure
       and both coverage figures (99.26% and 98.63%) as in run bench-pilot
   * - mutants-split
     - ``--only mutants -j 4``
     - 28 of 30 and 19 of 20 caught in 584 s; the same three survivors
   * - ci-cf9bcdb
     - ``env -u HOME CI=true bash .ci/run`` on a clone of cf9bcdb
     - 19 passed, 0 failed (the flow's setup figure the listed miss) in
       2,305 s beside run signoff-cf9bcdb and run b0-cf9bcdb; the bench
       step took 423 s against 39.5 minutes in run ci-df4eadc

Run ci-d69fd41, the same command on a clone of d69fd41 (these records)
with nothing else running, passed 19 with 0 failed in 1,829 s: bench 267 s,
mutants 506 s beside it, and the layout chain the longest branch
(synthesis 111 s, placement 306 s, the rest of the flow 1,229 s).

An unknown test name still fails the bench: ``+test=bogus`` and
``+test=workload,bogus`` end ``BENCH FAIL`` with "unknown test bogus". CI
is now bound by the layout chain (synthesis 201 s, placement 514 s, the
rest of the flow 1,412 s under that load), not by the bench.
