#!/bin/sh
# Plant known bugs in copies of the control unit and require the testbench to catch each
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/tb_ctrl_mutants
mkdir -p "$out"
failed=0

# list the failing checks of a run without their times
fails() {
  sed -n 's/^\[tb\] FAIL[^:]*: //p' "$1" | sort -u
}

# Run the unchanged design first. A planted bug counts as caught only by a failing check that this
# run does not show, so a check that fails on the design itself catches nothing.
echo "[mutants] baseline: running"
BUILD="$out/baseline" "$root/tb/unit/ctrl/run.sh" > "$out/baseline.log" 2>&1
if grep -q 'build failed' "$out/baseline.log"; then
  echo "[mutants] baseline: build failed, see $out/baseline.log"
  exit 1
fi
fails "$out/baseline.log" > "$out/baseline.fails"
echo "[mutants] baseline: $(wc -l < "$out/baseline.fails") failing checks"
sed 's/^/[mutants]   /' "$out/baseline.fails"

# plant one bug: name, file, original text, replacement
plant() {
  name=$1 file=$2 from=$3 to=$4
  copy="$out/$name/rtl"
  rm -rf "$out/$name"
  mkdir -p "$copy"
  cp -r "$root/rtl/common" "$root/rtl/ctrl" "$copy/"
  count=$(grep -cF "$from" "$copy/ctrl/$file")
  if [ "$count" -ne 1 ]; then
    echo "[mutants] $name: text found on $count lines of $file, expected 1"
    failed=1
    return
  fi
  # take both texts literally
  from_pattern=$(printf '%s' "$from" | sed 's/[][\\.*^$|]/\\&/g')
  to_text=$(printf '%s' "$to" | sed 's/[\\&|]/\\&/g')
  sed -i "s|$from_pattern|$to_text|" "$copy/ctrl/$file"
  if cmp -s "$copy/ctrl/$file" "$root/rtl/ctrl/$file"; then
    echo "[mutants] $name: nothing changed in $file"
    failed=1
    return
  fi
  echo "[mutants] $name: running"
  BUILD="$out/$name" RTL="$copy" "$root/tb/unit/ctrl/run.sh" > "$out/$name/run.log" 2>&1
  if grep -q 'build failed' "$out/$name/run.log"; then
    echo "[mutants] $name: does not build"
    failed=1
    return
  fi
  fails "$out/$name/run.log" | comm -23 - "$out/baseline.fails" > "$out/$name/new.fails"
  if [ -s "$out/$name/new.fails" ]; then
    echo "[mutants] $name: caught ($(wc -l < "$out/$name/new.fails") new failing checks, first: $(head -n 1 "$out/$name/new.fails"))"
  elif ! grep -q '^\[tb\] PASS\|^\[tb\] FAILED' "$out/$name/run.log"; then
    echo "[mutants] $name: caught (the simulation ended without a verdict)"
  else
    echo "[mutants] $name: NOT caught"
    failed=1
  fi
}

plant sweep_short  rxp_control.sv    "SWEEP_TICKS       = 18;" "SWEEP_TICKS       = 17;"
plant lead_floor_flat rxp_control.sv "18'(BASE_LEAD_TICKS) + {1'b0, spread_q}" "18'(BASE_LEAD_TICKS)"
plant lowering_unseen rxp_control.sv "lowers = 1'b1;" "lowers = 1'b0;"
plant settle_skipped rxp_control.sv "settle <= 14'(SETTLE_CYCLES);" "settle <= '0;"
plant commit_always rxp_control.sv   "if (commit_error == ERROR_NONE) begin" "if (1'b1) begin"
plant boot_unchecked rxp_flash.sv    "OP_BOOT:    if (!verified) refusal" "OP_BOOT:    if (1'b0) refusal"
plant crc_ignored  rxp_flash.sv      "if (~crc_state == image_crc) begin" "if (1'b1) begin"
plant stable_short rxp_link_guard.sv "STABLE_CYCLES = 500" "STABLE_CYCLES = 250"
plant loss_slow    rxp_link_guard.sv "LOSS_CYCLES   = 10" "LOSS_CYCLES   = 15"
plant write_unanswered rxp_control.sv "r_state <= R_ANSWER;" "r_state <= pb_is_write ? R_RESPOND : R_ANSWER;"
plant answer_wait_in_reset rxp_control.sv "if (!packer_in_reset)" "if (1'b1)"
plant bus_dropped_in_reset rxp_port_bus.sv "if (!rst_pk) begin" "if (1'b1) begin"
plant answer_bit_ignored rxp_control.sv \
  "answer_valid[pb_port] && answer_sequence[pb_port] == sent_sequence[pb_port]" "answer_valid[pb_port]"
