# naics: NAICS interferer-parameter blind detector

`naics` decides, for every PRB of every carrier of an LTE or NR handset modem,
whether the neighbour cell named by network assistance interferes, and with
which rank, precoder and modulation (25 hypotheses), and passes the decision
and the interferer channel to the reduced-ML detector. It is one flat ASAP7
block with 32 SRAMs, built for 1.35 GHz (A0) and raised to 1.41 GHz by
timing ECO rounds (B0).

![Placed layout: macros in north and south bands, the lane, estimator and decision cells in the middle band](doc/placed.png)

The picture is the placed layout of run signoff-975e7fb's database, made by
`make picture`; [doc/routed.png](doc/routed.png) shows the same layout
routed.

Neither level is signed off. The A0 database was rebuilt by `make signoff`
from a clean build folder on commit `975e7fb` (the RTL frozen again at
`be70595` after the pilot path change). Its whole sign-off run,
signoff-975e7fb, stopped after 50 minutes when the disk filled; by then it
had passed lock, size, structure, design, equiv, bench, coverage and
crossings. The other checks then ran on the same database with `--only`,
each in its own output folder (runs so-timing, so-layout, so-drc, so-power,
so-function): functional setup at SS missed by 20.7 ps (listed) and six
scan-out buffers broke the slew limit; every other check that reported
passed, among them DRC, IR drop, hold in both modes, LVS and the rtl check.
The router's own check after detailed routing, which sign-off does not
apply to supply wires, found 157 spacing markers between the M9 straps
(listed). The figures below come from those runs unless a row names another; the runs
are in [runs/README.rst](runs/README.rst).

## Targets and results

| Target | Specification | A0 (1.35 GHz) | B0 (1.41 GHz) |
|---|---|---|---|
| main clock | 740.7 ps (A0), 709.2 ps (B0) | setup -20.7 ps at SS (26 ends, listed), +76.4 ps TT, +94.6 ps FF (functional); shift +5.32 ns at SS. The flow's own figure: -25.7 ps | -52.0 ps at SS after three ECO rounds (459 ends, listed), +50.0 ps TT, +69.2 ps FF; shift +5.34 ns (run so-b0). The flow's figure: -57.4 ps |
| hold | at least 0 at SS and FF | +4.6 ps SS, +5.2 ps TT, +2.4 ps FF, in both modes | +3.5 ps SS, +4.4 ps TT, +3.0 ps FF, in both modes (run so-b0) |
| ECO changes | at most 4% changed, 2% moved | - | 3,394 changed (2.90%), 1,370 moved (1.17%) of 117,001 instances |
| cells | about 88,000 | 84,215 synthesized (sign-off counts 83,991), 116,969 routed | 116,969 (no cell added) |
| lanes | 1 to 5 | 1 | 1 |
| throughput per lane | at least 122 REs per 1,000 cycles | 125; 104 in windows of one symbol with one PRB | as A0 |
| latency | at most 36 + k cycles | 35 + k; 36 + k for groups that end on a pilot RE (no margin) | as A0 |
| full-rate queueing bound | 124 + k cycles | 124 + k | as A0 |
| SRAMs | 32 | 32 | 32 |
| SLVT share | at most 32% | 31.0% placed and routed | 31.0% |
| outline | 1.6:1, die at most 100,124 um2 | die 399.600 x 250.560 um (1.595:1, 100,124 um2), starting utilization 62.1% | as A0 |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 |
| router DRC | none | 157 markers, all M9 spacing between the VDD and VSS straps (0.9 um against 1.0 um; listed) | the same straps |
| DRC deck | no rule beyond a stock block's | passed on 208 of 1,040 windows (no V6 spacing marker) | not run |
| power | no target (the workload's activity) | 86.1 mW at TT; the SRAM figures rest on typical-only models | not run |
| static IR drop | 3% per rail | VDD 2.12% (14.8 mV), VSS 1.82% (12.7 mV) | not run |
| electrical | slew, capacitance, port buffers | 6 scan-out buffers over the slew limit (worst 0.416 ns against 0.32); every port buffered | 8 scan-out pins over the slew limit (run so-b0) |
| scan | 16 chains | 15 of 1,187 to 1,188 on clk, chain 15 of 884 on the serving domain; all 16 flushed | as A0; the scan flush was not run on B0 |
| coverage | 90% of lines and branches | 99.26% and 98.63% | - |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control (so-function) | - |

## Closed and open

Closed in this round, each on the database of commit `975e7fb` unless
named otherwise:

- latency: groups that end on a pilot RE now leave at 36 + k cycles (49 + k
  before), by an RTL change after freeze with its design review (P-1 to
  P-6); bench, coverage and gatesim pass on the RTL and on both netlists;
- shift-mode hold at FF (+2.4 ps) and the scan-enable tree's slews, by a
  flow stage that repairs them on the shift constraints;
- the port buffer of `srv_tvalid`: the nets from ports to their buffers are
  kept from repair, and every port has its buffer;
- the static drop: VDD 2.12% and VSS 1.82%, with the bumps as 16 um pads
  and the M9 straps of each net every 5 um;
- the DRC deck: no V6 spacing marker and no class beyond a stock block's in
  the 208 windows that the deck runs;
- the rtl check, with the registers that synthesis restructures listed as
  retimed;
- B0's rounds, counts and equivalence: three rounds, every netlist proved
  equivalent to the RTL; the frozen check passed; views of both levels
  built and read back.

Open, each with its figure in `signoff/pending`:

- A0 functional setup at SS: -20.7 ps on 26 ends, the lane's `x_level`
  registers behind `u_product_x`'s partial sums (about 30 stages, SLVT at
  its cap); the routed repair, cell swaps after it, useful skew (run x10)
  and earlier synthesis and flow trials have not closed it. The flow's own
  figure is -25.7 ps. The cause lies in the lane's arithmetic, which needs
  one more pipeline stage in the RTL;
