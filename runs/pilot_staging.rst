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
