# naics: NAICS interferer-parameter blind detector

`naics` decides, for every PRB of every carrier of an LTE or NR handset modem,
whether the neighbour cell named by network assistance interferes, and with
which rank, precoder and modulation (25 hypotheses), and passes the decision
and the interferer channel to the reduced-ML detector. It is one flat ASAP7
block with 32 SRAMs, built for 1.35 GHz (A0) and to be raised to 1.41 GHz by
timing ECO rounds (B0).

![Placed layout of commit a09c3c1: macros in north and south bands, the lane, estimator and decision cells in the middle band](doc/placed.png)

The picture is the placed layout of CI run ci-a09c3c1, made by `make
picture`; [doc/routed.png](doc/routed.png) shows the same layout routed.

The block is not signed off: no whole sign-off run has been made yet. The
figures below come from the CI run of commit `a09c3c1` (ci-a09c3c1) unless a
row names another run; the runs are described in
[runs/README.rst](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock, A0 | 1.35 GHz (740.7 ps) | setup WNS -32.8 ps placed, -107.6 ps at global route, -118.2 ps routed and extracted; hold +5.9 ps routed | ci-a09c3c1 |
| main clock, B0 | 1.41 GHz (709.2 ps) by ECO | placed WNS -64.3 ps; ECO rounds not started | ci-a09c3c1 |
| cells | about 88,000 | 80,279 synthesized, 118,525 routed | ci-a09c3c1 |
| lanes | 2 to 5 | 1 (a lane is 42,000 cells against 15,000 planned) | synth-lanes4, ci-a09c3c1 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125 | ci-a09c3c1 bench |
| latency | at most 36 cycles | 35 | ci-a09c3c1 bench |
| full-rate queueing bound | 124 + k cycles | 148 + k | ci-a09c3c1 bench |
| SRAMs | 32 | 32 | |
| SLVT share | at most 32% | 30.0% placed, 27.6% routed | ci-a09c3c1 |
| outline | 1.6:1, 62% starting utilization | 1.602:1, 61.95%; die 401.328 x 250.560 um | ci-a09c3c1 |
| signal layers | M1 to M7 | M1 to M7 | floorplan check |
| router DRC | none | 0 markers | ci-a09c3c1 |
| static IR drop | 3% per rail | not measured by sign-off; the flow's estimate is 11.7% | route-run14 |
| scan | 16 chains | 16 chains stitched by location | floorplan check |

## Closed and open

Closed: the specification, the interface and the design review; the
reference model; the RTL of every unit; the top-level testbench with twelve
runs, eleven of which pass; synthesis, constraints for both modes and the
sign-off configuration; the flow at full size to a routed database, GDS and
picture, with no router marker; the early sign-off of constraints and taps,
sign-off's placement, macro and grid checks on the placed design, the
equivalence of the placed netlist with the RTL, and the floorplan and scan
check in CI.

Open, with the misses listed in `signoff/pending`:

- the full-rate queueing run at one lane (148 + k against 124 + k), which
  also keeps the coverage and mutant checks from running;
- setup slack after routing, led by the `dec_tready` paths;
- a whole sign-off run, the static drop, coverage and mutants;
- the lane count, below the accepted range because of the lane's size;
- RTL freeze and the B0 ECO rounds.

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
