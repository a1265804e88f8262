#!/usr/bin/env bash
# Bad inputs for scripts/xprop.sh, scripts/check_cells.tcl,
# scripts/check_clock.tcl and the reset paths of scripts/check_constraints.tcl:
# each must fail with its own message.
# Usage: STAGE_INPUT=build/bte/3_5_placed.odb CLOCK_INPUT=build/bte/4_1_clock_tree.odb [SCRATCH=build/check_cases] [RTL_DIR=rtl] tests/cases/checks/run.sh
set -uo pipefail
cd "$(dirname "$0")/../../.."

SCRATCH=${SCRATCH:-${BUILD:-build}/check_cases}
RTL_DIR=${RTL_DIR:-rtl}
THREADS=${THREADS:-4}
mkdir -p "$SCRATCH"
wrong=0

# Run a case and require a failure whose output contains the expected text
expect_failure() {
  local name=$1 expected=$2 log=$SCRATCH/$1.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "case $name: passed, but must fail ($log)"
    wrong=$((wrong + 1))
  elif grep -q -F -- "$expected" "$log"; then
    echo "case $name: fails as it should: $(grep -m1 -F -- "$expected" "$log")"
  else
    echo "case $name: fails, but not with \"$expected\" ($log):"
    grep -E 'FAIL|fault|Error' "$log" | head -5
    wrong=$((wrong + 1))
  fi
}

# Copy of the RTL, and an edit of one of its files that must match exactly once
rtl_variant() {
  rm -rf "${SCRATCH:?}/$1"
  cp -r "$RTL_DIR" "$SCRATCH/$1"
}

edit_once() {
  python3 - "$@" <<'EOF' || exit 1
import re, sys
path, pattern, replacement = sys.argv[1:]
text, count = re.subn(pattern, replacement, open(path).read())
if count != 1:
    sys.exit(f"{path}: the edit matched {count} times, not once")
open(path, "w").write(text)
EOF
}

# Four-state simulation
rtl_variant hreadyout_unreset
edit_once "$SCRATCH/hreadyout_unreset/bte_ahb.sv" \
  "(if \(!ahb_hresetn\) begin\n *state *<= STATE_IDLE;)\n *ahb_hreadyout <= 1'b1;" '\1'
expect_failure hreadyout_unreset "control output ahb_hreadyout is x" \
  env RTL_DIR="$SCRATCH/hreadyout_unreset" OUT="$SCRATCH/xprop_hreadyout" scripts/xprop.sh

rtl_variant handover_unreset
edit_once "$SCRATCH/handover_unreset/bte_ranker.sv" "\n *handover_valid <= 1'b0;" ""
expect_failure handover_unreset "control output demod_handover_valid is x" \
  env RTL_DIR="$SCRATCH/handover_unreset" OUT="$SCRATCH/xprop_handover" scripts/xprop.sh

rtl_variant steer_valid_renamed
edit_once "$SCRATCH/steer_valid_renamed/bte_top.sv" "output logic        steer_valid," "output logic        steer_strobe,"
edit_once "$SCRATCH/steer_valid_renamed/bte_top.sv" "\(steer_valid\)" "(steer_strobe)"
expect_failure steer_valid_renamed "steer_valid is listed but is not an output of bte_top" \
  env RTL_DIR="$SCRATCH/steer_valid_renamed" OUT="$SCRATCH/xprop_renamed" scripts/xprop.sh

expect_failure rtl_missing "no RTL directory" \
  env RTL_DIR="$SCRATCH/no_such_rtl" OUT="$SCRATCH/xprop_missing" scripts/xprop.sh

# Cell shares
if [[ -n ${STAGE_INPUT:-} ]]; then
  CASES_DIR=$SCRATCH openroad -no_init -exit -threads "$THREADS" tests/cases/checks/damage_cells.tcl \
    > "$SCRATCH/damage_cells.log" 2>&1 || { echo "damage_cells.tcl failed ($SCRATCH/damage_cells.log)"; exit 1; }
  for case in "slvt_heavy:SLVT is" "hold_heavy:hold buffers take" "unplaced:no placed standard cells" \
              "db_missing:no database to check"; do
    name=${case%%:*}
    expect_failure "$name" "${case#*:}" \
      env STAGE_INPUT="$SCRATCH/$name.odb" openroad -no_init -exit -threads "$THREADS" scripts/check_cells.tcl
  done
else
  echo "STAGE_INPUT not set: cell cases skipped"
  wrong=$((wrong + 1))
fi

