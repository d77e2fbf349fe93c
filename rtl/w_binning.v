// Current W binning

module w_binning #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  check_enable,

  input  wire                  in_valid,
  input  wire [LANES*12-1:0]   in_beat0,
  input  wire [LANES*12-1:0]   in_beat1,
  input  wire [LANES*12-1:0]   in_above0,
  input  wire [LANES*12-1:0]   in_above1,
  input  wire [12:0]           in_y,
  input  wire [6:0]            in_k,
  input  wire [5:0]            in_j,

  input  wire [1:0]            cfg_cfa_x,
  input  wire [1:0]            cfg_cfa_y,

  output reg                   cur_valid,
  output reg  [12:0]           cur_pixel,
  output reg  [5:0]            cur_bx,
  output reg  [11:0]           cur_by,
  output reg  [6:0]            cur_k
);

  // W diagonal of the quad
  wire diagonal = cfg_cfa_x[0] ^ cfg_cfa_y[0];

  wire [12:0] pixel0;
  wire [12:0] pixel1;
  wire [5:0]  bx0;

  generate
    if (LANES == 2) begin : two_lanes
      assign pixel0 = diagonal ? {1'b0, in_above0[23:12]} + {1'b0, in_beat0[11:0]}
                               : {1'b0, in_above0[11:0]} + {1'b0, in_beat0[23:12]};
      assign pixel1 = diagonal ? {1'b0, in_above1[23:12]} + {1'b0, in_beat1[11:0]}
                               : {1'b0, in_above1[11:0]} + {1'b0, in_beat1[23:12]};
      assign bx0 = {in_j[4:0], 1'b0};
    end
    else begin : one_lane
      assign pixel0 = diagonal ? {1'b0, in_above1} + {1'b0, in_beat0}
                               : {1'b0, in_above0} + {1'b0, in_beat1};
      assign pixel1 = 13'd0;
      assign bx0 = in_j;
    end
  endgenerate

  // Only odd lines complete a binned row.
  wire take = in_valid & in_y[0];

  // Register the reset next to the unit, so that its net starts at a local
  // flop. The unit leaves reset one cycle late.
  reg reset;

  always @(posedge clk)
    reset <= rst;

  reg        second_valid;
  reg [12:0] second_pixel;

  // send beat 0 now and beat 1 in the next cycle
  always @(posedge clk) begin
    if (reset) begin
      cur_valid <= 1'b0;
      second_valid <= 1'b0;
    end
    else if (take) begin
      cur_valid <= 1'b1;
      second_valid <= (LANES == 2);
    end
    else begin
      cur_valid <= second_valid;
      second_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    cur_pixel <= take ? pixel0 : second_pixel;
    cur_bx <= take ? bx0 : cur_bx + 6'd1;
    second_pixel <= pixel1;
    if (take) begin
      cur_by <= in_y[12:1];
      cur_k <= in_k;
    end
  end

  // check that pairs come at most every other cycle
  always @(posedge clk) begin
    if (check_enable & ~reset & take)
      assert (~second_valid);
  end

endmodule
