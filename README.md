# naics: NAICS interferer-parameter blind detector

`naics` decides, for every PRB of every carrier of an LTE or NR handset modem,
whether the neighbour cell named by network assistance interferes, and with
which rank, precoder and modulation (25 hypotheses), and passes the decision
and the interferer channel to the reduced-ML detector. It is one flat ASAP7
block with 32 SRAMs, built for 1.35 GHz (A0) and raised to 1.41 GHz by
timing ECO rounds (B0).

![Placed layout: macros in north and south bands, the lane, estimator and decision cells in the middle band](doc/placed.png)

The picture is the placed layout of the A0 database of commit `7acd7a5`
(run ci-7acd7a5), made by `make picture`; [doc/routed.png](doc/routed.png)
shows it routed.

Neither level is signed off. The RTL was frozen again at `1bc0779` with
three latency mends (a lane keeps up with one PRB per symbol, pilots no
longer wait for a sequence generator, a group whose last PRB position is
absent closes at the next group's first RE), and every bench case of the
latency requirement now meets its bound (runs/latency_mends.rst). Its A0
database is built by the flow of `7acd7a5` (run ci-7acd7a5: setup -39.4 ps
in the flow's own timer, listed, hold +5.1 ps, no router marker). The
whole sign-off of both levels of that database had not finished when these
figures were written: the sign-off, B0 and layout figures in the table
below, but for the latency, throughput and picture rows, still come from
commit `cf9bcdb` (the RTL frozen at `be70595`), built from an empty build folder with the
steps of `make signoff` (runs/signoff_release.rst). A0's whole sign-off run,
signoff-cf9bcdb, ended SIGNOFF OPEN: 28 checks passed, and functional
setup at SS stays open at -14.1 ps on 47 ends, listed in `signoff/pending`
after the attempts named below. Every other check passed, among them DRC,
IR drop, electrical, hold in both modes, LVS, the gate-level runs, the
mutants and the record. B0 was built by three ECO rounds on that database
(run b0-cf9bcdb), and its whole sign-off run, signoff-b0-cf9bcdb, ended
SIGNOFF OPEN: 28 checks passed, among them frozen, the change goals,
power and IR at 709.2 ps, and setup at 709.2 ps stays open at -45.9 ps on
637 ends, listed. Release 1.0 is tagged `v1.0` on the commit that holds
these records, without the sign-off command's `--release` run, which
needs SIGNOFF PASS; the runs are in [runs/README.rst](runs/README.rst).

## Targets and results

| Target | Specification | A0 (1.35 GHz), run signoff-cf9bcdb | B0 (1.41 GHz), run signoff-b0-cf9bcdb |
|---|---|---|---|
| main clock | 740.7 ps (A0), 709.2 ps (B0) | setup -14.1 ps at SS (47 ends, TNS -0.251 ns, listed), +76.9 ps TT, +110.4 ps FF (functional); shift +5.34 ns at SS. The flow's own figure: -23.5 ps | setup -45.9 ps at SS after three ECO rounds (637 ends, TNS -8.38 ns, listed), +48.7 ps TT, +94.9 ps FF (functional); shift +5.34 ns at SS. The flow's figure: -52.9 ps |
| hold | at least 0 at SS and FF | +8.8 ps SS, +8.3 ps TT, +4.2 ps FF, in both modes | +8.9 ps SS, +7.5 ps TT, +3.4 ps FF, in both modes |
| ECO changes | at most 4% changed, 2% moved | - | 2,590 changed (2.19%), 1,057 moved (0.89%) of 118,161 instances (run b0-cf9bcdb; sign-off's goals passed: 3,647 changed as it counts them, a resized and moved cell twice) |
| cells | about 88,000 | 84,215 synthesized (sign-off's size check counts 83,991), 118,129 routed | 118,129 (no cell added) |
| lanes | 1 to 5 | 1 | 1 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125 with any number of PRBs in a symbol, in windows of every length and with pilots at any RE; with one PRB in one-symbol windows at the full rate 126, ending on a pilot at RE 11 or not (`+test=single_prb`); NR DMRS pilots in every RE of two PRBs 125 (`+test=pilot_wait`) | as A0 |
| latency | at most 36 + k cycles | 35 + k (`+test=latency`); 36 + k for groups that end on a pilot RE (no margin; `+test=pilot_end`, `+test=pilot_wait`); one PRB per symbol at one RE per eight cycles 34 + k, 35 + k with a pilot at RE 11 (`+test=pacing`); a group whose last PRB position is absent 35 + k (`+test=partial_close`) | as A0 |
| full-rate queueing bound | 124 + k cycles | 124 + k (`+test=full_rate`, no margin); 117 + k for one PRB per one-symbol window (`+test=pacing`) | as A0 |
| SRAMs | 32 | 32 | 32 |
| SLVT share | at most 32% | 31.0% placed and routed | 31.0% |
| outline | 1.6:1, die at most 100,124 um2 | die 399.600 x 250.560 um (1.595:1, 100,124 um2), starting utilization 62.1% | as A0 |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 |
| router DRC | none | 0 markers | 0 markers |
| DRC deck | no rule beyond a stock block's | passed on 208 of 1,040 windows | passed on 208 of 1,040 windows |
| power | no target (the workload's activity) | 86.4 mW at TT, 53.3 mW of it in the SRAMs (typical-only models) | 88.4 mW at TT at 709.2 ps, 53.4 mW of it in the SRAMs |
| static IR drop | 3% per rail | VDD 2.04% (14.3 mV), VSS 1.84% (12.9 mV) | VDD 2.17% (15.2 mV), VSS 1.94% (13.6 mV) |
| electrical | slew, capacitance, port buffers | passed, 13 of 13; every port buffered | passed, 13 of 13 |
| scan | 16 chains | 15 of 1,187 to 1,188 on clk, chain 15 of 884 on the serving domain; all 16 flushed | all 16 flushed on the B0 database |
| coverage | 90% of lines and branches | 99.26% and 98.63% | 99.26% and 98.63% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control | 28 of 30, 19 of 20 in control |

## Closed and open

Closed in this round, on commit `cf9bcdb`:

- the whole sign-off of A0 on a database rebuilt from an empty build
  folder (signoff-cf9bcdb), with the record check passing on the figures
  that run so-record-a0 had written;
- the B0 rounds, their equivalence and the scan flush on B0 rebuilt from
  that database with every figure as before (run b0-cf9bcdb), and the
  whole sign-off of B0 finished (signoff-b0-cf9bcdb): frozen, the change
  goals, power and IR at 709.2 ps passed, and its figures are in
  runs/signoff.csv;
- the views of both levels written again from this build and read back,
  every item passing, and both fault runs failing as they must (run
  views-cf9bcdb);
- the bench's build: each test now runs in a process of its own, so the
  simulator no longer compiles all tests into one C++ routine of about
  171,000 lines; the bench with its build took 307 s against about
  36 minutes, with every figure unchanged (run bench-split), and sign-off's
  mutant check 584 s (run mutants-split). CI passed in 1,829 s with
  nothing else running (run ci-d69fd41) and in 2,305 s beside the A0
  sign-off and the B0 rounds (run ci-cf9bcdb), against 40 minutes in run
  ci-df4eadc under such a load; it is now bound by the layout chain;
- the cause of the macro reads' lateness is found: the tree stage aims
  each SRAM's clock gate at a placement estimate of the flops' clock
  arrival, 311.0 ps, against 271.5 ps extracted, so every SRAM is clocked
  20 to 95 ps after the flip-flops that capture its reads (run
  macro-clock).

Closed on commit `8d26331`:

- sign-off lists no register as retimed: its rtl check passed without the
  list on the final A0 database (run rtl-672b8c4, 1,470 of 61,286 compare
  points resting on random cycles) and on the B0 database (run
  rtl-b0-672b8c4);
- CI fails on a flow figure worse than its row in `signoff/pending`, on a
  router marker of any reroute that reaches the final database, and on an
  SLVT share over 32% of the final database; `make b0` holds each B0 round's
  markers and the SLVT share of every B0 database (run b0-672b8c4: 0
  markers, 31.00%). Each check failed on its damaged inputs (ci-8d26331).

Open, each with its figure in `signoff/pending`:

- A0 functional setup at SS: -14.1 ps on 47 ends: quarter 0's interferer
  macro's reads into the estimator's `row_channel` registers (the macro's
  clock arrives 43 ps after the capturing flip-flop's, for the cause
  above, and the wire across the die takes four repeaters), the decision
  unit's `complement` registers and the lane's product units. The flow's
  own figure is -23.5 ps, on the lane's `y_held` and `x_level` registers.
  Routed repair, cell swaps after it, useful skew (run x10), synthesis at
  709.2 and 715 ps, and aiming the macro gates at the extracted arrival
  (run mc1: the skew step then delayed all 32 macros again, and the flow
  ended at -130.0 ps) have not closed it; the stage slacks around the
  lane's product unit (run stage-slack) show that one more register stage
  in the lane's arithmetic is needed, an RTL change not made;
- B0 at 709.2 ps: -45.9 ps at SS on 637 ends in sign-off's slack check (run
  signoff-b0-cf9bcdb), -52.9 ps in the
  flow, after three rounds that changed 2.19% of the instances and moved
  0.89%; SLVT is at its cap, and sizing under the frozen tree does not
  recover ends that already miss at 740.7 ps;
- no `--release` run: both levels miss setup; release 1.0 goes out from
  these databases with the misses listed.

Weaknesses found and not yet closed: the burst case of design review P-1
(a burst that empties the token count, then a group at one RE per eight
cycles in phase with the token ticks) has no bench run; no run holds
`dec_tready` low with one PRB per symbol (D-1); the 19-cycle RE 0 wait of
the specification's table (D-4) was not run; the latency bound and the
full-rate bound are met with no margin in the pilot-at-RE-11 and
`+test=full_rate` cases; the estimator's `land` branches
are not reached and not shown unreachable. The flow's setup figure swings
by tens of ps between draws of the same flow (runs x8, x9, x11, mc1), mostly
on long macro reads. L-4 (the reading of "without contention") is not
confirmed by the requirements' owner. The placement region for the serving
port registers is wider than the centre gap it is meant to hold. No
simulation watches the SRAM clocks while `scan_en` is high (design review
F-4). Three mutants survive (signoff-cf9bcdb and mutants-split, as in
signoff-fc607cd): `setup_state[0]` stuck at 0 in
the lane's `setup_state == SETUP_BUILD`, which matches only the unused
state 5 besides BUILD, since the set-up states run from 0 to 4 (thought
equivalent, not proved); one low bit of a rank-two residual inverted, which
moves a metric by under a hundredth of its last bit; and the close queue's
space term in the ingress, since with 9 credits at one lane the 8-entry
queue holds at most 7 entries. `make signoff` itself runs its steps one
after another, about five hours by the sum of these runs' steps on this machine; the release figures came
from the same steps run beside each other.

## The project's own checks

| Check | Command | Seen to fail on |
|---|---|---|
| outputs known after reset, four states, RTL and synthesized netlist | `make reset-known reset-known-netlist` | `make reset-known-fault`: a copy whose decision valid flags have no reset |
| scan shift through all 16 chains of the routed netlist | `make scan-flush` | `make scan-flush-fault`: a copy with chain 5 broken |
| outline, utilization, SRAMs, keep-outs, pin sides, chains, SLVT share, layers | `make floorplan-check` | `make floorplan-fault`: 17 damaged copies, one a check |
| bump sources of the IR analysis against the floorplan | `make power-sources` | `make power-sources-fault`: a floorplan without the west VSS straps |
| hand-off views read back, models' port timing against flat timing | `make views views-check` | `make views-check-fault`: a LEF without one pin and a GDS shape beyond the die |
| B0 cells changed and moved against A0 | `make b0` (scripts/eco_changes.py) | `make b0-changes-fault`: A0 with every 30th cell moved |
| the flow's setup, hold and router markers against their rows in `signoff/pending`, the markers of every reroute of A0 and of each B0 round | `make layout-setup layout-hold layout-drc`, `make b0` | `make layout-figures-fault`: reports with a worse setup or hold figure or one marker, a missing reroute report, a row without a figure |
| SLVT share of the final A0 database and of every B0 database | `make slvt-check`, `make b0` (scripts/check_slvt.py) | `make slvt-fault`: the final DEF with SLVT one cell over the limit |

Latency and throughput are judged by the sign-off command's goals from the
bench's figures, so the project has no script of its own for them. The block
is one level, so sign-off timing is already flat.

## Use

The test command is `bash .ci/run`. It runs, beside each other, the sign-off
command's bench with coverage, its mutants, and the layout chain: the
project's reset checks, synthesis, the flow at full size to GDS, the flow's
setup, hold and router figures, each failing when worse than its row in `signoff/pending`, the SLVT share of the final database, the early sign-off
and sign-off's placement checks on the placed design (beside the rest of the
flow), then, beside each other, the equivalence of the routed netlist with
the RTL, the floorplan, scan and bump-source checks and their fault runs. It
ends with a count line; the CI run of commit `8d26331` (ci-8d26331) took
1,051 s (17.5 minutes) and ended "22 passed, 0 failed", with the flow's
setup figure as the one listed miss, at its listed -23.5 ps. CI takes B0 nowhere: the B0 rounds, their sign-off and the views are
left to `make signoff` and `make views`.

`make signoff` rebuilds A0 from the committed files, runs the project's
checks and the whole sign-off, then runs the B0 rounds, their equivalence
and the scan flush on B0, and the whole sign-off of B0. The record check
holds each run's figures to runs/signoff.csv, which only a run with
`--record` writes (`make signoff SIGNOFF_ARGS="-j 8 --record"` after a change
that moves them). `make views` writes the hand-off views. `build/` must be
a link to a folder under `/var/cache`, made by hand.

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
