// SPI slave

module spi_slave (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [7:0]  register_address,
  output logic        register_write,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  output logic        host_read,
  output logic [2:0]  host_pair,
  output logic [8:0]  host_address,
  input  logic        host_read_valid,
  input  logic [63:0] host_read_data
);

  localparam logic [7:0] COMMAND_WRITE_REGISTER = 8'h02;
  localparam logic [7:0] COMMAND_READ_REGISTER  = 8'h03;
  localparam logic [7:0] COMMAND_READ_BANK      = 8'h0B;
  localparam logic [7:0] LAST_PAIR              = 8'd5;

  typedef enum logic [3:0] {
    STATE_COMMAND,
    STATE_WRITE_ADDRESS,
    STATE_WRITE_DATA,
    STATE_READ_ADDRESS,
    STATE_READ_DUMMY,
    STATE_READ_DATA,
    STATE_BANK_PAIR,
    STATE_BANK_ADDRESS_HIGH,
    STATE_BANK_ADDRESS_LOW,
    STATE_BANK_DUMMY,
    STATE_BANK_DATA,
    STATE_IGNORE
  } state_t;

  logic        sclk_sync;
  logic        cs_n_sync;
  logic        mosi_sync;
  logic        sclk_previous;
  logic [1:0]  sync_filled;
  logic        armed;
  logic        selected;
  logic        bit_received;
  logic        bit_sent;
  logic        byte_received;
  logic        register_sample;
  logic        byte_advance;
  logic        fetch_pending;
  logic [2:0]  bit_count;
  logic [2:0]  byte_index;
  logic [6:0]  receive_shift;
  logic [7:0]  incoming_byte;
  logic [7:0]  transmit_byte;
  logic [63:0] data_word;
  state_t      state;

  // Synchronize the SPI inputs
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sclk_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (spi_sclk),
    .q     (sclk_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_cs_n_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mosi_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (spi_mosi),
    .q     (mosi_sync)
  );

  // Detect clock edges
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sclk_previous <= 1'b0;
    end else begin
      sclk_previous <= sclk_sync;
    end
  end

  // Arm once chip select is seen high on the pin
  // The synchronizer holds its reset value for two cycles after reset, so
  // arming waits for its first real sample and a transaction begun during
  // reset is ignored until chip select rises.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_filled <= '0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (sync_filled[1] && cs_n_sync) begin
      armed <= 1'b1;
    end
  end

  assign selected      = armed & ~cs_n_sync;
  assign bit_received  = selected & sclk_sync & ~sclk_previous;
  assign bit_sent      = selected & ~sclk_sync & sclk_previous;
  assign byte_received = bit_received & (bit_count == 3'd7);
  assign incoming_byte = {receive_shift, mosi_sync};

  // Count bits and collect bytes
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bit_count     <= '0;
      receive_shift <= '0;
    end else if (!selected) begin
      bit_count     <= '0;
    end else if (bit_received) begin
      bit_count     <= bit_count + 3'd1;
      receive_shift <= incoming_byte[6:0];
    end
  end

  // Decode the transaction byte by byte
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state            <= STATE_COMMAND;
      byte_index       <= '0;
      register_address <= '0;
      register_write   <= 1'b0;
      host_read        <= 1'b0;
      host_pair        <= '0;
      host_address     <= '0;
    end else begin
      register_write <= 1'b0;
      host_read      <= 1'b0;

      if (!selected) begin
        state <= STATE_COMMAND;
      end else if (byte_received) begin
        byte_index <= byte_index + 3'd1;

        case (state)
          STATE_COMMAND: begin
            case (incoming_byte)
              COMMAND_WRITE_REGISTER: state <= STATE_WRITE_ADDRESS;
              COMMAND_READ_REGISTER:  state <= STATE_READ_ADDRESS;
              COMMAND_READ_BANK:      state <= STATE_BANK_PAIR;
              default:                state <= STATE_IGNORE;
            endcase
          end

          STATE_WRITE_ADDRESS: begin
            register_address <= incoming_byte;
            byte_index       <= '0;
            state            <= STATE_WRITE_DATA;
          end

          STATE_WRITE_DATA: begin
            if (byte_index == 3'd3) begin
              register_write <= 1'b1;
              state          <= STATE_IGNORE;
            end
          end

          STATE_READ_ADDRESS: begin
            register_address <= incoming_byte;
            state            <= STATE_READ_DUMMY;
          end

          STATE_READ_DUMMY: begin
            register_address <= register_address + 8'd1;
            byte_index       <= '0;
            state            <= STATE_READ_DATA;
          end

          STATE_READ_DATA: begin
            if (byte_index == 3'd3) begin
              register_address <= register_address + 8'd1;
              byte_index       <= '0;
            end
          end

          // Map every pair index above 5 to 7, which reads zeros
          STATE_BANK_PAIR: begin
            if (incoming_byte > LAST_PAIR) begin
              host_pair <= 3'd7;
            end else begin
              host_pair <= incoming_byte[2:0];
            end
            state <= STATE_BANK_ADDRESS_HIGH;
          end

          STATE_BANK_ADDRESS_HIGH: begin
            host_address[8] <= incoming_byte[0];
            state           <= STATE_BANK_ADDRESS_LOW;
          end

          STATE_BANK_ADDRESS_LOW: begin
            host_address[7:0] <= incoming_byte;
            host_read         <= 1'b1;
            state             <= STATE_BANK_DUMMY;
          end

          STATE_BANK_DUMMY: begin
            byte_index <= '0;
            state      <= STATE_BANK_DATA;
          end

          // Fetch the next word as the last byte of this one starts
          STATE_BANK_DATA: begin
            if (byte_index == 3'd6) begin
              host_address <= host_address + 9'd1;
              host_read    <= 1'b1;
            end
          end

          default: begin
            state <= STATE_IGNORE;
          end
        endcase
      end
    end
  end

  // Classify the byte just completed
  assign register_sample = byte_received & ((state == STATE_READ_DUMMY) | ((state == STATE_READ_DATA) & (byte_index == 3'd3)));
  assign byte_advance    = byte_received & ((state == STATE_READ_DATA) | (state == STATE_BANK_DUMMY) | (state == STATE_BANK_DATA));

  // Hold the word being received or sent
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_word <= '0;
    end else if (host_read_valid) begin
      data_word <= host_read_data;
    end else if (bit_received && state == STATE_WRITE_DATA) begin
      data_word[31:0] <= {data_word[30:0], mosi_sync};
    end else if (register_sample) begin
      data_word[63:40] <= register_read_data[23:0];
    end else if (byte_advance) begin
      data_word <= {data_word[55:0], 8'h00};
    end
  end

  assign register_write_data = data_word[31:0];

  // Load each byte to send and shift it out after falling edges
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transmit_byte <= '0;
    end else if (!selected) begin
      transmit_byte <= '0;
    end else if (register_sample) begin
      transmit_byte <= register_read_data[31:24];
    end else if (byte_advance) begin
      transmit_byte <= data_word[63:56];
    end else if (bit_sent) begin
      transmit_byte <= {transmit_byte[6:0], 1'b0};
    end
  end

  // Drive the output register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spi_miso <= 1'b0;
    end else if (!selected) begin
      spi_miso <= 1'b0;
    end else if (bit_sent) begin
      spi_miso <= transmit_byte[7];
    end
  end

  // Check the three-cycle paths at the pins
  // A synchronizer output is checked only once it holds three real samples,
  // since its reset value can cut short a level that began during reset.
  sclk_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $changed(sclk_sync) && $past(sync_filled[1], 3) |-> ($past(sclk_sync, 1) == $past(sclk_sync, 2)) && ($past(sclk_sync, 2) == $past(sclk_sync, 3)));

  cs_n_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $changed(cs_n_sync) && $past(sync_filled[1], 3) |-> ($past(cs_n_sync, 1) == $past(cs_n_sync, 2)) && ($past(cs_n_sync, 2) == $past(cs_n_sync, 3)));

  mosi_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $changed(mosi_sync) && $past(sync_filled[1], 3) |-> ($past(mosi_sync, 1) == $past(mosi_sync, 2)) && ($past(mosi_sync, 2) == $past(mosi_sync, 3)));

  miso_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $changed(spi_miso) |-> ($past(spi_miso, 1) == $past(spi_miso, 2)) && ($past(spi_miso, 2) == $past(spi_miso, 3)));

  // Track a bank fetch for the check below
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_pending <= 1'b0;
    end else if (host_read) begin
      fetch_pending <= 1'b1;
    end else if (host_read_valid) begin
      fetch_pending <= 1'b0;
    end
  end

  // Check that a fetched word arrives before the next byte ends
  fetch_in_time: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    byte_received |-> !fetch_pending);

endmodule
