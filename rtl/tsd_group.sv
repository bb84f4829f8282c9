module tsd_group #(
  parameter int NUM_PHASES = 5
) (
  input  logic         grp_clk,
  input  logic [23:0]  grp_soft,
  input  logic         grp_valid,
  input  logic         grp_lock,
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         grp_rst_n,
  output logic [3:0]   cw_valid,
  input  logic [3:0]   cw_ready,
  output logic [199:0] cw_data,
  output logic         lock_sync,
  input  logic [9:0]   cfg_threshold,
  input  logic [5:0]   cfg_slip_penalty,
  input  logic [1:0]   cfg_miss_limit,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched by the scan insertion step
  input  logic [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   scan_out
);

  if (NUM_PHASES < 5 || NUM_PHASES > 9 || NUM_PHASES % 2 == 0) begin : gen_phases_check
    $error("NUM_PHASES must be odd, from 5 to 9");
  end

  // clocks, resets and lock
  logic group_clk;
  logic read_clk;
  logic group_rst_n;
  logic read_rst_n;
  logic flush;

  tsd_group_control u_control (
    .grp_clk     (grp_clk),
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n),
    .grp_rst_n   (grp_rst_n),
    .grp_lock    (grp_lock),
    .group_clk   (group_clk),
    .read_clk    (read_clk),
    .group_rst_n (group_rst_n),
    .read_rst_n  (read_rst_n),
    .flush       (flush),
    .lock_sync   (lock_sync)
  );

  // one lane and one FIFO per track
  for (genvar t = 0; t < 4; t++) begin : gen_track
    logic        write;
    logic [49:0] write_data;
    logic        full;

    tsd_lane #(
      .NUM_PHASES (NUM_PHASES)
    ) u_lane (
      .clk        (group_clk),
      .rst_n      (group_rst_n),
      .scan_en    (scan_en),
      .flush      (flush),
      .soft_value (grp_soft[6*t+5:6*t]),
      .valid      (grp_valid),
      .threshold  (cfg_threshold),
      .penalty    (cfg_slip_penalty),
      .miss_limit (cfg_miss_limit),
      .full       (full),
      .write      (write),
      .write_data (write_data)
    );

    tsd_track_fifo u_fifo (
      .write_clk   (group_clk),
      .write_rst_n (group_rst_n),
      .write       (write),
      .write_data  (write_data),
      .full        (full),
      .read_clk    (read_clk),
      .read_rst_n  (read_rst_n),
      .ready       (cw_ready[t]),
      .valid       (cw_valid[t]),
      .read_data   (cw_data[50*t+49:50*t]),
      .scan_en     (scan_en)
    );
  end

  assign scan_out = '0;

endmodule
