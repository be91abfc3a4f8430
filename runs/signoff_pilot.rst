Sign-off of the netlist of the pilot path change
================================================

``make signoff`` rebuilt A0 from a clean build folder on commit 975e7fb:
synthesis of the RTL frozen at be70595 (84,215 cells), the flow to GDS, the
project's own checks, then the whole sign-off run signoff-975e7fb at
``-j 8``. The project's checks passed: reset known on the RTL and the
synthesized netlist (7 of 7 each), the scan flush of all 16 chains, the
floorplan check (15 items, utilization 62.1%, SLVT 31.0%) and the bump
sources.

The whole run stopped after 50 minutes, when the disk filled with the build
folders of earlier trials::

    ERROR gatesim  error final/build: make exited with 2 ... Vbench_vm_classes_Slow_3.o
    ERROR mutants  error run: signoff itself failed (OSError(28, 'No space left on device'))
    ERROR drc      error run: deck.drc stopped early

By then it had passed lock, size, structure, design, equiv (1,321 s), bench
(all 12 runs), coverage and crossings. Once the disk was cleared, the
checks that had not reported ran on the same database with ``--only``, each
into its own folder: so-timing (slack, electrical, clocks, sdc,
constrained, exceptions, parasitics, corners), so-layout (lvs, placement,
macros, grid, routing, rtl), so-drc, so-power (power, ir) and so-function
(gatesim, mutants). A flow stage that a later trial started in the same
build folder rewrote the placed database (3_place) before it was stopped;
the final database (6_final), which every check reads, was not touched.

Results
-------

.. list-table:: A0, database of commit 975e7fb
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup func SS -20.7 ps (26 of 42,110 ends, TNS -0.224 ns),
       ``u_product_x.partial[1][1][0]`` to ``x_level[1][7]`` in the lane;
       TT +76.4 ps, FF +94.6 ps; shift setup +5.32 ns; hold +4.6, +5.2 and
       +2.4 ps at SS, TT and FF in both modes (listed)
   * - electrical
     - fail: 6 pins over the slew limit, worst ``scan_out_buffer_14/Y``
       0.416 ns against 0.32; every port has its buffer
   * - drc
     - pass on 208 of the die's 1,040 windows, no V6 spacing marker; the
       router's own check after detailed routing has 157 markers of M9
       spacing between the VDD and VSS straps (record "Static IR drop"),
       which sign-off's routing check leaves to the deck
   * - ir
     - pass: VDD 2.12% (14.8 mV), VSS 1.82% (12.7 mV) at 86.1 mW
   * - rtl
     - pass (the restructured registers are listed as retimed)
   * - lvs, placement, macros, grid, routing, parasitics, corners,
       clocks, sdc, constrained, exceptions
     - pass
   * - gatesim
     - pass: 24 of 24 runs on the synthesized and the final netlist
   * - mutants
     - pass: 28 of 30 caught, 19 of 20 in control (1 proved equivalent);
       survivors in the lane's set-up state compare (thought equivalent,
       the state is never 5), a rank-two residual's low bit and the
       ingress's close-queue space term
   * - goals
     - judged in no part run (its figures come from the bench and layout
       checks together); the bench's figures and the die area meet them

The scan-out slew comes from the port buffers kept out of repair (record
"Port buffers"): each chain's ``scan_out`` buffer stands at the chain's
last flip-flop, so the kept net from the buffer to the pin at the centre of
the south edge carries the long wire, which repair may not buffer. Placing
the buffer at its pin, as ``scan_in``'s is, moves the wire onto the net that
repair works on. Run x11 took that change through the flow: its own setup
figure fell to -73.1 ps, on the estimator's reads of quarter 0's
interferer macro, a different draw of the same flow, while sign-off's
electrical check alone on x11's database passed all 13 items (run
so-x11-electrical). The change was not kept, since its database had not
been through the other checks and missed setup by far more; the slew stays
listed, with the fix known.

Views
-----

``make views views-check`` wrote and read back both levels' views from
this build: A0 from the final database and B0 from b0_final. Every item
passed at each corner. A0: GDS with 400 cells and the die's bounding box,
503 pins in the LEF and in each model, 116,969 cells linked, the models
within 0.5, 0.3 and 0.2 ps of the router's flat timing at SS, TT and FF
and pessimistic against OpenSTA's flat timing by up to 32.8, 23.6 and
17.6 ps. B0: GDS with 405 cells, 116,969 cells linked, the models within
0.5 ps of the router's timing at SS.

B0's part run
-------------

Run so-b0 took sign-off's slack, frozen and electrical checks on the B0
database of the same build: setup -52.0 ps at SS on 459 ends (+50.0 ps TT,
+69.2 ps FF), shift setup +5.34 ns, hold +3.5, +4.4 and +3.0 ps at SS, TT
and FF in both modes, the frozen check passed (logic, pins, pin order,
outline, clock tree), and 8 scan-out pins broke the slew limit. The other
checks of B0 were not run.
