// Pipeline control unit testbench

`timescale 1ns/1ps

module tb_pipeline;

  parameter LANES = 2;
  parameter MODE = 0;
  parameter SEED = 1;

  localparam MODE_BASIC = 0;
  localparam MODE_GAPS = 1;
  localparam MODE_STALL = 2;
  localparam MODE_MARKERS = 3;

  localparam BW = LANES * 12;
  localparam STRIPES = 2;
  localparam BLOCK_ROWS = 2;
  localparam H = 32 * BLOCK_ROWS;
  localparam FRAMES = 3;
  localparam BEATS_IN = 128 / LANES;
  localparam BEATS_BAY = 96 / LANES;
  localparam BEATS_WR = 56;
  localparam PAIRS = 64 / LANES;
  localparam LANE_EDGE = 6;
  localparam LANE_LATENCY = 13;
  parameter DEPTH = 24;
  localparam MAX_CYCLES = 400000;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.339 clk = ~clk;

  // pixel values by position
  function automatic [11:0] pixel(input integer frame, input integer stripe, input integer line, input integer column);
    reg [31:0] h;
    begin
      h = frame * 32'h9E3779B1 + stripe * 32'h85EBCA77 + line * 32'hC2B2AE3D + column * 32'h27D4EB2F;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B3C6D;
      h = h ^ (h >> 12);
      pixel = h[11:0];
    end
  endfunction

  // random numbers
  reg [31:0] rng;

  function automatic [31:0] next_random(input [31:0] value);
    reg [31:0] x;
    begin
      x = value;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      next_random = x;
    end
  endfunction

  // device under test
  reg           pix_in_valid = 1'b0;
  wire          pix_in_ready;
  reg  [BW-1:0] pix_in_data = {BW{1'b0}};
  reg           pix_in_sof = 1'b0;
  reg           pix_in_eol = 1'b0;

  reg           odd_line_ready = 1'b1;
  reg           primed = 1'b0;
  wire          prime_req;
  wire          cfg_load;

  wire          pair_valid;
  wire          sof_held;
  wire [BW-1:0] pair_beat0;
  wire [BW-1:0] pair_beat1;
  wire          pair_take;
  wire          frame_due;
  wire          marker_error;
  reg           marker_err = 1'b0;

  wire          bay_credit;
  wire          wr_credit;
  wire          bay_busy;
  wire          wr_busy;

  wire          tok_go;
  wire          tok_in;
  wire [12:0]   tok_in_y;
  wire [6:0]    tok_in_k;
  wire [5:0]    tok_in_slot;
  wire          tok_lane;
  wire [12:0]   tok_lane_y;
  wire [6:0]    tok_lane_k;
  wire [5:0]    tok_lane_slot;
  wire [5:0]    tok_j;
  wire          tok_own;
  wire          tok_side;
  wire          tok_lane_sof;
  wire          tok_lane_eol;
  wire          phase;
  wire [18:0]   in_line;
  wire          in_begun;
  wire [18:0]   lane_line;
  wire [5:0]    lane_pair;
  wire          lane_begun;
  wire          frame_active;

  pix_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk            (clk),
    .rst            (rst),
    .check_enable   (~rst),
    .port_open      (~rst),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .cfg_stripes    (7'(STRIPES)),
    .cfg_block_rows (8'(BLOCK_ROWS)),
    .frame_due      (frame_due),
    .pair_valid     (pair_valid),
    .sof_held       (sof_held),
    .pair_beat0     (pair_beat0),
    .pair_beat1     (pair_beat1),
    .pair_take      (pair_take),
    .marker_error   (marker_error)
  );

  stripe_sequencer #(
    .LANES       (LANES),
    .BAY_CREDITS (DEPTH),
    .WR_CREDITS  (DEPTH)
  ) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .check_enable   (~rst),
    .cfg_needed     (1'b0),
    .cfg_pending    (1'b1),
    .cfg_stripes    (7'(STRIPES)),
    .cfg_block_rows (8'(BLOCK_ROWS)),
    .cfg_load       (cfg_load),
    .pair_valid     (pair_valid),
    .sof_held       (sof_held),
    .pair_take      (pair_take),
    .frame_due      (frame_due),
    .prime_req      (prime_req),
    .primed         (primed),
    .odd_line_ready (odd_line_ready),
    .bay_credit     (bay_credit),
    .wr_credit      (wr_credit),
    .out_busy       (bay_busy | wr_busy),
    .tok_go         (tok_go),
    .tok_in         (tok_in),
    .tok_in_y       (tok_in_y),
    .tok_in_k       (tok_in_k),
    .tok_in_slot    (tok_in_slot),
    .tok_lane       (tok_lane),
    .tok_lane_y     (tok_lane_y),
    .tok_lane_k     (tok_lane_k),
    .tok_lane_slot  (tok_lane_slot),
    .tok_j          (tok_j),
    .tok_own        (tok_own),
    .tok_side       (tok_side),
    .tok_lane_sof   (tok_lane_sof),
    .tok_lane_eol   (tok_lane_eol),
    .phase          (phase),
    .in_line        (in_line),
    .in_begun       (in_begun),
    .lane_line      (lane_line),
    .lane_pair      (lane_pair),
    .lane_begun     (lane_begun),
    .frame_active   (frame_active)
  );

  wire [BW-1:0] lane_raw;
  wire          bin_valid;
  wire [BW-1:0] bin_beat0;
  wire [BW-1:0] bin_beat1;
  wire [BW-1:0] bin_above0;
  wire [BW-1:0] bin_above1;

  line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .check_enable  (~rst),
    .pair_take     (pair_take),
    .pair_beat0    (pair_beat0),
    .pair_beat1    (pair_beat1),
    .tok_go        (tok_go),
    .tok_in        (tok_in),
    .tok_in_slot   (tok_in_slot),
    .tok_lane      (tok_lane),
    .tok_lane_slot (tok_lane_slot),
    .tok_j         (tok_j),
    .lane_raw      (lane_raw),
    .bin_valid     (bin_valid),
    .bin_beat0     (bin_beat0),
    .bin_beat1     (bin_beat1),
    .bin_above0    (bin_above0),
    .bin_above1    (bin_above1)
  );

  // stand-in lanes: the raw pixels ride to the outputs with the lane latency
  reg [LANE_EDGE:0] go_line;
  reg [3:0]         flag_line [0:LANE_EDGE-1];
  reg [3:0]         flag_hold;
  integer d;

  always @(posedge clk) begin
    if (rst) begin
      go_line <= 0;
      for (d = 0; d < LANE_EDGE; d = d + 1)
        flag_line[d] <= 4'd0;
      flag_hold <= 4'd0;
    end
    else begin
      go_line <= {go_line[LANE_EDGE-1:0], tok_go & tok_lane};
      flag_line[0] <= {tok_lane_eol, tok_lane_sof, tok_side, tok_own};
      for (d = 1; d < LANE_EDGE; d = d + 1)
        flag_line[d] <= flag_line[d - 1];
      flag_hold <= flag_line[LANE_EDGE-1];
    end
  end

  wire       second_beat = go_line[LANE_EDGE];
  wire       first_beat = go_line[LANE_EDGE-1];
  wire [3:0] beat_flags = second_beat ? flag_hold : flag_line[LANE_EDGE-1];
  wire       beat_valid = (first_beat | second_beat) & (beat_flags[0] | beat_flags[1]);
  wire       beat_side = beat_flags[1];
  wire       beat_sof = first_beat & beat_flags[2];
  wire       beat_eol = second_beat & beat_flags[3];

  reg [BW+3:0] out_line [0:LANE_LATENCY-1];

  always @(posedge clk) begin
    if (rst) begin
      for (d = 0; d < LANE_LATENCY; d = d + 1)
        out_line[d] <= 0;
    end
    else begin
      out_line[0] <= {beat_eol, beat_sof, beat_side, beat_valid, lane_raw};
      for (d = 1; d < LANE_LATENCY; d = d + 1)
        out_line[d] <= out_line[d - 1];
    end
  end

  wire [BW-1:0] out_pixels = out_line[LANE_LATENCY-1][BW-1:0];
  wire          out_valid = out_line[LANE_LATENCY-1][BW];
  wire          out_side = out_line[LANE_LATENCY-1][BW+1];
  wire          out_sof = out_line[LANE_LATENCY-1][BW+2];
  wire          out_eol = out_line[LANE_LATENCY-1][BW+3];

  reg  [LANES*64-1:0] out_words;
  integer l;

  always @(*) begin
    out_words = 0;
    for (l = 0; l < LANES; l = l + 1)
      out_words[64 * l +: 64] = {52'd0, out_pixels[12 * l +: 12]};
  end

  reg           bay_out_ready = 1'b1;
  wire          bay_out_valid;
  wire [BW-1:0] bay_out_data;
  wire          bay_out_sof;
  wire          bay_out_eol;
  reg           st_wr_ready = 1'b1;
  wire          st_wr_valid;
  wire [127:0]  st_wr_data;
  wire          st_wr_sof;
  wire          st_wr_eol;

  bayer_out #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_bayer_out (
    .clk           (clk),
    .rst           (rst),
    .check_enable  (~rst),
    .port_open     (~rst),
    .in_valid      (out_valid & ~out_side),
    .in_data       (out_pixels),
    .in_sof        (out_sof),
    .in_eol        (out_eol & ~out_side),
    .bay_out_valid (bay_out_valid),
    .bay_out_ready (bay_out_ready),
    .bay_out_data  (bay_out_data),
    .bay_out_sof   (bay_out_sof),
    .bay_out_eol   (bay_out_eol),
    .credit        (bay_credit),
    .busy          (bay_busy)
  );

  state_writeback #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_writeback (
    .clk         (clk),
    .rst         (rst),
    .check_enable (~rst),
    .port_open    (~rst),
    .in_valid    (out_valid),
    .in_words    (out_words),
    .in_sof      (out_sof),
    .in_eol      (out_eol & out_side),
    .st_wr_valid (st_wr_valid),
    .st_wr_ready (st_wr_ready),
    .st_wr_data  (st_wr_data),
    .st_wr_sof   (st_wr_sof),
    .st_wr_eol   (st_wr_eol),
    .credit      (wr_credit),
    .busy        (wr_busy)
  );

  // counters and failures
  integer cycle = 0;
  integer errors = 0;
  integer bay_count [0:FRAMES];
  integer wr_count [0:FRAMES];
  integer bay_frame = -1;
  integer wr_frame = -1;
  integer sof_taken = 0;
  integer frame_start_cycle [0:FRAMES];
  integer frame_end_cycle [0:FRAMES];
  integer prime_cycle = 0;
  reg     prime_seen = 1'b0;

  task automatic fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // read stream stand-in: primed some time after each request
  integer prime_wait = 0;

  always @(posedge clk) begin
    if (rst) begin
      primed <= 1'b0;
      prime_wait <= 0;
    end
    else if (prime_req) begin
      primed <= 1'b0;
      rng = next_random(rng);
      prime_wait <= 40 + (rng % 200);
    end
    else if (prime_wait > 1)
      prime_wait <= prime_wait - 1;
    else if (prime_wait == 1) begin
      prime_wait <= 0;
      primed <= 1'b1;
    end
  end

  // matcher stand-in: odd lines wait now and then
  always @(posedge clk) begin
    if (MODE == MODE_STALL || MODE == MODE_GAPS) begin
      rng = next_random(rng);
      if (rng[7:0] < 8'd6)
        odd_line_ready <= ~odd_line_ready;
    end
  end

  // admission rules
  always @(posedge clk) begin
    if (!rst) begin
      if (pair_take && !primed)
        fail("pair admitted before priming finished");
      if (pair_take && u_sequencer.pair_index == 0 && u_sequencer.in_y[0] && !odd_line_ready)
        fail("odd line admitted before its window loads");
      if (tok_go && phase)
        fail("token in an odd cycle");
      if (pair_take && !pair_valid)
        fail("pair taken while none is offered");
    end
  end

  // output stalls
  always @(posedge clk) begin
    if (MODE == MODE_STALL) begin
      rng = next_random(rng);
      if (rng[9:0] < 10'd40)
        bay_out_ready <= ~bay_out_ready;
      rng = next_random(rng);
      if (rng[9:0] < 10'd40)
        st_wr_ready <= ~st_wr_ready;
    end
  end

  // Bayer stream checker
  integer bay_total = STRIPES * H * BEATS_BAY;
  integer bay_index = 0;
  integer bk;
  integer by;
  integer bb;
  reg [BW-1:0] bay_expect;

  always @(posedge clk) begin
    if (!rst && bay_out_valid && bay_out_ready) begin
      if (bay_out_sof) begin
        if (bay_frame >= 0 && bay_index != bay_total)
          fail("Bayer frame ended early");
        bay_frame = bay_frame + 1;
        bay_index = 0;
      end
      if (bay_frame < 0) begin
        fail("Bayer beat before the first sof");
      end
      else begin
        bk = bay_index / (H * BEATS_BAY);
        by = (bay_index / BEATS_BAY) % H;
        bb = bay_index % BEATS_BAY;
        for (l = 0; l < LANES; l = l + 1)
          bay_expect[12 * l +: 12] = pixel(bay_frame, bk, by, 16 + LANES * bb + l);
        if (bay_out_data !== bay_expect) begin
          $display("  Bayer frame %0d stripe %0d line %0d beat %0d: got %h expected %h", bay_frame, bk, by, bb, bay_out_data, bay_expect);
          fail("Bayer data");
        end
        if (bay_out_sof !== (bay_index == 0))
          fail("Bayer sof");
        if (bay_out_eol !== (bb == BEATS_BAY - 1))
          fail("Bayer eol");
        bay_index = bay_index + 1;
        bay_count[bay_frame] = bay_index;
      end
    end
  end

  // state write stream checker
  integer wr_total = STRIPES * H * BEATS_WR;
  integer wr_index = 0;
  integer wk;
  integer wy;
  integer wb;
  reg [127:0] wr_expect;

  always @(posedge clk) begin
    if (!rst && st_wr_valid && st_wr_ready) begin
      if (st_wr_sof) begin
        if (wr_frame >= 0 && wr_index != wr_total)
          fail("write frame ended early");
        wr_frame = wr_frame + 1;
        wr_index = 0;
      end
      if (wr_frame < 0) begin
        fail("write beat before the first sof");
      end
      else begin
        wk = wr_index / (H * BEATS_WR);
        wy = (wr_index / BEATS_WR) % H;
        wb = wr_index % BEATS_WR;
        wr_expect = {52'd0, pixel(wr_frame, wk, wy, 17 + 2 * wb), 52'd0, pixel(wr_frame, wk, wy, 16 + 2 * wb)};
        if (st_wr_data !== wr_expect) begin
          $display("  write frame %0d stripe %0d line %0d beat %0d: got %h expected %h", wr_frame, wk, wy, wb, st_wr_data, wr_expect);
          fail("write data");
        end
        if (st_wr_sof !== (wr_index == 0))
          fail("write sof");
        if (st_wr_eol !== (wb == BEATS_WR - 1))
          fail("write eol");
        wr_index = wr_index + 1;
        wr_count[wr_frame] = wr_index;
      end
    end
  end

  // binning pairs: the odd input line and the line above it
  integer seq_frame = -1;
  reg [12:0] bin_y_line [0:3];
  reg [6:0]  bin_k_line [0:3];
  reg [5:0]  bin_j_line [0:3];
  integer    bin_checked = 0;
  integer    bj;
  reg [BW-1:0] bin_expect [0:3];

  always @(posedge clk) begin
    if (prime_req)
      seq_frame = seq_frame + 1;
    bin_y_line[0] <= tok_in_y;
    bin_k_line[0] <= tok_in_k;
    bin_j_line[0] <= tok_j;
    for (d = 1; d < 4; d = d + 1) begin
      bin_y_line[d] <= bin_y_line[d - 1];
      bin_k_line[d] <= bin_k_line[d - 1];
      bin_j_line[d] <= bin_j_line[d - 1];
    end
    if (!rst && bin_valid) begin
      bj = 2 * LANES * bin_j_line[3];
      for (l = 0; l < LANES; l = l + 1) begin
        bin_expect[0][12 * l +: 12] = pixel(seq_frame, bin_k_line[3], bin_y_line[3], bj + l);
        bin_expect[1][12 * l +: 12] = pixel(seq_frame, bin_k_line[3], bin_y_line[3], bj + LANES + l);
        bin_expect[2][12 * l +: 12] = pixel(seq_frame, bin_k_line[3], bin_y_line[3] - 1, bj + l);
        bin_expect[3][12 * l +: 12] = pixel(seq_frame, bin_k_line[3], bin_y_line[3] - 1, bj + LANES + l);
      end
      if (!bin_y_line[3][0])
        fail("binning pair on an even line");
      if (bin_beat0 !== bin_expect[0] || bin_beat1 !== bin_expect[1]) begin
        $display("  input line %0d pair %0d: got %h %h expected %h %h", bin_y_line[3], bin_j_line[3], bin_beat0, bin_beat1, bin_expect[0], bin_expect[1]);
        fail("binning input beats");
      end
      if (bin_above0 !== bin_expect[2] || bin_above1 !== bin_expect[3]) begin
        $display("  above line %0d pair %0d: got %h %h expected %h %h", bin_y_line[3] - 1, bin_j_line[3], bin_above0, bin_above1, bin_expect[2], bin_expect[3]);
        fail("binning line above");
      end
      bin_checked = bin_checked + 1;
    end
  end

  // A frame must have left the block before the next sof is taken.
  always @(posedge clk) begin
    if (!rst && pix_in_valid && pix_in_ready && pix_in_sof) begin
      if (sof_taken > 0) begin
        if (bay_count[sof_taken - 1] != bay_total || wr_count[sof_taken - 1] != wr_total)
          fail("next sof taken before the frame left");
        frame_end_cycle[sof_taken - 1] = cycle;
      end
      frame_start_cycle[sof_taken] = cycle;
      sof_taken = sof_taken + 1;
    end
  end

  // keep the marker flag until a configuration is loaded
  always @(posedge clk) begin
    if (rst | cfg_load)
      marker_err <= 1'b0;
    else if (marker_error)
      marker_err <= 1'b1;
  end

  // pixel source
  integer frame;
  integer stripe;
  integer line;
  integer beat;
  integer junk;
  reg     bad_eol;

  // Beats change at the falling edge, and ready is sampled there for the
  // rising edge that follows.
  reg ready_seen;

  task automatic send_beat(input [BW-1:0] data, input sof, input eol);
    begin
      pix_in_data <= data;
      pix_in_sof <= sof;
      pix_in_eol <= eol;
      pix_in_valid <= 1'b1;
      ready_seen = 1'b0;
      while (!ready_seen) begin
        #0.01;
        ready_seen = pix_in_ready;
        @(negedge clk);
      end
      pix_in_valid <= 1'b0;
      if (MODE == MODE_GAPS || MODE == MODE_STALL) begin
        rng = next_random(rng);
        if (rng[3:0] == 4'd0) begin
          rng = next_random(rng);
          repeat (1 + rng % 5) @(negedge clk);
        end
      end
    end
  endtask

  reg [BW-1:0] beat_data;

  initial begin
    rng = 32'h1234567 + SEED;
    for (frame = 0; frame <= FRAMES; frame = frame + 1) begin
      bay_count[frame] = 0;
      wr_count[frame] = 0;
      frame_start_cycle[frame] = 0;
      frame_end_cycle[frame] = 0;
    end
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    @(negedge clk);

    for (frame = 0; frame < FRAMES; frame = frame + 1) begin
      // beats ahead of sof are dropped
      // Frame 1 gets none, so its sof is offered right after the last beat
      // of frame 0 and must wait in the port until the intake opens.
      rng = next_random(rng);
      for (junk = 0; junk < ((frame == 1) ? 0 : rng % 4); junk = junk + 1)
        send_beat({BW{1'b1}}, 1'b0, junk == 1);

      for (stripe = 0; stripe < STRIPES; stripe = stripe + 1) begin
        for (line = 0; line < H; line = line + 1) begin
          for (beat = 0; beat < BEATS_IN; beat = beat + 1) begin
            for (l = 0; l < LANES; l = l + 1)
              beat_data[12 * l +: 12] = pixel(frame, stripe, line, LANES * beat + l);
            bad_eol = (MODE == MODE_MARKERS) && frame == FRAMES - 1 && stripe == 1 && line == 5 && beat == 10;
            send_beat(beat_data, stripe == 0 && line == 0 && beat == 0, (beat == BEATS_IN - 1) ^ bad_eol);
          end
        end
      end
      $display("frame %0d sent at cycle %0d", frame, cycle);
    end
  end

  // finish
  integer frame_cycles;
  integer sent;

  initial begin
    wait (!rst);
    while (cycle < MAX_CYCLES && !(bay_count[FRAMES - 1] == bay_total && wr_count[FRAMES - 1] == wr_total))
      @(posedge clk);
    repeat (20) @(posedge clk);

    for (sent = 0; sent < FRAMES; sent = sent + 1) begin
      if (bay_count[sent] != bay_total)
        fail("Bayer beats missing");
      if (wr_count[sent] != wr_total)
        fail("write beats missing");
      $display("frame %0d: %0d Bayer beats, %0d write beats", sent, bay_count[sent], wr_count[sent]);
    end
    if (frame_end_cycle[0] > 0) begin
      frame_cycles = frame_end_cycle[0] - frame_start_cycle[0];
      $display("summary: frame of %0d lines took %0d cycles sof to sof, %0d for the pairs alone", STRIPES * H, frame_cycles, STRIPES * H * PAIRS * 2);
    end
    $display("summary: %0d binning pairs checked", bin_checked);
    if (bin_checked != FRAMES * STRIPES * (H / 2) * PAIRS)
      fail("binning pairs missing");
    if (MODE == MODE_MARKERS) begin
      if (marker_err !== 1'b1)
        fail("misplaced eol not flagged");
    end
    else if (marker_err !== 1'b0)
      fail("marker error without a bad marker");
    if (frame_active)
      fail("sequencer still busy at the end");

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
