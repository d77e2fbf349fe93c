// Poor-match flag lead testbench

`timescale 1ns/1ps

module tb_poor_lead;

  // +lead= sets the core cycles from the flag's copy to the fall of
  // frame_active_held, +period_ns= the core period
  int lead = 10;
  real core_period = 0.625;

  initial begin
    if ($value$plusargs("lead=%d", lead))
      $display("poor_lead: lead of %0d core cycles", lead);
    if ($value$plusargs("period_ns=%f", core_period))
      $display("poor_lead: core_clk period %0.4f ns", core_period);
  end

  integer errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;

  initial begin
    #0.05;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #2.5 apb_clk = ~apb_clk;
  end

  // stimulus
  reg         core_rst = 1'b1;
  reg         apb_rst = 1'b1;
  reg         apb_presetn = 1'b0;
  reg         frame_active = 1'b0;
  reg         frame_done = 1'b0;
  reg         poor_update = 1'b0;
  wire [377:0] config_set = 378'd0;

  wire        apply_busy;
  wire        status_needed;
  wire        status_pix_error;
  wire        status_st_error;
  wire        status_frame_active;
  wire        status_poor_seen;
  wire        cfg_pending;
  wire        cfg_needed;

  config_cdc u_dut (
    .apb_clk             (apb_clk),
    .apb_rst             (apb_rst),
    .apply               (1'b0),
    .config_set          (config_set),
    .apply_busy          (apply_busy),
    .status_needed       (status_needed),
    .status_pix_error    (status_pix_error),
    .status_st_error     (status_st_error),
    .status_frame_active (status_frame_active),
    .status_poor_seen    (status_poor_seen),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .apb_presetn         (apb_presetn),
    .cfg_load            (1'b0),
    .pix_marker_error    (1'b0),
    .st_marker_error     (1'b0),
    .frame_active        (frame_active),
    .frame_done          (frame_done),
    .poor_update         (poor_update),
    .cfg_stripes         (),
    .cfg_block_rows      (),
    .cfg_cfa_x           (),
    .cfg_cfa_y           (),
    .cfg_bayer_x         (),
    .cfg_bayer_y         (),
    .cfg_wr              (),
    .cfg_wg              (),
    .cfg_wb              (),
    .cfg_sr              (),
    .cfg_sg              (),
    .cfg_sb              (),
    .cfg_q_base          (),
    .cfg_q_poor          (),
    .cfg_sad_thresh      (),
    .cfg_noise           (),
    .cfg_pending         (cfg_pending),
    .cfg_needed          (cfg_needed)
  );

  // measure the lead at the flag's registers
  int cycle = 0;
  int change_cycle = -1;
  int measured = -1;
  reg poor_seen_last = 1'b0;
  reg held_last = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    poor_seen_last <= u_dut.poor_seen;
    held_last <= u_dut.frame_active_held;
    if (!core_rst && u_dut.poor_seen !== poor_seen_last)
      change_cycle = cycle;
    if (!core_rst && held_last && !u_dut.frame_active_held) begin
      measured = cycle - change_cycle;
      $display("poor_lead: poor_seen %b, changed %0d core cycles before frame_active_held fell", u_dut.poor_seen, measured);
    end
  end

  // run one frame, with or without a poor update, and end it with the lead
  task automatic run_frame(input bit poor, input bit expected);
    @(negedge core_clk);
    frame_active = 1'b1;
    repeat (20)
      @(negedge core_clk);
    poor_update = poor;
    @(negedge core_clk);
    poor_update = 1'b0;
    repeat (20)
      @(negedge core_clk);
    frame_done = 1'b1;
    if (lead == 0)
      frame_active = 1'b0;
    @(negedge core_clk);
    frame_done = 1'b0;
    if (lead > 0) begin
      repeat (lead - 1)
        @(negedge core_clk);
      frame_active = 1'b0;
    end
    repeat (4)
      @(negedge core_clk);
    if (measured != lead)
      fail($sformatf("lead measured as %0d core cycles, driven as %0d", measured, lead));
    if (u_dut.poor_seen !== expected)
      fail($sformatf("poor_seen %b after the frame, expected %b", u_dut.poor_seen, expected));
    measured = -1;
  endtask

  initial begin
    repeat (4)
      @(negedge apb_clk);
    apb_presetn = 1'b1;
    apb_rst = 1'b0;
    repeat (4)
      @(negedge core_clk);
    core_rst = 1'b0;

    // set the flag with a poor frame, clear it with a clean one
    $display("poor_lead: poor frame");
    run_frame(1'b1, 1'b1);
    $display("poor_lead: clean frame");
    run_frame(1'b0, 1'b0);

    // check that STATUS has settled
    repeat (4)
      @(negedge apb_clk);
    if (status_poor_seen !== 1'b0 || status_frame_active !== 1'b0)
      fail($sformatf("STATUS poor_seen %b frame_active %b after the frames, expected 0 0", status_poor_seen, status_frame_active));

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
