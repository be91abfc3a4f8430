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
latency requirement meets its bound (runs/latency_mends.rst). A0 is the
database that CI's build of commit `7acd7a5` made from a clean clone (run
ci-7acd7a5). Its whole sign-off run, signoff-7acd7a5, ended SIGNOFF FAIL:
25 checks passed, among them DRC, LVS, IR drop, hold in both modes, the
gate-level runs, the mutants and coverage; functional setup at SS is open
at -38.4 ps (listed); the electrical check fails on two scan-out port
buffers' slews (0.3305 and 0.3275 ns against 0.32 ns); and the rtl check
fails on 446 registers whose next states depend on 2,402 registers that it
pairs with none, while equivalence with the synthesized netlist and the
equivalence checker's proof against the RTL pass. B0 was built by new ECO
rounds on that database (run b0-7acd7a5), and its whole sign-off run,
signoff-b0-7acd7a5, ended SIGNOFF FAIL with 26 checks passed, among them
frozen, the change goals, power and IR at 709.2 ps, the same two failures,
and setup at 709.2 ps open at -69.6 ps. Each miss stands in `signoff/pending` with its figure. Release
1.0 (`v1.0`) was tagged on the RTL before the mends; no release is made
from these databases. The runs are in [runs/README.rst](runs/README.rst).

## Targets and results

