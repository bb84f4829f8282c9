module tsd_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  input  logic        scan_mode,

  input  logic        lock_sync,
  input  logic        enable,
  input  logic [15:0] lock_delay,
  input  logic [3:0]  restart_done,
  input  logic [63:0] restart_time,

  output logic        grp_rst_n,
  output logic        writer_rst_n,
  output logic        running,
  output logic [15:0] timer,
  output logic [15:0] restart_latency
);

  logic [15:0] lock_count;
  logic [15:0] restart_timer;
  logic [15:0] lock_delay_q;
  logic        measured;
  logic [3:0]  restart_done_q;
  logic [63:0] restart_time_q;
  logic [15:0] latest_01;
  logic [15:0] latest_23;
  logic [15:0] latest_01_q;
  logic [15:0] latest_23_q;
  logic        all_done_q;
  logic [15:0] latest;

  // The configuration unit and the writers sit far along the slot, so their
  // values are registered here before the compare and the maximum.
  always_ff @(posedge clk) begin
    lock_delay_q <= lock_delay;
  end

  // reset request, forced inactive in shift so the group follows rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lock_count <= '0;
    end else if (running) begin
      lock_count <= '0;
      if (!lock_sync || !enable) begin
        running <= 1'b0;
      end
    end else if (lock_sync && enable) begin
      if (lock_count == lock_delay_q) begin
        running <= 1'b1;
      end else begin
        lock_count <= lock_count + 16'd1;
      end
    end else begin
      lock_count <= '0;
    end
  end

  // The partition's reset leaves a register of its own, a cycle after the
  // writers' reset, so that the register can sit beside the partition while
  // running stays beside the aligner. The wire to the partition's reset
  // synchronizers has less than 3 ns, and the partitions lie up to 4 mm
  // from the middle of the slot.
  logic release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= running;
    end
  end

  assign grp_rst_n = scan_mode ? rst_n_async : release_q;
  assign writer_rst_n = scan_mode ? rst_n_async : running;

  // Restart latency, the last of the four tracks. The maximum takes two
  // cycles, because the sequencer's registers spread between the writers
  // and the configuration unit. A track's figure never changes once its
  // done bit is set.
  assign latest_01 = (restart_time_q[15:0] > restart_time_q[31:16]) ? restart_time_q[15:0] : restart_time_q[31:16];
  assign latest_23 = (restart_time_q[47:32] > restart_time_q[63:48]) ? restart_time_q[47:32] : restart_time_q[63:48];
  assign latest = (latest_01_q > latest_23_q) ? latest_01_q : latest_23_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_timer <= '0;
      timer <= '0;
      measured <= 1'b0;
      restart_done_q <= '0;
      restart_time_q <= '0;
      latest_01_q <= '0;
      latest_23_q <= '0;
      all_done_q <= 1'b0;
      restart_latency <= '0;
    end else if (!running) begin
      restart_timer <= '0;
      timer <= '0;
      measured <= 1'b0;
      restart_done_q <= '0;
      restart_time_q <= '0;
      latest_01_q <= '0;
      latest_23_q <= '0;
      all_done_q <= 1'b0;
      restart_latency <= '0;
    end else begin
      restart_done_q <= restart_done;
      restart_time_q <= restart_time;
      latest_01_q <= latest_01;
      latest_23_q <= latest_23;
      all_done_q <= (restart_done_q == 4'hf);
      if (restart_timer != 16'hffff) begin
        restart_timer <= restart_timer + 16'd1;
      end
      // the writers book each write a cycle after it, so their copy of the timer runs a cycle late
      timer <= restart_timer;
      if (!measured && all_done_q) begin
        measured <= 1'b1;
        restart_latency <= latest;
      end
    end
  end

endmodule
