module win_cut #(
  parameter int TAPS = 6
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic [319:0]              word,
  input  logic                      word_valid,
  input  logic [10*(TAPS-TAPS/2+5)-1:0]  next,
  input  logic                      next_valid,
  input  logic [9:0]                start,
  input  logic [7:0]                length,
  input  logic [2:0]                phase,
  input  logic                      dispatch,

  output logic                      win_valid,
  output logic [10*(TAPS+5)-1:0]    win_data,
  output logic [4:0]                win_frac,
  output logic [7:0]                win_len,
  output logic [2:0]                win_phase
);

  localparam int H = TAPS / 2;
  localparam int WIN = TAPS + 5;
  localparam int BACK = H - 1;
  localparam logic [4:0] REACH_BACK = 5'(BACK);
  localparam logic [4:0] LAST_INSIDE = 5'(26 + H - TAPS);

  // tail of the previous word, as far back as a window reaches
  logic [10*BACK-1:0] tail;
  logic               tail_valid;

  always_ff @(posedge clk) begin
    tail <= word[319 -: 10*BACK];
    tail_valid <= word_valid;
  end

  // every sample a window can reach, cut by a log shifter
  logic [4:0]                   sample;
  logic [10*(WIN+31)-1:0]       reach;
  logic [10*(WIN+15)-1:0]       shift16;
  logic [10*(WIN+7)-1:0]        shift8;
  logic [10*(WIN+3)-1:0]        shift4;
  logic [10*(WIN+1)-1:0]        shift2;
  logic [10*WIN-1:0]            shift1;

  assign sample = start[9:5];
  assign reach = {next, word, tail};
  assign shift16 = sample[4] ? reach[160 +: 10*(WIN+15)] : reach[0 +: 10*(WIN+15)];
  assign shift8 = sample[3] ? shift16[80 +: 10*(WIN+7)] : shift16[0 +: 10*(WIN+7)];
  assign shift4 = sample[2] ? shift8[40 +: 10*(WIN+3)] : shift8[0 +: 10*(WIN+3)];
  assign shift2 = sample[1] ? shift4[20 +: 10*(WIN+1)] : shift4[0 +: 10*(WIN+1)];
  assign shift1 = sample[0] ? shift2[10 +: 10*WIN] : shift2[0 +: 10*WIN];

  // reject a window that touches an invalid word
  logic accept;

  assign accept = dispatch & word_valid & (sample >= REACH_BACK || tail_valid) & (sample <= LAST_INSIDE || next_valid);

  always_ff @(posedge clk) begin
    win_data <= shift1;
    win_frac <= start[4:0];
    win_len <= length;
    win_phase <= phase;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= accept;
    end
  end

endmodule
