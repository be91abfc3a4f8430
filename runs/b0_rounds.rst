B0 timing ECO rounds
====================

``make b0`` raises the main clock to 709.2 ps by rounds of cell swaps on
the routed A0 database. Run b0-e5 took a copy of the A0 database of run e5
(the flow of commit 71d7584, which the clean build of layout-0ad52b5
repeated stage for stage) through three rounds. The router's own repair,
run on that extracted database with several option sets, changed 3 cells
for 0.1 ps, and its routed repair rounds undid themselves, so each round
swaps cells by script: on the worst path of each end short of +5 ps it
tries a faster Vt, then another size in the same family, and keeps a swap
only if the end gains, worst and total slack do not fall and no pin of the
cell drops below 5 ps of hold. Clock nets and their drivers are not
touched. Only the changed cells are legalized and only their nets routed
again.

.. list-table:: Rounds of run b0-e5, at 709.2 ps (flow timer, extracted)
   :header-rows: 1

   * - Round
     - WNS / TNS / failing ends before
     - After
     - Hold at FF
     - Changed: round / total
     - Moved: round / total
     - SLVT
   * - b0_1
     - -33.8 ps / -9.41 ns / 949
     - -27.7 ps / -0.81 ns / 119
     - +4.4 ps
     - 1,532 / 1,532 (1.35%)
     - 208 / 208 (0.18%)
     - 30.0%
   * - b0_2
     - -27.7 ps / -0.81 ns / 119
     - -27.5 ps / -0.58 ns / 78
     - +4.4 ps
     - 133 / 1,649 (1.46%)
     - 64 / 269 (0.24%)
     - 30.1%
   * - b0_3
     - -27.5 ps / -0.58 ns / 78
     - -27.5 ps / -0.53 ns / 77
     - +4.4 ps
     - 50 / 1,684 (1.49%)
     - 28 / 294 (0.26%)
     - 30.1%

Shares are of A0's 113,135 instances, taps and fill aside; the limits are
4% changed and 2% moved. No cell was added or removed. Every round routed
with no router marker, and every round's netlist was proved equivalent to
the RTL (``make b0-equivalence``: "Verdict: EQUIVALENT (exit 0)" for b0_1,
b0_2, b0_3 and b0_final, with scan_en held at 0 and the 32 SRAMs compared
at their pins). A second ``make b0`` gave byte-identical round databases.

Sign-off's slack check alone on the B0 database (``--only slack``) read:

- setup, func SS: -25.4 ps, ``u_product_x.partial[0][1][5]`` to
  ``x_level[0][6]`` in the lane, 42 of 42,026 ends;
- hold, func FF: +0.8 ps;
- hold, shift FF: -5.2 ps, ``u_srv_ingress.u_fifo.write_gray[0]`` to the
  first stage of its synchronizer on ``clk``, on cells that no round
  changed;
- the period goal read 0.7092 ns.

The ends left are the lane's ``x_level`` registers, behind 25 to 29 stages
of logic already in SLVT, with about 26 ps of clock skew against them
(launch at 333 ps, capture at 291 ps); sizing under the frozen tree does not
recover them. The shift-mode hold miss lies on a path that the flow never
times, since it repairs hold in the functional mode only. Both are in
signoff/pending. No whole sign-off of B0 has been run, so its frozen,
changed and moved goals have not been judged by the command.

Rounds on the netlist of the pilot path change
----------------------------------------------

``make b0`` on the A0 database of signoff-975e7fb (run b0-975e7fb) started
from -57.2 ps at 709.2 ps, since A0 itself misses by 25.7 ps in the flow.

.. list-table:: Rounds of run b0-975e7fb, at 709.2 ps (flow timer, extracted)
   :header-rows: 1

   * - Round
     - WNS / TNS / failing ends before
     - After
     - Hold at FF
     - Changed: round / total
     - Moved: round / total
   * - b0_1
     - -57.2 ps / -30.75 ns / 1,864
     - -57.5 ps / -11.21 ns / 925
     - +4.0 ps
     - 2,647 / 2,647 (2.26%)
     - 952 / 952 (0.81%)
   * - b0_2
     - -57.5 ps / -11.15 ns / 923
     - -57.6 ps / -9.48 ns / 824
     - +4.0 ps
     - 662 / 3,140 (2.68%)
     - 327 / 1,232 (1.05%)
   * - b0_3
     - -57.6 ps / -9.55 ns / 826
     - -57.4 ps / -9.01 ns / 796
     - +4.2 ps
     - 324 / 3,394 (2.90%)
     - 163 / 1,370 (1.17%)

