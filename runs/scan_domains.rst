Scan hops across clock domains
==============================

Run signoff-81e7541 gave its worst functional setup on a scan hop, not on a
functional path::

    Startpoint: u_ich_estimator.g_engine[0].write_terms[42]$_DFFE_PP_ (clk)
    Endpoint:   u_srv_ingress.u_fifo.memory[3][129]$_DFFE_PP_ (srv_clk)
    slack -0.4999 (SS), -0.3697 (TT), -0.2941 (FF)

The chains were stitched by location, and the serving domain's 884
flip-flops sat in the middle of chain 8, so that chain had a ``clk`` to
``srv_clk`` hop and a ``srv_clk`` to ``clk`` hop. Sign-off times the scan
inputs in the functional mode, where the two clocks are asynchronous. The
flow did not see these paths: its ``read_constraints`` added false paths
through every scan input between the two clocks and freed ``scan_en``,
neither of which the committed SDC has, so the flow optimized against
constraints that sign-off does not use. A bounded false path on the hops was
tried earlier and refused by the early sign-off check (a crossing must keep
a bound, and the exception matched no path once the chains moved).

Fix, at the stitching: chain 15 now holds the serving domain's flip-flops
alone and chains 0 to 14 the ``clk`` domain's in equal shares, so no hop
joins the two clocks. The functional SDC times ``scan_in[15]`` and
``scan_out[15]`` on ``srv_clk`` and the other scan ports on ``clk``; the
shift SDC is unchanged, since both domains shift on ``clk``. The flow's own
exceptions are gone and it reads the committed SDC as sign-off does. The
floorplan check takes 15 chains of equal length and a shorter chain 15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (81e7541)
     - After (71d7584)
   * - chains
     - 16 of 1,163 to 1,164 (serving flip-flops inside chain 8)
     - 15 of 1,184 to 1,185 on ``clk`` (17,771 flip-flops), chain 15 of 884
       on ``srv_clk``
   * - worst scan-hop setup, func SS
     - -499.9 ps
     - no hop between the clocks; functional setup met at every corner,
       +0.9 ps at SS on a lane path (run signoff-0ad52b5)
   * - exceptions the flow added to the SDC
     - false paths through every scan input between the clocks, ``scan_en``
       freed
     - none
