# naics: NAICS interferer-parameter blind detector

`naics` decides, for every PRB of every carrier of an LTE or NR handset modem,
whether the neighbour cell named by network assistance interferes, and with
which rank, precoder and modulation (25 hypotheses), and passes the decision
and the interferer channel to the reduced-ML detector. It is one flat ASAP7
block with 32 SRAMs, built for 1.35 GHz (A0) and raised to 1.41 GHz by
timing ECO rounds (B0).

![Placed layout: macros in north and south bands, the lane, estimator and decision cells in the middle band](doc/placed.png)

The picture is the placed layout of the A0 database of commit `f79fa1b`
(run a2-layout; CI's builds of commits `f79fa1b`, `2c03b31` and `38b7494`
gave the same flow figures), made by `make picture`;
[doc/routed.png](doc/routed.png) shows it routed.

Neither level is signed off. The RTL was frozen again at `7df6f30`: a
staged pilot now moves to the lane's pilot output as soon as the output is
free, so a symbol of pilots no longer delays the next symbol's set-up, and
four register arrays that only constant indexes reach are packed vectors,
so that sign-off's rtl check pairs their registers (runs/pilot_staging.rst).
A0 is the database of the flow of commit `f79fa1b`, whose router hooks let
repair spend more area for time. Its whole sign-off run, signoff-f79fa1b,
ended SIGNOFF OPEN: 27 checks passed, among them rtl, electrical, DRC,
LVS, IR drop, hold in both modes, the gate-level runs, the mutants and
coverage, and functional setup at SS is open at -24.1 ps (listed). B0 was
built by new ECO rounds on that database (run b0-f79fa1b), and its whole
sign-off run, signoff-b0-f79fa1b, ended SIGNOFF OPEN with 28 checks passed, among them frozen, the change goals, rtl, electrical, power and IR at 709.2 ps, and setup at 709.2 ps open at -51.0 ps (listed). Each miss stands in
`signoff/pending` with its figure. Release 1.0 (`v1.0`) was tagged on the
RTL before the latency mends; no release is made from these databases. The
runs are in [runs/README.rst](runs/README.rst).

## Targets and results

