NAICS detector interface
========================

The block has three AXI4-Stream interfaces, two clock domains and a scan
interface. Every output comes straight from a flip-flop. The arithmetic that
produces the decisions is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 1.35 GHz (A0) or 1.41 GHz (B0)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - main-domain reset, active low
   * - ``re_tdata``
     - in
     - 128
     - ``clk``
     - west
     - RE or configuration beat
   * - ``re_tuser``
     - in
     - 8
     - ``clk``
     - west
     - beat flags
   * - ``re_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of an OFDM symbol
   * - ``re_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``re_tready``
     - out
     - 1
     - ``clk``
     - west
     - beat accepted
   * - ``srv_clk``
     - in
     - 1
     -
     - north
     - serving-stream clock, 1.0 GHz, asynchronous to ``clk``
   * - ``srv_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - serving-domain reset, active low
   * - ``srv_tdata``
     - in
     - 64
     - ``srv_clk``
     - north
     - serving-channel packet beat
   * - ``srv_tlast``
     - in
     - 1
     - ``srv_clk``
     - north
     - last beat of a packet
   * - ``srv_tvalid``
     - in
     - 1
     - ``srv_clk``
     - north
     - beat valid
   * - ``srv_tready``
     - out
     - 1
     - ``srv_clk``
     - north
     - beat accepted
   * - ``dec_tdata``
     - out
     - 256
     - ``clk``
     - east
     - decision beat
   * - ``dec_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a group
   * - ``dec_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - beat valid
   * - ``dec_tready``
     - in
     - 1
     - ``clk``
     - east
     - beat taken
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - south
     - scan chain outputs

RE stream
---------

The RE stream carries the REs of each OFDM symbol in symbol order, and
configuration beats between them. ``re_tlast`` is set on the last beat of a
symbol. All beats of one symbol belong to one carrier and carry the same
flags. Within a symbol the PRBs come in increasing PRB number, and each PRB
that is present sends its 12 REs in RE index order, one beat each.

.. list-table:: ``re_tuser``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - configuration beat (``re_tdata`` is a configuration packet, ``re_tlast`` is ignored)
   * - 1
     - the symbol is the first of a window
   * - 2
     - the symbol is the last of a window
   * - 3
     - the RE is a neighbour pilot
   * - 5:4
     - carrier (0 to 3)
   * - 6
     - interferer port of a neighbour pilot (0 or 1)
   * - 7
     - reserved, 0

A symbol without the first-symbol flag that follows a window's last symbol on
the same carrier belongs to that window, and its pilots update the channel.
Its other REs add to rows that no decision reads, unless it or a later symbol
of the carrier before the next first-symbol flag has the last-symbol flag.

