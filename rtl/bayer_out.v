// Bayer output stream

module bayer_out #(
  parameter LANES = 2,
  parameter DEPTH = 24
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  check_enable,
  input  wire                  port_open,

  input  wire                  in_valid,
  input  wire [LANES*12-1:0]   in_data,
  input  wire                  in_sof,
  input  wire                  in_eol,

  output reg                   bay_out_valid,
  input  wire                  bay_out_ready,
  output reg  [LANES*12-1:0]   bay_out_data,
  output reg                   bay_out_sof,
  output reg                   bay_out_eol,

  output reg                   credit,
  output wire                  busy
);

  localparam WIDTH = LANES * 12 + 2;
  localparam PW = $clog2(DEPTH);
  localparam FULL_INDEX = DEPTH;
  localparam [PW:0] FULL = FULL_INDEX[PW:0];
  localparam LAST_INDEX = DEPTH - 1;
  localparam [PW-1:0] LAST = LAST_INDEX[PW-1:0];

  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [PW-1:0]    head;
  reg [PW-1:0]    tail;
  reg [PW:0]      count;

  reg             spare_valid;
  reg             spare_full;
  reg             out_full;
  reg [WIDTH-1:0] spare;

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
  // prepared from registers, so bay_out_ready is only the select of one
  // two-way choice in front of each port register.
  wire             out_valid = bay_out_valid;
  wire             pop = (count != 0) & ~(out_valid & spare_valid);
  wire [WIDTH-1:0] next_entry = spare_full ? spare : head_entry;
  wire             next_valid = spare_valid | pop;
  wire [WIDTH-1:0] out_entry = {bay_out_eol, bay_out_sof, bay_out_data};
  wire [WIDTH-1:0] held_entry = out_full ? out_entry : next_entry;
  wire             held_valid = out_valid | next_valid;
  wire             held_spare = out_valid & (spare_valid | pop);

  assign busy = (count != 0) | out_valid | spare_valid | credit;

  // store the beat
  always @(posedge clk) begin
    if (in_valid)
      entry[tail] <= {in_eol, in_sof, in_data};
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
      if (in_valid)
        tail <= (tail == LAST) ? {PW{1'b0}} : tail + 1'b1;
      if (pop)
        head <= (head == LAST) ? {PW{1'b0}} : head + 1'b1;
      count <= count + {{PW{1'b0}}, in_valid} - {{PW{1'b0}}, pop};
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
      spare_valid <= bay_out_ready ? 1'b0 : held_spare;
      spare_full <= bay_out_ready ? 1'b0 : held_spare;
    end
  end

  always @(posedge clk) begin
    if (pop & out_valid & ~spare_valid)
      spare <= head_entry;
  end

  // port registers
  always @(posedge clk) begin
    if (rst) begin
      bay_out_valid <= 1'b0;
      out_full <= 1'b0;
    end
    else begin
      bay_out_valid <= (bay_out_ready ? next_valid : held_valid) & port_open;
      out_full <= bay_out_ready ? next_valid : held_valid;
    end
  end

  // The markers reset so that no control output is unknown after reset.
  // They also close with the port, because the gate opens at the second
  // edge of a reset, when the head entry can still be unknown.
  wire [WIDTH-1:0] port_entry = bay_out_ready ? next_entry : held_entry;

  always @(posedge clk) begin
    if (rst) begin
      bay_out_eol <= 1'b0;
      bay_out_sof <= 1'b0;
    end
    else begin
      bay_out_eol <= port_entry[WIDTH-1] & port_open;
      bay_out_sof <= port_entry[WIDTH-2] & port_open;
    end
  end

  always @(posedge clk) begin
    bay_out_data <= port_entry[WIDTH-3:0];
  end

  // check the credits and the copies
  always @(posedge clk) begin
    if (check_enable) begin
      assert ((spare_full == spare_valid) & (out_full == out_valid));
      assert (~(in_valid & (count == FULL)));
    end
  end

endmodule
