module tsd_acquire #(
  parameter int NUM_PHASES = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic [9:0]                 field,
  input  logic [98:0]                preceding,
  input  logic                       mark_near,
  input  logic                       mark_hit,
  input  logic [9:0]                 mark_margin,
  input  logic [9:0]                 mark_cost,
  input  logic [4:0]                 index_cost,
  input  logic [4:0]                 next_index_cost,
  input  logic [1:0]                 next_active,
  input  logic [1:0]                 checking,
  input  logic [1:0]                 doubt,
  input  logic [1:0]                 own_mark,
  input  logic                       confirmed,
  input  logic                       next_confirmed,
  output logic [1:0]                 open,
  output logic [7:0]                 open_interval,
  output logic [1:0]                 open_failing,
  output logic [NUM_PHASES-1:0][9:0] open_metric
);

  localparam int HALF = (NUM_PHASES - 1) / 2;
  localparam int MARK_AGE = 8 + HALF;

  // the correlator output is three bits behind the newest bit
  localparam int FULL = 27;

  // the three codeword windows before a hit's mark are all held from this count on
  localparam int SEEN = FULL + 107;

  // valid bits since the last flush
  logic [7:0] count;
  logic       complete;
  logic       seen;

  assign complete = count >= 8'(FULL);
  assign seen     = count == 8'(SEEN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else if (!seen) begin
      count <= count + 8'd1;
    end
  end

  // hits wait nine bits for their index and parity
  logic [7:0]      hit_line;
  logic [7:0]      full_line;
  logic [7:0][9:0] score_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_line <= '0;
    end else if (flush) begin
      hit_line <= '0;
    end else begin
      hit_line <= {hit_line[6:0], mark_near & complete & ~confirmed};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_line  <= '0;
      score_line <= '0;
    end else begin
      full_line  <= {full_line[6:0], mark_hit};
      score_line <= {score_line[6:0], mark_margin};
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
  logic       candidate;
  logic [1:0] free;
  logic [7:0] candidate_interval;

  assign free      = ~next_active;
  assign candidate = hit_line[7] & ~flush & ~(^field[8:0]) & next_since > 3'(HALF) & ~next_confirmed & ~(|own_mark);

  // In the candidate's own cycle the index is still one bit short of its
  // place, so it is read from field[8:1].
  assign candidate_interval = field[8:1];
  assign open_interval      = field[9:2];

  // codeword windows before the judged hit's mark that fail parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_failing <= '0;
    end else if (seen) begin
      open_failing <= 2'(~^preceding[32:0]) + 2'(~^preceding[65:33]) + 2'(~^preceding[98:66]);
    end else begin
      open_failing <= '0;
    end
  end

  // opening score and the index of the next mark of each open candidate
  logic [1:0][9:0] slot_score;
  logic [1:0][7:0] next_mark;
  logic            newest;

  // With both slots busy the hit takes the lower-scoring candidate's slot if
  // it scores as high or higher. Of two candidates with equal scores, one in
  // doubt is taken first, and then the newer one, which has shown less of
  // its grid. A candidate whose next mark this hit may be is kept, and the
  // other one is tried instead, which the hit must then outscore. No
  // candidate is displaced while a mark check is under way, because its
  // outcome is not known until the check leaves the traceback.
  //
  // A near hit whose index lies on the bank row of an open candidate's first
  // interval may only take that candidate's slot, under the same score test,
  // because its words would overwrite that row. Full hits are exempt, since
  // false marks can lie ahead of the true one on its own row.
  logic [1:0] kept;
  logic       held;
  logic [1:0] same_row;
  logic [1:0] tied;
  logic [1:0] beaten;
  logic [1:0] row_beaten;
  logic       first_choice;
  logic [1:0] displace;
  logic [1:0] row_take;
  logic [1:0] take;
  logic [3:0] row_mark;

  assign row_mark = candidate_interval[3:0] + 4'd1;

  // A displacement needs both slots busy, so kept and held leave out the
  // slots' next state, which comes late in the cycle.
  for (genvar s = 0; s < 2; s++) begin : gen_compare
    assign kept[s]     = candidate_interval == next_mark[s];
    assign same_row[s] = ~full_line[7] & ~free[s] & row_mark == next_mark[s][3:0];
    assign tied[s]     = score_line[7] >= slot_score[s];
  end

  assign held = |kept;

  for (genvar s = 0; s < 2; s++) begin : gen_score
    assign beaten[s]     = held ? score_line[7] > slot_score[s] : tied[s];
    assign row_beaten[s] = free[1-s] ? tied[s] : beaten[s];
  end

  assign first_choice = slot_score[1] < slot_score[0] ||
                        (slot_score[1] == slot_score[0] && (doubt[1] != doubt[0] ? doubt[1] : newest == 1'b1));
  assign displace[0]  = ~(|checking) & ~kept[0] & beaten[0] & (~first_choice | kept[1]);
  assign displace[1]  = ~(|checking) & ~kept[1] & beaten[1] & (first_choice | kept[0]);
  assign row_take[0]  = ~(|checking) & same_row[0] & row_beaten[0] & (~same_row[1] | ~first_choice);
  assign row_take[1]  = ~(|checking) & same_row[1] & row_beaten[1] & (~same_row[0] | first_choice);

  always_comb begin
    if (|same_row) begin
      take = row_take;
    end else begin
      take[0] = free[0] | (~free[1] & displace[0]);
      take[1] = ~free[0] & (free[1] | displace[1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
    end else begin
      open <= {2{candidate}} & take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_score <= '0;
      next_mark  <= '0;
      newest     <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (candidate & take[s]) begin
          slot_score[s] <= score_line[7];
          next_mark[s]  <= candidate_interval + 8'd1;
          newest        <= 1'(s);
        end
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
