Detailed routing and the hold rounds
====================================

Runs route-run1 to route-run14 took one netlist (118,468 cells, synthesized
from the RTL of commit d7153f9) through the flow while the flow's routing
steps were changed. Figures are the flow's own, with extracted parasitics
after routing.

The detailed routing of ci-d7153f9 stopped in its hold rounds with RCX-0577
(extraction refused a layout with 190 faults). The cause was in the flow:
``extract_parasitics`` alone hands the timer nothing, so the routed hold
rounds timed wires without parasitics, saw 1,633 hold misses, inserted 1,654
delay cells and rerouted them into shorts. Timed on extracted wires read
back through SPEF, the same routed design met hold at +5.6 ps with no
padding (route-r1). Hold is now repaired on global routes with the 10 ps
margin, which covers the extracted difference, and the routed ECO runs only
for an end that still misses.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup WNS / TNS
     - Hold
     - Router markers
   * - route-run1
     - the flow of d7153f9
     - global route
     - -61.7 ps / -9.7 ns
     - +6.0 ps
     - -
   * - route-r1
     - route-run1 routed, timed on extracted wires
     - detailed route
     - -63.2 ps / -7.7 ns
     - +5.6 ps
     - 0
   * - route-run5
     - hold before detailed routing, extraction through SPEF
     - final, GDS and picture
     - -75.8 ps / -12.6 ns
     - +7.5 ps
     - 0
   * - route-run14
     - route-run5 with M8 straps over the rows
     - final, GDS and picture
     - -75.8 ps / -12.6 ns
     - +7.5 ps
     - 0

After routing, the worst setup path runs from ``dec_tready`` to the decision
unit's port registers (-63 ps): hold repair put 118 ps of delay cells on it,
because the estimate placed those registers 54 ps after the port reference
register at the fast corner, where the extracted gap is 37.6 ps. The other
paths are within -15 ps after routing.

Placement guides that put the lane at the centre of the middle band gave
+14.2 ps at placement (route-run8), but global routing then failed with 26.6%
of the die over capacity, since the centre became the crossing of all four
quarters' row buses and the decision unit's read chain. They were not
adopted.

The static drop estimate, from OpenROAD's analysis at the typical corner
with an activity of 0.2 and the specification's macro powers, with sources
on M9 at a 50 um pitch, was 31.2% on VDD with M8 straps over the macros only.
Narrow M8 straps over the rows, each centred on a rail of its own net, bring
it to 11.7% (VDD) and 10.5% (VSS), against 3%. The rest is at the macros,
whose M8 islands are not joined, and in the spreading around point sources.
These drop figures are estimates; sign-off has not measured the drop yet.

On the current netlist (CI run ci-a09c3c1, 80,279 synthesized cells) the
flow reaches the final database with no router marker: setup WNS is -32.8 ps
placed, -51.9 ps after the tree, -107.6 ps at global route and -118.2 ps
routed and extracted (TNS -59.3 ns), and hold is +5.9 ps. The worst routed
paths are ``dec_tready`` to the decision unit's port registers (-118.2 ps,
the hold padding described above) and the sweep flag of quarter 2 to the
serving macro of quarter 0 (-109.9 ps), a wire across the core.
