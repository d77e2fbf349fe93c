// Scan netlist with spare flip-flops joined to the chains

module ceiba_tnr (core_clk, core_rst_n, pix_in_valid, pix_in_ready, pix_in_data, pix_in_sof, pix_in_eol,
    bay_out_valid, bay_out_ready, bay_out_data, bay_out_sof, bay_out_eol, st_rd_valid, st_rd_ready,
    st_rd_data, st_rd_sof, st_rd_eol, st_wr_valid, st_wr_ready, st_wr_data, st_wr_sof, st_wr_eol,
    apb_pclk, apb_presetn, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata,
    apb_pready, apb_pslverr, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input pix_in_valid;
  output pix_in_ready;
  input [23:0] pix_in_data;
  input pix_in_sof;
  input pix_in_eol;
  output bay_out_valid;
  input bay_out_ready;
  output [23:0] bay_out_data;
  output bay_out_sof;
  output bay_out_eol;
  input st_rd_valid;
  output st_rd_ready;
  input [127:0] st_rd_data;
  input st_rd_sof;
  input st_rd_eol;
  output st_wr_valid;
  input st_wr_ready;
  output [127:0] st_wr_data;
  output st_wr_sof;
  output st_wr_eol;
  input apb_pclk;
  input apb_presetn;
  input [11:0] apb_paddr;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire spare_c00_low_0;
  wire spare_c00_low_3;
  wire spare_c00_low_4;
  wire spare_c01_low_3;
  wire collect_next;
  wire collect_q;
  wire flag_q;
  wire meta_q;
  wire sync_q;
  wire status_bit;
  wire chain0_q0;
  wire chain1_q0;
  wire chain2_q0;
  wire chain3_q0;
  wire chain4_q0;
  wire chain5_q0;
  wire chain6_q0;
  wire chain7_q0;
  wire chain8_q0;
  wire chain9_q0;
  wire chain10_q0;
  wire chain11_q0;
  wire chain12_q0;
  wire chain13_q0;
  wire chain14_q0;
  wire chain15_q0;

  // spare ties: tie 3 of both clusters has lost every load to the change
  TIELOx1_ASAP7_75t_R spare_c00_tie_0 (.L(spare_c00_low_0));
  TIELOx1_ASAP7_75t_R spare_c00_tie_3 (.L(spare_c00_low_3));
  TIELOx1_ASAP7_75t_R spare_c00_tie_4 (.L(spare_c00_low_4));
  TIELOx1_ASAP7_75t_R spare_c01_tie_3 (.L(spare_c01_low_3));

  // unused spares
  NAND2x1_ASAP7_75t_R spare_c00_nand2_1 (.A(spare_c00_low_0), .B(spare_c00_low_0));
  ICGx1_ASAP7_75t_R spare_c00_icg_0 (.CLK(spare_c00_low_4), .ENA(spare_c00_low_4), .SE(spare_c00_low_4));

  // collector and flag on core_clk, in chains 0 and 2
  NAND2x1_ASAP7_75t_R spare_c00_nand2_0 (.A(collect_q), .B(pix_in_valid), .Y(collect_next));
  SDFHx1_ASAP7_75t_R spare_c00_sdfh_0 (.CLK(core_clk), .D(collect_next), .SE(scan_en), .SI(chain0_q0), .QN(collect_q));
  SDFHx1_ASAP7_75t_R spare_c00_sdfh_1 (.CLK(core_clk), .D(collect_q), .SE(scan_en), .SI(chain2_q0), .QN(flag_q));

  // two-stage synchronizer of the flag on apb_pclk, in chain 15
  SDFHx1_ASAP7_75t_R spare_c01_sdfh_0 (.CLK(apb_pclk), .D(flag_q), .SE(scan_en), .SI(chain15_q0), .QN(meta_q));
  SDFHx1_ASAP7_75t_R spare_c01_sdfh_1 (.CLK(apb_pclk), .D(meta_q), .SE(scan_en), .SI(meta_q), .QN(sync_q));
  INVx2_ASAP7_75t_R status (.A(sync_q), .Y(status_bit));

  SDFHx1_ASAP7_75t_R chain0_f0 (.CLK(core_clk), .D(status_bit), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_R chain0_f1 (.CLK(core_clk), .D(collect_q), .SE(scan_en), .SI(collect_q), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R chain1_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain1_q0), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_R chain2_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(flag_q), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_R chain3_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain3_q0), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_R chain4_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain4_q0), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_R chain5_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain5_q0), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_R chain6_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain6_q0), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_R chain7_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain7_q0), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain8_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  SDFHx1_ASAP7_75t_R chain8_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain8_q0), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain9_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
  SDFHx1_ASAP7_75t_R chain9_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain9_q0), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain10_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
  SDFHx1_ASAP7_75t_R chain10_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain10_q0), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain11_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
  SDFHx1_ASAP7_75t_R chain11_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain11_q0), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R chain12_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
  SDFHx1_ASAP7_75t_R chain12_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain12_q0), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R chain13_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q0));
  SDFHx1_ASAP7_75t_R chain13_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain13_q0), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R chain14_f0 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q0));
  SDFHx1_ASAP7_75t_R chain14_f1 (.CLK(core_clk), .D(spare_c00_low_0), .SE(scan_en), .SI(chain14_q0), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R chain15_f0 (.CLK(apb_pclk), .D(spare_c00_low_0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_q0));
  SDFHx1_ASAP7_75t_R chain15_f1 (.CLK(apb_pclk), .D(sync_q), .SE(scan_en), .SI(sync_q), .QN(scan_out[15]));
endmodule
