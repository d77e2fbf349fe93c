// Raw line buffer

module line_buffer #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire                  check_enable,

  input  wire                  pair_take,
  input  wire [LANES*12-1:0]   pair_beat0,
  input  wire [LANES*12-1:0]   pair_beat1,

  input  wire                  tok_go,
  input  wire                  tok_in,
  input  wire [5:0]            tok_in_slot,
  input  wire                  tok_lane,
  input  wire [5:0]            tok_lane_slot,
  input  wire [5:0]            tok_j,

  output reg  [LANES*12-1:0]   lane_raw,

  output reg                   bin_valid,
  output reg  [LANES*12-1:0]   bin_beat0,
  output reg  [LANES*12-1:0]   bin_beat1,
  output reg  [LANES*12-1:0]   bin_above0,
  output reg  [LANES*12-1:0]   bin_above1
);

  localparam BW = LANES * 12;

  // Two beats of a pair must fit one 32-bit word at LANES = 1 and one word
  // each at LANES = 2, so stop for any other value.
  generate
    if (LANES != 1 && LANES != 2) begin : lanes_check
      line_buffer_lanes_must_be_1_or_2 u_lanes_check ();
    end
  endgenerate

  genvar m;

  reg [BW-1:0] in_beat0;
  reg [BW-1:0] in_beat1;

  // slots and words of the token
  wire [4:0] lane_slot = tok_lane_slot[4:0];
  wire [4:0] in_slot = tok_in_slot[4:0];
  wire [4:0] above_slot = in_slot - 5'd1;
  wire [4:0] word_pair = (LANES == 2) ? tok_j[4:0] : tok_j[5:1];

  reg          s0_lane;
  reg          s0_above;
  reg          s0_write;
  reg [1:0]    s0_lane_p;
  reg [1:0]    s0_above_p;
  reg [1:0]    s0_write_p;
  reg [7:0]    s0_lane_word;
  reg [7:0]    s0_above_word;
  reg [7:0]    s0_write_word;
  reg          s0_odd;
  reg [BW-1:0] s0_beat0;
  reg [BW-1:0] s0_beat1;

  reg          s1_lane;
  reg          s1_above;
  reg          s1_write;
  reg [1:0]    s1_lane_p;
  reg [1:0]    s1_above_p;
  reg [1:0]    s1_write_p;
  reg [7:0]    s1_write_word;
  reg          s1_odd;
  reg [BW-1:0] s1_beat0;
  reg [BW-1:0] s1_beat1;

  reg          s2_lane;
  reg          s2_above;
  reg [1:0]    s2_lane_p;
  reg [1:0]    s2_above_p;
  reg          s2_odd;
  reg [BW-1:0] s2_beat0;
  reg [BW-1:0] s2_beat1;

  reg          s3_lane;
  reg [BW-1:0] s3_raw0;
  reg [BW-1:0] s3_raw1;
  reg          s4_lane;
  reg [BW-1:0] s4_raw0;
  reg [BW-1:0] s4_raw1;
  reg [BW-1:0] raw_hold;

  reg [7:0]    sram_ce;
  reg [7:0]    sram_we;
  reg [7:0]    sram_addr [0:7];
  reg [31:0]   sram_wdata_even;
  reg [31:0]   sram_wdata_odd;
  wire [31:0]  sram_rdata [0:7];

  wire [7:0]   lane_hit;
  wire [7:0]   above_hit;
  wire [7:0]   write_hit;

  // take the input pair with the token
  always @(posedge clk) begin
    if (pair_take) begin
      in_beat0 <= pair_beat0;
      in_beat1 <= pair_beat1;
    end
  end

  // edge 0: decode the token
  always @(posedge clk) begin
    if (rst) begin
      s0_lane <= 1'b0;
      s0_above <= 1'b0;
      s0_write <= 1'b0;
    end
    else begin
      s0_lane <= tok_go & tok_lane;
      s0_above <= tok_go & tok_in & in_slot[0];
      s0_write <= tok_go & tok_in;
    end
  end

  always @(posedge clk) begin
    s0_lane_p <= lane_slot[1:0];
    s0_above_p <= above_slot[1:0];
    s0_write_p <= in_slot[1:0];
    s0_lane_word <= {lane_slot[4:2], word_pair};
    s0_above_word <= {above_slot[4:2], word_pair};
    s0_write_word <= {in_slot[4:2], word_pair};
    s0_odd <= tok_j[0];
    s0_beat0 <= in_beat0;
    s0_beat1 <= in_beat1;
  end

  // macros addressed by each access
  generate
    for (m = 0; m < 8; m = m + 1) begin : hits
      localparam integer PAIR_INDEX = m / 2;
      localparam integer ODD_INDEX = m % 2;
      localparam [1:0] PAIR = PAIR_INDEX[1:0];
      localparam [0:0] ODD = ODD_INDEX[0:0];
      if (LANES == 2) begin : pair_words
        assign lane_hit[m] = s0_lane & (s0_lane_p == PAIR);
        assign above_hit[m] = s0_above & (s0_above_p == PAIR);
        assign write_hit[m] = s1_write & (s1_write_p == PAIR);
      end
      else begin : single_words
        assign lane_hit[m] = s0_lane & (s0_lane_p == PAIR) & (s0_odd == ODD);
        assign above_hit[m] = s0_above & (s0_above_p == PAIR) & (s0_odd == ODD);
        assign write_hit[m] = s1_write & (s1_write_p == PAIR) & (s1_odd == ODD);
      end
    end
  endgenerate

  // edge 1: read pins, carry the write
  always @(posedge clk) begin
    if (rst) begin
      s1_lane <= 1'b0;
      s1_above <= 1'b0;
      s1_write <= 1'b0;
    end
    else begin
      s1_lane <= s0_lane;
      s1_above <= s0_above;
      s1_write <= s0_write;
    end
  end

  always @(posedge clk) begin
    s1_lane_p <= s0_lane_p;
    s1_above_p <= s0_above_p;
    s1_write_p <= s0_write_p;
    s1_write_word <= s0_write_word;
    s1_odd <= s0_odd;
    s1_beat0 <= s0_beat0;
    s1_beat1 <= s0_beat1;
  end

  // Read pins load at edge 1 and write pins at edge 2, so a macro samples
  // reads on even-ending edges and writes on odd-ending ones. The lane line
  // and the input line share words, and this order reads before writing.
  integer i;

  always @(posedge clk) begin
    if (rst) begin
      sram_ce <= 8'd0;
      sram_we <= 8'd0;
    end
    else begin
      sram_ce <= lane_hit | above_hit | write_hit;
      sram_we <= write_hit;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (lane_hit[i])
        sram_addr[i] <= s0_lane_word;
      else if (above_hit[i])
        sram_addr[i] <= s0_above_word;
      else if (write_hit[i])
        sram_addr[i] <= s1_write_word;
    end
  end

  wire [31:0] write_word_even;
  wire [31:0] write_word_odd;

  generate
    if (LANES == 2) begin : pair_write
      assign write_word_even = {{(32 - BW){1'b0}}, s1_beat0};
      assign write_word_odd = {{(32 - BW){1'b0}}, s1_beat1};
    end
    else if (LANES == 1) begin : single_write
      assign write_word_even = {{(32 - 2 * BW){1'b0}}, s1_beat1, s1_beat0};
      assign write_word_odd = write_word_even;
    end
  endgenerate

  always @(posedge clk) begin
    if (s1_write) begin
      sram_wdata_even <= write_word_even;
      sram_wdata_odd <= write_word_odd;
    end
  end

  // macros
  generate
    for (m = 0; m < 8; m = m + 1) begin : macro
      sram_256x32 u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (sram_ce[m]),
        .we          (sram_we[m]),
        .addr        (sram_addr[m]),
        .wdata       ((m % 2 == 1) ? sram_wdata_odd : sram_wdata_even),
        .rdata       (sram_rdata[m])
      );
    end
  endgenerate

  // edge 2: the macros read
  always @(posedge clk) begin
    if (rst) begin
      s2_lane <= 1'b0;
      s2_above <= 1'b0;
    end
    else begin
      s2_lane <= s1_lane;
      s2_above <= s1_above;
    end
  end

  always @(posedge clk) begin
    s2_lane_p <= s1_lane_p;
    s2_above_p <= s1_above_p;
    s2_odd <= s1_odd;
    s2_beat0 <= s1_beat0;
    s2_beat1 <= s1_beat1;
  end

  // select the macro pair of each read
  wire [31:0] lane_word0 = sram_rdata[{s2_lane_p, 1'b0}];
  wire [31:0] lane_word1 = sram_rdata[{s2_lane_p, 1'b1}];
  wire [31:0] above_word0 = sram_rdata[{s2_above_p, 1'b0}];
  wire [31:0] above_word1 = sram_rdata[{s2_above_p, 1'b1}];
  wire [BW-1:0] lane_beat0;
  wire [BW-1:0] lane_beat1;
  wire [BW-1:0] above_beat0;
  wire [BW-1:0] above_beat1;

  generate
    if (LANES == 2) begin : pair_beats
      assign lane_beat0 = lane_word0[BW-1:0];
      assign lane_beat1 = lane_word1[BW-1:0];
      assign above_beat0 = above_word0[BW-1:0];
      assign above_beat1 = above_word1[BW-1:0];
    end
    else if (LANES == 1) begin : single_beats
      wire [31:0] lane_single = s2_odd ? lane_word1 : lane_word0;
      wire [31:0] above_single = s2_odd ? above_word1 : above_word0;
      assign lane_beat0 = lane_single[BW-1:0];
      assign lane_beat1 = lane_single[2*BW-1:BW];
      assign above_beat0 = above_single[BW-1:0];
      assign above_beat1 = above_single[2*BW-1:BW];
    end
  endgenerate

  // edge 3: read data
  always @(posedge clk) begin
    if (rst) begin
      s3_lane <= 1'b0;
      bin_valid <= 1'b0;
    end
    else begin
      s3_lane <= s2_lane;
      bin_valid <= s2_above;
    end
  end

  always @(posedge clk) begin
    if (s2_lane) begin
      s3_raw0 <= lane_beat0;
      s3_raw1 <= lane_beat1;
    end
    if (s2_above) begin
      bin_beat0 <= s2_beat0;
      bin_beat1 <= s2_beat1;
      bin_above0 <= above_beat0;
      bin_above1 <= above_beat1;
    end
  end

  // edges 4 to 6: serialize the lane pair
  always @(posedge clk) begin
    if (rst)
      s4_lane <= 1'b0;
    else
      s4_lane <= s3_lane;
  end

  always @(posedge clk) begin
    s4_raw0 <= s3_raw0;
    s4_raw1 <= s3_raw1;
    raw_hold <= s4_raw1;
    lane_raw <= s4_lane ? s4_raw0 : raw_hold;
  end

  // check one access for each macro and cycle
  always @(posedge clk) begin
    if (check_enable) begin
      assert ((lane_hit & above_hit) == 8'd0);
      assert (((lane_hit | above_hit) & write_hit) == 8'd0);
    end
  end

endmodule
