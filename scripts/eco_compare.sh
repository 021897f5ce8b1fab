#!/bin/sh
# Two timing ECO results of one routed database compared: the edits that the
# repair session chose, the DEF of each final ECO database, and whether the
# detailed-route retry acted in either run.
# Usage: eco_compare.sh RESULTS_A LOGS_A RESULTS_B LOGS_B REPORT
# Exit 1 when the edits or the databases differ, or a file is missing.
set -u
results_a=$1 logs_a=$2 results_b=$3 logs_b=$4 report=$5
openroad=${OPENROAD_EXE:-openroad}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Two files alike, by their sums; the first differences shown otherwise
same() {
  sum_a=$(sha256sum <"$2" | cut -c1-16)
  sum_b=$(sha256sum <"$3" | cut -c1-16)
  if [ "$sum_a" = "$sum_b" ]; then
    echo "$1: identical ($sum_a, $(wc -l <"$2") lines)"
    return 0
  fi
  echo "FAIL: $1 differs ($sum_a against $sum_b)"
  diff "$2" "$3" | head -10
  return 1
}

# Inputs
for file in "$results_a/5_7_eco_edits.tcl" "$results_b/5_7_eco_edits.tcl" \
  "$results_a/5_7_timing_eco.odb" "$results_b/5_7_timing_eco.odb" \
  "$logs_a/5_7_2_timing_eco_apply.log" "$logs_b/5_7_2_timing_eco_apply.log"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing" >"$report"
    cat "$report"
    exit 1
  fi
done

{
  echo "# Timing ECO runs compared (scripts/eco_compare.sh)"
  echo "A: $results_a"
  echo "B: $results_b"

  # Edits
  same "edits file" "$results_a/5_7_eco_edits.tcl" "$results_b/5_7_eco_edits.tcl" || status=1

  # Databases as DEF
  for side in a b; do
    eval results=\$results_$side
    printf 'read_db %s\nwrite_def %s\n' "$results/5_7_timing_eco.odb" "$work/$side.def" >"$work/$side.tcl"
    if ! "$openroad" -exit -no_init -no_splash -threads 1 "$work/$side.tcl" >"$work/$side.log" 2>&1 \
      || [ ! -s "$work/$side.def" ]; then
      echo "FAIL: no DEF written from $results/5_7_timing_eco.odb"
      tail -5 "$work/$side.log"
      status=1
    fi
  done
  if [ -s "$work/a.def" ] && [ -s "$work/b.def" ]; then
    same DEF "$work/a.def" "$work/b.def" || status=1
  fi

  # The ECO's own lines and the retry
  for side in a b; do
    eval logs=\$logs_$side
    echo "run $side:"
    grep -h "FLW-0976\|FLW-0978\|FLW-0987" "$logs"/5_7_*.log | sed 's/^/  /'
    eval results=\$results_$side
    # The stage removes the reroute list before its first attempt, and only a
    # failed attempt writes it
    if [ -s "$results/5_7_reroute_nets.txt" ]; then
      echo "  retry acted: $(wc -l <"$results/5_7_reroute_nets.txt") nets added by failed attempts"
    else
      echo "  retry did not act: routed at the first attempt"
    fi
  done
} >"$report" 2>&1
cat "$report"
exit $status
