First whole sign-off runs
=========================

signoff-e500dab
---------------

The first whole run of the sign-off command read the routed database of run
layout-e500dab (setup -75.5 ps by the flow, hold +10.0 ps, 0 router markers,
115,773 cells). It ran with four cores from a copy of the project outside
the checkout, so its lock check found no locked limits to compare, and it was
stopped after 95 minutes, once the IR analysis had written its VDD figures,
to free the machine for the run on the next database. Timing, DRC, routing
and the goals were not reached.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Lines of the report
   * - structure
     - fail
     - ``47 constant outputs not listed ... dec_tdata[207], dec_tdata[210]``,
       ``3 unread inputs not listed ... re_tdata[126], re_tdata[127],
       re_tuser[7]``
   * - bench, coverage, mutants, gatesim
     - open, error, error, fail
     - ``run test=full_rate ... 19 decision beats over the bound of 124 + k
       cycles, the worst at 148 + k``; coverage and mutants refuse to run
       while a run fails, and gatesim fails the same run on both netlists
       from every start
   * - size, design, equiv, lvs, grid, crossings, rtl, placement, power,
       macros
     - pass
     - ``1503 of 62094 compare points rest on 20000 random cycles`` (rtl)
   * - ir (VDD, read from its files)
     - not judged
     - worst node 0.6540 V against 0.7 V, a drop of 6.6%, at the supply
       terminal of quarter 0's serving macro; the rows stay near 2%

Diagnosis and what followed:

- The constant outputs and unread inputs are the interface's reserved bits.
  They are now listed under ``[[allow]]`` with that reason.
- The full-rate run led to the latency review (L-1 in the design review)
  and to lane credits of 9, after which every run passes, coverage is 99.5%
  of lines and 98.6% of branches and 27 of 30 and 18 of 20 mutants are
  caught.
- The drop is worst at the SRAMs. The grid's via stacks from the M9 straps
  reach about 80 points of each SRAM's M4 supply pins, and the rows, fed
  through the M2 to M9 stacks at each strap, stay near 2%. The drop stays
  open in the pending list.

signoff-81e7541
---------------

The whole run on the routed database of run layout-81e7541 (RTL frozen at
commit 649e3ec) ran from the checkout with four cores in 133 minutes, in
both modes and at the SS, TT and FF corners, and wrote its figures to
runs/signoff.csv with ``--record``. Verdict::

    SIGNOFF FAIL naics (not signed off): 23 passed; failed: drc, electrical,
    goals; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The goals item failed only because its pending row named the check rather
than the item (``bench_lanes/min``); the row is corrected.

.. list-table:: Timing (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - -499.9 (592 ends miss, -7.34 ns in all)
     - +22.6
   * - func TT
     - -369.7 (1 end)
     - +14.2
   * - func FF
     - -294.1 (1 end)
     - +6.6
   * - shift SS
     - +5,286
     - +22.6
   * - shift TT
     - +5,426
     - +13.3
   * - shift FF
     - +5,498
     - +1.6

Failing lines of the report::

    fail setup/func/SS: -0.49986 ns (at least 0), u_ich_estimator.g_engine[0].write_terms[42]$_DFFE_PP_/QN
         to u_srv_ingress.u_fifo.memory[3][129]$_DFFE_PP_/SI; 592 of 41930 endpoints miss, by 7.34 ns in all
    fail drop/VDD: 6.6223 % (at most 3), 46.4 mV at g_quarter[0].u_bank_quarter.u_serving_b.u_macro (10.52, 23.328)
    fail drop/VSS: 10.363 % (at most 3), 72.5 mV at g_quarter[0].u_bank_quarter.u_serving_b.u_macro (10.52, 22.944)
    fail rule/V6.S.1-2-3: 5948 of 'Min. spacing between V6 : 45nm' at (239.66, 134.46) in naics, ...
    fail port_buffers: 322 ports meet logic with no buffer or pad between: dec_tdata[0], ...
    fail bench_lanes/min: 1 (at least 2)

The worst functional paths at SS, below the scan hop::

    -81.2  dec_tready -> u_decision.u_output.read_copy[3]
    -63.6  clear_busy -> g_quarter[0].u_bank_quarter.u_interferer.u_macro
    -61.7  u_ich_estimator.g_engine[0].write_channel[84] -> g_quarter[0].u_bank_quarter.u_interferer.u_macro

Diagnosis and what follows:

- The worst setup path is a scan hop that layout stitched from a clk
  flip-flop into the serving domain's FIFO. The functional constraints time
  it as a clk to srv_clk path, though it carries data only in shift mode,
  where it passes (+5.3 ns). False paths through the scan inputs were tried
  in a second SDC; the early sign-off of the placed design rejected them,
  since a crossing must keep a bound and the exceptions matched no path. The
  chains need to keep the serving flip-flops in a segment whose hops the
  constraints can bound, or stitch them with the domain's own order.
- The functional misses at SS are ``dec_tready`` to the eight copies of the
  read pointer, spread along the east edge, and the write data and sweep
  mask into quarter 0's interferer macro. At TT and FF only the scan hop
  misses.
- The drop is worst at the serving macro in the south-west corner, farthest
  from the first VSS bump at (50, 50); VSS has 28 bumps over the core
  against 40 for VDD. The rows stay near 2%.
- The V6 markers are the grid's stacked vias. Each stack places its V6 cuts
  34 nm apart where the deck asks 45 nm. A trial floorplan with split cuts
  of 0.078 um on M6 and M7 for the rail stacks gave single V6 cuts 78 nm
  apart (14,263 arrays of two became 28,526 single cuts); the SRAM stacks
  (2,530 arrays) need the same. The change has not been run through layout
  and the deck.
- Port buffers were added at placement in run layout-k, which left routed
  setup at -159.8 ps against -83.0 ps; they were not kept.
- Passed: lock, size, structure, design, equiv, lvs, crossings, placement,
  coverage (99.5% of lines, 98.6% of branches), bench, power (201 mW at TT,
  168 mW of it the SRAMs' Liberty figures), rtl, grid, gatesim (24 of 24),
  parasitics, corners, exceptions, constrained, clocks (skew 70.7 ps, port
  skew 22.8 ps), sdc, macros, routing and mutants (27 of 30, 18 of 20). The
  bench then had five survivors, four of which the next commit's cases
  catch.
