// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam LANES = 2;
  localparam CHAINS = 16;
  localparam MAX_CYCLES = 8192;
  localparam MIN_COMPARED = 64;
  localparam HALF = 2.5;

  // Both clocks run at 200 MHz on one waveform. Chains never mix the
  // domains, so their phase does not matter here.
  reg clk = 1'b0;

  always #(HALF) clk = ~clk;

  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  wire                pix_in_ready;
  wire                bay_out_valid;
  wire [LANES*12-1:0] bay_out_data;
  wire                bay_out_sof;
  wire                bay_out_eol;
  wire                st_rd_ready;
  wire                st_wr_valid;
  wire [127:0]        st_wr_data;
  wire                st_wr_sof;
  wire                st_wr_eol;
  wire [31:0]         apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;

  // shift mode, resets inactive, other inputs held low
  ceiba_tnr dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   ({(LANES*12){1'b0}}),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .bay_out_valid (bay_out_valid),
    .bay_out_ready (1'b0),
    .bay_out_data  (bay_out_data),
    .bay_out_sof   (bay_out_sof),
    .bay_out_eol   (bay_out_eol),
    .st_rd_valid   (1'b0),
    .st_rd_ready   (st_rd_ready),
    .st_rd_data    (128'd0),
    .st_rd_sof     (1'b0),
    .st_rd_eol     (1'b0),
    .st_wr_valid   (st_wr_valid),
    .st_wr_ready   (1'b0),
    .st_wr_data    (st_wr_data),
    .st_wr_sof     (st_wr_sof),
    .st_wr_eol     (st_wr_eol),
    .apb_pclk      (clk),
    .apb_presetn   (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];

  integer cycles;
  integer seed;
  integer t;
  integer chain;
  integer lag;
  integer found;
  reg     invert;
  reg     good;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2048;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $error("too many shift cycles");
      $finish;
    end

    // draw the pattern
    t = $urandom(seed);
    for (t = 0; t < cycles; t = t + 1)
      pattern[t] = $urandom;
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive each bit before its rising edge and sample the outputs after it.
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clk);
      if (t > 0)
        observed[t - 1] = scan_out;
      scan_in = pattern[t];
      if (t % 500 == 0)
        $display("scan_shift: cycle %0d", t);
    end
    @(negedge clk);
    observed[cycles - 1] = scan_out;

    // A chain of n registers gives out[t] = in[t - n + 1], possibly inverted.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      for (lag = 0; lag <= cycles - MIN_COMPARED && found < 0; lag = lag + 1) begin
        if (!$isunknown(observed[lag][chain])) begin
          invert = observed[lag][chain] ^ pattern[0][chain];
          good = 1'b1;
          for (t = lag; t < cycles && good; t = t + 1)
            if (observed[t][chain] !== (pattern[t - lag][chain] ^ invert))
              good = 1'b0;
          if (good)
            found = lag;
        end
      end
      if (found >= 0)
        $display("scan_shift: chain %0d length %0d inverted %0d", chain, found + 1, invert);
      else
        $display("scan_shift: chain %0d does not shift", chain);
    end
    $display("scan_shift: simulation done");
    $finish;
  end

endmodule
