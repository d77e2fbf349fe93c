// State write stream

module state_writeback #(
  parameter LANES = 2,
  parameter DEPTH = 24
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  check_enable,
  input  wire                  port_open,

  input  wire                  in_valid,
  input  wire [LANES*64-1:0]   in_words,
  input  wire                  in_sof,
  input  wire                  in_eol,

  output reg                   st_wr_valid,
  input  wire                  st_wr_ready,
  output wire [127:0]          st_wr_data,
  output wire                  st_wr_sof,
  output wire                  st_wr_eol,

  output reg                   credit,
  output wire                  busy
);

  localparam WIDTH = 130;
  localparam PW = $clog2(DEPTH);
  localparam FULL_INDEX = DEPTH;
  localparam [PW:0] FULL = FULL_INDEX[PW:0];
  localparam LAST_INDEX = DEPTH - 1;
  localparam [PW-1:0] LAST = LAST_INDEX[PW-1:0];

  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [PW-1:0]    head;
  reg [PW-1:0]    tail;
  reg [PW:0]      count;

  reg [WIDTH-1:0] out_entry;
  reg             spare_valid;
  reg             spare_full;
  reg             out_full;
  reg [WIDTH-1:0] spare;

  wire             push;
  wire [WIDTH-1:0] push_entry;
  wire             packing;

  // pack two words a beat
  generate
    if (LANES == 2) begin : direct
      assign push = in_valid;
      assign push_entry = {in_eol, in_sof, in_words};
      assign packing = 1'b0;
    end
    else begin : pairing
      reg        half_valid;
      reg        half_sof;
      reg [63:0] half_word;

      always @(posedge clk) begin
        if (rst)
          half_valid <= 1'b0;
        else if (in_valid)
          half_valid <= ~half_valid;
      end

      always @(posedge clk) begin
        if (in_valid) begin
          half_sof <= in_sof;
          half_word <= in_words;
        end
      end

      assign push = in_valid & half_valid;
      assign push_entry = {in_eol, half_sof, in_words, half_word};
      assign packing = half_valid;
    end
  endgenerate

  // select the head entry
  // The pointer is decoded against each entry, so that no read index can
  // pass the end of a buffer whose depth is not a power of two.
  reg [WIDTH-1:0] head_entry;

  integer index;

  always @(*) begin
    head_entry = {WIDTH{1'b0}};
    for (index = 0; index < DEPTH; index = index + 1)
      head_entry = head_entry | (entry[index] & {WIDTH{head == index}});
  end

  // The buffer pops on registered state only, and the spare register takes
  // the beat that the port did not. Both outcomes of the port's ready are
  // prepared from registers, so st_wr_ready is only the select of one
  // two-way choice in front of each port register.
  wire             out_valid = st_wr_valid;
  wire             pop = (count != 0) & ~(out_valid & spare_valid);
  wire [WIDTH-1:0] next_entry = spare_full ? spare : head_entry;
  wire             next_valid = spare_valid | pop;
  wire [WIDTH-1:0] held_entry = out_full ? out_entry : next_entry;
  wire             held_valid = out_valid | next_valid;
  wire             held_spare = out_valid & (spare_valid | pop);

  assign busy = (count != 0) | out_valid | spare_valid | credit | packing;
  assign {st_wr_eol, st_wr_sof, st_wr_data} = out_entry;

  // store the beat
  always @(posedge clk) begin
    if (push)
      entry[tail] <= push_entry;
  end

  // pointers
  always @(posedge clk) begin
    if (rst) begin
      head <= {PW{1'b0}};
      tail <= {PW{1'b0}};
      count <= {(PW + 1){1'b0}};
      credit <= 1'b0;
    end
    else begin
      if (push)
        tail <= (tail == LAST) ? {PW{1'b0}} : tail + 1'b1;
      if (pop)
        head <= (head == LAST) ? {PW{1'b0}} : head + 1'b1;
      count <= count + {{PW{1'b0}}, push} - {{PW{1'b0}}, pop};
      credit <= pop;
    end
  end

  // spare register
  // spare_full and out_full copy the two valid bits for the data selects,
  // so that the valid bits themselves drive only the control and the port.
  always @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      spare_full <= 1'b0;
    end
    else begin
      spare_valid <= st_wr_ready ? 1'b0 : held_spare;
      spare_full <= st_wr_ready ? 1'b0 : held_spare;
    end
  end

  always @(posedge clk) begin
    if (pop & out_valid & ~spare_valid)
      spare <= head_entry;
  end

  // port registers
  always @(posedge clk) begin
    if (rst) begin
      st_wr_valid <= 1'b0;
      out_full <= 1'b0;
    end
    else begin
      st_wr_valid <= (st_wr_ready ? next_valid : held_valid) & port_open;
      out_full <= st_wr_ready ? next_valid : held_valid;
    end
  end

  // The markers reset so that no control output is unknown after reset.
  // They also close with the port, because the gate opens at the second
  // edge of a reset, when the head entry can still be unknown.
  wire [WIDTH-1:0] port_entry = st_wr_ready ? next_entry : held_entry;

  always @(posedge clk) begin
    if (rst)
      out_entry[WIDTH-1:WIDTH-2] <= 2'b00;
    else
      out_entry[WIDTH-1:WIDTH-2] <= port_entry[WIDTH-1:WIDTH-2] & {2{port_open}};
  end

  always @(posedge clk) begin
    out_entry[WIDTH-3:0] <= port_entry[WIDTH-3:0];
  end

  // check the credits and the copies
  always @(posedge clk) begin
    if (check_enable) begin
      assert ((spare_full == spare_valid) & (out_full == out_valid));
      assert (~(push & (count == FULL)));
    end
  end

endmodule
