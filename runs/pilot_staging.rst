Pilot staging, register names and the refrozen layout
=====================================================

Two new cases of the testbench, ``+test=pilot_symbol`` and
``+test=pilot_symbol_full_rate`` (both in the ``pilot_wait`` run), send one
carrier with NR DMRS pilots, G = 1 and base PRB 100, with nothing else in
the block and ``dec_tready`` high. One PRB is sent in every symbol, at
PRB 105 and at PRB 100, in windows of 2, 3, 4, 6 and 14 symbols back to
back, and every RE of the symbol before the window's last is a pilot with
port = RE index mod 2. The first case offers each RE eight cycles after the
last was accepted, the second offers a beat in every cycle.

.. list-table:: Worst latency over the ten cases of each, beat k after the group's last RE
   :header-rows: 1

   * - Case
     - Bound
     - RTL of 1bc0779 (run bench-staging-old)
     - RTL of 3ff3bd6 (run bench-staging)
   * - one RE per eight cycles
     - 36 + k
     - 39 + k (10 of 10 over)
     - 35 + k
   * - full rate
     - 124 + k
     - 128 + k (10 of 10 over)
     - 124 + k

Cause
-----

The lane's pilot staging held a pilot until all four antennas had been
cancelled, and a pilot went straight to the pilot output only when that
output was free in the cycle of its take. The estimator frees the output in
the last of its four cycles on a pilot, five cycles after that pilot's take.
The symbol of pilots began while the lane was still making up the set-up
wait of its RE 0, so its first pilots were taken five cycles apart, and the
second was taken in the very cycle that the first was handed off. It went
through staging and was handed off nine cycles after its take. From then on
every pilot was taken one cycle before the hand-off of the one before it, so
the lag held to RE 11. That pilot's write came four cycles late, the next
symbol's RE 0 set-up waited for it, and the window's decision came three to
four cycles over the bound.

Fix
---

Commit 3ff3bd6 holds a pilot in staging from its take and moves it to the
output in the first cycle, from its first antenna's on, in which the output
is free or hands its pilot off. The antennas already cancelled move with
it, and the rest go straight to the output. A pilot taken while the output
is free still moves in the cycle after its take, so the direct path is as
before. A trace of the lane in ``+test=pilot_symbol`` (a scratch copy of the
RTL with display lines, not committed) gave, over 360 pilots: 340 handed off
5 cycles after their take; the other 20 were the first pilots of windows of
two symbols, whose RE 0 pilot waits for the decision unit's read of the
previous window's row (12 cycles), and the four behind it caught up at the
estimator's four cycles (9, 8, 7, 6). The bank write followed the hand-off
by 5 cycles for 308 pilots and by 6 for 52, at REs 2 and 4, where the bank
served a request of higher priority first.

A probe beyond the bench (run probe-random-pilots, a scratch copy of the
testbench with a pilot style that draws each RE's pilot flag and port at
random) sent windows of 1 to 14 symbols of PRB 105 and PRB 100, LTE CRS and
NR DMRS, pilot densities of 20, 50, 80 and 100%, with 7 or 8 idle cycles
between REs (bound 36 + k) and with 3 or none (bound 124 + k), four seeds
and both clocks (740.7 and 709.2 ps): 3,584 cases, none over its bound, the
worst at 36 + k and 124 + k. On the RTL of 1bc0779 the same probe (two
seeds, 740.7 ps) found 2 of 896 cases over, at 127 + k.

A second probe (run probe-tokens, the same scratch copy of the testbench)
sent one to eight one-symbol windows of PRB 105 at the full rate and then,
without a pause, twelve at one RE per eight cycles, and again at one RE per
nine. At one per eight the windows settled at 71 + k after one full-rate
window and at 119 + k after eight, and stayed there: the stream arrives as
fast as the lane takes it, so the queue that the stretch left stays, and the
full-rate bound of 124 + k is the one that applies. At one per nine every
case was back at 35 + k within seven windows.

Register names in sign-off's rtl check
--------------------------------------

Sign-off's rtl check of the layout of commit 7acd7a5 (run signoff-7acd7a5)
left 2,402 registers of each side without a partner, and 446 registers'
next states differed through them. The unpaired registers are bits of
multi-dimensional arrays: the check's reading of the RTL names a bit by the
array's first index and the bit counted over the other indexes
(``link_delay[2][54]``), and synthesis named it by every index
(``link_delay[2][1][26]``). The same arrays stood in the RTL before the
latency mends, whose layout passed the check: there the check paired them
by proof within its time, and on the refrozen RTL that proof ran out of
time and the check fell back to a reading in which they stay unpaired. A
run of the check alone with ``patience = 8`` in a scratch copy of the
configuration (run rtl-p8) ended the same way, so the time limit was not
the fault to mend.

