module tsd_acquire #(
  parameter int NUM_PHASES = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic [8:0]                 field,
  input  logic                       mark_hit,
  input  logic [9:0]                 mark_cost,
  input  logic [4:0]                 index_cost,
  input  logic [1:0]                 active,
  input  logic                       confirmed,
  output logic [1:0]                 open,
  output logic [7:0]                 open_interval,
  output logic [NUM_PHASES-1:0][9:0] open_metric
);

  localparam int HALF = (NUM_PHASES - 1) / 2;
  localparam int MARK_AGE = 9 + HALF;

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
  logic [8:0] hit_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_line <= '0;
    end else if (flush) begin
      hit_line <= '0;
    end else begin
      hit_line <= {hit_line[7:0], mark_hit & complete & ~confirmed};
    end
  end

  // bits since the last hit that opened a slot
  logic [2:0] since;
  logic       near;

  assign near = since <= 3'(HALF);

  // evaluate the hit of nine bits ago
  logic candidate;

  assign candidate     = hit_line[8] & ~(^field) & ~near & ~confirmed;
  assign open[0]       = candidate & ~active[0];
  assign open[1]       = candidate & active[0] & ~active[1];
  assign open_interval = field[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 3'(HALF + 1);
    end else if (flush) begin
      since <= 3'(HALF + 1);
    end else if (|open) begin
      since <= 3'd1;
    end else if (near) begin
      since <= since + 3'd1;
    end
  end

  // Mark and index costs of the last bits, so that a slot opened nine bits
  // after its hit starts with the slot-0 branch metrics it has missed.
  logic [MARK_AGE:1][9:0] mark_line;
  logic [HALF:1][4:0]     index_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_line  <= '0;
      index_line <= '0;
    end else begin
      mark_line  <= {mark_line[MARK_AGE-1:1], mark_cost};
      index_line <= {index_line[HALF-1:1], index_cost};
    end
  end

  for (genvar p = 0; p < NUM_PHASES; p++) begin : gen_state
    localparam int OFFSET = p - HALF;

    if (OFFSET < 0) begin : gen_early
      assign open_metric[p] = mark_line[9-OFFSET] + 10'(index_line[-OFFSET]);
    end else if (OFFSET == 0) begin : gen_centre
      assign open_metric[p] = mark_line[9] + 10'(index_cost);
    end else begin : gen_late
      assign open_metric[p] = mark_line[9-OFFSET];
    end
  end

endmodule
