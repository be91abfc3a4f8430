Integration notes
=================

``naics`` is one flat ASAP7 block of 399.600 x 250.560 um with 32 SRAM
macros, two clock domains, three AXI4-Stream interfaces and sixteen scan
chains. It is delivered in two steppings from one frozen netlist: A0, with
``clk`` at 740.7 ps (1.35 GHz), and B0, with ``clk`` at 709.2 ps
(1.41 GHz). The port fields are in the interface specification and the
function in the specification.

Outline and pins
----------------

The die is the block's outline, with the origin at its south-west corner.
Every signal pin is a 0.024 x 0.084 um shape that touches the die edge, on
M4 at the west and east edges and on M5 at the north and south edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - ``re_tdata``, ``re_tuser``, ``re_tlast``, ``re_tvalid``, ``re_tready``
     - west
     - M4
     - 139
     - y 88.380 to 113.724
   * - ``dec_tdata``, ``dec_tlast``, ``dec_tvalid``, ``dec_tready``
     - east
     - M4
     - 259
     - y 114.876 to 159.132
   * - ``srv_clk``, ``srv_rst_n``, ``srv_tdata``, ``srv_tlast``,
       ``srv_tvalid``, ``srv_tready``
     - north
     - M5
     - 69
     - x 200.508 to 211.740
   * - ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - south
     - M5
     - 36
     - x 187.836 to 211.740
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps
     - over the core, see Power

The chip's wires reach the signal pins from outside the die. The block
obstructs M1 to M9 over its whole area, so nothing of the chip may be routed
across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 740.7 ps (A0), 709.2 ps (B0)
     - the main domain, all 32 SRAMs through their clock gates
   * - ``srv_clk``
     - 1,000 ps, asynchronous to ``clk``
     - the serving writer, the write side of the serving FIFO and the
       synchronizers into the serving domain
   * - shift clock
     - 10 ns on ``clk``
     - every scan flip-flop, with ``scan_mode`` high

The serving domain takes its clock from a test clock multiplexer: ``srv_clk``
while ``scan_mode`` is low and ``clk`` while it is high. The multiplexer is
an and-or gate, so a change of ``scan_mode`` while either clock runs can
give the serving domain a short pulse. ``scan_mode`` must therefore be
static, and changed only with the clocks stopped or with ``srv_rst_n``
asserted. Each SRAM has a clock gate of its own inside the block, which
needs nothing from the chip.

The block's clock trees are built and routed. The mean clock arrival at the
block's registers, taken from the clock pin with an ideal edge, is as
follows.

.. list-table:: Mean clock arrival at the registers, A0 (run views-f79fa1b)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 297.1 ps
     - 220.7 ps
     - 177.7 ps
   * - ``srv_clk``
     - 194.6 ps
     - 143.6 ps
     - 114.1 ps

Resets
------

``rst_n`` resets the ``clk`` domain and ``srv_rst_n`` the ``srv_clk`` domain.
Both are active low and asynchronous at the port. Each is sampled by a
two-flip-flop synchronizer in every domain that it resets, so the logic is
reset synchronously and its clock must run while the reset is asserted.
Counting the first rising edge of a domain's clock after the reset is asserted
as edge 1, the domain's ready and valid outputs fall at edge 3, and the logic
that the reset clears is reset at edge 4. A beat taken at edges 1 to 3 may be
lost to the reset. Hold each reset low for at least eight cycles of the slower
clock.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - The RE ingress, the lane, the estimator, the bank quarters and the
       decision unit are reset, and the context table is emptied. The
       serving FIFO is emptied on both sides. ``re_tready``, ``srv_tready``
       and ``dec_tvalid`` are low. After release all 32 macros are written
       with zeros in a sweep of 256 ``clk`` cycles, with both ready outputs
       low. The configuration of every carrier and every serving row that is
       to be used must then be sent again.
   * - ``srv_rst_n``
     - The serving writer and the FIFO are reset. After ``srv_rst_n`` the
       writer takes the next beat as a header, so the rest of a packet that
       the reset cut is dropped as too short, and a new packet is taken.
       ``srv_tready`` is low. The FIFO's read side on ``clk`` is emptied too,
       and a serving row waiting for its bank is dropped. Nothing else on
       ``clk`` is affected.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
   * - ``re_*``
     - ``clk``
     - 45% of the period
   * - ``srv_*``
     - ``srv_clk``
     - 40% of the period
   * - ``dec_*``
     - ``clk``
     - 65% of the period
   * - ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[14:0]``,
       ``scan_out[14:0]``
     - ``clk``
     - 40% of the period
   * - ``srv_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``srv_clk``
     - 40% of the period

