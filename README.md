# naics: NAICS interferer-parameter blind detector

`naics` decides, for every PRB of every carrier of an LTE or NR handset modem,
whether the neighbour cell named by network assistance interferes, and with
which rank, precoder and modulation (25 hypotheses), and passes the decision
and the interferer channel to the reduced-ML detector. It is one flat ASAP7
block with 32 SRAMs, built for 1.35 GHz (A0) and raised to 1.41 GHz by
timing ECO rounds (B0).

![Placed layout: macros in north and south bands, the lane, estimator and decision cells in the middle band](doc/placed.png)

The picture is the placed layout of run layout-0ad52b5, made by `make
picture`; [doc/routed.png](doc/routed.png) shows the same layout routed.

Neither level is signed off. The whole sign-off run signoff-0ad52b5, on the
database that `make signoff` rebuilt from a clean build folder at commit
`0ad52b5`, gave no verdict within this session: after 3 h 30 min its DRC had
done 94 of 208 windows, and the VSS drop and the clocks, sdc, constrained,
exceptions, macros, routing and goals checks had not reported. It had
already failed electrical, slack (one shift-mode hold end), rtl (registers
that synthesis at 715 ps restructured, since listed as retimed) and gatesim,
coverage and mutants (the failing pilot_end run, since listed). The RTL is
frozen again at commit `1f36c88` (a clock gate for each SRAM, and the
sweep's zero data forced in each quarter). The figures below come from that
run and its layout unless a row names another run; the runs are in
[runs/README.rst](runs/README.rst), this run's results in its record "Sign-off
of the refrozen netlist".

## Targets and results

| Target | Specification | A0 (1.35 GHz) | B0 (1.41 GHz) |
|---|---|---|---|
| main clock | 740.7 ps (A0), 709.2 ps (B0) | setup met: +0.9 ps SS, +84.4 ps TT, +118.7 ps FF (functional); shift +5,361 ps at SS. The flow's own extracted figure: -2.3 ps | -25.4 ps setup at SS after three ECO rounds (b0-e5, sign-off's slack check) |
| hold | at least 0 at SS and FF | +18.0 ps SS, +15.2 ps TT, +7.3 ps FF (functional); shift +18.0, +9.4 and -4.9 ps (one end missing at FF) | +0.8 ps func FF; -5.2 ps shift FF (b0-e5) |
| ECO changes | at most 4% changed, 2% moved | - | 1,684 changed (1.49%), 294 moved (0.26%) of 113,135 (b0-e5) |
| cells | about 88,000 | 83,488 synthesized (sign-off counts 83,199), 113,103 routed | 113,103 (no cell added) |
| lanes | 1 to 5 | 1 | 1 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125; 104 in windows of one symbol with one PRB | as A0 |
| latency | at most 36 + k cycles | 35 + k; 49 + k for groups that end on a pilot RE (a miss) | as A0 |
| full-rate queueing bound | 124 + k cycles | 124 + k | as A0 |
| SRAMs | 32 | 32 | 32 |
| SLVT share | at most 32% | 31.0% placed, 29.0% routed | 30.1% (b0-e5) |
| outline | 1.6:1, die at most 100,124 um2 | die 399.600 x 250.560 um (1.595:1, 100,124 um2), starting utilization 62.1% | as A0 |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 |
| router DRC | none | 0 markers | 0 markers |
| DRC deck | no rule beyond a stock block's | not finished: no V6 spacing marker in the 94 of 208 windows done (5,948 in signoff-81e7541) | not run |
| power | no target (the workload's activity) | 86.9 mW in the IR analysis (201 mW before the SRAM clock gates); the SRAM figures rest on typical-only models | not run |
| static IR drop | 3% per rail | VDD 3.75% (6.62% before); VSS not finished | not run |
| scan | 16 chains | 15 of 1,184 to 1,185 on clk, chain 15 of 884 on the serving domain; all 16 flushed | as A0 |
| coverage | 90% of lines and branches | not measured while the pilot_end run fails; 99.78% and 99.06% without it (bench-1f36c88) | - |
| mutants | 26 of 30, 14 of 20 in control | not drawn while the pilot_end run fails; 29 of 30 and 19 of 20 without it (mutants-1f36c88) | - |

## Closed and open

Closed in this round: the scan hop between the clocks (chain 15 holds the
serving domain alone, and the flow times the committed SDC with no
exceptions of its own); buffers on every switching port, placed before
global placement, with the port registers held by their edges; the fixed
outline; the bump model (both rails on one 50 um grid); the SRAM clock gates
and per-quarter zero data, with their design review; the V6 cut spacing in
the grid's stacks (no marker in the 94 DRC windows done); the estimator's write-back time in the
specification and runs for the latency review's L-2 and L-3; the hand-off
views with their read-back check (`make views`, `make views-check`); the B0
rounds as a make target with equivalence of every round.

Open, each with its figure in `signoff/pending`:

- shift-mode hold at FF: -4.9 ps on one crossing that shift mode times on
  one clock; the flow repairs hold in the functional mode only;
- 82 scan-enable pins over the slew limit (the flow no longer buffers the
  `scan_en` tree since it reads the committed SDC), and one port
  (`srv_tvalid`) without a buffer;
- the static drop: VDD 3.75% against 3%, VSS not yet measured; the grid at
  the macros is the fix not yet made;
- latency: groups that end on a pilot RE leave at 49 + k cycles against
  36 + k (`+test=pilot_end`); while that run fails, sign-off's coverage,
  mutant and netlist-simulation checks cannot judge the bench;
- the flow's own setup figure, -2.3 ps, against sign-off's +0.9 ps;
- B0 at 709.2 ps: -25.4 ps after three ECO rounds, and -5.2 ps of
  shift-mode hold; no whole sign-off of B0, no release;
- the DRC, the VSS drop and the remaining checks of signoff-0ad52b5, which
  did not finish in this session.

Weaknesses found and not yet closed: the mutant that ignores the close
queue's space (re_ingress, `~last_symbol` term) survives, since with 9
credits at one lane the 8-entry close queue can hold at most 7 entries; the
mutant that inverts one low bit of a rank-two residual survives, since it
moves a metric by under a hundredth of its last bit; one branch of the
estimator's row selection is not reached and is thought unreachable at one
lane, which is not proved. L-4 (the reading of "without contention") is not
confirmed by the requirements' owner. The flow repairs hold in the
functional mode only. The placement region for the serving port registers
is wider than the centre gap it is meant to hold (it also covers a macro,
where no cell can go). No simulation watches the SRAM clocks while
`scan_en` is high (design review F-4).

## The project's own checks

| Check | Command | Seen to fail on |
|---|---|---|
| outputs known after reset, four states, RTL and synthesized netlist | `make reset-known reset-known-netlist` | `make reset-known-fault`: a copy whose decision valid flags have no reset |
| scan shift through all 16 chains of the routed netlist | `make scan-flush` | `make scan-flush-fault`: a copy with chain 5 broken |
| outline, utilization, SRAMs, keep-outs, pin sides, chains, SLVT share, layers | `make floorplan-check` | `make floorplan-fault`: 17 damaged copies, one a check |
| bump sources of the IR analysis against the floorplan | `make power-sources` | `make power-sources-fault`: a floorplan without the west VSS straps |
| hand-off views read back, models' port timing against flat timing | `make views views-check` | `make views-check-fault`: a LEF without one pin and a GDS shape beyond the die |
| B0 cells changed and moved against A0 | `make b0` (scripts/eco_changes.py) | `make b0-changes-fault`: A0 with every 30th cell moved |

Latency and throughput are judged by the sign-off command's goals from the
bench's figures, so the project has no script of its own for them. The block
is one level, so sign-off timing is already flat.

## Use

The test command is `bash .ci/run`. It runs, beside each other, the sign-off
command's bench with coverage, its mutants, and the layout chain: the
project's reset checks, synthesis, the flow at full size to GDS, the flow's
setup, hold and router figures against `signoff/pending`, the early sign-off
on the placed design, sign-off's placement checks, the equivalence of the
routed netlist with the RTL, the floorplan, scan and bump-source checks and
their fault runs. It ends with a count line; the CI run of commit `61c904b` (ci-61c904b) took 47 minutes on a machine that also ran the whole sign-off, and ended "18 passed, 0 failed", with the flow's setup figure as the listed miss. `make signoff` rebuilds
A0 and runs the project's checks and the whole sign-off; `make b0` and `make
signoff-b0` do the same for B0, whose whole sign-off has not been run.
`make views` writes the hand-off views. `build/` must be a link to a folder
under `/var/cache`, made by hand.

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
| `flow/` | the layout flow, one script per stage, the B0 rounds and the views |
| `tools/` | the tools' command lines, the synthesis script, the router's hooks and the equivalence job |
| `signoff/` | the sign-off configurations of A0 and B0, the locked limits, the bump sources and the open items |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, integration notes, design review and sign-off excerpts |
| `runs/` | the table of runs, their records and the sign-off figures |
