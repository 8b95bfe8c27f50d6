#!/usr/bin/env bash
# Datapath unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
build=${UNIT_BUILD:-$root/build/unit}
verilate=${VERILATE:-verilator}
jobs=${UNIT_JOBS:-4}
cases=${LANE_CASES:-100000}
seed=${LANE_SEED:-1}
mkdir -p "$build"

# Build one harness with its top
build_harness() {
  local name=$1 top=$2
  shift 2
  echo "run_unit: building $name"
  $verilate --cc --exe --build -j "$jobs" -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/$name" -o "$name" \
    "$@" >"$build/$name.build.log" 2>&1 || {
    tail -20 "$build/$name.build.log"
    echo "run_unit: $name failed to build"
    exit 1
  }
}

# Flip the lowest bit of one hex field on one line
corrupt() {
  python3 -c '
import sys
path, line, field = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
for number, text in enumerate(open(path), 1):
    words = text.split()
    if number == line:
        words[field] = "%0*x" % (len(words[field]), int(words[field], 16) ^ 1)
    print(" ".join(words))
' "$@"
}

# Expect a failure on a planted fault
expect_failure() {
  local name=$1
  shift
  echo "run_unit: $name must fail on a planted fault"
  if "$@" >"$build/$name.negative.log" 2>&1; then
    cat "$build/$name.negative.log"
    echo "run_unit: $name passed despite the planted fault"
    exit 1
  fi
  grep -m 1 -E "got|mismatch" "$build/$name.negative.log" || true
}

run_arith() {
  python3 "$root/tests/unit/arith_vectors.py" "$build/arith_vectors"
  build_harness tb_arith arith_top \
    "$rtl/grebe_mul255.sv" "$rtl/grebe_recip_table.sv" \
    "$rtl/grebe_sqrt_table.sv" "$root/tests/unit/arith_top.sv" \
    "$root/tests/unit/tb_arith.cpp"

  echo "run_unit: comparing products and tables with the model"
  "$build/tb_arith/tb_arith" "$build/arith_vectors"

  # Flip one bit of one product and one table entry
  local bad=$build/arith_vectors_bad
  mkdir -p "$bad"
  corrupt "$build/arith_vectors/mul.txt" 40000 2 >"$bad/mul.txt"
  corrupt "$build/arith_vectors/recip.txt" 200 1 >"$bad/recip.txt"
  cp "$build/arith_vectors/sqrt.txt" "$bad/sqrt.txt"
  expect_failure tb_arith "$build/tb_arith/tb_arith" "$bad"
}

run_lane() {
  echo "run_unit: writing $cases lane cases, seed $seed"
  python3 "$root/model/grebe_arith.py" vectors "$cases" "$seed" "$build/lane_vectors.txt" |
    tail -1
  build_harness tb_lane lane_pair_top \
    "$root/tests/unit/grebe_clock_gate_model.sv" \
    "$rtl/grebe_mul255.sv" "$rtl/grebe_recip_table.sv" \
    "$rtl/grebe_sqrt_table.sv" "$rtl/grebe_nonsep.sv" \
    "$rtl/grebe_lane.sv" "$root/tests/unit/lane_pair_top.sv" \
    "$root/tests/unit/tb_lane.cpp"

  echo "run_unit: running the lane pair on random cases"
  "$build/tb_lane/tb_lane" "$build/lane_vectors.txt" "$seed"

  echo "run_unit: running the lane pair on directed cases"
  python3 "$root/tests/unit/lane_corners.py" "$seed" "$build/lane_corners.txt" | tail -1
  "$build/tb_lane/tb_lane" "$build/lane_corners.txt" "$seed"

  # Corrupt the expected word of one case
  corrupt "$build/lane_vectors.txt" 777 9 >"$build/lane_vectors_bad.txt"
  expect_failure tb_lane "$build/tb_lane/tb_lane" "$build/lane_vectors_bad.txt" "$seed"
}

# Stop when no four-state simulator is given
need_four_state() {
  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "run_unit: FOUR_STATE_SIM is not set; the four-state run cannot start"
    exit 1
  fi
}

