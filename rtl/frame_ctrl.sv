// Run and frame control

module frame_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             z_valid,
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
  input  logic             fold_busy,
  input  logic             normalizer_done,
  output logic             run_active,
  output logic             step,
  output logic             block_last,
  output logic             end_request,
  output logic             fold_first,
  output logic [4:0]       fold_slot,
  output logic [63:0]      fold_status,
  output logic [4:0]       end_slot,
  output logic [63:0]      end_status,
  output logic             normalizer_start,
  output logic [31:0]      job_frame,
  output logic [7:0]       job_epoch,
  output logic [7:0]       job_alignment,
  output logic [47:0]      job_first_step,
  output logic [3:0][23:0] job_mean,
  output logic [1:0]       run_state,
  output logic             frame_ready,
  output logic [31:0]      frame_done,
  output logic             ring_overrun,
  output logic [31:0]      suspect_frame,
  output logic [7:0]       model_epoch,
  output logic [3:0][31:0] mark_cycle
);

  localparam logic [1:0] STATE_STOPPED  = 2'd0;
  localparam logic [1:0] STATE_SETTLING = 2'd1;
  localparam logic [1:0] STATE_RUNNING  = 2'd2;
  localparam logic [10:0] SETTLE_STEPS  = 11'd1056;

  logic [1:0]       next_state;
  logic [10:0]      settle_count;
  logic             run_step;
  logic             end_now;
  logic [1:0]       end_cause;
  logic [47:0]      step_index;
  logic [47:0]      step_next;
  logic [7:0]       alignment_count;
  logic [31:0]      frame_number;
  logic [31:0]      frame_number_next;
  logic             frame_advance;
  logic [23:0]      block_count_next;
  logic             frame_open;
  logic [4:0]       block_step;
  logic [23:0]      block_count;
  logic [23:0]      block_final;
  logic [47:0]      frame_first_step;
  logic             step_last;
  logic             final_block;
  logic             frame_last;
  logic             claim_now;
  logic             claim_pending;
  logic [31:0]      claim_frame;
  logic             claim_unacknowledged;
  logic [31:0]      finished;
  logic             normalizer_waiting;
  logic             normalizer_armed;
  logic [31:0]      mark_frame;
  logic [3:0]       probe_first;
  logic [3:0]       probe_second;
  logic [3:0]       probe_third;
  logic [3:0]       probe_fourth;

  // Decide the run state for this step
  assign step_last  = block_step == 5'd31;
  assign frame_last = step_last && final_block;

  always_comb begin
    next_state = run_state;
    run_step   = 1'b0;
    end_now    = 1'b0;
    end_cause  = 2'd1;
    if (z_lost) begin
      next_state = STATE_STOPPED;
      end_now    = run_state == STATE_RUNNING && frame_open;
    end else if (z_valid) begin
      if (z_apply) begin
        next_state = STATE_SETTLING;
        end_now    = run_state == STATE_RUNNING && frame_open;
        end_cause  = 2'd2;
      end else if (z_first) begin
        next_state = STATE_STOPPED;
      end else if (run_state == STATE_RUNNING) begin
        run_step = 1'b1;
      end else if (run_state == STATE_SETTLING && settle_count == SETTLE_STEPS && z_warm) begin
        next_state = STATE_RUNNING;
        run_step   = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state    <= STATE_STOPPED;
      settle_count <= '0;
    end else begin
      run_state <= next_state;
      if (z_valid && z_apply) begin
        settle_count <= 11'd1;
      end else if (z_valid && settle_count != SETTLE_STEPS) begin
        settle_count <= settle_count + 11'd1;
      end
    end
  end

  assign run_active = run_state == STATE_RUNNING;

  // Count steps, alignments and applies
  assign step_index = z_first ? 48'd0 : step_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_next       <= '0;
      alignment_count <= '0;
      model_epoch     <= '0;
    end else if (z_valid) begin
      step_next <= z_first ? 48'd1 : step_next + 48'd1;
      if (z_first) begin
        alignment_count <= alignment_count + 8'd1;
      end
      if (z_apply) begin
        model_epoch <= model_epoch + 8'd1;
      end
    end
  end

  // Count steps, blocks and frames of the run
  // Register the next frame number ahead so that the late run decision only
  // selects it. Two advances are at least two cycles apart, because an advance
  // closes the frame and the next one needs a step to open it.
  assign frame_advance    = end_now || (run_step && frame_open && frame_last);
  assign block_count_next = block_count + 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number      <= '0;
      frame_number_next <= 32'd1;
    end else begin
      frame_number_next <= frame_number + 32'd1;
      if (frame_advance) begin
        frame_number <= frame_number_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open       <= 1'b0;
      block_step       <= '0;
      block_count      <= '0;
      block_final      <= '0;
      frame_first_step <= '0;
    end else if (end_now) begin
      frame_open  <= 1'b0;
      block_step  <= '0;
      block_count <= '0;
    end else if (run_step) begin
      if (!frame_open) begin
        block_final      <= frame_length - 24'd1;
        frame_first_step <= step_index;
      end
      frame_open <= 1'b1;
      block_step <= block_step + 5'd1;
      if (frame_open && frame_last) begin
        frame_open  <= 1'b0;
        block_count <= '0;
      end else if (step_last) begin
        block_count <= block_count_next;
      end
    end
  end

  // Compare the block count ahead of the block's last step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_block <= 1'b0;
    end else begin
      final_block <= block_count == block_final;
    end
  end

  // Issue the pair controls one stage after the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= 1'b0;
      block_last  <= 1'b0;
      end_request <= 1'b0;
      fold_first  <= 1'b0;
      fold_slot   <= '0;
      fold_status <= '0;
      end_slot    <= '0;
      end_status  <= '0;
    end else begin
      step        <= run_step;
      block_last  <= run_step && step_last;
      end_request <= end_now;
      if (run_step && step_last) begin
        fold_first  <= block_count == 24'd0;
        fold_slot   <= frame_number[4:0];
        fold_status <= {16'd0, model_epoch, 8'd0, frame_number};
      end
      if (end_now) begin
        end_slot   <= frame_number[4:0];
        end_status <= {16'd0, model_epoch, 4'd0, end_cause, 2'b11, frame_number};
      end
    end
  end

  // Hand a finished frame to the normalizer after its last fold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalizer_waiting <= 1'b0;
      normalizer_armed   <= 1'b0;
      normalizer_start   <= 1'b0;
      job_frame          <= '0;
      job_epoch          <= '0;
      job_alignment      <= '0;
      job_first_step     <= '0;
      job_mean           <= '0;
    end else begin
      normalizer_start <= normalizer_armed && !fold_busy;
      if (run_step && frame_open && frame_last) begin
        normalizer_waiting <= 1'b1;
        job_frame          <= frame_number;
        job_epoch          <= model_epoch;
        job_alignment      <= alignment_count;
        job_first_step     <= frame_first_step;
        job_mean           <= z_mean;
      end else if (normalizer_armed && !fold_busy) begin
        normalizer_waiting <= 1'b0;
      end
      normalizer_armed <= normalizer_waiting && !(normalizer_armed && !fold_busy);
    end
  end

  // Account for slots claimed over unread frames
  assign claim_now = (run_step && step_last && block_count == 24'd0) || (end_now && block_count == 24'd0);
  assign claim_unacknowledged = frame_ack - claim_frame + 32'd32 >= 32'h8000_0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pending <= 1'b0;
      claim_frame   <= '0;
      ring_overrun  <= 1'b0;
      finished      <= '0;
      frame_ready   <= 1'b0;
      frame_done    <= '1;
    end else begin
      claim_pending <= claim_now;
      if (claim_now) begin
        claim_frame <= frame_number;
      end
      ring_overrun <= claim_pending && finished[claim_frame[4:0]] && claim_unacknowledged;
      frame_ready  <= normalizer_done;
      if (normalizer_done) begin
        frame_done <= job_frame;
      end
      for (int slot = 0; slot < 32; slot++) begin
        if (normalizer_done && job_frame[4:0] == 5'(slot)) begin
          finished[slot] <= 1'b1;
        end else if (claim_pending && claim_frame[4:0] == 5'(slot)) begin
          finished[slot] <= 1'b0;
        end
      end
    end
  end

  // Record the frame at each shared marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_frame    <= '0;
      suspect_frame <= '1;
    end else begin
      if (z_valid && z_marker) begin
        mark_frame <= frame_number;
      end
      if (z_lost) begin
        suspect_frame <= mark_frame;
      end
    end
  end

  // Capture CYCLE at the marker's lag-0 accumulator edge
  // The load comes one edge later, when CYCLE still holds the value that it took at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_first  <= '0;
      probe_second <= '0;
      probe_third  <= '0;
      probe_fourth <= '0;
      mark_cycle   <= '0;
    end else begin
      probe_first  <= z_valid ? z_probe : 4'd0;
      probe_second <= probe_first;
      probe_third  <= probe_second;
      probe_fourth <= probe_third;
      for (int channel = 0; channel < 4; channel++) begin
        if (probe_fourth[channel]) begin
          mark_cycle[channel] <= cycle;
        end
      end
    end
  end

  // Check run control assumptions
  first_step_stopped : assert property (
    @(posedge clk) disable iff (!rst_n)
    z_valid && z_first |-> run_state != STATE_RUNNING
  );

  frame_advance_spaced : assert property (
    @(posedge clk) disable iff (!rst_n)
    frame_advance |=> !frame_advance
  );

  normalizer_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    run_step && frame_open && frame_last |-> !normalizer_waiting && !normalizer_armed
  );

endmodule