Budgets count from the mean clock arrival at the block's registers, not from
the clock pin, and every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF. So that the block's registers are clocked
with the chip's registers that face them, the chip's clock tree must deliver
``clk`` and ``srv_clk`` to the block's pins earlier than to those registers,
by the arrivals above. Each reset may take two ``clk`` periods to reach the
other domain's synchronizer, and has no hold requirement there. In shift
mode every port is timed on the shift clock with 40% of its period outside
the block.

Timing at the ports
-------------------

The figures below are taken at the block's pins from the clock pin's edge,
with an ideal input edge, a 5 fF load and the block's 5% on-chip variation.
An input's setup figure is how long before the capturing clock edge at the
clock pin the input must be stable (a negative figure lets it arrive after
that edge), and its hold figure how long after the launching edge it must
stay. A clock-to-output figure runs from the clock edge at the clock pin to
the output pin, earliest to latest. All include the clock insertion above,
and each range covers every pin of the group. The figures come from the
Liberty models, which agree with flat timing as the read-back checks show.

.. list-table:: Timing at the ports, A0, views of the database of commit f79fa1b (run views-f79fa1b, ps)
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - TT
     - FF
   * - ``re_*`` inputs
     - setup
     - -49.0 to 60.4
     - -58.7 to 24.5
     - -60.3 to 9.2
   * -
     - hold
     - 136.7 to 194.3
     - 121.6 to 150.4
     - 115.0 to 131.2
   * - ``re_tready``
     - clock to output
     - 468.9 to 564.8
     - 339.6 to 399.8
     - 265.8 to 309.2
   * - ``srv_*`` inputs
     - setup
     - -75.9 to 83.6
     - -57.7 to 48.9
     - -43.8 to 33.1
   * -
     - hold
     - 128.6 to 158.1
     - 94.6 to 116.3
     - 75.2 to 94.4
   * - ``srv_tready``
     - clock to output
     - 326.3 to 385.3
     - 232.8 to 272.3
     - 179.7 to 208.2
   * - ``dec_tready``
     - setup
     - -87.0
     - -71.1
     - -58.5
   * -
     - hold
     - 223.1
     - 170.1
     - 140.6
   * - ``dec_*`` outputs
     - clock to output
     - 356.1 to 500.7
     - 265.2 to 368.5
     - 213.5 to 296.1

The registers behind the stream pins are placed in a band along the pins'
edge, so most of each figure is clock insertion. ``dec_tready`` reaches the
output entries' valid flags and the read pointer with its copies, eleven
flip-flops in all, and its budget leaves about a third of the cycle inside
the block.

Operation
---------

Send each carrier's configuration packet before its first window, and again
whenever a value changes. A packet applies from the carrier's next window.
Lay out the carriers' PRB ranges in the 1,024-PRB space with each carrier's
base PRB in its configuration, so that groups are counted from that base.
No group may span PRB 1023 and PRB 0.

A serving row whose last beat is taken at least 100 ``clk`` cycles before
the PRB's RE 0 is accepted applies from that symbol on. A row taken later,
but before that RE 0 is accepted, applies from that symbol or from the PRB's
next one, and which of the two is free. A row taken after the RE 0 is
accepted may still apply to that symbol.

