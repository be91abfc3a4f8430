Port buffers
============

Run signoff-81e7541 failed sign-off's electrical item ``port_buffers``::

    port_buffers fail 322 ports meet logic with no buffer or pad between:
    dec_tdata[0], dec_tdata[100], dec_tdata[101], dec_tdata[102],
    dec_tdata[103] and 317 more

The flow had no buffer step for the ports. An earlier trial (layout-k) put
buffers on every port after global placement, and routed setup fell from
-83.0 ps to -159.8 ps, so they were left out. The buffers then arrived after
the placer had settled the port registers, and repair had to work around
cells that the placer had never seen.

Fix: the ports are buffered before global placement, so that the placer and
every repair see the buffers (204 input and 213 output buffers on the
one-lane netlist); the scan ports, which get their logic only when the
chains are stitched, get a buffer at their pin then. The registers within
two cells of a ``re_t*``, ``srv_t*`` or ``dec_t*`` pin are held in a region
by their edge during placement (136 by the west edge, 66 in the centre gap
below the serving pins, 226 by the east edge in layout-0ad52b5): 20 um deep
along the west and east edges, and the gap's rows at the north edge.

Trial m4 added the regions to m3's flow and kept placed setup within 1 ps
of met (+0.7 ps); the runs after it (m5 to e5, record "Functional setup at
the slow corner") all carry the buffers and the regions, and e5 reached
-2.3 ps routed. The region at the north edge is computed from the pins'
span, which is a little wider than the centre gap, so its box also covers
the quarter-2 interferer macro beside the gap; cells cannot be placed there,
so only the gap's rows take the registers, as intended, but the box is wider
than it needs to be.

Result: run signoff-0ad52b5 found one port without a buffer, against 322
before::

    port_buffers: 1 ports meet logic with no buffer or pad between: srv_tvalid

Its buffer from the step before global placement did not survive repair;
the cause has not been traced. Functional setup met at every corner in the
same run (+0.9 ps at SS), so the buffers cost no routed setup there.

The lost buffer was traced in run x3. The database after placement already
showed ``srv_tvalid`` driving logic directly (``remap37060 AND2x2`` and
``u_srv_ingress._1835_``): the timing-driven placement's own repair had
removed the buffer before the chains were stitched. The net from each port
to its one buffer is now marked dont-touch right after the buffers are
inserted, before global placement, and again when each later stage that
repairs loads its database (the scan ports once their chains are stitched);
the buffer itself can still be resized. In run x8 the mark held 496 port
nets, and ``srv_tvalid`` kept its buffer through every stage.

Scan-out slew
-------------

Run so-timing on the database of commit 975e7fb failed sign-off's
electrical check on six pins::

    slew: scan_out_buffer_14/Y 0.416 ns (at most 0.32), and five more scan_out buffers

Each chain's ``scan_out`` buffer stands at the chain's last flip-flop, so
the port net, which every stage kept out of repair, carries the long wire
from there to the pin on the south edge. Placing the buffer at its pin
(run x11) moved the wire onto a net that repair works on and passed the
electrical check alone, but that flow's setup figure fell to -73.1 ps, a
different draw of the placement.

Fix (commit fc607cd, flow/shift.tcl): the functional stages still keep the
scan-out port nets, so placement and the functional repairs are those of
the kept nets; the shift stage alone releases them before its electrical
repair, which buffers the long ones on their way to the pin, and then
marks the new port nets kept again. No stage before it changes.

.. list-table:: Scan-out slews
   :header-rows: 1

   * - Run
     - Before the shift stage
     - After the shift stage
     - Flow's setup, routed
   * - so-timing (database of commit 975e7fb)
     - -
     - 6 pins over 0.32 ns in sign-off's check, worst 0.416 ns
     - -25.7 ps
   * - x11 (buffer at the pin)
     - -
     - none in sign-off's check (so-x11-electrical)
     - -73.1 ps
   * - layout-fc607cd
     - 5 pins over 0.32 ns in the flow's report, worst
       ``scan_out_buffer_0/Y`` 0.396 ns
     - none in the flow's report; the stage found 12 slew misses, added 7
       buffers and resized 9 cells, and padded 5 hold ends
     - -23.5 ps

Sign-off's electrical figures for layout-fc607cd's database are in the runs
table under its whole sign-off.
