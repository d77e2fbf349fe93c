// Block matcher unit testbench

`timescale 1ns/1ps

module tb_matcher;

  parameter LANES = 2;

  localparam BW = LANES * 12;
  localparam PAIRS = 64 / LANES;
  localparam MAX_PIXELS = 4 * 320 * 128;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg phase = 1'b0;

  always #0.5 clk = ~clk;

  // case settings
  integer stripes;
  integer rows;
  integer height;
  integer lines;
  integer cfa_x;
  integer cfa_y;
  integer thresh;
  integer gap_percent;
  integer tap_gap_percent;
  integer stall_line;
  integer stall_cycles;
  integer no_wait;
  integer seed;
  integer frames;
  integer reset_at;
  integer ignore_ready;
  reg [1023:0] data_dir;

  reg [11:0] raw [0:MAX_PIXELS-1];
  reg [63:0] state [0:MAX_PIXELS-1];
  reg [35:0] expect_vector [0:1023];

  // sequencer outputs
  reg        tok_go;
  reg        tok_in;
  reg [12:0] tok_in_y;
  reg [6:0]  tok_in_k;
  reg [5:0]  tok_in_slot;
  reg        tok_lane;
  reg [12:0] tok_lane_y;
  reg [6:0]  tok_lane_k;
  reg [5:0]  tok_j;

  // prefetch outputs
  reg         tap_valid;
  reg [255:0] tap_data;
  reg [5:0]   tap_slot;
  reg [4:0]   tap_group;

  // line buffer outputs, four edges after the token
  reg          line_valid [0:3];
  reg [BW-1:0] line_beat0 [0:3];
  reg [BW-1:0] line_beat1 [0:3];
  reg [BW-1:0] line_above0 [0:3];
  reg [BW-1:0] line_above1 [0:3];
  reg [12:0]   line_y [0:3];
  reg [6:0]    line_k [0:3];
  reg [5:0]    line_j [0:3];

  wire         cur_valid;
  wire [12:0]  cur_pixel;
  wire [5:0]   cur_bx;
  wire [11:0]  cur_by;
  wire [6:0]   cur_k;

  wire [3:0]   ref_rd_en;
  wire [31:0]  ref_rd_addr;
  wire [127:0] ref_rd_data;
  wire [9:0]   ref_rows_done;
  wire [4:0]   ref_row_words;

  wire         odd_line_ready;
  wire [5:0]   vx;
  wire [5:0]   vy;
  wire         poor;

  w_binning #(
    .LANES (LANES)
  ) u_binning (
    .clk          (clk),
    .rst          (rst),
    .check_enable (~rst),
    .in_valid     (line_valid[3]),
    .in_beat0     (line_beat0[3]),
    .in_beat1     (line_beat1[3]),
    .in_above0    (line_above0[3]),
    .in_above1    (line_above1[3]),
    .in_y         (line_y[3]),
    .in_k         (line_k[3]),
    .in_j         (line_j[3]),
    .cfg_cfa_x    (cfa_x[1:0]),
    .cfg_cfa_y    (cfa_y[1:0]),
    .cur_valid    (cur_valid),
    .cur_pixel    (cur_pixel),
    .cur_bx       (cur_bx),
    .cur_by       (cur_by),
    .cur_k        (cur_k)
  );

  ref_builder u_builder (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .check_enable (~rst),
    .phase        (phase),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .tap_slot     (tap_slot),
    .tap_group    (tap_group),
    .cfg_cfa_x    (cfa_x[1:0]),
    .cfg_cfa_y    (cfa_y[1:0]),
    .cfg_wr       (8'd85),
    .cfg_wg       (8'd86),
    .cfg_wb       (8'd85),
    .rd_en        (ref_rd_en),
    .rd_addr      (ref_rd_addr),
    .rd_data      (ref_rd_data),
    .rows_done    (ref_rows_done),
    .row_words    (ref_row_words)
  );

  block_matcher #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .check_enable   (~rst),
    .phase          (phase),
    .cfg_stripes    (stripes[6:0]),
    .cfg_block_rows (rows[7:0]),
    .cfg_sad_thresh (thresh[20:0]),
    .tok_go         (tok_go),
    .tok_in         (tok_in),
    .tok_in_y       (tok_in_y),
    .tok_in_k       (tok_in_k),
    .tok_in_slot    (tok_in_slot),
    .tok_lane       (tok_lane),
    .tok_lane_y     (tok_lane_y),
    .tok_j          (tok_j),
    .cur_valid      (cur_valid),
    .cur_pixel      (cur_pixel),
    .cur_bx         (cur_bx),
    .cur_by         (cur_by),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .ref_rows_done  (ref_rows_done),
    .ref_row_words  (ref_row_words),
    .odd_line_ready (odd_line_ready),
    .vx             (vx),
    .vy             (vy),
    .poor           (poor)
  );

  // ------------------------------------------------------------------
  // progress of the model sequencer and prefetch
  integer cycle;
  integer in_line;
  integer in_pair;
  integer in_issued;
  integer drain_line;
  integer tap_line;
  integer tap_group_next;
  integer stall_left;
  integer stall_done;
  integer waits;
  integer wait_lines;
  integer waiting;
  integer picks;
  integer lane_checks;
  integer errors;
  integer frame;
  integer first_token;
  integer last_token;

  function integer raw_index;
    input integer k;
    input integer y;
    input integer column;
    begin
      raw_index = (k * height + y) * 128 + column;
    end
  endfunction

  // window column of beat 0 of a pair, and of a beat's pixel
  function [BW-1:0] beat;
    input integer k;
    input integer y;
    input integer column;
    begin
      if (LANES == 2)
        beat = {raw[raw_index(k, y, column + 1)], raw[raw_index(k, y, column)]};
      else
        beat = raw[raw_index(k, y, column)];
    end
  endfunction

  // lag of the prefetch behind the input, as the prefetch rules give it
  function integer tap_allowed;
    input integer line;
    input integer group;
    integer needed;
    begin
      if (line >= lines)
        tap_allowed = 0;
      else if (line < 16)
        tap_allowed = 1;
      else begin
        needed = (line - 16) * PAIRS + ((LANES == 2) ? group + 5 : 2 * group + 10);
        tap_allowed = (in_issued > needed) ? 1 : 0;
      end
    end
  endfunction

  integer tap_k;
  integer tap_y;
  integer column;
  integer k;
  integer y;
  integer lane_line;
  integer block;
  integer row;
  integer index;
  integer allowed;
  integer primed;
  integer go_in;
  integer go_lane;
  reg [35:0] expected;

  initial begin
    if (!$value$plusargs("stripes=%d", stripes))
      stripes = 2;
    if (!$value$plusargs("rows=%d", rows))
      rows = 2;
    if (!$value$plusargs("cfa_x=%d", cfa_x))
      cfa_x = 0;
    if (!$value$plusargs("cfa_y=%d", cfa_y))
      cfa_y = 0;
    if (!$value$plusargs("thresh=%d", thresh))
      thresh = 4096;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("tap_gap=%d", tap_gap_percent))
      tap_gap_percent = 0;
    if (!$value$plusargs("stall_line=%d", stall_line))
      stall_line = -1;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles))
      stall_cycles = 0;
    if (!$value$plusargs("no_wait=%d", no_wait))
      no_wait = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frames))
      frames = 1;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    if (!$value$plusargs("ignore_ready=%d", ignore_ready))
      ignore_ready = 0;
    if (!$value$plusargs("data=%s", data_dir)) begin
      $display("FAIL: no +data directory");
      $fatal(1);
    end
    height = 32 * rows;
    lines = stripes * height;
    $readmemh({data_dir, "/raw.hex"}, raw);
    $readmemh({data_dir, "/state.hex"}, state);
    $readmemh({data_dir, "/expect.hex"}, expect_vector);
    $display("matcher: LANES=%0d, %0d stripes of %0d block rows, gap %0d%%, stall %0d cycles before state line %0d",
             LANES, stripes, rows, gap_percent, stall_cycles, stall_line);
  end

  // ------------------------------------------------------------------
  // sequencer, prefetch and line buffer models
  always @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      cycle <= 0;
      in_line <= 0;
      in_pair <= 0;
      in_issued <= 0;
      drain_line <= 0;
      tap_line <= 0;
      tap_group_next <= 0;
      stall_left <= 0;
      stall_done <= 0;
      waits <= 0;
      wait_lines <= 0;
      waiting <= 0;
      frame <= 0;
      first_token <= -1;
      last_token <= 0;
      tok_go <= 1'b0;
      tok_in <= 1'b0;
      tok_lane <= 1'b0;
      tok_in_y <= 13'd0;
      tok_in_k <= 7'd0;
      tok_in_slot <= 6'd0;
      tok_lane_y <= 13'd0;
      tok_lane_k <= 7'd0;
      tok_j <= 6'd0;
      tap_valid <= 1'b0;
      tap_data <= 256'd0;
      tap_slot <= 6'd0;
      tap_group <= 5'd0;
      for (index = 0; index < 4; index = index + 1) begin
        line_valid[index] <= 1'b0;
        line_beat0[index] <= {BW{1'b0}};
        line_beat1[index] <= {BW{1'b0}};
        line_above0[index] <= {BW{1'b0}};
        line_above1[index] <= {BW{1'b0}};
        line_y[index] <= 13'd0;
        line_k[index] <= 7'd0;
        line_j[index] <= 6'd0;
      end
    end
    else begin
      phase <= ~phase;
      cycle <= cycle + 1;
      tok_go <= 1'b0;
      tap_valid <= 1'b0;

      // start the next frame once the last one has drained
      if ((drain_line == 32) && (frame < frames - 1)) begin
        frame <= frame + 1;
        in_line <= 0;
        in_pair <= 0;
        in_issued <= 0;
        drain_line <= 0;
        tap_line <= 0;
        tap_group_next <= 0;
      end

      // tap for the next, odd cycle
      if (~phase) begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 2;
        end
        else if ((tap_line == stall_line) & (stall_done == 0) & (tap_group_next == 0)) begin
          stall_left <= stall_cycles;
          stall_done <= 1;
        end
        else if (tap_allowed(tap_line, tap_group_next) && ($urandom % 100 >= tap_gap_percent)) begin
          tap_k = tap_line / height;
          tap_y = tap_line % height;
          column = 4 * tap_group_next;
          tap_valid <= 1'b1;
          tap_data <= {state[raw_index(tap_k, tap_y, column + 3)], state[raw_index(tap_k, tap_y, column + 2)],
                       state[raw_index(tap_k, tap_y, column + 1)], state[raw_index(tap_k, tap_y, column)]};
          tap_slot <= tap_line[5:0];
          tap_group <= tap_group_next[4:0];
          if (tap_group_next == 31) begin
            tap_group_next <= 0;
            tap_line <= tap_line + 1;
          end
          else begin
            tap_group_next <= tap_group_next + 1;
          end
        end
      end

      // token for the next, even cycle
      primed = ((tap_line >= 16) || (tap_line >= lines)) ? 1 : 0;
      go_in = 0;
      go_lane = 0;
      if (phase & (primed == 1) & (drain_line < 32)) begin
        if (in_line < lines) begin
          if ((in_pair == 0) && (in_line % 2 == 1) && !odd_line_ready && (ignore_ready == 0)) begin
            if (in_line > 1)
              waits <= waits + 1;
            if ((waiting == 0) && (in_line > 1))
              wait_lines <= wait_lines + 1;
            waiting <= 1;
          end
          else if ($urandom % 100 >= gap_percent) begin
            go_in = 1;
            go_lane = (in_line >= 32) ? 1 : 0;
            waiting <= 0;
          end
        end
        else if (drain_line < 32) begin
          go_lane = 1;
        end
      end
      if ((go_in == 1) || (go_lane == 1)) begin
        lane_line = (go_in == 1) ? in_line - 32 : lines - 32 + drain_line;
        tok_go <= 1'b1;
        tok_in <= go_in[0];
        tok_lane <= go_lane[0];
        tok_in_y <= in_line % height;
        tok_in_k <= in_line / height;
        tok_in_slot <= in_line % 64;
        tok_lane_y <= (lane_line < 0) ? 13'd0 : lane_line % height;
        tok_lane_k <= (lane_line < 0) ? 7'd0 : lane_line / height;
        tok_j <= in_pair[5:0];
        if (first_token < 0)
          first_token <= cycle + 1;
        last_token <= cycle + 1;
        if (go_in == 1)
          in_issued <= in_issued + 1;
        if (in_pair == PAIRS - 1) begin
          in_pair <= 0;
          if (go_in == 1)
            in_line <= in_line + 1;
          else
            drain_line <= drain_line + 1;
        end
        else begin
          in_pair <= in_pair + 1;
        end
      end

      // The line buffer hands the pair and the line above to the binning
      // four edges after the token.
      k = tok_in_k;
      y = tok_in_y;
      column = 2 * LANES * tok_j;
      line_valid[0] <= tok_go & tok_in & tok_in_y[0];
      line_y[0] <= tok_in_y;
      line_k[0] <= tok_in_k;
      line_j[0] <= tok_j;
      if (tok_go & tok_in & tok_in_y[0]) begin
        line_beat0[0] <= beat(k, y, column);
        line_beat1[0] <= beat(k, y, column + LANES);
        line_above0[0] <= beat(k, y - 1, column);
        line_above1[0] <= beat(k, y - 1, column + LANES);
      end
      for (index = 1; index < 4; index = index + 1) begin
        line_valid[index] <= line_valid[index - 1];
        line_beat0[index] <= line_beat0[index - 1];
        line_beat1[index] <= line_beat1[index - 1];
        line_above0[index] <= line_above0[index - 1];
        line_above1[index] <= line_above1[index - 1];
        line_y[index] <= line_y[index - 1];
        line_k[index] <= line_k[index - 1];
        line_j[index] <= line_j[index - 1];
      end
    end
  end

  // ------------------------------------------------------------------
  // checks: every pick, and the vector of every own lane pair
  initial errors = 0;

  always @(posedge clk) begin
    if (rst) begin
      picks <= 0;
      lane_checks <= 0;
    end
    else begin
      if ((^{odd_line_ready, ref_rd_en, cur_valid, dut.best_done, vx, vy, poor}) === 1'bx) begin
        $display("FAIL: unknown control output in cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (dut.best_done) begin
        expected = expect_vector[picks % (3 * stripes * rows)];
        if ((dut.best_block !== picks % 3)
            || ({dut.best_x, 1'b0} !== expected[5:0])
            || ({dut.best_y, 1'b0} !== expected[11:6])
            || (dut.best_sad !== expected[32:12])) begin
          $display("FAIL: pick %0d (stripe %0d, block row %0d, block %0d): got vector (%0d, %0d) SAD %0d, expected (%0d, %0d) SAD %0d",
                   picks, picks / (3 * rows), (picks / 3) % rows, picks % 3,
                   $signed({dut.best_x, 1'b0}), $signed({dut.best_y, 1'b0}), dut.best_sad,
                   $signed(expected[5:0]), $signed(expected[11:6]), expected[32:12]);
          errors <= errors + 1;
        end
        picks <= picks + 1;
      end
      if (tok_go & tok_lane & (tok_j >= 8 / LANES) & (tok_j < 56 / LANES)) begin
        block = (2 * LANES * tok_j - 16) / 32;
        row = tok_lane_y / 32;
        index = (tok_lane_k * rows + row) * 3 + block;
        expected = expect_vector[index];
        if ((vx !== expected[5:0]) || (vy !== expected[11:6]) || (poor !== expected[33])) begin
          $display("FAIL: lane pair %0d of line %0d stripe %0d: got (%0d, %0d) poor %0d, expected (%0d, %0d) poor %0d",
                   tok_j, tok_lane_y, tok_lane_k, $signed(vx), $signed(vy), poor,
                   $signed(expected[5:0]), $signed(expected[11:6]), expected[33]);
          errors <= errors + 1;
        end
        lane_checks <= lane_checks + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // schedule trace of one odd line and the even line after it
  integer trace_line;
  integer trace_start;

  initial begin
    if (!$value$plusargs("trace=%d", trace_line))
      trace_line = -1;
  end

  always @(posedge clk) begin
    if (rst) begin
      trace_start <= -1;
    end
    else begin
      if (tok_go & tok_in & (tok_j == 6'd0) & ({tok_in_k, tok_in_y} == {tok_in_k, trace_line[12:0]}) & (tok_in_k == 7'd0))
        trace_start <= cycle;
      if ((trace_start >= 0) && (cycle - trace_start < 128)) begin
        if (dut.ref_rd_en != 4'd0)
          $display("trace: cycle %0d read request %s block %0d word %0d macros %b",
                   cycle - trace_start, dut.tag_stream[0] ? "stream" : "load  ", dut.tag_block[0],
                   dut.tag_stream[0] ? 0 : dut.tag_word[0], dut.ref_rd_en);
        if (tap_valid)
          $display("trace: cycle %0d tap line %0d group %0d", cycle - trace_start, tap_line, tap_group);
        if (dut.sum_rotate)
          $display("trace: cycle %0d block %0d summed", cycle - trace_start, dut.sum_block);
        if (dut.best_done)
          $display("trace: cycle %0d block %0d picked", cycle - trace_start, dut.best_block);
        if (odd_line_ready)
          $display("trace: cycle %0d odd_line_ready", cycle - trace_start);
      end
    end
  end

  // ------------------------------------------------------------------
  // run
  integer limit;

  integer clocks;

  initial begin
    clocks = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    limit = frames * (200 * stripes * rows * 32 * 2 * PAIRS + 100000);
    while (((drain_line < 32) || (frame < frames - 1)) && (cycle < limit)) begin
      @(posedge clk);
      clocks = clocks + 1;
      // reset in mid-traffic, after which the frame starts again
      if (clocks == reset_at) begin
        $display("matcher: reset in cycle %0d at input line %0d", cycle, in_line);
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
      end
    end
    repeat (40) @(posedge clk);
    $display("matcher: %0d picks, %0d lane pairs checked, %0d cycles, %0d odd-line waits over %0d lines",
             picks, lane_checks, last_token - first_token, waits, wait_lines);
    $display("matcher: %0.2f cycles a line", (last_token - first_token) * 1.0 / ((lines + 32) * frames));
    if (drain_line < 32) begin
      $display("FAIL: stopped after %0d cycles at input line %0d", cycle, in_line);
      $fatal(1);
    end
    if (picks != 3 * stripes * rows * frames) begin
      $display("FAIL: %0d picks, expected %0d", picks, 3 * stripes * rows * frames);
      $fatal(1);
    end
    if ((no_wait != 0) && (waits != 0)) begin
      $display("FAIL: odd lines waited %0d times without a read-stream stall", waits);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
