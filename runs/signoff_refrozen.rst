Sign-off of the refrozen netlist
================================

``make signoff`` rebuilt the A0 database from a clean build folder: the
synthesized netlist of commit 55bb845 matched that of trial e5 byte for
byte, and every stage of the flow repeated e5's figures (layout-0ad52b5).
The project's own checks passed on it: the four-state reset check on the RTL
and the netlist (7 of 7 each), the scan flush of all 16 chains of the routed
netlist (15 of 1,184 to 1,185 flip-flops, chain 15 of 884), the floorplan
check (utilization 62.1%, outline 1.595:1) and the bump sources. The
sign-off command then ran on the files of commit 0ad52b5, which differ from
55bb845 only in the specification's text (run signoff-0ad52b5, ``-j 4``).

The run had not ended when this record was written: after 3 h 30 min its
DRC had finished 94 of 208 windows, the static drop of VSS was still being
computed, and the checks clocks, sdc, constrained, exceptions, macros,
routing and goals had not reported. What it had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, lvs, equiv, placement, grid, crossings, power, parasitics, corners
     - pass (size: 83,199 cells)
   * - frozen, rebuilt, antenna
     - not applicable
   * - slack
     - functional setup met at every corner: +0.9 ps SS, +84.4 ps TT,
       +118.7 ps FF (worst at SS: ``u_product_x.partial[0][0][12]`` to
       ``x_level[0][6]`` in the lane); functional hold +18.0, +15.2 and
       +7.3 ps; shift setup +5,361 ps at SS; shift hold +18.0 ps SS,
       +9.4 ps TT and **-4.9 ps FF** (``u_fifo.write_gray[0]`` to the
       first stage of its synchronizer on ``clk``, one end)
   * - electrical
     - **fail**: 82 scan-enable pins over the 0.32 ns slew limit at SS
       (worst 0.491 ns), and one port without a buffer (``srv_tvalid``)
   * - bench
     - open: 15 of 16 items; ``test=pilot_end`` fails (49 + k against
       36 + k), listed
   * - coverage, mutants
     - error: neither can judge while ``test=pilot_end`` fails; the pending
       rows for them were added after the run had started
   * - gatesim
     - fail: ``test=pilot_end`` on the synthesized and the routed netlist,
       22 of 24 items pass
   * - rtl
     - **fail**: 446 of 16,311 registers unmatched by next state, in the
       lane's arithmetic units and the decision sums, which synthesis at
       715 ps restructured; they are now listed under ``[[retimed]]``, and
       the check has not been run again
   * - power
     - the analysis read 86.9 mW in the IR run (201 mW before the SRAM
       clock gates); each 256x256 macro draws 0.18 mW (3.77 mW before)
   * - ir
     - VDD **3.75%** (26.2 mV) against 3% (6.62% before); VSS not finished
   * - drc
     - not finished; no ``V6.S.1-2-3`` marker in the 94 windows done

Causes and next steps
---------------------

- The scan-enable slew: the flow used to free ``scan_en`` from its case
  analysis, and repair then buffered its tree. Reading the committed SDC as
  sign-off does, repair sees a constant net and leaves it. The flow needs a
  step of its own that buffers the ``scan_en`` tree, listed as a setting
  beside its reason.
- Shift hold: the flow repairs hold in the functional mode only. The one end
  missing is a crossing that shift mode times on one clock; a routed hold
  step in the shift mode's constraints is the fix.
- ``srv_tvalid`` lost its port buffer in repair.
- The drop: VDD fell from 6.62% to 3.75% with the SRAM clock gates and the
  bump model; the grid at the macros (via stacks and straps from M9 down to
  the macros' supply pins) is the part of the fix not yet made.
- The latency miss of groups that end on a pilot needs an RTL change in the
  lane's pilot pacing.
