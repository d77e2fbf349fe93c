#!/usr/bin/env bash
# Whole-frame run with its frame time at the run's period

# Pass the run's lines on as they come, and add the frame time at the
# core_clk period that the run printed right after its cycle count, so that
# the verdict stays last. The bench itself counts frame_ms at 1.475 GHz. A
# run that passes without a period or a cycle count is made to fail.
"$@" | awk '
  { print; fflush() }
  /^bench: core_clk period [0-9.]+ ns$/ { period_ns = $4 }
  /^FIGURE frame_cycles [0-9]+$/ {
    cycles = $3
    if (period_ns == "") {
      print "ERROR frame_time: the run printed no core_clk period, BENCH FAIL"
    } else {
      printf "FIGURE frame_ms_at_period %.3f\n", cycles * period_ns / 1e6
      printf "bench: the frame takes %d cycles, %.3f ms at %s ns\n", cycles, cycles * period_ns / 1e6, period_ns
    }
    fflush()
  }
  END {
    if (cycles == "")
      print "ERROR frame_time: the run printed no FIGURE frame_cycles, BENCH FAIL"
  }'
