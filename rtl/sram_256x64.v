// State window macro wrapper

module sram_256x64 (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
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

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
