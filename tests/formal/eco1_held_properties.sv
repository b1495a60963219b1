// Revision 1 reads bit 15 of the flag-state word without the state_ready mask.
// The claim is that the flagger is never active before its first full frame of flag
// state has been written. Everything after the forward FFT runs on one 512-cycle
// schedule from the first spectrum after a reset or restart, and the lemmas tie
// each stage to the cycles counted since then, which makes the set inductive.
module eco1_held_properties
  import liger_rfi_pkg::*;
(
  input logic        clk,
  input logic        clk_rst_n,
  input logic        datapath_clear,
  input logic        spectrum_start,
  input logic        power_start,

  input logic        fft_running,
  input logic        fft_filled,
  input logic [8:0]  fft_position,

  input logic        reorder_writing,
  input logic        reorder_stored,
  input logic [8:0]  reorder_index,
  input logic        reorder_start_read,
  input logic        reorder_start_data,
  input logic        reorder_out_start,
  input logic        log_start_square,
  input logic        log_start_power,
  input logic        log_start_normal,

  input logic        history_running,
  input logic [8:0]  history_phase,
  input logic        recorded_last,
  input logic        recorded_before,
  input logic [2:0]  frame_joined,
  input logic        frame_active,
  input logic        judge_active,

  input logic        judging,
  input logic [8:0]  bin_count,
  input logic        state_ready,
  input logic [15:0] state_word
);

  // The forward FFT marks its output at this position, and the history phase
  // is 0 in that cycle.
  localparam logic [8:0] SPECTRUM_POSITION = 9'd17;

  // Cycles from the first spectrum. The history's first boundary comes eight
  // cycles plus the median's latency ahead of the compare of bin 0 at 520.
  localparam int RECORDED_LAST = 520 - MEDIAN_LATENCY - 8 + 1;
  localparam int STORED = 513;
  localparam int POWER_START = STORED + 7;
  localparam int READY = POWER_START + 512;
  localparam int RECORDED_BEFORE = RECORDED_LAST + 512;
  localparam int JOINED = RECORDED_BEFORE + 512;
  localparam logic [10:0] SATURATED = 11'h7FF;

  // cycles since the first spectrum after a reset or restart
  logic [10:0] age;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      age <= '0;
    end else if (datapath_clear) begin
      age <= '0;
    end else if (age == '0) begin
      age <= spectrum_start ? 11'd1 : 11'd0;
    end else if (age != SATURATED) begin
      age <= age + 11'd1;
    end
  end

  logic started;
  logic counting;

  assign started = age != '0;
  assign counting = started && age != SATURATED;

  always_comb begin
    // the claim
    held_needs_no_ready: assert (!(judge_active && state_word[15]) || state_ready);
    judged_after_ready: assert (!judge_active || state_ready);

    // forward FFT output schedule
    fft_filled_running: assert (!fft_filled || fft_running);
    spectrum_position: assert (!spectrum_start || (fft_running && fft_position == SPECTRUM_POSITION));
    fft_in_step: assert (!started || (fft_running && fft_position == history_phase + SPECTRUM_POSITION));

    // history schedule
    history_started: assert (history_running == started);
    history_counted: assert (!counting || history_phase == age[8:0]);

    // reorder and log power
    reorder_started: assert (reorder_writing == started);
    reorder_in_step: assert (!started || reorder_index == history_phase - 9'd1);
    reorder_stored_frame: assert (reorder_stored == (age >= STORED));
    start_read_phase: assert (reorder_start_read == (age >= STORED + 1 && history_phase == 9'd2));
    start_data_phase: assert (reorder_start_data == (age >= STORED + 2 && history_phase == 9'd3));
    reorder_start_phase: assert (reorder_out_start == (age >= STORED + 3 && history_phase == 9'd4));
    log_square_phase: assert (log_start_square == (age >= STORED + 4 && history_phase == 9'd5));
    log_power_phase: assert (log_start_power == (age >= STORED + 5 && history_phase == 9'd6));
    log_normal_phase: assert (log_start_normal == (age >= STORED + 6 && history_phase == 9'd7));
    power_start_phase: assert (power_start == (age >= POWER_START && history_phase == 9'd8));

    // flagger
    judging_started: assert (judging == (age >= POWER_START + 1));
    bin_in_step: assert (!judging || bin_count == history_phase - 9'd8);
    ready_after_frame: assert (state_ready == (age >= READY));

    // frame control
    recorded_last_late: assert (!recorded_last || age >= RECORDED_LAST);
    recorded_before_late: assert (!recorded_before || age >= RECORDED_BEFORE);
    joined_late: assert (frame_joined == '0 || age >= JOINED);
    active_joined: assert (!frame_active || frame_joined == 3'd5);
  end

endmodule

bind liger_rfi eco1_held_properties u_held_properties (
  .clk                (clk),
  .clk_rst_n          (clk_rst_n),
  .datapath_clear     (datapath_clear),
  .spectrum_start     (spectrum_start),
  .power_start        (power_start),
  .fft_running        (u_fft_fwd.running),
  .fft_filled         (u_fft_fwd.frame_filled),
  .fft_position       (u_fft_fwd.position),
  .reorder_writing    (u_reorder.writing),
  .reorder_stored     (u_reorder.stored),
  .reorder_index      (u_reorder.index),
  .reorder_start_read (u_reorder.start_read),
  .reorder_start_data (u_reorder.start_data),
  .reorder_out_start  (u_reorder.out_start),
  .log_start_square   (u_logpow.start_square),
  .log_start_power    (u_logpow.start_power),
  .log_start_normal   (u_logpow.start_normal),
  .history_running    (u_history.running),
  .history_phase      (u_history.phase),
  .recorded_last      (u_history.u_control.recorded_last),
  .recorded_before    (u_history.u_control.recorded_before),
  .frame_joined       (u_history.u_control.frame_joined),
  .frame_active       (u_history.u_control.frame_active),
  .judge_active       (judge_active),
  .judging            (u_flagger.judging),
  .bin_count          (u_flagger.bin_count),
  .state_ready        (u_flagger.state_ready),
  .state_word         (u_flagger.state_word)
);
