// Warp fetch latency probe

`timescale 1ns/1ps

module fetch_probe;

  localparam LANES = 2;
  localparam MAX_EDGES = 12;
  localparam QUEUE = 16;

  ceiba_tnr_tb bench ();

  wire clk = bench.core_clk;

  // fetch address register and lane input registers
  wire [7:0]  rd_valid = bench.dut.u_warp_fetch.rd_valid;
  wire [15:0] rd_macro = bench.dut.u_warp_fetch.rd_macro;
  wire [63:0] rd_word = bench.dut.u_warp_fetch.rd_word;
  wire [LANES-1:0] lane_valid;
  wire [LANES*64-1:0] lane_word;

  assign lane_valid[0] = bench.dut.lane[0].u_update_lane.valid_0;
  assign lane_word[63:0] = bench.dut.lane[0].u_update_lane.word_0;
  assign lane_valid[1] = bench.dut.lane[1].u_update_lane.valid_0;
  assign lane_word[127:64] = bench.dut.lane[1].u_update_lane.word_0;

  // words that the macros hold at each bank's pending address
  reg [7:0]  probe_macro [0:7];
  reg [7:0]  probe_word [0:7];
  wire [63:0] held [0:7];

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : bank
      wire [63:0] word_0 = bench.dut.u_state_window.bank[b].macro[0].u_sram.u_macro.mem[probe_word[b]];
      wire [63:0] word_1 = bench.dut.u_state_window.bank[b].macro[1].u_sram.u_macro.mem[probe_word[b]];
      wire [63:0] word_2 = bench.dut.u_state_window.bank[b].macro[2].u_sram.u_macro.mem[probe_word[b]];
      wire [63:0] word_3 = bench.dut.u_state_window.bank[b].macro[3].u_sram.u_macro.mem[probe_word[b]];
      assign held[b] = (probe_macro[b] == 8'd0) ? word_0
                     : (probe_macro[b] == 8'd1) ? word_1
                     : (probe_macro[b] == 8'd2) ? word_2 : word_3;
    end
  endgenerate

  // Each fetch waits in a queue with the words that its read will see. The
  // macro reads at the second edge after the address register, and writes
  // land only at the odd edges between, so the words are taken after the
  // first. Lane beats come back in fetch order, two for each fetch.
  integer edge_count = 0;
  reg [7:0]  pend_valid [0:QUEUE-1];
  reg [63:0] pend_word [0:QUEUE-1][0:7];
  integer    pend_edge [0:QUEUE-1];
  integer    pend_head = 0;
  integer    pend_tail = 0;
  integer    first_latency = 0;
  reg        second_due = 1'b0;

  reg [7:0]  addr_valid;
  reg [15:0] addr_macro;
  reg [63:0] addr_word;
  integer    addr_edge;
  reg        addr_pending = 1'b0;

  integer fetches = 0;
  integer measured = 0;
  integer wrong_words = 0;
  integer late_second = 0;
  integer stray_beats = 0;
  integer lost = 0;
  integer worst = 0;
  integer best = 1000;
  integer histogram [0:MAX_EDGES];
  integer i;
  integer latency;

  initial begin
    for (i = 0; i <= MAX_EDGES; i = i + 1)
      histogram[i] = 0;
  end

  function automatic lanes_match(input integer entry);
    integer n;
    integer w;
    reg found;
    begin
      lanes_match = 1'b1;
      for (n = 0; n < LANES; n = n + 1) begin
        found = 1'b0;
        for (w = 0; w < 8; w = w + 1)
          if (pend_valid[entry][w] && pend_word[entry][w] === lane_word[64 * n +: 64])
            found = 1'b1;
        if (!found)
          lanes_match = 1'b0;
      end
    end
  endfunction

  always @(posedge clk)
    edge_count = edge_count + 1;

  // sample in the middle of each cycle
  always @(negedge clk) begin
    // take the words of the fetch registered one edge earlier
    if (addr_pending) begin
      for (i = 0; i < 8; i = i + 1) begin
        probe_macro[i] = {6'd0, addr_macro[2 * i +: 2]};
        probe_word[i] = addr_word[8 * i +: 8];
      end
      #0.001;
      pend_valid[pend_tail % QUEUE] = addr_valid;
      for (i = 0; i < 8; i = i + 1)
        pend_word[pend_tail % QUEUE][i] = held[i];
      pend_edge[pend_tail % QUEUE] = addr_edge;
      pend_tail = pend_tail + 1;
      addr_pending = 1'b0;
    end

    // a new fetch address
    if (rd_valid != 8'd0) begin
      addr_valid = rd_valid;
      addr_macro = rd_macro;
      addr_word = rd_word;
      addr_edge = edge_count;
      addr_pending = 1'b1;
      fetches = fetches + 1;
    end

    // a lane beat belongs to the oldest fetch
    if (lane_valid != {LANES{1'b0}}) begin
      if (pend_head == pend_tail) begin
        stray_beats = stray_beats + 1;
        if (stray_beats <= 5)
          $display("fetch_probe: lane beat at edge %0d with no fetch outstanding", edge_count);
      end
      else begin
        latency = edge_count - pend_edge[pend_head % QUEUE];
        if (lane_valid != {LANES{1'b1}} || !lanes_match(pend_head % QUEUE)) begin
          wrong_words = wrong_words + 1;
          if (wrong_words <= 5)
            $display("fetch_probe: lane words at edge %0d are not those of the fetch at edge %0d",
                     edge_count, pend_edge[pend_head % QUEUE]);
        end
        if (!second_due) begin
          first_latency = latency;
          second_due = 1'b1;
        end
        else begin
          if (latency != first_latency + 1)
            late_second = late_second + 1;
          measured = measured + 1;
          histogram[first_latency > MAX_EDGES ? MAX_EDGES : first_latency] += 1;
          if (first_latency > worst)
            worst = first_latency;
          if (first_latency < best)
            best = first_latency;
          second_due = 1'b0;
          pend_head = pend_head + 1;
        end
      end
    end

    // a fetch that never comes back
    if (pend_head < pend_tail && edge_count - pend_edge[pend_head % QUEUE] > MAX_EDGES) begin
      lost = lost + 1;
      if (lost <= 5)
        $display("fetch_probe: fetch at edge %0d did not reach the lanes within %0d edges",
                 pend_edge[pend_head % QUEUE], MAX_EDGES);
      second_due = 1'b0;
      pend_head = pend_head + 1;
    end
    if (pend_tail - pend_head >= QUEUE)
      $error("fetch probe queue overflow");
  end

  final begin
    $display("fetch_probe: %0d fetches, %0d measured, %0d lost, %0d stray beats, %0d with wrong words, %0d late second beats",
             fetches, measured, lost, stray_beats, wrong_words, late_second);
    for (i = 0; i <= MAX_EDGES; i = i + 1)
      if (histogram[i] != 0)
        $display("fetch_probe: latency %0d cycles for %0d fetches", i, histogram[i]);
    if (measured != 0)
      $display("fetch_probe: latency from %0d to %0d cycles", best, worst);
  end

endmodule
