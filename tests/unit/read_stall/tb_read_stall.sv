// Read stream stall testbench

`timescale 1ns/1ps

module tb_read_stall;

  parameter LANES = 2;

  localparam int PASSES = 2;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_WORDS = 65536;
  localparam int REGISTER_COUNT = 23;
  localparam int IN_LINE_BEATS = 128 / LANES;
  localparam int BAYER_LINE_BEATS = 96 / LANES;
  localparam int READ_LINE_BEATS = 64;
  localparam int WRITE_LINE_BEATS = 56;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] STATUS_MARKER_ERRORS = 32'h0C;

  // Run settings
  string case_dir = "tests/cases/edges96";
  int hold_line = 241;
  int hold_cycles = 0;
  int timeout_cycles = 0;
  int busy_permille = 0;
  int corrupt_bayer = -1;
  int corrupt_write = -1;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.33895 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  int core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Ports
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic [LANES*12-1:0] pix_in_data = '0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  logic bay_out_valid;
  logic bay_out_ready = 1'b0;
  logic [LANES*12-1:0] bay_out_data;
  logic bay_out_sof;
  logic bay_out_eol;
  logic st_rd_valid = 1'b0;
  logic st_rd_ready;
  logic [127:0] st_rd_data = '0;
  logic st_rd_sof = 1'b0;
  logic st_rd_eol = 1'b0;
  logic st_wr_valid;
  logic st_wr_ready = 1'b0;
  logic [127:0] st_wr_data;
  logic st_wr_sof;
  logic st_wr_eol;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  ceiba_tnr #(.LANES(LANES)) dut (.*);

  // Errors and verdict
  int errors = 0;
  string first_error = "";

  function automatic void report_error(input string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 10)
      $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endfunction

  // Case data, the case's first frame only
  logic [31:0] params [0:7];
  logic [43:0] config_mem [0:8*REGISTER_COUNT-1];
  logic [63:0] estimate_mem [0:MAX_WORDS-1];
  logic [LANES*12-1:0] pixel_mem [0:MAX_BEATS-1];
  logic [LANES*12-1:0] bayer_mem [0:MAX_BEATS-1];
  logic [127:0] write_mem [0:MAX_BEATS-1];

  int stripes = 0;
  int width = 0;
  int height = 0;
  int pixel_frame_beats = 0;
  int read_frame_beats = 0;
  int bayer_frame_beats = 0;
  int write_frame_beats = 0;

  task automatic load_case();
    for (int i = 0; i < 8; i++)
      params[i] = 'x;
    $readmemh({case_dir, "/params.hex"}, params);
    if ($isunknown(params[5]) || params[0] < 1 || params[3] != REGISTER_COUNT || params[5] != 0) begin
      report_error($sformatf("case %s could not be read, or is a generated case", case_dir));
      finish_run();
    end
    if (params[4] != LANES) begin
      report_error($sformatf("case %s is made for %0d lanes, the bench is built for %0d", case_dir, params[4], LANES));
      finish_run();
    end
    stripes = int'(params[1]);
    width = 96 * stripes;
    height = 32 * int'(params[2]);
    pixel_frame_beats = stripes * height * IN_LINE_BEATS;
    read_frame_beats = stripes * height * READ_LINE_BEATS;
    bayer_frame_beats = stripes * height * BAYER_LINE_BEATS;
    write_frame_beats = stripes * height * WRITE_LINE_BEATS;
    if (int'(params[0]) * pixel_frame_beats > MAX_BEATS || width * height > MAX_WORDS) begin
      report_error($sformatf("case %s is too large for the bench", case_dir));
      finish_run();
    end

    // Mark the last entry of each file so that a short file shows
    config_mem[REGISTER_COUNT - 1] = 'x;
    estimate_mem[width * height - 1] = 'x;
    pixel_mem[pixel_frame_beats - 1] = 'x;
    bayer_mem[bayer_frame_beats - 1] = 'x;
    write_mem[write_frame_beats - 1] = 'x;
    $readmemh({case_dir, "/config.hex"}, config_mem);
    $readmemh({case_dir, "/estimate.hex"}, estimate_mem);
    $readmemh({case_dir, "/pixels.hex"}, pixel_mem);
    $readmemh({case_dir, "/bayer.hex"}, bayer_mem);
    $readmemh({case_dir, "/write.hex"}, write_mem);
    if ($isunknown(config_mem[REGISTER_COUNT - 1]) || $isunknown(estimate_mem[width * height - 1])
        || $isunknown(pixel_mem[pixel_frame_beats - 1]) || $isunknown(bayer_mem[bayer_frame_beats - 1])
        || $isunknown(write_mem[write_frame_beats - 1])) begin
      report_error($sformatf("case %s is incomplete", case_dir));
      finish_run();
    end

    // Spoil one expected beat on request, to show that the comparison catches it
    if (corrupt_bayer >= 0 && corrupt_bayer < bayer_frame_beats) begin
      bayer_mem[corrupt_bayer][0] = ~bayer_mem[corrupt_bayer][0];
      $display("read_stall: expected Bayer beat %0d spoiled", corrupt_bayer);
    end
    if (corrupt_write >= 0 && corrupt_write < write_frame_beats) begin
      write_mem[corrupt_write][0] = ~write_mem[corrupt_write][0];
      $display("read_stall: expected state write beat %0d spoiled", corrupt_write);
    end
    $display("read_stall: case %s, %0d x %0d pixels, LANES %0d", case_dir, width, height, LANES);
  endtask

  // Random source for output backpressure
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic streams_on = 1'b0;
  logic checks_on = 1'b0;

  // Pixel source, the case's first frame in every pass, back to back
  int pix_pass = 0;
  int pix_index = 0;
  int pix_taken = 0;

  always @(posedge core_clk) begin
    int pass;
    int index;
    pass = pix_pass;
    index = pix_index;
    if (pix_in_valid && pix_in_ready) begin
      pix_taken <= pix_taken + 1;
      index++;
      if (index == pixel_frame_beats) begin
        index = 0;
        pass++;
      end
    end
    if (!(pix_in_valid && !pix_in_ready)) begin
      if (streams_on && pass < PASSES) begin
        pix_in_valid <= 1'b1;
        pix_in_data <= pixel_mem[index];
        pix_in_sof <= (index == 0);
        pix_in_eol <= (index % IN_LINE_BEATS == IN_LINE_BEATS - 1);
      end
      else begin
        pix_in_valid <= 1'b0;
      end
    end
    pix_pass <= pass;
    pix_index <= index;
  end

  // State read source
  // A pass starts only once the write stream of the pass before has finished, as a fabric that updates the
  // estimate in place must. The west margin is taken from the estimate, which holds the side buffer's values
  // when the case's first frame is replayed.
  int rd_pass = 0;
  int rd_index = 0;
  int rd_taken = 0;
  int rd_gap = 0;
  int wr_pass = 0;

  function automatic logic [63:0] state_word(input int index, input int column);
    int stripe;
    int line;
    int x;
    stripe = index / (height * READ_LINE_BEATS);
    line = (index / READ_LINE_BEATS) % height;
    x = 96 * stripe - 16 + column;
    if (x < 0 || x >= width)
      return {16'hBAD0, 16'(line), 16'(column), 16'(stripe)};
    return estimate_mem[line * width + x];
  endfunction

  always @(posedge core_clk) begin
    int pass;
    int index;
    int gap;
    pass = rd_pass;
    index = rd_index;
    gap = rd_gap;
    if (st_rd_valid && st_rd_ready) begin
      rd_taken <= rd_taken + 1;

      // Hold the stream once the last beat of the chosen line has gone
      if (pass == 0 && hold_cycles > 0 && index == (hold_line + 1) * READ_LINE_BEATS - 1) begin
        gap = hold_cycles;
        $display("read_stall: read stream held for %0d cycles after state line %0d, at core cycle %0d", hold_cycles,
                 hold_line, core_cycle);
      end
      index++;
      if (index == read_frame_beats) begin
        index = 0;
        pass++;
      end
    end
    if (!(st_rd_valid && !st_rd_ready)) begin
      if (gap > 0) begin
        gap--;
        st_rd_valid <= 1'b0;
      end
      else if (streams_on && pass < PASSES && wr_pass >= pass) begin
        st_rd_valid <= 1'b1;
        st_rd_data <= {state_word(index, 2 * (index % READ_LINE_BEATS) + 1), state_word(index, 2 * (index % READ_LINE_BEATS))};
        st_rd_sof <= (index == 0);
        st_rd_eol <= (index % READ_LINE_BEATS == READ_LINE_BEATS - 1);
      end
      else begin
        st_rd_valid <= 1'b0;
      end
    end
    rd_pass <= pass;
    rd_index <= index;
    rd_gap <= gap;
  end

  // Output loads
  logic [31:0] bay_random = 32'h5EED_0001;
  logic [31:0] wr_random = 32'h5EED_0002;

  always @(posedge core_clk) begin
    bay_random = xorshift(bay_random);
    wr_random = xorshift(wr_random);
    bay_out_ready <= checks_on && int'(bay_random[15:0] % 1000) >= busy_permille;
    st_wr_ready <= checks_on && int'(wr_random[15:0] % 1000) >= busy_permille;
  end

  // Output checkers
  int bay_pass = 0;
  int bay_index = 0;
  int bay_compared [0:PASSES-1] = '{default: 0};
  int bay_mismatches [0:PASSES-1] = '{default: 0};
  int wr_index = 0;
  int wr_compared [0:PASSES-1] = '{default: 0};
  int wr_mismatches [0:PASSES-1] = '{default: 0};
  string first_place = "";
  int last_transfer = 0;

  always @(posedge core_clk) begin
    logic [LANES*12-1:0] expected;
    int beat;
    string place;
    string message;
    if (checks_on && bay_out_valid === 1'b1 && bay_out_ready) begin
      if (bay_pass >= PASSES) begin
        report_error($sformatf("Bayer beat %h after the last frame", bay_out_data));
      end
      else begin
        expected = bayer_mem[bay_index];
        beat = bay_index % BAYER_LINE_BEATS;
        if (bay_out_data !== expected || bay_out_sof !== (bay_index == 0) || bay_out_eol !== (beat == BAYER_LINE_BEATS - 1)) begin
          place = $sformatf("frame %0d Bayer beat %0d (stripe line %0d, beat %0d)", bay_pass + 1, bay_index,
                            bay_index / BAYER_LINE_BEATS, beat);
          message = $sformatf("%s: expected %h sof %b eol %b, got %h sof %b eol %b", place, expected, bay_index == 0,
                              beat == BAYER_LINE_BEATS - 1, bay_out_data, bay_out_sof, bay_out_eol);
          if (first_place == "")
            first_place = place;
          bay_mismatches[bay_pass]++;
          report_error(message);
        end
        bay_compared[bay_pass]++;
        bay_index++;
        if (bay_index == bayer_frame_beats) begin
          $display("read_stall: Bayer stream of frame %0d complete at core cycle %0d", bay_pass + 1, core_cycle);
          bay_index = 0;
          bay_pass++;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    logic [127:0] expected;
    int beat;
    string place;
    string message;
    if (checks_on && st_wr_valid === 1'b1 && st_wr_ready) begin
      if (wr_pass >= PASSES) begin
        report_error($sformatf("state write beat %h after the last frame", st_wr_data));
      end
      else begin
        expected = write_mem[wr_index];
        beat = wr_index % WRITE_LINE_BEATS;
        if (st_wr_data !== expected || st_wr_sof !== (wr_index == 0) || st_wr_eol !== (beat == WRITE_LINE_BEATS - 1)) begin
          place = $sformatf("frame %0d state write beat %0d (stripe line %0d, %s beat %0d)", wr_pass + 1, wr_index,
                            wr_index / WRITE_LINE_BEATS, beat < 48 ? "own" : "side", beat);
          message = $sformatf("%s: expected %h sof %b eol %b, got %h sof %b eol %b", place, expected, wr_index == 0,
                              beat == WRITE_LINE_BEATS - 1, st_wr_data, st_wr_sof, st_wr_eol);
          if (first_place == "")
            first_place = place;
          wr_mismatches[wr_pass]++;
          report_error(message);
        end
        wr_compared[wr_pass]++;
        wr_index++;
        if (wr_index == write_frame_beats) begin
          $display("read_stall: state write stream of frame %0d complete at core cycle %0d", wr_pass + 1, core_cycle);
          wr_index = 0;
          wr_pass++;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if ((pix_in_valid && pix_in_ready) || (st_rd_valid && st_rd_ready) || (bay_out_valid && bay_out_ready)
        || (st_wr_valid && st_wr_ready))
      last_transfer <= core_cycle;
  end

  // APB master, driving at falling edges and sampling at rising ones
  logic [31:0] apb_read_data = '0;
  logic apb_error = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 16) begin
        report_error($sformatf("APB access to 0x%03h never completed", address));
        finish_run();
      end
    end
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_config_idle();
    int tries;
    repeat (6) @(posedge apb_pclk);
    tries = 0;
    forever begin
      apb_access(1'b0, ADDR_STATUS, 32'd0);
      if ((apb_read_data & 32'h3) === 32'h0)
        break;
      tries++;
      if (tries > 200) begin
        report_error($sformatf("STATUS stayed %h, apply_busy or config_needed never cleared", apb_read_data));
        finish_run();
      end
    end
  endtask

  // Power up and configure as the case's first frame says
  task automatic configure();
    logic [43:0] entry;
    repeat (6) @(posedge apb_pclk);
    #1.1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;
    wait_config_idle();
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      entry = config_mem[i];
      apb_access(1'b1, entry[43:32], entry[31:0]);
      if (apb_error !== 1'b0)
        report_error($sformatf("APB write of %h to 0x%03h refused", entry[31:0], entry[43:32]));
    end
    apb_access(1'b1, ADDR_CTRL, 32'd1);
    wait_config_idle();
    $display("read_stall: configuration landed at core cycle %0d", core_cycle);
  endtask

  // Wait for both outputs of a frame, or report a hang
  int frame_cycles [0:PASSES-1] = '{default: -1};
  int hung_frame = 0;
  int hung_limit = 0;

  task automatic wait_frame(input int pass, input int start, input int limit);
    while (bay_pass <= pass || wr_pass <= pass) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        hung_frame = pass + 1;
        hung_limit = limit;
        report_error($sformatf("time-out: frame %0d not out within %0d cycles, the block hangs", pass + 1, limit));
        show_state();
        return;
      end
    end
    frame_cycles[pass] = core_cycle - start;
    $display("read_stall: frame %0d out in %0d core cycles", pass + 1, frame_cycles[pass]);
  endtask

  function automatic void show_state();
    $display("read_stall: pixel beats taken %0d (frame %0d beat %0d, valid %b ready %b)", pix_taken, pix_pass + 1,
             pix_index, pix_in_valid, pix_in_ready);
    $display("read_stall: read beats taken %0d (frame %0d beat %0d, valid %b ready %b)", rd_taken, rd_pass + 1,
             rd_index, st_rd_valid, st_rd_ready);
    $display("read_stall: Bayer frame %0d beat %0d, write frame %0d beat %0d, last transfer at core cycle %0d",
             bay_pass + 1, bay_index, wr_pass + 1, wr_index, last_transfer);
  endfunction

  // Report each frame and give a one-line verdict
  task automatic finish_run();
    string verdict;
    int compared;
    int mismatches;
    verdict = "";
    compared = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      mismatches = bay_mismatches[pass] + wr_mismatches[pass];
      compared += bay_compared[pass] + wr_compared[pass];
      $display("read_stall: frame %0d, %0d Bayer and %0d write beats compared, %0d and %0d mismatches, %s", pass + 1,
               bay_compared[pass], wr_compared[pass], bay_mismatches[pass], wr_mismatches[pass],
               frame_cycles[pass] >= 0 ? $sformatf("out in %0d cycles", frame_cycles[pass]) : "not out");
      if (mismatches > 0)
        verdict = {verdict, $sformatf("frame %0d %0d mismatches, ", pass + 1, mismatches)};
    end
    if (first_place != "") begin
      $display("read_stall: first mismatch at %s", first_place);
      verdict = {verdict, "first at ", first_place, ", "};
    end
    if (hung_frame > 0)
      verdict = {verdict, $sformatf("frame %0d hung (not out within %0d cycles), ", hung_frame, hung_limit)};
    if (errors == 0) begin
      $display("read_stall: verdict PASS, %0d beats compared", compared);
      $display("PASS");
    end
    else begin
      if (verdict == "")
        verdict = {first_error, ", "};
      $display("read_stall: verdict FAIL, %s%0d beats compared", verdict, compared);
      $display("FAIL");
    end
    $finish;
  endtask

  initial begin
    int start;
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("hold_line=%d", hold_line));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("busy_permille=%d", busy_permille));
    void'($value$plusargs("corrupt_bayer=%d", corrupt_bayer));
    void'($value$plusargs("corrupt_write=%d", corrupt_write));
    load_case();
    if (hold_line < 0 || hold_line >= stripes * height - 1) begin
      report_error($sformatf("hold line %0d is not a stripe line of the frame with one after it", hold_line));
      finish_run();
    end

    // Allow twice the pixel beats of a frame, which covers the prime and the drain
    timeout_cycles = 2 * pixel_frame_beats;
    void'($value$plusargs("timeout=%d", timeout_cycles));
    $display("read_stall: hold %0d cycles after state line %0d, time-out %0d cycles a frame", hold_cycles, hold_line,
             timeout_cycles);

    configure();

    // Run the held frame, then the same frame with the read stream flowing
    @(negedge core_clk);
    streams_on = 1'b1;
    start = core_cycle;
    wait_frame(0, start, timeout_cycles + hold_cycles);
    if (hung_frame == 0)
      wait_frame(1, core_cycle, timeout_cycles);

    // Let stray beats show, then check the marker error bits
    if (hung_frame == 0) begin
      repeat (500) @(posedge core_clk);
      if (pix_taken != PASSES * pixel_frame_beats || rd_taken != PASSES * read_frame_beats)
        report_error($sformatf("%0d pixel and %0d read beats taken, expected %0d and %0d", pix_taken, rd_taken,
                               PASSES * pixel_frame_beats, PASSES * read_frame_beats));
      apb_access(1'b0, ADDR_STATUS, 32'd0);
      if ((apb_read_data & STATUS_MARKER_ERRORS) !== 32'h0)
        report_error($sformatf("STATUS %h shows a marker error", apb_read_data));
    end
    finish_run();
  end

endmodule
