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
