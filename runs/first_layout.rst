First layouts at one lane
=========================

Run place-lanes1 took the one-lane netlist of run synth-lanes1 through the
floorplan, the scan swap and placement. Run ci-d7153f9 is the CI run of
commit d7153f9, which synthesized the same RTL again and took it through the
clock tree and global routing into detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-lanes1
     - ci-d7153f9
   * - outline
     - die 416.448 x 261.360 um, core 412.128 x 257.040 um
     - the same
   * - starting utilization
     - 61.92%
     - 61.9%
   * - setup WNS at 740.7 ps, placed
     - +16.0 ps
     - -43.2 ps
   * - setup WNS after the tree
     - -
     - -33.9 ps
   * - setup WNS at global route
     - -
     - -61.7 ps
   * - hold WNS at global route
     - -
     - +6.0 ps
   * - SLVT share at global route
     - 26.6% (placed)
     - 27.7%
   * - cells at global route
     - 141,422 (placed)
     - 158,826

Both runs hold the placed setup slack near the goal of -37 ps, which the
flow's 30 ps margin on top of the A0 period does not quite reach in the
second. The two netlists differ (119,570 and 118,468 synthesized cells),
since the synthesis script changed between the runs, and the placed slack
moved by 59 ps between them.

Detailed routing in ci-d7153f9 stopped in its first hold round: the flow
padded the short paths after detailed routing and rerouted them, and the
reroute left 269 router markers, shorts of the new hold_pad nets on M6, so
extraction refused the layout (RCX-0577). Global routing also reports
overflow of 25,074 tracks, at the centre of the north edge, where the wires
between the west and east halves pass through the gap between the interferer
macros over the estimator. Hold repair is to move before detailed routing,
with a margin for the extracted difference, and the gap is to be widened or
the crossing wires taken over the macros on M5 to M7.

The worst setup paths at global route run from the far quarters' row
registers to the one lane's per-PRB terms and from the lane's accumulator to
the bank write data: at one lane all four quarters are served from one place,
and their wires cross half the core.
