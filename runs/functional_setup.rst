Functional setup at the slow corner
===================================

Run signoff-81e7541 left 592 functional ends short of setup at SS, the worst
at -81.2 ps, and the flow's own extracted figure was -83.0 ps. Three groups
stood out: ``dec_tready`` into the read pointer's copies, the estimator's
write data and the sweep's zero mask into quarter 0's macros, and macro reads
into the estimator and the decision unit. The runs below took the RTL of
commit 1f36c88 (the SRAM clock gates and the per-quarter zero data) through
the flow while the flow changed. Figures are the flow's own at 740.7 ps, with
extracted parasitics after routing.

Where the loss arose
--------------------

In layout-81e7541 setup fell at each stage: -17.1 ps placed, -45.9 ps after
the tree, -117.9 ps at global route and -83.0 ps routed after repair. The
global-route estimate matched extraction (-117.9 ps against -117.5 ps on the
same netlist before the routed repair), so the loss lay between the tree and
global routing. Timing the tree's database of that run both ways, without
any repair between, gave:

.. list-table::
   :header-rows: 1

   * - Parasitics on the database after the tree (81e7541)
     - WNS
     - TNS
     - Failing ends
   * - placement estimate (setRC values)
     - -43.8 ps
     - -4.8 ns
     - 450
   * - global-route estimate
     - -143.8 ps
     - -27.3 ns
     - 941

The placement estimate was 100 ps short on the worst paths, so placement and
the tree's repair worked against optimistic wires, and at global route
repair then padded about 4,700 hold ends that met narrowly (the router's
hold repair at a margin of 0 still pads for coupling). Three changes
followed: placement and global-route estimates from the extraction rules (a
router hook), a global-route hold margin just under 0, and repair rounds on
extracted wires kept for any gain.

Causes found in the trial runs
------------------------------

- The per-quarter zero mask first came from one flag per quarter, which
  drove about 1,100 gates: placed -86.4 ps on ``sweep_active`` into quarter
  0's metric macros (m2). One flag copy per macro ended it (m3, +11.8 ps
  placed).
- The SLVT cap sent SLVT cells with over 150 ps of slack back to RVT, 500 at
  a time: placement went from -12.9 ps after repair to -93.0 ps after 4,452
  swaps (first m2 run), weak RVT inverters on long wires having slowed whole
  paths. Cells now go back to LVT only, 200 at a time, and setup repair
  without SLVT follows.
- Macro clocks delayed by a chain of buffers up to a 50 ps target reached
  about 90 ps, and the reads of those macros into the answer stage became
  the worst paths at global route (m3 -115.5 ps, m4 -90.6 ps): the estimates
  after the tree missed those long read wires by up to 200 ps. One buffer,
  and only where the write side trails the read side by over 45 ps, took
  its place.
- Routed repair options gained nothing more: a larger margin (rd), an area
  price of 20 (rb), the router's high effort (rc), a clock-tree repair on
  the routed database (rt), and useful skew asked of the tree builder (e1,
  e2: the builder found it did not pay and built the same tree).
- The worst ends left are the lane's arithmetic (``u_product_x.partial`` to
  ``x_level``, about 30 cells of SLVT logic) and ``dec_tready`` into the
  read pointer's copies. Synthesis at 715 ps gave a netlist 3,300 cells
  smaller with shorter logic (e3, e5); at 709.2 ps it was worse (e4).