Synthesis now names array bits as the check's reading does (commit 586d95d;
tools/README.rst gives the setting). On the placed database of that netlist the
check (run rtl-n1, ``--only rtl`` with the layout variable set to the
database after scan insertion) still left 146 registers of the RTL and 120
of the netlist unpaired, all in arrays that only constant indexes reach,
whose rows the two readings join differently: the decision unit's
``response_sums``, the close queue's ``entries``, the pilot tracker's
``entry_rows`` and the lane engine's ``one_precoder``. Commit 7df6f30
declares these four as packed vectors, at unchanged function (the bench
passed 12 of 12 runs). On the placed database of that netlist (run rtl-n3)
every register was paired: 17,195 of 18,805 next states proved, the rest
(the lane's staging and product registers and the estimator's entry)
without a difference in 64 random runs of 20,000 cycles, 7 of 8 items
passed, and the one failure was the pending row under which nothing failed
any more.

Layout of the refrozen RTL
--------------------------

Each run below is the whole flow (``make flow``, four threads) in a scratch
copy. Runs e0-layout and e1-layout use the netlist of commit 94c5e3f, runs
n1-layout, x1-layout and x2-layout that of the same RTL synthesized with
those array names, and runs n3-layout, a1-layout and a2-layout the netlist of
commit 7df6f30. The figures are the flow's worst setup
slack at SS, 740.7 ps, at each stage (ps); a dash marks a run stopped there.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the flow
     - Placed
     - Tree
     - Global route
     - Routed
     - Routed repair
     - Final
   * - e0-layout
     - none
     - -16.0
     - -55.4
     - -64.1
     - -153.7
     - -43.1
     - -43.1
   * - e1-layout
     - the four interferer SRAMs' clock gates one tree level earlier, no
       skew buffer in front of them
     - -16.0
     - -60.0
     - -70.0
     - -76.6
     - -50.1
     - -50.1
   * - n1-layout
     - the tree evened out after it is built, with the router's own command
     - -44.5
     - -106.6
     - -
     - -
     - -
     - -
   * - x1-layout
     - a skew bound of 25 ps on the tree
     - -44.5
     - -78.5
     - -157.0
     - -
     - -
     - -
   * - x2-layout
     - x1 and the interferer SRAMs' gates as in e1
     - -44.5
     - -88.4
     - -81.5
     - -
     - -
     - -
   * - n3-layout
     - none
     - -39.1
     - -59.3
     - -107.4
     - -98.2
     - -48.5
     - -
   * - a1-layout
     - the product units' clock gates one tree level earlier
     - -39.1
     - -90.2
     - -81.2
     - -92.2
     - -77.6 (cell swaps)
     - -
   * - a2-layout
     - repair's price of area for time at 20, the router's own setting
       (tools/README.rst)
     - -4.1
     - -38.2
     - -43.4
     - -49.0
     - -31.3
     - -31.8

The worst ends of e0-layout, n3-layout and a2-layout are the lane's ``x_level`` sums behind
``u_product_x``'s partial products. On a2-layout's worst path the product unit's
gated clock branch clocks the launching flip-flop at 325.7 ps and the
capturing one at 268.5 ps, 57 ps of skew against the path. The interferer
SRAMs' reads, the worst ends of signoff-7acd7a5, are not among the five
worst of e0-layout or a2-layout. Moving the interferer gates (e1-layout) or
the product gates (a1-layout) one level up the tree read worse, and the
reason was not traced; bounding the skew (x1-layout, x2-layout) or evening
out the tree (n1-layout) read worse at the tree and global route, and those
runs were stopped. The area price (a2-layout) is the one change kept, in the
router's hooks (commit 3580801). Placement has as many cells as without it
(109,418 against 109,099 in n3-layout), and after the routed repair 121,031
against 117,518 (3.0% more), SLVT at 29.2%. Its flow figure, -31.8 ps, is
the flow's setup row in ``signoff/pending``.

CI and equivalence
------------------

CI on a clean clone of commit f79fa1b (run ci-f79fa1b) built the same A0
database as a2-layout (the flow's setup figure -31.8 ps, its listed miss) and
ended 21 passed, 1 failed: the equivalence checker's proof of the routed
netlist against the RTL ended INCONCLUSIVE, with 5,437 registers without a
partner, since its RTL reference still named array bits by every index.
Commit 2c03b31 writes that reference with the synthesis names. On the database of a2-layout the proof then ended
EQUIVALENT (run eq-f79fa1b, ``make equivalence``), and CI on a clean clone of
2c03b31 (run ci-2c03b31) ended 22 passed, 0 failed. Commit 2c40b0f adds the
hooks file to every stage's input hash; CI on a clean clone of 38b7494 (run
ci-38b7494) gave the same flow figures and 22 passed, 0 failed.

Sign-off of A0
--------------

