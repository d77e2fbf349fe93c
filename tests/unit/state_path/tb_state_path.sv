// State path unit testbench

`timescale 1ns/1ps

module tb_state_path;

  parameter LANES = 2;

  localparam PIXELS = 2 * LANES;
  localparam PAIRS = 64 / LANES;
  localparam OWN_FIRST = 8 / LANES;
  localparam SIDE_FIRST = 56 / LANES;
  localparam FRAMES = 3;
  localparam MODE_BASIC = 0;
  localparam MODE_STALL = 1;
  localparam MODE_LAG = 2;
  localparam MODE_MARKERS = 3;
  localparam MODE_RESET = 4;

  // clock, reset and slot phase
  reg clk = 1'b0;
  reg rst = 1'b1;
  reg phase = 1'b0;
  integer cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    phase <= ~phase;
    cycle <= cycle + 1;
  end

  // test settings
  integer mode;
  integer seed;
  integer errors = 0;
  integer checked_words = 0;
  integer checked_groups = 0;
  integer resets = 0;
  integer frame = 0;

  initial begin
    mode = MODE_BASIC;
    seed = 1;
    if ($test$plusargs("stall"))
      mode = MODE_STALL;
    if ($test$plusargs("lag"))
      mode = MODE_LAG;
    if ($test$plusargs("markers"))
      mode = MODE_MARKERS;
    if ($test$plusargs("reset"))
      mode = MODE_RESET;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  function integer rand_below(input integer limit);
    integer value;
    begin
      value = $random(seed);
      if (value < 0)
        value = -value;
      rand_below = value % limit;
    end
  endfunction

  // frame sizes
  function integer frame_stripes(input integer frame);
    frame_stripes = (frame == 0) ? 2 : ((frame == 1) ? 1 : 3);
  endfunction

  function integer frame_block_rows(input integer frame);
    frame_block_rows = (frame == 1) ? 3 : 2;
  endfunction

  function integer frame_lines(input integer frame);
    frame_lines = frame_stripes(frame) * frame_block_rows(frame) * 32;
  endfunction

  // previous-frame state word of one window position
  function [63:0] state_word(input integer frame, input integer k, input integer y, input integer w);
    reg [3:0]  f4;
    reg [6:0]  k7;
    reg [12:0] y13;
    reg [6:0]  w7;
    begin
      f4 = frame[3:0];
      k7 = k[6:0];
      y13 = y[12:0];
      w7 = w[6:0];
      state_word = {f4 ^ 4'hA, 1'b0, k7, 3'b000, y13, 1'b0, w7, f4, ~y13[11:0], w7, k7[4:0]};
    end
  endfunction

  function integer clamp(input integer value, input integer low, input integer high);
    clamp = (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // design under test
  reg          st_rd_valid = 1'b0;
  wire         st_rd_ready;
  reg  [127:0] st_rd_data = 128'd0;
  reg          st_rd_sof = 1'b0;
  reg          st_rd_eol = 1'b0;
  reg          prime_req = 1'b0;
  reg          cfg_load = 1'b0;
  reg  [6:0]   cfg_stripes = 7'd2;
  reg  [7:0]   cfg_block_rows = 8'd2;
  reg          in_line_begun = 1'b0;
  reg  [18:0]  in_line_run = 19'd0;
  reg          lane_issued = 1'b0;
  reg  [18:0]  lane_line_run = 19'd0;
  reg  [5:0]   lane_pair = 6'd0;

  reg          tok_go = 1'b0;
  reg          tok_lane = 1'b0;
  reg          tok_own = 1'b0;
  reg          tok_side = 1'b0;
  reg  [12:0]  tok_lane_y = 13'd0;
  reg  [6:0]   tok_lane_k = 7'd0;
  reg  [5:0]   tok_lane_slot = 6'd0;
  reg  [5:0]   tok_j = 6'd0;
  reg  [5:0]   vx = 6'd0;
  reg  [5:0]   vy = 6'd0;

  wire         wr_valid;
  wire [5:0]   wr_slot;
  wire [4:0]   wr_group;
  wire [255:0] wr_data;
  wire         tap_valid;
  wire [255:0] tap_data;
  wire [5:0]   tap_slot;
  wire [12:0]  tap_y;
  wire [6:0]   tap_k;
  wire [4:0]   tap_group;
  wire         primed;
  wire [18:0]  lines_done;
  wire         st_marker_err;
  wire         read_buffer_full;
  reg          port_open = 1'b0;
  reg          frame_active = 1'b0;

  wire [7:0]   rd_valid;
  wire [15:0]  rd_macro;
  wire [63:0]  rd_word;
  wire [511:0] bank_rdata;
  wire [LANES*64-1:0] lane_state;
  wire         lane_state_valid;
  wire         lane_state_pass;

  prefetch #(.LANES(LANES)) u_prefetch (
    .clk              (clk),
    .rst              (rst),
    .check_enable     (~rst),
    .phase            (phase),
    .port_open        (port_open),
    .frame_active     (frame_active),
    .st_rd_valid      (st_rd_valid),
    .st_rd_ready      (st_rd_ready),
    .st_rd_data       (st_rd_data),
    .st_rd_sof        (st_rd_sof),
    .st_rd_eol        (st_rd_eol),
    .prime_req        (prime_req),
    .cfg_load         (cfg_load),
    .cfg_stripes      (cfg_stripes),
    .cfg_block_rows   (cfg_block_rows),
    .in_line_begun    (in_line_begun),
    .in_line_run      (in_line_run),
    .lane_issued      (lane_issued),
    .lane_line_run    (lane_line_run),
    .lane_pair        (lane_pair),
    .wr_valid         (wr_valid),
    .wr_slot          (wr_slot),
    .wr_group         (wr_group),
    .wr_data          (wr_data),
    .tap_valid        (tap_valid),
    .tap_data         (tap_data),
    .tap_slot         (tap_slot),
    .tap_y            (tap_y),
    .tap_k            (tap_k),
    .tap_group        (tap_group),
    .primed           (primed),
    .lines_done       (lines_done),
    .st_marker_err    (st_marker_err),
    .read_buffer_full (read_buffer_full)
  );

  state_window u_state_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .check_enable (~rst),
    .phase        (phase),
    .rd_valid     (rd_valid),
    .rd_macro     (rd_macro),
    .rd_word      (rd_word),
    .wr_valid     (wr_valid),
    .wr_slot      (wr_slot),
    .wr_group     (wr_group),
    .wr_data      (wr_data),
    .bank_rdata   (bank_rdata)
  );

  warp_fetch #(.LANES(LANES)) u_warp_fetch (
    .clk              (clk),
    .rst              (rst),
    .check_enable     (~rst),
    .phase            (phase),
    .tok_go           (tok_go),
    .tok_lane         (tok_lane),
    .tok_own          (tok_own),
    .tok_side         (tok_side),
    .tok_lane_y       (tok_lane_y),
    .tok_lane_k       (tok_lane_k),
    .tok_lane_slot    (tok_lane_slot),
    .tok_j            (tok_j),
    .vx               (vx),
    .vy               (vy),
    .cfg_stripes      (cfg_stripes),
    .cfg_block_rows   (cfg_block_rows),
    .rd_valid         (rd_valid),
    .rd_macro         (rd_macro),
    .rd_word          (rd_word),
    .bank_rdata       (bank_rdata),
    .lane_state       (lane_state),
    .lane_state_valid (lane_state_valid),
    .lane_state_pass  (lane_state_pass)
  );

  // read stream source
  integer src_frame = 0;
  integer src_k = 0;
  integer src_y = 0;
  integer src_beat = 0;
  integer src_junk = 0;
  integer src_gap = 0;
  reg     src_done = 1'b0;

  task load_beat;
    reg first;
    begin
      first = (src_k == 0) && (src_y == 0) && (src_beat == 0);
      st_rd_data <= {state_word(src_frame + 4 * resets, src_k, src_y, 2 * src_beat + 1), state_word(src_frame + 4 * resets, src_k, src_y, 2 * src_beat)};
      st_rd_sof <= first;
      st_rd_eol <= (src_beat == 63);
      // put one kind of marker fault in each frame
      if (mode == MODE_MARKERS) begin
        if (src_frame == 0 && src_y == 5 && src_beat == 21)
          st_rd_eol <= 1'b1;
        if (src_frame == 1 && src_y == 7 && src_beat == 63)
          st_rd_eol <= 1'b0;
        if (src_frame == 2 && src_k == 1 && src_y == 9 && src_beat == 0)
          st_rd_sof <= 1'b1;
      end
    end
  endtask

  task load_junk;
    begin
      st_rd_data <= {$random(seed), $random(seed), $random(seed), $random(seed)};
      st_rd_sof <= 1'b0;
      st_rd_eol <= (rand_below(4) == 0);
    end
  endtask

  task advance_source;
    begin
      if (src_junk > 0) begin
        src_junk = src_junk - 1;
      end
      else begin
        src_beat = src_beat + 1;
        if (src_beat == 64) begin
          src_beat = 0;
          src_y = src_y + 1;
          if (src_y == frame_block_rows(src_frame) * 32) begin
            src_y = 0;
            src_k = src_k + 1;
            if (src_k == frame_stripes(src_frame)) begin
              src_k = 0;
              src_frame = src_frame + 1;
              if (mode == MODE_MARKERS)
                src_junk = 1 + rand_below(6);
              if (src_frame == FRAMES)
                src_done = 1'b1;
            end
          end
        end
      end
    end
  endtask

  initial begin
    if ($test$plusargs("markers"))
      src_junk = 3;
  end

  // The source keeps offering its beat through a reset, then sends the rest
  // of the aborted frame as beats without sof before it starts again.
  always @(posedge clk) begin
    if (rst) begin
      if (resets > 0) begin
        src_frame = frame;
        src_k = 0;
        src_y = 0;
        src_beat = 0;
        src_junk = 1 + rand_below(40);
        src_done = 1'b0;
      end
    end
    else begin
      if (st_rd_valid && st_rd_ready)
        advance_source;
      if (st_rd_valid && !st_rd_ready) begin
        st_rd_valid <= 1'b1;
      end
      else if (src_done) begin
        st_rd_valid <= 1'b0;
      end
      else if (src_gap > 0) begin
        src_gap = src_gap - 1;
        st_rd_valid <= 1'b0;
      end
      else if (mode == MODE_STALL && rand_below(100) == 0) begin
        src_gap = rand_below(200);
        st_rd_valid <= 1'b0;
      end
      else begin
        st_rd_valid <= 1'b1;
        if (src_junk > 0)
          load_junk;
        else
          load_beat;
      end
    end
  end

  // drop ready from the second cycle of reset
  reg rst_before = 1'b1;
  reg offered_before = 1'b0;
  reg active_before = 1'b0;

  always @(posedge clk) begin
    rst_before <= rst;
    port_open <= ~rst;
    offered_before <= st_rd_valid;
    active_before <= frame_active;
    if (rst && rst_before && st_rd_ready) begin
      $display("FAIL cycle %0d: st_rd_ready high in reset", cycle);
      errors = errors + 1;
    end
    // keep ready low outside a frame until a beat is offered
    if (!rst && !rst_before && st_rd_ready && !offered_before && !active_before) begin
      if (errors < 10)
        $display("FAIL cycle %0d: st_rd_ready high with no frame and no offer", cycle);
      errors = errors + 1;
    end
  end

  // sequencer model and lane checker
  reg [LANES*64-1:0] expect_data [0:31];
  reg                expect_valid [0:31];
  reg                expect_pass [0:31];

  integer seq_state = 0;
  integer stripes;
  integer block_rows;
  integer height;
  integer total;
  integer step_line;
  integer step_pair;
  integer wait_cycles = 0;
  integer lane_line;
  integer ys;
  integer sc;
  integer x;
  integer b;
  integer l;
  integer pixel;
  integer dx;
  integer dy;
  integer need;
  integer slot_index;
  integer seq_gap = 0;
  integer frames_done = 0;
  integer clamp_left = 0;
  integer clamp_right = 0;
  integer clamp_top = 0;
  integer clamp_bottom = 0;
  integer side_pairs = 0;
  integer held_input = 0;
  integer held_lane = 0;
  integer prime_start = 0;
  integer prime_cycles = 0;
  reg [LANES*64-1:0] beat_words;

  initial begin
    for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1) begin
      expect_valid[slot_index] = 1'b0;
      expect_pass[slot_index] = 1'b0;
      expect_data[slot_index] = {LANES*64{1'b0}};
    end
  end

  task issue_pair;
    begin
      tok_go <= 1'b1;
      tok_j <= step_pair[5:0];
      if (step_line < total && step_pair == 0) begin
        in_line_begun <= 1'b1;
        if (mode != MODE_LAG)
          in_line_run <= step_line[18:0];
      end
      tok_lane <= 1'b0;
      tok_own <= 1'b0;
      tok_side <= 1'b0;
      if (step_line >= 32) begin
        lane_line = step_line - 32;
        tok_lane <= 1'b1;
        tok_lane_y <= lane_line % height;
        tok_lane_k <= lane_line / height;
        tok_lane_slot <= lane_line % 64;
        lane_issued <= 1'b1;
        lane_line_run <= lane_line[18:0];
        lane_pair <= step_pair[5:0];
        dx = 2 * (rand_below(17) - 8);
        dy = 2 * (rand_below(16) - 8);
        if (rand_below(4) == 0)
          dx = (rand_below(2) == 0) ? -16 : 16;
        if (rand_below(4) == 0)
          dy = (rand_below(2) == 0) ? -16 : 14;
        vx <= dx[5:0];
        vy <= dy[5:0];
        if (step_pair >= OWN_FIRST && step_pair < SIDE_FIRST) begin
          tok_own <= 1'b1;
        end
        if (step_pair >= SIDE_FIRST) begin
          tok_side <= 1'b1;
          side_pairs = side_pairs + 1;
        end
        if (step_pair >= OWN_FIRST) begin
          for (b = 0; b < 2; b = b + 1) begin
            for (l = 0; l < LANES; l = l + 1) begin
              pixel = b * LANES + l;
              x = PIXELS * step_pair + pixel;
              if (step_pair >= SIDE_FIRST) begin
                sc = x - 16;
                ys = lane_line % height;
              end
              else begin
                sc = clamp(x + dx, (lane_line / height == 0) ? 16 : 0, (lane_line / height == stripes - 1) ? 111 : 127);
                ys = clamp(lane_line % height + dy, 0, height - 1);
                if (x + dx < 16 && lane_line / height == 0)
                  clamp_left = clamp_left + 1;
                if (x + dx > 111 && lane_line / height == stripes - 1)
                  clamp_right = clamp_right + 1;
                if (lane_line % height + dy < 0)
                  clamp_top = clamp_top + 1;
                if (lane_line % height + dy > height - 1)
                  clamp_bottom = clamp_bottom + 1;
              end
              beat_words[64 * l +: 64] = state_word(frame + 4 * resets, lane_line / height, ys, sc);
            end
            slot_index = (cycle + 7 + b) % 32;
            expect_valid[slot_index] = 1'b1;
            expect_pass[slot_index] = (step_pair >= SIDE_FIRST);
            expect_data[slot_index] = beat_words;
          end
        end
      end
      step_pair = step_pair + 1;
      if (step_pair == PAIRS) begin
        step_pair = 0;
        step_line = step_line + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    tok_go <= 1'b0;
    prime_req <= 1'b0;
    cfg_load <= 1'b0;

    // check the lane words of this cycle
    slot_index = cycle % 32;
    if (!rst) begin
      if (expect_valid[slot_index]) begin
        if (!lane_state_valid || lane_state !== expect_data[slot_index] || lane_state_pass !== expect_pass[slot_index]) begin
          if (errors < 10)
            $display("FAIL cycle %0d: lane words %h valid %b pass %b, expected %h pass %b", cycle, lane_state, lane_state_valid, lane_state_pass, expect_data[slot_index], expect_pass[slot_index]);
          errors = errors + 1;
        end
        checked_words = checked_words + LANES;
      end
      else if (lane_state_valid) begin
        if (errors < 10)
          $display("FAIL cycle %0d: lane words out of turn", cycle);
        errors = errors + 1;
      end
    end
    expect_valid[slot_index] = 1'b0;

    // count the writes held by each rule
    if (u_prefetch.frame_run && u_prefetch.half_valid && u_prefetch.head_valid && phase && !u_prefetch.lag_ok) begin
      if (!u_prefetch.input_ok)
        held_input = held_input + 1;
      if (!u_prefetch.lane_ok)
        held_lane = held_lane + 1;
    end

    if (rst) begin
      seq_state = 0;
      seq_gap = 0;
      tok_go <= 1'b0;
      for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1)
        expect_valid[slot_index] = 1'b0;
    end
    else begin
      case (seq_state)
        0: begin
          stripes = frame_stripes(frame);
          block_rows = frame_block_rows(frame);
          height = block_rows * 32;
          total = stripes * height;
          cfg_stripes <= stripes[6:0];
          cfg_block_rows <= block_rows[7:0];
          in_line_begun <= 1'b0;
          in_line_run <= (mode == MODE_LAG) ? total[18:0] : 19'd0;
          lane_issued <= 1'b0;
          lane_line_run <= 19'd0;
          lane_pair <= 6'd0;
          prime_req <= 1'b1;
          step_line = 0;
          step_pair = 0;
          prime_start = cycle;
          seq_state = 1;
          $display("frame %0d: priming %0d stripes of %0d lines", frame, stripes, height);
        end
        1: begin
          if (mode == MODE_LAG)
            in_line_begun <= 1'b1;
          if (cycle == prime_start + 3 && st_marker_err) begin
            $display("FAIL frame %0d: marker error not cleared by the configuration load", frame);
            errors = errors + 1;
          end
          // primed clears one edge after the request
          if (primed && cycle > prime_start + 1) begin
            if (cycle - prime_start > prime_cycles)
              prime_cycles = cycle - prime_start;
            seq_state = 2;
          end
        end
        2: begin
          if (phase == 1'b1) begin
            if (seq_gap > 0) begin
              seq_gap = seq_gap - 1;
            end
            else if (step_line == total + 32) begin
              seq_state = 3;
              wait_cycles = 0;
            end
            else if (step_line < total && lines_done < ((step_line + 15 < total) ? step_line + 15 : total)) begin
              seq_gap = 0;
            end
            else begin
              issue_pair;
              if ((mode == MODE_STALL && rand_below(8) == 0) || (mode == MODE_LAG && rand_below(2) == 0))
                seq_gap = rand_below(mode == MODE_LAG ? 4 : 12);
            end
          end
        end
        3: begin
          wait_cycles = wait_cycles + 1;
          if (wait_cycles == 20) begin
            if (lines_done != total) begin
              $display("FAIL frame %0d: %0d lines written, expected %0d", frame, lines_done, total);
              errors = errors + 1;
            end
            if (mode == MODE_MARKERS && !st_marker_err) begin
              $display("FAIL frame %0d: marker error not flagged", frame);
              errors = errors + 1;
            end
            if (mode != MODE_MARKERS && st_marker_err) begin
              $display("FAIL frame %0d: marker error flagged on a clean stream", frame);
              errors = errors + 1;
            end
            cfg_load <= 1'b1;
            $display("frame %0d: done at cycle %0d, %0d words checked", frame, cycle, checked_words);
            frames_done = frames_done + 1;
            frame = frame + 1;
            seq_state = (frame == FRAMES) ? 4 : 0;
          end
        end
        default: begin
        end
      endcase
    end

    // mark the frame from priming to the last lane word
    frame_active <= !rst && (seq_state >= 1) && (seq_state <= 3);
  end

  // reference tap and write order checker
  integer tap_frame = 0;
  integer tap_line = 0;
  integer tap_next_group = 0;
  integer tap_total;
  integer word_index;
  reg [255:0] tap_expect;

  always @(posedge clk) begin
    if (rst) begin
      tap_frame = frame;
      tap_line = 0;
      tap_next_group = 0;
    end
    if (!rst && tap_valid) begin
      tap_total = frame_lines(tap_frame);
      for (word_index = 0; word_index < 4; word_index = word_index + 1)
        tap_expect[64 * word_index +: 64] = state_word(tap_frame + 4 * resets, tap_line / (frame_block_rows(tap_frame) * 32), tap_line % (frame_block_rows(tap_frame) * 32), 4 * tap_next_group + word_index);
      if (tap_data !== tap_expect || tap_slot != tap_line % 64 || tap_group != tap_next_group
          || tap_y != tap_line % (frame_block_rows(tap_frame) * 32) || tap_k != tap_line / (frame_block_rows(tap_frame) * 32)) begin
        if (errors < 10)
          $display("FAIL cycle %0d: tap line %0d group %0d slot %0d y %0d k %0d, expected line %0d group %0d", cycle, tap_line, tap_group, tap_slot, tap_y, tap_k, tap_line, tap_next_group);
        errors = errors + 1;
      end
      if (phase != 1'b1) begin
        $display("FAIL cycle %0d: tap outside the write slot", cycle);
        errors = errors + 1;
      end

      // first lag rule
      if (mode != MODE_LAG && tap_line >= 16 && (!in_line_begun || in_line_run + 16 < tap_line)) begin
        $display("FAIL cycle %0d: line %0d written before input line %0d began", cycle, tap_line, tap_line - 16);
        errors = errors + 1;
      end

      // second lag rule
      need = (LANES == 2) ? tap_next_group + 5 : 2 * tap_next_group + 10;
      if (tap_line >= 48 && !(lane_issued && (lane_line_run > tap_line - 48 || (lane_line_run == tap_line - 48 && need < PAIRS && lane_pair >= need)))) begin
        $display("FAIL cycle %0d: line %0d group %0d written before lane pair %0d of line %0d", cycle, tap_line, tap_next_group, need, tap_line - 48);
        errors = errors + 1;
      end

      checked_groups = checked_groups + 1;
      tap_next_group = tap_next_group + 1;
      if (tap_next_group == 32) begin
        tap_next_group = 0;
        tap_line = tap_line + 1;
        if (tap_line == tap_total) begin
          tap_line = 0;
          tap_frame = tap_frame + 1;
        end
      end
    end
  end

  // pulse the reset for its minimum length
  task reset_pulse;
    begin
      $display("reset at cycle %0d in frame %0d", cycle, frame);
      rst <= 1'b1;
      @(posedge clk);
      resets = resets + 1;
      repeat (3) @(posedge clk);
      rst <= 1'b0;
    end
  endtask

  // no control output may be unknown out of reset
  always @(posedge clk) begin
    if (!rst && (^{st_rd_ready, wr_valid, tap_valid, primed, lines_done, st_marker_err, rd_valid, lane_state_valid, lane_state_pass}) === 1'bx) begin
      if (errors < 10)
        $display("FAIL cycle %0d: unknown control output", cycle);
      errors = errors + 1;
    end
  end

  // run and report
  initial begin
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    if (mode == MODE_RESET) begin
      // reset once while priming and once with the lanes running
      repeat (300 + rand_below(400)) @(posedge clk);
      reset_pulse;
      repeat (6000 + rand_below(1000)) @(posedge clk);
      reset_pulse;
    end
    while (frames_done < FRAMES && cycle < 400000)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (frames_done < FRAMES) begin
      $display("FAIL: timed out after %0d cycles with %0d frames done", cycle, frames_done);
      errors = errors + 1;
    end
    if (checked_words == 0 || checked_groups == 0) begin
      $display("FAIL: nothing was checked");
      errors = errors + 1;
    end
    if (clamp_left == 0 || clamp_right == 0 || clamp_top == 0 || clamp_bottom == 0 || side_pairs == 0) begin
      $display("FAIL: edge cases not reached (left %0d right %0d top %0d bottom %0d side %0d)", clamp_left, clamp_right, clamp_top, clamp_bottom, side_pairs);
      errors = errors + 1;
    end
    if (mode == MODE_BASIC && held_input == 0) begin
      $display("FAIL: the first lag rule never held a write");
      errors = errors + 1;
    end
    if (mode == MODE_RESET && resets != 2) begin
      $display("FAIL: %0d resets applied, expected 2", resets);
      errors = errors + 1;
    end
    if (mode == MODE_LAG && held_lane == 0) begin
      $display("FAIL: the second lag rule never held a write");
      errors = errors + 1;
    end
    if (mode == MODE_BASIC && prime_cycles > 16 * 64 + 24) begin
      $display("FAIL: priming took %0d cycles, more than one beat a cycle", prime_cycles);
      errors = errors + 1;
    end
    $display("summary: priming %0d cycles at most, %0d lane words, %0d groups, clamps left %0d right %0d top %0d bottom %0d, side pairs %0d, held by input %0d by lanes %0d",
             prime_cycles, checked_words, checked_groups, clamp_left, clamp_right, clamp_top, clamp_bottom, side_pairs, held_input, held_lane);
    if (errors == 0)
      $display("PASS");
    else
      $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

endmodule
