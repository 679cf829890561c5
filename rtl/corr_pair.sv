// Correlator pair: lag array and fold engine

module corr_pair #(
  parameter int LAGS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  sample_i,
  input  logic [5:0]  sample_j,
  input  logic        run_active,
  input  logic        step,
  input  logic        block_last,
  input  logic        end_request,
  input  logic        fold_first,
  input  logic [4:0]  fold_slot,
  input  logic [63:0] fold_status,
  input  logic [4:0]  end_slot,
  input  logic [63:0] end_status,
  output logic        fold_busy,
  output logic        bank_request,
  output logic        bank_write,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_write_data,
  input  logic [39:0] bank_read_data
);

  localparam int HALF = LAGS / 2;
  localparam int FOLD_CYCLES = 5 * HALF;
  localparam logic [3:0] STATUS_WORD = 4'd15;
  localparam logic [3:0] LAST_WORD = 4'(LAGS - 1);
  localparam logic [3:0] LAST_PAIR_BASE = 4'(LAGS - 2);
  localparam logic [63:0] FOLD_STATUS_FIELDS = {16'h0000, 8'hFF, 8'h00, 32'hFFFF_FFFF};
  localparam logic [63:0] END_STATUS_FIELDS  = {16'h0000, 8'hFF, 8'h0F, 32'hFFFF_FFFF};

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FOLD,
    ENGINE_FIRST,
    ENGINE_STATUS
  } engine_state_t;

  logic                      array_enable;
  logic                      array_clk;
  logic [5:0]                distributed_i;
  logic [5:0]                distributed_j;
  logic                      running;
  logic                      step_delayed;
  logic                      block_last_delayed;
  logic                      product_running;
  logic                      product_step;
  logic                      product_block_last;
  logic [HALF:0][5:0]        tap_i;
  logic [HALF-1:0][5:0]      tap_j;
  logic [LAGS-1:0][11:0]     tap_product;
  logic [LAGS-1:0][11:0]     product;
  logic [LAGS-1:0][16:0]     sum;
  logic [LAGS-1:0][16:0]     accumulator;
  logic [LAGS-1:0][16:0]     fold_buffer;
  engine_state_t             engine_state;
  logic [2:0]                fold_phase;
  logic [3:0]                word_index;
  logic                      end_pending;
  logic                      lag_write;
  logic                      fold_start;
  logic                      fold_done;
  logic [39:0]               fold_addend;
  logic [39:0]               fold_sum;
  logic                      fold_first_copy;
  logic [4:0]                fold_slot_copy;
  logic [63:0]               fold_status_copy;
  logic [4:0]                end_slot_copy;
  logic [63:0]               end_status_copy;

  // Register the samples at the array
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distributed_i <= '0;
      distributed_j <= '0;
    end else begin
      distributed_i <= sample_i;
      distributed_j <= sample_j;
    end
  end

  // Gate the array clock while stopped and idle
  // Keep the clock two edges past a run, so that the accumulate stage behind
  // the product register clears too.
  assign array_enable = run_active || running || product_running || end_request || fold_busy;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (array_enable),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  // Delay the step controls to the tap stage
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      running            <= 1'b0;
      step_delayed       <= 1'b0;
      block_last_delayed <= 1'b0;
    end else begin
      running            <= run_active;
      step_delayed       <= step;
      block_last_delayed <= step && block_last;
    end
  end

  // Shift the taps, newest sample at index 0
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_i <= '0;
      tap_j <= '0;
    end else if (!run_active) begin
      tap_i <= '0;
      tap_j <= '0;
    end else if (step) begin
      tap_i <= {tap_i[HALF-1:0], distributed_i};
      tap_j <= {tap_j[HALF-2:0], distributed_j};
    end
  end

  // Form one product per lag
  for (genvar w = 0; w < LAGS; w++) begin : gen_lag
    if (w >= HALF) begin : gen_positive
      assign tap_product[w] = 12'($signed(tap_i[0]) * $signed(tap_j[w - HALF]));
    end else begin : gen_negative
      assign tap_product[w] = 12'($signed(tap_i[HALF - w]) * $signed(tap_j[0]));
    end
    assign sum[w] = accumulator[w] + {{5{product[w][11]}}, product[w]};
  end

  // Register the products and their step controls
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      product            <= '0;
      product_running    <= 1'b0;
      product_step       <= 1'b0;
      product_block_last <= 1'b0;
    end else begin
      product            <= tap_product;
      product_running    <= running;
      product_step       <= step_delayed;
      product_block_last <= block_last_delayed;
    end
  end

  // Accumulate a block and hand it to the fold buffer
  // The clear follows the run one edge late, as the products do, so that a
  // block that ends just before a loss still folds its last product.
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (!running) begin
      accumulator <= '0;
    end else if (product_step) begin
      if (product_block_last) begin
        accumulator <= '0;
      end else begin
        accumulator <= sum;
      end
    end
  end

  // Copy the frame controls beside the pair
  // Frame control drives these to all six pairs. A copy here, one cycle
  // behind, splits that load. A fold reads them from two cycles after its
  // block's last step, and an early end from the cycle after end_request.
  // Only the fields that frame control sets are copied, since synthesis
  // would keep a flop behind each constant bit of the source.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_first_copy  <= 1'b0;
      fold_slot_copy   <= '0;
      fold_status_copy <= '0;
      end_slot_copy    <= '0;
      end_status_copy  <= '0;
    end else begin
      fold_first_copy  <= fold_first;
      fold_slot_copy   <= fold_slot;
      fold_status_copy <= fold_status & FOLD_STATUS_FIELDS;
      end_slot_copy    <= end_slot;
      end_status_copy  <= end_status & END_STATUS_FIELDS;
    end
  end

  assign fold_start = product_block_last;
  assign lag_write  = (engine_state == ENGINE_FOLD && fold_phase >= 3'd3)
                   || (engine_state == ENGINE_FIRST && fold_phase != 3'd0);

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_buffer <= '0;
    end else if (fold_start) begin
      fold_buffer <= sum;
    end else if (lag_write) begin
      fold_buffer <= {17'd0, fold_buffer[LAGS-1:1]};
    end
  end

  // Sequence the fold as read, read, free, write, write per lag pair
  // A read's data reaches the bank's output register three cycles after the
  // request, so each lag pair leaves one bank cycle free for other requesters.
  assign fold_done = (engine_state == ENGINE_FOLD && fold_phase == 3'd4 && word_index == LAST_PAIR_BASE)
                  || (engine_state == ENGINE_FIRST && fold_phase != 3'd0 && word_index == LAST_WORD)
                  || engine_state == ENGINE_STATUS;

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      fold_phase   <= '0;
      word_index   <= '0;
    end else if (fold_start) begin
      engine_state <= fold_first_copy ? ENGINE_FIRST : ENGINE_FOLD;
      fold_phase   <= '0;
      word_index   <= '0;
    end else if (fold_done) begin
      engine_state <= ENGINE_IDLE;
    end else if (engine_state == ENGINE_IDLE && end_pending) begin
      engine_state <= ENGINE_STATUS;
    end else if (engine_state == ENGINE_FOLD) begin
      if (fold_phase == 3'd4) begin
        fold_phase <= '0;
        word_index <= word_index + 4'd2;
      end else begin
        fold_phase <= fold_phase + 3'd1;
      end
    end else if (engine_state == ENGINE_FIRST) begin
      if (fold_phase == 3'd0) begin
        fold_phase <= 3'd1;
      end else begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  // Hold an early end until its status write
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (end_request) begin
      end_pending <= 1'b1;
    end else if (engine_state == ENGINE_STATUS) begin
      end_pending <= 1'b0;
    end
  end

  assign fold_busy = block_last_delayed || product_block_last || end_pending || engine_state != ENGINE_IDLE;

  // Drive the bank port
  assign fold_addend = {{23{fold_buffer[0][16]}}, fold_buffer[0]};
  assign fold_sum    = bank_read_data[39:0] + fold_addend;

  always_comb begin
    bank_request    = 1'b0;
    bank_write      = 1'b1;
    bank_address    = {fold_slot_copy, word_index};
    bank_write_data = {24'd0, fold_addend};
    case (engine_state)
      ENGINE_FOLD: begin
        bank_request    = fold_phase != 3'd2;
        bank_write      = fold_phase >= 3'd3;
        bank_address    = {fold_slot_copy, word_index[3:1], fold_phase == 3'd1 || fold_phase == 3'd4};
        bank_write_data = {24'd0, fold_sum};
      end
      ENGINE_FIRST: begin
        bank_request = 1'b1;
        if (fold_phase == 3'd0) begin
          bank_address    = {fold_slot_copy, STATUS_WORD};
          bank_write_data = fold_status_copy;
        end
      end
      ENGINE_STATUS: begin
        bank_request    = 1'b1;
        bank_address    = {end_slot_copy, STATUS_WORD};
        bank_write_data = end_status_copy;
      end
      default: begin
        bank_request = 1'b0;
      end
    endcase
  end

  // Check the fold handshakes
  fold_starts_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    fold_start |-> engine_state == ENGINE_IDLE
  );

  // A first fold is shorter than a full one, and an early end's status
  // write may follow either at once
  fold_completes : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(fold_start, FOLD_CYCLES + 1) |-> !(engine_state inside {ENGINE_FOLD, ENGINE_FIRST})
  );

  end_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    end_pending && engine_state != ENGINE_STATUS |=> end_pending
  );

  end_written : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(end_request, FOLD_CYCLES + 4) |-> !end_pending
  );

endmodule
