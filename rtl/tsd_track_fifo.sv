module tsd_track_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [49:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        ready,
  output logic        valid,
  output logic [49:0] read_data,
  input  logic        scan_en
);

  // write side
  logic [2:0] write_count;
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] read_gray_sync;
  logic       push;

  assign full = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign push = write & ~full;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (push) begin
      write_count <= write_count + 3'd1;
      write_gray  <= (write_count + 3'd1) ^ ((write_count + 3'd1) >> 1);
    end
  end

  tsd_sync #(
    .WIDTH (3)
  ) u_rd_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // four entries, each behind its own clock gate
  logic [3:0][49:0] entry;

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic        entry_clk;
    logic [49:0] mem;

    tsd_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_count[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        mem <= '0;
      end else begin
        mem <= write_data;
      end
    end

    assign entry[i] = mem;
  end

  // read side, with the head word in the output register
  logic [2:0] read_count;
  logic [2:0] write_gray_sync;
  logic       empty;
  logic       pop;
  logic       read_clk_gated;

  assign empty = read_gray == write_gray_sync;
  assign pop   = ~empty & (~valid | ready);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
      valid      <= 1'b0;
    end else begin
      if (pop) begin
        read_count <= read_count + 3'd1;
        read_gray  <= (read_count + 3'd1) ^ ((read_count + 3'd1) >> 1);
      end
      if (pop) begin
        valid <= 1'b1;
      end else if (ready) begin
        valid <= 1'b0;
      end
    end
  end

  tsd_sync #(
    .WIDTH (3)
  ) u_wr_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  tsd_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk_gated)
  );

  always_ff @(posedge read_clk_gated or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= entry[read_count[1:0]];
    end
  end

endmodule
