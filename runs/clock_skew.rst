Clock tree in SLVT and skew at the register clock gates
=======================================================

The A0 layout of the refrozen RTL (a2-layout, signoff-f79fa1b) missed setup
at SS by 24.1 ps in sign-off, and B0 (signoff-b0-f79fa1b) by 51.0 ps. The
router's breakdown of the worst late path of each failing register of
a2-layout's final database (tools/README.rst names the command) split the
740.7 ps of the worst one, ``u_product_x.partial`` to ``x_level``, into
63.5 ps of clock-to-output, 574.1 ps of logic, 52.5 ps of wire, 13.4 ps of
setup time, 22.2 ps of uncertainty and 46.8 ps lost to skew, for a slack of
-31.8 ps.

Every one of the ten worst registers lost 15 to 51 ps to skew. The tree
(LVT buffers, RVT clock gates) ran from 288 to 324 ps at the registers, and
on the worst path launch and capture shared only the root and one buffer
level. Of the 46.8 ps, about 27 ps were the spread between the product
unit's gated branch and that of ``x_level``, and about 20 ps the 5% derate
on the rest of both branches. Both grow with the tree's delay. The
``x_level`` registers had 42.3 ps of slack on their outputs against
-31.8 ps on their inputs, so clocking them later also pays.

Trials
------

Each trial is the whole flow (four threads) in a scratch copy, on the
netlist of commit a3e2b7d, from the placement of a2-layout. Figures are the
flow's worst setup slack at SS, 740.7 ps (ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the flow
     - Tree
     - Global route
     - Routed
     - Final
     - TNS (ns)
   * - a2-layout
     - none (CI run ci-a3e2b7d built the same)
     - -38.2
     - -43.4
     - -49.0
     - -31.8
     - -0.917
   * - t1-layout
     - tree buffers and clock gates in SLVT; the tree's cells stay out of
       the SLVT swap-back
     - -38.4
     - -45.3
     - -84.2
     - -32.6
     - -0.666
   * - t2-layout
     - 35 ps of useful skew asked of the tree builder
     - stopped
     - -
     - -
     - -
     - -
   * - t3-layout
     - t1 and t2 together
     - -38.4
     - stopped
     - -
     - -
     - -
   * - t4-layout
     - one buffer ahead of each register clock gate whose registers'
       inputs miss and whose outputs have over 45 ps more slack
     - -35.0
     - -36.3
     - -44.0
     - -28.9
     - -0.429
   * - t5-layout
     - t1 and t4 together
     - -43.3
     - -42.8
     - -56.9
     - -24.7
     - -0.497
   * - t6-layout
     - t5 with a gap of 30 ps (the flow of commit 78bc2c6)
     - -31.1
     - -87.2
     - -69.6
     - -15.7
     - -0.065

The tree builder declined the useful skew in both trials. On the LVT tree
its trial repair with the skewed trees gained nothing, and on the SLVT tree
the skew would have moved registers by 46 ps where it allowed 18. Its tree
was then the same as without the option, and both runs were stopped.

The SLVT tree (t1) runs from 262 to 281 ps, against 288 to 324 ps, and
halved the TNS at the tree and at global route, but its worst end moved to
the decision unit's ``complement`` registers behind ``u_minimum.stage``
(skew -48.3 ps in t5), and the final figure stayed. The gate buffers (t4)
took the ``x_level`` sums from -31.8 to -28.9 ps. Together, and with the
gap of 30 ps, which a buffer of about 20 ps still improves, the rule also
took in the second entry of the decision output, and the final figure came
to -15.7 ps with 17 gates buffered::

    skew: u_decision.u_output.g_entry\[0\].u_gate.u_cell into -35.3 ps, out 14.1 ps, 210 registers, one buffer
    skew: u_decision.u_output.g_entry\[1\].u_gate.u_cell into -34.6 ps, out 8.2 ps, 210 registers, one buffer
    skew: 17 register clock gates clocked later

The worst end of t6-layout is an interferer SRAM's read into the channel
estimator's ``row_channel`` (-15.7 ps), a path through a typical-only SRAM
model. The global-route figure of t6-layout (-87.2 ps) is one route that
the routed repair mends; its TNS there was -0.99 ns against -7.05 ns in
a2-layout.

