// Host register file

module host_regs #(
  parameter int LAGS = 6
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [7:0]       register_address,
  input  logic             register_write,
  input  logic [31:0]      register_write_data,
  output logic [31:0]      register_read_data,
  output logic [3:0]       lane_reset,
  output logic [3:0]       baseline_shift,
  output logic             model_write,
  output logic [4:0]       model_address,
  output logic [31:0]      model_write_data,
  input  logic [31:0]      model_read_data,
  output logic             apply_pending,
  input  logic             apply_done,
  input  logic [3:0][13:0] delay_now,
  input  logic             aligned,
  input  logic             align_gained,
  input  logic             align_lost,
  input  logic [15:0]      loss_cause,
  input  logic             warm,
  output logic [23:0]      frame_length,
  output logic [31:0]      frame_ack,
  output logic [31:0]      cycle,
  input  logic [1:0]       run_state,
  input  logic             frame_ready,
  input  logic [31:0]      frame_done,
  input  logic             ring_overrun,
  input  logic [31:0]      suspect_frame,
  input  logic [7:0]       model_epoch,
  input  logic [3:0][31:0] mark_cycle,
  output logic             irq
);

  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0] ADDRESS_FRAME_LENGTH  = 8'h02;
  localparam logic [7:0] ADDRESS_IRQ_STATUS    = 8'h03;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE    = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h05;
  localparam logic [7:0] ADDRESS_LOSS_CAUSE    = 8'h06;
  localparam logic [7:0] ADDRESS_FRAME_DONE    = 8'h07;
  localparam logic [7:0] ADDRESS_FRAME_ACK     = 8'h08;
  localparam logic [7:0] ADDRESS_RING_OVERRUNS = 8'h09;
  localparam logic [7:0] ADDRESS_SUSPECT_FRAME = 8'h0A;
  localparam logic [7:0] ADDRESS_MODEL_APPLY   = 8'h0B;
  localparam logic [7:0] ADDRESS_MODEL_EPOCH   = 8'h0C;
  localparam logic [7:0] ADDRESS_CYCLE         = 8'h0D;
  localparam logic [5:0] BLOCK_MARK_CYCLE      = 6'h04;
  localparam logic [5:0] BLOCK_DELAY_NOW       = 6'h06;
  localparam logic [2:0] BLOCK_MODEL           = 3'b001;
  localparam logic [2:0] LAST_MODEL_REGISTER   = 3'd4;

  localparam logic [31:0] IDENTITY              = 32'h5843_0000 | 32'(LAGS);
  localparam logic [3:0]  BASELINE_SHIFT_RESET  = 4'd14;
  localparam logic [3:0]  BASELINE_SHIFT_MIN    = 4'd4;
  localparam logic [23:0] FRAME_LENGTH_RESET    = 24'd2048;
  localparam logic [23:0] FRAME_LENGTH_MIN      = 24'd128;
  localparam logic [23:0] FRAME_LENGTH_MAX      = 24'hFF_FFFF;

  logic        model_select;
  logic        model_refused;
  logic        write_control;
  logic        write_frame_length;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_loss_cause;
  logic        write_frame_ack;
  logic        write_ring_overruns;
  logic        write_model_apply;
  logic        models_active;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;
  logic [1:0]  irq_phase;
  logic [15:0] loss_status;
  logic [15:0] loss_events;
  logic [15:0] loss_clear;
  logic [15:0] ring_overruns;
  logic [31:0] read_value;

  // Decode writes
  assign model_select        = (register_address[7:5] == BLOCK_MODEL) & (register_address[2:0] <= LAST_MODEL_REGISTER);
  assign write_control       = register_write & (register_address == ADDRESS_CONTROL);
  assign write_frame_length  = register_write & (register_address == ADDRESS_FRAME_LENGTH);
  assign write_irq_status    = register_write & (register_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable    = register_write & (register_address == ADDRESS_IRQ_ENABLE);
  assign write_loss_cause    = register_write & (register_address == ADDRESS_LOSS_CAUSE);
  assign write_frame_ack     = register_write & (register_address == ADDRESS_FRAME_ACK);
  assign write_ring_overruns = register_write & (register_address == ADDRESS_RING_OVERRUNS);
  assign write_model_apply   = register_write & (register_address == ADDRESS_MODEL_APPLY);
  assign model_refused       = register_write & model_select & apply_pending;

  // Store control fields with their clamps
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset     <= '0;
      baseline_shift <= BASELINE_SHIFT_RESET;
    end else if (write_control) begin
      lane_reset <= register_write_data[3:0];
      if (register_write_data[11:8] < BASELINE_SHIFT_MIN) begin
        baseline_shift <= BASELINE_SHIFT_MIN;
      end else begin
        baseline_shift <= register_write_data[11:8];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_length <= FRAME_LENGTH_RESET;
    end else if (write_frame_length) begin
      if (register_write_data[31:24] != '0) begin
        frame_length <= FRAME_LENGTH_MAX;
      end else if (register_write_data[23:0] < FRAME_LENGTH_MIN) begin
        frame_length <= FRAME_LENGTH_MIN;
      end else begin
        frame_length <= register_write_data[23:0];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_ack <= '1;
    end else if (write_frame_ack) begin
      frame_ack <= register_write_data;
    end
  end

  // Count core cycles
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // Pass shadow model writes unless an apply is pending
  assign model_address    = register_address[4:0];
  assign model_write_data = register_write_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      model_write <= 1'b0;
    end else begin
      model_write <= register_write & model_select & ~apply_pending;
    end
  end

  // Track the model apply
  // A write of 1 in the cycle of an apply or a loss starts a new pending apply.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply_pending <= 1'b0;
    end else if (write_model_apply && register_write_data[0]) begin
      apply_pending <= 1'b1;
    end else if (apply_done || align_lost) begin
      apply_pending <= 1'b0;
    end
  end

  // A loss in the same cycle as an apply leaves the models stale.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      models_active <= 1'b0;
    end else if (align_lost) begin
      models_active <= 1'b0;
    end else if (apply_done) begin
      models_active <= 1'b1;
    end
  end

  // Collect loss causes
  assign loss_events = align_lost ? loss_cause : '0;
  assign loss_clear  = write_loss_cause ? register_write_data[15:0] : '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loss_status <= '0;
    end else begin
      loss_status <= (loss_status & ~loss_clear) | loss_events;
    end
  end

  // Count ring overruns
  // A write clears the count, and an overrun in the same cycle counts one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_overruns <= '0;
    end else if (write_ring_overruns) begin
      ring_overruns <= {15'd0, ring_overrun};
    end else if (ring_overrun && ring_overruns != '1) begin
      ring_overruns <= ring_overruns + 16'd1;
    end
  end

  // Collect interrupt events
  assign irq_events = {align_gained, model_refused, ring_overrun, align_lost, frame_ready};
  assign irq_clear  = write_irq_status ? register_write_data[4:0] : '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= register_write_data[4:0];
    end
  end

  // Update the interrupt pin every third cycle
  // The pin is timed as a three-cycle path, so it may change only once in three cycles.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_phase <= '0;
    end else if (irq_phase == 2'd2) begin
      irq_phase <= '0;
    end else begin
      irq_phase <= irq_phase + 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
    end else if (irq_phase == 2'd0) begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Select the register to read
  always_comb begin
    read_value = '0;
    if (model_select) begin
      read_value = model_read_data;
    end else if (register_address[7:2] == BLOCK_MARK_CYCLE) begin
      read_value = mark_cycle[register_address[1:0]];
    end else if (register_address[7:2] == BLOCK_DELAY_NOW) begin
      read_value = {18'd0, delay_now[register_address[1:0]]};
    end else begin
      case (register_address)
        ADDRESS_ID:            read_value = IDENTITY;
        ADDRESS_CONTROL:       read_value = {20'd0, baseline_shift, 4'd0, lane_reset};
        ADDRESS_FRAME_LENGTH:  read_value = {8'd0, frame_length};
        ADDRESS_IRQ_STATUS:    read_value = {27'd0, irq_status};
        ADDRESS_IRQ_ENABLE:    read_value = {27'd0, irq_enable};
        ADDRESS_STATUS:        read_value = {26'd0, warm, models_active, apply_pending, run_state, aligned};
        ADDRESS_LOSS_CAUSE:    read_value = {16'd0, loss_status};
        ADDRESS_FRAME_DONE:    read_value = frame_done;
        ADDRESS_FRAME_ACK:     read_value = frame_ack;
        ADDRESS_RING_OVERRUNS: read_value = {16'd0, ring_overruns};
        ADDRESS_SUSPECT_FRAME: read_value = suspect_frame;
        ADDRESS_MODEL_APPLY:   read_value = {31'd0, apply_pending};
        ADDRESS_MODEL_EPOCH:   read_value = {24'd0, model_epoch};
        ADDRESS_CYCLE:         read_value = cycle;
        default:               read_value = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_read_data <= '0;
    end else begin
      register_read_data <= read_value;
    end
  end

  // Check the three-cycle path at the interrupt pin
  irq_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $changed(irq) |-> ($past(irq, 1) == $past(irq, 2)) && ($past(irq, 2) == $past(irq, 3)));

endmodule
