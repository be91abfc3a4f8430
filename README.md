# naics: NAICS interferer-parameter blind detector

`naics` decides, for every PRB of every carrier of an LTE or NR handset modem,
whether the neighbour cell named by network assistance interferes, and with
which rank, precoder and modulation (25 hypotheses), and passes the decision
and the interferer channel to the reduced-ML detector. It is one flat ASAP7
block with 32 SRAMs, built for 1.35 GHz (A0) and to be raised to 1.41 GHz by
timing ECO rounds (B0).

![Placed layout of the frozen netlist: macros in north and south bands, the lane, estimator and decision cells in the middle band](doc/placed.png)

The picture is the placed layout of run layout-81e7541, made by `make
picture`; [doc/routed.png](doc/routed.png) shows the same layout routed.

The block is not signed off: the whole sign-off run signoff-81e7541 ended in
SIGNOFF FAIL, with 23 checks passed, drc, electrical and goals failed, and
the static drop and setup slack open. The RTL is frozen at commit `649e3ec`.
The figures below come from the layout of commit `81e7541` (run
layout-81e7541, the database that signoff-81e7541 read) unless a row names
another run; the runs are described in [runs/README.rst](runs/README.rst),
and the sign-off run's failing lines in its record there.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock, A0 | 1.35 GHz (740.7 ps) | setup -499.9 ps at SS on a scan hop timed as a functional crossing; functional paths -81.2 ps at SS (592 ends), met at TT and FF; the flow's extracted figure -83.0 ps | signoff-81e7541, layout-81e7541 |
| hold | at least 0 at SS and FF | +22.6 ps SS, +6.6 ps FF (functional); +1.6 ps FF (shift) | signoff-81e7541 |
| main clock, B0 | 1.41 GHz (709.2 ps) by ECO | placed WNS -48.6 ps; ECO rounds not started | layout-81e7541 |
| cells | about 88,000 | 83,145 synthesized, 108,833 routed | layout-81e7541 |
| lanes | 2 to 5 | 1 (a lane is 44,000 cells against 15,000 planned) | synth-lanes4, layout-81e7541 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125 | signoff-81e7541 bench |
| latency | at most 36 cycles | 35 | signoff-81e7541 bench |
| full-rate queueing bound | 124 + k cycles | 124 + k | signoff-81e7541 bench |
| SRAMs | 32 | 32 | |
| SLVT share | at most 32% | 31.0% placed, 28.8% routed | layout-81e7541 |
| outline | 1.6:1, 62% starting utilization | 1.595:1, 61.90%; die 399.600 x 250.560 um, core 395.280 x 246.240 um | layout-81e7541 |
| signal layers | M1 to M7 | M1 to M7 | floorplan check |
| router DRC | none | 0 markers | layout-81e7541 |
| DRC deck | no rule beyond a stock block's | 5,948 V6 spacing markers in the grid's via stacks | signoff-81e7541 |
| power | no target (the workload's activity) | 201 mW at TT, 168 mW of it the SRAMs' Liberty figures | signoff-81e7541 |
| static IR drop | 3% per rail | VDD 6.62%, VSS 10.36%, worst at one SRAM in the south-west corner; rows near 2% | signoff-81e7541 |
| scan | 16 chains | 16 chains of 1,186 flip-flops, flushed | scan flush on layout-81e7541 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.0% of branches, no exclusion (99.5% and 98.6% before the last bench cases, signoff-81e7541) | ci-0606be7 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (27 and 18 before the last bench cases, signoff-81e7541) | ci-0606be7 |

## Closed and open

Closed: the specification, the interface, the design review and its latency
review; the reference model; the RTL, frozen at `649e3ec`; the top-level
testbench, all twelve runs passing; synthesis, constraints for both modes
and the sign-off configuration; the flow at full size to a routed database,
GDS and picture with no router marker, with a routed repair stage; the
project's own checks below, each seen to fail on a damaged input; a whole
sign-off run in both modes.

Open, each with its figure in `signoff/pending`:

- setup at 740.7 ps: a scan hop into the serving FIFO timed as a functional
  crossing (-499.9 ps at SS), and functional paths across the core up to
  -81.2 ps at SS; the B0 ECO rounds have not started;
- the static drop: VDD 6.62%, VSS 10.36% against 3%;
- 5,948 V6 spacing markers in the supply grid's via stacks;
- 322 ports with no buffer; buffers added at placement cost 77 ps of setup;
- the lane count, 1, below the accepted 2 to 5, because of the lane's size.

Weaknesses found and not yet closed: the mutant that ignores the close
queue's space (re_ingress, `~last_symbol` term) survives, since with 9
credits at one lane the 8-entry close queue can hold at most 7 entries; the
mutant that inverts one low bit of a rank-two residual survives, since it
moves a metric by under a hundredth of its last bit; one branch of the
estimator's row selection (held write of six cycles or more) is not reached
and is thought unreachable at one lane, which is not proved. The latency
review's items L-2 and L-3 have no run, and L-4 (the reading of "without
contention") is not confirmed by the requirements' owner.

## The project's own checks

| Check | Command | Seen to fail on |
|---|---|---|
| outputs known after reset, four states, RTL and synthesized netlist | `make reset-known reset-known-netlist` | `make reset-known-fault`: a copy whose decision valid flags have no reset |
| scan shift through all 16 chains of the routed netlist | `make scan-flush` | `make scan-flush-fault`: a copy with chain 5 broken |
| outline, utilization, SRAMs, keep-outs, pin sides, chains, SLVT share, layers | `make floorplan-check` | `make floorplan-fault`: 17 damaged copies, one a check |
| bump sources of the IR analysis against the floorplan | `make power-sources` | a floorplan whose straps miss a bump |

Latency and throughput are judged by the sign-off command's goals from the
bench's figures, so the project has no script of its own for them. The block
is one level, so sign-off timing is already flat.

## Use

The test command is `bash .ci/run`. The CI run of commit `0606be7`
(ci-0606be7) took 37 minutes and ended "18 passed, 0 failed", with the
flow's setup figure as the listed miss. It runs, beside each other, the
sign-off command's bench, coverage and mutant checks, and the layout chain: the
project's reset checks, synthesis, the flow at full size to GDS, the flow's
setup, hold and router figures against `signoff/pending`, the early sign-off
on the placed design, sign-off's placement checks, the equivalence of the
routed netlist with the RTL, the floorplan, scan and bump-source checks and
their fault runs. It ends with a count line. `make signoff` runs the whole
sign-off. `build/` must be a link to a folder under `/var/cache`, made by
hand.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, KLayout, Verilator 5, Python 3 and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools and their versions are named in
[tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench, the reset check and the scan flush bench |
| `tests/cases/` | the damaged input of the reset check's fault run |
| `constraints/` | constraints for the functional and shift modes |
| `flow/` | the layout flow, one script per stage |
| `tools/` | the tools' command lines, the synthesis script, the router's hooks and the equivalence job |
| `signoff/` | the sign-off configuration, the locked limits, the bump sources and the open items |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, integration notes, design review and sign-off excerpts |
| `runs/` | the table of runs, their records and the sign-off figures |
