Latency of groups that end on a pilot RE
========================================

The bench run ``+test=pilot_end`` failed on the RTL of commit 1f36c88 in
every simulation of run signoff-0ad52b5, on the RTL and on both netlists::

    BENCH FAIL, after: error at 4474.529 ns, cycle 6038: 19 decision beats
    over the bound of 36 + k cycles, the worst at 49 + k

The run sends NR windows of three symbols, which end on the DMRS symbol,
and then windows of two symbols of one PRB in which every symbol ends on a
pilot at RE 11, both at one RE per eight cycles with ``dec_tready`` high.

Cause
-----

Traces of the lane's takes against the REs' arrivals showed three delays on
top of the one that the specification named.

- One PRB in every symbol: the PRB follows itself, so the set-up of its
  RE 0 waited for the previous symbol's pilot at RE 11 to be written (19
  cycles after its take) and then for the set-up (10 more). RE 0 was taken
  30 cycles after the pilot, 25 cycles late, and the lane made up one cycle
  per RE, so it was still 15 cycles late at RE 10.
- The last pilot waited 3 more cycles in the ingress while the pilot
  sequence generator restarted for the new symbol.
- A pilot at RE 11 completes its row only with the metric row's write, 25
  cycles after the take, so even with an empty lane the path was 39 cycles
  with the restart.
- The NR DMRS symbol is not a PRB that follows itself: its RE 0 waits 10 to
  16 cycles for its set-up, and the pilots behind it went at the estimator's
  one per eight cycles, so the lane never caught up.

Attempts
--------

.. list-table:: Simulator figures, beat 0 after the last RE (bound 36)
   :header-rows: 1

   * - Change
     - DMRS end
     - Pilot at RE 11
     - Result
   * - RTL of 1f36c88
     - 49
     - 49
     - fails
   * - 1. a lone lane's estimator engine with two units (a pilot every four
       cycles)
     - 38
     - 44
     - fails
   * - 2. 1 with pilots other than RE 0 and RE 11 skipping the evaluation,
       and an RE five cycles after any RE
     - 36
     - 44
     - DMRS end met
   * - 2 without 1
     - 48
     - 49
     - no gain
   * - 3a. 2 with the sequence warmed by other REs
     - 36
     - 41
     - fails
   * - 3b. 3a with the pilot offered to the estimator from the cycle after
       its take
     - 36
     - 37
     - fails
   * - 3c. 3b with the set-up reading without waiting for the PRB's pilots
       and taking an outstanding pilot's row from the estimator's write
     - 36
     - 36
     - meets the bound

Every part of 3c is needed. With it, RE 0 is taken 18 cycles after the
pilot and the lane has made up the wait by RE 10. The same RTL also meets
the bound at two and three lanes in the simulator, where the RTL of 1f36c88
missed it at two lanes (37 and 39). The unused quadrature path of the Gram
terms, dead once every engine has two units, was taken out with the change.

Result
------

Run bench-pilot (sign-off's bench and coverage on commit be70595): all 12
runs pass, with ``bench_pilot_end_latency_cycles=36``,
``bench_dmrs_end_latency_cycles=36``, latency 35, full rate 124 and
single-PRB rates of 125, 125 and 104; lines 99.26% and branches 98.63%
covered, with no exclusion. The branches not reached are the estimator's
``land`` branches (a row response parked in the free write register), three
grant waits of the lane and two clamps of the front end's sums; whether the
``land`` branches can still be reached at one lane has not been shown.

The bound is met with no margin in the pilot-at-RE-11 case. The design
review of the change (doc/design_review.rst, P-1 to P-6) found a case with
14-symbol windows back to back, and one after a burst that empties the
token count, where by the plan's own figures the bound is missed by 6 and
7 cycles; neither has a bench run yet, and both are listed. The change adds
about 700 cells (84,215 synthesized against 83,488) and, in layout, moved
the worst setup end from +2.7 ps to -14.1 ps on the flow of 308b03b (runs
x8 and x9), on paths of the lane's arithmetic that the change did not touch.