- six scan-out buffers over the slew limit (worst 0.416 ns against 0.32):
  the kept port net carries the wire from the chain's end to the pin. The
  fix, the buffer at its pin, passed sign-off's electrical check in trial
  run x11, whose flow drew -73.1 ps of setup, so it was not kept;
- B0 at 709.2 ps: -52.0 ps at SS on 459 ends after three ECO rounds, with SLVT at its cap;
  sizing and Vt swaps under the frozen tree cannot recover a path that
  already misses at 740.7 ps;
- the router's check finds 157 spacing markers between the VDD and VSS
  straps on M9: at the 5 um pitch the straps are 1.6 um wide with 0.9 um
  between them, and the LEF asks 1.0 um beside straps over 1.0 um wide.
  Sign-off's routing check leaves supply spacing to the deck, which passed;
  1.5 um straps with 1.0 um between them is the fix, not yet run;
- no whole sign-off run finished: signoff-975e7fb stopped on a full disk
  after 50 minutes, and its other checks ran in parts (record "Sign-off of
  the netlist of the pilot path change"); no whole sign-off of B0, no
  release, no v1.0 tag.

Weaknesses found and not yet closed: the design review of the pilot path
change found two cases where by the plan's figures the latency bound is
missed by 6 and 7 cycles with nothing queued (back-to-back 14-symbol
windows of one PRB at exactly one RE per eight cycles, and a burst that
empties the token count), neither of which has a bench run (P-1); the
latency text and the table of RE 0 waits disagree (P-2); the bound is met
with no margin in the pilot-at-RE-11 case; the estimator's `land` branches
are not reached and not shown unreachable. The flow's setup figure swings
by tens of ps between draws of the same flow (runs x8, x9, x11), mostly on
long macro reads. L-4 (the reading of "without contention") is not
confirmed by the requirements' owner. The placement region for the serving
port registers is wider than the centre gap it is meant to hold. No
simulation watches the SRAM clocks while `scan_en` is high (design review
F-4). Three mutants survive (so-function): `setup_state[0]` stuck at 0 in
the lane's `setup_state == SETUP_BUILD`, which matches only the unused
state 5 besides BUILD, since the set-up states run from 0 to 4 (thought
equivalent, not proved); one low bit of a rank-two residual inverted, which
moves a metric by under a hundredth of its last bit; and the close queue's
space term in the ingress, since with 9 credits at one lane the 8-entry
queue holds at most 7 entries.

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
their fault runs. It ends with a count line; the CI run of commit `9d05020` (ci-9d05020) took
40 minutes on a machine that also ran sign-off checks, and ended "17 passed,
1 failed", with the flow's setup figure as a listed miss: the one failure
was the router's 157 M9 spacing markers, which signoff/pending has listed
since. `make signoff`
rebuilds A0 from the committed files, runs the project's checks and the
whole sign-off, then runs the B0 rounds, their equivalence and the scan
flush on B0, and the whole sign-off of B0; in this round only A0's part
was started, and B0's sign-off checks were run in part (run so-b0).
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
