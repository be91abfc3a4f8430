Latency of lane pacing, pilot sequence and partial groups
=========================================================

Three new runs of the testbench, ``+test=pacing``, ``+test=pilot_wait`` and
``+test=partial_close``, each send one carrier with nothing else in the
block and ``dec_tready`` high. On the RTL frozen at be70595 (commit
e82800f, with the testbench of commit 1bc0779; run bench-old-rtl) all three
failed, and so did the one-PRB rate figures of ``+test=single_prb``:

.. list-table:: Bench figures, beat 0 after the group's last RE
   :header-rows: 1

   * - Case
     - Bound
     - RTL of e82800f
     - RTL of 1bc0779
   * - one-PRB windows of 1, 2, 3 and 4 symbols, one RE per eight cycles
     - 36
     - 129, 99, 69, 39
     - 34, 34, 34, 34
   * - one-PRB windows of 14 symbols, each ending on a pilot at RE 11
     - 36
     - 53
     - 35
   * - one-PRB one-symbol windows at the full rate
     - 124
     - 142
     - 117
   * - one pilot at RE 0, 1, 5, 10 or 11 of LTE CRS and NR DMRS symbols,
       relative PRB 0 to 272 (worst of 30 cases)
     - 36
     - 77 (14 cases over)
     - 36
   * - G = 4, PRBs b, b + 1 and b + 4 in the last symbol
     - 36
     - 105
     - 35
   * - NR DMRS pilots in every RE of PRBs 1000 and 1001, full rate (REs per
       1,000 cycles)
     - 125
     - 85
     - 125
   * - one-PRB one-symbol windows at the full rate, without pilots and
       ending on a pilot at RE 11 (REs per 1,000 cycles)
     - 125
     - 104, 104
     - 126, 126

Causes
------

- A lane started a PRB's set-up only after the decision unit had read the
  PRB's completed row of the previous window, about 38 cycles after RE 11.
  The token count makes up one cycle of such a wait per evaluated RE, so
  with one PRB per symbol the lane fell behind in every short window.
- A pilot waited in the ingress while the Gold generator restarted at bit
  1600 of its symbol and stepped 64 bits a cycle to its index, up to
  m/32 + 4 cycles at index m. Data REs moved it only one step each.
- A PRB's close-order entry was queued at its RE 11, so a group whose last
  PRB position was absent closed only after all twelve REs of the next
  group's first PRB.

Mends
-----

- The set-up no longer waits for the decision unit. Each PRB carries the set
  of its own older done-queue entries that are still unread, and its
  metric-row write and the hand-off of its pilots to the estimator wait
  until that set is empty. The pilot tracker leaves out pilots that wait
  for the head entry, which would otherwise never be reported complete.
- The sequence bits are computed per pilot in two register stages: tables
  by chunk of 64 bits, then c_init, the mask stepped to the pair by two
  constant matrices and x1 extended by its own recursion, then the two
  parities. A pilot leaves the ingress's second stage one cycle later than
  other REs, so groups that end on a pilot meet the bound with no margin.
  A one-cycle version of the second stage was tried first; see below.
- The close-order entry is queued at RE 0; the reference model closes the
  open group at the same point.

Run probe-lane-takes used a copy of the testbench, not committed, with a
monitor that printed the lane's takes and the port's acceptances, on the
RTL of 2c92b02. RE 0 was taken 13 cycles after the same PRB's RE 11 when
queued, 18 when RE 11 was a pilot (queued or at one RE per eight cycles)
and 18 at one RE per eight cycles; a symbol took the lane 90 to 95 cycles at
the full rate; at the full rate every acceptance came 4 cycles after a take.

Layout
------

A CI run of 2c92b02 routed at -795.0 ps (5_2_route). The worst ends were
quarter 1's interferer data pins: the placer's timing-driven repair had
strung the net from the macro's flag copy to its 256 data gates into a
chain 88 buffers deep (29 on the RTL of e82800f). An earlier trial of the
same mends with a one-cycle second sequence stage had ended at -788.6 ps;
its reports were not kept, and the figure was put down to the sequence
logic without the path being read. The two-stage sequence logic was kept,
since its stages synthesized at -184 and -112 ps before layout, next to the
ingress's existing close-queue path.

