// Top with an unreset output register

module ceiba_tnr #(
  parameter LANES = 2
) (
  input  wire                core_clk,
  input  wire                core_rst_n,
  input  wire                pix_in_valid,
  output wire                pix_in_ready,
  input  wire [LANES*12-1:0] pix_in_data,
  input  wire                pix_in_sof,
  input  wire                pix_in_eol,
  output wire                bay_out_valid,
  input  wire                bay_out_ready,
  output wire [LANES*12-1:0] bay_out_data,
  output wire                bay_out_sof,
  output wire                bay_out_eol,
  input  wire                st_rd_valid,
  output wire                st_rd_ready,
  input  wire [127:0]        st_rd_data,
  input  wire                st_rd_sof,
  input  wire                st_rd_eol,
  output wire                st_wr_valid,
  input  wire                st_wr_ready,
  output wire [127:0]        st_wr_data,
  output wire                st_wr_sof,
  output wire                st_wr_eol,
  input  wire                apb_pclk,
  input  wire                apb_presetn,
  input  wire [11:0]         apb_paddr,
  input  wire                apb_psel,
  input  wire                apb_penable,
  input  wire                apb_pwrite,
  input  wire [31:0]         apb_pwdata,
  output wire [31:0]         apb_prdata,
  output wire                apb_pready,
  output wire                apb_pslverr,
  input  wire                scan_en,
  input  wire [15:0]         scan_in,
  output wire [15:0]         scan_out
);

  reg ready_q;
  reg pready_q;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= 1'b1;
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn)
      pready_q <= 1'b0;
    else
      pready_q <= apb_psel & ~pready_q;
  end

  // This register has no reset, so it holds its start value.
  reg busy_q;

  always @(posedge core_clk) begin
    busy_q <= busy_q | pix_in_valid;
  end

  assign pix_in_ready = ready_q;
  assign st_rd_ready = ready_q;
  assign bay_out_valid = busy_q;
  assign bay_out_data = {(LANES*12){1'b0}};
  assign bay_out_sof = 1'b0;
  assign bay_out_eol = 1'b0;
  assign st_wr_valid = 1'b0;
  assign st_wr_data = 128'd0;
  assign st_wr_sof = 1'b0;
  assign st_wr_eol = 1'b0;
  assign apb_prdata = 32'd0;
  assign apb_pready = pready_q;
  assign apb_pslverr = 1'b0;
  assign scan_out = 16'd0;

endmodule
