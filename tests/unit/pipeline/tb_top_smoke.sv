// Whole-top smoke testbench

`timescale 1ns/1ps

module tb_top_smoke;

  parameter LANES = 2;
  parameter FRAMES = 2;

  localparam BW = LANES * 12;
  localparam STRIPES = 2;
  localparam BLOCK_ROWS = 2;
  localparam H = 32 * BLOCK_ROWS;
  localparam LINES = STRIPES * H;
  localparam BEATS_IN = 128 / LANES;
  localparam BEATS_BAY = 96 / LANES;
  localparam BEATS_WR = 56;
  localparam MAX_CYCLES = 200000;

  reg core_clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg apb_presetn = 1'b0;

  always #0.33895 core_clk = ~core_clk;
  always #2.5 apb_pclk = ~apb_pclk;

  reg           pix_in_valid = 1'b0;
  wire          pix_in_ready;
  reg  [BW-1:0] pix_in_data = {BW{1'b0}};
  reg           pix_in_sof = 1'b0;
  reg           pix_in_eol = 1'b0;
  wire          bay_out_valid;
  reg           bay_out_ready = 1'b1;
  wire [BW-1:0] bay_out_data;
  wire          bay_out_sof;
  wire          bay_out_eol;
  reg           st_rd_valid = 1'b0;
  wire          st_rd_ready;
  reg  [127:0]  st_rd_data = 128'd0;
  reg           st_rd_sof = 1'b0;
  reg           st_rd_eol = 1'b0;
  wire          st_wr_valid;
  reg           st_wr_ready = 1'b1;
  wire [127:0]  st_wr_data;
  wire          st_wr_sof;
  wire          st_wr_eol;
  reg  [11:0]   apb_paddr = 12'd0;
  reg           apb_psel = 1'b0;
  reg           apb_penable = 1'b0;
  reg           apb_pwrite = 1'b0;
  reg  [31:0]   apb_pwdata = 32'd0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [15:0]   scan_out;

  ceiba_tnr #(
    .LANES (LANES)
  ) dut (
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
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  integer errors = 0;
  integer cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // Stimulus never changes at a rising edge, because under this simulator
  // a gated register sees a testbench assignment made at the edge itself.

  // APB access
  task automatic apb_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data, output error);
    begin
      @(posedge apb_pclk);
      #0.1;
      apb_paddr <= address;
      apb_pwrite <= write;
      apb_pwdata <= data;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      @(posedge apb_pclk);
      #0.1;
      apb_penable <= 1'b1;
      @(posedge apb_pclk);
      while (!apb_pready)
        @(posedge apb_pclk);
      read_data = apb_prdata;
      error = apb_pslverr;
      #0.1;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // output counters
  integer bay_beats = 0;
  integer bay_sofs = 0;
  integer bay_eols = 0;
  integer wr_beats = 0;
  integer wr_sofs = 0;
  integer wr_eols = 0;
  integer beat_in_line = 0;
  integer wr_in_line = 0;

  always @(posedge core_clk) begin
    if (bay_out_valid && bay_out_ready) begin
      if ((^bay_out_data) === 1'bx)
        fail("Bayer data unknown");
      if (bay_out_sof) begin
        bay_sofs = bay_sofs + 1;
        if (beat_in_line != 0)
          fail("Bayer sof inside a line");
      end
      beat_in_line = beat_in_line + 1;
      if (bay_out_eol) begin
        bay_eols = bay_eols + 1;
        if (beat_in_line != BEATS_BAY)
          fail("Bayer line length");
        beat_in_line = 0;
      end
      bay_beats = bay_beats + 1;
    end
    if (st_wr_valid && st_wr_ready) begin
      if ((^st_wr_data) === 1'bx)
        fail("write data unknown");
      if (st_wr_sof)
        wr_sofs = wr_sofs + 1;
      wr_in_line = wr_in_line + 1;
      if (st_wr_eol) begin
        wr_eols = wr_eols + 1;
        if (wr_in_line != BEATS_WR)
          fail("write line length");
        wr_in_line = 0;
      end
      wr_beats = wr_beats + 1;
    end
  end

  // control outputs known after reset
  always @(posedge core_clk) begin
    if (cycle > 8) begin
      if ((^{pix_in_ready, st_rd_ready, bay_out_valid, st_wr_valid}) === 1'bx)
        fail("stream handshake unknown");
    end
  end

  // unit clocks in blanking
  reg     blanking = 1'b0;
  integer gated_edges = 0;

  always @(posedge dut.clk_line_buffer) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_binning) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_ref_builder) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_matcher) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_prefetch) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_window) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_fetch) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_lanes) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_bayer) if (blanking) gated_edges = gated_edges + 1;
  always @(posedge dut.clk_writeback) if (blanking) gated_edges = gated_edges + 1;

  // Sources change their beats at the falling edge and sample ready there
  // for the rising edge that follows.

  // read stream source
  integer rd_total = 0;

  task automatic send_read_lines(input integer lines);
    integer line;
    integer beat;
    reg     seen;
    begin
      for (line = 0; line < lines; line = line + 1) begin
        for (beat = 0; beat < 64; beat = beat + 1) begin
          st_rd_valid <= 1'b1;
          st_rd_data <= {16'h0100, 16'h0800, 16'h0800, 16'h0800, 16'h0100, 16'h0800, 16'h0800, 16'h0800};
          st_rd_sof <= (line == 0 && beat == 0);
          st_rd_eol <= (beat == 63);
          seen = 1'b0;
          while (!seen) begin
            #0.01;
            seen = st_rd_ready;
            @(negedge core_clk);
          end
          rd_total = rd_total + 1;
        end
      end
      st_rd_valid <= 1'b0;
    end
  endtask

  // pixel source
  integer px_total = 0;

  task automatic send_pixel_lines(input integer lines);
    integer line;
    integer beat;
    reg     seen;
    begin
      for (line = 0; line < lines; line = line + 1) begin
        for (beat = 0; beat < BEATS_IN; beat = beat + 1) begin
          pix_in_valid <= 1'b1;
          pix_in_data <= {LANES{12'h080}};
          pix_in_sof <= (line == 0 && beat == 0);
          pix_in_eol <= (beat == BEATS_IN - 1);
          seen = 1'b0;
          while (!seen) begin
            #0.01;
            seen = pix_in_ready;
            @(negedge core_clk);
          end
          px_total = px_total + 1;
        end
      end
      pix_in_valid <= 1'b0;
    end
  endtask

  // stream ports closed in reset
  // The third rising edge after the reset pin falls must find every stream
  // handshake output at 0.
  integer edges_in_reset = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      edges_in_reset = edges_in_reset + 1;
      if (edges_in_reset >= 3 && cycle > 8 && (pix_in_ready || st_rd_ready || bay_out_valid || st_wr_valid))
        fail("stream port open in reset");
    end
    else
      edges_in_reset = 0;
  end

  // configuration over APB
  reg [31:0] read_word;
  reg        read_error;

  task automatic wait_configuration;
    begin
      read_word = 32'd3;
      while (read_word[0] || read_word[1])
        apb_access(1'b0, 12'h008, 32'd0, read_word, read_error);
    end
  endtask

  // configure, stream, check
  integer frame;

  initial begin
    repeat (6) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (4) @(posedge apb_pclk);

    apb_access(1'b0, 12'h000, 32'd0, read_word, read_error);
    $display("ID 0x%08h", read_word);
    if (read_word[31:8] !== 24'hCE1B02)
      fail("ID register");
    wait_configuration;
    apb_access(1'b1, 12'h010, {8'd0, 8'(BLOCK_ROWS), 9'd0, 7'(STRIPES)}, read_word, read_error);
    if (read_error)
      fail("FRAME write refused");
    apb_access(1'b1, 12'h004, 32'd1, read_word, read_error);
    wait_configuration;
    $display("configuration landed at cycle %0d", cycle);

    // reset the core alone in the middle of a frame
    @(negedge core_clk);
    fork
      send_pixel_lines(10);
      send_read_lines(24);
    join
    repeat (20) @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n <= 1'b1;
    $display("core reset in the first frame at cycle %0d", cycle);
    wait_configuration;
    $display("configuration sent again by cycle %0d", cycle);
    bay_beats = 0;
    wr_beats = 0;

    // whole frames
    @(negedge core_clk);
    for (frame = 0; frame < FRAMES; frame = frame + 1) begin
      fork
        send_pixel_lines(LINES);
        send_read_lines(LINES);
      join
      $display("frame %0d: input sent at cycle %0d", frame, cycle);
    end

    while (cycle < MAX_CYCLES && !(bay_beats == FRAMES * LINES * BEATS_BAY && wr_beats == FRAMES * LINES * BEATS_WR))
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    blanking = 1'b1;
    repeat (500) @(posedge core_clk);
    blanking = 1'b0;
    $display("summary: %0d unit clock edges in 500 cycles of blanking", gated_edges);
    if (gated_edges != 0)
      fail("unit clocks running in blanking");

    apb_access(1'b0, 12'h008, 32'd0, read_word, read_error);
    $display("STATUS 0x%08h", read_word);
    if (read_word[4:0] !== 5'd0)
      fail("STATUS not idle after the frames");

    $display("summary: input %0d beats, read stream %0d beats", px_total, rd_total);
    $display("summary: Bayer %0d beats, %0d sof, %0d eol", bay_beats, bay_sofs, bay_eols);
    $display("summary: write %0d beats, %0d sof, %0d eol", wr_beats, wr_sofs, wr_eols);
    if (bay_beats != FRAMES * LINES * BEATS_BAY || bay_sofs != FRAMES || bay_eols != FRAMES * LINES)
      fail("Bayer stream counts");
    if (wr_beats != FRAMES * LINES * BEATS_WR || wr_sofs != FRAMES || wr_eols != FRAMES * LINES)
      fail("write stream counts");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
