#!/usr/bin/env bash
# ============================================================================
# run.sh  Partition ports with and without the RAM-class mutants
# ============================================================================

# Stands in for the sign-off's set-aside analysis of mutants 1, 4 and 11 of
# the partition's draw, which stops at its time limit before it can show
# that these change no port. Every run of the partition's bench is simulated
# on the RTL and on a copy with one mutant, and every acq_sweep port is
# compared in every cycle. Mutants 18 and 110 change a port and must show a
# difference, so that the comparison is seen to work. The simulator comes
# from make (SIMULATION in tools/tools.mk).

set -u

CHECK=mutant_ports
# shellcheck source=tests/common/setup.sh
source "$(dirname "$0")/../common/setup.sh"

STAND_INS="1 4 11"
PLANTED="18 110"

# The partition's bench and its runs, as the sign-off runs them
BENCH_TOP=$(python3 -c 'import json; print(json.load(open("designs/acq_sweep.json"))["bench"]["top"])')
mapfile -t BENCH_FILES < <(python3 -c '
import json
for name in json.load(open("designs/acq_sweep.json"))["bench"]["files"]:
    print(name)
')
mapfile -t RUNS < <(python3 -c '
import json
for plusargs in json.load(open("designs/acq_sweep.json"))["bench"]["plusargs"]:
    print(plusargs)
')
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "$CHECK: FAIL, no bench runs in designs/acq_sweep.json"
  exit 1
fi

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

# simulate_variant NAME RTL_DIR: traces in $WORK/NAME/RUN.trace; returns 1
# when a run does not finish with a verdict
simulate_variant() {
  local name=$1 rtl_dir=$2 plusargs run_name
  mkdir -p "$WORK/$name"
  {
    kit_models
    echo "+incdir+tb"
    echo "+define+TRACE_BENCH=$BENCH_TOP"
    rtl_sources | sed "s|^rtl/|$rtl_dir/|"
    printf '%s\n' "${BENCH_FILES[@]}"
    echo "tests/mutant_ports/port_trace.sv"
  } > "$WORK/$name.f"

  for plusargs in "${RUNS[@]}"; do
    run_name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    # shellcheck disable=SC2086
    timeout 600 $SIMULATION -f "$WORK/$name.f" --top "$BENCH_TOP" $plusargs +period_ns=7.142 \
      > "$WORK/$name/$run_name.log" 2>&1
    grep "^PORTS " "$WORK/$name/$run_name.log" > "$WORK/$name/$run_name.trace"
    if ! grep -q -E "^BENCH (PASS|FAIL)" "$WORK/$name/$run_name.log" \
       || [ ! -s "$WORK/$name/$run_name.trace" ]; then
      echo "$CHECK: $name $plusargs gave no verdict or no trace (log in $WORK/$name/$run_name.log)"
      return 1
    fi
  done
}

failed=0

simulate_variant rtl rtl || failed=1
for run_log in "$WORK"/rtl/*.log; do
  if [ "$(tail -1 "$run_log")" != "BENCH PASS" ]; then
    echo "$CHECK: the RTL itself fails $run_log"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "$CHECK: FAIL, no reference traces"
  exit 1
fi

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# compare_variant NAME: prints the first differing line of each run; returns
# the number of runs that differ, or 100 when the mutant was not placed once
compare_variant() {
  local name=$1 trace placed differing=0
  for trace in "$WORK"/rtl/*.trace; do
    placed=$(grep -c "^MUTANT ON" "$WORK/$name/$(basename "$trace" .trace).log")
    if [ "$placed" -ne 1 ]; then
      echo "$CHECK: mutant $name is on in $placed instances in $(basename "$trace" .trace)"
      return 100
    fi
    if ! cmp -s "$trace" "$WORK/$name/$(basename "$trace")"; then
      differing=$((differing + 1))
      echo "$CHECK: mutant $name, $(basename "$trace" .trace), first difference:"
      diff "$trace" "$WORK/$name/$(basename "$trace")" | head -4 | cut -c1-160
    fi
  done
  return $differing
}

for number in $STAND_INS $PLANTED; do
  if ! python3 tests/mutant_ports/mutate.py "$number" rtl "$WORK/rtl_$number"; then
    echo "$CHECK: mutant $number could not be placed"
    failed=1
    continue
  fi
  if ! simulate_variant "$number" "$WORK/rtl_$number"; then
    failed=1
    continue
  fi
  compare_variant "$number"
  differing=$?
  if [ $differing -eq 100 ]; then
    failed=1
  elif [[ " $PLANTED " == *" $number "* ]]; then
    if [ $differing -eq 0 ]; then
      echo "$CHECK: planted mutant $number changes no port, so the comparison sees nothing"
      failed=1
    else
      echo "$CHECK: planted mutant $number changes the ports in $differing of ${#RUNS[@]} runs, as it must"
    fi
  elif [ $differing -ne 0 ]; then
    echo "$CHECK: mutant $number changes the ports in $differing of ${#RUNS[@]} runs"
    failed=1
  else
    echo "$CHECK: mutant $number changes no port in ${#RUNS[@]} runs"
  fi
done

if [ $failed -ne 0 ]; then
  echo "$CHECK: FAIL"
  exit 1
fi
echo "$CHECK: PASS"
