module skomer_eye #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [319:0] smp_in_data,
  input  logic         smp_in_valid,
  input  logic [191:0] rec_in_data,
  input  logic [7:0]   rec_in_valid,
  output logic [319:0] smp_out_data,
  output logic         smp_out_valid,

  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  output logic [63:0]  lnk_data,
  output logic         lnk_valid,
  output logic         lnk_last,
  input  logic         lnk_ready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int WIN = TAPS + 5;

  // The slices are hardened at their default of 4 taps and take no parameter,
  // so elaboration stops where the top's filter would differ from theirs.
  localparam int SLICE_TAPS = 4;

  if (TAPS != SLICE_TAPS) begin : taps_mismatch
    $error("skomer_eye: TAPS %0d differs from the slices' %0d taps", TAPS, SLICE_TAPS);
  end

  // resets, bypassed in test mode
  logic core_release;
  logic link_release;
  logic core_reset;
  logic link_reset;

  sync_cell core_reset_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(1'b1),
    .q(core_release)
  );

  sync_cell link_reset_sync (
    .clk(lnk_clk),
    .clear_n(lnk_rst_n),
    .d(1'b1),
    .q(link_release)
  );

  assign core_reset = test_mode ? !rst_n : !core_release;
  assign link_reset = test_mode ? !lnk_rst_n : !link_release;

  // sample spine and records
  logic [191:0]                 rec_data;
  logic [7:0]                   rec_valid;
  logic [2:0]                   sample_valid;
  logic [7:0]                   lane_dispatch;
  logic [2:0]                   phase;
  logic [7:0][319:0]            cut_word;
  logic [7:0]                   cut_word_valid;
  logic [7:0][10*(TAPS-TAPS/2+5)-1:0] cut_next;
  logic [7:0]                   cut_next_valid;
  logic [7:0][9:0]              cut_start;
  logic [7:0][7:0]              cut_length;
  logic [7:0][2:0]              cut_phase;
  logic [7:0]                   cut_dispatch;

  smp_pipe #(
    .TAPS(TAPS)
  ) samples (
    .clk(clk),
    .reset(core_reset),
    .smp_in_data(smp_in_data),
    .smp_in_valid(smp_in_valid),
    .rec_in_data(rec_in_data),
    .rec_in_valid(rec_in_valid),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .sample_valid(sample_valid),
    .lane_dispatch(lane_dispatch),
    .phase(phase),
    .cut_word(cut_word),
    .cut_word_valid(cut_word_valid),
    .cut_next(cut_next),
    .cut_next_valid(cut_next_valid),
    .cut_start(cut_start),
    .cut_length(cut_length),
    .cut_phase(cut_phase),
    .cut_dispatch(cut_dispatch),
    .smp_out_data(smp_out_data),
    .smp_out_valid(smp_out_valid)
  );

  // commands and control state
  logic         running;
  logic         start;
  logic         write_enable;
  logic [1:0]   write_addr;
  logic [15:0]  write_data;
  logic         clear_pulse;
  logic         sweep_go;
  logic         sweep_clear;
  logic         sweep_done;
  logic [47:0]  header_counts;

  rec_decode #(
    .TAPS(TAPS)
  ) decode (
    .clk(clk),
    .reset(core_reset),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .sample_valid(sample_valid),
    .sweep_done(sweep_done),
    .lane_dispatch(lane_dispatch),
    .running(running),
    .start(start),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .clear_pulse(clear_pulse),
    .sweep_go(sweep_go),
    .sweep_clear(sweep_clear),
    .header_counts(header_counts)
  );

  logic [15:0] dwell;
  logic [9:0]  offset;
  logic [6:0]  band_low;
  logic [6:0]  band_high;
  logic [4:0]  window_first;
  logic [4:0]  window_last;

  cfg_regs registers (
    .clk(clk),
    .reset(core_reset),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .dwell(dwell),
    .offset(offset),
    .band_low(band_low),
    .band_high(band_high),
    .window_first(window_first),
    .window_last(window_last)
  );

  phase_seq phases (
    .clk(clk),
    .reset(core_reset),
    .start(start),
    .running(running),
    .dwell(dwell),
    .phase(phase)
  );

  // window cutters, one under each slice
  logic [7:0]              win_valid;
  logic [7:0][10*WIN-1:0]  win_data;
  logic [7:0][4:0]         win_frac;
  logic [7:0][7:0]         win_len;
  logic [7:0][2:0]         win_phase;

  for (genvar i = 0; i < 8; i++) begin : cutter
    win_cut #(
      .TAPS(TAPS)
    ) cut (
      .clk(clk),
      .reset(core_reset),
      .word(cut_word[i]),
      .word_valid(cut_word_valid[i]),
      .next(cut_next[i]),
      .next_valid(cut_next_valid[i]),
      .start(cut_start[i]),
      .length(cut_length[i]),
      .phase(cut_phase[i]),
      .dispatch(cut_dispatch[i]),
      .win_valid(win_valid[i]),
      .win_data(win_data[i]),
      .win_frac(win_frac[i]),
      .win_len(win_len[i]),
      .win_phase(win_phase[i])
    );
  end

  // sweep control
  logic       link_up;
  logic [4:0] read_count_seen;
  logic       trailer_toggle;
  logic       swp_read;
  logic [9:0] swp_addr;
  logic       swp_clear;
  logic       frame_start;
  logic       frame_clear;
  logic       frame_abort;
  logic [7:0] frame_sequence;
  logic       tail_grant;

  sweep_ctrl sweep (
    .clk(clk),
    .reset(core_reset),
    .sweep_go(sweep_go),
    .sweep_clear(sweep_clear),
    .sweep_done(sweep_done),
    .link_up(link_up),
    .read_count(read_count_seen),
    .trailer_toggle(trailer_toggle),
    .swp_read(swp_read),
    .swp_addr(swp_addr),
    .swp_clear(swp_clear),
    .frame_start(frame_start),
    .frame_clear(frame_clear),
    .frame_abort(frame_abort),
    .frame_sequence(frame_sequence),
    .tail_grant(tail_grant)
  );

  // slice controls through a register tree
  logic [23:0]       control;
  logic [7:0][23:0]  slice_control;

  assign control = {!core_reset, clear_pulse, offset, swp_read, swp_addr, swp_clear};

  ctl_fanout #(
    .WIDTH(24)
  ) fanout (
    .clk(clk),
    .bundle(control),
    .slice_bundle(slice_control)
  );

  // slices
  logic [7:0]       swp_valid;
  logic [7:0][63:0] swp_data;

  eye_slice slice0 (
    .clk(clk),
    .rst_n(slice_control[0][23]),
    .win_valid(win_valid[0]),
    .win_data(win_data[0]),
    .win_frac(win_frac[0]),
    .win_len(win_len[0]),
    .win_phase(win_phase[0]),
    .ctl_clear(slice_control[0][22]),
    .ctl_swp_read(slice_control[0][11]),
    .ctl_swp_addr(slice_control[0][10:1]),
    .ctl_swp_clear(slice_control[0][0]),
    .ctl_offset(slice_control[0][21:12]),
    .swp_valid(swp_valid[0]),
    .swp_data(swp_data[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  eye_slice slice1 (
    .clk(clk),
    .rst_n(slice_control[1][23]),
    .win_valid(win_valid[1]),
    .win_data(win_data[1]),
    .win_frac(win_frac[1]),
    .win_len(win_len[1]),
    .win_phase(win_phase[1]),
    .ctl_clear(slice_control[1][22]),
    .ctl_swp_read(slice_control[1][11]),
    .ctl_swp_addr(slice_control[1][10:1]),
    .ctl_swp_clear(slice_control[1][0]),
    .ctl_offset(slice_control[1][21:12]),
    .swp_valid(swp_valid[1]),
    .swp_data(swp_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  eye_slice slice2 (
    .clk(clk),
    .rst_n(slice_control[2][23]),
    .win_valid(win_valid[2]),
    .win_data(win_data[2]),
    .win_frac(win_frac[2]),
    .win_len(win_len[2]),
    .win_phase(win_phase[2]),
    .ctl_clear(slice_control[2][22]),
    .ctl_swp_read(slice_control[2][11]),
    .ctl_swp_addr(slice_control[2][10:1]),
    .ctl_swp_clear(slice_control[2][0]),
    .ctl_offset(slice_control[2][21:12]),
    .swp_valid(swp_valid[2]),
    .swp_data(swp_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  eye_slice slice3 (
    .clk(clk),
    .rst_n(slice_control[3][23]),
    .win_valid(win_valid[3]),
    .win_data(win_data[3]),
    .win_frac(win_frac[3]),
    .win_len(win_len[3]),
    .win_phase(win_phase[3]),
    .ctl_clear(slice_control[3][22]),
    .ctl_swp_read(slice_control[3][11]),
    .ctl_swp_addr(slice_control[3][10:1]),
    .ctl_swp_clear(slice_control[3][0]),
    .ctl_offset(slice_control[3][21:12]),
    .swp_valid(swp_valid[3]),
    .swp_data(swp_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  eye_slice slice4 (
    .clk(clk),
    .rst_n(slice_control[4][23]),
    .win_valid(win_valid[4]),
    .win_data(win_data[4]),
    .win_frac(win_frac[4]),
    .win_len(win_len[4]),
    .win_phase(win_phase[4]),
    .ctl_clear(slice_control[4][22]),
    .ctl_swp_read(slice_control[4][11]),
    .ctl_swp_addr(slice_control[4][10:1]),
    .ctl_swp_clear(slice_control[4][0]),
    .ctl_offset(slice_control[4][21:12]),
    .swp_valid(swp_valid[4]),
    .swp_data(swp_data[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  eye_slice slice5 (
    .clk(clk),
    .rst_n(slice_control[5][23]),
    .win_valid(win_valid[5]),
    .win_data(win_data[5]),
    .win_frac(win_frac[5]),
    .win_len(win_len[5]),
    .win_phase(win_phase[5]),
    .ctl_clear(slice_control[5][22]),
    .ctl_swp_read(slice_control[5][11]),
    .ctl_swp_addr(slice_control[5][10:1]),
    .ctl_swp_clear(slice_control[5][0]),
    .ctl_offset(slice_control[5][21:12]),
    .swp_valid(swp_valid[5]),
    .swp_data(swp_data[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  eye_slice slice6 (
    .clk(clk),
    .rst_n(slice_control[6][23]),
    .win_valid(win_valid[6]),
    .win_data(win_data[6]),
    .win_frac(win_frac[6]),
    .win_len(win_len[6]),
    .win_phase(win_phase[6]),
    .ctl_clear(slice_control[6][22]),
    .ctl_swp_read(slice_control[6][11]),
    .ctl_swp_addr(slice_control[6][10:1]),
    .ctl_swp_clear(slice_control[6][0]),
    .ctl_offset(slice_control[6][21:12]),
    .swp_valid(swp_valid[6]),
    .swp_data(swp_data[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  eye_slice slice7 (
    .clk(clk),
    .rst_n(slice_control[7][23]),
    .win_valid(win_valid[7]),
    .win_data(win_data[7]),
    .win_frac(win_frac[7]),
    .win_len(win_len[7]),
    .win_phase(win_phase[7]),
    .ctl_clear(slice_control[7][22]),
    .ctl_swp_read(slice_control[7][11]),
    .ctl_swp_addr(slice_control[7][10:1]),
    .ctl_swp_clear(slice_control[7][0]),
    .ctl_offset(slice_control[7][21:12]),
    .swp_valid(swp_valid[7]),
    .swp_data(swp_data[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  // the top's own chains are stitched at scan insertion, which replaces these ties
  assign scan_out[19:16] = '0;

  // slice sums
  logic             sum_valid;
  logic [3:0][18:0] sums;

  sweep_sum adder (
    .clk(clk),
    .reset(core_reset),
    .slice_valid(swp_valid),
    .slice_data(swp_data),
    .sum_valid(sum_valid),
    .sums(sums)
  );

  // histograms and frame
  logic        step_valid;
  logic [9:0]  step;
  logic [23:0] level_even;
  logic [23:0] level_odd;
  logic [3:0]  crossing_index;
  logic [63:0] crossing_pair;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  hist_level levels (
    .clk(clk),
    .step_valid(step_valid),
    .step(step[3:0]),
    .sums(sums),
    .window_first(window_first),
    .window_last(window_last),
    .level_even(level_even),
    .level_odd(level_odd)
  );

  hist_cross crossing (
    .clk(clk),
    .scan_en(scan_en),
    .step_valid(step_valid),
    .step(step),
    .sums(sums),
    .band_low(band_low),
    .band_high(band_high),
    .read_index(crossing_index),
    .read_pair(crossing_pair)
  );

  readout_pack pack (
    .clk(clk),
    .reset(core_reset),
    .link_up(link_up),
    .frame_start(frame_start),
    .frame_clear(frame_clear),
    .frame_abort(frame_abort),
    .frame_sequence(frame_sequence),
    .header_counts(header_counts),
    .tail_grant(tail_grant),
    .sum_valid(sum_valid),
    .sums(sums),
    .step_valid(step_valid),
    .step(step),
    .level_even(level_even),
    .level_odd(level_odd),
    .crossing_index(crossing_index),
    .crossing_pair(crossing_pair),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last)
  );

  // readout buffer and link
  logic        read_enable;
  logic        available;
  logic [64:0] read_data;
  logic        core_down;

  link_fifo buffer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .link_release(link_release),
    .write_enable(beat_valid),
    .write_data({beat_last, beat_data}),
    .link_up(link_up),
    .read_count_seen(read_count_seen),
    .lnk_clk(lnk_clk),
    .link_reset(link_reset),
    .core_release(core_release),
    .read_enable(read_enable),
    .available(available),
    .read_data(read_data),
    .core_down(core_down)
  );

  lnk_out link (
    .lnk_clk(lnk_clk),
    .link_reset(link_reset),
    .available(available),
    .read_data(read_data),
    .core_down(core_down),
    .read_enable(read_enable),
    .lnk_data(lnk_data),
    .lnk_valid(lnk_valid),
    .lnk_last(lnk_last),
    .lnk_ready(lnk_ready),
    .trailer_toggle(trailer_toggle)
  );

endmodule