# Clock figures
# The cases fail on a placed database as well as on a built tree, so the
# placed one serves when no tree is given. The tree cases below need a tree.
TREE_INPUT=${CLOCK_INPUT:-}
CLOCK_INPUT=${CLOCK_INPUT:-${STAGE_INPUT:-}}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
check_clock() {
  env "$@" FLOW_HOME="$FLOW_HOME" timeout 900 openroad -no_init -exit -threads "$THREADS" scripts/check_clock.tcl
}
if [[ -n $CLOCK_INPUT ]]; then
  CLOCK_INPUT=$CLOCK_INPUT CASES_DIR=$SCRATCH FLOW_HOME=$FLOW_HOME timeout 900 \
    openroad -no_init -exit -threads "$THREADS" tests/cases/checks/damage_clock.tcl \
    > "$SCRATCH/damage_clock.log" 2>&1 || { echo "damage_clock.tcl failed ($SCRATCH/damage_clock.log)"; exit 1; }
  head -c $(($(stat -c %s "$SCRATCH/clock_other.spef") / 2)) "$SCRATCH/clock_other.spef" > "$SCRATCH/clock_truncated.spef"
  expect_failure clock_db_missing "no database to check" \
    check_clock STAGE_INPUT="$SCRATCH/no_such.odb" CORNER=slow
  expect_failure clock_spef_missing "no SPEF at" \
    check_clock STAGE_INPUT="$CLOCK_INPUT" CORNER=slow SPEF="$SCRATCH/no_such.spef"
  expect_failure clock_spef_truncated "is not readable" \
    check_clock STAGE_INPUT="$CLOCK_INPUT" CORNER=slow SPEF="$SCRATCH/clock_truncated.spef"
  expect_failure clock_spef_other "clock nets have no parasitics" \
    check_clock STAGE_INPUT="$SCRATCH/sram_late.odb" CORNER=slow SPEF="$SCRATCH/clock_other.spef"
  expect_failure clock_plan_unmatched "skew plan group srams matches no clock pin" \
    check_clock STAGE_INPUT="$CLOCK_INPUT" CORNER=slow SKEW_PLAN=tests/cases/checks/plan_unmatched.tcl

  # The undamaged database must meet the measured plan, so that the late
  # macro is what the next case finds.
  log=$SCRATCH/clock_plan_measured.log
  check_clock STAGE_INPUT="$CLOCK_INPUT" CORNER=slow SKEW_PLAN="$SCRATCH/plan_measured.tcl" > "$log" 2>&1
  if ! grep -q "^measured .*u_ephemeris.u_sram.u_macro/clk" "$log"; then
    echo "case clock_plan_measured: the check did not reach the plan ($log)"
    wrong=$((wrong + 1))
  elif grep -q -F "measured: u_ephemeris.u_sram.u_macro/clk" "$log"; then
    echo "case clock_plan_measured: the undamaged database misses the measured plan ($log)"
    wrong=$((wrong + 1))
  else
    echo "case clock_plan_measured: the undamaged database meets the measured plan"
  fi
  expect_failure clock_sram_late "measured: u_ephemeris.u_sram.u_macro/clk" \
    check_clock STAGE_INPUT="$SCRATCH/sram_late.odb" CORNER=slow SKEW_PLAN="$SCRATCH/plan_measured.tcl"
else
  echo "neither CLOCK_INPUT nor STAGE_INPUT set: clock cases skipped"
  wrong=$((wrong + 1))
fi

# Clock sink slew, scan_clk skew in shift, leaf and macro drivers
# Each damaged case must fail on the driver, flop or tree that was damaged,
# since the undamaged tree may fault elsewhere.
if [[ -n $TREE_INPUT ]]; then
  CLOCK_INPUT=$TREE_INPUT CASES_DIR=$SCRATCH FLOW_HOME=$FLOW_HOME timeout 900 \
    openroad -no_init -exit -threads "$THREADS" tests/cases/checks/damage_clock_tree.tcl \
    > "$SCRATCH/damage_clock_tree.log" 2>&1 || { echo "damage_clock_tree.tcl failed ($SCRATCH/damage_clock_tree.log)"; exit 1; }
  damaged() {
    sed -n "s/^$1 //p" "$SCRATCH/tree_cases.txt"
  }
  mkdir -p "$SCRATCH/no_liberty"
  expect_failure clock_mode_unknown "set MODE to func or shift" \
    check_clock STAGE_INPUT="$TREE_INPUT" CORNER=slow MODE=scan
  expect_failure clock_typical_liberty_missing "no TT Liberty for" \
    check_clock STAGE_INPUT="$TREE_INPUT" CORNER=typical LIBERTY_DIR="$SCRATCH/no_liberty"
  expect_failure clock_leaf_moved "driver $(damaged leaf_driver) stands" \
    check_clock STAGE_INPUT="$SCRATCH/leaf_moved.odb" CORNER=slow
  expect_failure clock_leaf_weak "flip-flop clock pin $(damaged leaf_flop) has" \
    check_clock STAGE_INPUT="$SCRATCH/leaf_weak.odb" CORNER=typical
  expect_failure clock_macro_driver_far "macro clock pin $(damaged macro_pin): driver" \
    check_clock STAGE_INPUT="$SCRATCH/macro_driver_far.odb" CORNER=slow
  expect_failure clock_hclk_late "to the hclk tree" \
    check_clock STAGE_INPUT="$SCRATCH/hclk_late.odb" CORNER=slow MODE=shift
else
  echo "CLOCK_INPUT not set: clock tree cases skipped"
  wrong=$((wrong + 1))
fi

# Reset paths
# The check writes its reports under BUILD, so the case is given its own.
if [[ -n ${STAGE_INPUT:-} ]]; then
  CASES_DIR=$SCRATCH openroad -no_init -exit -threads "$THREADS" tests/cases/checks/damage_reset.tcl \
    > "$SCRATCH/damage_reset.log" 2>&1 || { echo "damage_reset.tcl failed ($SCRATCH/damage_reset.log)"; exit 1; }
  mkdir -p "$SCRATCH/reset_logic/bte/reports"
  expect_failure reset_logic "steer_rst_n reaches $(sed -n 's/^reset_endpoint //p' "$SCRATCH/reset_cases.txt") (logic)" \
    env STAGE_INPUT="$SCRATCH/reset_logic.odb" MODE=func BUILD="$SCRATCH/reset_logic" FLOW_HOME="$FLOW_HOME" THREADS="$THREADS" \
      ASAP7_USE_VT="${ASAP7_USE_VT:-$(sed -n 's/^export ASAP7_USE_VT ?= //p' flow/config.mk)}" \
      openroad -no_init -exit -threads "$THREADS" scripts/check_constraints.tcl
else
  echo "STAGE_INPUT not set: reset cases skipped"
  wrong=$((wrong + 1))
fi

if [[ $wrong -ne 0 ]]; then
  echo "CHECK CASES FAIL: $wrong cases did not fail as they should"
  exit 1
fi
echo "CHECK CASES PASS: every bad input was refused"
