module tsd_framer #(
  parameter int NUM_PHASES = 5,
  parameter int HISTORY    = 150
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [HISTORY-1:0] history,
  input  logic [3:0]         state,
  input  logic               cut,
  input  logic [4:0]         cut_slot,
  input  logic [7:0]         cut_interval,
  input  logic [1:0]         confidence,
  input  logic [1:0]         status,
  input  logic               open,
  input  logic               recentre,
  input  logic signed [3:0]  shift,
  input  logic               drop,
  input  logic               accept,
  output logic [7:0]         index,
  output logic               index_even,
  output logic               pending,
  output logic               moved_up,
  output logic               moved_down,
  output logic [49:0]        word
);

  // The cut comes at a fixed time after its exchange, so the first bit of the
  // slot at the lowest state is always the oldest bit of the history.
  logic [32:0] bits;

  always_comb begin
    for (int j = 0; j < 33; j++) begin
      bits[j] = history[HISTORY-1-j];
      for (int p = 1; p < NUM_PHASES; p++) begin
        if (state == 4'(p)) begin
          bits[j] = history[HISTORY-1-j-p];
        end
      end
    end
  end

  // resync field: index most significant bit first, then even parity
  for (genvar i = 0; i < 8; i++) begin : gen_index
    assign index[i] = bits[31-i];
  end

  assign index_even = ~(^bits[32:24]);

  // codeword: data 31 to 16, odd parity, data 15 to 0
  logic [31:0] data;
  logic        parity_error;

  for (genvar i = 0; i < 16; i++) begin : gen_data
    assign data[31-i] = bits[i];
    assign data[15-i] = bits[17+i];
  end

  assign parity_error = ~(^bits);

  // offset of the previous word, in the current frame
  logic signed [5:0] previous;
  logic              previous_valid;
  logic              slip;

  assign slip       = previous_valid && previous != $signed({2'd0, state});
  assign moved_up   = previous_valid && previous < $signed({2'd0, state});
  assign moved_down = previous_valid && previous > $signed({2'd0, state});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous       <= '0;
      previous_valid <= 1'b0;
    end else if (open) begin
      previous_valid <= 1'b0;
    end else if (cut) begin
      previous       <= $signed({2'd0, state});
      previous_valid <= 1'b1;
    end else if (recentre) begin
      previous       <= previous - 6'(shift);
    end
  end

  // word waiting for the FIFO write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      word    <= '0;
    end else if (drop) begin
      pending <= 1'b0;
    end else if (cut) begin
      pending <= 1'b1;
      word    <= {status, cut_interval, 4'(cut_slot - 5'd1), slip, confidence, parity_error, data};
    end else if (accept) begin
      pending <= 1'b0;
    end
  end

endmodule
