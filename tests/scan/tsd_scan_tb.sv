`timescale 1ns / 1ps

module tsd_scan_tb;

  localparam int CHAINS = 24;
  localparam int MARGIN = 16;

  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic        out_valid;
  logic [47:0] out_data;
  logic        cmd_ready;

  always #10 scan_clk = ~scan_clk;

  // shift mode throughout, functional clocks stopped, rst_n high
  tsd_top dut (
    .grp_clk0  (1'b0),
    .grp_clk1  (1'b0),
    .grp_clk2  (1'b0),
    .grp_clk3  (1'b0),
    .core_clk  (1'b0),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .grp0_soft (24'd0),
    .grp0_valid(1'b0),
    .grp0_lock (1'b1),
    .grp1_soft (24'd0),
    .grp1_valid(1'b0),
    .grp1_lock (1'b1),
    .grp2_soft (24'd0),
    .grp2_valid(1'b0),
    .grp2_lock (1'b1),
    .grp3_soft (24'd0),
    .grp3_valid(1'b0),
    .grp3_lock (1'b1),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (1'b0),
    .cmd_valid (1'b0),
    .cmd_data  (16'd0),
    .cmd_ready (cmd_ready),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [16:0] chain_word [CHAINS];
  int          chain_length [CHAINS];
  logic [23:0] inverted;
  int          longest;
  int          first_one [CHAINS];
  int          ones [CHAINS];
  int          flush_errors [CHAINS];
  int          reset_cycle;
  int          failures;
  string       chain_file;

  // one shift: new scan_in on the falling edge, scan_out read just before the next one
  task automatic shift(input logic [23:0] value, output logic [23:0] seen);
    scan_in = value;
    @(posedge scan_clk);
    @(negedge scan_clk);
    seen = scan_out ^ inverted;
  endtask

  function automatic logic flush_bit(input int position);
    return position % 4 >= 2;
  endfunction

  initial begin
    logic [23:0] seen;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE");
    $readmemh(chain_file, chain_word);
    if (!$value$plusargs("reset_cycle=%d", reset_cycle))
      reset_cycle = -1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = int'(chain_word[chain][15:0]);
      inverted[chain] = chain_word[chain][16];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      first_one[chain] = -1;
      ones[chain] = 0;
      flush_errors[chain] = 0;
    end

    @(negedge scan_clk);

    // clear every chain
    for (int cycle = 0; cycle < longest + MARGIN; cycle++)
      shift('0, seen);

    // walking one, to measure each length
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      shift(cycle == 0 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain]) begin
          ones[chain]++;
          if (first_one[chain] < 0)
            first_one[chain] = cycle + 1;
        end
      end
    end

    // 0011 flush through every chain at once
    for (int cycle = 0; cycle < longest + 4 * MARGIN; cycle++) begin
      logic [23:0] value;
      value = {24{flush_bit(cycle)}};
      if (cycle == reset_cycle)
        rst_n = 1'b0;
      shift(value, seen);
      rst_n = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        int position;
        position = cycle + 1 - chain_length[chain];
        expected = position < 0 ? 1'b0 : flush_bit(position);
        if (seen[chain] !== expected)
          flush_errors[chain]++;
      end
    end

    // per-chain results
    failures = 0;
    $display("chain  traced  measured  ones  flush errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = first_one[chain] == chain_length[chain] && ones[chain] == 1 && flush_errors[chain] == 0;
      if (!good)
        failures++;
      $display("%5d  %6d  %8d  %4d  %12d  %s", chain, chain_length[chain], first_one[chain],
               ones[chain], flush_errors[chain], good ? "ok" : "FAIL");
    end
    if (failures == 0)
      $display("scan shift: every chain passed");
    else
      $display("scan shift: %0d chains failed", failures);
    $finish;
  end

endmodule
