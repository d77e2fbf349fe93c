// Bayer output stream

module bayer_out #(
  parameter LANES = 2,
  parameter DEPTH = 32
) (
  input  wire                  clk,
  input  wire                  rst,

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

  reg             out_empty;
  wire            out_valid = bay_out_valid;
  reg             spare_valid;
  reg [WIDTH-1:0] spare;

  // The buffer pops on registered state only. The spare register takes the
  // beat that the port could not, so bay_out_ready drives nothing but the
  // output register's select and one valid bit.
  wire             pop = (count != 0) & ~(out_valid & spare_valid);
  wire             taken = out_valid & bay_out_ready;
  wire             advance = out_empty | bay_out_ready;
  wire [WIDTH-1:0] head_entry = entry[head];
  wire [WIDTH-1:0] next_entry = spare_valid ? spare : head_entry;
  wire             next_valid = spare_valid | pop;

  assign busy = (count != 0) | out_valid | spare_valid | credit;

  // store the beat
  integer i;

  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < DEPTH; i = i + 1)
        entry[i] <= {WIDTH{1'b0}};
    end
    else if (in_valid)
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
  always @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      spare <= {WIDTH{1'b0}};
    end
    else begin
      spare_valid <= out_valid & ~taken & (spare_valid | pop);
      if (pop & out_valid & ~spare_valid)
        spare <= head_entry;
    end
  end

  // output register
  always @(posedge clk) begin
    if (rst) begin
      bay_out_valid <= 1'b0;
      out_empty <= 1'b1;
      bay_out_data <= {(LANES * 12){1'b0}};
      bay_out_sof <= 1'b0;
      bay_out_eol <= 1'b0;
    end
    else if (advance) begin
      bay_out_valid <= next_valid;
      out_empty <= ~next_valid;
      {bay_out_eol, bay_out_sof, bay_out_data} <= next_entry;
    end
  end

`ifndef SYNTHESIS
  // check the credits
  always @(posedge clk) begin
    if (~rst)
      assert (~(in_valid & (count == FULL)));
  end
`endif

endmodule
