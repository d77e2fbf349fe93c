#!/usr/bin/env bash
# Faults that the pipeline control test must catch
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD_DIR:-$root/build/pipeline/mutants}

# name#file#original text#faulty text#modes
mutants=(
  "above_slot#line_buffer.v#in_slot - 5'd1;#in_slot - 5'd2;#basic"
  "odd_macro_data#line_buffer.v#sram_wdata_odd <= write_word_odd;#sram_wdata_odd <= write_word_even;#basic"
  "odd_line_ignored#stripe_sequencer.v#wire odd_ok = ~pair_first | ~in_y[0] | odd_line_ready;#wire odd_ok = 1'b1;#gaps"
  "no_bayer_credit#stripe_sequencer.v#wire bay_ok = ~own_pair | (bay_credits >= 7'd2);#wire bay_ok = 1'b1;#stall"
  "short_drain#stripe_sequencer.v#if (go & pair_last & lane_frame_last)#if (go & pair_last & (lane_y[4:0] == 5'd16))#basic"
  "lane_lag#stripe_sequencer.v#(line_count[4:0] == 5'd31)#(line_count[4:0] == 5'd30)#basic"
  "early_idle#stripe_sequencer.v#else if (credits_full & ~out_busy)#else#stall"
  "prime_skipped#stripe_sequencer.v#if (primed & ~prime_req)#if (1'b1)#basic"
  "eol_one_pair#stripe_sequencer.v#wire eol_index = (pair_index == OWN_LAST) | (pair_index == PAIR_LAST);#wire eol_index = (pair_index == PAIR_LAST);#basic"
  "no_discard#pix_intake.v#wire seek_hit = taken & (mode == M_SEEK) & port_sof;#wire seek_hit = taken & (mode == M_SEEK);#basic"
  "eol_unchecked#pix_intake.v#(port_eol != beat_is_last)#1'b0#markers"
  "intake_overrun#pix_intake.v#wire room = count_up ? (fifo_count <= 3'd1)#wire room = count_up ? (fifo_count <= 3'd2)#stall"
  "frame_not_closed#pix_intake.v#& ~(pix_in_ready & (mode == M_FRAME) & next_is_last)##basic"
  "bayer_ready_ignored#bayer_out.v#<= bay_out_ready ? next_entry : held_entry;#<= next_entry;#stall"
  "spare_dropped#state_writeback.v#spare_valid <= st_wr_ready ? 1'b0 : held_spare;#spare_valid <= 1'b0;#stall"
  "lanes_always_clocked#ceiba_tnr.v#.enable      (lanes_enable),#.enable      (1'b1),#top"
  "no_lanes_stop#ceiba_tnr.v#if (LANES != 1 && LANES != 2) begin : lanes_check#if (LANES > 3) begin : lanes_check#lanes3"
  "port_open_in_reset#pix_intake.v#pix_in_ready <= ready_next & port_open;#pix_in_ready <= ready_next;#top"
  "side_eol_lost#ceiba_tnr.v#.in_eol       (out_eol & out_side),#.in_eol       (1'b0),#top"
)

killed=0
survived=0

for entry in "${mutants[@]}"; do
  IFS='#' read -r name file original faulty modes <<< "$entry"
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$rtl"/*.v "$dir/rtl/"

  # apply the fault
  if ! grep -qF -- "$original" "$dir/rtl/$file"; then
    echo "mutants: $name does not apply to $file"
    survived=$((survived + 1))
    continue
  fi
  ORIGINAL="$original" FAULTY="$faulty" python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
open(path, "w").write(text.replace(os.environ["ORIGINAL"], os.environ["FAULTY"], 1))
' "$dir/rtl/$file"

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

echo "mutants: $killed passed, $survived failed"
[ "$survived" -eq 0 ]
