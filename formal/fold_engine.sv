// Fold engine properties of corr_pair, driven by frame control

// The four properties restate corr_pair's own assertions, which read_slang
// cannot read (it rejects their implications). fold_engine_text.py compares
// the text of the assertions in rtl/corr_pair.sv with the list in
// fold_engine.props, so that this file and the RTL cannot drift apart
// unnoticed. LAGS comes from the script as a define.
//
// A formal clock toggles at every step, and every other input is free. The
// inputs of frame control pass one register here, so that they change only
// at rising edges, as they do in the chip. The reset is free too, and starts
// asserted.
//
// One pair stands for all six: the pairs share every control input, their
// fold engines read no data, and frame control reads their fold_busy outputs
// only for the normalizer hand-off, which no property reads.

module fold_engine (
  input logic             rst_n_free,
  input logic             z_valid_free,
  input logic             z_first_free,
  input logic             z_apply_free,
  input logic             z_marker_free,
  input logic             z_warm_free,
  input logic [3:0]       z_probe_free,
  input logic [95:0]      z_mean_free,
  input logic             z_lost_free,
  input logic [23:0]      frame_length_free,
  input logic [31:0]      frame_ack_free,
  input logic [31:0]      cycle_free,
  input logic             normalizer_done_free,
  input logic [5:0]       sample_i,
  input logic [5:0]       sample_j,
  input logic [39:0]      bank_read_data
);

  localparam int FOLD_CYCLES = 5 * (`LAGS / 2);
  localparam logic [1:0] ENGINE_IDLE   = 2'd0;
  localparam logic [1:0] ENGINE_FOLD   = 2'd1;
  localparam logic [1:0] ENGINE_FIRST  = 2'd2;
  localparam logic [1:0] ENGINE_STATUS = 2'd3;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg z_valid, z_first, z_apply, z_marker, z_warm, z_lost, normalizer_done;
  reg [3:0] z_probe;
  reg [95:0] z_mean;
  reg [23:0] frame_length;
  reg [31:0] frame_ack, cycle;

  wire run_active, step, block_last, end_request, fold_first, fold_busy;
  wire [4:0] fold_slot, end_slot;
  wire [63:0] fold_status, end_status;
  wire [1:0] engine_state;
  wire fold_start, end_pending;

  // Toggle the clock at every step
  always @($global_clock) clk <= !clk;

  // Register the inputs of frame control
  always @(posedge clk) begin
    rst_n           <= rst_n_free;
    z_valid         <= z_valid_free;
    z_first         <= z_first_free;
    z_apply         <= z_apply_free;
    z_marker        <= z_marker_free;
    z_warm          <= z_warm_free;
    z_probe         <= z_probe_free;
    z_mean          <= z_mean_free;
    z_lost          <= z_lost_free;
    frame_length    <= frame_length_free;
    frame_ack       <= frame_ack_free;
    cycle           <= cycle_free;
    normalizer_done <= normalizer_done_free;
  end

  frame_ctrl u_frame_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .fold_busy        (fold_busy),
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
    .normalizer_start (),
    .job_frame        (),
    .job_epoch        (),
    .job_alignment    (),
    .job_first_step   (),
    .job_mean         (),
    .run_state        (),
    .frame_ready      (),
    .frame_done       (),
    .ring_overrun     (),
    .suspect_frame    (),
    .model_epoch      (),
    .mark_cycle       ()
  );

  // The script exposes engine_state, fold_start and end_pending as ports
  corr_pair u_corr_pair (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sample_i        (sample_i),
    .sample_j        (sample_j),
    .run_active      (run_active),
    .step            (step),
    .block_last      (block_last),
    .end_request     (end_request),
    .fold_first      (fold_first),
    .fold_slot       (fold_slot),
    .fold_status     (fold_status),
    .end_slot        (end_slot),
    .end_status      (end_status),
    .fold_busy       (fold_busy),
    .bank_request    (),
    .bank_write      (),
    .bank_address    (),
    .bank_write_data (),
    .bank_read_data  (bank_read_data),
    .engine_state    (engine_state),
    .fold_start      (fold_start),
    .end_pending     (end_pending)
  );

  // Keep the values sampled at the last FOLD_CYCLES + 4 rising edges
  // Bit n holds the value sampled n + 1 edges before the next one, which is
  // $past(x, n + 1) at that edge.
  reg [FOLD_CYCLES+3:0] fold_start_past = '0;
  reg [FOLD_CYCLES+3:0] end_request_past = '0;
  reg                   end_pending_past = 1'b0;
  reg                   status_past = 1'b0;

  always @(posedge clk) begin
    fold_start_past  <= {fold_start_past[FOLD_CYCLES+2:0], fold_start};
    end_request_past <= {end_request_past[FOLD_CYCLES+2:0], end_request};
    end_pending_past <= end_pending;
    status_past      <= engine_state == ENGINE_STATUS;
  end

  // Check at every step the values that the next rising edge samples
  // Between two edges no register changes, so this equals the check at the
  // edge. As with disable iff, nothing is checked while rst_n is low.
  always @* begin
    if (rst_n) begin
      fold_starts_idle : assert (!fold_start || engine_state == ENGINE_IDLE);
`ifdef OLD_FOLD_COMPLETES
      fold_completes : assert (!fold_start_past[FOLD_CYCLES] || engine_state == ENGINE_IDLE);
`else
      fold_completes : assert (!fold_start_past[FOLD_CYCLES]
                               || !(engine_state == ENGINE_FOLD || engine_state == ENGINE_FIRST));
`endif
      end_held : assert (!(end_pending_past && !status_past) || end_pending);
`ifdef EARLY_END_WRITTEN
      end_written : assert (!end_request_past[FOLD_CYCLES+2] || !end_pending);
`else
      end_written : assert (!end_request_past[FOLD_CYCLES+3] || !end_pending);
`endif
`ifdef FOLD_WHILE_END_PENDING
      fold_while_end_pending : assert (!(fold_start && end_pending));
`endif
    end
  end

endmodule
