`timescale 1ns / 1ps

module tsd_four_state_tb;

  localparam int LOCK_DELAY = 32;
  // core reset synchronizer 2, reset stages up to 2, lock synchronizer 2, running 1, partition reset register 1
  localparam int RELEASE_LIMIT = LOCK_DELAY + 8;
  localparam int GROUP_LIMIT = 3;
  localparam int RUN_CYCLES = 200;

  logic        grp_clk [4];
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] grp_soft [4];
  logic        grp_valid [4];
  logic        grp_lock [4];
  logic        out_valid;
  logic [47:0] out_data;
  logic        out_ready = 1'b1;
  logic        cmd_valid = 1'b0;
  logic [15:0] cmd_data = 16'd0;
  logic        cmd_ready;
  logic [23:0] scan_out;
  string       fault;

  // group clocks asynchronous to core_clk and to each other
  initial begin
    for (int group = 0; group < 4; group++)
      grp_clk[group] = 1'b0;
    fork
      forever #2.7775 grp_clk[0] = ~grp_clk[0];
      forever #2.8100 grp_clk[1] = ~grp_clk[1];
      forever #2.7400 grp_clk[2] = ~grp_clk[2];
      forever #2.9300 grp_clk[3] = ~grp_clk[3];
    join_none
  end

  always #3.759 core_clk = ~core_clk;

  tsd_top dut (
    .grp_clk0   (grp_clk[0]),
    .grp_clk1   (grp_clk[1]),
    .grp_clk2   (grp_clk[2]),
    .grp_clk3   (grp_clk[3]),
    .core_clk   (core_clk),
    .scan_clk   (1'b0),
    .rst_n      (rst_n),
    .grp0_soft  (grp_soft[0]),
    .grp0_valid (grp_valid[0]),
    .grp0_lock  (grp_lock[0]),
    .grp1_soft  (grp_soft[1]),
    .grp1_valid (grp_valid[1]),
    .grp1_lock  (grp_lock[1]),
    .grp2_soft  (grp_soft[2]),
    .grp2_valid (grp_valid[2]),
    .grp2_lock  (grp_lock[2]),
    .grp3_soft  (grp_soft[3]),
    .grp3_valid (grp_valid[3]),
    .grp3_lock  (grp_lock[3]),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // known soft bits, every bit valid
  for (genvar group = 0; group < 4; group++) begin : g_source
    initial
      grp_soft[group] = 24'h000000;

    always @(negedge grp_clk[group])
      grp_soft[group] <= {grp_soft[group][22:0], ~grp_soft[group][23]};
  end

  // control outputs, the partitions' seen through the hierarchy
  logic [3:0]  grp_rst_n;
  logic [3:0]  lock_sync;
  logic [15:0] cw_valid;
  logic [3:0]  group_rst_n;
  logic [3:0]  read_rst_n;

  assign grp_rst_n = {dut.u_group3.grp_rst_n, dut.u_group2.grp_rst_n, dut.u_group1.grp_rst_n, dut.u_group0.grp_rst_n};
  assign lock_sync = {dut.u_group3.lock_sync, dut.u_group2.lock_sync, dut.u_group1.lock_sync, dut.u_group0.lock_sync};
  assign cw_valid = {dut.u_group3.cw_valid, dut.u_group2.cw_valid, dut.u_group1.cw_valid, dut.u_group0.cw_valid};
  assign group_rst_n = {dut.u_group3.group_rst_n, dut.u_group2.group_rst_n, dut.u_group1.group_rst_n, dut.u_group0.group_rst_n};
  assign read_rst_n = {dut.u_group3.read_rst_n, dut.u_group2.read_rst_n, dut.u_group1.read_rst_n, dut.u_group0.read_rst_n};

  logic [25:0] controls;

  assign controls = {out_valid, cmd_ready, grp_rst_n, lock_sync, cw_valid};

  int unknown_samples = 0;
  int released_at [4];
  int lanes_after [4];
  int read_after [4];
  int core_cycle = 0;
  int failures = 0;

  initial
    for (int group = 0; group < 4; group++) begin
      released_at[group] = -1;
      lanes_after[group] = 0;
      read_after[group] = 0;
    end

  // clock edges from the request to each synchronized release
  for (genvar group = 0; group < 4; group++) begin : g_count
    always @(posedge grp_clk[group])
      if (grp_rst_n[group] === 1'b1 && group_rst_n[group] !== 1'b1)
        lanes_after[group]++;
  end

  always @(posedge core_clk) begin
    if (rst_n)
      core_cycle++;
    for (int group = 0; group < 4; group++)
      if (grp_rst_n[group] === 1'b1 && read_rst_n[group] !== 1'b1)
        read_after[group]++;
  end

  // sampled on the falling edge, half a cycle clear of every core register
  always @(negedge core_clk) begin
    if ($time > 20 && $isunknown(controls)) begin
      if (unknown_samples < 5)
        $display("%0t: unknown control output: out_valid %b cmd_ready %b grp_rst_n %b lock_sync %b cw_valid %b",
                 $time, out_valid, cmd_ready, grp_rst_n, lock_sync, cw_valid);
      unknown_samples++;
    end
    for (int group = 0; group < 4; group++)
      if (rst_n && grp_rst_n[group] === 1'b1 && released_at[group] < 0)
        released_at[group] = core_cycle;
  end

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    for (int group = 0; group < 4; group++) begin
      grp_valid[group] = 1'b1;
      grp_lock[group] = 1'b1;
    end

    // a stimulus fault shows that the checks below can fail
    if (fault == "lock")
      grp_lock[2] = 1'b0;
    if (fault == "float")
      cmd_valid = 1'bz;

    // reset with every clock running and every lock high
    #100;
    @(negedge core_clk);
    #1.3 rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    $display("group  request released  lanes released  read side released");
    $display("       (core cycles)     (grp_clk edges)  (core_clk edges)");
    for (int group = 0; group < 4; group++) begin
      logic good;
      good = released_at[group] >= 0 && released_at[group] <= RELEASE_LIMIT
          && group_rst_n[group] === 1'b1 && lanes_after[group] <= GROUP_LIMIT
          && read_rst_n[group] === 1'b1 && read_after[group] <= GROUP_LIMIT;
      if (!good)
        failures++;
      $display("%5d  %16d  %14d  %18d  %s", group, released_at[group], lanes_after[group],
               read_after[group], good ? "ok" : "FAIL");
    end
    $display("unknown control output samples: %0d", unknown_samples);
    if (unknown_samples > 0)
      failures++;
    if (failures == 0)
      $display("four-state: every control output known, every group out of reset");
    else
      $display("four-state: %0d checks failed", failures);
    $finish;
  end

endmodule
