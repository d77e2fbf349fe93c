// Two-stage synchronizer

module sync_2ff #(
  parameter             WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
  parameter             USE_RESET = 1
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  // Each bit is a separate level, never one bit of a word. With USE_RESET = 0
  // the stages have no reset at all, as a reset synchronizer needs: the raw
  // pin is the first stage's D, so two edges of the pin's level clear both.
  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_out;

  generate
    if (USE_RESET != 0) begin : with_reset
      always @(posedge clk) begin
        if (rst) begin
          sync_meta <= RESET_VALUE;
          sync_out <= RESET_VALUE;
        end
        else begin
          sync_meta <= d;
          sync_out <= sync_meta;
        end
      end
    end
    else begin : without_reset
      always @(posedge clk) begin
        sync_meta <= d;
        sync_out <= sync_meta;
      end
    end
  endgenerate

  assign q = sync_out;

endmodule
