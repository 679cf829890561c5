// Lane aligner

module lane_align (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_reset,
  input  logic [3:0]      baseline_shift,
  input  logic            apply_pending,
  input  logic [3:0]      head_valid,
  input  logic [3:0][7:0] head_data,
  input  logic [3:0]      head_marker,
  input  logic [3:0]      overrun,
  output logic [3:0]      pop,
  output logic            step_valid,
  output logic            step_first,
  output logic            step_marker,
  output logic            step_apply,
  output logic            step_warm,
  output logic [3:0]      following_shift,
  output logic [3:0][7:0] step_sample,
  output logic            aligned,
  output logic            align_gained,
  output logic            align_lost,
  output logic [15:0]     loss_cause,
  output logic            warm
);

  logic [3:0]      lane_valid;
  logic [3:0]      lane_overrun;
  logic            seek_gain;
  logic [3:0]      seek_discard;
  logic            all_valid;
  logic            all_marker;
  logic            any_marker;
  logic [3:0]      others_hold;
  logic [3:0]      empty_wait;
  logic [3:0]      empty_expired;
  logic [3:0]      marker_missing;
  logic [15:0]     causes;
  logic            loss;
  logic            aligned_step;
  logic            take;
  logic            take_marker;
  logic [3:0][4:0] empty_count;
  logic [15:0]     warm_count;
  logic [3:0]      warm_level;
  logic [3:0]      shift_next;
  logic [3:0]      shift_limited;

  // Ignore the FIFO of a lane in reset
  // A lane reset clears the FIFO's read side asynchronously, at a time that no
  // timing check bounds. The registered LANE_RESET bit masks that lane's head
  // and overrun from the edge that sets it, so no decision of the aligner
  // depends on when the clear arrives.
  assign lane_valid   = head_valid & ~lane_reset;
  assign lane_overrun = overrun & ~lane_reset;

  // Seek the marker on all four lanes
  assign seek_gain    = ~aligned & (&(lane_valid & head_marker & ~lane_overrun));
  assign seek_discard = {4{~aligned}} & lane_valid & (~head_marker | lane_overrun);

  // Find loss conditions
  assign all_valid  = &lane_valid;
  assign all_marker = &head_marker;
  assign any_marker = |head_marker;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_cause
    assign others_hold[lane]    = |(lane_valid & ~(4'b0001 << lane));
    assign empty_wait[lane]     = ~lane_valid[lane] & others_hold[lane];
    assign empty_expired[lane]  = empty_wait[lane] & (empty_count[lane] == 5'd16);
    assign marker_missing[lane] = all_valid & any_marker & ~all_marker & ~head_marker[lane];
    assign causes[4 * lane]     = lane_overrun[lane];
    assign causes[4 * lane + 1] = lane_reset[lane];
    assign causes[4 * lane + 2] = empty_expired[lane];
    assign causes[4 * lane + 3] = marker_missing[lane];
  end

  assign loss = aligned & (|causes);

  // Take a step from all four lanes
  assign aligned_step = aligned & ~loss & all_valid;
  assign take         = seek_gain | aligned_step;
  assign take_marker  = seek_gain | (aligned_step & all_marker);
  assign pop          = seek_discard | {4{take}};

  // Count empty cycles while aligned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (aligned && !loss && empty_wait[lane]) begin
          empty_count[lane] <= empty_count[lane] + 5'd1;
        end else begin
          empty_count[lane] <= '0;
        end
      end
    end
  end

  // Find the warm-up shift of the next step
  always_comb begin
    warm_level = '0;
    for (int position = 1; position < 16; position++) begin
      if (warm_count[position]) begin
        warm_level = 4'(position);
      end
    end
  end

  assign shift_limited = warm_level < baseline_shift ? warm_level : baseline_shift;
  assign shift_next    = seek_gain ? 4'd0 : shift_limited;

  // Offer the shift of the step after the one in the step register
  // Each baseline keeps it for its next step, so that the shift comes from a
  // local register and the long route from the aligner is off the mean loop.
  assign following_shift = shift_limited;

  // Count steps from alignment up to 2**15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_count <= 16'd1;
    end else if (seek_gain) begin
      warm_count <= 16'd2;
    end else if (aligned_step && !warm_count[15]) begin
      warm_count <= warm_count + 16'd1;
    end
  end

  // Register the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_first  <= 1'b0;
      step_marker <= 1'b0;
      step_apply  <= 1'b0;
      step_warm   <= 1'b0;
      step_sample <= '0;
    end else begin
      step_valid  <= take;
      step_first  <= seek_gain;
      step_marker <= take_marker;
      step_apply  <= take_marker & apply_pending;
      step_warm   <= take & (shift_next == baseline_shift);
      if (take) begin
        step_sample <= head_data;
      end
    end
  end

  // Track the alignment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned      <= 1'b0;
      align_gained <= 1'b0;
      align_lost   <= 1'b0;
      loss_cause   <= '0;
      warm         <= 1'b0;
    end else begin
      aligned      <= aligned ? ~loss : seek_gain;
      align_gained <= seek_gain;
      align_lost   <= loss;
      loss_cause   <= loss ? causes : '0;
      if (loss) begin
        warm <= 1'b0;
      end else if (take) begin
        warm <= shift_next == baseline_shift;
      end
    end
  end

  // Check the alignment rules
  step_only_aligned: assert property (
    @(posedge clk) disable iff (!rst_n)
    step_valid |-> aligned
  );

  marker_split_loses: assert property (
    @(posedge clk) disable iff (!rst_n)
    aligned && all_valid && any_marker && !all_marker |=> align_lost && !aligned
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_empty_check
    empty_wait_counts: assert property (
      @(posedge clk) disable iff (!rst_n)
      aligned && !loss && empty_wait[lane] |=> empty_count[lane] == $past(empty_count[lane]) + 5'd1
    );

    empty_timeout_loses: assert property (
      @(posedge clk) disable iff (!rst_n)
      aligned && empty_wait[lane] && empty_count[lane] == 5'd16 |=> align_lost && loss_cause[4 * lane + 2]
    );
  end

endmodule
