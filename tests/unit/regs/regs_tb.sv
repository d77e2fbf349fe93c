// Register side unit testbench

`timescale 1ns/1ps

module regs_tb;

  localparam LANES = 2;

  // ID fields of the base layout
  localparam [15:0] ID_PART = 16'hce1b;
  localparam [3:0] METAL_REVISION = 4'd0;
  localparam [3:0] ID_VERSION = 4'd2;

  // A second register file at the highest revision, so every bit also reads from its high tie
  localparam [3:0] REVISED_METAL_REVISION = 4'hf;
  localparam real APB_HALF = 2.5;

  // +core_period_ns= runs the core slower or faster than its own clock
  real core_half = 0.33895;
  real core_period;

  initial begin
    if ($value$plusargs("core_period_ns=%f", core_period))
      core_half = core_period / 2.0;
  end

  // clocks and reset pins
  reg apb_pclk = 1'b0;
  reg core_clk = 1'b0;
  reg apb_presetn = 1'b0;
  reg core_rst_n = 1'b0;

  always #(APB_HALF) apb_pclk = ~apb_pclk;

  initial begin
    #0.1234;
    forever #(core_half) core_clk = ~core_clk;
  end

  // reset synchronizers, as the top builds them
  wire apb_reset_n;
  wire core_reset_n;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0), .USE_RESET(0)) u_apb_reset (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (apb_presetn),
    .q   (apb_reset_n)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0), .USE_RESET(0)) u_core_reset (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  wire apb_rst = ~apb_reset_n;
  wire core_rst = ~core_reset_n;

  // APB bus
  reg  [11:0] paddr = 12'd0;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [31:0] prdata_revised;
  reg  [31:0] read_data_revised = 32'd0;

  // core side stimulus
  reg cfg_load = 1'b0;
  reg pix_marker_error = 1'b0;
  reg pix_sof_taken = 1'b0;
  reg st_marker_error = 1'b0;
  reg frame_active = 1'b0;

  wire         apply;
  wire [377:0] config_set;
  wire         apply_busy;
  wire         status_needed;
  wire         status_pix_error;
  wire         status_st_error;
  wire         status_frame_active;

  wire [6:0]   cfg_stripes;
  wire [7:0]   cfg_block_rows;
  wire [1:0]   cfg_cfa_x;
  wire [1:0]   cfg_cfa_y;
  wire         cfg_bayer_x;
  wire         cfg_bayer_y;
  wire [7:0]   cfg_wr;
  wire [7:0]   cfg_wg;
  wire [7:0]   cfg_wb;
  wire [7:0]   cfg_sr;
  wire [7:0]   cfg_sg;
  wire [7:0]   cfg_sb;
  wire [15:0]  cfg_q_base;
  wire [15:0]  cfg_q_poor;
  wire [20:0]  cfg_sad_thresh;
  wire [255:0] cfg_noise;
  wire         cfg_pending;
  wire         cfg_needed;
  wire         status_poor_seen;

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .clk                 (apb_pclk),
    .rst                 (apb_rst),
    .apb_paddr           (paddr),
    .apb_psel            (psel),
    .apb_penable         (penable),
    .apb_pwrite          (pwrite),
    .apb_pwdata          (pwdata),
    .apb_prdata          (prdata),
    .apb_pready          (pready),
    .apb_pslverr         (pslverr),
    .apply               (apply),
    .config_set          (config_set),
    .apply_busy          (apply_busy),
    .status_needed       (status_needed),
    .status_pix_error    (status_pix_error),
    .status_st_error     (status_st_error),
    .status_frame_active (status_frame_active),
    .status_poor_seen    (status_poor_seen)
  );

  apb_regs #(.LANES(LANES), .METAL_REVISION(REVISED_METAL_REVISION)) u_apb_regs_revised (
    .clk                 (apb_pclk),
    .rst                 (apb_rst),
    .apb_paddr           (paddr),
    .apb_psel            (psel),
    .apb_penable         (penable),
    .apb_pwrite          (pwrite),
    .apb_pwdata          (pwdata),
    .apb_prdata          (prdata_revised),
    .apb_pready          (),
    .apb_pslverr         (),
    .apply               (),
    .config_set          (),
    .apply_busy          (apply_busy),
    .status_needed       (status_needed),
    .status_pix_error    (status_pix_error),
    .status_st_error     (status_st_error),
    .status_frame_active (status_frame_active),
    .status_poor_seen    (status_poor_seen)
  );

  config_cdc u_config_cdc (
    .apb_clk             (apb_pclk),
    .apb_rst             (apb_rst),
    .apply               (apply),
    .config_set          (config_set),
    .apply_busy          (apply_busy),
    .status_needed       (status_needed),
    .status_pix_error    (status_pix_error),
    .status_st_error     (status_st_error),
    .status_frame_active (status_frame_active),
    .status_poor_seen    (status_poor_seen),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .apb_presetn         (apb_presetn),
    .cfg_load            (cfg_load),
    .pix_marker_error    (pix_marker_error),
    .pix_sof_taken       (pix_sof_taken),
    .st_marker_error     (st_marker_error),
    .frame_active        (frame_active),
    .frame_done          (1'b0),
    .poor_update         (1'b0),
    .cfg_stripes         (cfg_stripes),
    .cfg_block_rows      (cfg_block_rows),
    .cfg_cfa_x           (cfg_cfa_x),
    .cfg_cfa_y           (cfg_cfa_y),
    .cfg_bayer_x         (cfg_bayer_x),
    .cfg_bayer_y         (cfg_bayer_y),
    .cfg_wr              (cfg_wr),
    .cfg_wg              (cfg_wg),
    .cfg_wb              (cfg_wb),
    .cfg_sr              (cfg_sr),
    .cfg_sg              (cfg_sg),
    .cfg_sb              (cfg_sb),
    .cfg_q_base          (cfg_q_base),
    .cfg_q_poor          (cfg_q_poor),
    .cfg_sad_thresh      (cfg_sad_thresh),
    .cfg_noise           (cfg_noise),
    .cfg_pending         (cfg_pending),
    .cfg_needed          (cfg_needed)
  );

  integer errors = 0;
  integer transfers = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%0t ns: %s", $realtime, message);
  endtask

  // Register model: address, reset value, writable mask
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_entry;

  register_entry map [0:25];
  logic [31:0]   shadow [0:25];
  localparam REGISTERS = 26;
  localparam ID = 0;
  localparam CTRL = 1;
  localparam STATUS = 2;
  localparam FRAME = 3;
  localparam CFA = 4;
  localparam WEST = 5;
  localparam SPREAD = 6;
  localparam Q_BASE = 7;
  localparam Q_POOR = 8;
  localparam SAD_THRESH = 9;
  localparam NOISE = 10;

  initial begin
    map[ID] = '{12'h000, {ID_PART, METAL_REVISION, ID_VERSION, 8'(LANES)}, 32'h0};
    map[CTRL] = '{12'h004, 32'h0, 32'h0};
    map[STATUS] = '{12'h008, 32'h0, 32'h0};
    map[FRAME] = '{12'h010, 32'h00870050, 32'h00ff007f};
    map[CFA] = '{12'h014, 32'h0, 32'h0000003f};
    map[WEST] = '{12'h018, 32'h00555655, 32'h00ffffff};
    map[SPREAD] = '{12'h01c, 32'h00808080, 32'h00ffffff};
    map[Q_BASE] = '{12'h020, 32'h00000010, 32'h0000ffff};
    map[Q_POOR] = '{12'h024, 32'h00000100, 32'h0000ffff};
    map[SAD_THRESH] = '{12'h028, 32'h00001000, 32'h001fffff};
    for (int i = 0; i < 16; i++)
      map[NOISE + i] = '{12'h040 + 4 * i, 16 + 32 * i, 32'h0000ffff};
  end

  task automatic shadow_reset();
    for (int i = 0; i < REGISTERS; i++)
      shadow[i] = map[i].reset_value;
  endtask

  function automatic bit configuration_register(input int index);
    return index >= FRAME;
  endfunction

  function automatic bit frame_ok(input logic [31:0] value);
    return value[6:0] >= 1 && value[6:0] <= 80 && value[23:16] >= 2 && value[23:16] <= 135;
  endfunction

  // the core's active set as seen at its outputs, and as the shadow expects it
  function automatic logic [377:0] core_active();
    return {cfg_noise, cfg_sad_thresh, cfg_q_poor, cfg_q_base, cfg_sb, cfg_sg, cfg_sr, cfg_wb, cfg_wg, cfg_wr,
            cfg_bayer_y, cfg_bayer_x, cfg_cfa_y, cfg_cfa_x, cfg_block_rows, cfg_stripes};
  endfunction

  function automatic logic [377:0] shadow_set();
    logic [255:0] noise;
    for (int i = 0; i < 16; i++)
      noise[i * 16 +: 16] = shadow[NOISE + i][15:0];
    return {noise, shadow[SAD_THRESH][20:0], shadow[Q_POOR][15:0], shadow[Q_BASE][15:0],
            shadow[SPREAD][23:16], shadow[SPREAD][15:8], shadow[SPREAD][7:0],
            shadow[WEST][23:16], shadow[WEST][15:8], shadow[WEST][7:0],
            shadow[CFA][5], shadow[CFA][4], shadow[CFA][3:2], shadow[CFA][1:0],
            shadow[FRAME][23:16], shadow[FRAME][6:0]};
  endfunction

  function automatic logic [377:0] default_set();
    logic [255:0] noise;
    for (int i = 0; i < 16; i++)
      noise[i * 16 +: 16] = 16 + 32 * i;
    return {noise, 21'h1000, 16'h0100, 16'h0010, 8'h80, 8'h80, 8'h80, 8'h55, 8'h56, 8'h55,
            1'b0, 1'b0, 2'd0, 2'd0, 8'd135, 7'd80};
  endfunction

  // APB master with a check of the single wait state. Inputs change at the
  // falling edge, so pready seen there is what the next rising edge takes.
  task automatic apb_access(
    input  logic [11:0] address,
    input  logic        write,
    input  logic [31:0] data,
    output logic [31:0] read_data,
    output logic        refused
  );
    int waits;
    @(negedge apb_pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge apb_pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1 && waits <= 100) begin
      waits++;
      @(negedge apb_pclk);
    end
    if (waits > 100)
      fail("APB access never completed");
    read_data = prdata;
    read_data_revised = prdata_revised;
    refused = pslverr;
    if (waits != 1 && !apb_rst)
      fail($sformatf("access to %h took %0d wait states", address, waits));
    @(negedge apb_pclk);
    psel = 1'b0;
    penable = 1'b0;
    transfers++;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_refused);
    logic [31:0] read_data;
    logic        refused;
    apb_access(address, 1'b1, data, read_data, refused);
    if (refused !== expect_refused)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, refused, expect_refused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic refused);
    apb_access(address, 1'b0, 32'd0, data, refused);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_refused);
    logic [31:0] data;
    logic        refused;
    apb_read(address, data, refused);
    if (data !== expected || refused !== expect_refused)
      fail($sformatf("read %h: %h pslverr %b, expected %h pslverr %b", address, data, refused, expected, expect_refused));
  endtask

  // compare every configuration register with the shadow
  task automatic check_all_registers();
    for (int i = FRAME; i < REGISTERS; i++)
      check_read(map[i].address, shadow[i], 1'b0);
    check_read(map[ID].address, map[ID].reset_value, 1'b0);
  endtask

  // check each ID field of both register files
  task automatic check_id();
    logic [31:0] data;
    logic        refused;
    apb_read(map[ID].address, data, refused);
    if (refused !== 1'b0)
      fail("read of ID refused");
    if (data[31:16] !== ID_PART || read_data_revised[31:16] !== ID_PART)
      fail($sformatf("ID bits 31:16 read %h and %h, expected %h", data[31:16], read_data_revised[31:16], ID_PART));
    if (data[15:12] !== METAL_REVISION)
      fail($sformatf("ID metal revision reads %0d, expected %0d", data[15:12], METAL_REVISION));
    if (read_data_revised[15:12] !== REVISED_METAL_REVISION)
      fail($sformatf("ID metal revision at parameter %0d reads %0d", REVISED_METAL_REVISION, read_data_revised[15:12]));
    if (data[11:8] !== ID_VERSION || read_data_revised[11:8] !== ID_VERSION)
      fail($sformatf("ID version reads %0d and %0d, expected %0d", data[11:8], read_data_revised[11:8], ID_VERSION));
    if (data[7:0] !== LANES || read_data_revised[7:0] !== LANES)
      fail($sformatf("ID lanes reads %0d and %0d, expected %0d", data[7:0], read_data_revised[7:0], LANES));
  endtask

  task automatic write_register(input int index, input logic [31:0] value);
    bit refused;
    refused = !configuration_register(index) || (index == FRAME && !frame_ok(value));
    apb_write(map[index].address, value, refused);
    if (!refused)
      shadow[index] = value & map[index].mask;
  endtask

  function automatic logic [31:0] random_value(input int index);
    logic [31:0] value;
    value = $urandom;
    if (index == FRAME) begin
      value[6:0] = 7'($urandom_range(80, 1));
      value[23:16] = 8'($urandom_range(135, 2));
    end
    return value;
  endfunction

  task automatic write_random_set();
    for (int i = FRAME; i < REGISTERS; i++)
      write_register(i, random_value(i));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    logic        refused;
    int          polls;
    polls = 0;
    do begin
      apb_read(map[STATUS].address, status, refused);
      polls++;
    end while ((status[0] || status[1]) && polls < 200);
    if (polls >= 200)
      fail("the configuration transfer never finished");
  endtask

  // take a frame's sof beat, then load at the frame's start, as the
  // intake and the sequencer do, with errors given in the cycles between
  task automatic frame_start(input logic pix_at_sof, input logic pix_between, input logic st_between);
    @(negedge core_clk);
    pix_sof_taken = 1'b1;
    pix_marker_error = pix_at_sof;
    @(negedge core_clk);
    pix_sof_taken = 1'b0;
    pix_marker_error = pix_between;
    st_marker_error = st_between;
    @(negedge core_clk);
    pix_marker_error = 1'b0;
    st_marker_error = 1'b0;
    cfg_load = 1'b1;
    @(negedge core_clk);
    cfg_load = 1'b0;
    repeat (2)
      @(negedge core_clk);
  endtask

  task automatic core_load();
    frame_start(1'b0, 1'b0, 1'b0);
  endtask

  task automatic check_active(input logic [377:0] expected, input string where);
    logic [377:0] seen;
    seen = core_active();
    if (seen !== expected)
      fail($sformatf("%s: active set differs in bits %h", where, seen ^ expected));
  endtask

  task automatic apply_and_load(input string where);
    apb_write(map[CTRL].address, 32'd1, 1'b0);
    wait_idle();
    if (cfg_pending !== 1'b1)
      fail($sformatf("%s: no pending set after the transfer", where));
    core_load();
    check_active(shadow_set(), where);
    if (cfg_pending !== 1'b0)
      fail($sformatf("%s: pending not cleared by the load", where));
  endtask

  task automatic reset_core(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_apb(input int length, input int settle);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (length)
      @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (settle)
      @(negedge apb_pclk);
    shadow_reset();
  endtask

  // Checks below start once each domain's reset has acted, because the
  // registers start from random values
  reg apb_checked = 1'b0;
  reg core_checked = 1'b0;

  always @(posedge apb_pclk)
    if (apb_rst === 1'b1)
      apb_checked <= 1'b1;

  always @(posedge core_clk)
    if (core_rst === 1'b1)
      core_checked <= 1'b1;

  // The core never captures or acknowledges while it is in reset
  reg core_rst_last = 1'b0;

  always @(posedge core_clk) begin
    if (core_checked && core_rst_last && core_rst && u_config_cdc.acknowledge === 1'b1)
      fail("the core acknowledged inside its reset");
    core_rst_last <= core_rst;
  end

  // The acknowledge seen at an edge rose at the edge before, from a capture
  // that read the pin three edges back through the synchronizer
  reg [2:0] apb_pin_history = 3'b000;
  reg       acknowledge_last = 1'b0;

  always @(posedge core_clk) begin
    if (core_checked && !core_rst && u_config_cdc.acknowledge === 1'b1 && acknowledge_last === 1'b0 && apb_pin_history[2] !== 1'b1)
      fail("the core captured while the APB side was in reset");
    acknowledge_last <= u_config_cdc.acknowledge;
    apb_pin_history <= {apb_pin_history[1:0], apb_presetn};
  end

  // The set is stable for a whole APB cycle before request rises and while
  // it is high
  reg [377:0] set_last;
  reg         request_last = 1'b0;

  always @(posedge apb_pclk) begin
    if (apb_checked && (u_config_cdc.request === 1'b1 || request_last === 1'b1) && config_set !== set_last && !apb_rst)
      fail("the configuration changed around a request");
    set_last <= config_set;
    request_last <= u_config_cdc.request;
  end

  // write without knowing whether the write is refused, and track it
  task automatic write_maybe(input int index, input logic [31:0] value);
    logic [31:0] read_data;
    logic        refused;
    apb_access(map[index].address, 1'b1, value, read_data, refused);
    if (!refused)
      shadow[index] = value & map[index].mask;
  endtask

  // Rising edges since the APB reset pin last moved, and the transfers that
  // complete at each of them
  integer apb_edges = 0;
  reg     apb_pin_last = 1'b0;

  always @(posedge apb_pclk) begin
    if (apb_presetn !== apb_pin_last)
      apb_edges = 1;
    else
      apb_edges = apb_edges + 1;
    apb_pin_last = apb_presetn;
    if (psel && penable && pready === 1'b1) begin
      if (!apb_presetn && apb_edges > 2)
        fail($sformatf("a transfer completed at edge %0d after the reset pin fell", apb_edges));
      if (apb_presetn && apb_edges < 3)
        fail($sformatf("a transfer completed at edge %0d after the reset pin rose", apb_edges));
    end
  end

  // hold psel and penable through a reset and see where it completes
  task automatic access_across_reset(input int fall_offset);
    fork
      begin
        repeat (fall_offset)
          @(negedge apb_pclk);
        apb_presetn = 1'b0;
        repeat (4)
          @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        repeat (6) begin
          @(negedge apb_pclk);
          paddr = map[Q_BASE].address;
          pwrite = 1'b0;
          psel = 1'b1;
          penable = 1'b0;
          @(negedge apb_pclk);
          penable = 1'b1;
          while (pready !== 1'b1)
            @(negedge apb_pclk);
          @(negedge apb_pclk);
          psel = 1'b0;
          penable = 1'b0;
        end
      end
    join
    repeat (3)
      @(negedge apb_pclk);
    shadow_reset();
  endtask

  integer seed_value;
  logic [31:0] word;
  logic        flag;
  logic [377:0] held_active;

  initial begin
    if ($value$plusargs("seed=%d", seed_value))
      $display("regs: seed %0d", seed_value);
    #0.01;
    $display("regs: core clock period %0.4f ns", 2.0 * core_half);
    shadow_reset();

    // power-up with both pins low, then the default set goes over by itself
    $display("regs: power-up");
    repeat (6)
      @(negedge apb_pclk);
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (3)
      @(negedge apb_pclk);
    if (cfg_needed !== 1'b1)
      fail("cfg_needed not set after power-up");
    wait_idle();
    if (cfg_needed !== 1'b0 || cfg_pending !== 1'b1)
      fail("the default set did not land after power-up");
    core_load();
    check_active(default_set(), "power-up");

    // reset values and the ID
    $display("regs: reset values");
    check_all_registers();
    check_id();
    check_read(map[CTRL].address, 32'd0, 1'b0);
    check_read(map[STATUS].address, 32'd0, 1'b0);

    // every register written and read back
    $display("regs: write and read back");
    for (int pass = 0; pass < 4; pass++) begin
      write_random_set();
      check_all_registers();
    end

    // refusals: read-only, unlisted and FRAME out of range
    $display("regs: refusals");
    write_register(ID, 32'hffffffff);
    write_register(STATUS, 32'hffffffff);
    apb_write(map[CTRL].address, 32'd0, 1'b0);
    begin
      logic [11:0] unlisted [0:11];
      unlisted = '{12'h00c, 12'h02c, 12'h030, 12'h03c, 12'h080, 12'h084, 12'h100, 12'hffc, 12'h011, 12'h041, 12'h07e, 12'h801};
      foreach (unlisted[i]) begin
        check_read(unlisted[i], 32'd0, 1'b1);
        apb_write(unlisted[i], 32'hffffffff, 1'b1);
      end
    end
    begin
      logic [6:0] stripes_try [0:5];
      logic [7:0] rows_try [0:5];
      stripes_try = '{7'd0, 7'd1, 7'd80, 7'd81, 7'd127, 7'd40};
      rows_try = '{8'd0, 8'd1, 8'd2, 8'd135, 8'd136, 8'd255};
      foreach (stripes_try[i])
        foreach (rows_try[j])
          write_register(FRAME, {8'h5a, rows_try[j], 9'h1ff, stripes_try[i]});
    end
    check_all_registers();

    // apply, writes refused while busy, load at the frame gap
    $display("regs: apply");
    for (int pass = 0; pass < 8; pass++) begin
      write_random_set();
      held_active = core_active();
      apb_write(map[CTRL].address, 32'd1, 1'b0);
      check_read(map[CTRL].address, 32'd1, 1'b0);
      wait_idle();
      if (core_active() !== held_active)
        fail("the active set changed before the load");
      core_load();
      check_active(shadow_set(), "apply");
    end

    // writes refused while a transfer waits, with the core held in reset
    $display("regs: writes while busy");
    write_random_set();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    apb_write(map[CTRL].address, 32'd1, 1'b0);
    check_read(map[CTRL].address, 32'd1, 1'b0);
    for (int i = FRAME; i < REGISTERS; i++)
      apb_write(map[i].address, random_value(i), 1'b1);
    apb_write(map[CTRL].address, 32'd1, 1'b0);
    check_read(map[STATUS].address, 32'h3, 1'b0);
    check_all_registers();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_idle();
    core_load();
    check_active(shadow_set(), "writes while busy");

    // two applies before one load: the later set is active
    $display("regs: two applies before a load");
    write_random_set();
    apb_write(map[CTRL].address, 32'd1, 1'b0);
    wait_idle();
    write_random_set();
    apb_write(map[CTRL].address, 32'd1, 1'b0);
    wait_idle();
    core_load();
    check_active(shadow_set(), "two applies");

    // a load without a pending set changes nothing
    held_active = core_active();
    core_load();
    check_active(held_active, "load without pending");

    // sticky errors and frame_active
    $display("regs: status");
    @(negedge core_clk);
    pix_marker_error = 1'b1;
    @(negedge core_clk);
    pix_marker_error = 1'b0;
    repeat (4)
      @(negedge apb_pclk);
    check_read(map[STATUS].address, 32'h4, 1'b0);
    @(negedge core_clk);
    st_marker_error = 1'b1;
    frame_active = 1'b1;
    @(negedge core_clk);
    st_marker_error = 1'b0;
    repeat (4)
      @(negedge apb_pclk);
    check_read(map[STATUS].address, 32'h1c, 1'b0);
    core_load();
    repeat (4)
      @(negedge apb_pclk);
    check_read(map[STATUS].address, 32'h1c, 1'b0);
    frame_active = 1'b0;
    apply_and_load("status clear");
    repeat (4)
      @(negedge apb_pclk);
    check_read(map[STATUS].address, 32'h0, 1'b0);

    // errors of the frame that takes the set survive its load
    $display("regs: errors of the loading frame's first beats");
    for (int which = 0; which < 3; which++) begin
      @(negedge core_clk);
      pix_marker_error = 1'b1;
      st_marker_error = 1'b1;
      @(negedge core_clk);
      pix_marker_error = 1'b0;
      st_marker_error = 1'b0;
      apb_write(map[CTRL].address, 32'd1, 1'b0);
      wait_idle();
      frame_start(which == 0, which == 1, which == 2);
      repeat (4)
        @(negedge apb_pclk);
      check_read(map[STATUS].address, which == 2 ? 32'h8 : 32'h4, 1'b0);
    end
    apply_and_load("status clear after the first beats");
    repeat (4)
      @(negedge apb_pclk);
    check_read(map[STATUS].address, 32'h0, 1'b0);

    // core reset alone, at every core cycle of a transfer
    $display("regs: core reset in each cycle of a transfer");
    for (int offset = 0; offset < 120; offset += 1) begin
      write_random_set();
      fork
        begin
          apb_write(map[CTRL].address, 32'd1, 1'b0);
          for (int i = 0; i < 4; i++)
            write_maybe(FRAME + (offset + i) % (REGISTERS - FRAME), random_value(FRAME + (offset + i) % (REGISTERS - FRAME)));
        end
        begin
          repeat (offset)
            @(negedge core_clk);
          reset_core(4);
        end
      join
      wait_idle();
      apb_write(map[CTRL].address, 32'd1, 1'b0);
      repeat (4)
        @(negedge core_clk);
      if (cfg_needed !== 1'b1 && cfg_pending !== 1'b1)
        fail("core reset left neither a request nor a pending set");
      wait_idle();
      if (cfg_needed !== 1'b0 || cfg_pending !== 1'b1)
        fail($sformatf("core reset at offset %0d: the set was not sent again", offset));
      core_load();
      check_active(shadow_set(), $sformatf("core reset at offset %0d", offset));
    end

    // APB reset alone: the core keeps its sets, the APB side sends nothing
    $display("regs: APB reset in each cycle of a transfer");
    for (int offset = 0; offset < 12; offset++) begin
      logic [377:0] old_active;
      logic [377:0] new_set;
      write_random_set();
      new_set = shadow_set();
      old_active = core_active();
      apb_write(map[CTRL].address, 32'd1, 1'b0);
      repeat (offset)
        @(negedge apb_pclk);
      reset_apb(4, 3);
      repeat (20)
        @(negedge apb_pclk);
      check_active(old_active, "APB reset");
      if (cfg_needed !== 1'b0)
        fail("APB reset set cfg_needed");
      check_read(map[STATUS].address, 32'h0, 1'b0);
      check_all_registers();
      if (cfg_pending === 1'b1) begin
        core_load();
        check_active(new_set, $sformatf("APB reset at offset %0d, pending set", offset));
      end
    end

    // APB reset pin falling near the rise of request, in steps of 0.5 ns
    $display("regs: APB reset pin around the request");
    for (int offset = 0; offset < 60; offset++) begin
      logic [377:0] old_active;
      logic [377:0] new_set;
      write_random_set();
      new_set = shadow_set();
      old_active = core_active();
      fork
        apb_write(map[CTRL].address, 32'd1, 1'b0);
        begin
          @(posedge u_apb_regs.apply);
          #(0.5 * offset);
          apb_presetn = 1'b0;
          repeat (4)
            @(negedge apb_pclk);
          apb_presetn = 1'b1;
          repeat (3)
            @(negedge apb_pclk);
          shadow_reset();
        end
      join
      repeat (20)
        @(negedge apb_pclk);
      check_active(old_active, "APB reset near request");
      if (cfg_pending === 1'b1) begin
        core_load();
        check_active(new_set, $sformatf("APB reset %0d half ns after apply, pending set", offset));
      end
    end

    // both resets at the minimum length, then the defaults go over
    $display("regs: both resets together");
    fork
      reset_core(4);
      reset_apb(4, 3);
    join
    check_active(default_set(), "core reset value");
    wait_idle();
    core_load();
    check_active(default_set(), "both resets");

    // access held across an APB reset, at each offset
    $display("regs: access across the APB reset pin");
    for (int offset = 0; offset < 6; offset++)
      access_across_reset(offset);

    // access in the first cycle after each reset
    $display("regs: first access after each reset");
    reset_apb(4, 1);
    check_read(map[Q_POOR].address, 32'h100, 1'b0);
    reset_core(4);
    wait_idle();
    write_register(Q_POOR, 32'h4321);
    apply_and_load("after core reset");

    $display("regs: %0d transfers, %0d errors", transfers, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    if (errors != 0)
      $error("regs: FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $error("regs: watchdog expired");
    $finish;
  end

endmodule
