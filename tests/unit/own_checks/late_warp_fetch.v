// Warp fetch with one station too many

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
  output wire [7:0]           rd_valid,
  output wire [15:0]          rd_macro,
  output wire [63:0]          rd_word,
  input  wire [511:0]         bank_rdata,
  output reg  [LANES*64-1:0]  lane_state,
  output reg                  lane_state_valid,
  output reg                  lane_state_pass
);

  wire [LANES*64-1:0] early_state;
  wire                early_valid;
  wire                early_pass;

  warp_fetch_inner #(
    .LANES (LANES)
  ) u_inner (
    .clk              (clk),
    .rst              (rst),
    .check_enable     (check_enable),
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
    .lane_state       (early_state),
    .lane_state_valid (early_valid),
    .lane_state_pass  (early_pass)
  );

  // extra station ahead of the lanes
  always @(posedge clk) begin
    if (rst) begin
      lane_state <= {LANES*64{1'b0}};
      lane_state_valid <= 1'b0;
      lane_state_pass <= 1'b0;
    end
    else begin
      lane_state <= early_state;
      lane_state_valid <= early_valid;
      lane_state_pass <= early_pass;
    end
  end

endmodule
