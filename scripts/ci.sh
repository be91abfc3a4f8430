#!/usr/bin/env bash
# A failed step of sign-off is excused by sign-off's own pending rules; any
# other step only by a pending row under the step's name, and a figure step
# only at the row's figure or a better one. The function checks
# run beside the layout chain, and each step leaves its verdict in a file.
set -uo pipefail

logs=build/ci
results=$logs/results
rm -rf "$results"
mkdir -p "$results"
pending=$(cat signoff/pending 2>/dev/null | awk '!/^#/ && NF { print $1 }')

listed() {
  grep -qxF "$1" <<<"$pending"
}

# the rows of the figure steps give a figure, and excuse only a MISS line,
# which the step prints when its figure is no worse than the row's
figure_steps=" setup hold drc "
excused() {
  listed "$1" || return 1
  [[ $figure_steps != *" $1 "* ]] || grep -q "^MISS $1: " "$logs/$1.log"
}

# step KIND NAME COMMAND..: KIND is own or signoff
step() {
  local kind=$1
  local name=$2
  shift 2
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    if [[ $kind == own ]] && listed "$name"; then
      echo "FAIL $name ($((SECONDS - start)) s): it passed, but signoff/pending still lists it; remove the row"
      echo "unlisted stale" >"$results/$name"
      return 1
    fi
    echo "PASS $name ($((SECONDS - start)) s)"
    echo "pass" >"$results/$name"
    return 0
  fi
  tail -n 25 "$logs/$name.log" | sed "s/^/  $name: /"
  if [[ $kind == own ]] && excused "$name"; then
    echo "MISS $name ($((SECONDS - start)) s), listed: $(grep -m1 "^$name[[:space:]]" signoff/pending | cut -c1-160)"
    echo "missed" >"$results/$name"
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    echo "unlisted" >"$results/$name"
  fi
  return 1
}

# function: the bench with its coverage, and the mutants beside it
# The mutant runs only need the bench to build, so both start at once; a
# failing bench fails CI whatever the mutants give.
function_checks() {
  step signoff bench make --no-print-directory bench &
  local bench_job=$!
  step signoff mutants make --no-print-directory mutants
  wait $bench_job
}

function_checks &
function_job=$!

# layout: the checks that need only the placed design run beside the rest
# of the flow, and those of the routed design beside each other; each
# group keeps its own order, since a fault run shares its check's files
step own reset-known make --no-print-directory reset-known
step own reset-known-fault make --no-print-directory reset-known-fault
step own synth make --no-print-directory synth
step own reset-known-netlist make --no-print-directory reset-known-netlist &
netlist_job=$!
step own place make --no-print-directory flow-place
placed_checks() {
  step signoff early make --no-print-directory early
  step signoff placed make --no-print-directory placed-checks
  step own power-sources make --no-print-directory power-sources
  step own power-sources-fault make --no-print-directory power-sources-fault
}
placed_checks &
placed_job=$!
step own flow make --no-print-directory ci-flow
step own setup make --no-print-directory layout-setup
step own hold make --no-print-directory layout-hold
step own drc make --no-print-directory layout-drc
step own figures-fault make --no-print-directory layout-figures-fault
{
  step own slvt make --no-print-directory slvt-check
  step own slvt-fault make --no-print-directory slvt-fault
} &
slvt_job=$!
step own equivalence make --no-print-directory equivalence &
equivalence_job=$!
{
  step own scan-flush make --no-print-directory scan-flush
  step own scan-flush-fault make --no-print-directory scan-flush-fault
} &
scan_job=$!
step own floorplan make --no-print-directory floorplan-check
step own floorplan-fault make --no-print-directory floorplan-fault
wait $netlist_job $placed_job $equivalence_job $scan_job $slvt_job

wait $function_job

# a miss that signoff/pending lists is reported here and not counted as failed
passed=$(grep -lx pass "$results"/* | wc -l)
missed=$(grep -lx missed "$results"/* | xargs -r -n1 basename | tr '\n' ' ')
unlisted=$(grep -l '^unlisted' "$results"/* | xargs -r -n1 basename | tr '\n' ' ')
failed=$(grep -l '^unlisted' "$results"/* | wc -l)
if [[ -n $missed ]]; then
  echo "missed, as signoff/pending lists: $missed"
fi
if [[ -n $unlisted ]]; then
  echo "not in signoff/pending: $unlisted"
fi
echo "$passed passed, $failed failed" | tee "$logs/summary.txt"
[[ -z $unlisted ]]
