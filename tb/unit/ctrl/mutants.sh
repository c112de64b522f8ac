#!/bin/sh
# Plant known bugs in copies of the control unit and require the testbench to catch each
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/tb_ctrl_mutants
mkdir -p "$out"
failed=0

# plant one bug: name, file, original text, replacement
plant() {
  name=$1 file=$2 from=$3 to=$4
  copy="$out/$name/rtl"
  rm -rf "$out/$name"
  mkdir -p "$copy"
  cp -r "$root/rtl/common" "$root/rtl/ctrl" "$copy/"
  if ! grep -qF "$from" "$copy/ctrl/$file"; then
    echo "[mutants] $name: text not found in $file"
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
  if BUILD="$out/$name" RTL="$copy" "$root/tb/unit/ctrl/run.sh" > "$out/$name/run.log" 2>&1; then
    echo "[mutants] $name: NOT caught"
    failed=1
  else
    echo "[mutants] $name: caught ($(grep -c 'FAIL' "$out/$name/run.log") failing checks)"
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

if [ $failed -ne 0 ]; then
  echo "[mutants] FAILED"
  exit 1
fi
echo "[mutants] PASS, every planted bug caught"