A group's k-th decision beat leaves within 36 + k ``clk`` cycles of the
acceptance of the last RE of the group's last PRB, when ``dec_tready`` is high
and the REs of a PRB arrive at one per eight cycles or slower, that is, each
RE of the PRB is accepted at least eight cycles after the one before it. When
a PRB's REs arrive back to back they queue at the lane, and the bound becomes
124 + k cycles. A group that ends on a neighbour pilot meets the same 36 + k
bound at one RE per eight cycles, with no margin. For a group whose last PRB
position is absent from the symbol, the bound counts from the acceptance of
its last present PRB's RE 11, or from eight cycles before the acceptance of
the symbol's next beat where that is later. After a stretch at the full
rate, a stream at exactly one RE per eight cycles arrives as fast as the
lane takes it, so the queue that the stretch left stays, and the bound is
the full-rate one: one-symbol windows of one PRB then left at up to 119 + k
after one to eight full-rate windows, and at 35 + k again within seven
windows at one RE per nine cycles.

The block has one lane, which takes 125 REs per 1,000 cycles, also with one
PRB in every symbol, in windows of any length and with pilots at any RE.

Scan
----

After the floorplan every flip-flop but those of the synchronizers is the
kit's scan flip-flop (``SDFH``), and the SRAMs are on no chain. The chains are
stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops each
     - Clock in functional mode
     - Clock in shift mode
   * - 0 to 14
     - ``clk``
     - 1,191 (chains 2, 4, 7, 9, 12 and 14) or 1,190 (the others), 17,856 in all
     - ``clk``
     - ``clk``
   * - 15
     - serving
     - 884
     - ``srv_clk``
     - ``clk``, through the test clock multiplexer

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high selects
the scan inputs of every flip-flop and opens the lane's clock gates, and
``scan_mode`` high clocks the serving domain from ``clk``. Shift with both
high and the shift clock on ``clk``. Keep both low in functional operation.
The constraints time the functional and shift modes only, so a capture
cycle with ``scan_mode`` high and ``scan_en`` low is not timed.

The scan flip-flop has an inverted output only, so every flip-flop of a
chain inverts what it passes on. A chain with an even count of flip-flops
gives its scan-in data at ``scan_out`` unchanged, and one with an odd count
gives it inverted. The order of each chain is in the netlist, through each
flip-flop's ``SI`` pin, and ``make scan-flush`` traces it and shifts a
pattern through every chain of the netlist. The SRAMs' clock gates have
their test enable tied low and are held shut while ``scan_en`` is high, so
shifting never writes a macro.

Power
-----

The block has one supply, ``VDD`` (0.7 V nominal), with ``VSS``. Its grid
has rails on M1 and M2 along the rows, straps on M8 (0.36 um every 1.62 um
for each net over the rows, 1.6 um every 10 um over the macros) and straps
on M9 (1.5 um wide, each net every 5 um, ``VDD`` and ``VSS`` 2.5 um apart
between centres, 1.0 um between edges).
The M9 straps are the block's supply pins.

The block is fed from the chip's bumps directly above it. The drop analysis
takes 40 bumps for each net, 16 um square pads on a 50 um pitch over the
die: ``VDD`` at x = 12.5 + 50 i um and ``VSS`` at x = 37.5 + 50 i um (i from
0 to 7), both at y = 25 + 50 j um (j from 0 to 4). Each pad feeds the M9
strap of its net beneath it (the nearest one, about 2 um away in x) along
16 um, given as eleven source points 1.5 um apart.
A bump map that feeds the block from other points changes the drop.

.. list-table:: Power and static drop, runs signoff-78bc2c6 (A0) and signoff-b0-e95891b (B0)
   :header-rows: 1

   * - Figure
     - A0, at 740.7 ps
     - B0, at 709.2 ps
   * - power at TT on the workload
     - 86.9 mW, of which 53.3 mW in the SRAMs (estimate), 7.0 mW in the clock network and 4.6 mW leakage
     - 88.8 mW, of which 53.4 mW in the SRAMs (estimate), 7.3 mW in the clock network and 4.6 mW leakage
   * - worst static drop on ``VDD`` (limit 3%)
     - 2.20% (15.4 mV)
     - 2.33% (16.3 mV)
   * - worst static drop on ``VSS`` (limit 3%)
     - 1.75% (12.2 mV)
     - 1.83% (12.8 mV)

The SRAMs' share of the power is an estimate, since their models are
typical-only; the split comes from the power check's figures of the run,
and its report by instance was not read.

