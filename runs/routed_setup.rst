Routed setup on the one-lane netlist
====================================

These runs followed the routed result of ci-a09c3c1 (-118.2 ps at 740.7 ps)
with changes to the RTL that its report called for, to synthesis and to the
flow's settings. Each ran the flow from synthesis at four threads. Figures
are the flow's own: estimated parasitics up to global routing, extracted
after detailed routing.

Causes in the routed report of ci-a09c3c1
-----------------------------------------

The two worst groups were structural::

    -118.2  dec_tready -> u_decision.u_output.port_last
    -109.9  g_quarter[2].u_bank_quarter.sweep_active -> g_quarter[0]...u_serving_b.u_macro/wd_in
     -95.6  ...u_engine.qpsk_precoder -> ...u_qpsk.result
     -91.0  ...u_interferer.u_macro/rd_out -> u_ich_estimator...row_channel

``dec_tready`` loaded the enable of a clock gate over the 209 port data
registers, and that gate's clock arrives about 90 ps ahead of the
registers' mean, out of the 35% of the cycle that the port leaves inside.
Hold repair then padded the same net. The sweep flag of each quarter was
ORed at the top into the mask of every writer's data, so one quarter's
counter reached the far quarters' macros in the same cycle.

Fixes and their runs
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - After the tree
     - Global route
     - Routed
     - Hold
   * - layout-531ed34
     - the RTL of a09c3c1 again (the same figures as ci-a09c3c1)
     - -32.8
     - -51.9
     - -107.6
     - -118.2 (TNS -59.3 ns)
     - +5.9
   * - layout-e500dab
     - port register loaded by enable on the free clock; sweep mask
       registered once for the core
     - +5.4
     - -71.3
     - -57.8 (TNS -18.0 ns)
     - -75.5 (TNS -15.6 ns)
     - +10.0
   * - layout-c-aim
     - e500dab with lane credits 9, and the router set to time as sign-off
       and to spend area on period
     - -91.4
     - -503.9
     - stopped
     - -
     - -
   * - layout-cbadf60
     - lane credits 9, area spent on period, a routed repair stage
     - -42.7
     - -34.9
     - -84.5
     - -78.5
     - +7.4
   * - synth-650
     - cbadf60 synthesized against 650 ps
     - -71.6
     - -71.7
     - stopped
     - -
     - -
   * - synth-high
     - cbadf60 synthesized at high effort (estimate after layout -6.0 ps
       against -138.9 ps)
     - -9.0
     - -24.5
     - -277.9
     - stopped
     - -
   * - layout-649e3ec
     - decision output as two entries presented in turn, eight copies of
       the read pointer, synthesis at high effort
     - -17.1
     - -31.3
     - -185.8 (TNS -16.2 ns)
     - -102.5 (TNS -14.7 ns)
     - +8.8

   * - layout-81e7541
     - 649e3ec with a hold margin of 5 ps up to the tree and none on global
       routes, SLVT cap 31%
     - -17.1
     - -45.9
     - -117.9
     - -117.5; -83.0 after the routed repair stage (TNS -11.5 ns)
     - +8.2

Notes on the runs:

- The router's sign-off aim (layout-c-aim) timed the registered sweep mask
  into every macro at -415 ps after the tree. It was stopped and not kept.
- The routed repair stage, given the routed database of layout-e500dab,
  undid both of its rounds (-102.0 and -105.3 ps, each worse than the
  -75.5 ps it started from). It is kept as the flow's last repair, and costs
  about a minute.
- synth-high came out 130 ps better than medium effort by synthesis's own
  estimate, but at global route setup repair left -116.9 ps from
  ``dec_tready`` to the enable-loaded port registers, and hold repair padded
  that net further. The two-entry output that followed takes ``dec_tready``
  to eleven flip-flops only. On that RTL, high effort kept its medium build.
- In layout-649e3ec repair at global route reached -53.2 ps; hold repair
  then added 4,916 delay cells against the 10 ps margin, the SLVT cap swapped
  2,687 cells back, and the incremental route that followed left -185.8 ps.
  Before that repair only 13 ends, all scan hops, missed hold by up to
  5.9 ps on global routes, so the misses came from setup repair's faster
  cells. With no hold margin on global routes (layout-81e7541) hold repair
  still added 4,948 cells, and the routed repair stage then won 34.5 ps.

Worst routed groups of layout-649e3ec::

    -102.5  (39 ends)  ...u_interferer.u_macro/rd_out -> u_ich_estimator...row_channel
    -101.8  (5 ends)   clear_busy -> ...g_metric[*].u_metric.u_macro/wd_in
     -70.2  (4 ends)   clear_busy -> ...u_serving_a.u_macro/wd_in
     -64.1  (3 ends)   ...u_accumulator...row -> ...g_metric[*].u_metric.u_macro/wd_in
     -54.3  (58 ends)  ...u_front_end.sample_in_phase -> ...u_front_end.product

What is left is wire across the core: macro reads into the estimator and
the decision unit, and the write data and its mask into the far quarters'
macros. Setup after the tree is within -46 ps in every run since
layout-e500dab, and the loss to global routing comes from the wires that
cross the macro channels.
