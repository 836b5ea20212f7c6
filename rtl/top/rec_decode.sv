module rec_decode #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         reset,

  input  logic [191:0] rec_data,
  input  logic [7:0]   rec_valid,
  input  logic [2:0]   sample_valid,
  input  logic         sweep_done,

  output logic [7:0]   lane_dispatch,
  output logic         running,
  output logic         start,
  output logic         write_enable,
  output logic [1:0]   write_addr,
  output logic [15:0]  write_data,
  output logic         clear_pulse,
  output logic         sweep_go,
  output logic         sweep_clear,
  output logic [47:0]  header_counts
);

  localparam int H = TAPS / 2;
  localparam logic [4:0] REACH_BACK = 5'(H - 1);
  localparam logic [4:0] LAST_INSIDE = 5'(26 + H - TAPS);
  localparam logic [7:0] LENGTH_MIN = 8'd112;
  localparam logic [7:0] LENGTH_MAX = 8'd160;
  localparam logic [7:0] CLEAR_CYCLES = 8'd160;
  localparam logic [7:0] DRAIN_CYCLES = 8'd32;

  localparam logic [2:0] OP_START = 3'd1;
  localparam logic [2:0] OP_STOP = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_SWEEP = 3'd4;
  localparam logic [2:0] OP_SWEEP_CLEAR = 3'd5;
  localparam logic [2:0] OP_WRITE = 3'd6;

  typedef enum logic [2:0] {
    CLEARING,
    STOPPED,
    RUNNING,
    DRAINING,
    SWEEPING
  } state_t;

  function automatic logic [3:0] popcount(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'b0, bits[i]};
    end
    return total;
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'b0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  state_t      state;
  logic [7:0]  count;
  logic        drain_to_sweep;

  logic [7:0]  is_ui;
  logic [7:0]  is_command;
  logic [7:0]  length_ok;
  logic [7:0]  considered;
  logic [22:0] command;
  logic [2:0]  op;
  logic        any_command;
  logic        stopped;
  logic        accept_start;
  logic        accept_stop;
  logic        accept_clear;
  logic        accept_sweep;
  logic        accept_write;
  logic        accepted;

  // lane classes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      is_ui[i] = rec_valid[i] & !rec_data[24*i+23];
      is_command[i] = rec_valid[i] & rec_data[24*i+23];
      length_ok[i] = rec_data[24*i+10 +: 8] >= LENGTH_MIN && rec_data[24*i+10 +: 8] <= LENGTH_MAX;
    end
  end

  assign running = state == RUNNING;
  assign stopped = state == STOPPED;
  assign lane_dispatch = is_ui & length_ok & {8{running}};

  // lowest command lane
  assign considered = is_command & (~is_command + 8'd1);
  assign any_command = |is_command;

  always_comb begin
    command = '0;
    for (int i = 0; i < 8; i++) begin
      if (considered[i]) begin
        command = rec_data[24*i +: 23];
      end
    end
  end

  assign op = command[22:20];
  assign accept_start = any_command && op == OP_START && stopped;
  assign accept_stop = any_command && op == OP_STOP && running;
  assign accept_clear = any_command && op == OP_CLEAR && stopped;
  assign accept_sweep = any_command && (op == OP_SWEEP || op == OP_SWEEP_CLEAR) && (stopped || running);
  assign accept_write = any_command && op == OP_WRITE && stopped && command[19:18] == 2'b00;
  assign accepted = accept_start | accept_stop | accept_clear | accept_sweep | accept_write;

  assign start = accept_start;

  // a register write lands a cycle late, which no port shows because writes are taken only while stopped
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept_write;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= command[17:16];
    write_data <= command[15:0];
  end

  // control state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CLEARING;
      count <= '0;
      drain_to_sweep <= 1'b0;
      clear_pulse <= 1'b0;
      sweep_go <= 1'b0;
      sweep_clear <= 1'b0;
    end else begin
      clear_pulse <= accept_clear;
      sweep_go <= 1'b0;
      case (state)
        CLEARING: begin
          if (count == CLEAR_CYCLES) begin
            state <= STOPPED;
          end else begin
            count <= count + 8'd1;
          end
        end
        STOPPED: begin
          if (accept_start) begin
            state <= RUNNING;
          end else if (accept_clear) begin
            state <= CLEARING;
            count <= 8'd1;
          end else if (accept_sweep) begin
            state <= SWEEPING;
            sweep_go <= 1'b1;
            sweep_clear <= op == OP_SWEEP_CLEAR;
          end
        end
        RUNNING: begin
          if (accept_stop || accept_sweep) begin
            state <= DRAINING;
            count <= 8'd1;
            drain_to_sweep <= accept_sweep;
            sweep_clear <= op == OP_SWEEP_CLEAR;
          end
        end
        DRAINING: begin
          if (count == DRAIN_CYCLES && drain_to_sweep) begin
            state <= SWEEPING;
            sweep_go <= 1'b1;
          end else if (count == DRAIN_CYCLES) begin
            state <= STOPPED;
          end else begin
            count <= count + 8'd1;
          end
        end
        SWEEPING: begin
          if (sweep_done) begin
            state <= STOPPED;
          end
        end
        default: begin
          state <= CLEARING;
        end
      endcase
    end
  end

  // per-cycle counts, finished a cycle later when the next word's valid is known
  logic [3:0]      dropped_lanes;
  logic [3:0]      length_rejects;
  logic [3:0]      commands;
  logic            command_accepted;
  logic [7:0]      pending;
  logic [7:0][4:0] pending_sample;
  logic            snapshot;

  always_ff @(posedge clk) begin
    dropped_lanes <= popcount(is_ui & {8{!running}});
    length_rejects <= popcount(is_ui & ~length_ok & {8{running}});
    commands <= popcount(is_command);
    command_accepted <= accepted;
    pending <= lane_dispatch;
    snapshot <= accept_sweep;
    for (int i = 0; i < 8; i++) begin
      pending_sample[i] <= rec_data[24*i+5 +: 5];
    end
  end

  // window touches an invalid word
  logic [7:0] touch_rejects;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      touch_rejects[i] = pending[i] & (!sample_valid[1] | (pending_sample[i] < REACH_BACK && !sample_valid[2]) | (pending_sample[i] > LAST_INSIDE && !sample_valid[0]));
    end
  end

  // per-cycle increments, registered ahead of the counters
  logic [3:0] dropped_increment;
  logic [3:0] rejected_increment;
  logic [3:0] ignored_increment;
  logic       snapshot_now;

  always_ff @(posedge clk) begin
    dropped_increment <= dropped_lanes;
    rejected_increment <= length_rejects + popcount(touch_rejects);
    ignored_increment <= commands - {3'b0, command_accepted};
    snapshot_now <= snapshot;
  end

  // saturating counts and the header snapshot
  logic [15:0] dropped;
  logic [15:0] rejected;
  logic [15:0] ignored;
  logic [15:0] dropped_next;
  logic [15:0] rejected_next;
  logic [15:0] ignored_next;

  assign dropped_next = saturate_add(dropped, dropped_increment);
  assign rejected_next = saturate_add(rejected, rejected_increment);
  assign ignored_next = saturate_add(ignored, ignored_increment);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= '0;
      rejected <= '0;
      ignored <= '0;
    end else if (snapshot_now) begin
      dropped <= '0;
      rejected <= '0;
      ignored <= '0;
    end else begin
      dropped <= dropped_next;
      rejected <= rejected_next;
      ignored <= ignored_next;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_now) begin
      header_counts <= {ignored_next, rejected_next, dropped_next};
    end
  end

endmodule