The drop analysis charges each macro with 0.9, 1.4 and 2.6 mW (256x64,
256x128 and 256x256), which are estimates. The block is one level, so its
drop limit is not shared with another level inside it. The chip's own drop
up to the bumps adds to these figures.

B0
--

B0 is made from the routed A0 database by timing ECO rounds at 709.2 ps. The
netlist's function, the macros, the pins, the outline and the clock tree's
structure are those of A0. Cells are resized, changed in threshold voltage,
buffered or moved, with at most 4% of the instances changed and 2% moved,
and the nets that they touch are routed again. For the chip this means the
following.

* B0's LEF has A0's outline, pins and obstructions, so B0 takes A0's place
  without a change to the chip's floorplan or to its routing up to the
  pins.
* ``clk`` runs at 709.2 ps, and the port budgets, which are shares of the
  period, shrink with it (45% is 319.1 ps at ``re_*``). The uncertainty
  stays at 22.2 ps. ``srv_clk`` and the shift clock are unchanged.
* The Liberty models, the netlist (with its resized cells and any new
  buffers), the SPEF and the GDS are B0's own and replace A0's as a set.
* The power rises with the clock and with the faster cells, and B0 has its
  own sign-off figures.

Views
-----

``make views`` writes A0's views from the flow's final database into
``build/naics/views/a0``. B0's come from the ECO database with::

   make views VIEWS_FROM=build/naics/b0 VIEWS_STAGE=STAGE VIEWS_NAME=b0 VIEWS_PERIOD=709.2

where ``STAGE`` names the last round's database (``STAGE.odb``, ``.spef``,
``.v`` and ``.gds``). Each view is written again when the database, the
period or the scripts change.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``naics.gds``
     - the layout, with the kit's cell layouts merged in
   * - ``naics.lef``
     - abstract: outline, signal and supply pins, obstructions
   * - ``naics_ss.lib``, ``naics_tt.lib``, ``naics_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - ``naics.v``
     - the flat netlist, without taps and filler
   * - ``naics_ss.spef``, ``naics_tt.spef``, ``naics_ff.spef``
     - parasitics of every routed net
   * - ``naics_func.sdc``, ``naics_shift.sdc``
     - the block's constraints in each mode
   * - ``SHA256SUMS``
     - a checksum of each file

GDS
~~~

The top cell is ``naics``. The three SRAM cells (``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x256``) are empty, because the kit has
no layout for them, so a DRC or LVS run on the chip sees no SRAM content.

LEF
~~~

The abstract is ``CLASS BLOCK`` with ``SIZE 399.6 BY 250.56``. It obstructs
M1 to M9 and the threshold-voltage layers over the whole outline, and it
carries no antenna figures. The chip must therefore check antennas on the
nets into the block with the gate areas of the cells that each input pin
drives, which the netlist gives.

Liberty
~~~~~~~

Each corner's model is a library of its own (``naics_ss``, ``naics_tt``,
``naics_ff``) with one cell, ``naics``, written from the routed database
with extracted parasitics, one corner to a session. It has setup and hold
arcs from the stream, reset and scan inputs to ``clk`` or ``srv_clk``,
clock-to-output arcs to the outputs, the clock pins' pulse width and minimum
period, and the clock tree's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. ``scan_mode`` and ``scan_en`` are held low, so
the models hold no shift-mode timing and no arcs on those two pins. The
models carry no power data.

Use the models as follows:

* Time the block under the same global derates as the block's own
  (0.95 early, 1.05 late). The setup and hold arcs already contain the
  block's derates, which a global derate does not touch, while the
  clock-to-output arcs take the top's derates like any cell delay.
* The models were written without the driving cell of the block's
  constraints. Drive the block's pins with the chip's own cells.
* The models leave out the block's exceptions that end at a clock, so
  ``rst_n`` has setup and hold arcs to ``srv_clk``, and ``srv_rst_n`` to
  ``clk``. Constrain these pins at the chip
  as asynchronous to the other clock, as the block's constraints do.
* The SRAMs have one typical view, which all three models use, with 10%
  derates on the macros in place of corner views.

Netlist and SPEF
~~~~~~~~~~~~~~~~