Run signoff-f79fa1b is the whole sign-off (``-j 8 --record``) of the A0
database of a2-layout, from a clone of commit f79fa1b. It ended SIGNOFF OPEN
in 6,535 s, 27 checks passed, with setup at SS open and listed::

    OPEN  slack        32 of 33 items passed, 3332 s
            fail setup/func/SS: -0.024124 ns (at least 0), g_lane[0].u_lane.u_engine.u_product_x.partial[1][9]$_DFF_P_/QN to g_lane[0].u_lane.u_engine.x_level[6]$_DFF_P_/D; 55 of 42197 endpoints miss, by 0.3432 ns in all
    PASS  electrical   13 of 13 items passed, 3315 s
    PASS  rtl          7 of 7 items passed, 2470 s
    SIGNOFF OPEN naics (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: A0 sign-off figures
   :header-rows: 1

   * - Figure
     - signoff-cf9bcdb (RTL of be70595)
     - signoff-7acd7a5 (RTL of 1bc0779)
     - signoff-f79fa1b (RTL of 7df6f30)
   * - setup at SS, TT, FF (ps)
     - -14.1, +76.9, +110.4
     - -38.4, +55.7, +74.6
     - -24.1, +65.5, +101.3
   * - ends missing setup at SS, TNS
     - 47, -0.251 ns
     - 106, -0.781 ns
     - 55, -0.343 ns
   * - hold at SS, TT, FF (ps)
     - +8.8, +8.3, +4.2
     - +9.2, +7.0, +2.0
     - +12.2, +9.4, +4.0
   * - electrical
     - 13 of 13
     - 11 of 13
     - 13 of 13
   * - rtl
     - passed
     - failed, 446 registers
     - passed, 7 of 7
   * - power at TT, worst IR drop
     - 86.4 mW, 2.04%
     - 86.6 mW, 2.03%
     - 87.1 mW, 2.08%
   * - cells (synthesized, routed)
     - 84,215, 118,129
     - 86,102, 115,315
     - 84,785 (sign-off's count 84,553), 121,033

The worst ends are the lane's ``x_level`` sums of the flow's report. Setup is
10.0 ps short of the figure before the latency mends and 14.3 ps better than
that of the last refreeze. The register stage that the lane's arithmetic
would need is not made: the bench's groups that end on a pilot at RE 11 meet
the latency bound of 36 + k with no margin, so a cycle more in the lane
would break it.

B0 rounds
---------

Run b0-f79fa1b is ``make b0``, ``make b0-equivalence`` and the scan flush
on B0, on a copy of the A0 database of a2-layout (clone of f79fa1b, the
equivalence step with the reference of 2c03b31).

.. list-table::
   :header-rows: 1

   * - Round
     - Flow setup at 709.2 ps, before and after (ps)
     - Changed, moved (total)
     - SLVT
   * - b0_1
     - -63.3, -63.3 (TNS -29.04 to -11.15 ns)
     - 2,572, 403
     - 30.71%
   * - b0_2
     - -63.3, -56.9
     - 2,860, 541
     - 30.80%
   * - b0_3
     - -56.9, -56.3
     - 2,989 (2.47%), 604 (0.50%)
     - 30.83%

Every round's netlist and b0_final were EQUIVALENT to the RTL, the scan
flush passed 16 of 16 chains on b0_final, and no round left a router marker.
The hand-off views of both levels were written again and read back (run
views-f79fa1b, ``make views views-check`` for A0 and for b0_final).

Sign-off of B0
--------------

Run signoff-b0-f79fa1b is the whole sign-off (``-j 8 --record``) of
b0_final of run b0-f79fa1b, from a clone of commit f79fa1b. It ended
SIGNOFF OPEN in 6,530 s, 28 checks passed, with setup at SS open and
listed::

    OPEN  slack        32 of 33 items passed, 3960 s
            fail setup/func/SS: -0.05096 ns (at least 0), g_lane[0].u_lane.u_engine.u_product_x.partial[0][60]$_DFF_P_/QN to g_lane[0].u_lane.u_engine.x_level[16]$_DFF_P_/D; 423 of 42197 endpoints miss, by 7.465 ns in all
    PASS  frozen       5 of 5 items passed, 1265 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN naics_b0 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: B0 sign-off figures at 709.2 ps
   :header-rows: 1

   * - Figure
     - signoff-b0-cf9bcdb
     - signoff-b0-7acd7a5
     - signoff-b0-f79fa1b
   * - setup at SS (ps), ends missing
     - -45.9, 637
     - -69.6, 963
     - -51.0, 423 (TNS -7.47 ns)
   * - setup at TT, FF (ps)
     - +48.7, +94.9
     - +24.9, +43.8
     - +63.9, +84.6
   * - hold at SS, TT, FF (ps)
     - +8.9, +7.5, +3.4
     - +8.3, +6.2, +1.6
     - +6.5, +7.4, +1.3
   * - electrical, rtl
     - 13 of 13, passed
     - 11 of 13, failed
     - 13 of 13, 7 of 7
   * - changed, moved (sign-off's count)
     - 3,647, 1,057
     - 2,980, 738
     - 3,593, 604
   * - power at TT, worst IR drop
     - 88.4 mW, 2.17%
     - 88.5 mW, 2.10%
     - 89.2 mW, 2.21%

The worst ends are the lane's ``x_level`` sums, as at A0. B0 is 5.1 ps short
of its figure before the latency mends and 18.6 ps better than at the last
refreeze. Fast-corner hold is the smallest margin at +1.3 ps, in both modes.
