// Correlator back end: pairs, banks, normalizer and frame control

module xcorr_back #(
  parameter int LAGS = 6
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             z_valid,
  input  logic [3:0][5:0]  z_sample,
  input  logic             z_first,
  input  logic             z_apply,
  input  logic             z_marker,
  input  logic             z_warm,
  input  logic [3:0]       z_probe,
  input  logic [3:0][23:0] z_mean,
  input  logic             z_lost,
  input  logic [23:0]      frame_length,
  input  logic [31:0]      frame_ack,
  input  logic [31:0]      cycle,
  output logic [1:0]       run_state,
  output logic             frame_ready,
  output logic [31:0]      frame_done,
  output logic             ring_overrun,
  output logic [31:0]      suspect_frame,
  output logic [7:0]       model_epoch,
  output logic [3:0][31:0] mark_cycle,
  input  logic             host_read,
  input  logic [2:0]       host_pair,
  input  logic [8:0]       host_address,
  output logic             host_read_valid,
  output logic [63:0]      host_read_data
);

  logic             run_active;
  logic             step;
  logic             block_last;
  logic             end_request;
  logic             fold_first;
  logic [4:0]       fold_slot;
  logic [63:0]      fold_status;
  logic [4:0]       end_slot;
  logic [63:0]      end_status;
  logic             normalizer_start;
  logic             normalizer_done;
  logic [31:0]      job_frame;
  logic [7:0]       job_epoch;
  logic [7:0]       job_alignment;
  logic [47:0]      job_first_step;
  logic [3:0][23:0] job_mean;
  logic             normalizer_request;
  logic             normalizer_write;
  logic [2:0]       normalizer_pair;
  logic [8:0]       normalizer_address;
  logic [63:0]      normalizer_write_data;
  logic             normalizer_accepted;
  logic             normalizer_read_valid;
  logic [39:0]      normalizer_read_data;
  logic [5:0]       fold_busy;
  logic [5:0]       fold_request;
  logic [5:0]       fold_write;
  logic [5:0][8:0]  fold_address;
  logic [5:0][63:0] fold_write_data;
  logic [5:0]       bank_normalizer_request;
  logic [5:0]       bank_normalizer_accepted;
  logic [5:0]       bank_normalizer_read_valid;
  logic [5:0]       bank_host_request;
  logic [5:0]       bank_host_read_valid;
  logic [5:0][63:0] bank_read_data;
  logic [63:0]      bank_host_data;
  logic             host_pair_unused;

  // Control runs and frames
  frame_ctrl u_frame_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .z_valid          (z_valid),
    .z_first          (z_first),
    .z_apply          (z_apply),
    .z_marker         (z_marker),
    .z_warm           (z_warm),
    .z_probe          (z_probe),
    .z_mean           (z_mean),
    .z_lost           (z_lost),
    .frame_length     (frame_length),
    .frame_ack        (frame_ack),
    .cycle            (cycle),
    .fold_busy        (|fold_busy),
    .normalizer_done  (normalizer_done),
    .run_active       (run_active),
    .step             (step),
    .block_last       (block_last),
    .end_request      (end_request),
    .fold_first       (fold_first),
    .fold_slot        (fold_slot),
    .fold_status      (fold_status),
    .end_slot         (end_slot),
    .end_status       (end_status),
    .normalizer_start (normalizer_start),
    .job_frame        (job_frame),
    .job_epoch        (job_epoch),
    .job_alignment    (job_alignment),
    .job_first_step   (job_first_step),
    .job_mean         (job_mean),
    .run_state        (run_state),
    .frame_ready      (frame_ready),
    .frame_done       (frame_done),
    .ring_overrun     (ring_overrun),
    .suspect_frame    (suspect_frame),
    .model_epoch      (model_epoch),
    .mark_cycle       (mark_cycle)
  );

  // Correlate pair 01
  corr_pair #(
    .LAGS (LAGS)
  ) u_pair_p01 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_i        (z_sample[0]),
    .sample_j        (z_sample[1]),
    .run_active      (run_active),
    .step            (step),
    .block_last      (block_last),
    .end_request     (end_request),
    .fold_first      (fold_first),
    .fold_slot       (fold_slot),
    .fold_status     (fold_status),
    .end_slot        (end_slot),
    .end_status      (end_status),
    .fold_busy       (fold_busy[0]),
    .bank_request    (fold_request[0]),
    .bank_write      (fold_write[0]),
    .bank_address    (fold_address[0]),
    .bank_write_data (fold_write_data[0]),
    .bank_read_data  (bank_read_data[0][39:0])
  );

  bank #(
    .LAGS (LAGS)
  ) u_bank_p01 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .fold_request          (fold_request[0]),
    .fold_write            (fold_write[0]),
    .fold_address          (fold_address[0]),
    .fold_write_data       (fold_write_data[0]),
    .normalizer_request    (bank_normalizer_request[0]),
    .normalizer_write      (normalizer_write),
    .normalizer_address    (normalizer_address),
    .normalizer_write_data (normalizer_write_data),
    .normalizer_accepted   (bank_normalizer_accepted[0]),
    .normalizer_read_valid (bank_normalizer_read_valid[0]),
    .host_request          (bank_host_request[0]),
    .host_address          (host_address),
    .host_read_valid       (bank_host_read_valid[0]),
    .read_data             (bank_read_data[0])
  );

  // Correlate pair 02
  corr_pair #(
    .LAGS (LAGS)
  ) u_pair_p02 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_i        (z_sample[0]),
    .sample_j        (z_sample[2]),
    .run_active      (run_active),
    .step            (step),
    .block_last      (block_last),
    .end_request     (end_request),
    .fold_first      (fold_first),
    .fold_slot       (fold_slot),
    .fold_status     (fold_status),
    .end_slot        (end_slot),
    .end_status      (end_status),
    .fold_busy       (fold_busy[1]),
    .bank_request    (fold_request[1]),
    .bank_write      (fold_write[1]),
    .bank_address    (fold_address[1]),
    .bank_write_data (fold_write_data[1]),
    .bank_read_data  (bank_read_data[1][39:0])
  );

  bank #(
    .LAGS (LAGS)
  ) u_bank_p02 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .fold_request          (fold_request[1]),
    .fold_write            (fold_write[1]),
    .fold_address          (fold_address[1]),
    .fold_write_data       (fold_write_data[1]),
    .normalizer_request    (bank_normalizer_request[1]),
    .normalizer_write      (normalizer_write),
    .normalizer_address    (normalizer_address),
    .normalizer_write_data (normalizer_write_data),
    .normalizer_accepted   (bank_normalizer_accepted[1]),
    .normalizer_read_valid (bank_normalizer_read_valid[1]),
    .host_request          (bank_host_request[1]),
    .host_address          (host_address),
    .host_read_valid       (bank_host_read_valid[1]),
    .read_data             (bank_read_data[1])
  );

  // Correlate pair 03
  corr_pair #(
    .LAGS (LAGS)
  ) u_pair_p03 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_i        (z_sample[0]),
    .sample_j        (z_sample[3]),
    .run_active      (run_active),
    .step            (step),
    .block_last      (block_last),
    .end_request     (end_request),
    .fold_first      (fold_first),
    .fold_slot       (fold_slot),
    .fold_status     (fold_status),
    .end_slot        (end_slot),
    .end_status      (end_status),
    .fold_busy       (fold_busy[2]),
    .bank_request    (fold_request[2]),
    .bank_write      (fold_write[2]),
    .bank_address    (fold_address[2]),
    .bank_write_data (fold_write_data[2]),
    .bank_read_data  (bank_read_data[2][39:0])
  );

  bank #(
    .LAGS (LAGS)
  ) u_bank_p03 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .fold_request          (fold_request[2]),
    .fold_write            (fold_write[2]),
    .fold_address          (fold_address[2]),
    .fold_write_data       (fold_write_data[2]),
    .normalizer_request    (bank_normalizer_request[2]),
    .normalizer_write      (normalizer_write),
    .normalizer_address    (normalizer_address),
    .normalizer_write_data (normalizer_write_data),
    .normalizer_accepted   (bank_normalizer_accepted[2]),
    .normalizer_read_valid (bank_normalizer_read_valid[2]),
    .host_request          (bank_host_request[2]),
    .host_address          (host_address),
    .host_read_valid       (bank_host_read_valid[2]),
    .read_data             (bank_read_data[2])
  );

  // Correlate pair 12
  corr_pair #(
    .LAGS (LAGS)
  ) u_pair_p12 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_i        (z_sample[1]),
    .sample_j        (z_sample[2]),
    .run_active      (run_active),
    .step            (step),
    .block_last      (block_last),
    .end_request     (end_request),
    .fold_first      (fold_first),
    .fold_slot       (fold_slot),
    .fold_status     (fold_status),
    .end_slot        (end_slot),
    .end_status      (end_status),
    .fold_busy       (fold_busy[3]),
    .bank_request    (fold_request[3]),
    .bank_write      (fold_write[3]),
    .bank_address    (fold_address[3]),
    .bank_write_data (fold_write_data[3]),
    .bank_read_data  (bank_read_data[3][39:0])
  );

  bank #(
    .LAGS (LAGS)
  ) u_bank_p12 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .fold_request          (fold_request[3]),
    .fold_write            (fold_write[3]),
    .fold_address          (fold_address[3]),
    .fold_write_data       (fold_write_data[3]),
    .normalizer_request    (bank_normalizer_request[3]),
    .normalizer_write      (normalizer_write),
    .normalizer_address    (normalizer_address),
    .normalizer_write_data (normalizer_write_data),
    .normalizer_accepted   (bank_normalizer_accepted[3]),
    .normalizer_read_valid (bank_normalizer_read_valid[3]),
    .host_request          (bank_host_request[3]),
    .host_address          (host_address),
    .host_read_valid       (bank_host_read_valid[3]),
    .read_data             (bank_read_data[3])
  );

  // Correlate pair 13
  corr_pair #(
    .LAGS (LAGS)
  ) u_pair_p13 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_i        (z_sample[1]),
    .sample_j        (z_sample[3]),
    .run_active      (run_active),
    .step            (step),
    .block_last      (block_last),
    .end_request     (end_request),
    .fold_first      (fold_first),
    .fold_slot       (fold_slot),
    .fold_status     (fold_status),
    .end_slot        (end_slot),
    .end_status      (end_status),
    .fold_busy       (fold_busy[4]),
    .bank_request    (fold_request[4]),
    .bank_write      (fold_write[4]),
    .bank_address    (fold_address[4]),
    .bank_write_data (fold_write_data[4]),
    .bank_read_data  (bank_read_data[4][39:0])
  );

  bank #(
    .LAGS (LAGS)
  ) u_bank_p13 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .fold_request          (fold_request[4]),
    .fold_write            (fold_write[4]),
    .fold_address          (fold_address[4]),
    .fold_write_data       (fold_write_data[4]),
    .normalizer_request    (bank_normalizer_request[4]),
    .normalizer_write      (normalizer_write),
    .normalizer_address    (normalizer_address),
    .normalizer_write_data (normalizer_write_data),
    .normalizer_accepted   (bank_normalizer_accepted[4]),
    .normalizer_read_valid (bank_normalizer_read_valid[4]),
    .host_request          (bank_host_request[4]),
    .host_address          (host_address),
    .host_read_valid       (bank_host_read_valid[4]),
    .read_data             (bank_read_data[4])
  );

  // Correlate pair 23
  corr_pair #(
    .LAGS (LAGS)
  ) u_pair_p23 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_i        (z_sample[2]),
    .sample_j        (z_sample[3]),
    .run_active      (run_active),
    .step            (step),
    .block_last      (block_last),
    .end_request     (end_request),
    .fold_first      (fold_first),
    .fold_slot       (fold_slot),
    .fold_status     (fold_status),
    .end_slot        (end_slot),
    .end_status      (end_status),
    .fold_busy       (fold_busy[5]),
    .bank_request    (fold_request[5]),
    .bank_write      (fold_write[5]),
    .bank_address    (fold_address[5]),
    .bank_write_data (fold_write_data[5]),
    .bank_read_data  (bank_read_data[5][39:0])
  );

  bank #(
    .LAGS (LAGS)
  ) u_bank_p23 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .fold_request          (fold_request[5]),
    .fold_write            (fold_write[5]),
    .fold_address          (fold_address[5]),
    .fold_write_data       (fold_write_data[5]),
    .normalizer_request    (bank_normalizer_request[5]),
    .normalizer_write      (normalizer_write),
    .normalizer_address    (normalizer_address),
    .normalizer_write_data (normalizer_write_data),
    .normalizer_accepted   (bank_normalizer_accepted[5]),
    .normalizer_read_valid (bank_normalizer_read_valid[5]),
    .host_request          (bank_host_request[5]),
    .host_address          (host_address),
    .host_read_valid       (bank_host_read_valid[5]),
    .read_data             (bank_read_data[5])
  );

  // Normalize through the selected bank
  normalizer #(
    .LAGS (LAGS)
  ) u_normalizer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (normalizer_start),
    .job_frame       (job_frame),
    .job_epoch       (job_epoch),
    .job_alignment   (job_alignment),
    .job_first_step  (job_first_step),
    .job_mean        (job_mean),
    .done            (normalizer_done),
    .bank_request    (normalizer_request),
    .bank_write      (normalizer_write),
    .bank_pair       (normalizer_pair),
    .bank_address    (normalizer_address),
    .bank_write_data (normalizer_write_data),
    .bank_accepted   (normalizer_accepted),
    .bank_read_valid (normalizer_read_valid),
    .bank_read_data  (normalizer_read_data)
  );

  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      bank_normalizer_request[pair] = normalizer_request && normalizer_pair == 3'(pair);
    end
  end

  // Collect the answers from the bank registers
  // Only the bank that holds the normalizer's request answers it, so the
  // answers are ORed and the normalizer's pair select stays off this path.
  always_comb begin
    normalizer_read_data = '0;
    for (int pair = 0; pair < 6; pair++) begin
      if (bank_normalizer_read_valid[pair]) begin
        normalizer_read_data |= bank_read_data[pair][39:0];
      end
    end
  end

  assign normalizer_accepted   = |bank_normalizer_accepted;
  assign normalizer_read_valid = |bank_normalizer_read_valid;

  // Check that one bank at most answers each requester
  answers_single : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    $onehot0(bank_normalizer_accepted) && $onehot0(bank_normalizer_read_valid)
    && $onehot0(bank_host_read_valid)
  );

  // Route host reads, answering an unused pair index with zeros
  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      bank_host_request[pair] = host_read && host_pair == 3'(pair);
    end
  end

  always_comb begin
    bank_host_data = '0;
    for (int pair = 0; pair < 6; pair++) begin
      if (bank_host_read_valid[pair]) begin
        bank_host_data |= bank_read_data[pair];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_pair_unused <= 1'b0;
      host_read_valid  <= 1'b0;
      host_read_data   <= '0;
    end else begin
      host_pair_unused <= host_read && host_pair > 3'd5;
      host_read_valid  <= host_pair_unused || (|bank_host_read_valid);
      if (host_pair_unused) begin
        host_read_data <= '0;
      end else if (|bank_host_read_valid) begin
        host_read_data <= bank_host_data;
      end
    end
  end

endmodule
