// Stripe sequencer

module stripe_sequencer #(
  parameter LANES = 2,
  parameter BAY_CREDITS = 32,
  parameter WR_CREDITS = 32,
  parameter FLUSH_CYCLES = 8
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        check_enable,

  input  wire        cfg_needed,
  input  wire        cfg_pending,
  input  wire [6:0]  cfg_stripes,
  input  wire [7:0]  cfg_block_rows,
  output reg         cfg_load,

  input  wire        pair_valid,
  input  wire        sof_held,
  output wire        pair_take,
  output wire        frame_due,

  output reg         prime_req,
  input  wire        primed,
  input  wire        odd_line_ready,

  input  wire        bay_credit,
  input  wire        wr_credit,
  input  wire        out_busy,

  output reg         tok_go,
  output reg         tok_in,
  output reg  [12:0] tok_in_y,
  output reg  [6:0]  tok_in_k,
  output reg  [5:0]  tok_in_slot,
  output reg         tok_lane,
  output reg  [12:0] tok_lane_y,
  output reg  [6:0]  tok_lane_k,
  output reg  [5:0]  tok_lane_slot,
  output reg  [5:0]  tok_j,
  output reg         tok_own,
  output reg         tok_side,
  output reg         tok_lane_sof,
  output reg         tok_lane_eol,
  output reg         phase,

  output reg  [18:0] in_line,
  output reg         in_begun,
  output reg  [18:0] lane_line,
  output reg  [5:0]  lane_pair,
  output reg         lane_begun,

  output reg         frame_active,
  output reg         frame_done
);

  localparam PAIRS = 64 / LANES;
  localparam OWN = 8 / LANES;
  localparam SIDE = 56 / LANES;
  localparam [5:0] PAIR_LAST = PAIRS[5:0] - 6'd1;
  localparam [5:0] OWN_FIRST = OWN[5:0];
  localparam [5:0] SIDE_FIRST = SIDE[5:0];
  localparam [5:0] OWN_LAST = SIDE[5:0] - 6'd1;
  localparam [1:0] WR_BEATS = (LANES == 2) ? 2'd2 : 2'd1;
  localparam BAY_COUNT = BAY_CREDITS;
  localparam WR_COUNT = WR_CREDITS;
  localparam FLUSH_COUNT = FLUSH_CYCLES;
  localparam [6:0] BAY_FULL = BAY_COUNT[6:0];
  localparam [6:0] WR_FULL = WR_COUNT[6:0];
  localparam [3:0] FLUSH_LAST = FLUSH_COUNT[3:0];

  localparam [2:0] S_CONFIG = 3'd0;
  localparam [2:0] S_IDLE = 3'd1;
  localparam [2:0] S_LOAD = 3'd2;
  localparam [2:0] S_PRIME = 3'd3;
  localparam [2:0] S_WAIT = 3'd4;
  localparam [2:0] S_RUN = 3'd5;
  localparam [2:0] S_DRAIN = 3'd6;
  localparam [2:0] S_FLUSH = 3'd7;

  reg [2:0]  state;

  reg [5:0]  pair_index;
  reg [18:0] line_count;
  reg [12:0] in_y;
  reg [6:0]  in_k;
  reg        lane_on;
  reg [12:0] lane_y;
  reg [6:0]  lane_k;
  reg [18:0] lane_count;

  reg [6:0]  bay_credits;
  reg [6:0]  wr_credits;
  reg [3:0]  flush_count;

  reg [6:0]  last_stripe;
  reg [12:0] last_line;

  // position flags
  // The flags are registered from the positions to keep the compares off
  // the admission path. Positions move only at an admission, which is in an
  // odd cycle, so the flags have caught up by the next odd cycle.
  reg pair_first;
  reg pair_last;
  reg in_line_last;
  reg in_frame_last;
  reg lane_line_last;
  reg lane_frame_last;
  reg lines_to_lane;
  reg own_pair;
  reg side_pair;
  reg first_own;
  reg eol_pair;

  wire own_index = (pair_index >= OWN_FIRST) & (pair_index < SIDE_FIRST);
  wire side_index = (pair_index >= SIDE_FIRST);
  wire eol_index = (pair_index == OWN_LAST) | (pair_index == PAIR_LAST);

  always @(posedge clk) begin
    if (rst) begin
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      in_line_last <= 1'b0;
      in_frame_last <= 1'b0;
      lane_line_last <= 1'b0;
      lane_frame_last <= 1'b0;
      lines_to_lane <= 1'b0;
      own_pair <= 1'b0;
      side_pair <= 1'b0;
      first_own <= 1'b0;
      eol_pair <= 1'b0;
    end
    else begin
      pair_first <= (pair_index == 6'd0);
      pair_last <= (pair_index == PAIR_LAST);
      in_line_last <= (in_y == last_line);
      in_frame_last <= (in_y == last_line) & (in_k == last_stripe);
      lane_line_last <= (lane_y == last_line);
      lane_frame_last <= (lane_y == last_line) & (lane_k == last_stripe);
      lines_to_lane <= (line_count[4:0] == 5'd31) & (line_count[18:5] == 14'd0);
      own_pair <= lane_on & own_index;
      side_pair <= lane_on & side_index;
      first_own <= lane_on & (pair_index == OWN_FIRST) & (lane_count == 19'd0);
      eol_pair <= lane_on & (own_index | side_index) & eol_index;
    end
  end

  // credit check
  wire bay_ok = ~own_pair | (bay_credits >= 7'd2);
  wire wr_ok = ~(own_pair | side_pair) | (wr_credits >= {5'd0, WR_BEATS});
  wire odd_ok = ~pair_first | ~in_y[0] | odd_line_ready;

  // admission
  // The run and drain flags follow the state a cycle late. The state moves
  // into or out of them only at an admission or while waiting, so they are
  // current in every odd cycle in which a pair can be admitted.
  reg run_state;
  reg drain_state;

  always @(posedge clk) begin
    if (rst) begin
      run_state <= 1'b0;
      drain_state <= 1'b0;
    end
    else begin
      run_state <= (state == S_RUN);
      drain_state <= (state == S_DRAIN);
    end
  end

  wire run_go = run_state & pair_valid & bay_ok & wr_ok & odd_ok;
  wire drain_go = drain_state & bay_ok & wr_ok;
  wire go = phase & (run_go | drain_go);

  assign pair_take = phase & run_go;
  assign frame_due = (state == S_IDLE);

  wire [1:0] bay_used = (go & own_pair) ? 2'd2 : 2'd0;
  wire [1:0] wr_used = (go & (own_pair | side_pair)) ? WR_BEATS : 2'd0;
  wire credits_full = (bay_credits == BAY_FULL) & (wr_credits == WR_FULL);

  // phase
  always @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // Registered, because the APB side synchronizes this flag and the unit
  // clock gates take it as their enable.
  always @(posedge clk) begin
    if (rst)
      frame_active <= 1'b0;
    else
      frame_active <= (state != S_CONFIG) & (state != S_IDLE);
  end

  // A pulse in the flush's cycle FLUSH_CYCLES + 1, once per frame. The last
  // pair was admitted in the cycle before the flush began, so its second
  // beat has passed lane stage 0 by then, and the flush still waits for the
  // write credits of that beat, about 15 cycles more, before frame_active
  // falls.
  always @(posedge clk) begin
    if (rst)
      frame_done <= 1'b0;
    else
      frame_done <= (state == S_FLUSH) & (flush_count == FLUSH_LAST - 4'd1);
  end

  // frame control
  always @(posedge clk) begin
    if (rst) begin
      state <= S_CONFIG;
      cfg_load <= 1'b0;
      prime_req <= 1'b0;
      flush_count <= 4'd0;
    end
    else begin
      cfg_load <= 1'b0;
      prime_req <= 1'b0;
      case (state)
        S_CONFIG: begin
          if (~cfg_needed)
            state <= S_IDLE;
        end
        S_IDLE: begin
          if (sof_held) begin
            state <= S_LOAD;
            cfg_load <= cfg_pending;
          end
        end
        S_LOAD: begin
          state <= S_PRIME;
        end
        S_PRIME: begin
          state <= S_WAIT;
          prime_req <= 1'b1;
        end
        S_WAIT: begin
          if (primed & ~prime_req)
            state <= S_RUN;
        end
        S_RUN: begin
          if (go & pair_last & in_frame_last)
            state <= S_DRAIN;
        end
        S_DRAIN: begin
          if (go & pair_last & lane_frame_last)
            state <= S_FLUSH;
          flush_count <= 4'd0;
        end
        default: begin
          if (flush_count != FLUSH_LAST)
            flush_count <= flush_count + 4'd1;
          else if (credits_full & ~out_busy)
            state <= cfg_needed ? S_CONFIG : S_IDLE;
        end
      endcase
    end
  end

  // frame limits
  always @(posedge clk) begin
    if (rst) begin
      last_stripe <= 7'd0;
      last_line <= 13'd0;
    end
    else if (state == S_PRIME) begin
      last_stripe <= cfg_stripes - 7'd1;
      last_line <= {cfg_block_rows - 8'd1, 5'b11111};
    end
  end

  // next line positions
  // The line counters move once a line, at least 64 cycles apart, so their
  // increments are registered ahead of use.
  reg [18:0] line_count_plus;
  reg [12:0] in_y_plus;
  reg [6:0]  in_k_plus;
  reg [12:0] lane_y_plus;
  reg [6:0]  lane_k_plus;
  reg [18:0] lane_count_plus;

  always @(posedge clk) begin
    line_count_plus <= line_count + 19'd1;
    in_y_plus <= in_y + 13'd1;
    in_k_plus <= in_k + 7'd1;
    lane_y_plus <= lane_y + 13'd1;
    lane_k_plus <= lane_k + 7'd1;
    lane_count_plus <= lane_count + 19'd1;
  end

  // positions
  always @(posedge clk) begin
    if (rst | (state == S_PRIME)) begin
      pair_index <= 6'd0;
      line_count <= 19'd0;
      in_y <= 13'd0;
      in_k <= 7'd0;
      lane_on <= 1'b0;
      lane_y <= 13'd0;
      lane_k <= 7'd0;
      lane_count <= 19'd0;
    end
    else if (go) begin
      pair_index <= pair_last ? 6'd0 : pair_index + 6'd1;
      if (pair_last) begin
        line_count <= line_count_plus;
        if (run_state) begin
          in_y <= in_line_last ? 13'd0 : in_y_plus;
          if (in_line_last)
            in_k <= in_k_plus;
        end
        if (lines_to_lane)
          lane_on <= 1'b1;
        if (lane_on) begin
          lane_y <= lane_line_last ? 13'd0 : lane_y_plus;
          if (lane_line_last)
            lane_k <= lane_k_plus;
          lane_count <= lane_count_plus;
        end
      end
    end
  end

  // token
  always @(posedge clk) begin
    if (rst) begin
      tok_go <= 1'b0;
      tok_in <= 1'b0;
      tok_lane <= 1'b0;
      tok_own <= 1'b0;
      tok_side <= 1'b0;
      tok_lane_sof <= 1'b0;
      tok_lane_eol <= 1'b0;
    end
    else begin
      tok_go <= go;
      tok_in <= go & run_state;
      tok_lane <= go & lane_on;
      tok_own <= go & own_pair;
      tok_side <= go & side_pair;
      tok_lane_sof <= go & first_own;
      tok_lane_eol <= go & eol_pair;
    end
  end

  always @(posedge clk) begin
    if (go) begin
      tok_in_y <= in_y;
      tok_in_k <= in_k;
      tok_in_slot <= line_count[5:0];
      tok_lane_y <= lane_y;
      tok_lane_k <= lane_k;
      tok_lane_slot <= {~line_count[5], line_count[4:0]};
      tok_j <= pair_index;
    end
  end

  // progress for the prefetch
  always @(posedge clk) begin
    if (rst | (state == S_PRIME)) begin
      in_line <= 19'd0;
      in_begun <= 1'b0;
      lane_line <= 19'd0;
      lane_pair <= 6'd0;
      lane_begun <= 1'b0;
    end
    else if (go) begin
      if (run_state & pair_first) begin
        in_line <= line_count;
        in_begun <= 1'b1;
      end
      if (lane_on) begin
        lane_line <= lane_count;
        lane_pair <= pair_index;
        lane_begun <= 1'b1;
      end
    end
  end

  // output credits
  always @(posedge clk) begin
    if (rst) begin
      bay_credits <= BAY_FULL;
      wr_credits <= WR_FULL;
    end
    else begin
      bay_credits <= bay_credits + {6'd0, bay_credit} - {5'd0, bay_used};
      wr_credits <= wr_credits + {6'd0, wr_credit} - {5'd0, wr_used};
    end
  end

  // check the credit counters and the position flags
  always @(posedge clk) begin
    if (check_enable & go) begin
      assert (pair_last == (pair_index == PAIR_LAST));
      assert (own_pair == (lane_on & own_index));
      assert (eol_pair == (lane_on & (own_index | side_index) & eol_index));
      assert (in_frame_last == ((in_y == last_line) & (in_k == last_stripe)));
      assert (lane_frame_last == ((lane_y == last_line) & (lane_k == last_stripe)));
      assert (first_own == (lane_on & (pair_index == OWN_FIRST) & (lane_count == 19'd0)));
      assert (run_state == (state == S_RUN));
      assert (drain_state == (state == S_DRAIN));
      assert ((line_count_plus == line_count + 19'd1) & (lane_count_plus == lane_count + 19'd1));
      assert ((in_y_plus == in_y + 13'd1) & (lane_y_plus == lane_y + 13'd1));
      assert ((in_k_plus == in_k + 7'd1) & (lane_k_plus == lane_k + 7'd1));
    end
    if (check_enable) begin
      assert (bay_credits <= BAY_FULL);
      assert (wr_credits <= WR_FULL);
      assert (~(tok_go & phase));
    end
  end

endmodule
