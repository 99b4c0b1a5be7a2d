#!/usr/bin/env bash
# ===========================================================================
# run.sh : hand-off views of the routed block
# ===========================================================================
#
# Usage: scripts/views/run.sh RESULTS_DIR OUT_DIR
#
# RESULTS_DIR is the ORFS results folder of a routed run. OUT_DIR receives
# the views and their MANIFEST, and OUT_DIR/work the logs.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/views
results=${1:?usage: $0 RESULTS_DIR OUT_DIR}
out=${2:?usage: $0 RESULTS_DIR OUT_DIR}
threads=2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "views: $*: FAIL"
  exit 1
}
trap 'echo "views: stopped at line $LINENO: FAIL"' ERR

for tool in openroad sta make sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ---------------------------------------------------------------------------
# Routed database
# ---------------------------------------------------------------------------
[[ -d $results ]] || fail "$results not found"
results=$(cd "$results" && pwd)
for file in 6_final.odb 6_final.gds 6_final.spef; do
  [[ -s $results/$file ]] || fail "$results/$file missing"
done

mkdir -p "$out/work"
out=$(cd "$out" && pwd)
work=$out/work
views=(bse.gds bse.lef bse_slow.lib bse_fast.lib bse.v bse.spef bse_func_slow.sdc bse_func_fast.sdc
       bse_shift_slow.sdc bse_shift_fast.sdc bse_pins.csv bse_power.rst)

# A failed run must not leave the views of an earlier one behind, nor
# views that an earlier version of this script wrote.
find "$out" -maxdepth 1 -type f -delete

echo "results  $results"
echo "views    $out"

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------
cp "$results/6_final.gds"  "$out/bse.gds"
cp "$results/6_final.spef" "$out/bse.spef"
cp "$root/doc/power.rst"             "$out/bse_power.rst"

# ---------------------------------------------------------------------------
# Abstract, netlist and pin order
# ---------------------------------------------------------------------------
started=$SECONDS
BSE_ODB=$results/6_final.odb BSE_VIEWS=$out BSE_PIN_PLAN=$root/flow/pin_plan.tcl \
  openroad -no_splash -threads $threads -exit "$here/abstract.tcl" > "$work/abstract.log" 2>&1 ||
  fail "abstract not written, see $work/abstract.log"
echo "abstract $((SECONDS - started)) s"

started=$SECONDS
"${PYTHON_EXE:-python3}" "$here/lef_check.py" "$out/bse.lef" "$out/bse.gds" > "$work/lef_check.log" 2>&1 ||
  fail "LEF obstructions leave block metal uncovered, see $work/lef_check.log"
echo "lef check $((SECONDS - started)) s"

# ---------------------------------------------------------------------------
# Constraints of the timing models
# ---------------------------------------------------------------------------
# write_timing_model adds the delay of a port's driving cell to every arc
# of the model, so the top's own clock buffer would be counted twice.
# OpenSTA has no command that removes a driving cell once set, so the models
# read a copy of the functional constraints without set_driving_cell.
views_sdc=$work/bse_views.sdc
awk '/^[ \t]*set_driving_cell[ \t]/ { removed++; next } { print } END { exit (removed != 1) }' \
  "$root/constraints/bse_func.sdc" > "$views_sdc" ||
  fail "constraints/bse_func.sdc does not set its driving cell in exactly one command"
if grep -q set_driving_cell "$views_sdc"; then
  fail "$views_sdc still sets a driving cell"
fi

# ---------------------------------------------------------------------------
# Timing models, one corner a session
# ---------------------------------------------------------------------------
# The Liberty lists are those of the flow's corners. The fakeram views are
# typical only and stand in at both corners.
corner_libraries() {
  make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" "print-$1" |
    sed -n "s/^$1: *//p"
}

declare -A clock_to_output
for corner in slow fast; do
  libraries=$(corner_libraries "${corner^^}_LIB_FILES")
  [[ -n $libraries ]] || fail "no Liberty files for the $corner corner"
  for file in $libraries; do
    [[ -f $file ]] || fail "$file missing"
  done

  started=$SECONDS
  BSE_ODB=$results/6_final.odb BSE_SPEF=$results/6_final.spef BSE_SDC=$views_sdc \
  BSE_LIBERTY_FILES=$libraries BSE_LIBRARY=bse_$corner BSE_MODEL=$out/bse_$corner.lib \
    openroad -no_splash -threads $threads -exit "$here/timing_model.tcl" > "$work/model_$corner.log" 2>&1 ||
    fail "$corner model not written, see $work/model_$corner.log"
  [[ -s $out/bse_$corner.lib ]] || fail "$corner model empty, see $work/model_$corner.log"
  echo "$corner model $((SECONDS - started)) s"

  BSE_MODEL=$out/bse_$corner.lib BSE_WORK=$work \
    sta -no_splash -exit "$here/model_check.tcl" > "$work/check_$corner.log" 2>&1 ||
    fail "$corner model not read back, see $work/check_$corner.log"
  clock_to_output[$corner]=$(awk '$1 == "pix_clock_to_output" { print $2 }' "$work/check_$corner.log")
  [[ -n ${clock_to_output[$corner]} ]] || fail "no clock-to-output in $work/check_$corner.log"

  # Port paths of the model against the flat block under the same probe
  # constraints. The inputs' setup and hold arcs must equal the flat
  # block's, and no output's clock-to-output may be shorter than the flat
  # block's latest (the model may not be optimistic for setup). A Liberty
  # arc holds one clock-to-output, the latest, so the model's earliest is
  # the latest too: that hold gap is printed, and the integration notes
  # send hold at the outputs to the netlist and parasitics.
  started=$SECONDS
  BSE_ODB=$results/6_final.odb BSE_SPEF=$results/6_final.spef BSE_LIBERTY_FILES=$libraries \
    openroad -no_splash -threads $threads -exit "$here/model_compare.tcl" > "$work/compare_flat_$corner.log" 2>&1 ||
    fail "flat port paths not timed, see $work/compare_flat_$corner.log"
  BSE_MODEL=$out/bse_$corner.lib BSE_WORK=$work \
    sta -no_splash -exit "$here/model_compare.tcl" > "$work/compare_model_$corner.log" 2>&1 ||
    fail "$corner model port paths not timed, see $work/compare_model_$corner.log"
  "$here/model_compare.awk" -v corner=$corner "$work/compare_flat_$corner.log" "$work/compare_model_$corner.log" \
    > "$work/compare_$corner.txt" || {
    cat "$work/compare_$corner.txt"
    fail "$corner model port paths differ from the flat block's, see $work/compare_$corner.txt"
  }
  grep '^summary' "$work/compare_$corner.txt"
  echo "$corner comparison $((SECONDS - started)) s"