The run so-t4 (``signoff run --only timing`` on t4-layout's database)
read -20.1 ps at SS on 16 ends, against the flow's -28.9 ps, as
signoff-f79fa1b read -24.1 ps against -31.8 ps.

Sign-off of A0
--------------

Run signoff-78bc2c6 is the whole sign-off (``-j 7 --record``) of the A0
database of t6-layout, from a clone of commit 78bc2c6. It ended SIGNOFF
FAIL, 25 checks passed::

    ERROR drc          0 of 1 items passed, 529 s
            error run: files.gds: there is no file build/naics/flow/6_final.gds
    ERROR lvs          0 of 1 items passed, 529 s
    PASS  rtl          7 of 7 items passed, 1876 s
    PASS  electrical   13 of 13 items passed, 2260 s
    OPEN  slack        32 of 33 items passed, 2272 s
            fail setup/func/SS: -0.011608 ns (at least 0), g_quarter[0].u_bank_quarter.u_interferer.u_macro/rd_out[24] to u_ich_estimator.g_engine[0].row_channel[35]$_DFFE_PP_/D; 6 of 42197 endpoints miss, by 0.04058 ns in all
    SIGNOFF FAIL naics (not signed off): 25 passed; failed: drc, lvs; open: slack

The GDS was missing because the trial's flow had been stopped during its
last step, the GDS merge, after the final database was written. The merge
was run again on the same DEF (``flow/gds.py``), and run so-a0-drc2
(``--only drc,lvs``, ``-j 10``) judged it: DRC passed, 3 of 3 (the deck on 208 of 1,040 windows), and LVS
passed, 7 of 7. A first start of that
run at ``-j 2`` (so-a0-drc) passed LVS, 7 of 7, and was stopped for time
after 95 of the deck's 208 windows.

.. list-table:: A0 sign-off figures
   :header-rows: 1

   * - Figure
     - signoff-cf9bcdb (before the latency mends)
     - signoff-f79fa1b (LVT tree)
     - signoff-78bc2c6 (SLVT tree, gate buffers)
   * - setup at SS, TT, FF (ps)
     - -14.1, +76.9, +110.4
     - -24.1, +65.5, +101.3
     - -11.6, +77.5, +116.1
   * - ends missing setup at SS, TNS
     - 47, -0.251 ns
     - 55, -0.343 ns
     - 6, -0.041 ns
   * - hold at SS, TT, FF (ps)
     - +8.8, +8.3, +4.2
     - +12.2, +9.4, +4.0
     - +17.2, +9.7, +3.7
   * - power at TT, worst IR drop
     - 86.4 mW, 2.04%
     - 87.1 mW, 2.08%
     - 86.9 mW, 2.20%
   * - clock power at TT
     - -
     - 6.9 mW
     - 7.0 mW
   * - cells routed, SLVT
     - 118,129, -
     - 121,033, 29.2%
     - 119,606, 30.4%

The six ends that miss are ``row_channel`` bits behind the read of
quarter 0's interferer SRAM, whose macro model is typical-only and derated
by 10%; the path crosses 288 um, from the SRAM in the north band to the
estimator in the middle. The lane's ``x_level`` sums, the worst ends of
signoff-f79fa1b, meet. Coverage (99.04% and 98.30%), mutants (28 of 30 and
19 of 20, the same three survivors) and the bench's figures are as in
signoff-f79fa1b.

B0 rounds
---------

With the tree's cells in SLVT, the A0 database ends at 30.4% SLVT, 0.6
points under the flow's cap of 31%, which the B0 rounds also kept. Both
round sequences ran on copies of t6-layout's database:

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT cap of the rounds
     - Flow setup at 709.2 ps, start and end (ps)
     - TNS at the end (ns)
     - Changed, moved
     - SLVT
   * - b0-t6
     - 31%
     - -47.2, -47.2 (two rounds kept)
     - -3.89
     - 2,313, 613
     - 31.0%
   * - b0-t6b
     - 32%, the specification's limit (commit e95891b)
     - -47.2, -46.5 (one round kept)
     - -3.70
     - 2,075 (1.73%), 281 (0.23%)
     - 31.72%

The worst end at the start of both is the same interferer SRAM read as at
A0, which sizing and Vt swaps barely move. Commit e95891b lets the rounds go
up to the limit, since A0 keeps its point of room. On b0-t6b every round's
netlist and b0_final were EQUIVALENT to the RTL (``make b0-equivalence``),
the scan flush passed 16 of 16 chains on b0_final, and no round left a
router marker.

Sign-off of B0
--------------

Run signoff-b0-e95891b is the whole sign-off (``-j 7 --record``) of
b0_final of run b0-t6b, from a clone of commit e95891b. It ended SIGNOFF OPEN
in about 5,290 s, 28 checks passed, with setup at SS open and listed::

    PASS  frozen       5 of 5 items passed, 1020 s
    PASS  rtl          7 of 7 items passed, 2183 s
    PASS  electrical   13 of 13 items passed, 3286 s
    OPEN  slack        32 of 33 items passed, 3296 s
            fail setup/func/SS: -0.042337 ns (at least 0), g_quarter[0].u_bank_quarter.u_interferer.u_macro/rd_out[24] to u_ich_estimator.g_engine[0].row_channel[35]$_DFFE_PP_/D; 173 of 42197 endpoints miss, by 1.642 ns in all
    PASS  drc          3 of 3 items passed, 3761 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN naics_b0 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: B0 sign-off figures at 709.2 ps
   :header-rows: 1

   * - Figure
     - signoff-b0-cf9bcdb (before the latency mends)
     - signoff-b0-f79fa1b (LVT tree)
     - signoff-b0-e95891b (SLVT tree, gate buffers)
   * - setup at SS (ps), ends missing, TNS
     - -45.9, 637, -
     - -51.0, 423, -7.47 ns
     - -42.3, 173, -1.642 ns
   * - setup at TT, FF (ps)
     - +48.7, +94.9
     - +63.9, +84.6
     - +63.2, +100.1
   * - hold at SS, TT, FF (ps)
     - +8.9, +7.5, +3.4
     - +6.5, +7.4, +1.3
     - +10.1, +7.8, +0.0
   * - changed, moved (sign-off's count)
     - 3,647, 1,057
     - 3,593, 604
     - 2,356, 281
   * - power at TT, worst IR drop
     - 88.4 mW, 2.17%
     - 89.2 mW, 2.21%
     - 88.8 mW, 2.33%

The ends that miss are the same interferer SRAM reads as at A0. Hold at FF
is met with no margin on a write of a metric SRAM
(``g_quarter[3].u_bank_quarter.sweep_copy[1]`` into ``g_metric[1]``'s
macro), where the rounds keep 5 ps at FF on their own single SPEF.
