module smp_pipe #(
  parameter int TAPS = 6
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [319:0]        smp_in_data,
  input  logic                smp_in_valid,
  input  logic [191:0]        rec_in_data,
  input  logic [7:0]          rec_in_valid,

  output logic [191:0]        rec_data,
  output logic [7:0]          rec_valid,
  output logic [2:0]          sample_valid,
  input  logic [7:0]          lane_dispatch,
  input  logic [2:0]          phase,

  output logic [7:0][319:0]   cut_word,
  output logic [7:0]          cut_word_valid,
  output logic [7:0][10*(TAPS-TAPS/2+5)-1:0] cut_next,
  output logic [7:0]          cut_next_valid,
  output logic [7:0][9:0]     cut_start,
  output logic [7:0][7:0]     cut_length,
  output logic [7:0][2:0]     cut_phase,
  output logic [7:0]          cut_dispatch,

  output logic [319:0]        smp_out_data,
  output logic                smp_out_valid
);

  // each cutter takes the output and the input of the spine stage nearest its slice
  // slice 0 uses stage 1 because the input of stage 0 comes straight from the pins
  function automatic int lane_stage(input int lane);
    if (lane < 4) begin
      return 1;
    end
    if (lane < 7) begin
      return 2;
    end
    return 3;
  endfunction

  logic [3:0][319:0] word;
  logic [3:0]        valid;
  logic [3:1][2:0]   phase_stage;

  // sample spine
  always_ff @(posedge clk) begin
    word[0] <= smp_in_data;
    word[1] <= word[0];
    word[2] <= word[1];
    word[3] <= word[2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], smp_in_valid};
    end
  end

  assign smp_out_data = word[3];
  assign smp_out_valid = valid[3];
  assign sample_valid = valid[2:0];

  // record input register
  always_ff @(posedge clk) begin
    rec_data <= rec_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= rec_in_valid;
    end
  end

  // base phase travels once per stage, shared by the lanes still on the spine
  always_ff @(posedge clk) begin
    phase_stage[1] <= phase;
    phase_stage[2] <= phase_stage[1];
    phase_stage[3] <= phase_stage[2];
  end

  // decoded records, each lane ending at its own cutter
  for (genvar i = 0; i < 8; i++) begin : lane
    localparam int STAGES = lane_stage(i);

    logic [STAGES:1][9:0] start;
    logic [STAGES:1][7:0] length;
    logic [STAGES:1]      dispatch;

    always_ff @(posedge clk) begin
      start[1] <= rec_data[24*i +: 10];
      length[1] <= rec_data[24*i+10 +: 8];
      for (int s = 2; s <= STAGES; s++) begin
        start[s] <= start[s-1];
        length[s] <= length[s-1];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        dispatch <= '0;
      end else begin
        dispatch[1] <= lane_dispatch[i];
        for (int s = 2; s <= STAGES; s++) begin
          dispatch[s] <= dispatch[s-1];
        end
      end
    end

    assign cut_start[i] = start[STAGES];
    assign cut_length[i] = length[STAGES];
    assign cut_dispatch[i] = dispatch[STAGES];
    assign cut_phase[i] = phase_stage[STAGES];
    assign cut_word[i] = word[STAGES];
    assign cut_word_valid[i] = valid[STAGES];
    assign cut_next[i] = word[STAGES-1][10*(TAPS-TAPS/2+5)-1:0];
    assign cut_next_valid[i] = valid[STAGES-1];
  end

endmodule
