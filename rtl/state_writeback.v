// State write stream

module state_writeback #(
  parameter LANES = 2,
  parameter DEPTH = 32
) (
  input  wire                  clk,
  input  wire                  rst,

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
  localparam GROUPS = 8;
  localparam GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [PW-1:0]    head;
  reg [PW-1:0]    tail;
  reg [PW:0]      count;

  reg [GROUPS-1:0] out_empty;
  reg [WIDTH-1:0]  out_entry;
  wire            out_valid = st_wr_valid;
  reg             spare_valid;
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
        if (rst) begin
          half_valid <= 1'b0;
          half_sof <= 1'b0;
          half_word <= 64'd0;
        end
        else if (in_valid) begin
          half_valid <= ~half_valid;
          half_sof <= in_sof;
          half_word <= in_words;
        end
      end

      assign push = in_valid & half_valid;
      assign push_entry = {in_eol, half_sof, in_words, half_word};
      assign packing = half_valid;
    end
  endgenerate

  // The buffer pops on registered state only. The spare register takes the
  // beat that the port could not, so st_wr_ready drives nothing but the
  // output register's select and one valid bit. The select is split into
  // groups, each with its own copy of the empty flag, to keep the port's
  // load small.
  wire              pop = (count != 0) & ~(out_valid & spare_valid);
  wire              taken = out_valid & st_wr_ready;
  wire [GROUPS-1:0] advance = out_empty | {GROUPS{st_wr_ready}};
  wire [WIDTH-1:0]  head_entry = entry[head];
  wire [WIDTH-1:0]  next_entry = spare_valid ? spare : head_entry;
  wire              next_valid = spare_valid | pop;

  assign busy = (count != 0) | out_valid | spare_valid | credit | packing;
  assign {st_wr_eol, st_wr_sof, st_wr_data} = out_entry;

  // store the beat
  integer i;

  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < DEPTH; i = i + 1)
        entry[i] <= {WIDTH{1'b0}};
    end
    else if (push)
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
    if (rst)
      st_wr_valid <= 1'b0;
    else if (advance[0])
      st_wr_valid <= next_valid;
  end

  genvar g;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      localparam LOW = g * GROUP_WIDTH;
      localparam HIGH = (LOW + GROUP_WIDTH > WIDTH) ? WIDTH - 1 : LOW + GROUP_WIDTH - 1;

      always @(posedge clk) begin
        if (rst) begin
          out_empty[g] <= 1'b1;
          out_entry[HIGH:LOW] <= {(HIGH - LOW + 1){1'b0}};
        end
        else if (advance[g]) begin
          out_empty[g] <= ~next_valid;
          out_entry[HIGH:LOW] <= next_entry[HIGH:LOW];
        end
      end
    end
  endgenerate

`ifndef SYNTHESIS
  // check the credits
  always @(posedge clk) begin
    if (~rst)
      assert (~(push & (count == FULL)));
  end
`endif

endmodule
