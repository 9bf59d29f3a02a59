#!/bin/bash
# Knysna-RP repair rounds on the routed database

set -eo pipefail
folder=$1
func_sdc=$2
closure_settings=$3
route_mode=$4
openroad="timeout $REPAIR_TIMEOUT $OPENROAD -no_init -no_splash"

# Clear the previous result
rm -rf "$folder"/repair "$folder"/round_* "$folder"/final.odb "$folder"/final.def "$folder"/final.v
mkdir -p "$folder/logs"

# Repair, route and close until hold at FF is met
# The first round repairs whatever lies under the margins. Later rounds run
# only while the check finds an endpoint under 0 ps, which can be left where a
# closure round has no slower Vt to give. After the last round the flow stops.
input=$folder
final=""
for round in $(seq 1 $((REPAIR_ROUNDS + 1))); do
  checked=$folder/round_$round
  CHECK_THREADS=$REPAIR_THREADS CHECK_TIMEOUT=$REPAIR_TIMEOUT flow/hold_check.sh "$input/closure.odb" "$checked" \
    "round_$round" "$func_sdc"
  misses=$(cat "$checked/hold_misses.txt")
  if [ "$round" -gt 1 ] && [ "$misses" -eq 0 ]; then
    final=$input
    break
  fi
  if [ "$round" -gt "$REPAIR_ROUNDS" ]; then
    echo "repair_rounds: $misses hold misses at FF remain after $REPAIR_ROUNDS rounds"
    exit 1
  fi

  # Choose the drives in a session of their own
  FLOW_DIR=$input SDC_FILE=$func_sdc CORNERS="$ROUTE_CORNERS" THREADS=$REPAIR_THREADS \
    $openroad -threads "$REPAIR_THREADS" -exit flow/route_trial.tcl 2>&1 \
    | tee "$folder/logs/route_trial_$round.log" | grep -E '^route_trial:|ERROR|^Error'
  test -f "$input/repair/sizes.txt"

  # Apply them, delay the hold misses and route globally
  FLOW_DIR=$input SDC_FILE=$func_sdc REPAIR_ROUTE=$route_mode HOLD_TARGETS=$checked/hold_targets.txt \
    CORNERS="$ROUTE_CORNERS" THREADS=$REPAIR_THREADS \
    $openroad -threads "$REPAIR_THREADS" -exit flow/route_repair.tcl 2>&1 \
    | tee "$folder/logs/route_repair_$round.log" | grep -E '^route_repair:|ERROR|^Error'

  # Take an unchanged database as it is
  # The stage then wrote the final files itself, and the check above found no miss.
  if ! test -s "$input/repair/route.odb"; then
    if [ "$misses" -ne 0 ]; then
      echo "repair_rounds: round $round left $misses hold misses unrepaired"
      exit 1
    fi
    final=written
    break
  fi

  # Route the change in detail
  if [ "$route_mode" = full ]; then
    FLOW_DIR=$input/repair CORNERS="$ROUTE_CORNERS" THREADS=$REPAIR_ROUTE_THREADS \
      $openroad -threads "$REPAIR_ROUTE_THREADS" -exit flow/droute.tcl 2>&1 \
      | tee "$folder/logs/repair_droute_$round.log" | grep -E '^droute:|DRT-0199|ERROR|^Error'
  else
    FLOW_DIR=$input THREADS=$REPAIR_ROUTE_THREADS \
      $openroad -threads "$REPAIR_ROUTE_THREADS" -exit flow/route_incremental.tcl 2>&1 \
      | tee "$folder/logs/route_incremental_$round.log" | grep -E '^route_incremental:|DRT-0199|ERROR|^Error'
  fi

  # Close the routed change by Vt swaps
  env FLOW_DIR="$input/repair" SDC_FILE="$func_sdc" $closure_settings CORNERS="$ROUTE_CORNERS" \
    $openroad -threads "$THREADS" -exit flow/closure.tcl 2>&1 \
    | tee "$folder/logs/repair_closure_$round.log" | grep -E '^closure:|^worst|ERROR|^Error'
  FLOW_DIR=$input/repair $openroad -threads "$THREADS" -exit flow/closure_apply.tcl 2>&1 \
    | tee "$folder/logs/repair_closure_apply_$round.log" | grep -E '^closure:|ERROR|^Error'

  # Hand the result to the next round
  next=$folder/round_$((round + 1))
  mkdir -p "$next"
  mv "$input/repair/final.odb" "$next/closure.odb"
  mv "$input/repair/final.def" "$input/repair/final.v" "$next/"
  cp "$input/repair/droute.spef" "$next/droute.spef"
  input=$next
done

# Write the final database
if [ "$final" != written ]; then
  cp "$final/closure.odb" "$folder/final.odb"
  cp "$final/final.def" "$final/final.v" "$folder/"
fi
test -s "$folder/final.odb"
echo "repair_rounds: wrote $folder/final.odb after round $round"
