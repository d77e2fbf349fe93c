// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam LANES = 2;
  localparam APB_HALF = 2.5;
  localparam IDLE_CORE_CYCLES = 3000;
  localparam REPORT_LIMIT = 10;

  reg core_clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg apb_presetn = 1'b0;

  // run core_clk at +period_ns, by default at 1.475 GHz
  real core_period = 0.6779;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    $display("four_state: core_clk period %0.4f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // start the APB clock off the core edges
  initial begin
    #(1.37);
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  // idle inputs
  reg                pix_in_valid = 1'b0;
  reg [LANES*12-1:0] pix_in_data = 0;
  reg                pix_in_sof = 1'b0;
  reg                pix_in_eol = 1'b0;
  reg                bay_out_ready = 1'b1;
  reg                st_rd_valid = 1'b0;
  reg [127:0]        st_rd_data = 128'd0;
  reg                st_rd_sof = 1'b0;
  reg                st_rd_eol = 1'b0;
  reg                st_wr_ready = 1'b1;
  reg [11:0]         apb_paddr = 12'd0;
  reg                apb_psel = 1'b0;
  reg                apb_penable = 1'b0;
  reg                apb_pwrite = 1'b0;
  reg [31:0]         apb_pwdata = 32'd0;
  reg                scan_en = 1'b0;
  reg [15:0]         scan_in = 16'd0;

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
  wire [15:0]         scan_out;

  ceiba_tnr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .bay_out_valid (bay_out_valid),
    .bay_out_ready (bay_out_ready),
    .bay_out_data  (bay_out_data),
    .bay_out_sof   (bay_out_sof),
    .bay_out_eol   (bay_out_eol),
    .st_rd_valid   (st_rd_valid),
    .st_rd_ready   (st_rd_ready),
    .st_rd_data    (st_rd_data),
    .st_rd_sof     (st_rd_sof),
    .st_rd_eol     (st_rd_eol),
    .st_wr_valid   (st_wr_valid),
    .st_wr_ready   (st_wr_ready),
    .st_wr_data    (st_wr_data),
    .st_wr_sof     (st_wr_sof),
    .st_wr_eol     (st_wr_eol),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Checks start when the first reset has ended and never stop, so the
  // later resets of one domain alone are watched too.
  reg checking = 1'b0;
  integer unknown_samples = 0;
  integer core_samples = 0;
  integer apb_samples = 0;

  task report_unknown(input [8*16-1:0] name, input value);
    begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= REPORT_LIMIT)
        $display("four_state: %0s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // sample core outputs before each rising edge
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples = core_samples + 1;
      if ($isunknown(pix_in_ready))
        report_unknown("pix_in_ready", pix_in_ready);
      if ($isunknown(bay_out_valid))
        report_unknown("bay_out_valid", bay_out_valid);
      if ($isunknown(bay_out_sof))
        report_unknown("bay_out_sof", bay_out_sof);
      if ($isunknown(bay_out_eol))
        report_unknown("bay_out_eol", bay_out_eol);
      if ($isunknown(st_rd_ready))
        report_unknown("st_rd_ready", st_rd_ready);
      if ($isunknown(st_wr_valid))
        report_unknown("st_wr_valid", st_wr_valid);
      if ($isunknown(st_wr_sof))
        report_unknown("st_wr_sof", st_wr_sof);
      if ($isunknown(st_wr_eol))
        report_unknown("st_wr_eol", st_wr_eol);
    end
  end

  // sample APB outputs before each rising edge
  always @(negedge apb_pclk) begin
    if (checking) begin
      apb_samples = apb_samples + 1;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  task wait_core(input integer cycles);
    integer count;
    begin
      for (count = 0; count < cycles; count = count + 1)
        @(posedge core_clk);
    end
  endtask

  // read one register, with the access phase held until pready
  task apb_read(input [11:0] address);
    integer waited;
    begin
      @(posedge apb_pclk);
      apb_paddr <= address;
      apb_psel <= 1'b1;
      apb_pwrite <= 1'b0;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      waited = 0;
      @(posedge apb_pclk);
      while (apb_pready !== 1'b1 && waited < 16) begin
        waited = waited + 1;
        @(posedge apb_pclk);
      end
      $display("four_state: read 0x%03h gives 0x%08h after %0d wait states", address, apb_prdata, waited);
      if (address == 12'h008 && $isunknown(apb_prdata))
        report_unknown("STATUS", 1'bx);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  initial begin
    $display("four_state: both resets low from time 0");
    #(40.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %0.3f ns, checking control outputs", $realtime);

    // idle, and the configuration sent again after the core reset
    wait_core(IDLE_CORE_CYCLES);
    apb_read(12'h000);
    apb_read(12'h008);

    // core reset alone, at the specification's minimum length
    $display("four_state: core reset alone at %0.3f ns", $realtime);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_read(12'h008);
    wait_core(IDLE_CORE_CYCLES);
    apb_read(12'h008);

    // APB reset alone, at the specification's minimum length
    $display("four_state: APB reset alone at %0.3f ns", $realtime);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_read(12'h008);
    wait_core(IDLE_CORE_CYCLES);
    apb_read(12'h004);
    apb_read(12'h008);

    if (core_samples == 0 || apb_samples == 0) begin
      $display("four_state: FAIL: no output was sampled");
      $error("four-state check sampled nothing");
    end
    else if (unknown_samples != 0) begin
      $display("four_state: FAIL: %0d unknown samples of 10 control outputs and the STATUS reads over %0d core and %0d APB cycles",
               unknown_samples, core_samples, apb_samples);
      $error("control outputs unknown after reset");
    end
    else begin
      $display("four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over %0d core and %0d APB cycles",
               core_samples, apb_samples);
    end
    $display("FIGURE four_state_unknown_samples %0d", unknown_samples);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(20000.0);
    $display("four_state: FAIL: watchdog at %0.3f ns", $realtime);
    $error("four-state check timed out");
    $finish;
  end

endmodule