plant owed_answer_sent_past rxp_control.sv "&& !answer_owed[pb_port];" ";"
plant push_bit_advanced rxp_control.sv "pushing ? sent_sequence[p] : ~sent_sequence[p]" "~sent_sequence[p]"
plant switch_ok_when_port1_refused rxp_control.sv \
  "end else if (switch_step == SWITCH_SECOND && !answer_data[pb_port][0]) begin" "end else if (switch_step == SWITCH_SECOND) begin"
plant switch_port0_refusal_ignored rxp_control.sv \
  "if (switch_step == SWITCH_FIRST && !answer_data[pb_port][0]) begin" "if (switch_step == SWITCH_FIRST) begin"
plant switch_asks_port0_twice rxp_control.sv "pb_port     <= 1'b1;" "pb_port     <= 1'b0;"
plant busy_code_lost rxp_control.sv  "last_error      <= ERROR_CPL_SIZE_BUSY;" "last_error      <= ERROR_NONE;"
plant cpl_size_range_unchecked rxp_control.sv \
  "failing[ERROR_CPL_SIZE_BUSY]    = staged[S_CPL_SIZE] > 17'd1;" "failing[ERROR_CPL_SIZE_BUSY]    = 1'b0;"
plant floor16_step_short rxp_control.sv "FLOOR_STEP_16     = 15;" "FLOOR_STEP_16     = 14;"
plant floor8_rounded_down rxp_control.sv "16'd3) >> 2);" "16'd2) >> 2);"
plant floor_follows_active rxp_control.sv "else if (staged_wide)" "else if (active_wide)"
plant ring_timer_min_short rxp_control.sv "staged[S_RING_TIMER] < 17'(MIN_RING_TIMER)" "staged[S_RING_TIMER] < 17'(MIN_RING_TIMER - 1)"
plant ring_timer_zero_refused rxp_control.sv "staged[S_RING_TIMER] != '0 && " ""
plant lane_tap_unhalved rxp_control.sv "shown_first + shown_width[7:1]" "shown_first + shown_width[6:0]"
plant lane_last_tap_late rxp_control.sv "7'(shown_end - 8'd1)" "7'(shown_end)"
plant lane_other_ungated rxp_control.sv "shown_other_seen ? shown_other : 7'd0" "shown_other"
plant lane_link_of_select rxp_control.sv "link_copy[11*(n / 8) +: 11]" "link_copy[11*(n / 9) +: 11]"
plant ppm_divisor_two rxp_control.sv "{dividend[21:0], trial >= 3'd3}" "{dividend[21:0], trial >= 3'd2}"
plant ppm_sign_lost rxp_control.sv "ppm_negative ? -32'(dividend) : 32'(dividend)" "32'(dividend)"
plant ppm_nominal_medium rxp_control.sv "2'd1:    return 24'd300_000;" "2'd1:    return 24'd300_001;"
plant ppm_scale_ten rxp_control.sv "(ppm_magnitude << 3) + (ppm_magnitude << 1)" "(ppm_magnitude << 3) + ppm_magnitude"
plant window_short_long rxp_control.sv "2'd0:    return 23'(WINDOW_SHORT);" "2'd0:    return 23'(WINDOW_MEDIUM);"
plant copy_taken_twice rxp_record_copy.sv "acknowledge <= request_sync;" "acknowledge <= acknowledge;"

if [ $failed -ne 0 ]; then
  echo "[mutants] FAILED"
  exit 1
fi
echo "[mutants] PASS, every planted bug caught"