done

# ---------------------------------------------------------------------------
# SDC views, one mode and corner a session
# ---------------------------------------------------------------------------
# The views carry the clock arrivals that the constraints measure on this
# database as plain numbers. Read back, their port slack may differ from
# that of the constraints by half the early-to-late spread of the reference
# pin's arrival, since the constraints use its early or late arrival and
# the views the mean.
run_name=$(echo "$results" | sed -n 's#.*/flow/\([^/]*\)/results/.*#\1#p')
database=$(sha256sum "$results/6_final.odb" | cut -c1-12)
for mode in func shift; do
  for corner in slow fast; do
    view=bse_${mode}_${corner}.sdc
    libraries=$(corner_libraries "${corner^^}_LIB_FILES")
    title="$([[ $mode == func ]] && echo functional || echo scan shift) mode, $corner corner, ps and fF"
    export BSE_ODB=$results/6_final.odb BSE_SPEF=$results/6_final.spef BSE_LIBERTY_FILES=$libraries
    BSE_SDC=$root/constraints/bse_$mode.sdc BSE_VIEW=$out/$view BSE_TITLE="$title" \
    BSE_SOURCE="constraints/bse_$mode.sdc on run ${run_name:-unnamed} (6_final.odb $database), $corner corner" \
      openroad -no_splash -threads $threads -exit "$here/sdc_view.tcl" > "$work/sdc_${mode}_$corner.log" 2>&1 ||
      fail "$view not written, see $work/sdc_${mode}_$corner.log"
    BSE_VIEW_CHECK=$out/$view \
      openroad -no_splash -threads $threads -exit "$here/sdc_view.tcl" > "$work/sdc_${mode}_${corner}_check.log" 2>&1 ||
      fail "$view not read back, see $work/sdc_${mode}_${corner}_check.log"
    unset BSE_ODB BSE_SPEF BSE_LIBERTY_FILES
    awk -v view="$view" '
      FNR == NR && $1 == "half_spread" { if ($3 > tolerance) tolerance = $3 }
      FNR == NR && $1 == "port_slack"  { own[$2 " " $3] = $4 }
      FNR != NR && $1 == "port_slack"  { read_back[$2 " " $3] = $4 }
      END {
        if (length(own) != 4 || length(read_back) != 4) { print "views: " view " port slack missing"; exit 1 }
        for (key in own) {
          difference = read_back[key] - own[key]
          printf "%s  %-12s own %8.2f  view %8.2f  (within %.2f)\n", view, key, own[key], read_back[key], tolerance + 0.5
          if (difference > tolerance + 0.5 || difference < -tolerance - 0.5) failed = 1
        }
        exit failed
      }' "$work/sdc_${mode}_$corner.log" "$work/sdc_${mode}_${corner}_check.log" ||
      fail "$view port slack differs from the constraints' by more than the spread"
    grep -q "at_mean_arrival\|sdc\.tcl" "$out/$view" && fail "$view still needs the helper"
  done
done

# ---------------------------------------------------------------------------
# Corner check
# ---------------------------------------------------------------------------
# A model written with both corners loaded takes the slow clock-to-output
# in its fast view, which hides hold misses at the top.
echo "pixel link clock-to-output  slow ${clock_to_output[slow]} ps  fast ${clock_to_output[fast]} ps"
awk -v slow="${clock_to_output[slow]}" -v fast="${clock_to_output[fast]}" 'BEGIN { exit !(fast < slow) }' ||
  fail "fast clock-to-output is not below the slow one"

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
{
  echo "results   $results"
  echo "database  6_final.odb $(sha256sum "$results/6_final.odb" | cut -d' ' -f1)"
  echo
  printf "%-16s %12s  %s\n" file bytes sha256
  for view in "${views[@]}"; do
    [[ -s $out/$view ]] || fail "$view missing"
    printf "%-16s %12d  %s\n" "$view" "$(stat -c %s "$out/$view")" "$(sha256sum "$out/$view" | cut -d' ' -f1)"
  done
} > "$work/MANIFEST"
mv "$work/MANIFEST" "$out/MANIFEST"

echo "views: PASS"