# Run the four-state check
run_xcheck() {
  need_four_state
  local list=$build/xcheck.f
  printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
    "$rtl/grebe_mul255.sv" "$rtl/grebe_recip_table.sv" \
    "$rtl/grebe_sqrt_table.sv" "$rtl/grebe_nonsep.sv" \
    "$rtl/grebe_lane.sv" "$root/tests/unit/lane_pair_top.sv" \
    "$root/tests/unit/tb_lane_xcheck.sv" >"$list"
  if [ ! -s "$build/lane_vectors.txt" ]; then
    python3 "$root/model/grebe_arith.py" vectors 2000 "$seed" "$build/lane_vectors.txt" | tail -1
  fi

  echo "run_unit: four-state run of the lane pair"
  $FOUR_STATE_SIM -f "$list" --top tb_lane_xcheck +vectors="$build/lane_vectors.txt" \
    >"$build/xcheck.log" 2>&1 || {
    grep -v warning "$build/xcheck.log" | tail -15
    echo "run_unit: four-state run failed"
    exit 1
  }
  grep "tb_lane_xcheck:" "$build/xcheck.log"

  corrupt "$build/lane_vectors.txt" 5 9 >"$build/lane_vectors_bad.txt"
  expect_failure tb_lane_xcheck $FOUR_STATE_SIM -f "$list" --top tb_lane_xcheck \
    +vectors="$build/lane_vectors_bad.txt"
}

# Check the stack controller at both depths: its registers after each
# reset, then depth, flags, read and write levels over pushes and pops
run_stack() {
  need_four_state
  local levels
  for levels in 4 6; do
    local reset_list=$build/stack_reset_$levels.f
    printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
      "$rtl/grebe_sram.sv" "$root/tb/models/fakeregfile_128x64.sv" \
      "$rtl/grebe_stack.sv" "$root/tests/unit/tb_stack_reset.sv" >"$reset_list"

    echo "run_unit: four-state reset test of the stack controller at $levels levels"
    if ! $FOUR_STATE_SIM -f "$reset_list" --top tb_stack_reset +define+TEST_LEVELS=$levels 2>&1 |
      tee "$build/stack_reset_$levels.log" | grep "tb_stack_reset:"; then
      echo "run_unit: stack controller reset test failed at $levels levels"
      exit 1
    fi

    local levels_list=$build/stack_levels_$levels.f
    printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
      "$rtl/grebe_sram.sv" "$root/tb/models/fakeregfile_128x64.sv" \
      "$rtl/grebe_stack.sv" "$root/tests/unit/tb_stack_levels.sv" >"$levels_list"

    echo "run_unit: four-state level test of the stack controller at $levels levels"
    if ! $FOUR_STATE_SIM -f "$levels_list" --top tb_stack_levels +define+TEST_LEVELS=$levels 2>&1 |
      tee "$build/stack_levels_$levels.log" | grep "tb_stack_levels:"; then
      echo "run_unit: stack controller level test failed at $levels levels"
      exit 1
    fi
  done

  # Drop the reset term of the sequencer's clock gate enable
  expect_failure tb_stack_reset $FOUR_STATE_SIM -f "$build/stack_reset_4.f" --top tb_stack_reset \
    +define+DROP_SEQUENCER_RESET
  grep -q "idle reset left" "$build/tb_stack_reset.negative.log" || {
    echo "run_unit: tb_stack_reset failed for another reason than the idle reset"
    exit 1
  }

  # Let a push under a knockout parent take the parent as its backdrop
  expect_failure tb_stack_levels $FOUR_STATE_SIM -f "$build/stack_levels_6.f" --top tb_stack_levels \
    +define+TEST_LEVELS=6 +define+PLANT_BACKDROP_FAULT
  grep -q "backdrop got" "$build/tb_stack_levels.negative.log" || {
    echo "run_unit: tb_stack_levels failed for another reason than the backdrop level"
    exit 1
  }
}