.. list-table:: Trial runs on the RTL of commit 1f36c88 (setup at 740.7 ps)
   :header-rows: 1

   * - Run
     - Change against the one before
     - Placed
     - Tree
     - Global route
     - Routed, repaired
   * - m2
     - port buffers, serving scan chain, one zero-mask flag a quarter,
       macro skew by buffer chains
     - -86.4 ps
     - -51.1 ps
     - -40.2 ps
     - -
   * - m3
     - a flag copy a macro
     - +11.8 ps
     - -53.6 ps
     - -115.5 ps
     - -
   * - m4
     - port registers held by their edges
     - +0.7 ps
     - -30.9 ps
     - -90.6 ps
     - -
   * - m5
     - one skew buffer where the gap exceeds 20 ps
     - +0.7 ps
     - -27.1 ps
     - -40.5 ps
     - -21.4 ps
   * - m6
     - m5 without skew buffers
     - +0.7 ps
     - -26.6 ps
     - -29.6 ps
     - -71.1 ps
   * - ra
     - m5, routed repair rounds kept for any gain
     - -
     - -
     - -
     - -19.8 ps (TNS -0.75 ns)
   * - e3
     - ra with synthesis at 715 ps
     - +19.0 ps
     - -17.5 ps
     - -7.8 ps
     - -5.4 ps
   * - e4
     - ra with synthesis at 709.2 ps
     - +14.5 ps
     - -21.5 ps
     - -115.0 ps
     - -16.3 ps
   * - e5
     - e3 with the skew buffer only where the gap exceeds 45 ps
     - +19.0 ps
     - -7.7 ps
     - -71.8 ps
     - -2.3 ps (4 ends, TNS -7 ps)

The global-route figure swings most from run to run: after repair the
incremental route of the repaired nets brought one long macro read (a weak
AND-OR cell driving the read data across a quarter to the answer stage) from
about -5 ps to -70 ps in e5; routed repair then mended it.

Slack at the B0 period
----------------------

.. list-table:: The same databases timed at 709.2 ps (flow/report_period.tcl)
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Failing ends
   * - ra
     - -51.3 ps
     - -25.3 ns
     - 1,454
   * - e5
     - -33.8 ps
     - -9.4 ns
     - 949

