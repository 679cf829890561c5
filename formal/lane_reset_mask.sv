// Lane reset mask miter

module lane_reset_mask (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_reset,
  input  logic [3:0]      baseline_shift,
  input  logic            apply_pending,
  input  logic [3:0]      head_valid,
  input  logic [3:0][7:0] head_data,
  input  logic [3:0]      head_marker,
  input  logic [3:0]      overrun,
  input  logic [3:0]      free_valid,
  input  logic [3:0][7:0] free_data,
  input  logic [3:0]      free_marker,
  input  logic [3:0]      free_overrun
);

  logic [1:0][3:0]      copy_valid;
  logic [1:0][3:0][7:0] copy_data;
  logic [1:0][3:0]      copy_marker;
  logic [1:0][3:0]      copy_overrun;
  logic [1:0][3:0]      pop;
  logic [1:0]           step_valid;
  logic [1:0]           step_first;
  logic [1:0]           step_marker;
  logic [1:0]           step_apply;
  logic [1:0]           step_warm;
  logic [1:0][3:0]      following_shift;
  logic [1:0][3:0][7:0] step_sample;
  logic [1:0]           aligned;
  logic [1:0]           align_gained;
  logic [1:0]           align_lost;
  logic [1:0][15:0]     loss_cause;
  logic [1:0]           warm;
  logic [1:0][3:0][4:0] empty_count;
  logic [1:0][15:0]     warm_count;
  logic                 started = 1'b0;
  logic                 reset_loss_seen = 1'b0;

  // Give the second copy free FIFO outputs on lanes in reset
  assign copy_valid[0]   = head_valid;
  assign copy_data[0]    = head_data;
  assign copy_marker[0]  = head_marker;
  assign copy_overrun[0] = overrun;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign copy_valid[1][lane]   = lane_reset[lane] ? free_valid[lane] : head_valid[lane];
    assign copy_data[1][lane]    = lane_reset[lane] ? free_data[lane] : head_data[lane];
    assign copy_marker[1][lane]  = lane_reset[lane] ? free_marker[lane] : head_marker[lane];
    assign copy_overrun[1][lane] = lane_reset[lane] ? free_overrun[lane] : overrun[lane];
  end

  // Instantiate both copies
  // The script exposes the internal counters empty_count and warm_count as
  // ports before this file is read, because read_slang must skip the aligner's
  // own assertions and then cannot follow a hierarchical name into it.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lane_align u_lane_align (
      .clk             (clk),
      .rst_n           (rst_n),
      .lane_reset      (lane_reset),
      .baseline_shift  (baseline_shift),
      .apply_pending   (apply_pending),
      .head_valid      (copy_valid[copy]),
      .head_data       (copy_data[copy]),
      .head_marker     (copy_marker[copy]),
      .overrun         (copy_overrun[copy]),
      .pop             (pop[copy]),
      .step_valid      (step_valid[copy]),
      .step_first      (step_first[copy]),
      .step_marker     (step_marker[copy]),
      .step_apply      (step_apply[copy]),
      .step_warm       (step_warm[copy]),
      .following_shift (following_shift[copy]),
      .step_sample     (step_sample[copy]),
      .aligned         (aligned[copy]),
      .align_gained    (align_gained[copy]),
      .align_lost      (align_lost[copy]),
      .loss_cause      (loss_cause[copy]),
      .warm            (warm[copy]),
      .empty_count     (empty_count[copy]),
      .warm_count      (warm_count[copy])
    );
  end

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end
  end

  // Compare the copies in every cycle
  always_comb begin
    same_pop:             assert (pop[0] == pop[1]);
    same_step_valid:      assert (step_valid[0] == step_valid[1]);
    same_step_first:      assert (step_first[0] == step_first[1]);
    same_step_marker:     assert (step_marker[0] == step_marker[1]);
    same_step_apply:      assert (step_apply[0] == step_apply[1]);
    same_step_warm:       assert (step_warm[0] == step_warm[1]);
    same_following_shift: assert (following_shift[0] == following_shift[1]);
    same_step_sample:     assert (step_sample[0] == step_sample[1]);
    same_aligned:         assert (aligned[0] == aligned[1]);
    same_align_gained:    assert (align_gained[0] == align_gained[1]);
    same_align_lost:      assert (align_lost[0] == align_lost[1]);
    same_loss_cause:      assert (loss_cause[0] == loss_cause[1]);
    same_warm:            assert (warm[0] == warm[1]);
    same_empty_count:     assert (empty_count[0] == empty_count[1]);
    same_warm_count:      assert (warm_count[0] == warm_count[1]);
  end

  // Remember a loss through a lane reset
  always_ff @(posedge clk) begin
    if (align_lost[0] && (loss_cause[0] & 16'h2222) != '0) begin
      reset_loss_seen <= 1'b1;
    end
  end

  // Show that the copies align and see different heads in reset
  always_comb begin
    both_aligned: cover (aligned[0] && aligned[1]);
    reset_while_aligned: cover (
      aligned[0] && aligned[1] && (lane_reset & (copy_valid[0] ^ copy_valid[1])) != '0
    );
    realigned_after_reset: cover (reset_loss_seen && align_gained[0] && align_gained[1]);
  end

endmodule
