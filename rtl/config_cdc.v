// Configuration crossing

module config_cdc (
  input  wire         apb_clk,
  input  wire         apb_rst,
  input  wire         apply,
  input  wire [377:0] config_set,
  output wire         apply_busy,
  output wire         status_needed,
  output wire         status_pix_error,
  output wire         status_st_error,
  output wire         status_frame_active,
  output wire         status_poor_seen,

  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         apb_presetn,
  input  wire         cfg_load,
  input  wire         pix_marker_error,
  input  wire         pix_sof_taken,
  input  wire         st_marker_error,
  input  wire         frame_active,
  input  wire         frame_done,
  input  wire         poor_update,

  output wire [6:0]   cfg_stripes,
  output wire [7:0]   cfg_block_rows,
  output wire [1:0]   cfg_cfa_x,
  output wire [1:0]   cfg_cfa_y,
  output wire         cfg_bayer_x,
  output wire         cfg_bayer_y,
  output wire [7:0]   cfg_wr,
  output wire [7:0]   cfg_wg,
  output wire [7:0]   cfg_wb,
  output wire [7:0]   cfg_sr,
  output wire [7:0]   cfg_sg,
  output wire [7:0]   cfg_sb,
  output wire [15:0]  cfg_q_base,
  output wire [15:0]  cfg_q_poor,
  output wire [20:0]  cfg_sad_thresh,
  output wire [255:0] cfg_noise,
  output wire         cfg_pending,
  output wire         cfg_needed
);

  // Register defaults, also taken by the core's copies at core reset
  localparam [377:0] CONFIG_DEFAULT = {
    16'd496, 16'd464, 16'd432, 16'd400, 16'd368, 16'd336, 16'd304, 16'd272,
    16'd240, 16'd208, 16'd176, 16'd144, 16'd112, 16'd80, 16'd48, 16'd16,
    21'h001000, 16'h0100, 16'h0010, 8'h80, 8'h80, 8'h80, 8'h55, 8'h56, 8'h55,
    1'b0, 1'b0, 2'd0, 2'd0, 8'd135, 7'd80
  };

  // core side state
  reg         acknowledge;
  reg         needed;
  reg         pending_valid;
  reg         pix_marker_sticky;
  reg         st_marker_sticky;
  reg         frame_active_held;
  reg [377:0] pending;
  reg [377:0] active;

  // APB side: request and its return
  reg  request;
  reg  apply_waiting;
  wire acknowledge_seen;
  wire needed_seen;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .USE_RESET   (1)
  ) u_acknowledge_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // A transfer starts only with the previous one fully closed. The set is
  // sent after CTRL.apply and whenever the core asks for it.
  wire send_start = !request && !acknowledge_seen && (apply_waiting || needed_seen);

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      request <= 1'b0;
      apply_waiting <= 1'b0;
    end
    else begin
      if (send_start)
        request <= 1'b1;
      else if (acknowledge_seen)
        request <= 1'b0;

      if (send_start)
        apply_waiting <= 1'b0;
      else if (apply)
        apply_waiting <= 1'b1;
    end
  end

  // Busy covers a pending start too, so that the set is stable for a whole
  // APB cycle before request rises.
  assign apply_busy = request | apply_waiting | acknowledge_seen | needed_seen;

  // status into the APB clock
  wire [3:0] status_seen;

  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0),
    .USE_RESET   (1)
  ) u_status_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   ({frame_active_held, st_marker_sticky, pix_marker_sticky, needed}),
    .q   (status_seen)
  );

  assign needed_seen = status_seen[0];
  assign status_needed = status_seen[0];
  assign status_pix_error = status_seen[1];
  assign status_st_error = status_seen[2];
  assign status_frame_active = status_seen[3];

  // Core side: the APB reset pin and the request
  wire apb_alive;
  wire request_seen;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .USE_RESET   (0)
  ) u_apb_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (apb_presetn),
    .q   (apb_alive)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .USE_RESET   (1)
  ) u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_seen)
  );

  // capture, acknowledge and the flags
  wire capture = request_seen && !acknowledge && apb_alive;
  wire load = cfg_load && pending_valid;

  always @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      needed <= 1'b1;
      pending_valid <= 1'b0;
    end
    else begin
      if (capture)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;

      if (capture)
        needed <= 1'b0;

      if (capture)
        pending_valid <= 1'b1;
      else if (load)
        pending_valid <= 1'b0;
    end
  end

  // The set is stable while request is high, so it is taken in one cycle.
  always @(posedge core_clk) begin
    if (core_rst)
      pending <= CONFIG_DEFAULT;
    else if (capture)
      pending <= config_set;
  end

  always @(posedge core_clk) begin
    if (core_rst)
      active <= CONFIG_DEFAULT;
    else if (load)
      active <= pending;
  end

  // collect the errors of the frame being taken in
  // The load comes some cycles after the frame's sof beat is taken, so the
  // errors flagged from that beat on belong to the frame that runs on the
  // loaded set. The load keeps them and clears only the earlier ones.
  reg pix_frame_error;
  reg st_frame_error;

  always @(posedge core_clk) begin
    if (core_rst) begin
      pix_frame_error <= 1'b0;
      st_frame_error <= 1'b0;
    end
    else if (pix_sof_taken) begin
      pix_frame_error <= pix_marker_error;
      st_frame_error <= st_marker_error;
    end
    else begin
      if (pix_marker_error)
        pix_frame_error <= 1'b1;
      if (st_marker_error)
        st_frame_error <= 1'b1;
    end
  end

  // An error in the cycle of a load is kept rather than lost. Every status
  // bit leaves from a register, so that no logic glitch can cross.
  always @(posedge core_clk) begin
    if (core_rst) begin
      pix_marker_sticky <= 1'b0;
      st_marker_sticky <= 1'b0;
      frame_active_held <= 1'b0;
    end
    else begin
      frame_active_held <= frame_active;

      if (pix_marker_error)
        pix_marker_sticky <= 1'b1;
      else if (load)
        pix_marker_sticky <= pix_frame_error;

      if (st_marker_error)
        st_marker_sticky <= 1'b1;
      else if (load)
        st_marker_sticky <= st_frame_error;
    end
  end

  // Poor-match flag of the last finished frame. The collector is set by a
  // lane beat that takes the poor-match decision and clears in the first
  // cycle of a frame. The flag copies it once a frame, at the flush's
  // frame_done pulse, which comes after the frame's last update beat and
  // at least 17 cycles before frame_active_held falls: a STATUS read that
  // shows frame_active low therefore shows this frame's flag. The beat of
  // the pulse's own cycle is taken too.
  reg poor_collect;
  reg poor_seen;

  always @(posedge core_clk) begin
    if (core_rst) begin
      poor_collect <= 1'b0;
      poor_seen <= 1'b0;
    end
    else begin
      if (frame_active && !frame_active_held)
        poor_collect <= 1'b0;
      else if (poor_update)
        poor_collect <= 1'b1;

      if (frame_done)
        poor_seen <= poor_collect | poor_update;
    end
  end

  // Two stages into the APB clock without reset: the APB reset alone leaves
  // the bit as the core last set it, and the core reset clears the source.
  wire poor_seen_sync;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .USE_RESET   (0)
  ) u_poor_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (poor_seen),
    .q   (poor_seen_sync)
  );

  assign status_poor_seen = poor_seen_sync;

  // check the flag's lead
  // The read that first shows frame_active low must show the new flag, so
  // the copy must come at least POOR_LEAD_MIN cycles before
  // frame_active_held falls. Assertion k looks back k cycles from the cycle
  // after the fall, through $past, so that the check adds no register.
  localparam POOR_LEAD_MIN = 10;

  genvar lead;

  generate
    for (lead = 1; lead <= POOR_LEAD_MIN; lead = lead + 1) begin : poor_lead
      assert property (@(posedge core_clk) disable iff (core_rst)
                       $fell(frame_active_held) |-> !$past(frame_done, lead))
        else $error("config_cdc: poor_seen copied %0d core cycles before frame_active_held fell, at least %0d needed",
                    lead - 1, POOR_LEAD_MIN);
    end
  endgenerate

  assign {cfg_noise, cfg_sad_thresh, cfg_q_poor, cfg_q_base, cfg_sb, cfg_sg, cfg_sr, cfg_wb, cfg_wg, cfg_wr,
          cfg_bayer_y, cfg_bayer_x, cfg_cfa_y, cfg_cfa_x, cfg_block_rows, cfg_stripes} = active;
  assign cfg_pending = pending_valid;
  assign cfg_needed = needed;

endmodule