The flow of commit 71d7584 is that of e5, and ``make signoff`` rebuilt the
same database from a clean build folder (the synthesized netlist matched
e5's byte for byte). Sign-off timed it met at every corner: +0.9 ps at SS on
``u_product_x.partial[0][0][12]`` to ``x_level[0][6]``, +84.4 ps at TT and
+118.7 ps at FF (run signoff-0ad52b5, record "Sign-off of the refrozen
netlist"), while the flow's own extraction reads -2.3 ps on the same path
group.

Clock-net repair and routed swaps
---------------------------------

Run x3 took the flow of layout-0ad52b5 with the port nets kept out of repair
(record "Port buffers") and fell from -7.7 ps to -89.2 ps after the tree. The
worst ends were the ``dec_tdata`` ports, launched from the read-pointer
copies at 401 ps against a mean clock arrival near 305 ps::

    30.7   34.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    48.3   82.8 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_L)
    67.3  150.0 ^ wire50249/Y (BUFx3_ASAP7_75t_R)
    69.5  219.5 ^ clkbuf_2_2__f_clk/Y (BUFx12_ASAP7_75t_L)

The tree builder had balanced a trunk of 136 um from the die's centre to a
level-2 buffer in the east. The clock-net repair after the tree then found
it too long and split it with one RVT BUFx3, which made the east quarter of
the tree 67 ps late. On x3's placement the tree stage read -24.5 ps with
the builder buffering every 60 um itself (a longer tree, 343 to 374 ps) and
+3.8 ps with no clock-net repair after the tree (288 to 321 ps, no clock pin
over the slew limit), so that repair is gone from flow/clock.tcl.

The routed repair still left ends of the lane short (run x5: -10.1 ps, the
rotation registers behind the front end's filter outputs). The B0 rounds'
cell swaps (Vt first, then size, kept only where the end gains and hold
keeps 5 ps) now also run at the end of the A0 routed repair, aimed at
+5 ps. In run x8 (the whole flow again, from the floorplan) they changed 77
cells on x5's routed database (64 Vt swaps, 12 sizes, then one more Vt
swap) and took the stage from -10.1 ps to +2.7 ps, with hold at +5.1 ps.

.. list-table:: Runs on the netlist of commit 1f36c88, at 740.7 ps (flow timer)
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Global route
     - Routed, repaired
   * - x3
     - e5 with port nets kept from repair (after placement)
     - -89.2 ps
     - -87.1 ps
     - -81.0 ps
   * - x5
     - port nets kept before placement, no clock-net repair
     - -4.3 ps
     - -11.5 ps
     - -10.1 ps
   * - x8
     - x5 with swaps after the routed repair (commit of this record)
     - -4.3 ps
     - -11.5 ps
     - +2.7 ps

Useful skew at the routed stage (tried, not kept)
-------------------------------------------------

On the netlist of the pilot path change (run x9) the routed repair and the
swaps left -14.1 ps, on the lane's ``x_level`` registers and the estimator's
``row_channel`` registers. Most of those flip-flops' own outputs had 30 to
53 ps to spare at 740.7 ps, so run x10 tried useful skew on the routed
database ahead of the swaps: each flip-flop that missed the 5 ps margin and
whose outputs kept 30 ps was moved onto a new clock net behind one
BUFx2. It moved 490 flip-flops on 99 clock nets, but not the ``x_level``
registers, which had less than 30 ps at that point, and it cost 36 hold
delay cells; the stage ended at -17.3 ps against -14.1 ps without it. The
step was taken out again. Choosing the flip-flops by their own missing
slack, and timing each one again after its move, would be the next form
of it.

Where the lane's remaining miss sits
------------------------------------

Run stage-slack read the routed database of commit 975e7fb in OpenSTA with
the slow corner's parasitics from run so-timing and the committed
functional SDC at 740.7 ps, and reported the worst slack at each register
stage around ``u_product_x``, the lane's worst end in so-timing.

.. list-table:: Stage slacks around ``u_product_x`` at SS, 740.7 ps (run stage-slack)
   :header-rows: 1

   * - From
     - To
     - Worst slack
   * - the multiplier's operand registers
     - ``partial`` (the multiply stage)
     - +9.5 ps
   * - ``partial``
     - ``x_held`` (the quotient stage)
     - -9.5 ps
   * - ``partial``
     - ``x_level`` (the quotient stage and the slicer)
     - -20.7 ps
   * - ``x_level``
     - ``u_product_z`` and the layer link
     - +21.9 ps
   * - ``x_held``
     - its loads
     - +36.9 ps

The slicer adds about 11 ps behind the quotient, but the quotient stage
misses without it, and the multiply stage ahead of it has under 10 ps to
give. Moving the slicer behind ``x_held`` would leave -9.5 ps, and
retiming across ``partial`` would take from a stage that is nearly spent;
only the stages behind ``x_level`` have slack, and they are not on the
failing side. Closing the miss needs one more register stage in the
lane's arithmetic, which changes the lane's schedule and the latency
figures in the plan; that change has not been made.

The miss in the whole sign-off of commit fc607cd
------------------------------------------------

Run signoff-fc607cd read -14.1 ps at SS on 47 ends (TNS -0.251 ns), where
the flow read -23.5 ps on its own extraction. Its five worst ends are not
the lane's: they are the estimator's ``row_channel`` registers behind
quarter 0's interferer macro (-14.1, -13.1 and -12.7 ps) and the decision
unit's ``complement[202]`` registers (-13.2 and -12.6 ps); the report
lists only those five. On the worst path the macro's clock comes through
its clock gate at 314 ps, 43 ps after the capturing flip-flop's clock
(271 ps), so the read starts late before its 240 ps clock-to-output and the
149 ps of wire and repeaters from the west edge. A macro clock branch
brought level with the estimator's flip-flops would give those ends up to
43 ps, as far as the paths into the macro (address, write data, enables)
can give that time up; the tree stage is where that would be judged. It has not been
tried, and the lane's ends, which the flow reads as the worst, would still
need the register stage above.

Macro clock arrivals (run macro-clock)
--------------------------------------

Run macro-clock is ``make report-macro-clock`` (flow/report_macro_clock.tcl)
on the routed A0 database of commit fc607cd (stage 6_final, 740.7 ps) and
on the B0 database of run b0-fc607cd (``REPORT_FROM=build/naics/b0
REPORT_STAGE=b0_final REPORT_PERIOD=709.2``). It loads the slow corner alone
with the flow's extraction and gives, for each SRAM, the clock arrival at
its clock pin, the clock arrival at the flip-flop that captures its worst
read, the worst setup slack of its reads and of its inputs, and half the
difference of the two slacks: the shift of that macro's clock that would
leave both sides with the same slack.

Every one of the 32 SRAMs is clocked after the flip-flops that capture its
reads: the macro clocks arrive at 294 to 362 ps, the capturing flip-flops at
266 to 277 ps. The tree stage's log gives the cause. There the flow hangs
each macro's clock gate on the register tree at the point whose arrival,
with the gate and its wire, comes nearest the mean arrival at the flops,
which the placement estimate put at 311.0 ps; it then clocks 26 macros one
buffer later where their reads had over 45 ps more than their writes (the
interferer macros of quarters 0, 1 and 3 were not among them). The log
gives the macro clocks 293.9 to 362.6 ps, the same as the extracted 294 to
362 ps, but the extracted flops' mean is 271.5 ps (the views' report at
SS), so the estimate of the register tree is about 40 ps slow and every
macro lands that much after its flops. The four interferer macros have
the worst reads at both levels:

