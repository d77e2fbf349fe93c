// Update lane

module update_lane (
  input  wire         clk,
  input  wire         rst,

  input  wire         valid,
  input  wire         pass,
  input  wire [63:0]  word,
  input  wire [11:0]  obs,
  input  wire [1:0]   x2,
  input  wire [1:0]   y2,
  input  wire         poor,

  input  wire [1:0]   cfg_cfa_x,
  input  wire [1:0]   cfg_cfa_y,
  input  wire         cfg_bayer_x,
  input  wire         cfg_bayer_y,
  input  wire [7:0]   cfg_wr,
  input  wire [7:0]   cfg_wg,
  input  wire [7:0]   cfg_wb,
  input  wire [7:0]   cfg_sr,
  input  wire [7:0]   cfg_sg,
  input  wire [7:0]   cfg_sb,
  input  wire [15:0]  cfg_q_base,
  input  wire [15:0]  cfg_q_poor,
  input  wire [255:0] cfg_noise,

  output wire         valid_out,
  output wire         pass_out,
  output wire [63:0]  word_out,
  output wire [11:0]  bayer,
  output wire         poor_update
);

  localparam LATENCY = 13;

  // local reset
  // The copy starts the reset tree inside the lane, so the long net from the
  // synchronizer ends at one flop. The lane clock stops right after a reset
  // with this flop still set, and its first edge after that carries a beat,
  // so the registers that load a beat or the configuration at that edge
  // (valid_0, pass_0 and the local copies) take rst directly.
  reg reset_local;

  always @(posedge clk) begin
    reset_local <= rst;
  end

  // Local copies of the static configuration. They load at every edge of the
  // lane clock, including the edge that takes the first beat after the clock
  // was stopped, so they are current by stage 1.
  reg [1:0]  cfa_x;
  reg [1:0]  cfa_y;
  reg        bayer_x;
  reg        bayer_y;
  reg [7:0]  weight_r;
  reg [7:0]  weight_g;
  reg [7:0]  weight_b;
  reg [7:0]  spread_r;
  reg [7:0]  spread_g;
  reg [7:0]  spread_b;
  reg [15:0] q_base;
  reg [15:0] q_boost;

  // Take the sum from the active set, not from the copies. A sum of the
  // copies would lag them by one edge, and the first beat after the gated
  // clock restarts would see the sum of the previous set.
  wire [16:0] q_boost_sum = {1'b0, cfg_q_base} + {1'b0, cfg_q_poor};

  always @(posedge clk) begin
    if (rst) begin
      cfa_x <= 2'd0;
      cfa_y <= 2'd0;
      bayer_x <= 1'b0;
      bayer_y <= 1'b0;
      weight_r <= 8'd0;
      weight_g <= 8'd0;
      weight_b <= 8'd0;
      spread_r <= 8'd0;
      spread_g <= 8'd0;
      spread_b <= 8'd0;
      q_base <= 16'd0;
      q_boost <= 16'd0;
    end
    else begin
      cfa_x <= cfg_cfa_x;
      cfa_y <= cfg_cfa_y;
      bayer_x <= cfg_bayer_x;
      bayer_y <= cfg_bayer_y;
      weight_r <= cfg_wr;
      weight_g <= cfg_wg;
      weight_b <= cfg_wb;
      spread_r <= cfg_sr;
      spread_g <= cfg_sg;
      spread_b <= cfg_sb;
      q_base <= cfg_q_base;
      q_boost <= q_boost_sum[16] ? 16'hffff : q_boost_sum[15:0];
    end
  end

  // Stage 0: lane input register
  reg        valid_0;
  reg        pass_0;
  reg [63:0] word_0;
  reg [11:0] obs_0;
  reg [1:0]  x2_0;
  reg [1:0]  y2_0;
  reg        poor_0;

  always @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
      pass_0 <= 1'b0;
    end
    else begin
      valid_0 <= valid;
      pass_0 <= pass;
    end
  end

  always @(posedge clk) begin
    word_0 <= word;
    obs_0 <= obs;
    x2_0 <= x2;
    y2_0 <= y2;
    poor_0 <= poor;
  end

  // a beat that takes the poor-match process noise
  assign poor_update = valid_0 & ~pass_0 & poor_0;

  // Delay lines for fields carried unchanged
  reg [LATENCY-2:1] valid_line;
  reg [LATENCY-2:1] pass_line;
  reg [48*11-1:0] colour_line;
  reg [12*3-1:0]  obs_line;
  reg [4*10-1:0]  channel_line;
  reg [3*10-1:0]  bayer_line;
  reg [16*9-1:0]  prior_line;

  wire [15:0] red_0 = word_0[15:0];
  wire [15:0] green_0 = word_0[31:16];
  wire [15:0] blue_0 = word_0[47:32];
  wire [15:0] var_0 = word_0[63:48];

  // Stage 1: prior variance, noise, channel and W weights
  wire [15:0] q_select = pass_0 ? 16'd0 : (poor_0 ? q_boost : q_base);
  wire [16:0] prior_sum = {1'b0, var_0} + {1'b0, q_select};
  wire [15:0] prior_next = prior_sum[16] ? 16'hffff : prior_sum[15:0];
  wire [15:0] noise_entry = cfg_noise[{obs_0[11:8], 4'd0} +: 16];

  // Rn = 1 where Pp + Rn would be 0, so that the divider gives K = 0 there
  wire        divide_guard = (noise_entry == 16'd0) && (var_0 == 16'd0) && (q_select == 16'd0);
  wire [15:0] noise_next = {noise_entry[15:1], noise_entry[0] | divide_guard};

  wire [1:0] cfa_column = x2_0 + cfa_x;
  wire [1:0] cfa_row = y2_0 + cfa_y;
  wire       white = ~(cfa_column[0] ^ cfa_row[0]);
  wire       colour_r = ~cfa_column[1] & ~cfa_row[1];
  wire       colour_g = cfa_column[1] ^ cfa_row[1];
  wire       colour_b = cfa_column[1] & cfa_row[1];

  wire       bayer_u = x2_0[0] ^ bayer_x;
  wire       bayer_v = y2_0[0] ^ bayer_y;
  wire       bayer_r = ~bayer_u & ~bayer_v;
  wire       bayer_g = bayer_u ^ bayer_v;
  wire       bayer_b = bayer_u & bayer_v;

  reg [15:0] noise_1;
  reg [19:0] west_high_r_1;
  reg [19:0] west_low_r_1;
  reg [19:0] west_high_g_1;
  reg [19:0] west_low_g_1;
  reg [19:0] west_high_b_1;
  reg [19:0] west_low_b_1;

  always @(posedge clk) begin
    noise_1 <= noise_next;
    west_high_r_1 <= weight_r[7:4] * red_0;
    west_low_r_1 <= weight_r[3:0] * red_0;
    west_high_g_1 <= weight_g[7:4] * green_0;
    west_low_g_1 <= weight_g[3:0] * green_0;
    west_high_b_1 <= weight_b[7:4] * blue_0;
    west_low_b_1 <= weight_b[3:0] * blue_0;
  end

  // Carry the beat's fields
  always @(posedge clk) begin
    if (reset_local) begin
      valid_line <= {(LATENCY-2){1'b0}};
      pass_line <= {(LATENCY-2){1'b0}};
    end
    else begin
      valid_line <= {valid_line[LATENCY-3:1], valid_0};
      pass_line <= {pass_line[LATENCY-3:1], pass_0};
    end
  end

  always @(posedge clk) begin
    colour_line <= {colour_line[48*10-1:0], word_0[47:0]};
    obs_line <= {obs_line[12*2-1:0], obs_0};
    channel_line <= {channel_line[4*9-1:0], white, colour_b, colour_g, colour_r};
    bayer_line <= {bayer_line[3*9-1:0], bayer_b, bayer_g, bayer_r};
    prior_line <= {prior_line[16*8-1:0], prior_next};
  end

  wire [47:0] colour_3 = colour_line[48*2 +: 48];
  wire [47:0] colour_10 = colour_line[48*9 +: 48];
  wire [47:0] colour_11 = colour_line[48*10 +: 48];
  wire [11:0] obs_3 = obs_line[12*2 +: 12];
  wire [3:0]  channel_3 = channel_line[4*2 +: 4];
  wire [3:0]  channel_10 = channel_line[4*9 +: 4];
  wire [2:0]  bayer_10 = bayer_line[3*9 +: 3];
  wire [15:0] prior_1 = prior_line[15:0];
  wire [15:0] prior_8 = prior_line[16*7 +: 16];
  wire [15:0] prior_9 = prior_line[16*8 +: 16];

  // Stage 2: divisor and its triple, first quotient bit, W products
  wire [16:0] divisor_next = {1'b0, prior_1} + {1'b0, noise_1};
  wire [18:0] divisor3_next = {3'd0, prior_1} + {2'd0, prior_1, 1'b0} + {3'd0, noise_1} + {2'd0, noise_1, 1'b0};

  reg [16:0] divisor_2;
  reg [18:0] divisor3_2;
  reg [15:0] remainder_2;
  reg        quotient_2;
  reg [23:0] west_r_2;
  reg [23:0] west_g_2;
  reg [23:0] west_b_2;

  always @(posedge clk) begin
    divisor_2 <= divisor_next;
    divisor3_2 <= divisor3_next;
    remainder_2 <= (pass_line[1] || noise_1 == 16'd0) ? 16'd0 : prior_1;
    quotient_2 <= !pass_line[1] && noise_1 == 16'd0;
    west_r_2 <= {west_high_r_1, 4'd0} + {4'd0, west_low_r_1};
    west_g_2 <= {west_high_g_1, 4'd0} + {4'd0, west_low_g_1};
    west_b_2 <= {west_high_b_1, 4'd0} + {4'd0, west_low_b_1};
  end

  // Stage 3: W estimate
  wire [25:0] west_sum = {2'd0, west_r_2} + {2'd0, west_g_2} + {2'd0, west_b_2};

  reg [15:0] west_3;

  always @(posedge clk) begin
    west_3 <= (west_sum[25:24] != 2'd0) ? 16'hffff : west_sum[23:8];
  end

  // Stage 4: prediction error
  wire [15:0] predict_colour = channel_3[0] ? colour_3[15:0] : (channel_3[1] ? colour_3[31:16] : colour_3[47:32]);
  wire [15:0] predict = channel_3[3] ? west_3 : predict_colour;

  reg [16:0] error_4;

  always @(posedge clk) begin
    error_4 <= {1'b0, obs_3, 4'd0} - {1'b0, predict};
  end

  reg [16:0] error_5;
  reg [16:0] error_6;
  reg [16:0] error_7;
  reg [16:0] error_8;

  always @(posedge clk) begin
    error_5 <= error_4;
    error_6 <= error_5;
    error_7 <= error_6;
    error_8 <= error_7;
  end

  // Stages 3 to 7: gain division, two quotient bits a stage.
  // Each stage compares 4r against D, 2D and 3D in parallel. A pass word
  // enters with a zero remainder, so its gain is 0 and it leaves unchanged.
  wire [16:0] step_divisor [0:5];
  wire [18:0] step_divisor3 [0:5];
  wire [16:0] step_remainder [0:5];
  wire [10:0] step_quotient [0:5];

  assign step_divisor[0] = divisor_2;
  assign step_divisor3[0] = divisor3_2;
  assign step_remainder[0] = {1'b0, remainder_2};
  assign step_quotient[0] = {10'd0, quotient_2};

  genvar step;
  generate
    for (step = 0; step < 5; step = step + 1) begin : divide_step
      wire [18:0] shifted = {step_remainder[step], 2'd0};
      wire [19:0] minus_1 = {1'b0, shifted} - {3'd0, step_divisor[step]};
      wire [19:0] minus_2 = {1'b0, shifted} - {2'd0, step_divisor[step], 1'b0};
      wire [19:0] minus_3 = {1'b0, shifted} - {1'b0, step_divisor3[step]};
      wire        fits_1 = ~minus_1[19];
      wire        fits_2 = ~minus_2[19];
      wire        fits_3 = ~minus_3[19];
      wire [1:0]  digit = fits_3 ? 2'd3 : (fits_2 ? 2'd2 : (fits_1 ? 2'd1 : 2'd0));
      wire [16:0] remainder_next = fits_3 ? minus_3[16:0] : (fits_2 ? minus_2[16:0] : (fits_1 ? minus_1[16:0] : shifted[16:0]));

      reg [16:0]       divisor;
      reg [18:0]       divisor3;
      reg [16:0]       remainder;
      reg [2*step+2:0] quotient;

      always @(posedge clk) begin
        divisor <= step_divisor[step];
        divisor3 <= step_divisor3[step];
        remainder <= remainder_next;
        quotient <= {step_quotient[step][2*step:0], digit};
      end

      assign step_divisor[step + 1] = divisor;
      assign step_divisor3[step + 1] = divisor3;
      assign step_remainder[step + 1] = remainder;
      assign step_quotient[step + 1][2*step+2:0] = quotient;
      if (step < 4) begin : quotient_top
        assign step_quotient[step + 1][10:2*step+3] = {(8-2*step){1'b0}};
      end
    end
  endgenerate

  wire [10:0] gain_7 = step_quotient[5];

  // Stage 8: gain products
  wire signed [22:0] gain_high_next = $signed(error_7) * $signed({1'b0, gain_7[9:5]});
  wire signed [22:0] gain_low_next = $signed(error_7) * $signed({1'b0, gain_7[4:0]});

  reg [22:0] gain_high_8;
  reg [22:0] gain_low_8;
  reg        gain_full_8;
  reg [10:0] keep_8;

  always @(posedge clk) begin
    gain_high_8 <= gain_high_next;
    gain_low_8 <= gain_low_next;
    gain_full_8 <= gain_7[10];
    keep_8 <= 11'd1024 - gain_7;
  end

  // Stage 9: correction g, variance products
  wire [27:0] gain_product = {gain_high_8, 5'd0} + {{5{gain_low_8[22]}}, gain_low_8};

  reg [17:0] correction_9;
  reg [20:0] keep_high_9;
  reg [20:0] keep_low_9;
  reg        keep_all_9;

  always @(posedge clk) begin
    correction_9 <= gain_full_8 ? {error_8[16], error_8} : gain_product[27:10];
    keep_high_9 <= prior_8 * keep_8[9:5];
    keep_low_9 <= prior_8 * keep_8[4:0];
    keep_all_9 <= keep_8[10];
  end

  // Stage 10: spread products, new variance
  wire signed [22:0] spread_high_r_next = $signed(correction_9) * $signed({1'b0, spread_r[7:4]});
  wire signed [22:0] spread_low_r_next = $signed(correction_9) * $signed({1'b0, spread_r[3:0]});
  wire signed [22:0] spread_high_g_next = $signed(correction_9) * $signed({1'b0, spread_g[7:4]});
  wire signed [22:0] spread_low_g_next = $signed(correction_9) * $signed({1'b0, spread_g[3:0]});
  wire signed [22:0] spread_high_b_next = $signed(correction_9) * $signed({1'b0, spread_b[7:4]});
  wire signed [22:0] spread_low_b_next = $signed(correction_9) * $signed({1'b0, spread_b[3:0]});
  wire [25:0] keep_product = {keep_high_9, 5'd0} + {5'd0, keep_low_9};

  reg [22:0] spread_high_r_10;
  reg [22:0] spread_low_r_10;
  reg [22:0] spread_high_g_10;
  reg [22:0] spread_low_g_10;
  reg [22:0] spread_high_b_10;
  reg [22:0] spread_low_b_10;
  reg [17:0] correction_10;
  reg [15:0] var_10;

  always @(posedge clk) begin
    spread_high_r_10 <= spread_high_r_next;
    spread_low_r_10 <= spread_low_r_next;
    spread_high_g_10 <= spread_high_g_next;
    spread_low_g_10 <= spread_low_g_next;
    spread_high_b_10 <= spread_high_b_next;
    spread_low_b_10 <= spread_low_b_next;
    correction_10 <= correction_9;
    var_10 <= keep_all_9 ? prior_9 : keep_product[25:10];
  end

  // Stage 11: channel deltas and the Bayer channel
  wire [26:0] spread_sum_r = {spread_high_r_10, 4'd0} + {{4{spread_low_r_10[22]}}, spread_low_r_10};
  wire [26:0] spread_sum_g = {spread_high_g_10, 4'd0} + {{4{spread_low_g_10[22]}}, spread_low_g_10};
  wire [26:0] spread_sum_b = {spread_high_b_10, 4'd0} + {{4{spread_low_b_10[22]}}, spread_low_b_10};

  wire [17:0] delta_r_next = channel_10[3] ? spread_sum_r[24:7] : (channel_10[0] ? correction_10 : 18'd0);
  wire [17:0] delta_g_next = channel_10[3] ? spread_sum_g[24:7] : (channel_10[1] ? correction_10 : 18'd0);
  wire [17:0] delta_b_next = channel_10[3] ? spread_sum_b[24:7] : (channel_10[2] ? correction_10 : 18'd0);

  wire [15:0] bayer_old = bayer_10[0] ? colour_10[15:0] : (bayer_10[1] ? colour_10[31:16] : colour_10[47:32]);
  wire [17:0] bayer_delta = bayer_10[0] ? delta_r_next : (bayer_10[1] ? delta_g_next : delta_b_next);

  reg [17:0] delta_r_11;
  reg [17:0] delta_g_11;
  reg [17:0] delta_b_11;
  reg [16:0] bayer_old_11;
  reg [17:0] bayer_delta_11;
  reg [15:0] var_11;

  always @(posedge clk) begin
    delta_r_11 <= delta_r_next;
    delta_g_11 <= delta_g_next;
    delta_b_11 <= delta_b_next;
    bayer_old_11 <= {1'b0, bayer_old} + 17'd8;
    bayer_delta_11 <= bayer_delta;
    var_11 <= var_10;
  end

  // Stage 12: saturate the channels, round the Bayer pixel
  wire [18:0] new_r = {3'd0, colour_11[15:0]} + {delta_r_11[17], delta_r_11};
  wire [18:0] new_g = {3'd0, colour_11[31:16]} + {delta_g_11[17], delta_g_11};
  wire [18:0] new_b = {3'd0, colour_11[47:32]} + {delta_b_11[17], delta_b_11};
  wire [18:0] new_bayer = {2'd0, bayer_old_11} + {bayer_delta_11[17], bayer_delta_11};

  wire [15:0] clip_r = new_r[18] ? 16'd0 : ((new_r[17:16] != 2'd0) ? 16'hffff : new_r[15:0]);
  wire [15:0] clip_g = new_g[18] ? 16'd0 : ((new_g[17:16] != 2'd0) ? 16'hffff : new_g[15:0]);
  wire [15:0] clip_b = new_b[18] ? 16'd0 : ((new_b[17:16] != 2'd0) ? 16'hffff : new_b[15:0]);
  wire [11:0] clip_bayer = new_bayer[18] ? 12'd0 : ((new_bayer[17:16] != 2'd0) ? 12'hfff : new_bayer[15:4]);

  reg        valid_12;
  reg        pass_12;
  reg [63:0] word_12;
  reg [11:0] bayer_12;

  always @(posedge clk) begin
    if (reset_local) begin
      valid_12 <= 1'b0;
      pass_12 <= 1'b0;
    end
    else begin
      valid_12 <= valid_line[LATENCY-2];
      pass_12 <= pass_line[LATENCY-2];
    end
  end

  always @(posedge clk) begin
    word_12 <= {var_11, clip_b, clip_g, clip_r};
    bayer_12 <= clip_bayer;
  end

  assign valid_out = valid_12;
  assign pass_out = pass_12;
  assign word_out = word_12;
  assign bayer = bayer_12;

endmodule
