Integration notes
=================

These notes are for the chip team that places ``naics`` in the demodulation
cluster. The port fields are in the interface specification and the function
in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.35 GHz (A0), 1.41 GHz (B0)
     - enters at the centre of the south edge
   * - ``srv_clk``
     - 1.0 GHz
     - asynchronous to ``clk``, enters at the centre of the north edge
   * - shift clock
     - 100 MHz on ``clk``
     - with ``scan_mode`` high the serving domain also runs on ``clk``

Both resets are active low and asynchronous at the port. The block
synchronizes their assertion and their release into every domain that they
reset, so the ready and valid outputs change only at an edge of their own
clock. Hold each reset low for at least eight cycles of the slower clock.
After ``rst_n`` the block clears its memories for 256 cycles of ``clk`` with
``re_tready`` and ``srv_tready`` low. The configuration of every carrier and
every serving row that is to be used must then be sent again.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - External delay, in and out
   * - ``re_*``
     - west
     - 45% of the ``clk`` period
   * - ``srv_*``
     - north
     - 40% of the ``srv_clk`` period
   * - ``dec_*``
     - east
     - 65% of the ``clk`` period
   * - other ports
     - south
     - 40% of the ``clk`` period

Budgets count from the mean clock arrival at the block's registers, not from
the clock port. The chip's clock tree must therefore deliver ``clk`` to the
block's clock pin with the insertion delay of the block's tree accounted for.
At ``dec_*`` about a third of the cycle is left inside the block. The outputs
come from two entries at the east edge through one multiplexer, and
``dec_tready`` reaches only the entries' valid flags and the read pointer
with its eight copies, eleven flip-flops in all.

Latency and throughput
----------------------

A group's k-th decision beat leaves within 36 + k cycles of ``clk`` after the
last RE of the group's last PRB is accepted, when the PRB's REs arrive no
faster than one per eight cycles and ``dec_tready`` is high. When a PRB's REs
arrive back to back, they queue at one lane, and the bound becomes 124 + k
cycles. With N PRBs in a symbol each lane takes
``125 N / (LANES ceil(N / LANES))`` REs per 1,000 cycles. The whole block
therefore takes up to 500 REs per 1,000 cycles at four lanes, and keeping N a
multiple of four avoids idle lanes.

Use
---

Send each carrier's configuration packet before its first window, and again
whenever a value changes: the packet applies from the carrier's next window.
Lay out the carriers' PRB ranges in the 1,024-PRB space with each carrier's
base PRB in its configuration, so that groups are counted from that base.
Send a PRB's serving row at least 100 cycles of ``clk`` before the RE 0 of
the symbol in which it is to be used.