``naics.v`` holds ASAP7 cells of three threshold voltages and the three SRAM
macros, and serves flat timing and gate-level simulation. The kit has one
set of extraction rules, so the three SPEF files are one file under three
names, with the same checksum. For flat timing of the chip, read the block's
netlist and its SPEF with ``read_spef -path`` on the block's instance.

SDC
~~~

The two files are the block's functional and shift constraints as the timer
resolves them on the routed database. The port budgets' reference to the
mean clock arrival is written out as ``-reference_pin`` of one register
clock pin near the mean, and the crossing exceptions list their registers by
name. They serve timing of the block's own netlist and review of its
budgets. At the chip, the chip's own constraints replace them.

Read-back checks
----------------

``make views-check`` reads the views back with open tools and fails on any
miss. ``make views-check-fault`` must see it fail on a copy of the views
whose LEF lacks the pin ``dec_tvalid`` and whose GDS has a shape 1 um east
of the die.

.. list-table::
   :header-rows: 1

   * - Check
     - Tool
     - A0 result
   * - one top cell ``naics``, bounding box equal to the die
     - KLayout
     - top cell ``naics``, (0, 0) to (399.600, 250.560) um, 43 layers,
       399 cells (B0: 402)
   * - LEF and the three models read, every pin of the netlist present in
       each with its direction, every signal pin on the die edge, a test top
       around ``naics`` linked
     - OpenROAD
     - 503 pins in the LEF and in each model, all 503 linked at the test top
   * - netlist linked against the kit's cells and SRAM views
     - OpenROAD
     - 121,033 cells, 32 macros, 503 ports
   * - every net with a load annotated from the SPEF
     - OpenSTA
     - none missing at any corner
   * - the model's port timing against flat timing at every stream pin
     - OpenSTA and the router
     - 415 pins at each corner, in the table below

The port comparison times each stream pin three ways with the same port
constraints: flat on the database that the views came from, in the router
that wrote the models; flat on the netlist and SPEF views in OpenSTA; and
the model under the test top in OpenSTA. The model must stay within 2 ps of
the router's flat timing, and must never be more than 2 ps optimistic
against OpenSTA's. A positive difference below is pessimism of the model.

.. list-table:: Models against flat timing at 415 pins, A0 views of the database of commit f79fa1b (run views-f79fa1b, ps)
   :header-rows: 1

   * - Corner
     - Model against the router
     - Model against OpenSTA, pessimistic by up to
     - Model against OpenSTA, optimistic by up to
   * - SS
     - 0.6 at most
     - 15.2
     - 0.3
   * - TT
     - 0.4 at most
     - 10.6
     - 0.2
   * - FF
     - 0.3 at most
     - 8.1
     - 0.2

The models reproduce the router's flat timing. OpenSTA, on the same netlist
and parasitics, finds port timing up to 15.2 ps easier than the router
does, so the models are that much pessimistic for a chip timed in OpenSTA
(21.9 ps on the database of commit fc607cd, 32.8 ps on that of commit
975e7fb). B0's views of the B0 database of run b0-f79fa1b read 0.6, 0.4 and
0.2 ps from the router and up to 15.2, 10.6 and 8.1 ps pessimistic against
OpenSTA at SS, TT and FF. Since the models
agree with the router that wrote them, the difference lies between the two
timers' delay calculation, and it was not traced further. Without the global derates
at the test top, the models' clock-to-output figures came out about 5%
under the flat figures (up to 25 ps at SS), which is why the derates must be
applied.

Not checked
-----------

* The LEF was read and its pins and obstructions checked, but no chip was
  placed and routed against it, and no DRC or LVS was run on a chip with
  the block's GDS.
* The models were compared with flat timing only at the stream pins, with
  an ideal input edge and a 5 fF load. The reset and scan pins, other slews
  and loads, and the minimum period were not compared.
* The cause of the difference between OpenSTA and the router at the input
  pins was not traced.
* The shift mode has no model, and scan capture is not timed. Scan timing
  at the chip needs the flat netlist with the shift constraints.
* The SRAM timing and power rest on the kit's typical-only views at every
  corner.
* B0's views come from the B0 database of run b0-f79fa1b (stage
  b0_final); every read-back item passed for them as for A0. The fault runs
  of the views check were not repeated on these views.