# Check CONTROL.stop_on_error and STATUS.error_stopped against same-cycle
# ring writes, clears and resets
run_regs() {
  need_four_state
  local list=$build/regs.f
  printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
    "$rtl/grebe_sync.sv" "$rtl/grebe_regs.sv" \
    "$root/tests/unit/tb_regs.sv" >"$list"

  local levels
  for levels in 4 6; do
    echo "run_unit: four-state test of the register unit at $levels levels"
    if ! $FOUR_STATE_SIM -f "$list" --top tb_regs +define+TEST_LEVELS=$levels 2>&1 |
      tee "$build/regs_$levels.log" | grep "tb_regs:"; then
      echo "run_unit: register unit test failed at $levels levels"
      exit 1
    fi
  done

  # Let a CONTROL write win over an error in the same cycle
  expect_failure tb_regs $FOUR_STATE_SIM -f "$list" --top tb_regs \
    +define+WRITE_BEATS_ERROR
  grep -q "ring write in the same cycle as an error: pause got" "$build/tb_regs.negative.log" || {
    echo "run_unit: tb_regs failed for another reason than the same-cycle write"
    exit 1
  }

  # Drive STATUS bit 5 from pause
  expect_failure tb_regs $FOUR_STATE_SIM -f "$list" --top tb_regs \
    +define+PAUSE_AS_STOPPED
  grep -q "written pause: STATUS got" "$build/tb_regs.negative.log" || {
    echo "run_unit: tb_regs failed for another reason than the written pause"
    exit 1
  }

  # Let a CONTROL write clear error_stopped in the error's cycle
  expect_failure tb_regs $FOUR_STATE_SIM -f "$list" --top tb_regs \
    +define+CLEAR_BEATS_ERROR
  grep -q "ring write in the same cycle as an error: STATUS got" "$build/tb_regs.negative.log" || {
    echo "run_unit: tb_regs failed for another reason than the same-cycle clear"
    exit 1
  }
}

# Check the ring node and register unit on two clocks: a read that a short
# core reset meets, the frame after a cut frame, a ring reset at a slow core
# clock, and back-to-back and random frames
run_ring() {
  need_four_state
  local list=$build/ring.f
  printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
    "$rtl/grebe_sync.sv" "$rtl/grebe_regs.sv" "$rtl/grebe_ring.sv" \
    "$root/tests/unit/tb_ring.sv" >"$list"

  local levels
  for levels in 4 6; do
    echo "run_unit: four-state test of the ring node at $levels levels"
    if ! $FOUR_STATE_SIM -f "$list" --top tb_ring --timescale 1ns/1ps +define+TEST_LEVELS=$levels 2>&1 |
      tee "$build/ring_$levels.log" | grep "tb_ring:"; then
      echo "run_unit: ring node test failed at $levels levels"
      exit 1
    fi
  done

  # Last RTL before the mends of the held read data's reset, the record that
  # a cut frame kept and the ring reset's loads of the access registers
  local unmended=1f110b3
  local old=$build/ring_unmended
  rm -rf "$old"
  mkdir -p "$old"
  git -C "$root" archive "$unmended" rtl | tar -x -C "$old"
  printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
    "$old/rtl/grebe_sync.sv" "$old/rtl/grebe_regs.sv" "$old/rtl/grebe_ring.sv" \
    "$root/tests/unit/tb_ring.sv" >"$build/ring_unmended.f"

  expect_failure tb_ring $FOUR_STATE_SIM -f "$build/ring_unmended.f" --top tb_ring --timescale 1ns/1ps
  local fault
  for fault in "read under a short core reset" "frame after a cut frame" \
    "ring reset after a CONTROL write"; do
    grep -m 1 "tb_ring: $fault.* got " "$build/tb_ring.negative.log" || {
      echo "run_unit: tb_ring did not report \"$fault\" on the RTL of $unmended"
      exit 1
    }
  done
}

# Measure how slow clk can be for ring frames, at ring_clk 100 MHz. This is
# a measurement, not a test, so "all" leaves it out. Further arguments go to
# the simulator, such as +sweep_low=140 +sweep_high=160 +sweep_step=1.
run_ring_sweep() {
  need_four_state
  local list=$build/ring_sweep.f
  printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
    "$rtl/grebe_sync.sv" "$rtl/grebe_regs.sv" "$rtl/grebe_ring.sv" \
    "$root/tests/unit/tb_ring.sv" >"$list"

  echo "run_unit: clock sweep of the ring node"
  $FOUR_STATE_SIM -f "$list" --top tb_ring --timescale 1ns/1ps +sweep "$@" 2>&1 |
    tee "$build/ring_sweep.log" | grep "tb_ring:"
}

