# naics: NAICS interferer-parameter blind detector

`naics` decides, for every PRB of every carrier of an LTE or NR handset modem,
whether the neighbour cell named by network assistance interferes, and with
which rank, precoder and modulation (25 hypotheses), and passes the decision
and the interferer channel to the reduced-ML detector. It is one flat ASAP7
block with 32 SRAMs, built for 1.35 GHz (A0) and raised to 1.41 GHz by
timing ECO rounds (B0).

![Placed layout: macros in north and south bands, the lane, estimator and decision cells in the middle band](doc/placed.png)

The picture is the placed layout of the A0 database of the flow of commit
`78bc2c6` (run t6-layout), made by `make picture`;
[doc/routed.png](doc/routed.png) shows it routed.

Neither level is signed off. The RTL is frozen at `7df6f30`
(runs/pilot_staging.rst). A0 is the database of the flow of commit
`78bc2c6`, whose clock tree is built of SLVT buffers and gates, and whose
register clock gates get one delay buffer where their registers' inputs are
late and their outputs have slack (runs/clock_skew.rst). B0 is built from
it by the ECO rounds of commit `e95891b`. `make signoff`, run in a fresh
clone of commit `62d10bd` with no build folder (run signoff-62d10bd,
runs/make_signoff.rst), rebuilt both levels from the committed files,
signed off both and exited 0: A0 is SIGNOFF OPEN with 28 checks passed,
DRC and LVS among them, and functional setup at SS open at -11.6 ps on 6
ends (listed), against -24.1 ps on the layout before and -14.1 ps before
the latency mends; B0 is SIGNOFF OPEN with 29 checks passed, among them
frozen, the change goals, rtl, electrical, DRC and LVS, and functional
setup at SS open at -42.3 ps on 173 ends (listed), against -51.0 ps on the
layout before and -45.9 ps before the latency mends. Every figure of both
repeats the earlier whole sign-offs of the same databases,
signoff-78bc2c6 and signoff-b0-e95891b, whose `--record` wrote
runs/signoff.csv.
Each miss stands in `signoff/pending` with its figure. Release 1.0 (`v1.0`)
was tagged on the RTL before the latency mends; no release is made from
these databases. The runs are in [runs/README.rst](runs/README.rst).

## Targets and results