| Target | Specification | A0 (1.35 GHz), run signoff-7acd7a5 | B0 (1.41 GHz), run signoff-b0-7acd7a5 |
|---|---|---|---|
| main clock | 740.7 ps (A0), 709.2 ps (B0) | setup -38.4 ps at SS (106 ends, TNS -0.781 ns, listed), +55.7 ps TT, +74.6 ps FF (functional); shift +5.32 ns at SS. The flow's own figure: -39.4 ps | setup -69.6 ps at SS after the ECO rounds (963 ends, TNS -16.18 ns, listed), +24.9 ps TT, +43.8 ps FF (functional); shift +5.33 ns at SS. The flow's figure: -71.1 ps |
| hold | at least 0 at SS and FF | +9.2 ps SS, +7.0 ps TT, +2.0 ps FF (functional; shift FF +3.7 ps) | +8.3 ps SS, +6.2 ps TT, +1.6 ps FF (functional; shift FF +2.0 ps) |
| ECO changes | at most 4% changed, 2% moved | - | 2,242 changed (1.94%), 738 moved (0.64%) of 115,347 instances (run b0-7acd7a5); sign-off's goals passed: 2,980 changed as it counts them, a resized and moved cell twice |
| cells | about 88,000 | 86,102 synthesized (sign-off's size check counts 85,822), 115,315 placed and routed | 115,315 (no cell added) |
| lanes | 1 to 5 | 1 | 1 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125 with any number of PRBs in a symbol, in windows of every length and with pilots at any RE; with one PRB in one-symbol windows at the full rate 126, ending on a pilot at RE 11 or not (`+test=single_prb`); NR DMRS pilots in every RE of two PRBs 125 (`+test=pilot_wait`) | as A0 |
| latency | at most 36 + k cycles | 35 + k (`+test=latency`); 36 + k for groups that end on a pilot RE (no margin; `+test=pilot_end`, `+test=pilot_wait`); one PRB per symbol at one RE per eight cycles 34 + k, 35 + k with a pilot at RE 11 (`+test=pacing`); a group whose last PRB position is absent 35 + k (`+test=partial_close`) | as A0 |
| full-rate queueing bound | 124 + k cycles | 124 + k (`+test=full_rate`, no margin); 117 + k for one PRB per one-symbol window (`+test=pacing`) | as A0 |
| SRAMs | 32 | 32 | 32 |
| SLVT share | at most 32% | 31.0% placed and routed | 31.0% |
| outline | 1.6:1, die at most 100,124 um2 | die 399.600 x 250.560 um (1.595:1, 100,124 um2), starting utilization 62.1% | as A0 |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 |
| router DRC | none | 0 markers | 0 markers in every round |
| DRC deck | no rule beyond a stock block's | passed on 208 of 1,040 windows | passed on 208 of 1,040 windows |
| power | no target (the workload's activity) | 86.6 mW at TT, 53.3 mW of it in the SRAMs (typical-only models) | 88.5 mW at TT at 709.2 ps, 53.4 mW of it in the SRAMs |
| static IR drop | 3% per rail | 2.03% (14.2 mV) on the worse rail | 2.10% (14.7 mV) on the worse rail |
| electrical | slew, capacitance, port buffers | failed, 11 of 13: scan_out_buffer_12 and _11 at 0.3305 and 0.3275 ns against 0.32 ns at SS (listed); every port buffered | failed, 11 of 13: the same two buffers at 0.329 and 0.3275 ns (listed) |
| scan | 16 chains | 15 of 1,190 to 1,191 on clk, chain 15 of 884 on the serving domain; all 16 flushed | all 16 flushed on the B0 database |
| coverage | 90% of lines and branches | 99.05% and 98.31% | 99.05% and 98.31% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control | 28 of 30, 19 of 20 in control |

## Closed and open

Closed on commit `4d15863` (RTL of `1bc0779`, flow of `7acd7a5`):

- the latency misses: a lane keeps up with one PRB per symbol at one RE per
  eight cycles in windows of every length (34 + k, 35 + k with pilots; the
  full rate 117 + k), pilots meet 36 + k at every position, type and index
  (`+test=pilot_wait`), symbols of pilots only keep 125 REs per 1,000
  cycles, and a group whose last PRB position is absent closes at 35 + k
  (`+test=partial_close`). Each of these runs fails on the RTL of
  `be70595` (run bench-old-rtl) and passes here (runs/latency_mends.rst);
- the specification's latency text, table of RE 0 waits and pipeline table
  are one set of figures (design review P-2, P-4), and the architecture
  change had the review of section "Review of the latency mends";
- the placer no longer strings a wide net into a long buffer chain: nets of
  128 loads or more are held through global placement (the refrozen RTL
  placed at -869 ps without it, at +4.8 ps with it);
- CI on a clean clone: 22 passed, 0 failed (run ci-a70f9e8).

Closed on commit `8d26331`:

- CI fails on a flow figure worse than its row in `signoff/pending`, on a
  router marker of any reroute that reaches the final database, and on an
  SLVT share over 32% of the final database; `make b0` holds each B0 round's
  markers and the SLVT share of every B0 database. Each check failed on its
  damaged inputs (ci-8d26331).

Open, each with its figure in `signoff/pending`:

- A0 functional setup at SS: -38.4 ps on 106 ends (signoff-7acd7a5), on
  quarter 0's interferer macro's reads into the estimator's `row_channel`
  registers (the tree stage aims each SRAM's clock gate at a placement
  estimate of the flops' clock arrival, so the macro is clocked after the
  capturing flip-flops, run macro-clock) and the lane's `x_level` sums.
  The flow's own figure is -39.4 ps (-23.5 ps on the RTL before the
  mends). Routed repair, cell swaps after it, useful skew (run x10),
  synthesis at 709.2 and 715 ps, and aiming the macro gates at the
  extracted arrival (run mc1) have not closed it; the stage slacks around
  the lane's product unit (run stage-slack) show that one more register
  stage in the lane's arithmetic is needed, an RTL change not made;
- B0 at 709.2 ps: -69.6 ps at SS on 963 ends (signoff-b0-7acd7a5), -71.1 ps
  in the flow, after one round that changed 1.94% of the instances and
  moved 0.64% and two that gained nothing; SLVT is at its cap, and sizing
  under the frozen tree does not recover ends that already miss at
  740.7 ps;
- the electrical check at both levels: scan_out_buffer_12 and
  scan_out_buffer_11 drive their port nets at 0.3305 and 0.3275 ns (0.329
  at B0) against 0.32 ns at SS; the shift stage's repair leaves them within
  the limit by the flow's extraction. Resizing the 16 scan-out buffers to
  BUFx4f after that repair cleared the check in run slew-x1 (setup and
  hold unchanged); it waits for the next layout and sign-off of both
  levels;
- sign-off's rtl check at both levels: 446 of 16,396 registers differ
  through 2,402 registers, all parts of multi-dimensional arrays, that it
  pairs with none. The same check passed on the RTL before the mends on
  this machine (run rtl-old-e82800f), and the equivalence checker proves
  every netlist of both levels equal to the RTL; the cause is not found;
- no `--release` run: neither level passes. Release 1.0 (`v1.0`) stands on
  the RTL before the mends.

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
F-4). Three mutants survive (signoff-7acd7a5): `setup_state[0]` stuck at 0 in
the lane's `setup_state == SETUP_BUILD`, which matches only the unused
state 5 besides BUILD, since the set-up states run from 0 to 4 (thought
equivalent, not proved); one low bit of a rank-two residual inverted, which
moves a metric by under a hundredth of its last bit; and `~last_symbol`
stuck at 0 in the ingress's take, which leaves the take to the close
queue's space term, since with 9 credits at one lane the 8-entry queue
holds at most 7 entries (reasoned, not proved). The hand-off views were
written again from both databases and read back (run views-7acd7a5), but
the integration notes' port-timing, power and IR figures still come from
the database of `cf9bcdb`. `make signoff` itself runs its steps one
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
ends with a count line; the CI run of commit `a70f9e8` (ci-a70f9e8) took
about 2,500 s beside the A0 sign-off and the B0 rounds and ended "22
passed, 0 failed", with the flow's setup figure as the one listed miss, at
its listed -39.4 ps. CI takes B0 nowhere: the B0 rounds, their sign-off and the views are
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
