#!/usr/bin/env bash
# Faults that the state path test must catch
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/state_path/mutants}

# name|file|original text|faulty text|modes
mutants=(
  "no_lane_rule|prefetch.v|lag_ok <= input_ok \& lane_ok;|lag_ok <= input_ok;|lag"
  "no_input_rule|prefetch.v|lag_ok <= input_ok \& lane_ok;|lag_ok <= lane_ok;|basic"
  "early_pair|prefetch.v|7'd5) :|7'd4) :|lag"
  "ready_ignores_spare|prefetch.v|st_rd_ready <= ~spare_valid_next \& (frame_active|st_rd_ready <= (frame_active|stall"
  "ready_without_frame|prefetch.v|st_rd_ready <= ~spare_valid_next \& (frame_active|st_rd_ready <= ~spare_valid_next \& (1'b1|basic"
  "eol_unchecked|prefetch.v|(head_eol != line_end)|1'b0|markers"
  "error_not_cleared|prefetch.v|else if (cfg_load)|else if (1'b0)|markers"
  "no_discard|prefetch.v|wire discard = ~frame_run \& head_valid \& ~head_sof;|wire discard = 1'b0;|markers"
  "top_clamp|warp_fetch.v|slot_top = tok_lane_slot - tok_lane_y\[5:0\];|slot_top = tok_lane_slot;|basic"
  "bottom_clamp|warp_fetch.v|(row_offset > 8'sd31)|(row_offset > 8'sd33)|basic"
  "left_clamp|warp_fetch.v|first_stripe ? 9'sd16|first_stripe ? 9'sd14|basic"
  "right_clamp|warp_fetch.v|final_stripe ? 9'sd111|final_stripe ? 9'sd113|basic"
  "side_offset|warp_fetch.v|tok_side ? -9'sd16|tok_side ? -9'sd8|basic"
  "late_second_beat|warp_fetch.v|second_beat <= first_beat;|second_beat <= 1'b0;|basic"
  "write_in_read_slot|prefetch.v|half_valid \& phase \& lag_ok|half_valid \& ~phase \& lag_ok|basic"
  "macro_swap|state_window.v|wr_hit \& (wr_slot\[1:0\] == 2'd1)|wr_hit \& (wr_slot\[1:0\] == 2'd2)|basic"
  "word_column|state_window.v|{wr_slot\[5:2\], wr_group\[4:1\]}|{wr_slot\[5:2\], wr_group\[3:0\]}|basic"
)

killed=0
survived=0

for entry in "${mutants[@]}"; do
  IFS='|' read -r name file original faulty modes <<< "$entry"
  if [ -n "${ONLY:-}" ] && [[ " $ONLY " != *" $name "* ]]; then
    continue
  fi
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/prefetch.v "$root"/rtl/state_window.v "$root"/rtl/warp_fetch.v "$root"/rtl/sram_256x64.v "$root"/rtl/clock_gate.v "$dir/rtl/"

  # apply the fault
  if ! grep -q -- "$original" "$dir/rtl/$file"; then
    echo "mutants: $name does not apply to $file"
    survived=$((survived + 1))
    continue
  fi
  sed -i "s|$original|$faulty|" "$dir/rtl/$file"

  echo "mutants: running $name ($modes)"
  if RTL_DIR="$dir/rtl" BUILD_DIR="$dir/build" MODES="$modes" LANES_LIST=2 \
       "$here/run.sh" > "$dir/run.log" 2>&1; then
    echo "mutants: $name SURVIVED"
    survived=$((survived + 1))
  else
    echo "mutants: $name killed"
    killed=$((killed + 1))
  fi
done

echo "$killed passed, $survived failed"
[ "$survived" -eq 0 ]
