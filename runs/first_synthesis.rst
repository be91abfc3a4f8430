First synthesis and the lane count
==================================

Run synth-lanes4 synthesized the whole block at the planned four lanes from
commit 2235935, with the slow-corner RVT, LVT and SLVT libraries, registers
kept as written and the functional constraints at 740.7 ps. Run synth-lanes1
repeated it with ``LANES`` set to 1 in a copy of the package.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Plan
     - synth-lanes4
     - synth-lanes1
   * - lane (each)
     - 15,000
     - 46,838
     - 52,000
   * - RE ingress and context table
     - 4,000
     - 6,237
     - 6,067
   * - serving ingress and FIFO
     - 3,000
     - 3,597
     - 3,587
   * - estimator
     - 8,000
     - 16,269
     - 14,946
   * - bank quarters and answer buses
     - 5,000
     - 15,772
     - 18,860
   * - decision and output stage
     - 8,000
     - 23,533
     - 24,089
   * - total
     - 88,000
     - 252,781
     - 119,570

The lane is three times its plan. It holds 8,225 flip-flops, and every
flip-flop costs about two cells here, because the kit's scan flip-flop has an
inverted output only and synthesis keeps each register's polarity so that
the netlist can be proved against the RTL. The FIFO alone is 12 entries of
187 bits. The units around the lanes are twice their plan for the same
reason: the decision unit's beat buffer holds 16 channels of 192 bits, and
the estimator was built for the pilot rate of four lanes.

No lane count in the accepted range of 2 to 5 comes near 88,000 cells. Two
lanes would give about 170,000, beyond the 110,000 synthesized cells that one
sign-off level holds on this machine, so ``LANES`` is set to 1, the one count
that fits, and the bench figure ``bench_lanes`` stands open. The worst slack
of both runs is an estimate before placement, after synthesis had found the
clock out of reach and relaxed the other paths.

What follows: the lane, the decision unit and the estimator are being
reduced in area at unchanged function, and the lane count is chosen again
from their next synthesis.
