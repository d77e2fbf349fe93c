// Ceiba-TNR top

module ceiba_tnr #(
  parameter LANES = 2
) (
  input  wire                  core_clk,
  input  wire                  core_rst_n,

  input  wire                  pix_in_valid,
  output wire                  pix_in_ready,
  input  wire [LANES*12-1:0]   pix_in_data,
  input  wire                  pix_in_sof,
  input  wire                  pix_in_eol,

  output wire                  bay_out_valid,
  input  wire                  bay_out_ready,
  output wire [LANES*12-1:0]   bay_out_data,
  output wire                  bay_out_sof,
  output wire                  bay_out_eol,

  input  wire                  st_rd_valid,
  output wire                  st_rd_ready,
  input  wire [127:0]          st_rd_data,
  input  wire                  st_rd_sof,
  input  wire                  st_rd_eol,

  output wire                  st_wr_valid,
  input  wire                  st_wr_ready,
  output wire [127:0]          st_wr_data,
  output wire                  st_wr_sof,
  output wire                  st_wr_eol,

  input  wire                  apb_pclk,
  input  wire                  apb_presetn,
  input  wire [11:0]           apb_paddr,
  input  wire                  apb_psel,
  input  wire                  apb_penable,
  input  wire                  apb_pwrite,
  input  wire [31:0]           apb_pwdata,
  output wire [31:0]           apb_prdata,
  output wire                  apb_pready,
  output wire                  apb_pslverr,

  input  wire                  scan_en,
  input  wire [15:0]           scan_in,
  output wire [15:0]           scan_out
);

  // The streams and write slots carry two state words a cycle, and a pair
  // of three-pixel beats would straddle a block, so stop elaboration here.
  generate
    if (LANES != 1 && LANES != 2) begin : lanes_check
      ceiba_tnr_lanes_must_be_1_or_2 u_lanes_check ();
    end
  endgenerate

  localparam BW = LANES * 12;

  // Beat 0 of a pair is at the lane inputs in cycle T + 6 and leaves the
  // lanes 13 cycles later. A credit comes back to the admission 5 cycles
  // after that, so a buffer of 24 entries keeps one beat a cycle.
  localparam LANE_EDGE = 6;
  localparam LANE_LATENCY = 13;
  localparam CREDIT_LOOP = LANE_EDGE + LANE_LATENCY + 5;
  localparam BAY_DEPTH = CREDIT_LOOP;
  localparam WR_DEPTH = CREDIT_LOOP;
  localparam [4:0] LANE_HOLD = 5'd16;

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // reset synchronizers
  wire core_rst_n_sync;
  wire apb_rst_n_sync;

  sync_2ff #(
    .WIDTH     (1),
    .USE_RESET (0)
  ) u_core_rst_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  sync_2ff #(
    .WIDTH     (1),
    .USE_RESET (0)
  ) u_apb_rst_sync (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (apb_presetn),
    .q   (apb_rst_n_sync)
  );

  // stream port closing
  // Each edge's stream ports get their own copy of the core reset, placed
  // beside them, which the port registers take into their next value. The
  // pin drives the copy's synchronous clear, so the copy is 0 from the first
  // edge after the pin falls and the port registers are 0 from the second.
  // It is released through both stages, two edges after the pin rises.
  wire west_open;
  wire east_open;
  wire north_open;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .USE_RESET   (1)
  ) u_west_rst_sync (
    .clk (core_clk),
    .rst (~core_rst_n),
    .d   (1'b1),
    .q   (west_open)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .USE_RESET   (1)
  ) u_east_rst_sync (
    .clk (core_clk),
    .rst (~core_rst_n),
    .d   (1'b1),
    .q   (east_open)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .USE_RESET   (1)
  ) u_north_rst_sync (
    .clk (core_clk),
    .rst (~core_rst_n),
    .d   (1'b1),
    .q   (north_open)
  );

  wire core_rst = ~core_rst_n_sync;
  wire apb_rst = ~apb_rst_n_sync;

  // The RTL checks wait until the pin and the synchronized reset have both
  // been released, so that a random start state never trips them.
  wire check_enable = core_rst_n & core_rst_n_sync;

  // configuration, core side
  wire         cfg_needed;
  wire         cfg_pending;
  wire         cfg_load;
  wire [6:0]   cfg_stripes;
  wire [7:0]   cfg_block_rows;
  wire [1:0]   cfg_cfa_x;
  wire [1:0]   cfg_cfa_y;
  wire         cfg_bayer_x;
  wire         cfg_bayer_y;
  wire [7:0]   cfg_wr;
  wire [7:0]   cfg_wg;
  wire [7:0]   cfg_wb;
  wire [7:0]   cfg_sr;
  wire [7:0]   cfg_sg;
  wire [7:0]   cfg_sb;
  wire [15:0]  cfg_q_base;
  wire [15:0]  cfg_q_poor;
  wire [20:0]  cfg_sad_thresh;
  wire [255:0] cfg_noise;

  wire         pix_marker_error;
  wire         pix_sof_taken;
  wire         st_marker_err;
  wire         frame_active;
  wire         frame_done;

  // configuration, APB side
  wire         apply;
  wire [377:0] config_set;
  wire         apply_busy;
  wire         status_needed;
  wire         status_pix_error;
  wire         status_st_error;
  wire         status_frame_active;
  wire         status_poor_seen;
  wire [LANES-1:0] lane_poor_update;

  apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .clk                 (apb_pclk),
    .rst                 (apb_rst),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apply               (apply),
    .config_set          (config_set),
    .apply_busy          (apply_busy),
    .status_needed       (status_needed),
    .status_pix_error    (status_pix_error),
    .status_st_error     (status_st_error),
    .status_frame_active (status_frame_active),
    .status_poor_seen    (status_poor_seen)
  );

  // The prefetch keeps its marker flag until the next load, so only its
  // rising edge is passed on as an error event.
  reg st_marker_seen;

  always @(posedge core_clk) begin
    if (core_rst)
      st_marker_seen <= 1'b0;
    else
      st_marker_seen <= st_marker_err;
  end

  wire st_marker_error = st_marker_err & ~st_marker_seen;

  config_cdc u_config_cdc (
    .apb_clk             (apb_pclk),
    .apb_rst             (apb_rst),
    .apply               (apply),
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
    .cfg_load            (cfg_load),
    .pix_marker_error    (pix_marker_error),
    .pix_sof_taken       (pix_sof_taken),
    .st_marker_error     (st_marker_error),
    .frame_active        (frame_active),
    .frame_done          (frame_done),
    .poor_update         (lane_poor_update[0]),
    .cfg_stripes         (cfg_stripes),
    .cfg_block_rows      (cfg_block_rows),
    .cfg_cfa_x           (cfg_cfa_x),
    .cfg_cfa_y           (cfg_cfa_y),
    .cfg_bayer_x         (cfg_bayer_x),
    .cfg_bayer_y         (cfg_bayer_y),
    .cfg_wr              (cfg_wr),
    .cfg_wg              (cfg_wg),
    .cfg_wb              (cfg_wb),
    .cfg_sr              (cfg_sr),
    .cfg_sg              (cfg_sg),
    .cfg_sb              (cfg_sb),
    .cfg_q_base          (cfg_q_base),
    .cfg_q_poor          (cfg_q_poor),
    .cfg_sad_thresh      (cfg_sad_thresh),
    .cfg_noise           (cfg_noise),
    .cfg_pending         (cfg_pending),
    .cfg_needed          (cfg_needed)
  );

  // sequencer and intake
  wire          pair_valid;
  wire          sof_held;
  wire [BW-1:0] pair_beat0;
  wire [BW-1:0] pair_beat1;
  wire          pair_take;
  wire          frame_due;

  wire          prime_req;
  wire          primed;
  wire          odd_line_ready;
  wire          bay_credit;
  wire          wr_credit;
  wire          bay_busy;
  wire          wr_busy;

  wire          tok_go;
  wire          tok_in;
  wire [12:0]   tok_in_y;
  wire [6:0]    tok_in_k;
  wire [5:0]    tok_in_slot;
  wire          tok_lane;
  wire [12:0]   tok_lane_y;
  wire [6:0]    tok_lane_k;
  wire [5:0]    tok_lane_slot;
  wire [5:0]    tok_j;
  wire          tok_own;
  wire          tok_side;
  wire          tok_lane_sof;
  wire          tok_lane_eol;
  wire          phase;

  wire [18:0]   in_line;
  wire          in_begun;
  wire [18:0]   lane_line;
  wire [5:0]    lane_pair;
  wire          lane_begun;

  pix_intake #(
    .LANES (LANES)
  ) u_pix_intake (
    .clk            (core_clk),
    .rst            (core_rst),
    .check_enable   (check_enable),
    .pix_in_valid   (pix_in_valid),
    .port_open      (west_open),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .cfg_stripes    (cfg_stripes),
    .cfg_block_rows (cfg_block_rows),
    .frame_due      (frame_due),
    .pair_valid     (pair_valid),
    .sof_held       (sof_held),
    .pair_beat0     (pair_beat0),
    .pair_beat1     (pair_beat1),
    .pair_take      (pair_take),
    .marker_error   (pix_marker_error),
    .sof_taken      (pix_sof_taken)
  );

  stripe_sequencer #(
    .LANES       (LANES),
    .BAY_CREDITS (BAY_DEPTH),
    .WR_CREDITS  (WR_DEPTH)
  ) u_stripe_sequencer (
    .clk            (core_clk),
    .rst            (core_rst),
    .check_enable   (check_enable),
    .cfg_needed     (cfg_needed),
    .cfg_pending    (cfg_pending),
    .cfg_stripes    (cfg_stripes),
    .cfg_block_rows (cfg_block_rows),
    .cfg_load       (cfg_load),
    .pair_valid     (pair_valid),
    .sof_held       (sof_held),
    .pair_take      (pair_take),
    .frame_due      (frame_due),
    .prime_req      (prime_req),
    .primed         (primed),
    .odd_line_ready (odd_line_ready),
    .bay_credit     (bay_credit),
    .wr_credit      (wr_credit),
    .out_busy       (bay_busy | wr_busy),
    .tok_go         (tok_go),
    .tok_in         (tok_in),
    .tok_in_y       (tok_in_y),
    .tok_in_k       (tok_in_k),
    .tok_in_slot    (tok_in_slot),
    .tok_lane       (tok_lane),
    .tok_lane_y     (tok_lane_y),
    .tok_lane_k     (tok_lane_k),
    .tok_lane_slot  (tok_lane_slot),
    .tok_j          (tok_j),
    .tok_own        (tok_own),
    .tok_side       (tok_side),
    .tok_lane_sof   (tok_lane_sof),
    .tok_lane_eol   (tok_lane_eol),
    .phase          (phase),
    .in_line        (in_line),
    .in_begun       (in_begun),
    .lane_line      (lane_line),
    .lane_pair      (lane_pair),
    .lane_begun     (lane_begun),
    .frame_active   (frame_active),
    .frame_done     (frame_done)
  );

  // phase copies
  // Each unit takes its own copy of the phase, because one register cannot
  // reach every unit across the die within a cycle. The copies reset with
  // the sequencer's, so they always equal it.
  reg phase_ref;
  reg phase_matcher;
  reg phase_prefetch;
  reg phase_window;
  reg phase_fetch;

  always @(posedge core_clk) begin
    if (core_rst) begin
      phase_ref <= 1'b0;
      phase_matcher <= 1'b0;
      phase_prefetch <= 1'b0;
      phase_window <= 1'b0;
      phase_fetch <= 1'b0;
    end
    else begin
      phase_ref <= ~phase_ref;
      phase_matcher <= ~phase_matcher;
      phase_prefetch <= ~phase_prefetch;
      phase_window <= ~phase_window;
      phase_fetch <= ~phase_fetch;
    end
  end

  // prefetch gate terms
  // The read port has most of the cycle as its input budget, so the gate
  // enable sees the offer only through a register. The gate is open at every
  // edge after ready rises, because ready rises only on frame_active or an
  // offer with room in the buffer, and each is registered here. The gate also
  // opens for cfg_load, which clears the marker flag outside a frame, and
  // while the port is closed, so that ready falls at the second edge of a
  // reset from any start state.
  wire read_buffer_full;
  reg  frame_active_q;
  reg  read_offered_q;

  always @(posedge core_clk) begin
    if (core_rst) begin
      frame_active_q <= 1'b0;
      read_offered_q <= 1'b0;
    end
    else begin
      frame_active_q <= frame_active;
      read_offered_q <= st_rd_valid;
    end
  end

  wire prefetch_enable = frame_active
                       | frame_active_q
                       | (read_offered_q & ~read_buffer_full)
                       | cfg_load
                       | ~north_open;

  // unit clock gates
  wire lane_in_valid;
  wire lane_out_valid;
  wire lanes_enable;

  wire clk_line_buffer;
  wire clk_binning;
  wire clk_ref_builder;
  wire clk_matcher;
  wire clk_prefetch;
  wire clk_window;
  wire clk_fetch;
  wire clk_lanes;
  wire clk_bayer;
  wire clk_writeback;

  clock_gate u_gate_line_buffer (
    .clk         (core_clk),
    .enable      (frame_active),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_line_buffer)
  );

  clock_gate u_gate_binning (
    .clk         (core_clk),
    .enable      (frame_active),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_binning)
  );

  clock_gate u_gate_ref_builder (
    .clk         (core_clk),
    .enable      (frame_active),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_ref_builder)
  );

  clock_gate u_gate_matcher (
    .clk         (core_clk),
    .enable      (frame_active),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_matcher)
  );

  // The read stream can offer the next frame's beats before the sequencer
  // starts it, so the prefetch is also clocked while beats are offered.
  clock_gate u_gate_prefetch (
    .clk         (core_clk),
    .enable      (prefetch_enable),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_prefetch)
  );

  clock_gate u_gate_window (
    .clk         (core_clk),
    .enable      (frame_active),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_window)
  );

  clock_gate u_gate_fetch (
    .clk         (core_clk),
    .enable      (frame_active),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_fetch)
  );

  clock_gate u_gate_lanes (
    .clk         (core_clk),
    .enable      (lanes_enable),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_lanes)
  );

  // The output gates also open while their edge's reset copy is 0. The
  // synchronized reset reaches the gates one edge after the port registers
  // must load the closed port, and the busy terms are unknown at power-up.
  clock_gate u_gate_bayer (
    .clk         (core_clk),
    .enable      (lane_out_valid | bay_busy | ~east_open),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_bayer)
  );

  clock_gate u_gate_writeback (
    .clk         (core_clk),
    .enable      (lane_out_valid | wr_busy | ~north_open),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (clk_writeback)
  );

  // raw line buffer
  wire [BW-1:0] lane_raw;
  wire          bin_valid;
  wire [BW-1:0] bin_beat0;
  wire [BW-1:0] bin_beat1;
  wire [BW-1:0] bin_above0;
  wire [BW-1:0] bin_above1;

  line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk           (clk_line_buffer),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .check_enable  (check_enable),
    .pair_take     (pair_take),
    .pair_beat0    (pair_beat0),
    .pair_beat1    (pair_beat1),
    .tok_go        (tok_go),
    .tok_in        (tok_in),
    .tok_in_slot   (tok_in_slot),
    .tok_lane      (tok_lane),
    .tok_lane_slot (tok_lane_slot),
    .tok_j         (tok_j),
    .lane_raw      (lane_raw),
    .bin_valid     (bin_valid),
    .bin_beat0     (bin_beat0),
    .bin_beat1     (bin_beat1),
    .bin_above0    (bin_above0),
    .bin_above1    (bin_above1)
  );

  // delay the input position to the binning
  reg [12:0] bin_y [0:3];
  reg [6:0]  bin_k [0:3];
  reg [5:0]  bin_j [0:3];

  integer bin_stage;

  always @(posedge clk_line_buffer) begin
    bin_y[0] <= tok_in_y;
    bin_k[0] <= tok_in_k;
    bin_j[0] <= tok_j;
    for (bin_stage = 1; bin_stage < 4; bin_stage = bin_stage + 1) begin
      bin_y[bin_stage] <= bin_y[bin_stage - 1];
      bin_k[bin_stage] <= bin_k[bin_stage - 1];
      bin_j[bin_stage] <= bin_j[bin_stage - 1];
    end
  end

  // current binning, reference and matcher
  wire          cur_valid;
  wire [12:0]   cur_pixel;
  wire [5:0]    cur_bx;
  wire [11:0]   cur_by;
  wire [6:0]    cur_k;

  wire [3:0]    ref_rd_en;
  wire [31:0]   ref_rd_addr;
  wire [127:0]  ref_rd_data;
  wire [9:0]    ref_rows_done;
  wire [4:0]    ref_row_words;

  wire [5:0]    vx;
  wire [5:0]    vy;
  wire          poor;

  wire          tap_valid;
  wire [255:0]  tap_data;
  wire [5:0]    tap_slot;
  wire [12:0]   tap_y;
  wire [6:0]    tap_k;
  wire [4:0]    tap_group;
  wire [18:0]   prefetch_lines;

  w_binning #(
    .LANES (LANES)
  ) u_w_binning (
    .clk          (clk_binning),
    .rst          (core_rst),
    .check_enable (check_enable),
    .in_valid     (bin_valid),
    .in_beat0     (bin_beat0),
    .in_beat1     (bin_beat1),
    .in_above0    (bin_above0),
    .in_above1    (bin_above1),
    .in_y         (bin_y[3]),
    .in_k         (bin_k[3]),
    .in_j         (bin_j[3]),
    .cfg_cfa_x    (cfg_cfa_x),
    .cfg_cfa_y    (cfg_cfa_y),
    .cur_valid    (cur_valid),
    .cur_pixel    (cur_pixel),
    .cur_bx       (cur_bx),
    .cur_by       (cur_by),
    .cur_k        (cur_k)
  );

  ref_builder u_ref_builder (
    .clk          (clk_ref_builder),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .check_enable (check_enable),
    .phase        (phase_ref),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .tap_slot     (tap_slot),
    .tap_group    (tap_group),
    .cfg_cfa_x    (cfg_cfa_x),
    .cfg_cfa_y    (cfg_cfa_y),
    .cfg_wr       (cfg_wr),
    .cfg_wg       (cfg_wg),
    .cfg_wb       (cfg_wb),
    .rd_en        (ref_rd_en),
    .rd_addr      (ref_rd_addr),
    .rd_data      (ref_rd_data),
    .rows_done    (ref_rows_done),
    .row_words    (ref_row_words)
  );

  block_matcher #(
    .LANES (LANES)
  ) u_block_matcher (
    .clk            (clk_matcher),
    .rst            (core_rst),
    .check_enable   (check_enable),
    .phase          (phase_matcher),
    .cfg_stripes    (cfg_stripes),
    .cfg_block_rows (cfg_block_rows),
    .cfg_sad_thresh (cfg_sad_thresh),
    .tok_go         (tok_go),
    .tok_in         (tok_in),
    .tok_in_y       (tok_in_y),
    .tok_in_k       (tok_in_k),
    .tok_in_slot    (tok_in_slot),
    .tok_lane       (tok_lane),
    .tok_lane_y     (tok_lane_y),
    .tok_j          (tok_j),
    .cur_valid      (cur_valid),
    .cur_pixel      (cur_pixel),
    .cur_bx         (cur_bx),
    .cur_by         (cur_by),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .ref_rows_done  (ref_rows_done),
    .ref_row_words  (ref_row_words),
    .odd_line_ready (odd_line_ready),
    .vx             (vx),
    .vy             (vy),
    .poor           (poor)
  );

  // prefetch, state window and warp fetch
  wire           window_wr_valid;
  wire [5:0]     window_wr_slot;
  wire [4:0]     window_wr_group;
  wire [255:0]   window_wr_data;
  wire [7:0]     window_rd_valid;
  wire [15:0]    window_rd_macro;
  wire [63:0]    window_rd_word;
  wire [511:0]   bank_rdata;

  wire [LANES*64-1:0] lane_state;
  wire                lane_state_pass;

  prefetch #(
    .LANES (LANES)
  ) u_prefetch (
    .clk              (clk_prefetch),
    .rst              (core_rst),
    .check_enable     (check_enable),
    .phase            (phase_prefetch),
    .port_open        (north_open),
    .frame_active     (frame_active),
    .st_rd_valid      (st_rd_valid),
    .st_rd_ready      (st_rd_ready),
    .st_rd_data       (st_rd_data),
    .st_rd_sof        (st_rd_sof),
    .st_rd_eol        (st_rd_eol),
    .prime_req        (prime_req),
    .cfg_load         (cfg_load),
    .cfg_stripes      (cfg_stripes),
    .cfg_block_rows   (cfg_block_rows),
    .in_line_begun    (in_begun),
    .in_line_run      (in_line),
    .lane_issued      (lane_begun),
    .lane_line_run    (lane_line),
    .lane_pair        (lane_pair),
    .wr_valid         (window_wr_valid),
    .wr_slot          (window_wr_slot),
    .wr_group         (window_wr_group),
    .wr_data          (window_wr_data),
    .tap_valid        (tap_valid),
    .tap_data         (tap_data),
    .tap_slot         (tap_slot),
    .tap_y            (tap_y),
    .tap_k            (tap_k),
    .tap_group        (tap_group),
    .primed           (primed),
    .lines_done       (prefetch_lines),
    .st_marker_err    (st_marker_err),
    .read_buffer_full (read_buffer_full)
  );

  state_window u_state_window (
    .clk          (clk_window),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .check_enable (check_enable),
    .phase        (phase_window),
    .rd_valid     (window_rd_valid),
    .rd_macro     (window_rd_macro),
    .rd_word      (window_rd_word),
    .wr_valid     (window_wr_valid),
    .wr_slot      (window_wr_slot),
    .wr_group     (window_wr_group),
    .wr_data      (window_wr_data),
    .bank_rdata   (bank_rdata)
  );

  warp_fetch #(
    .LANES (LANES)
  ) u_warp_fetch (
    .clk              (clk_fetch),
    .rst              (core_rst),
    .check_enable     (check_enable),
    .phase            (phase_fetch),
    .tok_go           (tok_go),
    .tok_lane         (tok_lane),
    .tok_own          (tok_own),
    .tok_side         (tok_side),
    .tok_lane_y       (tok_lane_y),
    .tok_lane_k       (tok_lane_k),
    .tok_lane_slot    (tok_lane_slot),
    .tok_j            (tok_j),
    .vx               (vx),
    .vy               (vy),
    .cfg_stripes      (cfg_stripes),
    .cfg_block_rows   (cfg_block_rows),
    .rd_valid         (window_rd_valid),
    .rd_macro         (window_rd_macro),
    .rd_word          (window_rd_word),
    .bank_rdata       (bank_rdata),
    .lane_state       (lane_state),
    .lane_state_valid (lane_in_valid),
    .lane_state_pass  (lane_state_pass)
  );

  // delay the lane pair's fields to the lane inputs
  reg [LANE_EDGE:0] go_line;
  reg [1:0]         y2_line [0:LANE_EDGE-1];
  reg               odd_line [0:LANE_EDGE-1];
  reg               poor_line [0:LANE_EDGE-1];
  reg               sof_line [0:LANE_EDGE-1];
  reg               eol_line [0:LANE_EDGE-1];
  reg [1:0]         y2_hold;
  reg               odd_hold;
  reg               poor_hold;
  reg               eol_hold;

  always @(posedge clk_fetch) begin
    if (core_rst)
      go_line <= {(LANE_EDGE + 1){1'b0}};
    else
      go_line <= {go_line[LANE_EDGE-1:0], tok_go & tok_lane};
  end

  integer lane_stage;

  always @(posedge clk_fetch) begin
    y2_line[0] <= tok_lane_y[1:0];
    odd_line[0] <= tok_j[0];
    poor_line[0] <= poor;
    sof_line[0] <= tok_lane_sof;
    eol_line[0] <= tok_lane_eol;
    for (lane_stage = 1; lane_stage < LANE_EDGE; lane_stage = lane_stage + 1) begin
      y2_line[lane_stage] <= y2_line[lane_stage - 1];
      odd_line[lane_stage] <= odd_line[lane_stage - 1];
      poor_line[lane_stage] <= poor_line[lane_stage - 1];
      sof_line[lane_stage] <= sof_line[lane_stage - 1];
      eol_line[lane_stage] <= eol_line[lane_stage - 1];
    end
    y2_hold <= y2_line[LANE_EDGE-1];
    odd_hold <= odd_line[LANE_EDGE-1];
    poor_hold <= poor_line[LANE_EDGE-1];
    eol_hold <= eol_line[LANE_EDGE-1];
  end

  // Beat 0 is at the lane inputs in cycle T + 6, beat 1 in T + 7.
  wire       second_beat = go_line[LANE_EDGE];
  wire [1:0] lane_y2 = second_beat ? y2_hold : y2_line[LANE_EDGE-1];
  wire       lane_odd = second_beat ? odd_hold : odd_line[LANE_EDGE-1];
  wire       lane_poor = second_beat ? poor_hold : poor_line[LANE_EDGE-1];
  wire       beat_sof = ~second_beat & sof_line[LANE_EDGE-1];
  wire       beat_eol = second_beat & eol_hold;

  // keep the lanes clocked while a beat is inside
  reg [4:0] lanes_hold;

  always @(posedge core_clk) begin
    if (core_rst)
      lanes_hold <= 5'd0;
    else if (lane_in_valid)
      lanes_hold <= LANE_HOLD;
    else if (lanes_hold != 5'd0)
      lanes_hold <= lanes_hold - 5'd1;
  end

  assign lanes_enable = lane_in_valid | (lanes_hold != 5'd0);

  // update lanes
  wire [LANES-1:0]    lane_valid_out;
  wire [LANES-1:0]    lane_pass_out;
  wire [LANES*64-1:0] lane_word_out;
  wire [LANES*12-1:0] lane_bayer;

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      localparam [0:0] LANE_BIT = l;
      wire [1:0] lane_x2 = (LANES == 2) ? {second_beat, LANE_BIT} : {lane_odd, second_beat};

      update_lane u_update_lane (
        .clk            (clk_lanes),
        .rst            (core_rst),
        .valid          (lane_in_valid),
        .pass           (lane_state_pass),
        .word           (lane_state[64 * l +: 64]),
        .obs            (lane_raw[12 * l +: 12]),
        .x2             (lane_x2),
        .y2             (lane_y2),
        .poor           (lane_poor),
        .cfg_cfa_x      (cfg_cfa_x),
        .cfg_cfa_y      (cfg_cfa_y),
        .cfg_bayer_x    (cfg_bayer_x),
        .cfg_bayer_y    (cfg_bayer_y),
        .cfg_wr         (cfg_wr),
        .cfg_wg         (cfg_wg),
        .cfg_wb         (cfg_wb),
        .cfg_sr         (cfg_sr),
        .cfg_sg         (cfg_sg),
        .cfg_sb         (cfg_sb),
        .cfg_q_base     (cfg_q_base),
        .cfg_q_poor     (cfg_q_poor),
        .cfg_noise      (cfg_noise),
        .valid_out      (lane_valid_out[l]),
        .pass_out       (lane_pass_out[l]),
        .word_out       (lane_word_out[64 * l +: 64]),
        .bayer          (lane_bayer[12 * l +: 12]),
        .poor_update    (lane_poor_update[l])
      );
    end
  endgenerate

  // delay the beat markers through the lanes
  reg [LANE_LATENCY-1:0] out_sof_line;
  reg [LANE_LATENCY-1:0] out_eol_line;

  always @(posedge clk_lanes) begin
    out_sof_line <= {out_sof_line[LANE_LATENCY-2:0], beat_sof};
    out_eol_line <= {out_eol_line[LANE_LATENCY-2:0], beat_eol};
  end

  wire out_sof = out_sof_line[LANE_LATENCY-1];
  wire out_eol = out_eol_line[LANE_LATENCY-1];
  wire out_side = lane_pass_out[0];

  assign lane_out_valid = lane_valid_out[0];

  // outputs

  bayer_out #(
    .LANES (LANES),
    .DEPTH (BAY_DEPTH)
  ) u_bayer_out (
    .clk           (clk_bayer),
    .rst           (core_rst),
    .check_enable  (check_enable),
    .in_valid      (lane_out_valid & ~out_side),
    .in_data       (lane_bayer),
    .in_sof        (out_sof),
    .in_eol        (out_eol & ~out_side),
    .port_open     (east_open),
    .bay_out_valid (bay_out_valid),
    .bay_out_ready (bay_out_ready),
    .bay_out_data  (bay_out_data),
    .bay_out_sof   (bay_out_sof),
    .bay_out_eol   (bay_out_eol),
    .credit        (bay_credit),
    .busy          (bay_busy)
  );

  state_writeback #(
    .LANES (LANES),
    .DEPTH (WR_DEPTH)
  ) u_state_writeback (
    .clk          (clk_writeback),
    .rst          (core_rst),
    .check_enable (check_enable),
    .in_valid     (lane_out_valid),
    .in_words     (lane_word_out),
    .in_sof       (out_sof),
    .in_eol       (out_eol & out_side),
    .port_open    (north_open),
    .st_wr_valid  (st_wr_valid),
    .st_wr_ready  (st_wr_ready),
    .st_wr_data   (st_wr_data),
    .st_wr_sof    (st_wr_sof),
    .st_wr_eol    (st_wr_eol),
    .credit       (wr_credit),
    .busy         (wr_busy)
  );

  // check that the raw pixels and state words meet at the lanes
  always @(posedge core_clk) begin
    if (check_enable) begin
      assert (~lane_in_valid | go_line[LANE_EDGE-1] | go_line[LANE_EDGE]);
      assert ({phase_ref, phase_matcher, phase_prefetch, phase_window, phase_fetch} == {5{phase}});
    end
  end

endmodule
