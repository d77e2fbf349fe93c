// 256 x 32 single-port macro

module sram_256x32 (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);

  wire macro_clk;

  // clock the macro only in cycles that access it
  // The macro still samples ce, so the gate saves power and nothing else.
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
