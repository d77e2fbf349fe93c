// Activity harness of the testbench

`timescale 1ns/1ps

module power_harness;

  ceiba_tnr_tb bench ();

  wire core_clk = bench.core_clk;

  // mark the busy span at the ports
  real first_pixel_ns = -1.0;
  real last_output_ns = -1.0;

  always @(posedge core_clk) begin
    if (bench.pix_in_valid === 1'b1 && bench.pix_in_ready === 1'b1 && first_pixel_ns < 0.0) begin
      first_pixel_ns = $realtime;
      $display("power_harness: first pixel beat at %0.1f ns", first_pixel_ns);
    end
    if ((bench.bay_out_valid === 1'b1 && bench.bay_out_ready === 1'b1)
        || (bench.st_wr_valid === 1'b1 && bench.st_wr_ready === 1'b1))
      last_output_ns = $realtime;
  end

  final begin
    $display("power_harness: last output beat at %0.1f ns", last_output_ns);
  end

  // End the run where the activity window closes.
  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power_harness: stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
