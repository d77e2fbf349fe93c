// Pixel input stream intake

module pix_intake #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst,

  input  wire                  pix_in_valid,
  output reg                   pix_in_ready,
  input  wire [LANES*12-1:0]   pix_in_data,
  input  wire                  pix_in_sof,
  input  wire                  pix_in_eol,

  input  wire [6:0]            cfg_stripes,
  input  wire [7:0]            cfg_block_rows,
  input  wire                  frame_due,

  output reg                   pair_valid,
  output reg                   pair_sof,
  output reg  [LANES*12-1:0]   pair_beat0,
  output reg  [LANES*12-1:0]   pair_beat1,
  input  wire                  pair_take,

  output reg                   marker_error
);

  localparam BW = LANES * 12;
  localparam BEATS = 128 / LANES;
  localparam [6:0] BEAT_LAST = BEATS[6:0] - 7'd1;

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
  reg          port_sof;
  reg [BW-1:0] port_data;

  reg [BW-1:0] fifo_data [0:3];
  reg [3:0]    fifo_sof;
  reg [1:0]    fifo_head;
  reg [1:0]    fifo_tail;
  reg [2:0]    fifo_count;

  reg          half_valid;
  reg          half_sof;
  reg [BW-1:0] half_beat;

  wire accept = pix_in_valid & pix_in_ready;

  // position of the offered beat
  wire beat_last = beat_is_last;
  wire beat_before_last = (beat == BEAT_LAST - 7'd1);
  wire frame_last = beat_is_last & line_is_last & stripe_is_last;
  wire seek_hit = accept & (mode == M_SEEK) & pix_in_sof;
  wire frame_beat = accept & (mode == M_FRAME);

  wire sof_wrong = frame_beat & pix_in_sof;
  wire eol_wrong = (seek_hit & pix_in_eol) | (frame_beat & (pix_in_eol != beat_last));

  // pairing
  wire head_valid = (fifo_count != 3'd0);
  wire pop = head_valid & (~half_valid | ~pair_valid);
  wire form = pop & half_valid;

  reg [1:0] mode_next;
  wire [2:0] count_next = fifo_count + {2'd0, port_valid} - {2'd0, pop};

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

  // mode and registered ready
  // A beat taken now reaches the buffer two cycles later, so ready leaves
  // room for two beats beyond the count.
  always @(posedge clk) begin
    if (rst) begin
      mode <= M_CLOSED;
      pix_in_ready <= 1'b0;
    end
    else begin
      mode <= mode_next;
      pix_in_ready <= (mode_next != M_CLOSED) & (count_next <= 3'd2);
    end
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
      beat <= beat_last ? 7'd0 : beat + 7'd1;
      beat_is_last <= beat_before_last;
      if (beat_last) begin
        line <= line_is_last ? 13'd0 : line + 13'd1;
        if (line_is_last)
          stripe <= stripe + 7'd1;
      end
    end
  end

  // flag a marker at the wrong position
  always @(posedge clk) begin
    if (rst)
      marker_error <= 1'b0;
    else
      marker_error <= sof_wrong | eol_wrong;
  end

  // register the port
  always @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_sof <= 1'b0;
      port_data <= {BW{1'b0}};
    end
    else begin
      port_valid <= seek_hit | frame_beat;
      port_sof <= seek_hit;
      port_data <= pix_in_data;
    end
  end

  // skid buffer
  integer i;

  always @(posedge clk) begin
    if (rst) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
      fifo_sof <= 4'd0;
    end
    else begin
      fifo_count <= count_next;
      if (port_valid) begin
        fifo_tail <= fifo_tail + 2'd1;
        fifo_sof[fifo_tail] <= port_sof;
      end
      if (pop)
        fifo_head <= fifo_head + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 4; i = i + 1)
        fifo_data[i] <= {BW{1'b0}};
    end
    else if (port_valid)
      fifo_data[fifo_tail] <= port_data;
  end

  // hold the first beat of a pair
  always @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_sof <= 1'b0;
    end
    else if (pop) begin
      half_valid <= ~half_valid;
      half_sof <= fifo_sof[fifo_head];
    end
  end

  always @(posedge clk) begin
    if (rst)
      half_beat <= {BW{1'b0}};
    else if (pop & ~half_valid)
      half_beat <= fifo_data[fifo_head];
  end

  // offer the pair
  always @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_sof <= 1'b0;
    end
    else if (form) begin
      pair_valid <= 1'b1;
      pair_sof <= half_sof;
    end
    else if (pair_take) begin
      pair_valid <= 1'b0;
      pair_sof <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pair_beat0 <= {BW{1'b0}};
      pair_beat1 <= {BW{1'b0}};
    end
    else if (form) begin
      pair_beat0 <= half_beat;
      pair_beat1 <= fifo_data[fifo_head];
    end
  end

`ifndef SYNTHESIS
  // check the handshake with the sequencer
  always @(posedge clk) begin
    if (~rst) begin
      assert (~(pair_take & ~pair_valid));
      assert (~(port_valid & (fifo_count == 3'd4)));
    end
  end
`endif

endmodule
