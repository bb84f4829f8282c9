module tsd_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic [15:0] cmd_data,
  output logic        cmd_ready,

  output logic        response_valid,
  output logic [47:0] response_data,
  input  logic        response_taken,
  input  logic        response_held,

  input  logic [3:0]  group_running,
  input  logic [3:0]  lock_sync,
  input  logic [15:0] track_active,
  input  logic [63:0] restart_latency,
  input  logic [15:0] drop_events,
  input  logic        skew_event,
  input  logic        overflow_event,
  input  logic        lost_event,

  output logic [3:0]  group_enable,
  output logic [15:0] lock_delay,
  output logic [39:0] cfg_threshold,
  output logic [23:0] cfg_slip_penalty,
  output logic [7:0]  cfg_miss_limit
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_SLIP_PENALTY = 8'h04;
  localparam logic [7:0] ADDRESS_MISS_LIMIT = 8'h05;
  localparam logic [7:0] ADDRESS_LOCK_DELAY = 8'h06;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_SKEW_COUNT = 8'h11;
  localparam logic [7:0] ADDRESS_OVERFLOW_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_LOST_COUNT = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h5453_4401;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN_ADDRESS = 2'd2;

  logic [1:0]  phase;
  logic        accept;
  logic        complete;
  logic        execute;
  logic [1:0]  opcode;
  logic [3:0]  tag;
  logic [7:0]  address;
  logic [15:0] data_low;
  logic [15:0] write_value;
  logic        is_read;
  logic        is_write;

  logic [9:0]  threshold;
  logic [5:0]  slip_penalty;
  logic [1:0]  miss_limit;
  logic [15:0] drop_count;
  logic [15:0] skew_count;
  logic [15:0] overflow_count;
  logic [15:0] lost_count;

  logic        known;
  logic        writable;
  logic [31:0] read_value;
  logic        clear_drop;
  logic        clear_skew;
  logic        clear_overflow;
  logic        clear_lost;
  logic [4:0]  drop_sum;
  logic [4:0]  drop_total;

  // packet parsing, the input words go straight into registers
  assign accept = cmd_valid & cmd_ready;
  assign complete = accept & ((phase == 2'd0) ? (cmd_data[15:14] != 2'b01) : (phase == 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      opcode <= '0;
      tag <= '0;
      address <= '0;
      data_low <= '0;
      execute <= 1'b0;
      cmd_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (accept) begin
        case (phase)
          2'd0: begin
            opcode <= cmd_data[15:14];
            tag <= cmd_data[13:10];
            address <= cmd_data[7:0];
            data_low <= '0;
            phase <= (cmd_data[15:14] == 2'b01) ? 2'd1 : 2'd0;
          end
          2'd1: begin
            phase <= 2'd2;
          end
          default: begin
            data_low <= cmd_data;
            phase <= 2'd0;
          end
        endcase
      end
      execute <= complete;
      if (execute) begin
        response_valid <= 1'b1;
      end else if (response_taken) begin
        response_valid <= 1'b0;
      end
      // the next command waits until the response has moved on out_data
      cmd_ready <= ~complete & ~execute & ~response_valid & ~response_held;
    end
  end

  // register file
  assign is_read = (opcode == 2'b00);
  assign is_write = (opcode == 2'b01);
  assign write_value = data_low;

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: begin
        read_value = {28'd0, group_enable};
        writable = 1'b1;
      end
      ADDRESS_STATUS: read_value = {8'd0, track_active, lock_sync, ~group_running};
      ADDRESS_THRESHOLD: begin
        read_value = {22'd0, threshold};
        writable = 1'b1;
      end
      ADDRESS_SLIP_PENALTY: begin
        read_value = {26'd0, slip_penalty};
        writable = 1'b1;
      end
      ADDRESS_MISS_LIMIT: begin
        read_value = {30'd0, miss_limit};
        writable = 1'b1;
      end
      ADDRESS_LOCK_DELAY: begin
        read_value = {16'd0, lock_delay};
        writable = 1'b1;
      end
      8'h08: read_value = {16'd0, restart_latency[15:0]};
      8'h09: read_value = {16'd0, restart_latency[31:16]};
      8'h0a: read_value = {16'd0, restart_latency[47:32]};
      8'h0b: read_value = {16'd0, restart_latency[63:48]};
      ADDRESS_DROP_COUNT: begin
        read_value = {16'd0, drop_count};
        writable = 1'b1;
      end
      ADDRESS_SKEW_COUNT: begin
        read_value = {16'd0, skew_count};
        writable = 1'b1;
      end
      ADDRESS_OVERFLOW_COUNT: begin
        read_value = {16'd0, overflow_count};
        writable = 1'b1;
      end
      ADDRESS_LOST_COUNT: begin
        read_value = {16'd0, lost_count};
        writable = 1'b1;
      end
      default: known = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (execute) begin
      response_data[47] <= 1'b1;
      response_data[46] <= 1'b0;
      response_data[45:42] <= tag;
      response_data[39:32] <= address;
      if (!is_read && !is_write) begin
        response_data[41:40] <= STATUS_BAD_OPCODE;
        response_data[31:0] <= '0;
      end else if (!known) begin
        response_data[41:40] <= STATUS_UNKNOWN_ADDRESS;
        response_data[31:0] <= '0;
      end else begin
        response_data[41:40] <= STATUS_DONE;
        response_data[31:0] <= is_read ? read_value : 32'd0;
      end
    end
  end

  assign clear_drop = execute & is_write & (address == ADDRESS_DROP_COUNT);
  assign clear_skew = execute & is_write & (address == ADDRESS_SKEW_COUNT);
  assign clear_overflow = execute & is_write & (address == ADDRESS_OVERFLOW_COUNT);
  assign clear_lost = execute & is_write & (address == ADDRESS_LOST_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_enable <= 4'hf;
      threshold <= 10'd320;
      slip_penalty <= 6'd32;
      miss_limit <= 2'd2;
      lock_delay <= 16'd32;
    end else if (execute && is_write && writable) begin
      case (address)
        ADDRESS_CONTROL: group_enable <= write_value[3:0];
        ADDRESS_THRESHOLD: threshold <= write_value[9:0];
        ADDRESS_SLIP_PENALTY: slip_penalty <= write_value[5:0];
        ADDRESS_MISS_LIMIT: miss_limit <= write_value[1:0];
        ADDRESS_LOCK_DELAY: lock_delay <= write_value[15:0];
        default: ;
      endcase
    end
  end

  // counters, a clearing write and an event in one cycle leave a count of one
  // the sixteen drop pulses are summed a cycle ahead of the counter
  always_comb begin
    drop_sum = '0;
    for (int track = 0; track < 16; track++) begin
      drop_sum = drop_sum + {4'd0, drop_events[track]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_total <= '0;
    end else begin
      drop_total <= drop_sum;
    end
  end

  tsd_event_counter #(.STEP_WIDTH(5)) u_drop_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_drop),
    .step  (drop_total),
    .count (drop_count)
  );

  tsd_event_counter #(.STEP_WIDTH(1)) u_skew_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_skew),
    .step  (skew_event),
    .count (skew_count)
  );

  tsd_event_counter #(.STEP_WIDTH(1)) u_overflow_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_overflow),
    .step  (overflow_event),
    .count (overflow_count)
  );

  tsd_event_counter #(.STEP_WIDTH(1)) u_lost_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_lost),
    .step  (lost_event),
    .count (lost_count)
  );

  // partition fields follow the registers only while the group is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= {4{10'd320}};
      cfg_slip_penalty <= {4{6'd32}};
      cfg_miss_limit <= {4{2'd2}};
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (!group_running[group]) begin
          cfg_threshold[10*group +: 10] <= threshold;
          cfg_slip_penalty[6*group +: 6] <= slip_penalty;
          cfg_miss_limit[2*group +: 2] <= miss_limit;
        end
      end
    end
  end

endmodule