Shares are of A0's 117,001 instances, taps and fill aside; no cell was
added or removed, and SLVT stayed at 31.0%, the cap, through every round,
so most Vt swaps were to LVT only. Every round's netlist and the final one
were proved equivalent to the RTL (the equivalence job as
``make b0-equivalence`` runs it: "Verdict: EQUIVALENT (exit 0)" for b0_1,
b0_2, b0_3 and b0_final). Sign-off's frozen check passed on b0_final
(5 of 5: logic, pins, pin order, outline, clock tree). The worst ends are
the lane's ``x_level`` registers and the estimator's reads of quarter 0's
interferer macro, which already miss at A0's period.

Rounds on the database of the M9 strap and scan-out change
----------------------------------------------------------

``make b0`` on the A0 database of layout-fc607cd (run b0-fc607cd) started
from -55.0 ps at 709.2 ps; A0 misses by 23.5 ps in the flow at its own
period.

.. list-table:: Rounds of run b0-fc607cd, at 709.2 ps (flow timer, extracted)
   :header-rows: 1

   * - Round
     - WNS / TNS / failing ends before
     - After
     - Hold at FF
     - Changed: round / total
     - Moved: round / total
   * - b0_1
     - -55.0 ps / -31.38 ns / 1,667
     - -57.0 ps / -15.36 ns / 926
     - +4.7 ps
     - 2,221 / 2,221 (1.88%)
     - 848 / 848 (0.72%)
   * - b0_2
     - -57.0 ps / -15.36 ns / 926
     - -52.9 ps / -14.13 ns / 874
     - +4.3 ps
     - 505 / 2,590 (2.19%)
     - 256 / 1,057 (0.89%)
   * - b0_3
     - -52.9 ps / -14.13 ns / 874
     - -52.8 ps / -13.78 ns / 849, a gain under the round's bar, so its
       start database stands
     - +4.3 ps
     - 0 / 2,590 (2.19%)
     - 0 / 1,057 (0.89%)

Shares are of A0's 118,161 instances, taps and fill aside; no cell was
added or removed (a cell resized in two rounds counts once in the total),
and SLVT stayed at 31.0% through every round. Every round's netlist and the
final one were proved equivalent to the RTL by ``make b0-equivalence``
("Verdict: EQUIVALENT (exit 0)" for b0_1, b0_2, b0_3 and b0_final). The
final database reads -52.9 ps, TNS -14.13 ns, and +4.3 ps of hold at FF in
the flow. Its worst ends are the lane's ``y_held`` (-52.9 ps) and
``rotated_q`` registers, the estimator's ``row_channel`` registers behind
quarter 0's interferer macro (-51.0 ps) and the decision unit's
``complement`` registers (-49.5 ps): the same ends that already miss at
A0's period.

Rounds on the refrozen RTL
--------------------------

Run b0-7acd7a5 ran ``make b0`` on the A0 database of the CI build of commit
7acd7a5 (RTL refrozen at 1bc0779), with the change limits of 4% and 2% of
its 115,347 instances, taps and fill aside.

.. list-table:: Rounds of run b0-7acd7a5, at 709.2 ps (flow timer, extracted)
   :header-rows: 1

   * - Round
     - WNS / TNS / failing ends before
     - After
     - Hold at FF
     - Changed: round / total
     - Moved: round / total
   * - b0_1
     - -70.9 ps / -38.43 ns / 2,038
     - -71.1 ps / -23.05 ns / 1,206
     - +3.6 ps
     - 2,242 / 2,242 (1.94%)
     - 738 / 738 (0.64%)
   * - b0_2
     - -71.1 ps / -23.22 ns / 1,278
     - -71.4 ps / -22.34 ns / 1,214, no gain, so its start database stands
     - +3.6 ps
     - 0 / 2,242
     - 0 / 738
   * - b0_3
     - -71.1 ps / -23.22 ns / 1,278
     - the rounds end, since b0_2 gained nothing
     - +3.6 ps
     - 0 / 2,242
     - 0 / 738

No cell was added or removed, SLVT is 31.00% in every round and in
b0_final, and every round's reroute left no router marker. ``make
b0-equivalence`` proved b0_1, b0_2, b0_3 and b0_final equivalent to the RTL
("Verdict: EQUIVALENT (exit 0)"), and the scan flush passed 16 of 16 chains
on b0_final. The first round's worst end did not move: it is quarter 0's
interferer read into the estimator's ``row_channel`` registers, which
already misses at 740.7 ps.
