# naics: NAICS interferer-parameter blind detector

`naics` decides, for every PRB of every carrier of an LTE or NR handset modem,
whether the neighbour cell named by network assistance interferes, and with
which rank, precoder and modulation (25 hypotheses), and passes the decision
and the interferer channel to the reduced-ML detector. It is one flat ASAP7
block with 32 SRAMs, built for 1.35 GHz (A0) and to be raised to 1.41 GHz by
timing ECO rounds (B0).

![Placed layout of commit 7ff7643: macros in north and south bands, the lane, estimator and decision cells in the middle band](doc/placed.png)

The picture is the placed layout of run layout-7ff7643, made by `make
picture`.

The block is not signed off. The figures below come from commit `7ff7643`
unless a row names another run; the runs are described in
[runs/README.rst](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock, A0 | 1.35 GHz (740.7 ps) | placed WNS -96.2 ps, at global route -299.5 ps | layout-7ff7643 |
| main clock, B0 | 1.41 GHz (709.2 ps) by ECO | placed WNS -127.7 ps; ECO rounds not started | layout-7ff7643 |
| cells | about 88,000 | 80,279 synthesized | synth-7ff7643 |
| lanes | 2 to 5 | 1 (a lane is 42,000 cells against 15,000 planned) | synth-lanes4, synth-7ff7643 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125 | bench at 7ff7643 |
| latency | at most 36 cycles | 35 | bench at 7ff7643 |
| full-rate queueing bound | 124 + k cycles | 148 + k | bench at 7ff7643 |
| SRAMs | 32 | 32 | |
| SLVT share | at most 32% | 30.0% placed, 28.6% at global route | layout-7ff7643 |
| outline | 1.6:1, 62% starting utilization | 1.593:1, 61.92% | place-lanes1 |
| signal layers | M1 to M7 | M1 to M7 | floorplan check |
| static IR drop | 3% per rail | not yet measured by sign-off | |
| scan | 16 chains | 16 chains stitched by location | floorplan check |

## Closed and open

Closed: the specification, the interface and the design review; the
reference model; the RTL of every unit; the top-level testbench with twelve
runs, eleven of which pass; synthesis, constraints for both modes and the
sign-off configuration; the flow from floorplan to global routing at full
size; the early sign-off of constraints and taps, sign-off's placement,
macro and grid checks on the placed design, the equivalence of the placed
netlist with the RTL, and the floorplan and scan check in CI.

Open, each listed in `signoff/pending` with its figure:

- the full-rate queueing run at one lane;
- setup slack: the lane's engine misses 740.7 ps by 96 ps at placement, and
  wires add more at global route;
- detailed routing, which stops in its hold rounds, so there is no routed
  database, GDS or whole sign-off run yet;
- the lane count, below the accepted range because of the lane's size;
- the B0 ECO rounds.

## Use

The test command is `bash .ci/run`. It runs the sign-off command's bench
check, synthesis, the flow at full size as far as it goes, the early
sign-off on the placed design, the equivalence check and the floorplan
check, and ends with a count line. `make signoff` runs the whole sign-off.
`build/` must be a link to a folder under `/var/cache`, made by hand.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, KLayout, Verilator 5, Python 3 and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools and their versions are named in
[tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench |
| `constraints/` | constraints for the functional and shift modes |
| `flow/` | the layout flow, one script per stage |
| `tools/` | the tools' command lines, the synthesis script and the equivalence job |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and their records |
