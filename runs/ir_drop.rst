Static IR drop
==============

Run signoff-81e7541 measured the static drop at the workload's power
(201 mW at TT) against the specification's 3%::

    ir drop/VDD fail 6.6223 % (at most 3), 46.4 mV at
        g_quarter[0].u_bank_quarter.u_serving_b.u_macro (10.52, 23.328)
    ir drop/VSS fail 10.363 % (at most 3), 72.5 mV at
        g_quarter[0].u_bank_quarter.u_serving_b.u_macro (10.52, 22.944)

Both worst nodes lay at quarter 0's serving macro in the south-west corner;
the rows stayed near 2%. Three causes were found.

- The bump model. VSS had 28 source points against VDD's 40: both axes of
  the VSS grid were offset by half a pitch, so no VSS bump lay within 50 um
  of the west or south edges, and the corner macro drew its ground current
  from bumps 50 to 70 um away.
- Macro power. power/instances.tsv gave every macro 3.63 mW of internal
  power whether accessed or not (for example
  ``g_quarter[3].u_bank_quarter.u_interferer.u_macro fakeram7_256x256
  internal 0.00363 W``): the SRAM Liberty charges about 1.345 pJ on each
  clock edge, and the macro clocks ran freely at 1.35 GHz, 116 mW for the
  32 macros. Sign-off adds the specification's 0.9, 1.4 and 2.6 mW per
  macro on top.
- The grid at the macros: the corner macro's supply pins reach M9 only
  through the stacks under its M8 straps.

Fixes:

- Both rails have bumps on one 50 um grid over the whole die, starting
  25 um from the die's corner, each VSS bump on the VSS strap beside its VDD
  bump: 40 points for each rail (scripts/power_sources.py, which still fails
  on a floorplan copy without the west VSS straps).
- Each SRAM is clocked through a clock gate of its own, enabled by its chip
  enable and held off in shift (an RTL change after freeze, commit 1f36c88,
  with the design review's section "Review of the changes after freeze").
- The grid was left as it was until the two changes above had been
  measured.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - signoff-81e7541
     - signoff-0ad52b5
   * - power in the drop analysis
     - 201 mW
     - 86.9 mW
   * - a 256x256 macro (instances.tsv)
     - 3.77 mW
     - 0.18 mW
   * - VDD drop
     - 6.62% (46.4 mV)
     - 3.75% (26.2 mV)
   * - VSS drop
     - 10.36% (72.5 mV)
     - not finished in the session

VDD still misses 3%. The next step is the grid at the macros: via stacks and
straps from M9 down to the macros' M4 supply pins where the drop map shows
the worst nodes.

Bump pads
---------

A bump is not a point: each is a 16 um square pad, which touches the M9
strap of its net beneath it along 16 um. The sources had been one strap
width (1.6 um) at each bump, so all of a bump's current entered M9 through
one small square. The generator now gives each bump ten points along that
length of its strap. The 16 um pads would have overlapped with VSS only
5 um beside VDD, so the VSS columns now stand 25 um east of the VDD columns
(VDD from 12.5 um, VSS from 37.5 um, both every 50 um, rows from 25 um):
40 bumps and 400 points for each rail. The generator's check that a missing
strap fails still holds (``make power-sources-fault``).

Run ir1 took sign-off's power and drop checks alone (``--only power,ir``) on
the database of layout-0ad52b5 with the new sources::

    ir drop/VDD fail 3.1906 % (at most 3), 22.3 mV at
        g_lane[0].u_lane.u_engine.link_delay[2][1][13]$_DFF_P_ (114.183, 82.89)
    VSS: 2.45 % (17.1 mV), at clkbuf_0_srv_clk (207.8, 167.9)

.. list-table:: Static drop at 86.9 mW
   :header-rows: 1

   * - Sources
     - VDD
     - VSS
   * - one point per bump, VSS beside VDD (signoff-0ad52b5)
     - 3.75%
     - not finished
   * - 16 um pads, VSS 25 um east (ir1)
     - 3.19%
     - 2.45%

The worst VDD node is no longer at a macro. It lies in the lane's logic in
the middle band, 8 um from a VDD bump, where the drop map (25 um tiles) is
a broad bowl of 15 to 22 mV over the densest logic. The segment currents
there run mostly along the M1 and M2 rails (19 mA of rail current in a
20 um window against 1.8 mA up the stacks): the rails reach M9 only through
the stacks under the M9 straps of their net, every 10 um, and a rail is
0.018 um wide. Halving that distance is the next step.

M9 strap pitch
--------------

Run x6 took the flow of that time with the M9 straps of each net every 5 um
instead of 10 um (VDD and VSS 2.5 um apart, 1.6 um wide), so that every
rail reaches a stack of its net within 2.5 um. Run ir2 then took sign-off's
power and drop checks alone on x6's routed database, with the pad sources
regenerated for the new straps::

    ir: drop/VDD 2.16 % (15.1 mV), drop/VSS 1.79 % (12.5 mV) at 86.7 mW

.. list-table:: Static drop, pad sources
   :header-rows: 1

   * - M9 pitch for each net
     - VDD
     - VSS
     - Run
   * - 10 um
     - 3.19%
     - 2.45%
     - ir1 (database of layout-0ad52b5)
   * - 5 um
     - 2.16%
     - 1.79%
     - ir2 (database of run x6)

The stacks under the added straps cost routing room on M3 to M7: x6 read
-28.4 ps at global route against -11.5 ps for the same netlist with the
10 um pitch (run x5), and -2.4 ps after the routed repair against -10.1 ps,
so the loss at global route was made up on the routed database. The pitch
is now 5 um in flow/floorplan.tcl, and scripts/power_sources.py looks for
a strap within half that pitch.

The 5 um pitch left 0.9 um between the VDD and VSS straps on M9. The LEF
asks 1.0 um beside wires over 1.0 um wide with a long parallel run, and the
router's check after detailed routing reports 157 markers of that rule on
the database of commit 975e7fb (CI run ci-9d05020). Sign-off's routing
check leaves spacing between supply wires to the deck, and the deck passed.
Straps of 1.5 um with 1.0 um between them keep the pitch. Run
layout-fc607cd took that change through the flow (flow/floorplan.tcl), with
the bump sources regenerated by scripts/power_sources.py for the narrower
straps: eleven source points 1.5 um apart on each 16 um pad, 440 points per
rail.

.. list-table:: M9 straps at the 5 um pitch (router's check after detailed routing)
   :header-rows: 1

   * - Straps
     - Between the nets
     - Markers after routing
     - Markers after the shift stage
     - Flow's setup, routed
     - Run
   * - 1.6 um
     - 0.9 um
     - 157 (M9 spacing, VDD to VSS)
     - 157
     - -25.7 ps
     - ci-9d05020 (database of commit 975e7fb)
   * - 1.5 um
     - 1.0 um
     - 0
     - 0
     - -23.5 ps
     - layout-fc607cd

The drop with the narrower straps is in the runs table under the whole
sign-off of the same database.
