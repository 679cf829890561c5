// Correlator front end

module xcorr_front #(
  parameter int LAGS = 6
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [3:0]       lane_clk,
  input  logic [3:0][7:0]  lane_data,
  input  logic [3:0]       lane_marker,
  input  logic [3:0]       lane_reset,
  input  logic [3:0]       baseline_shift,
  input  logic             model_write,
  input  logic [4:0]       model_address,
  input  logic [31:0]      model_write_data,
  output logic [31:0]      model_read_data,
  input  logic             apply_pending,
  output logic             apply_done,
  output logic [3:0][13:0] delay_now,
  output logic             aligned,
  output logic             align_gained,
  output logic             align_lost,
  output logic [15:0]      loss_cause,
  output logic             warm,
  output logic             z_valid,
  output logic [3:0][5:0]  z_sample,
  output logic             z_first,
  output logic             z_apply,
  output logic             z_marker,
  output logic             z_warm,
  output logic             z_lost,
  output logic [3:0]       z_probe,
  output logic [3:0][23:0] z_mean
);

  localparam int TAG_STAGES = 6;

  logic [3:0]            pop;
  logic [3:0]            head_valid;
  logic [3:0][7:0]       head_data;
  logic [3:0]            head_marker;
  logic [3:0]            overrun;
  logic                  step_valid;
  logic                  step_first;
  logic                  step_marker;
  logic                  step_apply;
  logic                  step_warm;
  logic [3:0]            following_shift;
  logic [3:0][7:0]       step_sample;
  logic [3:0][9:0]       delay_integer;
  logic [3:0][3:0]       delay_phase;
  logic [3:0][7:0]       centered;
  logic [3:0][8:0]       dither;
  logic [3:0][23:0]      mean;
  logic [3:0]            word_valid;
  logic [3:0][15:0]      word;
  logic [3:0]            word_odd;
  logic [3:0][1:0]       word_slide;
  logic [3:0][3:0]       access_phase;
  logic [3:0][8:0]       word_dither;
  logic [3:0][23:0]      word_mean;
  logic [3:0]            word_probe;
  logic [TAG_STAGES-1:0][5:0] tags;

  // Receive the four lanes
  lane_rx u_lane_rx0 (
    .lane_clk    (lane_clk[0]),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .lane_reset  (lane_reset[0]),
    .lane_data   (lane_data[0]),
    .lane_marker (lane_marker[0]),
    .pop         (pop[0]),
    .head_valid  (head_valid[0]),
    .head_data   (head_data[0]),
    .head_marker (head_marker[0]),
    .overrun     (overrun[0])
  );

  lane_rx u_lane_rx1 (
    .lane_clk    (lane_clk[1]),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .lane_reset  (lane_reset[1]),
    .lane_data   (lane_data[1]),
    .lane_marker (lane_marker[1]),
    .pop         (pop[1]),
    .head_valid  (head_valid[1]),
    .head_data   (head_data[1]),
    .head_marker (head_marker[1]),
    .overrun     (overrun[1])
  );

  lane_rx u_lane_rx2 (
    .lane_clk    (lane_clk[2]),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .lane_reset  (lane_reset[2]),
    .lane_data   (lane_data[2]),
    .lane_marker (lane_marker[2]),
    .pop         (pop[2]),
    .head_valid  (head_valid[2]),
    .head_data   (head_data[2]),
    .head_marker (head_marker[2]),
    .overrun     (overrun[2])
  );

  lane_rx u_lane_rx3 (
    .lane_clk    (lane_clk[3]),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .lane_reset  (lane_reset[3]),
    .lane_data   (lane_data[3]),
    .lane_marker (lane_marker[3]),
    .pop         (pop[3]),
    .head_valid  (head_valid[3]),
    .head_data   (head_data[3]),
    .head_marker (head_marker[3]),
    .overrun     (overrun[3])
  );

  // Align the lanes
  lane_align u_lane_align (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .lane_reset      (lane_reset),
    .baseline_shift  (baseline_shift),
    .apply_pending   (apply_pending),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_marker     (head_marker),
    .overrun         (overrun),
    .pop             (pop),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_marker     (step_marker),
    .step_apply      (step_apply),
    .step_warm       (step_warm),
    .following_shift (following_shift),
    .step_sample     (step_sample),
    .aligned         (aligned),
    .align_gained    (align_gained),
    .align_lost      (align_lost),
    .loss_cause      (loss_cause),
    .warm            (warm)
  );

  // Advance the delay models
  delay_model u_delay_model (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .step_valid       (step_valid),
    .step_apply       (step_apply),
    .model_write      (model_write),
    .model_address    (model_address),
    .model_write_data (model_write_data),
    .model_read_data  (model_read_data),
    .apply_done       (apply_done),
    .delay_now        (delay_now),
    .delay_integer    (delay_integer),
    .delay_phase      (delay_phase)
  );

  // Subtract each channel's baseline
  baseline #(
    .SEED (32'h2F6B1C35)
  ) u_baseline0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .aligned         (aligned),
    .step_valid      (step_valid),
    .following_shift (following_shift),
    .sample          (step_sample[0]),
    .centered        (centered[0]),
    .dither          (dither[0]),
    .mean            (mean[0])
  );

  baseline #(
    .SEED (32'h5A3D9E47)
  ) u_baseline1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .aligned         (aligned),
    .step_valid      (step_valid),
    .following_shift (following_shift),
    .sample          (step_sample[1]),
    .centered        (centered[1]),
    .dither          (dither[1]),
    .mean            (mean[1])
  );

  baseline #(
    .SEED (32'h71C48B29)
  ) u_baseline2 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .aligned         (aligned),
    .step_valid      (step_valid),
    .following_shift (following_shift),
    .sample          (step_sample[2]),
    .centered        (centered[2]),
    .dither          (dither[2]),
    .mean            (mean[2])
  );

  baseline #(
    .SEED (32'h6E15D3A3)
  ) u_baseline3 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .aligned         (aligned),
    .step_valid      (step_valid),
    .following_shift (following_shift),
    .sample          (step_sample[3]),
    .centered        (centered[3]),
    .dither          (dither[3]),
    .mean            (mean[3])
  );

  // Delay each channel
  delay_line u_delay_line0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .step_valid    (step_valid),
    .step_marker   (step_marker),
    .sample        (centered[0]),
    .dither        (dither[0]),
    .mean          (mean[0]),
    .delay_integer (delay_integer[0]),
    .delay_phase   (delay_phase[0]),
    .word_valid    (word_valid[0]),
    .word          (word[0]),
    .word_odd      (word_odd[0]),
    .word_slide    (word_slide[0]),
    .access_phase  (access_phase[0]),
    .word_dither   (word_dither[0]),
    .word_mean     (word_mean[0]),
    .word_probe    (word_probe[0])
  );

  delay_line u_delay_line1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .step_valid    (step_valid),
    .step_marker   (step_marker),
    .sample        (centered[1]),
    .dither        (dither[1]),
    .mean          (mean[1]),
    .delay_integer (delay_integer[1]),
    .delay_phase   (delay_phase[1]),
    .word_valid    (word_valid[1]),
    .word          (word[1]),
    .word_odd      (word_odd[1]),
    .word_slide    (word_slide[1]),
    .access_phase  (access_phase[1]),
    .word_dither   (word_dither[1]),
    .word_mean     (word_mean[1]),
    .word_probe    (word_probe[1])
  );

  delay_line u_delay_line2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .step_valid    (step_valid),
    .step_marker   (step_marker),
    .sample        (centered[2]),
    .dither        (dither[2]),
    .mean          (mean[2]),
    .delay_integer (delay_integer[2]),
    .delay_phase   (delay_phase[2]),
    .word_valid    (word_valid[2]),
    .word          (word[2]),
    .word_odd      (word_odd[2]),
    .word_slide    (word_slide[2]),
    .access_phase  (access_phase[2]),
    .word_dither   (word_dither[2]),
    .word_mean     (word_mean[2]),
    .word_probe    (word_probe[2])
  );

  delay_line u_delay_line3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .step_valid    (step_valid),
    .step_marker   (step_marker),
    .sample        (centered[3]),
    .dither        (dither[3]),
    .mean          (mean[3]),
    .delay_integer (delay_integer[3]),
    .delay_phase   (delay_phase[3]),
    .word_valid    (word_valid[3]),
    .word          (word[3]),
    .word_odd      (word_odd[3]),
    .word_slide    (word_slide[3]),
    .access_phase  (access_phase[3]),
    .word_dither   (word_dither[3]),
    .word_mean     (word_mean[3]),
    .word_probe    (word_probe[3])
  );

  // Interpolate each channel
  interp u_interp0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .word_valid   (word_valid[0]),
    .word         (word[0]),
    .word_odd     (word_odd[0]),
    .word_slide   (word_slide[0]),
    .access_phase (access_phase[0]),
    .word_dither  (word_dither[0]),
    .word_mean    (word_mean[0]),
    .word_probe   (word_probe[0]),
    .z_sample     (z_sample[0]),
    .z_probe      (z_probe[0]),
    .z_mean       (z_mean[0])
  );

  interp u_interp1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .word_valid   (word_valid[1]),
    .word         (word[1]),
    .word_odd     (word_odd[1]),
    .word_slide   (word_slide[1]),
    .access_phase (access_phase[1]),
    .word_dither  (word_dither[1]),
    .word_mean    (word_mean[1]),
    .word_probe   (word_probe[1]),
    .z_sample     (z_sample[1]),
    .z_probe      (z_probe[1]),
    .z_mean       (z_mean[1])
  );

  interp u_interp2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .word_valid   (word_valid[2]),
    .word         (word[2]),
    .word_odd     (word_odd[2]),
    .word_slide   (word_slide[2]),
    .access_phase (access_phase[2]),
    .word_dither  (word_dither[2]),
    .word_mean    (word_mean[2]),
    .word_probe   (word_probe[2]),
    .z_sample     (z_sample[2]),
    .z_probe      (z_probe[2]),
    .z_mean       (z_mean[2])
  );

  interp u_interp3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .word_valid   (word_valid[3]),
    .word         (word[3]),
    .word_odd     (word_odd[3]),
    .word_slide   (word_slide[3]),
    .access_phase (access_phase[3]),
    .word_dither  (word_dither[3]),
    .word_mean    (word_mean[3]),
    .word_probe   (word_probe[3]),
    .z_sample     (z_sample[3]),
    .z_probe      (z_probe[3]),
    .z_mean       (z_mean[3])
  );

  // Carry the shared step tags and the loss to the interpolator output
  // The loss travels with the steps, so that the back end sees it after every
  // step that the aligner took before it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tags <= '0;
    end else begin
      tags <= {tags[TAG_STAGES-2:0], {step_valid, step_first, step_apply, step_marker, step_warm, align_lost}};
    end
  end

  assign z_valid  = tags[TAG_STAGES-1][5];
  assign z_first  = tags[TAG_STAGES-1][4];
  assign z_apply  = tags[TAG_STAGES-1][3];
  assign z_marker = tags[TAG_STAGES-1][2];
  assign z_warm   = tags[TAG_STAGES-1][1];
  assign z_lost   = tags[TAG_STAGES-1][0];

  // Check that a loss and a step never share a cycle
  // The aligner takes no step in the cycle of a loss, so the order of losses
  // and steps in the tags is the order in which the aligner made them.
  loss_without_step : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    align_lost |-> !step_valid
  );

endmodule
