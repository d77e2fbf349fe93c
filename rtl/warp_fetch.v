// Warp fetch

module warp_fetch #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 check_enable,
  input  wire                 phase,

  input  wire                 tok_go,
  input  wire                 tok_lane,
  input  wire                 tok_own,
  input  wire                 tok_side,
  input  wire [12:0]          tok_lane_y,
  input  wire [6:0]           tok_lane_k,
  input  wire [5:0]           tok_lane_slot,
  input  wire [5:0]           tok_j,
  input  wire [5:0]           vx,
  input  wire [5:0]           vy,

  input  wire [6:0]           cfg_stripes,
  input  wire [7:0]           cfg_block_rows,

  output reg  [7:0]           rd_valid,
  output reg  [15:0]          rd_macro,
  output reg  [63:0]          rd_word,

  input  wire [511:0]         bank_rdata,

  output reg  [LANES*64-1:0]  lane_state,
  output reg                  lane_state_valid,
  output reg                  lane_state_pass
);

  localparam PIXELS = 2 * LANES;

  // A third lane would split a pair across two blocks, so stop here.
  generate
    if (LANES != 1 && LANES != 2) begin : lanes_check
      warp_fetch_lanes_must_be_1_or_2 u_lanes_check ();
    end
  endgenerate

  integer p;
  integer q;

  // local reset
  // The copy starts the reset tree inside the unit, so the long net from the
  // synchronizer ends at one flop.
  reg reset_local;

  always @(posedge clk) begin
    reset_local <= rst;
  end

  // hold the frame edges
  reg [6:0] last_stripe;
  reg [7:0] last_block_row;

  always @(posedge clk) begin
    if (reset_local) begin
      last_stripe <= 7'd0;
      last_block_row <= 8'd0;
    end
    else begin
      last_stripe <= cfg_stripes - 7'd1;
      last_block_row <= cfg_block_rows - 8'd1;
    end
  end

  // pick the displacement
  wire fetch = tok_go & tok_lane & (tok_own | tok_side);
  wire signed [8:0] dx = tok_side ? -9'sd16 : {{3{vx[5]}}, vx};
  wire signed [7:0] dy = tok_side ? 8'sd0 : {{2{vy[5]}}, vy};

  // clamp the line to the stripe
  wire first_row = (tok_lane_y[12:5] == 8'd0);
  wire last_row = (tok_lane_y[12:5] == last_block_row);
  wire signed [7:0] row_offset = $signed({3'b000, tok_lane_y[4:0]}) + dy;
  wire below = first_row & (row_offset < 8'sd0);
  wire above = last_row & (row_offset > 8'sd31);

  wire [5:0] slot_shift = tok_lane_slot + dy[5:0];
  wire [5:0] slot_top = tok_lane_slot - tok_lane_y[5:0];
  wire [5:0] slot_bottom = tok_lane_slot + {1'b0, ~tok_lane_y[4:0]};
  wire [5:0] fetch_slot = below ? slot_top : (above ? slot_bottom : slot_shift);

  // clamp the columns to the frame
  wire first_stripe = (tok_lane_k == 7'd0);
  wire final_stripe = (tok_lane_k == last_stripe);
  wire signed [8:0] col_low = first_stripe ? 9'sd16 : 9'sd0;
  wire signed [8:0] col_high = final_stripe ? 9'sd111 : 9'sd127;
  wire [6:0] base_col = {1'b0, tok_j} << LANES;

  wire [PIXELS*7-1:0] pixel_col;

  genvar i;

  generate
    for (i = 0; i < PIXELS; i = i + 1) begin : pixel
      localparam [6:0] OFFSET = i;

      wire signed [8:0] sum = $signed({2'b00, base_col | OFFSET}) + dx;
      wire low = (sum < col_low);
      wire high = (sum > col_high);

      assign pixel_col[7 * i +: 7] = low ? col_low[6:0] : (high ? col_high[6:0] : sum[6:0]);
    end
  endgenerate

  // route the pixels to their banks
  reg [7:0]  bank_hit;
  reg [31:0] bank_col;

  always @* begin
    bank_hit = 8'd0;
    bank_col = 32'd0;
    for (q = 0; q < 8; q = q + 1) begin
      for (p = 0; p < PIXELS; p = p + 1) begin
        if (pixel_col[7 * p +: 3] == q[2:0]) begin
          bank_hit[q] = 1'b1;
          bank_col[4 * q +: 4] = bank_col[4 * q +: 4] | pixel_col[7 * p + 3 +: 4];
        end
      end
    end
  end

  // register the fetch address (edge 0)
  reg [PIXELS*3-1:0] select_pipe [0:3];
  reg [3:0]          valid_pipe;
  reg [3:0]          pass_pipe;

  always @(posedge clk) begin
    if (reset_local) begin
      rd_valid <= 8'd0;
      valid_pipe[0] <= 1'b0;
    end
    else begin
      rd_valid <= bank_hit & {8{fetch}};
      valid_pipe[0] <= fetch;
    end
  end

  always @(posedge clk) begin
    if (fetch) begin
      for (q = 0; q < 8; q = q + 1) begin
        rd_word[8 * q +: 8] <= {fetch_slot[5:2], bank_col[4 * q +: 4]};
        rd_macro[2 * q +: 2] <= fetch_slot[1:0];
      end
      for (p = 0; p < PIXELS; p = p + 1) begin
        select_pipe[0][3 * p +: 3] <= pixel_col[7 * p +: 3];
      end
      pass_pipe[0] <= tok_side;
    end
  end

  // carry the selects past the banks (edges 1 to 3)
  always @(posedge clk) begin
    if (reset_local) begin
      valid_pipe[3:1] <= 3'b000;
    end
    else begin
      valid_pipe[3:1] <= valid_pipe[2:0];
    end
  end

  always @(posedge clk) begin
    for (q = 1; q < 4; q = q + 1) begin
      if (valid_pipe[q - 1]) begin
        select_pipe[q] <= select_pipe[q - 1];
        pass_pipe[q] <= pass_pipe[q - 1];
      end
    end
  end

  // load the data stations (edge 4)
  reg [511:0]        data_station;
  reg [LANES*8-1:0]  beat_select;
  reg [LANES*8-1:0]  late_select;
  reg                first_beat;
  reg                second_beat;
  reg                pass_hold;

  always @(posedge clk) begin
    if (valid_pipe[3])
      data_station <= bank_rdata;
  end

  always @(posedge clk) begin
    if (reset_local) begin
      first_beat <= 1'b0;
      second_beat <= 1'b0;
    end
    else begin
      first_beat <= valid_pipe[3];
      second_beat <= first_beat;
    end
  end

  always @(posedge clk) begin
    if (valid_pipe[3]) begin
      for (p = 0; p < LANES; p = p + 1) begin
        for (q = 0; q < 8; q = q + 1) begin
          beat_select[8 * p + q] <= (select_pipe[3][3 * p +: 3] == q[2:0]);
          late_select[8 * p + q] <= (select_pipe[3][3 * (p + LANES) +: 3] == q[2:0]);
        end
      end
      pass_hold <= pass_pipe[3];
    end
    else if (first_beat) begin
      beat_select <= late_select;
    end
  end

  // select the lane words (edges 5 and 6)
  reg [LANES*64-1:0] crossbar;

  always @* begin
    crossbar = {LANES*64{1'b0}};
    for (p = 0; p < LANES; p = p + 1) begin
      for (q = 0; q < 8; q = q + 1) begin
        crossbar[64 * p +: 64] = crossbar[64 * p +: 64] | (data_station[64 * q +: 64] & {64{beat_select[8 * p + q]}});
      end
    end
  end

  always @(posedge clk) begin
    if (first_beat | second_beat)
      lane_state <= crossbar;
  end

  always @(posedge clk) begin
    if (reset_local) begin
      lane_state_valid <= 1'b0;
      lane_state_pass <= 1'b0;
    end
    else begin
      lane_state_valid <= first_beat | second_beat;
      lane_state_pass <= (first_beat | second_beat) & pass_hold;
    end
  end

  // check the read slot
  always @(posedge clk) begin
    if (check_enable) begin
      if (tok_go)
        assert (phase == 1'b0);
      if (fetch) begin
        for (p = 0; p < PIXELS; p = p + 1) begin
          for (q = p + 1; q < PIXELS; q = q + 1) begin
            if (pixel_col[7 * p +: 3] == pixel_col[7 * q +: 3])
              assert (pixel_col[7 * p + 3 +: 4] == pixel_col[7 * q + 3 +: 4]);
          end
        end
      end
    end
  end

endmodule
