module tsd_output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [47:0] write_data,
  output logic        credit_return,

  input  logic        response_valid,
  input  logic [47:0] response_data,
  output logic        response_taken,
  output logic        response_held,

  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready
);

  localparam int ENTRIES = 16;

  logic [47:0] entry [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        waiting;
  logic        load;
  logic        pop;
  logic        out_response;

  // entries load on their own gated clock
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [47:0] stored;

    tsd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer[3:0] == index[3:0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  // out_ready reaches the pop and the credit through a few gates, and the
  // pointers carry a wrap bit so that no count sits behind the pop
  assign waiting = (write_pointer != read_pointer);
  assign load = ~out_valid | out_ready;
  assign response_taken = load & response_valid;
  assign pop = load & ~response_valid & waiting;
  assign credit_return = pop;
  assign response_held = out_response & ~load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
      out_response <= 1'b0;
      out_data <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (load) begin
        out_valid <= response_valid | waiting;
        out_response <= response_valid;
        out_data <= response_valid ? response_data : entry[read_pointer[3:0]];
      end
    end
  end

endmodule
