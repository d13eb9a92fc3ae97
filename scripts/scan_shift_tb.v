`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam WINDOW = 256;

  integer traced_length [0:CHAINS-1];
  integer traced_inversion [0:CHAINS-1];
  integer traced_whole [0:CHAINS-1];
`include "scan_chains.vh"

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  anafi_xfb dut (
`include "scan_ports.vh"
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg [CYCLES-1:0] sent [0:CHAINS-1];
  reg [CYCLES-1:0] seen [0:CHAINS-1];
  reg [31:0] pattern;
  reg [CYCLES-1:0] difference;
  integer seed;
  integer cycle;
  integer chain;
  integer delay;
  integer mismatches;
  integer measured;
  integer measured_inversion;
  integer failures;
  reg [8*64-1:0] reason;
  reg [8*13-1:0] polarity;
  reg [8*72-1:0] result;

  // flush at the specification's 100 MHz shift clock
  initial begin
    seed = 1;
    #1 scan_en = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      pattern = $random(seed);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern[chain];
      end
      scan_in = pattern[CHAINS-1:0];
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      #1;
    end

    $display("chain  traced  measured  mismatches       polarity  result");
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin

      // every bit after the traced length must be the input bit that entered that many cycles earlier
      mismatches = 0;
      for (cycle = traced_length[chain]; cycle < CYCLES; cycle = cycle + 1)
        if (seen[chain][cycle] !== (sent[chain][cycle - traced_length[chain]] ^ (traced_inversion[chain] != 0)))
          mismatches = mismatches + 1;

      // The measured length is the first delay after which the output repeats the input exactly, with
      // no unknown bit, for the rest of the run and at least WINDOW bits.
      measured = -1;
      measured_inversion = 0;
      for (delay = 1; delay <= CYCLES - WINDOW && measured < 0; delay = delay + 1) begin
        difference = ((seen[chain] >> delay) ^ sent[chain]) & ({CYCLES{1'b1}} >> delay);
        if (difference === {CYCLES{1'b0}}) begin
          measured = delay;
          measured_inversion = 0;
        end else if (difference === ({CYCLES{1'b1}} >> delay)) begin
          measured = delay;
          measured_inversion = 1;
        end
      end

      reason = "";
      if (!traced_whole[chain])
        reason = "trace broken";
      else if (measured < 0)
        reason = "output does not follow scan_in";
      else if (measured != traced_length[chain])
        reason = "length differs from trace";
      else if (measured_inversion != traced_inversion[chain])
        reason = "polarity differs from trace";
      else if (mismatches != 0)
        reason = "mismatches";

      if (measured < 0)
        polarity = "            -";
      else if (measured_inversion)
        polarity = "    inverting";
      else
        polarity = "non-inverting";
      if (reason == "")
        result = "PASS";
      else begin
        $sformat(result, "FAIL %0s", reason);
        failures = failures + 1;
      end
      if (measured < 0)
        $display("%5d  %6d  %8s  %10d  %s  %0s", chain, traced_length[chain], "none", mismatches, polarity, result);
      else
        $display("%5d  %6d  %8d  %10d  %s  %0s", chain, traced_length[chain], measured, mismatches, polarity, result);
    end

    if (UNCHAINED_FLOPS != 0)
      failures = failures + 1;
    $display("scan shift: %0d chains, %0d of %0d scan flops on no traced chain, %0d cycles, %0d failed",
             CHAINS, UNCHAINED_FLOPS, SCAN_FLOPS, CYCLES, failures);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
