Scan shift: hold and the scan-enable tree
=========================================

Run signoff-0ad52b5 failed two items in the shift mode and one electrical
class that comes from it::

    slack hold/shift/FF: -0.00494 ns, u_srv_ingress.u_fifo.write_gray[0]$_DFFE_PP_/QN
        to u_srv_ingress.u_fifo.u_write_pointer_sync.meta[0]$_DFF_P_/D
    electrical slew/func/SS: 82 pins over; worst
        g_lane[0].u_lane.u_engine.u_accumulator.u_gate_window.u_cell/SE 0.491 ns (at most 0.32)
    electrical slew/shift/SS: 82 pins over (the same pins)

Both have one cause. The flow read only the functional SDC. There the Gray
write pointer of the serving FIFO crosses into ``clk`` with no hold check,
while the shift mode clocks both domains from ``clk`` and checks it. And the
functional SDC holds ``scan_en`` at 0 by case analysis, so the timer gives
the whole ``scan_en`` net no slew at all: the flow's own report on the
routed database showed no slew on an ``SE`` pin with the case analysis in
place and 72 pins over the limit without it (worst 0.503 ns). Repair never
saw the tree. Sign-off judges slew in both modes whatever the case analysis.

Fix: a stage ``5_4_shift`` (flow/shift.tcl) between the routed repair and
the final stage. It reads the shift SDC, lifts the case analysis on
``scan_en`` (the one constraint that the flow changes, listed in the flow's
settings), runs the electrical repair, routes the changed nets, and pads the
ends that miss the hold margin of 5 ps with delay cells.

On the database of layout-0ad52b5 the stage found 5 nets of the scan-enable
tree over the slew limit (5 buffers added, 4 cells resized) and one end
short of hold (flow's figure -0.6 ps before, +7.8 ps after, one delay cell),
and left no slew or capacitance miss with ``scan_en`` free. In run x8, the
whole flow with the changes of record "Functional setup at the slow corner",
the stage read shift hold at -6.7 ps, resized or added 17 cells on the
scan-enable tree, padded 4 ends and ended at +5.1 ps.

Sign-off's figures for the new stage are in the runs table and the README
once a whole run has read them; the rows stay in signoff/pending until then.
