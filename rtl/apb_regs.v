// APB register file

module apb_regs #(
  parameter LANES = 2,
  parameter METAL_REVISION = 0
) (
  input  wire         clk,
  input  wire         rst,

  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  output reg          apply,
  output wire [377:0] config_set,
  input  wire         apply_busy,
  input  wire         status_needed,
  input  wire         status_pix_error,
  input  wire         status_st_error,
  input  wire         status_frame_active,
  input  wire         status_poor_seen
);

  localparam [7:0] VERSION = 8'h02;

  // metal revision field of ID
  wire [3:0] metal_rev;

  metal_revision #(
    .WIDTH (4),
    .VALUE (METAL_REVISION)
  ) u_revision (
    .value (metal_rev)
  );

  wire [31:0] id_word = {16'hce1b, metal_rev, VERSION[3:0], 8'd0} | LANES;

  localparam [255:0] NOISE_DEFAULT = {
    16'd496, 16'd464, 16'd432, 16'd400, 16'd368, 16'd336, 16'd304, 16'd272,
    16'd240, 16'd208, 16'd176, 16'd144, 16'd112, 16'd80, 16'd48, 16'd16
  };

  // configuration registers
  reg [6:0]   stripes;
  reg [7:0]   block_rows;
  reg [1:0]   cfa_x;
  reg [1:0]   cfa_y;
  reg         bayer_x;
  reg         bayer_y;
  reg [7:0]   west_r;
  reg [7:0]   west_g;
  reg [7:0]   west_b;
  reg [7:0]   spread_r;
  reg [7:0]   spread_g;
  reg [7:0]   spread_b;
  reg [15:0]  q_base;
  reg [15:0]  q_poor;
  reg [20:0]  sad_thresh;
  reg [255:0] noise;

  assign config_set = {noise, sad_thresh, q_poor, q_base, spread_b, spread_g, spread_r, west_b, west_g, west_r,
                       bayer_y, bayer_x, cfa_y, cfa_x, block_rows, stripes};

  // address decode
  wire hit_id = (apb_paddr == 12'h000);
  wire hit_ctrl = (apb_paddr == 12'h004);
  wire hit_status = (apb_paddr == 12'h008);
  wire hit_frame = (apb_paddr == 12'h010);
  wire hit_cfa = (apb_paddr == 12'h014);
  wire hit_west = (apb_paddr == 12'h018);
  wire hit_spread = (apb_paddr == 12'h01c);
  wire hit_q_base = (apb_paddr == 12'h020);
  wire hit_q_poor = (apb_paddr == 12'h024);
  wire hit_sad = (apb_paddr == 12'h028);
  wire hit_noise = (apb_paddr[11:6] == 6'd1) && (apb_paddr[1:0] == 2'd0);
  wire [3:0] noise_index = apb_paddr[5:2];

  integer entry;

  wire hit_config = hit_frame | hit_cfa | hit_west | hit_spread | hit_q_base | hit_q_poor | hit_sad | hit_noise;
  wire hit_any = hit_id | hit_ctrl | hit_status | hit_config;

  // write checks
  wire [6:0] new_stripes = apb_pwdata[6:0];
  wire [7:0] new_block_rows = apb_pwdata[23:16];
  wire       frame_in_range = (new_stripes >= 7'd1) && (new_stripes <= 7'd80) && (new_block_rows >= 8'd2) && (new_block_rows <= 8'd135);
  wire       write_refused = !hit_any || hit_id || hit_status || (hit_config && apply_busy) || (hit_frame && !frame_in_range);

  // read data
  wire [31:0] status_word = {26'd0, status_poor_seen, status_frame_active, status_st_error, status_pix_error, status_needed, apply_busy};

  reg [31:0] read_word;

  always @(*) begin
    read_word = 32'd0;
    if (hit_id)
      read_word = id_word;
    if (hit_ctrl)
      read_word = {31'd0, apply_busy};
    if (hit_status)
      read_word = status_word;
    if (hit_frame)
      read_word = {8'd0, block_rows, 9'd0, stripes};
    if (hit_cfa)
      read_word = {26'd0, bayer_y, bayer_x, cfa_y, cfa_x};
    if (hit_west)
      read_word = {8'd0, west_b, west_g, west_r};
    if (hit_spread)
      read_word = {8'd0, spread_b, spread_g, spread_r};
    if (hit_q_base)
      read_word = {16'd0, q_base};
    if (hit_q_poor)
      read_word = {16'd0, q_poor};
    if (hit_sad)
      read_word = {11'd0, sad_thresh};
    if (hit_noise)
      read_word = {16'd0, noise[{noise_index, 4'd0} +: 16]};
  end

  // One wait state: the first access cycle registers the answer, and pready
  // is high in the second.
  reg        ready;
  reg [31:0] read_data;
  reg        error;

  wire access = apb_psel && apb_penable && !ready;
  wire write_done = access && apb_pwrite && !write_refused;

  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      read_data <= 32'd0;
      error <= 1'b0;
      apply <= 1'b0;
    end
    else begin
      ready <= access;
      read_data <= (access && !apb_pwrite) ? read_word : 32'd0;
      error <= access && (apb_pwrite ? write_refused : !hit_any);
      apply <= write_done && hit_ctrl && apb_pwdata[0] && !apply_busy;
    end
  end

  // register writes
  always @(posedge clk) begin
    if (rst) begin
      stripes <= 7'd80;
      block_rows <= 8'd135;
      cfa_x <= 2'd0;
      cfa_y <= 2'd0;
      bayer_x <= 1'b0;
      bayer_y <= 1'b0;
      west_r <= 8'h55;
      west_g <= 8'h56;
      west_b <= 8'h55;
      spread_r <= 8'h80;
      spread_g <= 8'h80;
      spread_b <= 8'h80;
      q_base <= 16'h0010;
      q_poor <= 16'h0100;
      sad_thresh <= 21'h001000;
      noise <= NOISE_DEFAULT;
    end
    else if (write_done) begin
      if (hit_frame) begin
        stripes <= new_stripes;
        block_rows <= new_block_rows;
      end
      if (hit_cfa) begin
        cfa_x <= apb_pwdata[1:0];
        cfa_y <= apb_pwdata[3:2];
        bayer_x <= apb_pwdata[4];
        bayer_y <= apb_pwdata[5];
      end
      if (hit_west) begin
        west_r <= apb_pwdata[7:0];
        west_g <= apb_pwdata[15:8];
        west_b <= apb_pwdata[23:16];
      end
      if (hit_spread) begin
        spread_r <= apb_pwdata[7:0];
        spread_g <= apb_pwdata[15:8];
        spread_b <= apb_pwdata[23:16];
      end
      if (hit_q_base)
        q_base <= apb_pwdata[15:0];
      if (hit_q_poor)
        q_poor <= apb_pwdata[15:0];
      if (hit_sad)
        sad_thresh <= apb_pwdata[20:0];
      // Each entry is decoded with a constant base: a write to a part-select
      // with a variable base is read differently by some simulators.
      for (entry = 0; entry < 16; entry = entry + 1)
        if (hit_noise && noise_index == entry[3:0])
          noise[16 * entry +: 16] <= apb_pwdata[15:0];
    end
  end

  // The synchronized reset also masks pready, so that no transfer completes
  // at the third edge after the pin falls.
  assign apb_pready = ready & ~rst;
  assign apb_prdata = read_data;
  assign apb_pslverr = error;

endmodule