.. list-table:: RE beat (``re_tuser[0]`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 24a + 11 : 24a
     - antenna a (0 to 3), I, 12-bit signed
   * - 24a + 23 : 24a + 12
     - antenna a, Q, 12-bit signed
   * - 99 : 96, 103 : 100
     - serving layer 0, I and Q level indexes (level = 2 idx - 15)
   * - 107 : 104, 111 : 108
     - serving layer 1, I and Q level indexes
   * - 121 : 112
     - PRB number (0 to 1023)
   * - 125 : 122
     - RE index within the PRB (0 to 11)
   * - 127 : 126
     - reserved, 0

.. list-table:: Configuration packet (``re_tuser[0]`` = 1, one beat)
   :header-rows: 1

   * - Bits
     - Field
   * - 3 : 0
     - group size G minus 1 (G from 1 to 16)
   * - 13 : 4
     - base PRB of the carrier
   * - 14
     - pilot type (0 LTE CRS, 1 NR DMRS type 1)
   * - 15
     - reserved, 0
   * - 31 : 16
     - identity NID of the neighbour's pilot sequence
   * - 47 : 32
     - noise term P, unsigned, with four fractional bits
   * - 55 : 48
     - slot number of the first window that uses the packet
   * - 63 : 56
     - slots per frame (1 to 255, and 0 for 256)
   * - 64
     - carrier enabled
   * - 127 : 65
     - reserved, 0

A configuration packet is written into its carrier's pending configuration.
It becomes active at the carrier's next window, that is, at the first beat of
the next symbol of that carrier that has the first-symbol flag. From then on
the slot number advances by one at each window start of the carrier, modulo
the slots per frame. REs already accepted are never affected by a later
packet. A carrier's REs are accepted and dropped until it has an active,
enabled configuration.

Serving channels
----------------

A packet is one header beat and three channel beats, with ``srv_tlast`` on
the fourth beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0 (header)
     - 9 : 0
     - PRB number; bits 63 : 10 reserved, 0
   * - 1, 2, 3
     - 63 : 0
     - serving row bits 63 : 0, 127 : 64 and 191 : 128

In the serving row, :math:`H_s[a][l]` for antenna a and layer l has I at bits
24(2a + l) + 11 : 24(2a + l) and Q at bits 24(2a + l) + 23 : 24(2a + l) + 12.
A packet with ``srv_tlast`` before its fourth beat, or without it on the
fourth, is dropped up to and including the beat with ``srv_tlast``. The row is
written into the bank of the PRB about ten ``clk`` cycles after the packet's
last beat. It is written only once ``srv_clk`` has given one more rising edge
after the one that takes the packet's last beat.

Decisions
---------

.. list-table:: Decision beat
   :header-rows: 1

   * - Bits
     - Field
   * - 191 : 0
     - interferer channel :math:`H_i[a][q]`: I at 24(2a + q) + 11 : 24(2a + q), Q at 24(2a + q) + 23 : 24(2a + q) + 12
   * - 201 : 192
     - PRB number
   * - 206 : 202
     - winning hypothesis (0 to 24)
   * - 207
     - 0
   * - 209 : 208
     - carrier
   * - 255 : 210
     - 0

One beat is sent for each PRB of a group that was present in the window's
last symbol, in PRB order, with ``dec_tlast`` on the last beat of the group.
The channel is the PRB's interferer row after every pilot of the window,
including those of the last symbol, has been applied.

Requests that meet
------------------

Several requesters share each quarter's memories and some rows. The outcome
of each meeting is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Requests on one group of macros of a quarter in the same cycle
     - Served by fixed priority: the lanes' metric writes, the lanes' reads
       (lower lane first), the decision unit's reads, the estimator, the
       serving writer. A lower request waits and is never lost. Requests
       that reach one group in different cycles are served in that order.
   * - A serving row against a PRB's RE 0
     - A row whose last beat is taken at least 100 ``clk`` cycles before the
       PRB's RE 0 is accepted applies from that symbol on. A row taken later,
       but before that RE 0 is accepted, applies from that symbol or from the
       PRB's next one, and which of the two is free. A row taken after the
       RE 0 is accepted may still apply to that symbol. All twelve REs of the
       PRB in one symbol use the same row.
   * - A pilot update of the estimator against a lane's read of the same row
     - A lane holds a PRB's RE 0 until every pilot of that PRB that it has
       passed to the estimator has been written, so a symbol always uses the
       channel that includes all earlier pilots. Pilots of the same symbol
       take effect from the next symbol.
   * - The decision unit's read of a row against a lane's write of the next
       window to the same PRB
     - A lane holds the RE 0 of a PRB whose completed row the decision unit
       has not yet read. The decision unit reads the metric row and the
       interferer row together and keeps the channel with the beat, so a
       later window's pilots cannot change a beat that is still waiting.
   * - Rows completed by different lanes out of stream order
     - The decision unit takes rows in stream order, as the ingress queued
       them, so group closing does not depend on which lane finishes first.
   * - A configuration packet during a carrier's window
     - It is held as pending and applies from the carrier's next window.
