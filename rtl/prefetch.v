// State read prefetch

module prefetch #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         check_enable,
  input  wire         phase,
  input  wire         port_open,
  input  wire         frame_active,

  input  wire         st_rd_valid,
  output reg          st_rd_ready,
  input  wire [127:0] st_rd_data,
  input  wire         st_rd_sof,
  input  wire         st_rd_eol,

  input  wire         prime_req,
  input  wire         cfg_load,
  input  wire [6:0]   cfg_stripes,
  input  wire [7:0]   cfg_block_rows,

  input  wire         in_line_begun,
  input  wire [18:0]  in_line_run,
  input  wire         lane_issued,
  input  wire [18:0]  lane_line_run,
  input  wire [5:0]   lane_pair,

  output reg          wr_valid,
  output reg  [5:0]   wr_slot,
  output reg  [4:0]   wr_group,
  output reg  [255:0] wr_data,

  output reg          tap_valid,
  output reg  [255:0] tap_data,
  output reg  [5:0]   tap_slot,
  output reg  [12:0]  tap_y,
  output reg  [6:0]   tap_k,
  output reg  [4:0]   tap_group,

  output reg          primed,
  output reg  [18:0]  lines_done,
  output reg          st_marker_err,
  output wire         read_buffer_full
);

  localparam [6:0] PAIRS = 7'd64 >> (LANES - 1);

  // A third lane would split a pair across two blocks, so stop here.
  generate
    if (LANES != 1 && LANES != 2) begin : lanes_check
      prefetch_lanes_must_be_1_or_2 u_lanes_check ();
    end
  endgenerate

  // local reset
  // The copy starts the reset tree inside the unit, so the long net from the
  // synchronizer ends at one flop.
  reg reset_local;

  always @(posedge clk) begin
    reset_local <= rst;
  end

  // hold the frame edges
  reg [6:0] last_stripe;
  reg [7:0] last_block_row;

  always @(posedge clk) begin
    if (reset_local) begin
      last_stripe <= 7'd0;
      last_block_row <= 8'd0;
    end
    else begin
      last_stripe <= cfg_stripes - 7'd1;
      last_block_row <= cfg_block_rows - 8'd1;
    end
  end

  // buffer the read stream
  reg         head_valid;
  reg [129:0] head;
  reg         spare_valid;
  reg [129:0] spare;

  wire         pop;
  wire         push = st_rd_valid & st_rd_ready;
  wire [129:0] beat_in = {st_rd_eol, st_rd_sof, st_rd_data};
  wire         head_free = pop | ~head_valid;
  wire         spare_valid_next = head_free ? (spare_valid & push) : (spare_valid | push);

  always @(posedge clk) begin
    if (reset_local) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (head_free)
        head_valid <= spare_valid | push;
      spare_valid <= spare_valid_next;
    end
  end

  // The clock gate opens for an offered beat only while the spare is empty,
  // so a fabric that holds its beat in blanking cannot keep the unit clocked.
  assign read_buffer_full = spare_valid;

  // register ready
  // port_open is the north edge's copy of the core reset, so ready is 0 from
  // the second edge after the pin falls. Ready stays low outside a frame
  // until a beat is offered, and the top keeps the clock running while it
  // is high.
  always @(posedge clk) begin
    if (rst)
      st_rd_ready <= 1'b0;
    else
      st_rd_ready <= ~spare_valid_next & (frame_active | st_rd_valid) & port_open;
  end

  // Neither register waits for st_rd_valid, which comes 370 ps into the
  // cycle. A free head loads the spare or the port, and an empty spare
  // loads the port. Whatever they take without a beat is never used, since
  // head_valid and spare_valid follow push as before.
  always @(posedge clk) begin
    if (head_free)
      head <= spare_valid ? spare : beat_in;
    if (~spare_valid)
      spare <= beat_in;
  end

  wire [127:0] head_data = head[127:0];
  wire         head_sof = head[128];
  wire         head_eol = head[129];

  // take beats by position
  reg         frame_run;
  reg         prime_pending;
  reg         half_valid;
  reg [127:0] half_data;
  reg [5:0]   beat;
  reg [12:0]  line_y;
  reg [6:0]   line_k;
  reg [18:0]  line_run;
  reg [19:0]  lag_input;
  reg [19:0]  lag_lane;
  reg         lag_ok;
  reg [12:0]  wr_y;
  reg [6:0]   wr_k;
  reg         wr_line_end;
  reg         tap_line_end;

  wire pipe_empty = ~wr_valid & ~tap_valid;
  wire start = ~frame_run & head_valid & head_sof & (prime_pending | prime_req) & pipe_empty;
  wire discard = ~frame_run & head_valid & ~head_sof;
  wire take_first = frame_run & head_valid & ~half_valid;
  wire issue = frame_run & head_valid & half_valid & phase & lag_ok;

  assign pop = start | discard | take_first | issue;

  wire [4:0] group = beat[5:1];
  wire       line_end = (beat == 6'd63);
  wire       last_line_of_stripe = (line_y[12:5] == last_block_row) & (&line_y[4:0]);
  wire       last_line_of_frame = last_line_of_stripe & (line_k == last_stripe);

  always @(posedge clk) begin
    if (reset_local)
      prime_pending <= 1'b0;
    else if (start)
      prime_pending <= 1'b0;
    else if (prime_req)
      prime_pending <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_local) begin
      frame_run <= 1'b0;
      half_valid <= 1'b0;
      beat <= 6'd0;
      line_y <= 13'd0;
      line_k <= 7'd0;
      line_run <= 19'd0;
      lag_input <= 20'd0;
      lag_lane <= 20'd0;
    end
    else if (start) begin
      frame_run <= 1'b1;
      half_valid <= 1'b1;
      beat <= 6'd1;
      line_y <= 13'd0;
      line_k <= 7'd0;
      line_run <= 19'd0;
      lag_input <= -20'sd16;
      lag_lane <= -20'sd48;
    end
    else if (take_first) begin
      half_valid <= 1'b1;
      beat <= beat + 6'd1;
    end
    else if (issue) begin
      half_valid <= 1'b0;
      beat <= beat + 6'd1;
      if (line_end) begin
        line_run <= line_run + 19'd1;
        lag_input <= lag_input + 20'd1;
        lag_lane <= lag_lane + 20'd1;
        if (last_line_of_stripe) begin
          line_y <= 13'd0;
          line_k <= line_k + 7'd1;
        end
        else begin
          line_y <= line_y + 13'd1;
        end
        if (last_line_of_frame)
          frame_run <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start | take_first)
      half_data <= head_data;
  end

  // check the markers
  wire marker_bad = (start & head_eol)
                  | (take_first & (head_sof | head_eol))
                  | (issue & (head_sof | (head_eol != line_end)));

  always @(posedge clk) begin
    if (reset_local)
      st_marker_err <= 1'b0;
    else if (marker_bad)
      st_marker_err <= 1'b1;
    else if (cfg_load)
      st_marker_err <= 1'b0;
  end

  // apply the lag rules
  // The sequencer positions only move forward within a frame, so a copy
  // that is two cycles old can only hold a write back, never let one through.
  reg        in_begun_q;
  reg [18:0] in_line_q;
  reg        lane_issued_q;
  reg [18:0] lane_line_q;
  reg [5:0]  lane_pair_q;

  always @(posedge clk) begin
    if (reset_local) begin
      in_begun_q <= 1'b0;
      lane_issued_q <= 1'b0;
    end
    else begin
      in_begun_q <= in_line_begun;
      lane_issued_q <= lane_issued;
    end
  end

  always @(posedge clk) begin
    in_line_q <= in_line_run;
    lane_line_q <= lane_line_run;
    lane_pair_q <= lane_pair;
  end

  wire [6:0] need_pair = (LANES == 2) ? ({2'b00, group} + 7'd5) : ({1'b0, group, 1'b0} + 7'd10);
  wire       need_next_line = (need_pair >= PAIRS);
  wire       input_ok = lag_input[19] | (in_begun_q & (lag_input[18:0] <= in_line_q));
  wire       lane_past = (lane_line_q > lag_lane[18:0]);
  wire       lane_at = (lane_line_q == lag_lane[18:0]) & ~need_next_line & ({1'b0, lane_pair_q} >= need_pair);
  wire       lane_ok = lag_lane[19] | (lane_issued_q & (lane_past | lane_at));

  always @(posedge clk) begin
    if (reset_local)
      lag_ok <= 1'b0;
    else
      lag_ok <= input_ok & lane_ok;
  end

  // register the group for the write slot
  always @(posedge clk) begin
    if (reset_local)
      wr_valid <= 1'b0;
    else
      wr_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      wr_data <= {head_data, half_data};
      wr_slot <= line_run[5:0];
      wr_group <= group;
      wr_y <= line_y;
      wr_k <= line_k;
      wr_line_end <= line_end;
    end
  end

  // copy the group to the reference tap
  always @(posedge clk) begin
    if (reset_local)
      tap_valid <= 1'b0;
    else
      tap_valid <= wr_valid;
  end

  always @(posedge clk) begin
    if (wr_valid) begin
      tap_data <= wr_data;
      tap_slot <= wr_slot;
      tap_y <= wr_y;
      tap_k <= wr_k;
      tap_group <= wr_group;
      tap_line_end <= wr_line_end;
    end
  end

  // count the lines written
  always @(posedge clk) begin
    if (reset_local | prime_req | start) begin
      lines_done <= 19'd0;
      primed <= 1'b0;
    end
    else if (tap_valid & tap_line_end) begin
      lines_done <= lines_done + 19'd1;
      if (lines_done == 19'd15)
        primed <= 1'b1;
    end
  end

  // check the write slot
  always @(posedge clk) begin
    if (check_enable) begin
      if (wr_valid)
        assert (phase == 1'b0);
      if (tap_valid)
        assert (phase == 1'b1);
    end
  end

endmodule
