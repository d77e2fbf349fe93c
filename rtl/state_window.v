// State window banks

module state_window (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         check_enable,
  input  wire         phase,

  input  wire [7:0]   rd_valid,
  input  wire [15:0]  rd_macro,
  input  wire [63:0]  rd_word,

  input  wire         wr_valid,
  input  wire [5:0]   wr_slot,
  input  wire [4:0]   wr_group,
  input  wire [255:0] wr_data,

  output wire [511:0] bank_rdata
);

  genvar b;
  genvar m;

  // local reset
  // The copy starts the reset tree inside the unit, so the long net from the
  // synchronizer ends at one flop.
  reg reset_local;

  always @(posedge clk) begin
    reset_local <= rst;
  end

  generate
    for (b = 0; b < 8; b = b + 1) begin : bank

      reg        rd_station_valid;
      reg [3:0]  rd_station_ce;
      reg [7:0]  rd_station_word;
      reg        wr_station_valid;
      reg [3:0]  wr_station_ce;
      reg [7:0]  wr_station_word;
      reg [63:0] wr_station_data;
      reg [3:0]  rd_taken;
      reg        rd_done;
      reg [63:0] rdata_q;

      localparam [0:0] HALF = (b >= 4);

      wire        wr_hit = wr_valid & (wr_group[0] == HALF);
      wire [1:0]  rd_macro_bank = rd_macro[2 * b +: 2];
      wire [3:0]  macro_ce;
      wire [7:0]  macro_addr;
      wire [255:0] macro_rdata;
      wire [63:0] rdata_select;

      // load the address station
      always @(posedge clk) begin
        if (reset_local) begin
          rd_station_valid <= 1'b0;
          rd_station_ce <= 4'b0000;
        end
        else begin
          rd_station_valid <= rd_valid[b];
          rd_station_ce[0] <= rd_valid[b] & (rd_macro_bank == 2'd0);
          rd_station_ce[1] <= rd_valid[b] & (rd_macro_bank == 2'd1);
          rd_station_ce[2] <= rd_valid[b] & (rd_macro_bank == 2'd2);
          rd_station_ce[3] <= rd_valid[b] & (rd_macro_bank == 2'd3);
        end
      end

      always @(posedge clk) begin
        if (rd_valid[b])
          rd_station_word <= rd_word[8 * b +: 8];
      end

      // load the write station
      always @(posedge clk) begin
        if (reset_local) begin
          wr_station_valid <= 1'b0;
          wr_station_ce <= 4'b0000;
        end
        else begin
          wr_station_valid <= wr_hit;
          wr_station_ce[0] <= wr_hit & (wr_slot[1:0] == 2'd0);
          wr_station_ce[1] <= wr_hit & (wr_slot[1:0] == 2'd1);
          wr_station_ce[2] <= wr_hit & (wr_slot[1:0] == 2'd2);
          wr_station_ce[3] <= wr_hit & (wr_slot[1:0] == 2'd3);
        end
      end

      always @(posedge clk) begin
        if (wr_hit) begin
          wr_station_word <= {wr_slot[5:2], wr_group[4:1]};
          wr_station_data <= wr_data[64 * (b % 4) +: 64];
        end
      end

      // drive the macros
      assign macro_ce = rd_station_ce | wr_station_ce;
      assign macro_addr = rd_station_valid ? rd_station_word : wr_station_word;

      for (m = 0; m < 4; m = m + 1) begin : macro
        sram_256x64 u_sram (
          .clk         (clk),
          .test_enable (scan_en),
          .ce          (macro_ce[m]),
          .we          (wr_station_ce[m]),
          .addr        (macro_addr),
          .wdata       (wr_station_data),
          .rdata       (macro_rdata[64 * m +: 64])
        );
      end

      // select the macro that was read
      // rd_done is the OR of rd_taken, registered, so that the load enable
      // of the 64 data bits starts at a flop.
      always @(posedge clk) begin
        if (reset_local) begin
          rd_taken <= 4'b0000;
          rd_done <= 1'b0;
        end
        else begin
          rd_taken <= rd_station_ce;
          rd_done <= rd_station_valid;
        end
      end

      assign rdata_select = (macro_rdata[63:0] & {64{rd_taken[0]}})
                          | (macro_rdata[127:64] & {64{rd_taken[1]}})
                          | (macro_rdata[191:128] & {64{rd_taken[2]}})
                          | (macro_rdata[255:192] & {64{rd_taken[3]}});

      always @(posedge clk) begin
        if (rd_done)
          rdata_q <= rdata_select;
      end

      assign bank_rdata[64 * b +: 64] = rdata_q;

      // check the bank slots
      always @(posedge clk) begin
        if (check_enable) begin
          assert (!(rd_station_valid && wr_station_valid));
          if (rd_station_valid)
            assert (phase == 1'b0);
          if (wr_station_valid)
            assert (phase == 1'b1);
          assert ((rd_station_ce & (rd_station_ce - 4'd1)) == 4'b0000);
          assert ((wr_station_ce & (wr_station_ce - 4'd1)) == 4'b0000);
          assert ((^macro_ce) !== 1'bx);
          if (macro_ce != 4'b0000)
            assert ((^{wr_station_ce, macro_addr}) !== 1'bx);
        end
      end

    end
  endgenerate

endmodule
