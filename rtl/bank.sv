// Pair bank and port arbiter

module bank #(
  parameter int LAGS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fold_request,
  input  logic        fold_write,
  input  logic [8:0]  fold_address,
  input  logic [63:0] fold_write_data,
  input  logic        normalizer_request,
  input  logic        normalizer_write,
  input  logic [8:0]  normalizer_address,
  input  logic [63:0] normalizer_write_data,
  output logic        normalizer_accepted,
  output logic        normalizer_read_valid,
  input  logic        host_request,
  input  logic [8:0]  host_address,
  output logic        host_read_valid,
  output logic [63:0] read_data
);

  localparam int HOST_WAIT = 5 * LAGS / 2 + 4;

  logic        normalizer_pending;
  logic        normalizer_pending_write;
  logic [8:0]  normalizer_pending_address;
  logic [63:0] normalizer_pending_data;
  logic        normalizer_grant;
  logic        host_pending;
  logic [8:0]  host_pending_address;
  logic        host_grant;
  logic        select_enable;
  logic        select_write;
  logic [8:0]  select_address;
  logic [63:0] select_data;
  logic        launch_enable;
  logic        launch_write;
  logic [8:0]  launch_address;
  logic [63:0] launch_data;
  logic        normalizer_read_launched;
  logic        normalizer_read_in_array;
  logic        host_read_launched;
  logic        host_read_in_array;
  logic [63:0] sram_read_data;

  // Hold one normalizer request until served
  // The acceptance reaches the normalizer one cycle after the grant, so the
  // request that it still drives in that cycle is not taken again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalizer_pending <= 1'b0;
    end else if (normalizer_grant) begin
      normalizer_pending <= 1'b0;
    end else begin
      normalizer_pending <= normalizer_request && !normalizer_accepted;
    end
  end

  // Register the request fields without an enable
  // The normalizer holds them until it sees the acceptance, which comes after
  // the grant, so the registers match the request whenever it is pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalizer_pending_write   <= 1'b0;
      normalizer_pending_address <= '0;
      normalizer_pending_data    <= '0;
    end else begin
      normalizer_pending_write   <= normalizer_write;
      normalizer_pending_address <= normalizer_address;
      normalizer_pending_data    <= normalizer_write_data;
    end
  end

  // Hold one host request until served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending         <= 1'b0;
      host_pending_address <= '0;
    end else if (host_request) begin
      host_pending         <= 1'b1;
      host_pending_address <= host_address;
    end else if (host_grant) begin
      host_pending <= 1'b0;
    end
  end

  // Grant fold, then normalizer, then host
  assign normalizer_grant = normalizer_pending && !fold_request;
  assign host_grant       = host_pending && !fold_request && !normalizer_pending;

  always_comb begin
    select_enable  = fold_request || normalizer_pending || host_pending;
    select_write   = 1'b0;
    select_address = host_pending_address;
    select_data    = normalizer_pending_data;
    if (fold_request) begin
      select_write   = fold_write;
      select_address = fold_address;
      select_data    = fold_write_data;
    end else if (normalizer_pending) begin
      select_write   = normalizer_pending_write;
      select_address = normalizer_pending_address;
    end
  end

  // Launch the access from registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_enable  <= 1'b0;
      launch_write   <= 1'b0;
      launch_address <= '0;
      launch_data    <= '0;
    end else begin
      launch_enable  <= select_enable;
      launch_write   <= select_write;
      launch_address <= select_address;
      launch_data    <= select_data;
    end
  end

  sram_1p_512x64 u_memory (
    .clk          (clk),
    .enable       (launch_enable),
    .write_enable (launch_write),
    .address      (launch_address),
    .write_data   (launch_data),
    .read_data    (sram_read_data)
  );

  // Register the array output with nothing in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_read_data;
    end
  end

  // Acknowledge the normalizer and track which requester owns each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalizer_accepted      <= 1'b0;
      normalizer_read_launched <= 1'b0;
      normalizer_read_in_array <= 1'b0;
      normalizer_read_valid    <= 1'b0;
      host_read_launched       <= 1'b0;
      host_read_in_array       <= 1'b0;
      host_read_valid          <= 1'b0;
    end else begin
      normalizer_accepted      <= normalizer_grant;
      normalizer_read_launched <= normalizer_grant && !normalizer_pending_write;
      normalizer_read_in_array <= normalizer_read_launched;
      normalizer_read_valid    <= normalizer_read_in_array;
      host_read_launched       <= host_grant;
      host_read_in_array       <= host_read_launched;
      host_read_valid          <= host_read_in_array;
    end
  end

  // Check the request handshakes
  host_request_single : assert property (
    @(posedge clk) disable iff (!rst_n)
    host_request |-> !host_pending
  );

  // Host reads come one 64-bit word time apart, longer than this window, so a
  // request still pending at its end was never served.
  host_wait_bounded : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(host_request, HOST_WAIT) |-> !host_pending
  );

  normalizer_request_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    normalizer_pending |-> normalizer_request && normalizer_write == normalizer_pending_write
                           && normalizer_address == normalizer_pending_address
                           && normalizer_write_data == normalizer_pending_data
  );

  normalizer_taken_once : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(normalizer_grant) || $past(normalizer_grant, 2) |-> !normalizer_pending
  );

endmodule