| Target | Specification | A0 (1.35 GHz), run signoff-62d10bd (as signoff-78bc2c6) | B0 (1.41 GHz), run signoff-62d10bd (as signoff-b0-e95891b) |
|---|---|---|---|
| main clock | 740.7 ps (A0), 709.2 ps (B0) | setup -11.6 ps at SS (6 ends, TNS -0.041 ns, listed; -24.1 ps on the layout before, -14.1 ps before the latency mends), +77.5 ps TT, +116.1 ps FF (functional); shift +5.33 ns at SS. The flow's own figure: -15.7 ps | setup -42.3 ps at SS after the ECO round (173 ends, TNS -1.642 ns, listed; -51.0 ps on the layout before, -45.9 ps before the latency mends), +63.2 ps TT, +100.1 ps FF (functional); shift +5.34 ns at SS. The flow's figure: -46.5 ps |
| hold | at least 0 at SS and FF | +17.2 ps SS, +9.7 ps TT, +3.7 ps FF (functional and shift) | +10.1 ps SS, +7.8 ps TT, +0.0 ps FF (functional; a write of a metric SRAM, met with no margin), +3.3 ps FF in shift |
| ECO changes | at most 4% changed, 2% moved | - | 2,075 changed (1.73%), 281 moved (0.23%) of 119,638 instances after one kept round (run b0-t6b); sign-off's goals passed: 2,356 changed as it counts them, 281 moved |
| cells | about 88,000 | 84,785 synthesized (sign-off's size check counts 84,553), 119,606 placed and routed | 119,606 (no cell added) |
| lanes | 1 to 5 | 1 | 1 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125 with any number of PRBs in a symbol, in windows of every length and with pilots at any RE in the bench's cases and a random-pattern probe (run probe-random-pilots); with one PRB in one-symbol windows at the full rate 126, ending on a pilot at RE 11 or not (`+test=single_prb`); NR DMRS pilots in every RE of two PRBs 125 (`+test=pilot_wait`) | as A0 |
| latency | at most 36 + k cycles | 35 + k (`+test=latency`); 36 + k for groups that end on a pilot RE (no margin; `+test=pilot_end`, `+test=pilot_wait`); one PRB per symbol at one RE per eight cycles 34 + k, 35 + k with a pilot at RE 11 (`+test=pacing`) and 35 + k with a symbol of pilots before the window's last (`+test=pilot_symbol`); a group whose last PRB position is absent 35 + k (`+test=partial_close`) | as A0 |
| full-rate queueing bound | 124 + k cycles | 124 + k (`+test=full_rate` and `+test=pilot_symbol_full_rate`, no margin); 117 + k for one PRB per one-symbol window (`+test=pacing`) | as A0 |
| SRAMs | 32 | 32 | 32 |
| SLVT share | at most 32% | 30.4% placed and routed, the clock tree's cells included | 31.72% |
| outline | 1.6:1, die at most 100,124 um2 | die 399.600 x 250.560 um (1.595:1, 100,124 um2), starting utilization 62.3% | as A0 |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 |
| router DRC | none | 0 markers | 0 markers in every round |
| DRC deck | no rule beyond a stock block's | passed on 208 of 1,040 windows | passed on 208 of 1,040 windows |
| power | no target (the workload's activity) | 86.9 mW at TT (typical-only SRAM models) | 88.8 mW at TT at 709.2 ps (typical-only SRAM models) |
| static IR drop | 3% per rail | 2.20% (15.4 mV) on the worse rail | 2.33% (16.3 mV) on the worse rail |
| electrical | slew, capacitance, port buffers | passed, 13 of 13; every port buffered | passed, 13 of 13 |
| scan | 16 chains | 15 of 1,190 to 1,191 on clk, chain 15 of 884 on the serving domain; all 16 flushed | all 16 flushed on the B0 database |
| coverage | 90% of lines and branches | 99.04% and 98.30% | 99.04% and 98.30% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control | 28 of 30, 19 of 20 in control |

## Closed and open

Closed on commit `62d10bd` (RTL of `7df6f30`, flow of `78bc2c6`, B0 rounds
of `e95891b`):

- `make signoff` from a clean checkout: the first target links `build/` to
  a new folder under `/var/cache/naics`, and the command rebuilds and signs
  off both levels, exit 0, in 8,858 s with `SIGNOFF_ARGS="-j 7"` (run
  signoff-62d10bd); A0's whole sign-off includes DRC and LVS on its GDS;
- the lane's `x_level` sums, the worst A0 ends before (-24.1 ps in
  signoff-f79fa1b), meet setup: the clock tree is built of SLVT buffers and
  gates, so less of the 5% derate falls on the branches that two registers
  do not share, and the gate of `x_level` and those of the decision
  output's entries are clocked about 20 ps later (runs/clock_skew.rst);
- A0 functional setup at SS is better than before the latency mends:
  -11.6 ps on 6 ends against -14.1 ps on 47 (signoff-cf9bcdb);
- B0 functional setup at SS is better than before the latency mends:
  -42.3 ps on 173 ends against -45.9 ps on 637 (signoff-b0-cf9bcdb);
- a symbol of pilots before a window's last, with one PRB per symbol, meets
  35 + k and 124 + k (`+test=pilot_symbol`,
  `+test=pilot_symbol_full_rate`; both fail on the RTL of `1bc0779`, run
  bench-staging-old), and a random-pattern probe of 3,584 cases found none
  over its bound (run probe-random-pilots);
- sign-off's rtl and electrical checks at both levels (7 of 7, 13 of 13);
- the equivalence checker proves the routed netlists of both levels
  EQUIVALENT;
- CI on a clean clone of `62d10bd`: 22 passed, 0 failed (run ci-62d10bd,
  whose routed DEF is the same as signoff-62d10bd's; run ci-4e8d01c's was
  byte for byte t6-layout's).

Open, each with its figure in `signoff/pending`:

- A0 functional setup at SS: -11.6 ps on 6 ends (signoff-62d10bd), the
  flow's figure -15.7 ps (t6-layout). The ends are one interferer SRAM's
  reads into the channel estimator's `row_channel`, 288 um of wire away, a
  path through a typical-only SRAM model that sign-off derates by 10%;
- B0 at 709.2 ps: -42.3 ps at SS on 173 ends (signoff-62d10bd), -46.5 ps in
  the flow, after one kept round that changed 1.73% of the instances and
  moved 0.23% (run b0-t6b); the worst ends are the same SRAM reads as at
  A0, which sizing and Vt swaps barely move;
- no `--release` run: neither level passes. Release 1.0 (`v1.0`) stands on
  the RTL before the latency mends.

Weaknesses found and not yet closed: B0's hold at FF is met with no
margin (0.0 ps, a write of a metric SRAM, signoff-62d10bd), while the
rounds read it at +4.7 ps, since they time both corners on one SPEF; after a stretch at the full rate, a
stream at exactly one RE per eight cycles keeps the queue that the stretch
left, and one-PRB windows then stay at up to 119 + k, within the full-rate
bound but over 36 + k, until the stream slows (design review P-1 and S-2;
run probe-tokens, a scratch probe that CI does not run); no run
holds `dec_tready` low with one PRB per symbol (D-1); the 19-cycle RE 0
wait of the specification's table (D-4) was not run; the latency bound and
the full-rate bound are met with no margin in the pilot-at-RE-11,
`+test=full_rate` and `+test=pilot_symbol_full_rate` cases; the
estimator's `land` branches are not reached and not shown unreachable. The
flow's setup figure moves by tens of ps with the netlist's synthesis: the
same flow read -43.1 ps on the netlist of `94c5e3f` and -48.5 ps after its
routed repair on that of `7df6f30` (runs e0-layout, n3-layout). The rule
that buffers the register clock gates judges them on the estimates after
the tree, before repair; a gap of 45 ps took 25 gates on the LVT tree and
13 on the SLVT tree, 30 ps took 17 (runs t4-layout to t6-layout). L-4 (the
reading of "without contention") is not confirmed by the requirements'
owner. The placement region for the serving port registers is wider than
the centre gap it is meant to hold. No simulation watches the SRAM clocks
while `scan_en` is high (design review F-4). Three mutants survive
(signoff-62d10bd): `setup_state[0]` stuck at 0 in the lane's
`setup_state == SETUP_BUILD`, which matches only the unused state 5
besides BUILD, since the set-up states run from 0 to 4 (thought
equivalent, not proved); one low bit of a rank-two residual inverted, which
moves a metric by under a hundredth of its last bit; and `~last_symbol`
stuck at 0 in the ingress's take, which leaves the take to the close
queue's space term, since with 9 credits at one lane the 8-entry queue
holds at most 7 entries (reasoned, not proved). The hand-off views and the
integration notes' clock arrivals, port timing and model agreement come
from the layout of commit `f79fa1b` (run views-f79fa1b); the views of the
new databases were not written. The notes' power and drop figures come
from signoff-78bc2c6 and signoff-b0-e95891b, which signoff-62d10bd
repeats. No ECO script or patch of an earlier layout is left in the tree.
`make signoff` runs its steps one after another: 8,858 s with
`SIGNOFF_ARGS="-j 7"` (signoff-62d10bd); with its default of four jobs for
each sign-off it was not timed.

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
ends with a count line; the CI run of commit `62d10bd` (ci-62d10bd) took
about 1,165 s beside the flow of `make signoff` and ended "22 passed, 0 failed", with
the flow's setup figure as the one listed miss, at its listed -15.7 ps. CI takes B0 nowhere: the B0 rounds, their sign-off and the views are
left to `make signoff` and `make views`.

`make signoff` rebuilds A0 from the committed files, runs the project's
checks and the whole sign-off, then runs the B0 rounds, their equivalence
and the scan flush on B0, and the whole sign-off of B0. The record check
holds each run's figures to runs/signoff.csv, which only a run with
`--record` writes (`make signoff SIGNOFF_ARGS="-j 8 --record"` after a change
that moves them). `make views` writes the hand-off views. `build/` is a
link to a folder under `/var/cache/naics`, one for each checkout: where
`build/` is missing, the first make target that builds creates the folder and
the link (`BUILD_CACHE=DIR` names another folder), where the link's folder is
gone it creates the folder again, and where the folder can't be created it
makes `build/` a plain folder of the checkout.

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
| `doc/` | specification, interface, integration notes, design review and the layout pictures |
| `runs/` | the table of runs, their records with sign-off excerpts, and the sign-off figures |