| Target | Specification | A0 (1.35 GHz), run signoff-f79fa1b | B0 (1.41 GHz), run signoff-b0-f79fa1b |
|---|---|---|---|
| main clock | 740.7 ps (A0), 709.2 ps (B0) | setup -24.1 ps at SS (55 ends, TNS -0.343 ns, listed; -14.1 ps before the latency mends), +65.5 ps TT, +101.3 ps FF (functional); shift +5.31 ns at SS. The flow's own figure: -31.8 ps | setup -51.0 ps at SS after the ECO rounds (423 ends, TNS -7.47 ns, listed; -45.9 ps before the latency mends), +63.9 ps TT, +84.6 ps FF (functional); shift +5.34 ns at SS. The flow's figure: -56.3 ps |
| hold | at least 0 at SS and FF | +12.2 ps SS, +9.4 ps TT, +4.0 ps FF (functional and shift) | +6.5 ps SS, +7.4 ps TT, +1.3 ps FF (functional and shift) |
| ECO changes | at most 4% changed, 2% moved | - | 2,989 changed (2.47%), 604 moved (0.50%) of 121,065 instances after three rounds (run b0-f79fa1b); sign-off's goals passed: 3,593 changed as it counts them, a resized and moved cell twice |
| cells | about 88,000 | 84,785 synthesized (sign-off's size check counts 84,553), 121,033 placed and routed | 121,033 (no cell added) |
| lanes | 1 to 5 | 1 | 1 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125 with any number of PRBs in a symbol, in windows of every length and with pilots at any RE in the bench's cases and a random-pattern probe (run probe-random-pilots); with one PRB in one-symbol windows at the full rate 126, ending on a pilot at RE 11 or not (`+test=single_prb`); NR DMRS pilots in every RE of two PRBs 125 (`+test=pilot_wait`) | as A0 |
| latency | at most 36 + k cycles | 35 + k (`+test=latency`); 36 + k for groups that end on a pilot RE (no margin; `+test=pilot_end`, `+test=pilot_wait`); one PRB per symbol at one RE per eight cycles 34 + k, 35 + k with a pilot at RE 11 (`+test=pacing`) and 35 + k with a symbol of pilots before the window's last (`+test=pilot_symbol`); a group whose last PRB position is absent 35 + k (`+test=partial_close`) | as A0 |
| full-rate queueing bound | 124 + k cycles | 124 + k (`+test=full_rate` and `+test=pilot_symbol_full_rate`, no margin); 117 + k for one PRB per one-symbol window (`+test=pacing`) | as A0 |
| SRAMs | 32 | 32 | 32 |
| SLVT share | at most 32% | 29.2% placed and routed | 30.8% |
| outline | 1.6:1, die at most 100,124 um2 | die 399.600 x 250.560 um (1.595:1, 100,124 um2), starting utilization 62.3% | as A0 |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 |
| router DRC | none | 0 markers | 0 markers in every round |
| DRC deck | no rule beyond a stock block's | passed on 208 of 1,040 windows | passed on 208 of 1,040 windows |
| power | no target (the workload's activity) | 87.1 mW at TT, 53.3 mW of it in the SRAMs (typical-only models) | 89.2 mW at TT at 709.2 ps, 53.4 mW of it in the SRAMs |
| static IR drop | 3% per rail | 2.08% (14.6 mV) on the worse rail | 2.21% (15.4 mV) on the worse rail |
| electrical | slew, capacitance, port buffers | passed, 13 of 13; every port buffered | passed, 13 of 13 |
| scan | 16 chains | 15 of 1,190 to 1,191 on clk, chain 15 of 884 on the serving domain; all 16 flushed | all 16 flushed on the B0 database |
| coverage | 90% of lines and branches | 99.04% and 98.30% | 99.04% and 98.30% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control | 28 of 30, 19 of 20 in control |

## Closed and open

Closed on commit `38b7494` (RTL of `7df6f30`, flow of `f79fa1b`):

- a symbol of pilots before a window's last, with one PRB per symbol: the
  window's decision came at 39 + k and 128 + k (bounds 36 + k and
  124 + k), because a pilot taken one cycle before the pilot output was
  freed went through staging and kept the symbol's later pilots four cycles
  late. `+test=pilot_symbol` and `+test=pilot_symbol_full_rate` fail so on
  the RTL of `1bc0779` (run bench-staging-old) and read 35 + k and 124 + k
  here; a random-pattern probe of 3,584 cases found none over its bound
  (run probe-random-pilots). The change had the review of section "Review
  of the pilot staging change" (S-1 to S-6);
- sign-off's rtl check at both levels: synthesis names array bits as the
  check's reading of the RTL does, and four constant-index arrays are packed
  vectors, so every register is paired (signoff-f79fa1b: 7 of 7);
- the electrical check: the shift stage sizes the 16 scan-out buffers to
  BUFx4f (signoff-f79fa1b: 13 of 13);
- the equivalence checker's reference names array bits as synthesis does,
  and proves the routed netlists of both levels EQUIVALENT (ci-2c03b31,
  b0-f79fa1b);
- the interface and integration notes say that a serving row taken after a
  PRB's RE 0 is accepted may still apply to that symbol;
- every stage of the flow is redone when the hooks file changes, since
  each stage reads the constraints and the wire values through it;
- CI on a clean clone: 22 passed, 0 failed (runs ci-2c03b31 and
  ci-38b7494).

Open, each with its figure in `signoff/pending`:

- A0 functional setup at SS: -24.1 ps on 55 ends (signoff-f79fa1b), the
  flow's figure -31.8 ps, against -14.1 ps before the latency mends. The
  worst ends are the lane's `x_level` sums behind `u_product_x`'s partial
  products, whose launching flip-flops the product unit's gated clock branch
  clocks about 57 ps after the capturing ones. Four changes to the tree
  stage read worse (runs e1-layout, n1-layout, x1-layout, a1-layout); a
  larger area price for repair (run a2-layout) is the flow signed off. The
  lane's arithmetic would need another register stage, and the bench's
  groups that end on a pilot at RE 11 meet the latency bound with no margin
  for it;
- B0 at 709.2 ps: -51.0 ps at SS on 423 ends (signoff-b0-f79fa1b), -56.3 ps in the flow, after three rounds that changed 2.47% of the instances and moved 0.50% (run b0-f79fa1b), against -45.9 ps before the latency mends; the worst ends are the same lane ends that miss at 740.7 ps, whose late gated clock branch the frozen tree keeps;
- no `--release` run: neither level passes. Release 1.0 (`v1.0`) stands on
  the RTL before the latency mends.

Weaknesses found and not yet closed: after a stretch at the full rate, a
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
routed repair on that of `7df6f30` (runs e0-layout, n3-layout). L-4 (the
reading of "without contention") is not confirmed by the requirements'
owner. The placement region for the serving port registers is wider than
the centre gap it is meant to hold. No simulation watches the SRAM clocks
while `scan_en` is high (design review F-4). Three mutants survive
(signoff-f79fa1b): `setup_state[0]` stuck at 0 in the lane's
`setup_state == SETUP_BUILD`, which matches only the unused state 5
besides BUILD, since the set-up states run from 0 to 4 (thought
equivalent, not proved); one low bit of a rank-two residual inverted, which
moves a metric by under a hundredth of its last bit; and `~last_symbol`
stuck at 0 in the ingress's take, which leaves the take to the close
queue's space term, since with 9 credits at one lane the 8-entry queue
holds at most 7 entries (reasoned, not proved). The hand-off views were
written again from both databases and read back (run views-f79fa1b), but
the integration notes' port-timing, power and IR figures still come from
the database of `cf9bcdb`. No ECO script or patch of an earlier layout is
left in the tree. `make signoff` itself runs its steps one after another,
about five hours by the sum of these runs' steps on this machine; the
figures here came from the same steps run beside each other.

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
ends with a count line; the CI run of commit `38b7494` (ci-38b7494) took
about 2,300 s beside the B0 sign-off and ended "22 passed, 0 failed", with
the flow's setup figure as the one listed miss, at its listed -31.8 ps. CI takes B0 nowhere: the B0 rounds, their sign-off and the views are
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
| `doc/` | specification, interface, integration notes, design review and the layout pictures |
| `runs/` | the table of runs, their records with sign-off excerpts, and the sign-off figures |
