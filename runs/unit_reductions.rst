Unit reductions and the one-lane latency
========================================

After the first layouts the decision unit, the bank answer logic and the
estimator were reduced at unchanged function, and the lane was given
double-buffered per-PRB terms. Runs synth-08aeabd and layout-cf940ed take
the first three changes with the earlier lane. Runs synth-7ff7643 and
layout-7ff7643 add the new lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-lanes1
     - cf940ed
     - 7ff7643
   * - cells, synthesized
     - 119,570
     - 86,420
     - 80,279
   * - latency run, cycles (at most 36)
     - 46
     - 45
     - 35
   * - workload, REs per 1,000 cycles
     - 124
     - 125
     - 125
   * - placed setup WNS at 740.7 ps
     - +16.0 (place-lanes1)
     - -5.3
     - -96.2
   * - placed setup WNS at 709.2 ps
     - -
     - -36.8
     - -127.7
   * - setup WNS at global route
     - -61.7 (ci-d7153f9)
     - -136.7
     - -299.5

The bench figures come from the sign-off command's bench check on each
commit. The decision unit fell from 23,462 to 15,131 cells by clock gates on
its enable groups, by taking the channel straight into the beat buffer and
by a narrower read chain. The bank quarters now put their raw macro data out
and the top selects the quarter, with one register per lane after the
selection at one lane. The estimator follows the lane count and fell from
15,096 to 6,441 cells.

At one lane every PRB of a group passes the same lane back to back. The
earlier lane set up a PRB's terms only after the previous PRB's last RE had
read them, so a group's later PRBs were decided 45 to 46 cycles after their
last RE. The new lane starts the next PRB's set-up as soon as its RE 0
arrives, into a second set of registers, and the latency run gives 35.

The new lane's placed slack is 91 ps worse. Its worst paths run inside the
lane's engine, from the operand registers of the shared product units through
their selection multiplexers (``x_held`` to ``u_product_z.multiplicand_q`` and
``link_delay``, -96.2 ps) and from the slot counter to the QPSK unit's
result (``at`` to ``u_qpsk.result``, -95.6 ps). These are logic, not wire:
they are the same at placement and before it. What follows is to register
the operand selects a cycle earlier, inside the latency margin of one cycle.

The full-rate run stays at 148 + k against 124 + k. At one lane, when a
group's last RE is accepted, up to 14 REs of earlier PRBs are queued ahead of
it, 12 in the lane FIFO that the credits fill and 2 in the ingress, so it
waits 112 cycles where the specification allows 88 for the 11 REs of its own
PRB. The specification's queueing bound was derived for several lanes, with
one PRB a lane at a time.
