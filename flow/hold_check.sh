#!/bin/bash
# Knysna-RP hold check at FF in both modes

set -eo pipefail
design=$1
dir=$2
tag=$3
func_sdc=$4
shift_sdc=$(dirname "$func_sdc")/shift.sdc
logs=$(dirname "$dir")/logs
openroad="timeout ${CHECK_TIMEOUT:-1h} ${OPENROAD:-openroad} -no_init -no_splash -threads ${CHECK_THREADS:-8} -exit"
mkdir -p "$dir" "$logs"
rm -f "$dir"/hold_*.txt "$dir/check.spef"

# Extract the wires in a session of their own
FLOW_DIR=$dir EXTRACT_DESIGN=$design EXTRACT_SPEF=$dir/check.spef CORNERS=fast THREADS=${CHECK_THREADS:-8} \
  $openroad flow/extract.tcl 2>&1 | tee "$logs/hold_check_${tag}_extract.log" | grep -E '^extract:|ERROR|^Error'
test -s "$dir/check.spef"

# Time each mode in a session of its own, as sign-off does
for mode in func shift; do
  sdc=$func_sdc
  [ "$mode" = shift ] && sdc=$shift_sdc
  log=$logs/hold_check_${tag}_$mode.log
  FLOW_DIR=$dir CHECK_DESIGN=$design CHECK_SPEF=$dir/check.spef CHECK_SDC=$sdc CHECK_MODE=$mode \
    CHECK_HOLD_MARGIN=${REPAIR_HOLD_MARGIN:-5} CHECK_REPORT=$dir/hold_$mode.txt CORNERS=fast THREADS=${CHECK_THREADS:-8} \
    $openroad flow/hold_check.tcl 2>&1 | tee "$log" | grep -E '^hold_check:|ERROR|^Error'
  if ! grep -qE "^hold_check: $mode at FF, [0-9]+ endpoints under 0 ps" "$log" || ! test -f "$dir/hold_$mode.txt"; then
    echo "hold_check: the $mode session left no result"
    exit 1
  fi
done

# Join the lists and count the misses
cat "$dir/hold_func.txt" "$dir/hold_shift.txt" > "$dir/hold_targets.txt"
rm -f "$dir/check.spef"
misses=$(awk '$2 < 0' "$dir/hold_targets.txt" | wc -l)
echo "$misses" > "$dir/hold_misses.txt"
echo "hold_check: $tag has $misses hold misses at FF, $(wc -l < "$dir/hold_targets.txt") endpoints under ${REPAIR_HOLD_MARGIN:-5} ps"
