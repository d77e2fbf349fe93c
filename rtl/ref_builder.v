// Binned reference builder

module ref_builder (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire          check_enable,
  input  wire          phase,

  input  wire          tap_valid,
  input  wire [255:0]  tap_data,
  input  wire [5:0]    tap_slot,
  input  wire [4:0]    tap_group,

  input  wire [1:0]    cfg_cfa_x,
  input  wire [1:0]    cfg_cfa_y,
  input  wire [7:0]    cfg_wr,
  input  wire [7:0]    cfg_wg,
  input  wire [7:0]    cfg_wb,

  input  wire [3:0]    rd_en,
  input  wire [31:0]   rd_addr,
  output wire [127:0]  rd_data,

  output reg  [9:0]    rows_done,
  output reg  [4:0]    row_words
);

  genvar m;
  integer i;

  // Register the reset next to the unit, so that its net starts at a local
  // flop and never sets the period. The unit leaves reset one cycle late.
  reg reset;

  always @(posedge clk)
    reset <= rst;

  // W sites of this line
  wire diagonal = cfg_cfa_x[0] ^ cfg_cfa_y[0];
  wire site = diagonal ^ tap_slot[0];

  wire [63:0] state_even = site ? tap_data[127:64] : tap_data[63:0];
  wire [63:0] state_odd = site ? tap_data[255:192] : tap_data[191:128];

  // stage 1: W-site words
  reg          s1_valid;
  reg          s1_odd_line;
  reg [4:0]    s1_row;
  reg [4:0]    s1_group;
  reg [47:0]   s1_rgb_even;
  reg [47:0]   s1_rgb_odd;

  always @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= tap_valid;
  end

  always @(posedge clk) begin
    if (tap_valid) begin
      s1_odd_line <= tap_slot[0];
      s1_row <= tap_slot[5:1];
      s1_group <= tap_group;
      s1_rgb_even <= state_even[47:0];
      s1_rgb_odd <= state_odd[47:0];
    end
  end

  // Taps come at most every other cycle, so one set of multipliers takes
  // the even site's word in the first cycle and the odd site's in the next.
  reg          s2_valid;
  reg          s3_valid;
  reg          s4_valid;
  reg          s2_odd_line;
  reg          s3_odd_line;
  reg          s4_odd_line;
  reg [4:0]    s2_row;
  reg [4:0]    s3_row;
  reg [4:0]    s4_row;
  reg [4:0]    s2_group;
  reg [4:0]    s3_group;
  reg [4:0]    s4_group;

  always @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always @(posedge clk) begin
    s2_odd_line <= s1_odd_line;
    s3_odd_line <= s2_odd_line;
    s4_odd_line <= s3_odd_line;
    s2_row <= s1_row;
    s3_row <= s2_row;
    s4_row <= s3_row;
    s2_group <= s1_group;
    s3_group <= s2_group;
    s4_group <= s3_group;
  end

  // weighted channels, even site then odd site
  wire [47:0] rgb = s2_valid ? s1_rgb_odd : s1_rgb_even;

  reg [23:0] red;
  reg [23:0] green;
  reg [23:0] blue;

  always @(posedge clk) begin
    red <= rgb[15:0] * cfg_wr;
    green <= rgb[31:16] * cfg_wg;
    blue <= rgb[47:32] * cfg_wb;
  end

  // west12 = min(sat16(sum >> 8) >> 4, 4095) = min(sum >> 12, 4095)
  wire [25:0] weighted = {2'b00, red} + {2'b00, green} + {2'b00, blue};
  wire [11:0] west = (weighted[25:24] != 2'b00) ? 12'hfff : weighted[23:12];

  reg [11:0] hold [0:63];
  reg [11:0] west_even;
  reg [11:0] west_odd;
  reg [11:0] hold_even;
  reg [11:0] hold_odd;

  always @(posedge clk) begin
    if (s2_valid) begin
      west_even <= west;
      hold_even <= hold[{s2_group, 1'b0}];
      hold_odd <= hold[{s2_group, 1'b1}];
    end
    if (s3_valid)
      west_odd <= west;
  end

  // keep the even line, or form the binned word of the odd line
  always @(posedge clk) begin
    if (s4_valid & ~s4_odd_line) begin
      hold[{s4_group, 1'b0}] <= west_even;
      hold[{s4_group, 1'b1}] <= west_odd;
    end
  end

  reg        write_now;
  reg [1:0]  write_macro;
  reg [7:0]  write_addr;
  reg [31:0] write_data;

  always @(posedge clk) begin
    if (reset)
      write_now <= 1'b0;
    else
      write_now <= s4_valid & s4_odd_line;
  end

  always @(posedge clk) begin
    write_macro <= s4_row[1:0];
    write_addr <= {s4_row[4:2], s4_group};
    write_data <= {3'b000, {1'b0, hold_odd} + {1'b0, west_odd}, 3'b000, {1'b0, hold_even} + {1'b0, west_even}};
  end

  // Macro inputs are loaded every edge: a write for the odd cycle that
  // follows an even one, and the matcher's read for the even cycle that
  // follows an odd one. No macro can see two accesses in one cycle.
  reg [3:0]  sram_ce;
  reg [3:0]  sram_we;
  reg [7:0]  sram_addr [0:3];
  reg [31:0] sram_wdata;

  always @(posedge clk) begin
    if (reset) begin
      sram_ce <= 4'd0;
      sram_we <= 4'd0;
    end
    else if (phase) begin
      sram_ce <= rd_en;
      sram_we <= 4'd0;
    end
    else begin
      for (i = 0; i < 4; i = i + 1) begin
        sram_ce[i] <= write_now & (write_macro == i[1:0]);
        sram_we[i] <= write_now & (write_macro == i[1:0]);
      end
    end
  end

  always @(posedge clk) begin
    if (phase) begin
      for (i = 0; i < 4; i = i + 1)
        if (rd_en[i])
          sram_addr[i] <= rd_addr[8*i +: 8];
    end
    else begin
      for (i = 0; i < 4; i = i + 1)
        if (write_now & (write_macro == i[1:0]))
          sram_addr[i] <= write_addr;
      if (write_now)
        sram_wdata <= write_data;
    end
  end

  generate
    for (m = 0; m < 4; m = m + 1) begin : macro
      sram_256x32 u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (sram_ce[m]),
        .we          (sram_we[m]),
        .addr        (sram_addr[m]),
        .wdata       (sram_wdata),
        .rdata       (rd_data[32*m +: 32])
      );
    end
  endgenerate

  // count words and rows once they are in the macro
  reg       commit;
  reg [4:0] commit_group;

  always @(posedge clk) begin
    commit_group <= write_addr[4:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      commit <= 1'b0;
      rows_done <= 10'd0;
      row_words <= 5'd0;
    end
    else begin
      commit <= write_now & ~phase;
      if (commit) begin
        row_words <= commit_group + 5'd1;
        if (commit_group == 5'd31)
          rows_done <= rows_done + 10'd1;
      end
    end
  end

  // check the slot of every access and the order of the words
  always @(posedge clk) begin
    if (check_enable & ~reset) begin
      if (tap_valid)
        assert (phase == 1'b1);
      if (rd_en != 4'd0)
        assert (phase == 1'b1);
      for (i = 0; i < 4; i = i + 1) begin
        if (sram_ce[i] & sram_we[i])
          assert (phase == 1'b1);
        if (sram_ce[i] & ~sram_we[i])
          assert (phase == 1'b0);
      end
      if (write_now)
        assert (phase == 1'b0);
      if (write_now)
        assert (write_addr[4:0] == row_words);
    end
  end

endmodule
