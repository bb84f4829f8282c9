module tsd_read_capture #(
  parameter bit LATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        suspect,
  input  logic [47:0] read_data,
  input  logic [47:0] chain_in,
  output logic [47:0] chain_out
);

  logic        read_q;
  logic        suspect_q;
  logic        capture_valid;
  logic        capture_suspect;
  logic        word_valid;
  logic        word_suspect;
  logic        capture_clk;
  logic [47:0] capture;
  logic [47:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      suspect_q <= 1'b0;
      capture_valid <= 1'b0;
      capture_suspect <= 1'b0;
    end else begin
      read_q <= read;
      suspect_q <= suspect;
      capture_valid <= read_q;
      capture_suspect <= suspect_q;
    end
  end

  // the late join relies on a bank never being read in two consecutive cycles
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!(read && read_q));
    end
  end

  // inner tracks join the chain one cycle later
  if (LATE) begin : g_late
    logic late_valid;
    logic late_suspect;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_valid <= 1'b0;
        late_suspect <= 1'b0;
      end else begin
        late_valid <= capture_valid;
        late_suspect <= capture_suspect;
      end
    end

    assign word_valid = late_valid;
    assign word_suspect = late_suspect;
  end else begin : g_early
    assign word_valid = capture_valid;
    assign word_suspect = capture_suspect;
  end

  // data out goes straight into the capture flops, 5.3 ns after the bank clock
  tsd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

  // suspect rows leave flagged as a slip with confidence 0
  always_comb begin
    word = capture;
    if (word_suspect) begin
      word[35] = 1'b1;
      word[34:33] = 2'b00;
    end
  end

  assign chain_out = chain_in | (word & {48{word_valid}});

endmodule