# Check the flatten stage's east stream under back-pressure
run_flatten() {
  need_four_state
  local list=$build/flatten.f
  printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
    "$rtl/grebe_flatten.sv" "$root/tests/unit/tb_flatten.sv" >"$list"

  echo "run_unit: four-state test of the flatten stage"
  if ! $FOUR_STATE_SIM -f "$list" --top tb_flatten 2>&1 |
    tee "$build/flatten.log" | grep "tb_flatten:"; then
    echo "run_unit: flatten stage test failed"
    exit 1
  fi

  # Leave the output register unclocked as the first beat of a flatten arrives
  expect_failure tb_flatten $FOUR_STATE_SIM -f "$list" --top tb_flatten \
    +define+PLANT_ENABLE_WITHOUT_READ
  grep -m 1 -B 1 "a_skid_behind_beat" "$build/tb_flatten.negative.log" || {
    echo "run_unit: tb_flatten failed for another reason than a_skid_behind_beat"
    exit 1
  }
}

# Last RTL before the SoftLight and shift-mode mends, whose assertions fire
# in shift mode
shift_base=1f110b3

# List the whole block from one RTL folder, with the unit test models
shift_list() {
  local source=$1
  printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
    "$source/grebe_sync.sv" "$source/grebe_mul255.sv" \
    "$source/grebe_recip_table.sv" "$source/grebe_sqrt_table.sv" \
    "$source/grebe_sram.sv" "$source/grebe_nonsep.sv" "$source/grebe_lane.sv" \
    "$source/grebe_front.sv" "$source/grebe_stack.sv" "$source/grebe_flatten.sv" \
    "$source/grebe_regs.sv" "$source/grebe_ring.sv" "$source/grebe.sv" \
    "$root/tb/models/fakeregfile_128x64.sv" "$root/tests/unit/tb_shift.sv"
}

# Shift the whole block at both depths with random inputs, then reset it
# and check that it works again. Any assertion that fires fails the step.
run_shift() {
  need_four_state
  local list=$build/shift.f
  shift_list "$rtl" >"$list"

  local levels
  for levels in 4 6; do
    echo "run_unit: four-state shift test of the block at $levels levels"
    local log=$build/shift_$levels.log
    if ! $FOUR_STATE_SIM -f "$list" --top tb_shift --timescale 1ns/1ps +define+GREBE_LEVELS=$levels \
      >"$log" 2>&1; then
      grep -v warning "$log" | tail -15
      echo "run_unit: shift test failed at $levels levels"
      exit 1
    fi
    grep "tb_shift:" "$log"
    if grep -i -A 1 "assert" "$log"; then
      echo "run_unit: an assertion fired in the shift test at $levels levels"
      exit 1
    fi
  done

  # Run the same test on the last RTL whose assertions fire in shift mode
  local base=$build/shift_base
  rm -rf "$base"
  mkdir -p "$base"
  git -C "$root" archive "$shift_base" rtl | tar -x -C "$base"
  shift_list "$base/rtl" >"$build/shift_base.f"
  expect_failure tb_shift $FOUR_STATE_SIM -f "$build/shift_base.f" --top tb_shift --timescale 1ns/1ps
  grep -i -m 1 -A 1 "assert" "$build/tb_shift.negative.log" || {
    echo "run_unit: tb_shift failed on $shift_base for another reason than an assertion"
    exit 1
  }
}

case ${1:-all} in
  arith) run_arith ;;
  lane) run_lane ;;
  xcheck) run_xcheck ;;
  stack) run_stack ;;
  regs) run_regs ;;
  ring) run_ring ;;
  flatten) run_flatten ;;
  shift) run_shift ;;
  ring-sweep) run_ring_sweep "${@:2}" ;;
  all)
    run_arith
    run_lane
    run_xcheck
    run_stack
    run_regs
    run_ring
    run_flatten
    run_shift
    ;;
  *)
    echo "usage: run_unit.sh [arith|lane|xcheck|stack|regs|ring|flatten|shift|all] or ring-sweep [PLUSARGS]"
    exit 2
    ;;
esac
echo "run_unit: ${1:-all} done"
