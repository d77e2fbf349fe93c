// Pixel input stream intake

module pix_intake #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  check_enable,
  input  wire                  port_open,

  input  wire                  pix_in_valid,
  output reg                   pix_in_ready,
  input  wire [LANES*12-1:0]   pix_in_data,
  input  wire                  pix_in_sof,
  input  wire                  pix_in_eol,

  input  wire [6:0]            cfg_stripes,
  input  wire [7:0]            cfg_block_rows,
  input  wire                  frame_due,

  output reg                   pair_valid,
  output wire                  sof_held,
  output reg  [LANES*12-1:0]   pair_beat0,
  output reg  [LANES*12-1:0]   pair_beat1,
  input  wire                  pair_take,

  output reg                   marker_error,
  output reg                   sof_taken
);

  localparam BW = LANES * 12;
  localparam BEATS = 128 / LANES;
  localparam [6:0] BEAT_BEFORE_LAST = BEATS[6:0] - 7'd2;

  localparam [1:0] M_CLOSED = 2'd0;
  localparam [1:0] M_SEEK = 2'd1;
  localparam [1:0] M_FRAME = 2'd2;

  reg [1:0]    mode;

  reg [6:0]    beat;
  reg [12:0]   line;
  reg [6:0]    stripe;
  reg [12:0]   last_line;
  reg [6:0]    last_stripe;
  reg          beat_is_last;
  reg          line_is_last;
  reg          stripe_is_last;

  reg          port_valid;
  reg          port_ready;
  reg          port_sof;
  reg          port_eol;
  reg [BW-1:0] port_data;

  reg [BW-1:0] fifo_data [0:3];
  reg [3:0]    fifo_sof;
  reg [1:0]    fifo_head;
  reg [1:0]    fifo_tail;
  reg [2:0]    fifo_count;

  reg          half_valid;
  reg          half_sof;
  reg [BW-1:0] half_beat;

  // register the port
  // Every input lands in a register with no logic in front of it. A beat
  // counts as taken when the copy of ready from the same edge was 1.
  always @(posedge clk) begin
    port_valid <= pix_in_valid;
    port_sof <= pix_in_sof;
    port_eol <= pix_in_eol;
    port_data <= pix_in_data;
  end

  always @(posedge clk) begin
    if (rst)
      port_ready <= 1'b0;
    else
      port_ready <= pix_in_ready;
  end

  wire taken = port_valid & port_ready;

  // position of the taken beat
  wire frame_last = beat_is_last & line_is_last & stripe_is_last;
  wire frame_before_last = (beat == BEAT_BEFORE_LAST) & line_is_last & stripe_is_last;
  wire seek_hit = taken & (mode == M_SEEK) & port_sof;
  wire frame_beat = taken & (mode == M_FRAME);
  wire push = seek_hit | frame_beat;

  wire sof_wrong = frame_beat & port_sof;
  wire eol_wrong = (seek_hit & port_eol) | (frame_beat & (port_eol != beat_is_last));

  // pairing
  wire head_valid = (fifo_count != 3'd0);
  wire pop = head_valid & (~half_valid | ~pair_valid);
  wire form = pop & half_valid;

  reg [1:0] mode_next;
  wire [2:0] count_next = fifo_count + {2'd0, push} - {2'd0, pop};

  // room for two beats beyond the count, without waiting for count_next
  wire count_up = push & ~pop;
  wire count_down = pop & ~push;
  wire room = count_up ? (fifo_count <= 3'd1) : (count_down ? (fifo_count <= 3'd3) : (fifo_count <= 3'd2));

  always @(*) begin
    mode_next = mode;
    case (mode)
      M_CLOSED: begin
        if (frame_due)
          mode_next = M_SEEK;
      end
      M_SEEK: begin
        if (seek_hit)
          mode_next = M_FRAME;
      end
      default: begin
        if (frame_beat & frame_last)
          mode_next = M_CLOSED;
      end
    endcase
  end

  // ready for the next cycle
  // While a frame is awaited, ready rises only for a beat that was seen
  // offered and not taken, and falls at once after each take, so it stays
  // low while nothing is offered. In a frame, a beat taken now reaches the
  // buffer two edges later, so ready leaves room for two beats beyond the
  // count. Ready also falls whenever the next beat taken could be the
  // frame's last, and rises again if it was not taken, so that no beat of
  // the next frame enters early.
  wire next_is_last = taken ? frame_before_last : frame_last;
  wire seek_ready = port_valid & ~port_ready & ~pix_in_ready;
  wire frame_ready = room & ~(pix_in_ready & (mode == M_FRAME) & next_is_last);

  reg ready_next;

  always @(*) begin
    case (mode_next)
      M_SEEK: ready_next = seek_ready;
      M_FRAME: ready_next = frame_ready;
      default: ready_next = 1'b0;
    endcase
  end

  // mode and ready
  // port_open is the port's own copy of the core reset. It is 0 from the
  // first edge after the reset pin falls, before the main reset acts.
  always @(posedge clk) begin
    if (rst)
      mode <= M_CLOSED;
    else
      mode <= mode_next;
  end

  always @(posedge clk) begin
    if (rst)
      pix_in_ready <= 1'b0;
    else
      pix_in_ready <= ready_next & port_open;
  end

  // frame limits
  // The line and stripe flags lag their counters by a cycle, which is safe
  // because a line holds at least 64 beats.
  always @(posedge clk) begin
    if (rst) begin
      last_line <= 13'd0;
      last_stripe <= 7'd0;
      line_is_last <= 1'b0;
      stripe_is_last <= 1'b0;
    end
    else begin
      last_line <= {cfg_block_rows - 8'd1, 5'b11111};
      last_stripe <= cfg_stripes - 7'd1;
      line_is_last <= (line == last_line);
      stripe_is_last <= (stripe == last_stripe);
    end
  end

  // count beats by position
  always @(posedge clk) begin
    if (rst | seek_hit) begin
      beat <= {6'd0, seek_hit};
      beat_is_last <= 1'b0;
      line <= 13'd0;
      stripe <= 7'd0;
    end
    else if (frame_beat) begin
      beat <= beat_is_last ? 7'd0 : beat + 7'd1;
      beat_is_last <= (beat == BEAT_BEFORE_LAST);
      if (beat_is_last) begin
        line <= line_is_last ? 13'd0 : line + 13'd1;
        if (line_is_last)
          stripe <= stripe + 7'd1;
      end
    end
  end

  // flag a marker at the wrong position
  // sof_taken marks the cycle in which the flag of the frame's first beat
  // comes out, so that the flags from there on belong to the new frame.
  always @(posedge clk) begin
    if (rst) begin
      marker_error <= 1'b0;
      sof_taken <= 1'b0;
    end
    else begin
      marker_error <= sof_wrong | eol_wrong;
      sof_taken <= seek_hit;
    end
  end

  // skid buffer
  always @(posedge clk) begin
    if (rst) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
    end
    else begin
      fifo_count <= count_next;
      if (push)
        fifo_tail <= fifo_tail + 2'd1;
      if (pop)
        fifo_head <= fifo_head + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_tail] <= port_data;
      fifo_sof[fifo_tail] <= seek_hit;
    end
  end

  // hold the first beat of a pair
  always @(posedge clk) begin
    if (rst)
      half_valid <= 1'b0;
    else if (pop)
      half_valid <= ~half_valid;
  end

  always @(posedge clk) begin
    if (pop & ~half_valid) begin
      half_sof <= fifo_sof[fifo_head];
      half_beat <= fifo_data[fifo_head];
    end
  end

  // offer the pair
  always @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else if (form)
      pair_valid <= 1'b1;
    else if (pair_take)
      pair_valid <= 1'b0;
  end

  // A frame may start once its sof beat is held, without its partner.
  assign sof_held = half_valid & half_sof;

  always @(posedge clk) begin
    if (form) begin
      pair_beat0 <= half_beat;
      pair_beat1 <= fifo_data[fifo_head];
    end
  end

  // check the handshake with the sequencer
  always @(posedge clk) begin
    if (check_enable) begin
      assert (~(pair_take & ~pair_valid));
      assert (~(push & (fifo_count == 3'd4)));
    end
  end

endmodule