.. list-table:: SRAM clock arrival and slack at SS (run macro-clock)
   :header-rows: 1

   * - Macro
     - Macro clock
     - Capture clock
     - Reads, A0
     - Inputs, A0
     - Balanced, A0
     - Reads, B0
     - Inputs, B0
     - Balanced, B0
   * - quarter 0 interferer
     - 307.3 ps
     - 267.3 ps
     - -19.0 ps
     - +39.1 ps
     - +10.1 ps (29.0 ps earlier)
     - -51.0 ps
     - +13.8 ps
     - -18.6 ps
   * - quarter 1 interferer
     - 315.0 ps
     - 267.3 ps
     - -4.6 ps
     - +63.4 ps
     - +29.4 ps
     - -36.9 ps
     - +31.9 ps
     - -2.5 ps
   * - quarter 2 interferer
     - 342.0 ps
     - 267.5 ps
     - +4.3 ps
     - +36.1 ps
     - +20.2 ps
     - -27.2 ps
     - +27.0 ps
     - -0.1 ps
   * - quarter 3 interferer
     - 338.2 ps
     - 267.3 ps
     - +25.8 ps
     - +87.8 ps
     - +56.8 ps
     - -7.0 ps
     - +61.6 ps
     - +27.3 ps

The other 28 macros' reads have +9.6 ps or more at A0 and +6.9 ps or more
at B0. Of the flow's 154 failing ends at A0, 26 have a macro read as their
worst path and 128 do not, the worst of those at the lane's ``y_held``
(-23.5 ps); at B0 it is 47 and 828, with ``y_held`` at -52.9 ps. Brought earlier by the balanced shift, the interferer branches would
close the estimator's ``row_channel`` reads at A0 in the flow's timing, and
leave quarter 0's reads at -18.6 ps at B0; the lane's ends (-23.5 ps in the
flow at A0) would not move, since they are register to register. The B0
rounds keep the clock tree frozen, so the branches can only change at A0's
tree stage, where aiming the macro gates at the extracted flop arrival
rather than the placement estimate is the candidate. The figures are the flow's own extraction, which read the worst
end 9.4 ps worse than sign-off at A0; the shifts have not been tried in a
layout, and hold into the macros was not read. The full tables are the
run's ``6_final_macro_clock.txt`` and ``b0_final_macro_clock.txt`` in the
flow's and B0's reports folders.
