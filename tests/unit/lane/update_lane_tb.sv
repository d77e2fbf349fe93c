// Update lane unit testbench

`timescale 1ns/1ps

module update_lane_tb;

  localparam LATENCY = 13;
  localparam FRAMES = 64;
  localparam BEATS = 800;
  localparam MAX_CYCLES = FRAMES * (BEATS + 40) + 4000;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.339 clk = ~clk;

  // stimulus
  reg         valid = 1'b0;
  reg         pass = 1'b0;
  reg [63:0]  word = 64'd0;
  reg [11:0]  obs = 12'd0;
  reg [1:0]   x2 = 2'd0;
  reg [1:0]   y2 = 2'd0;
  reg         poor = 1'b0;

  reg [1:0]   cfg_cfa_x = 2'd0;
  reg [1:0]   cfg_cfa_y = 2'd0;
  reg         cfg_bayer_x = 1'b0;
  reg         cfg_bayer_y = 1'b0;
  reg [7:0]   cfg_wr = 8'd0;
  reg [7:0]   cfg_wg = 8'd0;
  reg [7:0]   cfg_wb = 8'd0;
  reg [7:0]   cfg_sr = 8'd0;
  reg [7:0]   cfg_sg = 8'd0;
  reg [7:0]   cfg_sb = 8'd0;
  reg [15:0]  cfg_q_base = 16'd0;
  reg [15:0]  cfg_q_poor = 16'd0;
  reg [255:0] cfg_noise = 256'd0;

  wire        valid_out;
  wire        pass_out;
  wire [63:0] word_out;
  wire [11:0] bayer;

  // Gate the lane clock as the top does: open in reset, with a beat at the
  // inputs and for HOLD cycles after the last one. The enable is latched
  // while the clock is low, like the clock-gate cell.
  localparam HOLD = 16;

  reg [4:0] hold = 5'd0;
  reg       gate_open = 1'b1;
  integer   gated_cycles = 0;

  always @(posedge clk) begin
    if (rst)
      hold <= 5'd0;
    else if (valid)
      hold <= HOLD;
    else if (hold != 5'd0)
      hold <= hold - 5'd1;
  end

  always_latch begin
    if (!clk)
      gate_open = rst | valid | (hold != 5'd0);
  end

  always @(posedge clk) begin
    if (!gate_open)
      gated_cycles = gated_cycles + 1;
  end

  wire lane_clk = clk & gate_open;

  update_lane dut (
    .clk         (lane_clk),
    .rst         (rst),
    .valid       (valid),
    .pass        (pass),
    .word        (word),
    .obs         (obs),
    .x2          (x2),
    .y2          (y2),
    .poor        (poor),
    .cfg_cfa_x   (cfg_cfa_x),
    .cfg_cfa_y   (cfg_cfa_y),
    .cfg_bayer_x (cfg_bayer_x),
    .cfg_bayer_y (cfg_bayer_y),
    .cfg_wr      (cfg_wr),
    .cfg_wg      (cfg_wg),
    .cfg_wb      (cfg_wb),
    .cfg_sr      (cfg_sr),
    .cfg_sg      (cfg_sg),
    .cfg_sb      (cfg_sb),
    .cfg_q_base  (cfg_q_base),
    .cfg_q_poor  (cfg_q_poor),
    .cfg_noise   (cfg_noise),
    .valid_out   (valid_out),
    .pass_out    (pass_out),
    .word_out    (word_out),
    .bayer       (bayer)
  );

  // expected outputs, indexed by the cycle in which the beat was driven
  reg         expect_valid [0:MAX_CYCLES-1];
  reg         expect_pass [0:MAX_CYCLES-1];
  reg [63:0]  expect_word [0:MAX_CYCLES-1];
  reg [11:0]  expect_bayer [0:MAX_CYCLES-1];

  integer cycle = 0;
  integer errors = 0;
  integer checked = 0;

  // corner counters, each must be reached
  integer hit_gain_zero = 0;
  integer hit_gain_full = 0;
  integer hit_sum_zero = 0;
  integer hit_clip_low = 0;
  integer hit_clip_high = 0;
  integer hit_bayer_clip = 0;
  integer hit_white = 0;
  integer hit_red = 0;
  integer hit_green = 0;
  integer hit_blue = 0;
  integer hit_pass = 0;
  integer hit_poor = 0;
  integer hit_q_saturate = 0;
  integer hit_prior_saturate = 0;
  integer hit_west_saturate = 0;

  function automatic longint sat16(input longint value);
    if (value < 0)
      return 0;
    if (value > 65535)
      return 65535;
    return value;
  endfunction

  function automatic longint round_pixel(input longint value);
    longint rounded;
    rounded = (value + 8) >> 4;
    if (rounded > 4095)
      rounded = 4095;
    return rounded;
  endfunction

  // Golden update of one pixel, written from the number formats and the
  // update steps of the specification
  task automatic model(
    input  logic [63:0] s,
    input  logic [11:0] observed,
    input  logic [1:0]  column,
    input  logic [1:0]  line,
    input  logic        is_poor,
    input  logic        is_pass,
    output logic [63:0] result,
    output logic [11:0] bayer_pixel,
    input  bit          count
  );
    longint red;
    longint green;
    longint blue;
    longint variance;
    longint q;
    longint prior;
    longint noise;
    longint gain;
    longint west;
    longint predict;
    longint error;
    longint correction;
    longint next_red;
    longint next_green;
    longint next_blue;
    longint next_variance;
    longint sum_red;
    longint sum_green;
    longint sum_blue;
    longint pick;
    int     xp;
    int     yp;
    int     quad;
    bit     white;
    int     u;
    int     v;

    red = s[15:0];
    green = s[31:16];
    blue = s[47:32];
    variance = s[63:48];

    if (is_pass) begin
      next_red = red;
      next_green = green;
      next_blue = blue;
      next_variance = variance;
    end
    else begin
      q = is_poor ? sat16(longint'(cfg_q_base) + longint'(cfg_q_poor)) : longint'(cfg_q_base);
      prior = sat16(variance + q);
      noise = cfg_noise[observed[11:8] * 16 +: 16];
      if (prior + noise == 0)
        gain = 0;
      else
        gain = (prior * 1024) / (prior + noise);

      west = sat16((longint'(cfg_wr) * red + longint'(cfg_wg) * green + longint'(cfg_wb) * blue) >> 8);
      xp = (column + cfg_cfa_x) % 4;
      yp = (line + cfg_cfa_y) % 4;
      white = ((xp + yp) % 2) == 0;
      quad = (xp / 2) % 2 + 2 * ((yp / 2) % 2);

      if (white)
        predict = west;
      else if (quad == 0)
        predict = red;
      else if (quad == 3)
        predict = blue;
      else
        predict = green;

      error = longint'(observed) * 16 - predict;
      correction = (gain * error) >>> 10;

      next_red = red;
      next_green = green;
      next_blue = blue;
      if (white) begin
        sum_red = red + ((correction * longint'(cfg_sr)) >>> 7);
        sum_green = green + ((correction * longint'(cfg_sg)) >>> 7);
        sum_blue = blue + ((correction * longint'(cfg_sb)) >>> 7);
      end
      else begin
        sum_red = red + ((quad == 0) ? correction : 0);
        sum_green = green + ((quad == 1 || quad == 2) ? correction : 0);
        sum_blue = blue + ((quad == 3) ? correction : 0);
      end
      next_red = sat16(sum_red);
      next_green = sat16(sum_green);
      next_blue = sat16(sum_blue);
      next_variance = (prior * (1024 - gain)) >> 10;

      if (count) begin
        if (prior + noise == 0)
          hit_sum_zero++;
        else if (gain == 0)
          hit_gain_zero++;
        if (gain == 1024)
          hit_gain_full++;
        if (sum_red < 0 || sum_green < 0 || sum_blue < 0)
          hit_clip_low++;
        if (sum_red > 65535 || sum_green > 65535 || sum_blue > 65535)
          hit_clip_high++;
        if (white)
          hit_white++;
        else if (quad == 0)
          hit_red++;
        else if (quad == 3)
          hit_blue++;
        else
          hit_green++;
        if (is_poor)
          hit_poor++;
        if (is_poor && longint'(cfg_q_base) + longint'(cfg_q_poor) > 65535)
          hit_q_saturate++;
        if (variance + q > 65535)
          hit_prior_saturate++;
        if (white && (longint'(cfg_wr) * red + longint'(cfg_wg) * green + longint'(cfg_wb) * blue) >> 8 > 65535)
          hit_west_saturate++;
      end
    end

    u = (column + cfg_bayer_x) % 2;
    v = (line + cfg_bayer_y) % 2;
    if (u == 0 && v == 0)
      pick = next_red;
    else if (u == 1 && v == 1)
      pick = next_blue;
    else
      pick = next_green;

    if (count && pick >= 65528)
      hit_bayer_clip++;
    if (count && is_pass)
      hit_pass++;

    result = {next_variance[15:0], next_blue[15:0], next_green[15:0], next_red[15:0]};
    bayer_pixel = round_pixel(pick);
  endtask

  // biased random values
  function automatic logic [15:0] pick16(input int corner_percent);
    int choice;
    choice = $urandom_range(99);
    if (choice < corner_percent / 3)
      return 16'd0;
    if (choice < 2 * corner_percent / 3)
      return 16'hffff;
    if (choice < corner_percent)
      return 16'($urandom_range(32));
    return 16'($urandom);
  endfunction

  function automatic logic [7:0] pick8(input int corner_percent);
    int choice;
    choice = $urandom_range(99);
    if (choice < corner_percent / 2)
      return 8'd0;
    if (choice < corner_percent)
      return 8'hff;
    return 8'($urandom);
  endfunction

  function automatic logic [11:0] pick12();
    int choice;
    choice = $urandom_range(99);
    if (choice < 10)
      return 12'd0;
    if (choice < 20)
      return 12'hfff;
    return 12'($urandom);
  endfunction

  // compare the outputs of the beat driven LATENCY cycles ago
  task automatic check_outputs();
    int index;
    // flag an unknown control output out of reset
    if (!rst && $isunknown({valid_out, pass_out})) begin
      if (errors < 20)
        $display("cycle %0d: unknown control output, valid_out %b pass_out %b", cycle, valid_out, pass_out);
      errors++;
    end
    index = cycle - LATENCY;
    if (index < 0)
      return;
    if (valid_out !== expect_valid[index]) begin
      $display("cycle %0d: valid_out %b, expected %b", cycle, valid_out, expect_valid[index]);
      errors++;
    end
    else if (expect_valid[index]) begin
      checked++;
      if (pass_out !== expect_pass[index] || word_out !== expect_word[index] || bayer !== expect_bayer[index]) begin
        if (errors < 20)
          $display("cycle %0d: pass %b word %h bayer %h, expected pass %b word %h bayer %h", cycle, pass_out, word_out, bayer, expect_pass[index], expect_word[index], expect_bayer[index]);
        errors++;
      end
    end
  endtask

  // one cycle: check, then drive the next beat and the reset
  task automatic step(input bit drive, input bit reset);
    logic [63:0] result;
    logic [11:0] bayer_pixel;
    @(negedge clk);
    check_outputs();
    // The lane takes its reset through a local flop, so the pipeline moves
    // once more at the first reset edge and one more beat leaves it.
    if (reset && !rst) begin
      for (int i = cycle - LATENCY + 2; i < cycle; i++)
        if (i >= 0)
          expect_valid[i] = 1'b0;
    end
    rst = reset;
    valid = drive && ($urandom_range(99) < 90);
    pass = ($urandom_range(99) < 5);
    word = {pick16(40), pick16(30), pick16(30), pick16(30)};
    obs = pick12();
    x2 = 2'($urandom);
    y2 = 2'($urandom);
    poor = $urandom_range(1);
    model(word, obs, x2, y2, poor, pass, result, bayer_pixel, valid);
    expect_valid[cycle] = valid && !rst;
    expect_pass[cycle] = pass;
    expect_word[cycle] = result;
    expect_bayer[cycle] = bayer_pixel;
    cycle++;
  endtask

  // configuration of one test frame, phases from the frame number
  task automatic configure(input int frame);
    int kind;
    cfg_cfa_x = frame[1:0];
    cfg_cfa_y = frame[3:2];
    cfg_bayer_x = frame[4];
    cfg_bayer_y = frame[5];
    kind = $urandom_range(3);
    cfg_wr = (kind == 0) ? 8'hff : pick8(20);
    cfg_wg = (kind == 0) ? 8'hff : pick8(20);
    cfg_wb = (kind == 0) ? 8'hff : pick8(20);
    cfg_sr = (kind == 1) ? 8'hff : pick8(20);
    cfg_sg = (kind == 1) ? 8'hff : pick8(20);
    cfg_sb = (kind == 1) ? 8'hff : pick8(20);
    cfg_q_base = (kind == 2) ? 16'd0 : pick16(50);
    cfg_q_poor = pick16(50);
    for (int i = 0; i < 16; i++)
      cfg_noise[i * 16 +: 16] = (kind == 2 && i % 3 == 0) ? 16'd0 : pick16(40);
  endtask

  initial begin
    for (int i = 0; i < MAX_CYCLES; i++)
      expect_valid[i] = 1'b0;
  end

  initial begin
    $display("update_lane: %0d frames of %0d beats", FRAMES, BEATS);

    // start in reset
    repeat (4)
      step(1'b1, 1'b1);

    for (int frame = 0; frame < FRAMES; frame++) begin
      // drain, then change the configuration as between frames, with the
      // lane clock stopped
      repeat (HOLD + 4)
        step(1'b0, 1'b0);
      configure(frame);
      repeat (2)
        step(1'b0, 1'b0);
      repeat (BEATS)
        step(1'b1, 1'b0);

      // reset in mid-traffic once, then check that the pipeline is empty
      if (frame == FRAMES / 2) begin
        $display("update_lane: reset in mid-traffic");
        repeat (2)
          step(1'b1, 1'b1);
        step(1'b0, 1'b0);
        configure(frame);
        repeat (2)
          step(1'b0, 1'b0);
        repeat (BEATS / 4)
          step(1'b1, 1'b0);
      end

      if (frame % 16 == 15)
        $display("update_lane: frame %0d done, %0d beats checked, %0d errors", frame, checked, errors);
    end

    repeat (LATENCY + 2)
      step(1'b0, 1'b0);

    $display("corners: gain 0 %0d, gain 1024 %0d, Pp+Rn 0 %0d, clip low %0d, clip high %0d, Bayer clip %0d",
      hit_gain_zero, hit_gain_full, hit_sum_zero, hit_clip_low, hit_clip_high, hit_bayer_clip);
    $display("corners: W %0d, R %0d, G %0d, B %0d, pass %0d, poor %0d, Q sat %0d, Pp sat %0d, W est sat %0d",
      hit_white, hit_red, hit_green, hit_blue, hit_pass, hit_poor, hit_q_saturate, hit_prior_saturate, hit_west_saturate);

    if (hit_gain_zero == 0 || hit_gain_full == 0 || hit_sum_zero == 0 || hit_clip_low == 0 || hit_clip_high == 0
        || hit_bayer_clip == 0 || hit_white == 0 || hit_red == 0 || hit_green == 0 || hit_blue == 0
        || hit_pass == 0 || hit_poor == 0 || hit_q_saturate == 0 || hit_prior_saturate == 0 || hit_west_saturate == 0) begin
      $display("a corner case was never reached");
      errors++;
    end
    if (gated_cycles == 0) begin
      $display("the lane clock was never stopped");
      errors++;
    end
    if (checked < 40000) begin
      $display("only %0d beats checked", checked);
      errors++;
    end

    $display("update_lane: %0d beats checked, %0d errors", checked, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    if (errors != 0)
      $error("update_lane: FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(MAX_CYCLES * 1.0);
    $error("update_lane: watchdog expired");
    $finish;
  end

endmodule
