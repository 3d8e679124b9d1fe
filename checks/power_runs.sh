#!/usr/bin/env bash
# ---------------------------------------------------------------
# power_runs.sh  Bench runs and power of the three loads
# ---------------------------------------------------------------
# SIMULATE, FOLDER, TIMER, PERIOD_NS and RUN_TIMEOUT come from mk/checks.mk.
set -uo pipefail

status=0
for load in idle quarter workload; do
  run_log=$FOLDER/$load.run.log
  dump_log=$FOLDER/$load.dump.log
  vcd=$FOLDER/$load.vcd

  # Whole run, for its verdict and its window
  timeout --kill-after=30 "$RUN_TIMEOUT" $SIMULATE +test=$load +cluster_period_ns=1.0 +period_ns=$PERIOD_NS > "$run_log" 2>&1
  from=$(sed -n 's/^FIGURE power_from_ns \([0-9.]*\).*/\1/p' "$run_log" | tail -1)
  to=$(sed -n 's/^FIGURE power_to_ns \([0-9.]*\).*/\1/p' "$run_log" | tail -1)
  if grep -q '^BENCH PASS' "$run_log" && ! grep -q 'BENCH FAIL' "$run_log"; then
    echo "bench run test=$load: BENCH PASS"
  else
    echo "FAIL check-power: bench run test=$load did not pass ($(grep -m1 'BENCH FAIL\|ERROR\|Error' "$run_log" || tail -1 "$run_log"))"
    status=1
  fi
  if [ -z "$from" ] || [ -z "$to" ]; then
    echo "FAIL check-power: bench run test=$load printed no power window"
    status=1
    continue
  fi
  echo "FIGURE power_from_ns_$load $from"
  echo "FIGURE power_to_ns_$load $to"

  # Second run, dumped over the window alone
  rm -f "$vcd"
  timeout --kill-after=30 "$RUN_TIMEOUT" $SIMULATE +test=$load +cluster_period_ns=1.0 +period_ns=$PERIOD_NS \
    +dump_from_ns=$from +dump_to_ns=$to +dump_file=$vcd > "$dump_log" 2>&1
  if ! grep -q '^POWER WINDOW' "$dump_log" || [ ! -s "$vcd" ]; then
    echo "FAIL check-power: the dumped run test=$load did not reach the end of its window"
    status=1
    continue
  fi
  if ! grep -q "^FIGURE power_from_ns $from\$" "$dump_log"; then
    echo "FAIL check-power: the dumped run test=$load opened its window at another time"
    status=1
  fi

  # Power over the window
  begin_ps=$(awk -v t="$from" 'BEGIN { printf "%d", t * 1000 }')
  end_ps=$(awk -v t="$to" 'BEGIN { printf "%d", t * 1000 }')
  if ! env LOAD=$load VCD_FILE=$vcd BEGIN_PS=$begin_ps END_PS=$end_ps REPORT_FILE=$FOLDER/$load.instances.txt \
       timeout --kill-after=30 "$RUN_TIMEOUT" $TIMER > "$FOLDER/$load.power.log" 2>&1; then
    echo "FAIL check-power: the power run of test=$load ended with an error"
    tail -5 "$FOLDER/$load.power.log"
    status=1
    continue
  fi
  grep -h '^FIGURE \|^FAIL ' "$FOLDER/$load.power.log"
  rm -f "$vcd"
done
exit $status