.. list-table:: Setup at placement and global route (flow's timer, SS)
   :header-rows: 1

   * - Run
     - RTL
     - Placement
     - Tree
     - Global route
     - Note
   * - layout of e82800f
     - e82800f
     - -9.3
     - -
     - -89.8
     - placement from run main0-place; global route from layout-cf9bcdb
   * - ci-2c92b02
     - 2c92b02
     - -869.0
     - -791.5
     - -793.3
     - 88-level chain
   * - expa
     - 2c92b02
     - -15.8
     - -76.7
     - -145.8
     - the placer keeps none of its repairs; not kept
   * - expb
     - 2c92b02
     - -0.9
     - -38.6
     - -67.1
     - wide nets held through global placement; kept
   * - expb2
     - 1bc0779
     - +4.8
     - -43.0
     - -51.8
     - and the pilot offer registered; -146.9 after detailed routing,
       -39.5 after the routed repair, -39.4 final (TNS -1.707 ns), hold
       +5.1, 0 router markers

After detailed routing expb read -162.0 ps, on quarter 0's interferer reads
into the estimator and on two new paths of the mend, from ``pilot_full``
and ``output_older`` through ``take`` to the lane's clock-gate enables
(-161.5 and -133.6 ps). Commit 1bc0779 registers the pilot offer, so that
``take`` sees a flip-flop again.

The final figure of expb2 is 15.9 ps worse than the -23.5 ps of the RTL of
e82800f. Its worst ends are of the kinds that already missed there: quarter
0's interferer reads into the estimator's ``row_channel`` registers (-39.4,
-32.9 and -31.8 ps) and the lane's ``x_level`` sums (-31.0 ps). No end of
the mends' logic is among them. The flow's figure for these reads has moved
by tens of ps between draws of the same flow before (runs x8, x9, x11, mc1).

Sign-off of A0
--------------

Run signoff-7acd7a5 is the whole sign-off (``-j 8 --record``) of the A0
database that the CI run of a clean clone of commit 7acd7a5 built; it
ended SIGNOFF FAIL with 25 checks passed, rtl and electrical failed and
slack open (listed), in 6,134 s::

    OPEN  slack        32 of 33 items passed
            fail setup/func/SS: -0.038412 ns (at least 0), g_quarter[0].u_bank_quarter.u_interferer.u_macro/rd_out[29] to u_ich_estimator.g_engine[0].row_channel[35]$_DFFE_PP_/D; 106 of 42198 endpoints miss, by 0.7805 ns in all
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst scan_out_buffer_12/Y 0.3305 ns (at most 0.32), scan_out_buffer_11/Y 0.3275 ns (at most 0.32)
    FAIL  rtl          5 of 6 items passed
            fail registers: 446 of 16396 registers' next states differ from the RTL: g_lane[0].u_lane.u_engine.u_product_x.base_q[0], ...
            note: 2402 registers of the RTL have no partner: g_lane[0].u_lane.u_engine.link_delay[2][54], ...

.. list-table:: A0 sign-off figures, before and after the latency mends
   :header-rows: 1

   * - Figure
     - signoff-cf9bcdb (RTL of be70595)
     - signoff-7acd7a5 (RTL of 1bc0779)
   * - setup, functional, SS / TT / FF
     - -14.1 (47 ends) / +76.9 / +110.4 ps
     - -38.4 (106 ends, TNS -0.781 ns) / +55.7 / +74.6 ps
   * - hold, functional, SS / TT / FF
     - +8.8 / +8.3 / +4.2 ps
     - +9.2 / +7.0 / +2.0 ps (shift FF +3.7)
   * - cells, synthesized / placed
     - 84,215 / 118,129
     - 86,102 (size check 85,822) / 115,315
   * - power at TT, SRAMs
     - 86.4 mW, 53.3 mW
     - 86.6 mW, 53.3 mW
   * - static IR drop, worst rail
     - 2.04%
     - 2.03% (14.2 mV)
   * - coverage, lines / branches
     - 99.26 / 98.63%
     - 99.05 / 98.31%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - electrical
     - 13 of 13
     - 11 of 13 (two scan-out slews)
   * - rtl check
     - passed (run rtl-672b8c4)
     - failed, twice (also run rtl-rerun-7acd7a5)

Every other check passed: lock, size, structure, design, bench (16 of
16), coverage, equiv, crossings, grid, LVS, gatesim (24 of 24), placement,
mutants, parasitics, corners, power, DRC (no marker beyond the stock-block
rules, 208 windows), macros, exceptions, constrained, clocks, sdc, IR,
routing and goals.

The three surviving mutants are the two of before (``setup_state[0]`` in
the lane's ``SETUP_BUILD`` compare, and one low bit of a rank-two residual)
and one new site of the old third: ``~last_symbol`` stuck at 0 in the
ingress's take, which leaves the take to ``close_space``. With 9 credits at
one lane the 8-entry close queue holds at most 7 entries, so
``close_space`` is never low and no input can tell the mutant apart
(reasoned, not proved).

The rtl check pairs registers of the netlist with those of the RTL by name
and by structure. It left 2,402 registers on each side without a partner,
all parts of multi-dimensional arrays that its reading of the RTL names
flat (``u_decision.sums[670]``) and the netlist by index
(``u_decision.sums[6][0]``), and failed 446 registers whose next states
depend on them. The equivalence of the same netlist with the synthesized
one passed, and the CI run's equivalence checker proved the routed netlist
equal to the RTL. The same check passed, with every register paired, on
the database of the RTL before the mends: run rtl-672b8c4 on an earlier
machine, and run rtl-old-e82800f on this one (the flow of e82800f rebuilt
to its final database, -23.5 ps as before, then ``--only rtl``: 7 of 7,
1,470 of 61,286 points on random cycles). The output folders differ in one
respect: the old RTL's run read the RTL by the check's plain path only
(``read_slang-written``), while both runs of the refrozen RTL also took an
optimised path (``read_slang-optimised``) whose reading merges the arrays'
dimensions. The plain reading of the refrozen RTL, run by hand from the
script in that folder, ended without error in 39 s (a netlist of 218 MB
against 203 MB for the old RTL). Why the check took the other path, and
whether that path lost the pairing, was not found in this round.

Sign-off of B0
--------------

Run b0-7acd7a5 (runs/b0_rounds.rst) built B0 from that database, and run
signoff-b0-7acd7a5, its whole sign-off with ``--record``, ended SIGNOFF
FAIL with 26 checks passed. It fails the same rtl and electrical items as
A0 (the scan-out buffers at 0.329 and 0.3275 ns), and setup at 709.2 ps is
open at -69.6 ps at SS on 963 ends (TNS -16.18 ns; +24.9 ps TT, +43.8 ps
FF), against -45.9 ps before the mends. Hold is +8.3, +6.2 and +1.6 ps at
SS, TT and FF. Frozen and the change goals passed (2,980 changed as the
goal counts them, a resized and moved cell twice, against 4,613; 738 moved
against 2,306), and so did power (88.5 mW at TT), IR (2.10%), DRC and
routing. The views of both levels were written again and read back (run
views-7acd7a5).

Scan-out slews
--------------

Run slew-x1 repeated the flow of commit be2bf6f in a scratch copy with one
change in the shift stage, after its electrical repair::

    foreach inst [get_cells scan_out_buffer_*] {
      replace_cell $inst [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0]
    }
    detailed_placement

The final database read -39.4 ps of setup and +5.1 ps of hold in the flow,
as before, and sign-off's electrical check on it (``--only electrical``)
passed every item; it failed only on the pending row, under which nothing
failed any more::

    FAIL  electrical   13 of 14 items passed, 2098 s
            fail pending/slew/*/SS: nothing fails under the pending row naics:electrical:slew/*/SS: remove the row

The change is not in the flow: this round's sign-off runs are of the
database without it, and a flow change needs both levels laid out and
signed off again.
