Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came from a later reading of the plan, a third from a review of
the latency section after the full-rate run failed, and a fourth from a
review of the two architecture changes made after the RTL freeze (the SRAM
clock gates and the sweep's zero data forced in each quarter), given the
requirements and the changed plan only. Two later changes, the pilot path
change and the latency mends, each had a review of the same kind. Each row gives the case
that failed, its severity, the fix and the test or run that shows it. A run
named ``+test=NAME`` is a run of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - A PRB's 12 REs arrive back to back and queue at one lane at one RE per
       8 cycles, so the last one waits 77 to 96 cycles and the 36-cycle bound
       cannot hold from it.
     - serious
     - The bound is the pipeline latency without contention. The full-rate
       queueing bound of 88 more cycles is specified and measured.
     - ``+test=latency`` (paced REs, ``FIGURE latency_cycles``, 35 at one
       lane), ``+test=full_rate`` (asserts 124 + k; see L-1)
   * - DR-02
     - Latency taken from each PRB's own last RE: in a two-PRB group the
       first PRB's beat can only leave after the second PRB's REs.
     - serious
     - Latency runs from the last RE of the group's last PRB to beat k,
       within 36 + k.
     - ``+test=latency`` with G = 1, 2 and 16
   * - DR-03
     - ``rst_n`` falls just after an edge and a ready output stays high, so a
       beat is handshaken at the edge where the logic is reset and is lost.
     - serious
     - Resets are synchronized on assertion and release, and the ready and
       valid outputs are lowered one edge before the logic behind them is
       reset (see also case S-4).
     - ``+test=reset_main``, ``+test=reset_srv`` (port assertion that no
       handshake completes while the logic is in reset)
   * - DR-04
     - A main reset empties the serving FIFO after a header and one beat, and
       the source's two further beats are taken as a new header and row.
     - serious
     - The serving writer tracks packet framing on ``srv_clk`` and keeps it
       through a main-domain reset, drops a cut packet up to ``srv_tlast``,
       and pushes only complete packets.
     - ``+test=reset_main``, ``+test=reset_srv``, then every serving row
       checked through the decisions
   * - DR-05
     - ``rst_n`` pulses in symbol 5 of a window, and symbols 6 to 13 add onto
       rows that hold symbols 0 to 5. After power-up the adds read
       uninitialized memory.
     - serious
     - A 256-cycle sweep clears all 32 macros after ``rst_n`` with both ready
       outputs low. The context table is empty after reset, and a carrier's
       REs are dropped until it is configured and its window starts.
     - ``+test=reset_main``, the four-state reset simulation
   * - DR-06
     - A configuration packet changes G from 16 to 4 inside the last symbol,
       so the open group never closes or closes short.
     - serious
     - A carrier's configuration is latched at its window's first symbol and
       travels with its REs.
     - ``+test=config_in_window``
   * - DR-07
     - Only allocated PRBs arrive, so a group whose last PRBs are absent never
       closes.
     - serious
     - A group also closes at a row of a later group and at the end of the
       window's last symbol, with one beat per PRB present.
     - ``+test=partial``
   * - DR-08
     - PRBs first seen in symbol 6 of an NR slot add onto the previous slot's
       decided row.
     - serious
     - Each metric row stores its window number, and a stale number means
       a fresh write.
     - ``+test=partial``
   * - DR-09
     - Port budgets taken from the clock port: a ``dec_*`` register far from
       the clock entry misses the 226 ps left at B0.
     - serious
     - Budgets count from the mean clock arrival at the registers, the port
       registers are balanced to that mean, and the clock enters at the
       centre of the south edge.
     - sign-off timing on the routed A0 and B0 databases (sdc and clocks
       checks)
   * - DR-10
     - ``dec_tready`` low for one cycle: the stage behind the output register
       sees it a cycle late and overwrites the next beat.
     - minor
     - Two entries at the east edge, presented in turn. ``dec_tready``
       reaches only their valid flags and the read pointer; an entry is
       written only while it is empty.
     - ``+test=backpressure``
   * - DR-11
     - 50 PRBs at four lanes give 120.2 REs per lane per 1,000 cycles, under
       the goal of 122.
     - minor
     - The rate is 125 N / (LANES ceil(N / LANES)), and the sustained
       workload uses a multiple of LANES.
     - ``+test=workload``
   * - DR-12
     - An almost-full signal over the registered RE bus leaves 8 usable FIFO
       entries and 111 to 115 REs per lane per 1,000 cycles.
     - minor
     - 12 usable entries and a credit count per lane at the ingress.
     - ``+test=workload``
   * - DR-13
     - Lane clock gates closed during a synchronous reset leave valid flags
       unknown.
     - minor
     - Gate enables include the reset, and valid flags are on the
       free-running clock.
     - the four-state reset simulation
   * - DR-14
     - Full-scale inputs saturate the 24-bit sums, and the minimum then picks
       by index.
     - minor
     - A fixed shift of 2 before the RE sum, saturating sums, 28-bit group
       sums and ties to the lowest index.
     - ``+test=saturation``
   * - DR-15
     - At three or five lanes every lane needs all four quarters.
     - minor
     - A register stage on each lane's answer buses at 1, 3 or 5 lanes, and a
       lane region for each lane.
     - synthesis at the chosen count, the floorplan check
   * - DR-16
     - The cell count was not re-estimated after the FIFOs were added, the
       setup uncertainty was misstated and the 256x64 pin edge was wrong.
     - minor
     - Cell budget per unit, corrected at the first synthesis. Setup
       uncertainty 22.2 ps. The 256x64 pin edge is 42 um.
     - first synthesis record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S-1
     - With no constellation-size term, 256QAM fits noise better than QPSK
       and than "absent", so a QPSK interferer, or none, is reported as
       256QAM.
     - serious
     - Each hypothesis adds :math:`n_h P` per RE, with P the carrier's noise
       term (:math:`\sigma^2 \ln 4 / 1024`) and :math:`n_h` the rank times
       the bits per axis.
     - ``+test=detection`` (known transmitted interferers and noise only,
       checked against the truth)
   * - S-2
     - Four lanes, groups of 8, PRBs 3, 7 and 8 in the last symbol: PRB 8's
       row is complete before PRB 7's and closes group 0 to 7 without it.
     - serious
     - The ingress queues each last-symbol PRB and the symbol's end in stream
       order, and the decision unit closes groups only in that order.
     - ``+test=ordering`` (the case needs more than one lane; it passed on
       the four-lane build, and at one lane rows finish in stream order)
   * - S-3
     - A slow ``dec_tready`` lets the next window's pilots rewrite a PRB's
       interferer row before its beat leaves.
     - serious
     - The decision unit reads the interferer row together with the metric
       row and keeps it with the beat.
     - ``+test=ordering``
   * - S-4
     - An asynchronous fall of ``srv_tready`` on ``rst_n`` reaches a sender
       that is not in reset, inside its setup window.
     - serious
     - Reset assertion is synchronized into every domain that it resets, and
       ready and valid outputs change only at an edge of their own clock.
     - ``+test=reset_main``, ``+test=reset_srv``
   * - S-5
     - An 8-bit window number wraps, so a PRB that returns 256 windows later
       adds onto old sums.
     - serious
     - A 40-bit window number from one counter for all carriers, one byte in
       each metric macro.
     - ``+test=ordering`` (a PRB absent for several hundred windows)
   * - S-6
     - One PRB at full rate with a pilot at RE 11: the next symbol reads the
       interferer row before the pilot's update is written.
     - serious
     - A lane holds a PRB's RE 0 while a pilot of that PRB is still
       outstanding at the estimator.
     - ``+test=ordering``

Latency review
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L-1
     - One lane, the last symbol carries PRBs 0 to 7, REs back to back. When
       PRB 7's RE 11 is accepted, 12 REs of PRBs 6 and 7 fill the lane FIFO
       and 2 more wait in the ingress, so the last RE waits behind 14 REs,
       not the 11 of its own PRB that the bound of 124 + k counted.
     - serious
     - The lane credit count is cut from 12 to 9, so at most 11 REs wait
       ahead of any RE. The hold of a PRB's RE 0 for a pilot needs no deeper
       FIFO, since the pilot that it waits for is ahead of it in the stream.
     - ``+test=full_rate``: 148 + k with 12 credits, 124 + k with 9
   * - L-2
     - One PRB in every symbol: the PRB's RE 0 of each new window waits for
       the decision unit's read of its row, so the lane rate is below the
       125 REs per 1,000 cycles that the throughput formula gave for N = 1.
     - minor
     - The rate is lower only in short windows. The lane's pacing is
       stated: a token every eight cycles, up to seven held, an RE at least
       seven cycles after the last evaluated RE and five after any RE. The
       lane makes up the waits of RE 0 (13 cycles after RE 11 for a PRB
       that follows itself, 22 to 23 after a pilot at RE 11, 38 at a
       window's start), so a window of S symbols takes the larger of 96 S
       cycles and 77 S cycles plus its waits (57 for a symbol of NR DMRS
       pilots). The rate at N = 1 is 125 in windows of 14 symbols and 104
       in windows of one symbol.
     - ``+test=single_prb`` (full rate, within 2 of the stated rate): 125
       with LTE CRS and with NR DMRS in windows of 14 symbols, 104 in
       windows of one symbol
   * - L-3
     - The last RE of a group is a pilot. Its row is complete only once the
       estimator has written the pilot's update back, and the specification
       states neither that time nor whether the 36 + k bound covers it.
     - serious
     - The write-back time is stated. The first RTL missed the bound at one
       RE per eight cycles (49 + k): RE 0 waited for the previous symbol's
       pilot and its set-up, the lane made up one cycle per RE, and pilots
       went at the estimator's one per eight cycles. After the freeze the
       lane was changed (section "Review of the pilot path change" below):
       pilots other than RE
       0 and RE 11 skip the evaluation, a pilot goes to the estimator
       directly, the set-up reads without waiting for the PRB's pilots and
       takes a still outstanding pilot's row from the estimator's write, a
       lone lane's estimator engine takes a pilot every four cycles, and
       other REs move the pilot sequence to their symbol. The write lands
       14 cycles after the pilot's acceptance, the row is complete 25
       cycles after the take, and beat k leaves at 36 + k, with no margin.
     - ``+test=pilot_end`` (bench-pilot): 36 + k with the NR DMRS in the
       last symbol and with a pilot at RE 11 of every symbol of a one-PRB
       group (49 + k before the change)
   * - L-4
     - One PRB alone, its 12 REs back to back: the last RE leaves 113 cycles
       later by the specification's figures, far above 36, since the lane
       takes one RE per 8 cycles at any lane count.
     - serious
     - None in the design. The requirement's "without contention" is read as
       no RE queued ahead in the lane, and the full-rate bound covers queued
       REs. This reading is not confirmed by the requirements' owner.
     - ``+test=latency`` (paced), ``+test=full_rate``

Review of the changes after freeze
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F-1
     - Both changes add cells (32 clock gates, 32 flag copies, skew buffers)
       and change the clock structure, while the plan still named the old
       freeze, cell count and outline run; B0 rounds could not be proved
       against the frozen netlist.
     - serious
     - The RTL freeze is declared again at the commit with both changes, the
       cell figures follow it, and B0 starts from its routed database. The
       outline stays fixed.
     - The floorplan check's utilization (62% +/- 1.5), equivalence of the
       routed netlist with the RTL in CI.
   * - F-2
     - The gate's clock pin is earlier than the macro's clock by the gate's
       own delay, so the chip enable must arrive earlier at the gate than it
       did at the macro pin, and the plan said it was the same check.
     - serious
     - The specification states that the enable is timed at the gate's clock
       pin as a clock-gating check, and layout repair meets it with the other
       paths.
     - Sign-off's setup and hold in both modes at SS, TT and FF, which time
       the gating checks of all 32 gates.
   * - F-3
     - The skew buffer rule took a buffer where the read side led the write
       side by only 20 ps, while the buffer delays the clock by 20 to 45 ps:
       write -10 ps and read +15 ps would end at +35 and -30 ps.
     - minor
     - A macro gets the buffer only where the gap exceeds 45 ps, the largest
       delay seen on such a buffer. The buffers are placed in the A0 flow,
       and B0 keeps them.
     - Routed setup of the flow and of sign-off.
   * - F-4
     - With the test enable tied low, the gate would follow a chip enable
       raised by shifting flip-flops, and write the macros during shift.
     - minor
     - The wrapper's gate enable is the chip enable and not ``scan_en``, which
       the RTL had; the specification now says so.
     - None: no simulation watches the macro clocks while ``scan_en`` is high.
   * - F-5
     - While ``rst_n`` is held, every macro is clocked and written at address
       0 in every cycle, at the free-running clock power, for as long as the
       reset lasts.
     - minor
     - None. The sweep needs the writes after release only, but a held reset
       costs power and no function; the power run covers the workload, not a
       held reset.
     - None.
   * - F-6
     - 32 macros at 3.63 mW give 116 mW, while the plan put the SRAMs at
       168 mW; the rest was not explained.
     - minor
     - The SRAM figure is the Liberty's access, clock and leakage power
       together on the workload, and the power record gives the split from
       the first run on the gated netlist.
     - Sign-off's power run on the gated netlist.
   * - F-7
     - Synthesis could merge the flag copies, which share their next-state
       logic with the flag, and bring back one driver for 1,088 gates.
     - minor
     - Synthesis keeps every register (its register policy is set to keep).
     - The synthesized netlist holds the 32 copy registers (8 in each
       quarter).
   * - F-8
     - ``srv_rst_n`` alone with the FIFO partly read: the reset table said
       nothing on ``clk`` is affected, so a FIFO whose write side alone was
       reset would show stale words as new rows.
     - serious
     - The design resets the FIFO's read side with ``srv_rst_n``
       synchronized into ``clk``, and drops a serving row waiting for its
       grant; the reset table now says so.
     - ``+test=reset_srv`` (reset in mid-traffic, rows against the model);
       the partly read FIFO is not set up on purpose.

Review of the pilot path change
-------------------------------

The change of row L-3 (pilot pacing, direct pilot path, forwarded set-up
row, a two-unit estimator engine for a lone lane, sequence warm-up) was
reviewed by one reviewer given only the requirements and the changed plan.
The reviewer checked the pacing rules with a small model of the plan's own
figures; nothing of the project was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P-1
     - Lateness left over from earlier waits. With one PRB in every symbol
       and 14-symbol windows back to back at exactly one RE per eight
       cycles, the 38-cycle wait at each window's start is made up by one
       cycle per evaluated RE only, so by the plan's figures the last pilot
       of the second window is taken 6 cycles late with nothing queued
       (42 + k). Likewise a burst that empties the token count, followed by
       the group at one RE per eight cycles in phase with the token ticks,
       leaves every RE waiting 7 cycles (42 + k). The token count and the
       window-start wait were there before the change.
     - serious
     - A PRB's set-up no longer waits for the decision unit's read. Its
       metric-row write and its pilots' hand-off wait instead for the reads
       of the same PRB's older rows (section "Review of the latency
       mends"). The token count stays. The burst case has no run.
     - ``+test=pacing``: one-PRB windows of one to four symbols and
       14-symbol windows ending on pilots, back to back at one RE per
       eight cycles, 34 + k and 35 + k; the full rate, 117 + k
   * - P-2
     - The wait of RE 0 after a pilot at RE 11 is given as 18 cycles in the
       latency text and 22 to 23 in the table of waits; a queued RE 0
       cannot be taken later than one that arrives later.
     - serious
     - The table and the text now give one figure: RE 0 is taken 18
       cycles after a pilot at RE 11, queued or not, and 13 after other
       RE 11s when queued (run probe-lane-takes). The bound has no margin
       in the pilot case.
     - ``+test=pilot_end``: 36 + k; ``+test=single_prb``: one-symbol
       windows ending on a pilot at the full rate, 126 REs per 1,000
       cycles
   * - P-3
     - Two pilots of one PRB five cycles apart (an NR DMRS symbol of pilots
       only, ports alternating): the second pilot's row read would come
       before the first one's write and lose its update.
     - serious
     - No fault in the design: the estimator takes a row still in its own
       row stage or write register from there, not from the bank. The plan
       did not say so and now does.
     - Every run with NR DMRS at the full rate compares each decision beat,
       channel fields included, with the bit-exact model
       (``+test=detection`` and the others)
   * - P-4
     - The latency figures disagree: the pipeline budget table gives 32
       cycles with 4 to spare, while the report of a row ending on a pilot
       comes 25 cycles after the take (36 in all, none to spare).
     - minor
     - The budget table is replaced by the built pipeline: 3 cycles in
       the ingress (4 for a pilot), 24 in the lane to the metric-row
       write, 1 to report the row and 7 in the decision unit, 35 in all
       (36 for a pilot).
     - ``+test=latency`` (35 + k), ``+test=pilot_end`` (36 + k)
   * - P-5
     - The 57-cycle symbol holds only where every RE is a pilot; with pilots
       at every other RE the shortest symbol is 67 cycles.
     - minor
     - None: both stay under the 96 cycles of a symbol at the stated rate.
     - None
   * - P-6
     - The sequence warm-up does nothing for a symbol whose RE 0 is a pilot
       (LTE CRS with NID mod 3 = 0, or DMRS group 0), which then waits for
       a full restart of the generator, a time the plan does not give.
     - minor
     - The generator is gone: each pilot's bits are computed from its own
       symbol and index in two register stages, one cycle behind other REs,
       whatever the pilot's position or index.
     - ``+test=pilot_wait``: one pilot at RE 0, 1, 5, 10 or 11 of LTE CRS
       and NR DMRS symbols up to relative PRB 272, at most 36 + k; NR DMRS
       pilots in every RE of PRBs 1000 and 1001 at the full rate, 125 REs
       per 1,000 cycles

Review of the latency mends
---------------------------

The mends of section "RTL freeze" (a set-up that does not wait for the
decision unit, sequence bits computed per pilot, close-order entries at RE
0) were reviewed by one reviewer given only the requirements and the changed
plan, working cases by hand; nothing of the project was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D-1
     - One PRB per symbol in one-symbol windows with ``dec_tready`` low: the
       next window's set-up comes 18 cycles after RE 11, before the row is
       reported complete at 25, so if the done queue took the row only at
       the report, the new window would overwrite a row still to be
       decided, and a pilot at RE 0 would update the channel first.
     - serious
     - No fault in the design: the done-queue entry is taken at the set-up
       of a last-symbol PRB, long before the next window's set-up, so that
       set-up finds it. The plan did not say when the entry is taken and
       now does.
     - ``+test=pacing`` and ``+test=single_prb`` compare every beat with
       the model, with ``dec_tready`` high; no run holds ``dec_tready``
       low with one PRB per symbol
   * - D-2
     - The full-rate figure of 124 + k holds only if the ingress accepts a
       beat at least four cycles after the take that frees its credit,
       which the plan did not state (127 + k if it were one cycle).
     - minor
     - The plan now gives the four cycles and derives 124 + k from them.
     - ``+test=full_rate``: 124 + k
   * - D-3
     - The Decision section had the unit read the next group's row before
       closing the open group, which disagrees with the Ingress section and
       would put a group whose last PRB is absent far over the bound.
     - minor
     - The unit closes the open group when it takes the other group's
       entry, without waiting for that row; the Decision section now says
       so.
     - ``+test=partial_close``: 35 + k
   * - D-4
     - At one RE per eight cycles RE 0 after a pilot at RE 11 waits for the
       estimator's write, and a pilot RE 0 arrives one cycle later, so the
       wait is 18 or 19 cycles and is made up only by RE 11.
     - minor
     - The table gives 18 to 19 cycles with both causes, and the text says
       that the wait is made up by RE 11 at the latest.
     - Run probe-lane-takes: 18 cycles in the cases it ran; the 19-cycle
       case was not run
   * - D-5
     - The plan gave x1 only a 31-bit state at the chunk's start and stepped
       only x2's mask, so x1's bits beyond the first 31 of a chunk were not
       accounted for.
     - minor
     - No fault in the design: x1's 64 bits of the chunk are extended from
       its state by its own recursion. The plan now says so.
     - Every run compares each pilot-dependent beat with the bit-exact
       model (``+test=pilot_wait``, ``+test=detection`` and the others)

Review of the pilot staging change
----------------------------------

The staging change of section "RTL freeze" (a staged pilot moves to the
pilot output as soon as the output is free) was reviewed by one reviewer
given only the requirements and the changed plan, working cases by hand;
nothing of the project was run for the review. The cases that met the plan's
figures were symbols of pilots at both rates, pilots at RE 0, RE 11 and
mid-symbol, a window that opens with a symbol of pilots, the three LTE CRS
patterns in windows of 1 to 14 symbols, two and three PRBs per symbol, and
the full-rate derivation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S-1
     - At the full rate a window that opens with pilots at RE 0, 1 and 2:
       RE 0's offer waits for the read of the previous window's row, RE 1
       is staged, and the take rule as the plan gave it lets RE 2 be taken
       onto the full staging register, losing RE 1's update.
     - serious
     - No fault in the design: the lane takes a pilot only when staging is
       empty or empties in that cycle, and stalls otherwise. The plan did
       not say so and now does, with the symbol time of a window's first
       symbol of pilots (up to 66 cycles at the full rate).
     - ``+test=pilot_symbol_full_rate`` (windows of two symbols open with
       twelve pilots) compares every beat with the model: 124 + k
   * - S-2
     - After a stretch at the full rate, a stream at exactly one RE per
       eight cycles earns one token per RE and never rebuilds the lane's
       token stock, so RE 0's set-up wait is not made up and every window
       gives 42 + k against 36 + k.
     - serious
     - Not changed here: this is the burst case of P-1 in another form, and
       predates the staging change. In a probe the stretch left a queue of
       REs in the lane that a stream at exactly one RE per eight cycles
       kept, so the windows stayed late but within the full-rate bound,
       which then applies (up to 119 + k); the 42 + k case with nothing
       queued was not seen. The integration notes say so.
     - Run probe-tokens (a scratch copy of the testbench, not in CI): one
       to eight full-rate one-symbol windows, then twelve at one RE per
       eight cycles (71 to 119 + k, steady) and per nine (back to 35 + k)
   * - S-3
     - The plan did not say whether a pilot held in staging or at the
       output counts as outstanding for its PRB's next set-up; if not, a
       symbol with ``dec_tready`` low would use an older channel.
     - minor
     - No fault in the design: a pilot is outstanding from its take until
       its write. The plan now says so.
     - ``+test=backpressure`` drops ``dec_tready`` while LTE CRS and NR
       DMRS pilots stream, and compares every beat with the model; no run
       holds it low with one PRB per symbol (D-1)
   * - S-4
     - The plan did not say which step waits for the read of an earlier
       row, and its sentence that every pilot is handed off 5 cycles after
       its take is untrue at a window that opens with pilots.
     - minor
     - The offer waits, and is made in the cycle after the entry drops;
       the sentence now comes after that exception.
     - Trace of ``+test=pilot_symbol`` (run record "Pilot staging, register
       names and the refrozen layout")
   * - S-5
     - The set of done entries that a set-up notes could include its own
       entry, which would stall every window's last row write.
     - minor
     - No fault in the design: the set holds the entries that earlier
       set-ups of the same PRB took. The plan now says so.
     - Every run with windows of more than one symbol
   * - S-6
     - The cell table's last column was labelled as the present freeze but
       holds the first, and section "RTL freeze" did not record the
       staging change.
     - minor
     - The column names its commit, the text gives the present netlist's
       count, and the section records the change.
     - None needed
