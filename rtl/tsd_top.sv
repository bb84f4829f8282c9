module tsd_top (
  input  logic        grp_clk0,
  input  logic        grp_clk1,
  input  logic        grp_clk2,
  input  logic        grp_clk3,
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        rst_n,

  input  logic [23:0] grp0_soft,
  input  logic        grp0_valid,
  input  logic        grp0_lock,
  input  logic [23:0] grp1_soft,
  input  logic        grp1_valid,
  input  logic        grp1_lock,
  input  logic [23:0] grp2_soft,
  input  logic        grp2_valid,
  input  logic        grp2_lock,
  input  logic [23:0] grp3_soft,
  input  logic        grp3_valid,
  input  logic        grp3_lock,

  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready,

  input  logic        cmd_valid,
  input  logic [15:0] cmd_data,
  output logic        cmd_ready,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic        clk;
  logic        core_rst_n;
  logic [3:0]  group_rst_n;

  logic [3:0]  grp_rst_n;
  logic [3:0]  writer_rst_n;
  logic [3:0]  running_rst_n;
  logic [3:0]  lock_sync;
  logic [3:0]  group_running;
  logic [15:0] group_timer [4];
  logic [63:0] restart_latency;
  logic [3:0]  group_enable;
  logic [15:0] lock_delay;
  logic [39:0] cfg_threshold;
  logic [23:0] cfg_slip_penalty;
  logic [7:0]  cfg_miss_limit;

  logic [15:0] cw_valid;
  logic [15:0] cw_ready;
  logic [799:0] cw_data;

  logic [15:0] ready_now;
  logic [15:0] ready_next;
  logic [15:0] bad_now;
  logic [15:0] bad_next;
  logic [15:0] join_now;
  logic [15:0] join_next;
  logic [15:0] join_edge;
  logic [15:0] behind;
  logic [15:0] trailing;
  logic [15:0] far;
  logic [15:0] ahead_now;
  logic [15:0] ahead_next;
  logic [15:0] stalled;
  logic        reading;
  logic        read_moved;
  logic [15:0] confirmed;
  logic [15:0] drop_events;
  logic [15:0] restart_done;
  logic [15:0] track_restart_latency [16];
  logic [7:0]  track_first_interval [16];
  logic [7:0]  first_interval;

  logic        first_select_valid;
  logic [3:0]  first_select_track;
  logic [7:0]  read_interval;
  logic [15:0] active;
  logic [15:0] drop_select;
  logic [15:0] read_select;
  logic [7:0]  read_address;

  logic [15:0] bank_read;
  logic [15:0] bank_write;
  logic [7:0]  bank_address [16];
  logic [47:0] bank_write_data [16];
  logic [47:0] bank_read_data [16];
  logic [15:0] read_suspect;
  logic [47:0] chain_in [16];
  logic [47:0] chain_out [16];
  logic [47:0] quarter_word [2];

  logic        buffer_write;
  logic [47:0] buffer_data;
  logic        credit_return;
  logic        response_valid;
  logic [47:0] response_data;
  logic        response_taken;
  logic        response_held;
  logic        skew_event;
  logic        overflow_event;
  logic        lost_event;

  // core clock and reset
  tsd_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk)
  );

  tsd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  // the release runs north and south from the middle, one stage per group
  tsd_reset_stage u_reset_stage1 (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (group_rst_n[1])
  );

  tsd_reset_stage u_reset_stage0 (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_in    (group_rst_n[1]),
    .scan_mode   (scan_mode),
    .rst_n_out   (group_rst_n[0])
  );

  tsd_reset_stage u_reset_stage2 (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (group_rst_n[2])
  );

  tsd_reset_stage u_reset_stage3 (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_in    (group_rst_n[2]),
    .scan_mode   (scan_mode),
    .rst_n_out   (group_rst_n[3])
  );

  // partitions
  tsd_group u_group0 (
    .grp_clk          (grp_clk0),
    .grp_soft         (grp0_soft),
    .grp_valid        (grp0_valid),
    .grp_lock         (grp0_lock),
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .rst_n            (group_rst_n[0]),
    .grp_rst_n        (grp_rst_n[0]),
    .cw_valid         (cw_valid[3:0]),
    .cw_ready         (cw_ready[3:0]),
    .cw_data          (cw_data[199:0]),
    .lock_sync        (lock_sync[0]),
    .cfg_threshold    (cfg_threshold[9:0]),
    .cfg_slip_penalty (cfg_slip_penalty[5:0]),
    .cfg_miss_limit   (cfg_miss_limit[1:0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4:0]),
    .scan_out         (scan_out[4:0])
  );
  tsd_group u_group1 (
    .grp_clk          (grp_clk1),
    .grp_soft         (grp1_soft),
    .grp_valid        (grp1_valid),
    .grp_lock         (grp1_lock),
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .rst_n            (group_rst_n[1]),
    .grp_rst_n        (grp_rst_n[1]),
    .cw_valid         (cw_valid[7:4]),
    .cw_ready         (cw_ready[7:4]),
    .cw_data          (cw_data[399:200]),
    .lock_sync        (lock_sync[1]),
    .cfg_threshold    (cfg_threshold[19:10]),
    .cfg_slip_penalty (cfg_slip_penalty[11:6]),
    .cfg_miss_limit   (cfg_miss_limit[3:2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:5]),
    .scan_out         (scan_out[9:5])
  );
  tsd_group u_group2 (
    .grp_clk          (grp_clk2),
    .grp_soft         (grp2_soft),
    .grp_valid        (grp2_valid),
    .grp_lock         (grp2_lock),
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .rst_n            (group_rst_n[2]),
    .grp_rst_n        (grp_rst_n[2]),
    .cw_valid         (cw_valid[11:8]),
    .cw_ready         (cw_ready[11:8]),
    .cw_data          (cw_data[599:400]),
    .lock_sync        (lock_sync[2]),
    .cfg_threshold    (cfg_threshold[29:20]),
    .cfg_slip_penalty (cfg_slip_penalty[17:12]),
    .cfg_miss_limit   (cfg_miss_limit[5:4]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[14:10]),
    .scan_out         (scan_out[14:10])
  );
  tsd_group u_group3 (
    .grp_clk          (grp_clk3),
    .grp_soft         (grp3_soft),
    .grp_valid        (grp3_valid),
    .grp_lock         (grp3_lock),
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .rst_n            (group_rst_n[3]),
    .grp_rst_n        (grp_rst_n[3]),
    .cw_valid         (cw_valid[15:12]),
    .cw_ready         (cw_ready[15:12]),
    .cw_data          (cw_data[799:600]),
    .lock_sync        (lock_sync[3]),
    .cfg_threshold    (cfg_threshold[39:30]),
    .cfg_slip_penalty (cfg_slip_penalty[23:18]),
    .cfg_miss_limit   (cfg_miss_limit[7:6]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:15]),
    .scan_out         (scan_out[19:15])
  );
  // the top's own chains are stitched by the flow
  assign scan_out[23:20] = 4'd0;

  // group sequencers
  for (genvar group = 0; group < 4; group++) begin : g_group
    tsd_sequencer u_sequencer (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .rst_n_async     (rst_n),
      .scan_mode       (scan_mode),
      .lock_sync       (lock_sync[group]),
      .enable          (group_enable[group]),
      .lock_delay      (lock_delay),
      .restart_done    (restart_done[4*group +: 4]),
      .restart_time    ({track_restart_latency[4*group+3], track_restart_latency[4*group+2], track_restart_latency[4*group+1], track_restart_latency[4*group]}),
      .grp_rst_n       (grp_rst_n[group]),
      .writer_rst_n    (running_rst_n[group]),
      .running         (group_running[group]),
      .timer           (group_timer[group]),
      .restart_latency (restart_latency[16*group +: 16])
    );
  end

  // a group reset clears its writers' row and confirmation state
  assign writer_rst_n = group_rst_n & running_rst_n;

  // bank writers and capture registers beside the banks
  for (genvar track = 0; track < 16; track++) begin : g_track
    tsd_bank_writer #(.TRACK(track)) u_writer (
      .clk                (clk),
      .rst_n              (writer_rst_n[track/4]),
      .core_rst_n         (group_rst_n[track/4]),
      .scan_en            (scan_en),
      .group_running      (group_running[track/4]),
      .lock_sync          (lock_sync[track/4]),
      .restart_time       (group_timer[track/4]),
      .cw_valid           (cw_valid[track]),
      .cw_data            (cw_data[50*track +: 50]),
      .cw_ready           (cw_ready[track]),
      .read_interval      (read_interval),
      .active             (active[track]),
      .release_drop       (drop_select[track]),
      .reading            (reading),
      .read_moved         (read_moved),
      .read_select        (read_select[track]),
      .read_address       (read_address),
      .first_select_valid (first_select_valid),
      .first_select_track (first_select_track),
      .first_interval     (track_first_interval[track]),
      .bank_read          (bank_read[track]),
      .bank_write         (bank_write[track]),
      .bank_address       (bank_address[track]),
      .bank_write_data    (bank_write_data[track]),
      .read_suspect       (read_suspect[track]),
      .ready_now          (ready_now[track]),
      .ready_next         (ready_next[track]),
      .bad_now            (bad_now[track]),
      .bad_next           (bad_next[track]),
      .join_now           (join_now[track]),
      .join_next          (join_next[track]),
      .join_edge          (join_edge[track]),
      .behind             (behind[track]),
      .trailing           (trailing[track]),
      .far                (far[track]),
      .ahead_now          (ahead_now[track]),
      .ahead_next         (ahead_next[track]),
      .stalled            (stalled[track]),
      .confirmed          (confirmed[track]),
      .drop               (drop_events[track]),
      .restart_done       (restart_done[track]),
      .restart_latency    (track_restart_latency[track])
    );

    // Read data joins an or-chain running north and south to the middle,
    // registered at the quarter points. The inner tracks add their word a
    // cycle after capture, which holds because a bank is never read in two
    // consecutive cycles.
    if (track == 0 || track == 15) begin : g_chain_end
      assign chain_in[track] = '0;
    end else if (track == 4) begin : g_chain_north_quarter
      assign chain_in[track] = quarter_word[0];
    end else if (track == 11) begin : g_chain_south_quarter
      assign chain_in[track] = quarter_word[1];
    end else if (track < 8) begin : g_chain_north
      assign chain_in[track] = chain_out[track-1];
    end else begin : g_chain_south
      assign chain_in[track] = chain_out[track+1];
    end

    tsd_read_capture #(.LATE(track >= 4 && track < 12)) u_capture (
      .clk       (clk),
      .rst_n     (group_rst_n[track/4]),
      .scan_en   (scan_en),
      .read      (bank_read[track]),
      .suspect   (read_suspect[track]),
      .read_data (bank_read_data[track]),
      .chain_in  (chain_in[track]),
      .chain_out (chain_out[track])
    );
  end

  // quarter-point registers of the read chain
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quarter_word[0] <= '0;
      quarter_word[1] <= '0;
    end else begin
      quarter_word[0] <= chain_out[3];
      quarter_word[1] <= chain_out[12];
    end
  end

  always_comb begin
    first_interval = '0;
    for (int track = 0; track < 16; track++) begin
      first_interval = first_interval | track_first_interval[track];
    end
  end

  // skew banks
  tsd_bank u_bank0 (
    .clk        (clk),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );
  tsd_bank u_bank1 (
    .clk        (clk),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );
  tsd_bank u_bank2 (
    .clk        (clk),
    .read       (bank_read[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );
  tsd_bank u_bank3 (
    .clk        (clk),
    .read       (bank_read[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );
  tsd_bank u_bank4 (
    .clk        (clk),
    .read       (bank_read[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );
  tsd_bank u_bank5 (
    .clk        (clk),
    .read       (bank_read[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );
  tsd_bank u_bank6 (
    .clk        (clk),
    .read       (bank_read[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );
  tsd_bank u_bank7 (
    .clk        (clk),
    .read       (bank_read[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );
  tsd_bank u_bank8 (
    .clk        (clk),
    .read       (bank_read[8]),
    .write      (bank_write[8]),
    .address    (bank_address[8]),
    .write_data (bank_write_data[8]),
    .read_data  (bank_read_data[8])
  );
  tsd_bank u_bank9 (
    .clk        (clk),
    .read       (bank_read[9]),
    .write      (bank_write[9]),
    .address    (bank_address[9]),
    .write_data (bank_write_data[9]),
    .read_data  (bank_read_data[9])
  );
  tsd_bank u_bank10 (
    .clk        (clk),
    .read       (bank_read[10]),
    .write      (bank_write[10]),
    .address    (bank_address[10]),
    .write_data (bank_write_data[10]),
    .read_data  (bank_read_data[10])
  );
  tsd_bank u_bank11 (
    .clk        (clk),
    .read       (bank_read[11]),
    .write      (bank_write[11]),
    .address    (bank_address[11]),
    .write_data (bank_write_data[11]),
    .read_data  (bank_read_data[11])
  );
  tsd_bank u_bank12 (
    .clk        (clk),
    .read       (bank_read[12]),
    .write      (bank_write[12]),
    .address    (bank_address[12]),
    .write_data (bank_write_data[12]),
    .read_data  (bank_read_data[12])
  );
  tsd_bank u_bank13 (
    .clk        (clk),
    .read       (bank_read[13]),
    .write      (bank_write[13]),
    .address    (bank_address[13]),
    .write_data (bank_write_data[13]),
    .read_data  (bank_read_data[13])
  );
  tsd_bank u_bank14 (
    .clk        (clk),
    .read       (bank_read[14]),
    .write      (bank_write[14]),
    .address    (bank_address[14]),
    .write_data (bank_write_data[14]),
    .read_data  (bank_read_data[14])
  );
  tsd_bank u_bank15 (
    .clk        (clk),
    .read       (bank_read[15]),
    .write      (bank_write[15]),
    .address    (bank_address[15]),
    .write_data (bank_write_data[15]),
    .read_data  (bank_read_data[15])
  );
  // release and output
  tsd_aligner u_aligner (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ready_now          (ready_now),
    .ready_next         (ready_next),
    .bad_now            (bad_now),
    .bad_next           (bad_next),
    .join_now           (join_now),
    .join_next          (join_next),
    .join_edge          (join_edge),
    .behind             (behind),
    .trailing           (trailing),
    .far                (far),
    .ahead_now          (ahead_now),
    .ahead_next         (ahead_next),
    .stalled            (stalled),
    .confirmed          (confirmed),
    .group_running      (group_running),
    .first_select_valid (first_select_valid),
    .first_select_track (first_select_track),
    .first_interval     (first_interval),
    .read_interval      (read_interval),
    .active             (active),
    .drop_select        (drop_select),
    .reading            (reading),
    .read_moved         (read_moved),
    .read_select        (read_select),
    .read_address       (read_address),
    .north_data         (chain_out[7]),
    .south_data         (chain_out[8]),
    .buffer_write       (buffer_write),
    .buffer_data        (buffer_data),
    .credit_return      (credit_return),
    .skew_event         (skew_event),
    .overflow_event     (overflow_event),
    .lost_event         (lost_event)
  );

  tsd_output_buffer u_output_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write          (buffer_write),
    .write_data     (buffer_data),
    .credit_return  (credit_return),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_taken (response_taken),
    .response_held  (response_held),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

  tsd_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_taken   (response_taken),
    .response_held    (response_held),
    .group_running    (group_running),
    .lock_sync        (lock_sync),
    .track_active     (active),
    .restart_latency  (restart_latency),
    .drop_events      (drop_events),
    .skew_event       (skew_event),
    .overflow_event   (overflow_event),
    .lost_event       (lost_event),
    .group_enable     (group_enable),
    .lock_delay       (lock_delay),
    .cfg_threshold    (cfg_threshold),
    .cfg_slip_penalty (cfg_slip_penalty),
    .cfg_miss_limit   (cfg_miss_limit)
  );

endmodule
