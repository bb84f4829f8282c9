module tsd_group_control (
  input  logic grp_clk,
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic grp_rst_n,
  input  logic grp_lock,
  output logic group_clk,
  output logic read_clk,
  output logic group_rst_n,
  output logic read_rst_n,
  output logic flush,
  output logic lock_sync
);

  // clocks, scan_clk in shift
  tsd_clock_mux u_group_clock (
    .func_clk  (grp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (group_clk)
  );

  tsd_clock_mux u_read_clock (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (read_clk)
  );

  // group domain and FIFO read side, both from the sequencer's request
  tsd_reset_sync u_group_reset (
    .clk         (group_clk),
    .rst_n_async (grp_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (group_rst_n)
  );

  tsd_reset_sync u_read_reset (
    .clk         (read_clk),
    .rst_n_async (grp_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (read_rst_n)
  );

  // lock: a low level flushes the lanes, and the core side reports it
  logic lock_group;

  tsd_sync u_lock_group (
    .clk   (group_clk),
    .rst_n (group_rst_n),
    .d     (grp_lock),
    .q     (lock_group)
  );

  assign flush = ~lock_group;

  tsd_sync u_lock_core (
    .clk   (read_clk),
    .rst_n (rst_n),
    .d     (grp_lock),
    .q     (lock_sync)
  );

endmodule
