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
