// Synchronizer and clock gate unit testbench

`timescale 1ns/1ps

module wrappers_tb;

  reg clk = 1'b0;

  always #1 clk = ~clk;

  integer errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t: %s", $realtime, message);
  endtask

  // synchronizers: one with a reset value, one without a reset
  reg        rst = 1'b1;
  reg  [2:0] level = 3'b000;
  reg        pin = 1'b0;
  wire [2:0] level_sync;
  wire       pin_sync;

  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b101), .USE_RESET(1)) u_level_sync (
    .clk (clk),
    .rst (rst),
    .d   (level),
    .q   (level_sync)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0), .USE_RESET(0)) u_pin_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (pin),
    .q   (pin_sync)
  );

  // inputs of the last three rising edges
  reg [2:0] level_at [0:2];
  reg       pin_at [0:2];

  always @(posedge clk) begin
    level_at[2] <= level_at[1];
    level_at[1] <= level_at[0];
    level_at[0] <= level;
    pin_at[2] <= pin_at[1];
    pin_at[1] <= pin_at[0];
    pin_at[0] <= pin;
  end

  // clock gate
  reg  enable = 1'b0;
  reg  gate_reset = 1'b0;
  reg  test_enable = 1'b0;
  wire gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (gate_reset),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Each clock pulse passes whole or not at all, as the gate inputs were at
  // the end of the low phase
  reg     open_at_rise = 1'b0;
  integer pulses = 0;
  integer gated = 0;

  always @(negedge clk)
    #0.96 open_at_rise = enable | gate_reset | test_enable;

  always @(posedge clk) begin
    #0.5;
    if (gclk !== open_at_rise)
      fail($sformatf("gclk %b in the high phase, expected %b", gclk, open_at_rise));
    if (open_at_rise)
      pulses++;
    else
      gated++;
  end

  always @(negedge clk) begin
    #0.1;
    if (gclk !== 1'b0)
      fail("gclk high in the low phase");
  end

  always @(gclk) begin
    if (gclk === 1'b1 && clk !== 1'b1)
      fail("gclk rose without the clock");
  end

  initial begin
    $display("wrappers: synchronizer reset value");
    repeat (3)
      @(negedge clk);
    if (level_sync !== 3'b101)
      fail($sformatf("reset value %b", level_sync));

    $display("wrappers: synchronizer latency");
    rst = 1'b0;
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      if (i > 3 && level_sync !== level_at[1])
        fail($sformatf("level_sync %b, expected %b", level_sync, level_at[1]));
      if (i > 3 && pin_sync !== pin_at[1])
        fail($sformatf("pin_sync %b, expected %b", pin_sync, pin_at[1]));
      level = 3'($urandom);
      pin = $urandom_range(1);
    end

    $display("wrappers: clock gate");
    // change the inputs anywhere but within 50 ps of an edge
    for (int i = 0; i < 2000; i++) begin
      @(clk);
      #($urandom_range(900, 50) / 1000.0);
      enable = ($urandom_range(99) < 40);
      gate_reset = ($urandom_range(99) < 10);
      test_enable = ($urandom_range(99) < 10);
    end

    $display("wrappers: %0d pulses passed, %0d gated, %0d errors", pulses, gated, errors);
    if (pulses < 100 || gated < 100)
      fail("the gate was not exercised both ways");
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    if (errors != 0)
      $error("wrappers: FAIL");
    $finish;
  end

endmodule
