module tsd_acquire #(
  parameter int NUM_PHASES = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic [9:0]                 field,
  input  logic                       mark_hit,
  input  logic                       mark_near,
  input  logic [9:0]                 mark_cost,
  input  logic [4:0]                 index_cost,
  input  logic [4:0]                 next_index_cost,
  input  logic [1:0]                 next_active,
  input  logic                       confirmed,
  input  logic                       next_confirmed,
  output logic [1:0]                 open,
  output logic [1:0]                 give_way,
  output logic [7:0]                 open_interval,
  output logic [NUM_PHASES-1:0][9:0] open_metric
);

  localparam int HALF = (NUM_PHASES - 1) / 2;
  localparam int MARK_AGE = 8 + HALF;

  // the correlator output is three bits behind the newest bit
  localparam int FULL = 27;

  // valid bits since the last flush
  logic [4:0] count;
  logic       complete;

  assign complete = count == 5'(FULL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else if (!complete) begin
      count <= count + 5'd1;
    end
  end

  // hits wait nine bits for their index and parity
  logic [7:0] hit_line;
  logic [7:0] near_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_line  <= '0;
      near_line <= '0;
    end else if (flush) begin
      hit_line  <= '0;
      near_line <= '0;
    end else begin
      hit_line  <= {hit_line[6:0], mark_hit & complete & ~confirmed};
      near_line <= {near_line[6:0], mark_near & complete & ~confirmed};
    end
  end

  // bits since the last hit that opened a slot
  logic [2:0] since;
  logic [2:0] next_since;

  always_comb begin
    if (flush) begin
      next_since = 3'(HALF + 1);
    end else if (|open) begin
      next_since = 3'd1;
    end else if (since <= 3'(HALF)) begin
      next_since = since + 3'd1;
    end else begin
      next_since = since;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 3'(HALF + 1);
    end else begin
      since <= next_since;
    end
  end

  // The hit of nine bits ago is judged one bit ahead, from the next state of
  // the slots and the field (field[8:0] holds the index and parity of the
  // next bit), so open leaves a register and every trellis load starts from flops.
  // While no slot is open, a near hit also opens one. Such a candidate gives
  // way to the next full hit that opens the other slot, unless that hit reads
  // its own interval plus one, so it never keeps a true mark from a slot.
  logic       candidate;
  logic       near_only;
  logic [1:0] near_slot;
  logic       opened_near;
  logic [7:0] near_interval;
  logic [7:0] candidate_interval;

  assign near_only     = near_line[7] & ~hit_line[7] & ~(|next_active);
  assign candidate     = (hit_line[7] | near_only) & ~flush & ~(^field[8:0]) & next_since > 3'(HALF) & ~next_confirmed;
  assign open_interval = field[9:2];

  // In the candidate's own cycle the index is still one bit short of its
  // place, so the give-way rule reads it from field[8:1].
  assign candidate_interval = field[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open        <= '0;
      give_way    <= '0;
      opened_near <= 1'b0;
    end else begin
      open[0]     <= candidate & ~next_active[0];
      open[1]     <= candidate & next_active[0] & ~next_active[1];
      give_way[0] <= candidate & hit_line[7] & near_slot[0] & next_active[0] & ~next_active[1] & candidate_interval != near_interval + 8'd1;
      give_way[1] <= candidate & hit_line[7] & near_slot[1] & next_active[1] & ~next_active[0] & candidate_interval != near_interval + 8'd1;
      opened_near <= near_only;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_slot     <= '0;
      near_interval <= '0;
    end else begin
      near_slot[0] <= open[0] ? opened_near : near_slot[0] & next_active[0];
      near_slot[1] <= open[1] ? opened_near : near_slot[1] & next_active[1];
      if (candidate & near_only) begin
        near_interval <= candidate_interval;
      end
    end
  end

  // Mark and index costs of the last bits, so that a slot opened nine bits
  // after its hit starts with the slot-0 branch metrics it has missed.
  logic [MARK_AGE:1][9:0] mark_line;
  logic [HALF-1:1][4:0]   index_line;
  logic [HALF:0][4:0]     next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_line  <= '0;
      index_line <= '0;
    end else begin
      mark_line     <= {mark_line[MARK_AGE-1:1], mark_cost};
      index_line[1] <= index_cost;
      for (int k = 2; k < HALF; k++) begin
        index_line[k] <= index_line[k-1];
      end
    end
  end

  // index costs as they will stand at the next bit, newest first
  assign next_index = {index_line, index_cost, next_index_cost};

  for (genvar p = 0; p < NUM_PHASES; p++) begin : gen_state
    localparam int OFFSET = p - HALF;

    logic [9:0] start;

    if (OFFSET <= 0) begin : gen_early
      assign start = mark_line[8-OFFSET] + 10'(next_index[-OFFSET]);
    end else begin : gen_late
      assign start = mark_line[8-OFFSET];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open_metric[p] <= '0;
      end else begin
        open_metric[p] <= start;
      end
    end
  end

endmodule
