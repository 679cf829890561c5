// Correlator chip testbench

module xcorr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Bench sizes
  localparam int LINE_DEPTH = 1 << 18;
  localparam int TIME_DEPTH = 1 << 19;
  localparam int SPEC_LAGS = 8;
  localparam int SETTLE_STEPS = 1056;
  localparam int STEPS_PER_FOLD = 32;
  localparam int SLOTS = 32;

  // SPI host timing at 10 MHz, each value at the interface limit or above it
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_LEAD_NS = 50.0;
  localparam real SPI_TAIL_NS = 50.0;
  localparam real SPI_GAP_NS = 100.0;

  // Lane timing
  localparam real LANE_PERIOD_NS = 10.0;
  localparam real LAUNCH_MAX_NS = 6.5;

  // Commands
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;
  localparam logic [7:0] CMD_BANK = 8'h0B;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_FRAME_LENGTH = 8'h02;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h03;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_LOSS_CAUSE = 8'h06;
  localparam logic [7:0] REG_FRAME_DONE = 8'h07;
  localparam logic [7:0] REG_FRAME_ACK = 8'h08;
  localparam logic [7:0] REG_RING_OVERRUNS = 8'h09;
  localparam logic [7:0] REG_SUSPECT_FRAME = 8'h0A;
  localparam logic [7:0] REG_MODEL_APPLY = 8'h0B;
  localparam logic [7:0] REG_MODEL_EPOCH = 8'h0C;
  localparam logic [7:0] REG_CYCLE = 8'h0D;
  localparam logic [7:0] REG_MARK_CYCLE = 8'h10;
  localparam logic [7:0] REG_DELAY_NOW = 8'h18;
  localparam logic [7:0] REG_MODEL = 8'h20;

  // Event and status bits
  localparam int IRQ_FRAME_READY = 0;
  localparam int IRQ_ALIGN_LOST = 1;
  localparam int IRQ_RING_OVERRUN = 2;
  localparam int IRQ_MODEL_REFUSED = 3;
  localparam int IRQ_ALIGNED = 4;
  localparam int CAUSE_OVERRUN = 0;
  localparam int CAUSE_RESET = 1;
  localparam int CAUSE_EMPTY = 2;
  localparam int CAUSE_MARKER = 3;

  // Lane sources
  localparam int MODE_IDLE = 0;
  localparam int MODE_SYNTH = 1;
  localparam int MODE_CASE = 2;

  typedef logic [7:0] byte_queue_t[$];
  typedef logic [31:0] word_queue_t[$];
  typedef logic [63:0] bank_queue_t[$];

  // Ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] lane_clk = '0;
  logic [8:0] lane_pins[4];
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [2:0] scan_in = '0;
  wire [2:0] scan_out;

  xcorr_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_data  (lane_pins[0][7:0]),
    .lane0_marker(lane_pins[0][8]),
    .lane1_clk   (lane_clk[1]),
    .lane1_data  (lane_pins[1][7:0]),
    .lane1_marker(lane_pins[1][8]),
    .lane2_clk   (lane_clk[2]),
    .lane2_data  (lane_pins[2][7:0]),
    .lane2_marker(lane_pins[2][8]),
    .lane3_clk   (lane_clk[3]),
    .lane3_data  (lane_pins[3][7:0]),
    .lane3_marker(lane_pins[3][8]),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Turn the spi_miso level checks off where a run resets the chip mid-transfer
  bit miso_check_off;

  // Run state
  string test_name;
  int errors;
  int lags = SPEC_LAGS;
  real core_period = 8.51;
  real watchdog_us = 3000.0;

  // Report helpers
  function automatic void note(string message);
    $display("%10.3f us  %s", $realtime / 1000.0, message);
  endfunction

  int port_failures[string];

  function automatic void fail(string message);
    errors++;
    if (errors <= 200) $display("BENCH FAIL %s (at %0.3f us)", message, $realtime / 1000.0);
    if (errors == 200) $display("further failures are counted only");
  endfunction

  // Report a port check at most five times, then count it
  function automatic void fail_port(string message);
    if (!port_failures.exists(message)) port_failures[message] = 0;
    port_failures[message]++;
    if (port_failures[message] <= 5) fail(message);
    else errors++;
  endfunction

  function automatic void check_word(string what, logic [63:0] got, logic [63:0] expected,
                                     logic [63:0] mask = '1);
    if ($isunknown(got & mask)) fail($sformatf("%s: unknown bits in %h", what, got));
    else if (((got ^ expected) & mask) != '0)
      fail($sformatf("%s: read %h, expected %h (mask %h)", what, got, expected, mask));
  endfunction

  function automatic void check_true(bit condition, string what);
    if (!condition) fail(what);
  endfunction

  // Core clock
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Count core edges since the reset release
  longint core_edges;
  realtime first_edge_time;
  always @(posedge core_clk or negedge rst_n)
    if (!rst_n) core_edges <= 0;
    else begin
      if (core_edges == 0) first_edge_time <= $realtime;
      core_edges <= core_edges + 1;
    end

  // The core leaves reset at the second edge, so CYCLE is 1 at the third
  function automatic real cycle_time(longint value);
    return first_edge_time + (real'(value) + 1.0) * core_period;
  endfunction

  function automatic longint cycle_at(realtime when);
    return longint'($floor((when - first_edge_time) / core_period + 1.0e-6)) - 1;
  endfunction

  // Lane streams
  real lane_period[4];
  real lane_phase[4];
  real launch_max[4];
  bit lane_run[4];
  longint lane_pos[4];
  longint stream_origin[4];
  realtime edge_time[4][TIME_DEPTH];
  int stream_mode = MODE_IDLE;
  bit stop_at_end;
  bit synth_mark[longint];

  // Case data
  logic [35:0] case_lines[LINE_DEPTH];
  int case_samples;
  int case_lags;
  int case_shift;
  int case_frame_length;
  int case_ack;
  int case_expect_frames;
  int align_line;
  int align_lines[4];
  typedef struct {
    int line;
    logic [47:0] d[4];
    logic [47:0] v[4];
    logic [31:0] a[4];
  } apply_t;
  apply_t case_applies[$];
  logic [63:0] expect_word[longint];
  logic [63:0] read_word[longint];
  int expected_frames[$];
  bit frame_bad[int];
  int case_delay_now[4];
  bit case_delay_listed[4];

  function automatic logic [7:0] synth_data(int lane, longint position);
    logic [31:0] hash;
    hash = 32'(position) * 32'h9E37_79B1 ^ 32'(lane) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return 8'd96 + {4'd0, hash[3:0]};
  endfunction

  function automatic logic [8:0] lane_sample(int lane, longint line);
    if (stream_mode == MODE_CASE && line >= 0 && line < case_samples)
      return case_lines[line][9 * lane +: 9];
    if (stream_mode == MODE_SYNTH && line >= 0)
      return {1'(synth_mark.exists(line * 4 + lane)), synth_data(lane, line)};
    return {1'b0, synth_data(lane, line)};
  endfunction

  // Launch data 0 to launch_max after each rising edge, as the digitizer does
  task automatic lane_driver(int lane);
    real delay;
    real half;
    longint line;
    #(lane_phase[lane]);
    forever begin
      lane_pos[lane]++;
      line = lane_pos[lane] - stream_origin[lane];
      if (lane_run[lane] && !(stream_mode == MODE_CASE && stop_at_end && line > case_samples)) begin
        lane_clk[lane] = 1'b1;
        edge_time[lane][lane_pos[lane] % TIME_DEPTH] = $realtime;
      end
      half = lane_period[lane] / 2.0;
      delay = real'($urandom_range(0, int'(launch_max[lane] * 1000.0))) / 1000.0;
      if (delay < half) begin
        #(delay) lane_pins[lane] = lane_sample(lane, line);
        #(half - delay) lane_clk[lane] = 1'b0;
        #(half);
      end else begin
        #(half) lane_clk[lane] = 1'b0;
        #(delay - half) lane_pins[lane] = lane_sample(lane, line);
        #(lane_period[lane] - delay);
      end
    end
  endtask

  function automatic longint lane_line(int lane);
    return lane_pos[lane] - stream_origin[lane];
  endfunction

  // Predict the launching edge of a line from the lane's own period
  function automatic real line_time(int lane, longint line);
    longint position;
    position = stream_origin[lane] + line;
    if (position <= lane_pos[lane] && lane_pos[lane] - position < TIME_DEPTH)
      return edge_time[lane][position % TIME_DEPTH];
    return edge_time[lane][lane_pos[lane] % TIME_DEPTH]
           + real'(position - lane_pos[lane]) * lane_period[lane];
  endfunction

  task automatic start_stream(int mode);
    for (int lane = 0; lane < 4; lane++) stream_origin[lane] = lane_pos[lane] + 1;
    stream_mode = mode;
  endtask

  task automatic wait_line(longint line);
    while (lane_line(0) < line) #(20.0);
  endtask

  function automatic void add_marker(longint line, logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) synth_mark[line * 4 + lane] = 1'b1;
  endfunction

  function automatic void remove_marker(longint line, logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && synth_mark.exists(line * 4 + lane)) synth_mark.delete(line * 4 + lane);
  endfunction

  function automatic void add_periodic_markers(longint first, longint period, int count);
    for (int index = 0; index < count; index++) add_marker(first + index * period, 4'hF);
  endfunction

  function automatic longint next_periodic_marker(longint after, longint first, longint period);
    if (after < first) return first;
    return first + ((after - first) / period + 1) * period;
  endfunction

  bit lanes_started;

  task automatic start_lanes(real ppm0, real ppm1, real ppm2, real ppm3);
    real ppm[4];
    ppm = '{ppm0, ppm1, ppm2, ppm3};
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD_NS * (1.0 + ppm[lane] * 1.0e-6);
      lane_phase[lane] = 1.3 + 2.4 * lane + real'($urandom_range(0, 900)) / 1000.0;
      launch_max[lane] = LAUNCH_MAX_NS;
      lane_run[lane] = 1'b1;
      if (!lanes_started) lane_pins[lane] = '0;
    end

    // Keep the drivers of an earlier test in the run, with their phases
    stream_mode = MODE_IDLE;
    synth_mark.delete();
    if (lanes_started) return;
    lanes_started = 1'b1;
    fork
      lane_driver(0);
      lane_driver(1);
      lane_driver(2);
      lane_driver(3);
    join_none
  endtask

  // SPI host
  semaphore spi_lock = new(1);
  realtime spi_start_time;
  int irq_clear_window;
  bit reader_hold;

  task automatic spi_transfer(input byte_queue_t tx, input int bits, output byte_queue_t rx);
    logic [7:0] shift;
    spi_lock.get(1);
    spi_start_time = $realtime;
    rx = {};
    shift = '0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < bits; index++) begin
      spi_mosi = (index / 8 < tx.size()) ? tx[index/8][7-index%8] : 1'b0;
      #(index == 0 ? SPI_LEAD_NS : SPI_HALF_NS);
      spi_sclk = 1'b1;
      shift = {shift[6:0], spi_miso};
      if (index % 8 == 7) rx.push_back(shift);
      if (index == 47 && tx.size() >= 2 && tx[0] == CMD_WRITE
          && (tx[1] == REG_IRQ_STATUS || tx[1] == REG_IRQ_ENABLE))
        irq_clear_window = 40;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_TAIL_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
    spi_lock.put(1);
  endtask

  // Time of the rising sclk edge of a bit, counted from 0, of the transaction that starts now
  function automatic real spi_bit_offset(int index);
    return SPI_LEAD_NS + 2.0 * SPI_HALF_NS * index;
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    byte_queue_t rx;
    spi_transfer('{CMD_WRITE, address, value[31:24], value[23:16], value[15:8], value[7:0]}, 48, rx);
  endtask

  task automatic reg_read_burst(logic [7:0] address, int count, output word_queue_t values);
    byte_queue_t rx;
    spi_transfer('{CMD_READ, address, 8'h00}, 24 + 32 * count, rx);
    values = {};
    for (int index = 0; index < count; index++)
      values.push_back({rx[3+4*index], rx[4+4*index], rx[5+4*index], rx[6+4*index]});
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    word_queue_t values;
    reg_read_burst(address, 1, values);
    value = values[0];
  endtask

  task automatic bank_read(int pair, int address, int count, output bank_queue_t words);
    byte_queue_t rx;
    logic [8:0] word_address;
    word_address = 9'(address);
    spi_transfer('{CMD_BANK, 8'(pair), {7'd0, word_address[8]}, word_address[7:0], 8'h00},
                 40 + 64 * count, rx);
    words = {};
    for (int index = 0; index < count; index++) begin
      logic [63:0] word;
      for (int part = 0; part < 8; part++) word = {word[55:0], rx[5+8*index+part]};
      words.push_back(word);
    end
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected, string what,
                            logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    check_word($sformatf("%s (register %02h)", what, address), 64'(value), 64'(expected), 64'(mask));
  endtask

  task automatic write_models(logic [47:0] d[4], logic [47:0] v[4], logic [31:0] a[4]);
    for (int channel = 0; channel < 4; channel++) begin
      reg_write(REG_MODEL + 8 * channel + 0, d[channel][31:0]);
      reg_write(REG_MODEL + 8 * channel + 1, {16'd0, d[channel][47:32]});
      reg_write(REG_MODEL + 8 * channel + 2, v[channel][31:0]);
      reg_write(REG_MODEL + 8 * channel + 3, {16'd0, v[channel][47:32]});
      reg_write(REG_MODEL + 8 * channel + 4, a[channel]);
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real timeout_us, string what,
                             output bit ok);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    ok = 1'b0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        ok = 1'b1;
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS %h after %0.0f us", what, status, timeout_us));
        return;
      end
      #(1000.0);
    end
  endtask

  task automatic wait_irq(logic level, real timeout_us, string what);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (irq !== level && $realtime < limit) #(10.0);
    if (irq !== level) fail($sformatf("%s: irq not %b within %0.1f us", what, level, timeout_us));
  endtask

  // Release rst_n 4 ns or more from either core edge, as the specification requires
  task automatic pulse_reset(real low_ns);
    realtime edge_at;
    realtime release_at;
    #(real'($urandom_range(0, 8000)) / 1000.0);
    @(posedge core_clk);
    edge_at = $realtime;
    release_at = edge_at + core_period * $ceil((low_ns + 1.0) / core_period)
              + 4.2 + real'($urandom_range(0, int'((core_period - 8.4) * 1000.0))) / 1000.0;
    #(release_at - low_ns - $realtime);
    rst_n = 1'b0;
    irq_clear_window = 40;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Wait for the first core cycle out of reset and for spi_cs_n's 30 ns high time after rst_n
  realtime reset_rise_time;
  always @(posedge rst_n) reset_rise_time = $realtime;

  task automatic wait_out_of_reset();
    @(posedge core_clk);
    @(posedge core_clk);
    #(0.5);
    if ($realtime < reset_rise_time + 30.0) #(reset_rise_time + 30.0 - $realtime);
  endtask

  // Leave 1 us after the power-on reset, so that only the resets run tests the first cycle
  task automatic power_on_reset();
    rst_n = 1'b0;
    #(120.0);
    pulse_reset(60.0);
    wait_out_of_reset();
    #(1000.0);
  endtask

  // Case loading
  function automatic longint word_key(int frame, int pair, int word);
    return longint'(frame) * 256 + pair * 16 + word;
  endfunction

  task automatic load_case(string name, output bit ok);
    int file;
    int count;
    string line;
    string key;
    int channel;
    logic [47:0] d_value;
    logic [47:0] v_value;
    logic [31:0] a_value;
    apply_t current;
    int frame;
    int pair;
    int word;
    logic [63:0] value;
    bit seen[int];
    ok = 1'b0;
    case_applies = {};
    expect_word.delete();
    read_word.delete();
    expected_frames = {};
    frame_bad.delete();
    case_samples = 0;
    case_ack = 0;
    case_expect_frames = -1;
    for (int index = 0; index < 4; index++) begin
      current.d[index] = '0;
      current.v[index] = '0;
      current.a[index] = '0;
      case_delay_listed[index] = 1'b0;
    end

    // Read settings
    file = $fopen({"tests/cases/", name, "/settings.txt"}, "r");
    if (file == 0) begin
      fail({"case ", name, ": tests/cases/", name, "/settings.txt is missing"});
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      key = "";
      void'($sscanf(line, "%s", key));
      if (key == "samples") void'($sscanf(line, "%s %d", key, case_samples));
      else if (key == "lags") void'($sscanf(line, "%s %d", key, case_lags));
      else if (key == "baseline_shift") void'($sscanf(line, "%s %d", key, case_shift));
      else if (key == "frame_length") void'($sscanf(line, "%s %d", key, case_frame_length));
      else if (key == "ack") void'($sscanf(line, "%s %d", key, case_ack));
      else if (key == "expect_frames") void'($sscanf(line, "%s %d", key, case_expect_frames));
      else if (key == "model") begin
        count = $sscanf(line, "%s %d %h %h %h", key, channel, d_value, v_value, a_value);
        if (count != 5 || channel < 0 || channel > 3) fail({"case ", name, ": bad line ", line});
        else begin
          current.d[channel] = d_value;
          current.v[channel] = v_value;
          current.a[channel] = a_value;
        end
      end else if (key == "apply_at") begin
        void'($sscanf(line, "%s %d", key, current.line));
        case_applies.push_back(current);
      end else if (key == "delay_now") begin
        count = $sscanf(line, "%s %d %h", key, channel, d_value);
        if (count != 3 || channel < 0 || channel > 3) fail({"case ", name, ": bad line ", line});
        else begin
          case_delay_now[channel] = int'(d_value[13:0]);
          case_delay_listed[channel] = 1'b1;
        end
      end else if (key != "") fail({"case ", name, ": unknown settings line ", line});
    end
    $fclose(file);
    if (case_samples <= 0 || case_samples > LINE_DEPTH) begin
      fail($sformatf("case %s: sample count %0d outside 1 to %0d", name, case_samples, LINE_DEPTH));
      return;
    end

    // Read lane samples
    file = $fopen({"tests/cases/", name, "/lanes.hex"}, "r");
    if (file == 0) begin
      fail({"case ", name, ": lanes.hex is missing"});
      return;
    end
    $fclose(file);
    for (int index = 0; index < LINE_DEPTH; index++) case_lines[index] = '0;
    $readmemh({"tests/cases/", name, "/lanes.hex"}, case_lines, 0, case_samples - 1);

    // Read expected words
    file = $fopen({"tests/cases/", name, "/frames.txt"}, "r");
    if (file == 0) begin
      fail({"case ", name, ": frames.txt is missing"});
      return;
    end
    while ($fscanf(file, "%d %d %d %h", frame, pair, word, value) == 4) begin
      expect_word[word_key(frame, pair, word)] = value;
      if (!seen.exists(frame)) begin
        seen[frame] = 1'b1;
        expected_frames.push_back(frame);
      end
    end
    $fclose(file);
    expected_frames.sort();
    if (case_expect_frames >= 0 && case_expect_frames != expected_frames.size())
      fail($sformatf("case %s: settings list %0d frames, frames.txt holds %0d", name,
                     case_expect_frames, expected_frames.size()));

    // Find the alignment marker of each lane, which may sit on different lines
    for (int lane = 0; lane < 4; lane++) begin
      align_lines[lane] = -1;
      for (int index = 0; index < case_samples; index++)
        if (case_lines[index][9*lane+8]) begin
          align_lines[lane] = index;
          break;
        end
      if (align_lines[lane] < 0) begin
        fail($sformatf("case %s: no marker on lane %0d", name, lane));
        return;
      end
    end
    align_line = align_lines[0];
    if (case_applies.size() == 0) begin
      fail({"case ", name, ": no apply_at line"});
      return;
    end
    note($sformatf("case %s: %0d samples, %0d frames, alignment markers at lines %0d %0d %0d %0d, %0d applies",
                   name, case_samples, expected_frames.size(), align_lines[0], align_lines[1],
                   align_lines[2], align_lines[3], case_applies.size()));
    ok = 1'b1;
  endtask

  function automatic bit lane_marker_in_case(int lane, int line);
    logic [35:0] value;
    value = case_lines[line];
    return value[9*lane+8];
  endfunction

  function automatic bit frame_expected_valid(int frame);
    for (int pair = 0; pair < 6; pair++)
      if (expect_word.exists(word_key(frame, pair, 15))) begin
        logic [63:0] status;
        status = expect_word[word_key(frame, pair, 15)];
        return !status[33];
      end
    return 1'b1;
  endfunction

  // Frame reading
  bit stream_ended;
  int frames_checked;
  int words_checked;

  task automatic wait_reader_turn();
    while (reader_hold) #(500.0);
  endtask

  task automatic wait_frame_done(int frame, output bit ok);
    logic [31:0] done;
    realtime ended_at;
    ok = 1'b0;
    ended_at = 0.0;
    forever begin
      wait_reader_turn();
      reg_read(REG_FRAME_DONE, done);
      if (done != 32'hFFFF_FFFF && done - 32'(frame) < 32'h8000_0000) begin
        ok = 1'b1;
        return;
      end
      if (stream_ended && ended_at == 0.0) ended_at = $realtime;
      if (stream_ended && $realtime - ended_at > 400_000.0) begin
        fail($sformatf("frame %0d never reported in FRAME_DONE (FRAME_DONE %h)", frame, done));
        return;
      end
      #(4000.0);
    end
  endtask

  task automatic read_listed_words(int frame, int pair);
    bank_queue_t words;
    int word;
    int first;
    int count;
    word = 0;
    while (word < 16) begin
      if (!expect_word.exists(word_key(frame, pair, word))) begin
        word++;
        continue;
      end
      first = word;
      count = 0;
      while (word < 16 && expect_word.exists(word_key(frame, pair, word)) && count < 4) begin
        word++;
        count++;
      end
      wait_reader_turn();
      bank_read(pair, (frame % SLOTS) * 16 + first, count, words);
      for (int index = 0; index < count; index++) begin
        longint key;
        key = word_key(frame, pair, first + index);
        read_word[key] = words[index];
        words_checked++;
        if (words[index] !== expect_word[key]) begin
          frame_bad[frame] = 1'b1;
          fail($sformatf("frame %0d pair %0d word %0d: read %h, expected %h", frame, pair,
                         first + index, words[index], expect_word[key]));
        end
      end
    end
  endtask

  // Read every listed word of the first valid frame and of invalid frames, and one pair of the others
  bit compare_full;

  function automatic bit pair_selected(int frame, int pair, int first_valid);
    if (compare_full || frame == first_valid || !frame_expected_valid(frame)) return 1'b1;
    return pair == frame % 6;
  endfunction

  task automatic read_case_frames();
    bit ok;
    int first_valid;
    first_valid = -1;
    foreach (expected_frames[index])
      if (first_valid < 0 && frame_expected_valid(expected_frames[index]))
        first_valid = expected_frames[index];
    foreach (expected_frames[index]) begin
      int frame;
      int later_valid;
      frame = expected_frames[index];
      if (frame_expected_valid(frame)) wait_frame_done(frame, ok);
      else begin
        later_valid = -1;
        for (int next = index + 1; next < expected_frames.size(); next++)
          if (frame_expected_valid(expected_frames[next])) begin
            later_valid = expected_frames[next];
            break;
          end
        if (later_valid >= 0) wait_frame_done(later_valid, ok);
        else begin
          while (!stream_ended) #(1000.0);
          #(50_000.0);
          ok = 1'b1;
        end
      end
      if (!ok) begin
        frame_bad[frame] = 1'b1;
        continue;
      end
      for (int pair = 0; pair < 6; pair++)
        if (pair_selected(frame, pair, first_valid)) read_listed_words(frame, pair);
      if (case_ack && frame_expected_valid(frame)) begin
        wait_reader_turn();
        reg_write(REG_FRAME_ACK, 32'(frame));
      end
      frames_checked++;
      note($sformatf("frame %0d read: %s", frame, frame_bad.exists(frame) ? "MISMATCH" : "matches"));
    end
  endtask

  // Apply scheduling
  int model_epoch;
  bit watch_delay_now;
  logic [47:0] shadow_d[4];
  logic [47:0] shadow_v[4];
  logic [31:0] shadow_a[4];

  task automatic write_changed_shadows(apply_t apply);
    for (int channel = 0; channel < 4; channel++) begin
      if (apply.d[channel][31:0] != shadow_d[channel][31:0])
        reg_write(REG_MODEL + 8 * channel + 0, apply.d[channel][31:0]);
      if (apply.d[channel][47:32] != shadow_d[channel][47:32])
        reg_write(REG_MODEL + 8 * channel + 1, {16'd0, apply.d[channel][47:32]});
      if (apply.v[channel][31:0] != shadow_v[channel][31:0])
        reg_write(REG_MODEL + 8 * channel + 2, apply.v[channel][31:0]);
      if (apply.v[channel][47:32] != shadow_v[channel][47:32])
        reg_write(REG_MODEL + 8 * channel + 3, {16'd0, apply.v[channel][47:32]});
      if (apply.a[channel] != shadow_a[channel])
        reg_write(REG_MODEL + 8 * channel + 4, apply.a[channel]);
      shadow_d[channel] = apply.d[channel];
      shadow_v[channel] = apply.v[channel];
      shadow_a[channel] = apply.a[channel];
    end
  endtask

  function automatic int count_changed_shadows(apply_t apply);
    int count;
    count = 0;
    for (int channel = 0; channel < 4; channel++) begin
      count += int'(apply.d[channel][31:0] != shadow_d[channel][31:0]);
      count += int'(apply.d[channel][47:32] != shadow_d[channel][47:32]);
      count += int'(apply.v[channel][31:0] != shadow_v[channel][31:0]);
      count += int'(apply.v[channel][47:32] != shadow_v[channel][47:32]);
      count += int'(apply.a[channel] != shadow_a[channel]);
    end
    return count;
  endfunction

  function automatic int delay_now_expected(logic [47:0] d);
    logic [47:0] clamped;
    clamped = (d > 48'd1016 * (48'd1 << 38) - 48'd1) ? 48'd1016 * (48'd1 << 38) - 48'd1 : d;
    return int'(clamped[47:34]);
  endfunction

  task automatic read_delay_now(output int values[4]);
    word_queue_t words;
    reg_read_burst(REG_DELAY_NOW, 4, words);
    for (int channel = 0; channel < 4; channel++) values[channel] = int'(words[channel][13:0]);
  endtask

  function automatic int distance(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  task automatic schedule_applies();
    for (int index = 0; index < case_applies.size(); index++) begin
      apply_t apply;
      int previous;
      int marker_before;
      int start;
      int writes;
      int old_values[4];
      int values[4];
      int new_values[4];
      bit seen_new[4];
      longint done_line;
      apply = case_applies[index];
      if (index == 0 && apply.line <= align_line) continue;
      previous = index == 0 ? align_line : case_applies[index-1].line;
      marker_before = previous;
      for (int line = apply.line - 1; line > previous; line--)
        if (lane_marker_in_case(0, line)) begin
          marker_before = line;
          break;
        end

      // Let the shadow writes straddle the marker before the apply where there is room
      writes = count_changed_shadows(apply);
      start = marker_before - writes * 250;
      if (start < previous + 300) start = previous + 300;
      wait_line(start - 4000);
      reader_hold = 1'b1;
      wait_line(start);
      if (watch_delay_now) read_delay_now(old_values);
      write_changed_shadows(apply);
      wait_line(marker_before + 200);
      if (watch_delay_now && marker_before != previous) begin
        read_delay_now(values);
        for (int channel = 0; channel < 4; channel++)
          if (distance(values[channel], old_values[channel]) > 32)
            fail($sformatf("DELAY_NOW_%0d moved from %0d to %0d before MODEL_APPLY", channel,
                           old_values[channel], values[channel]));
        old_values = values;
      end
      reg_write(REG_MODEL_APPLY, 32'd1);
      done_line = lane_line(0);
      if (done_line > apply.line - 200)
        fail($sformatf("MODEL_APPLY for line %0d written late, at line %0d", apply.line, done_line));
      else note($sformatf("apply %0d for line %0d written at line %0d", index, apply.line, done_line));

      // Check that the four active models switch in one step
      if (watch_delay_now) begin
        for (int channel = 0; channel < 4; channel++) begin
          new_values[channel] = delay_now_expected(apply.d[channel]);
          seen_new[channel] = 1'b0;
          if (distance(new_values[channel], old_values[channel]) <= 64)
            note($sformatf("DELAY_NOW_%0d: old and new delays too close to tell apart", channel));
        end
        while (lane_line(0) < apply.line + 600) begin
          bit any_new;
          read_delay_now(values);
          any_new = 1'b0;
          for (int channel = 0; channel < 4; channel++) begin
            bit is_new;
            is_new = distance(values[channel], new_values[channel]) <= 32
                     && distance(new_values[channel], old_values[channel]) > 64;
            if (any_new && !is_new && distance(new_values[channel], old_values[channel]) > 64)
              fail($sformatf("DELAY_NOW_%0d still old (%0d) after a lower channel switched",
                             channel, values[channel]));
            if (is_new) begin
              any_new = 1'b1;
              seen_new[channel] = 1'b1;
            end else if (seen_new[channel])
              fail($sformatf("DELAY_NOW_%0d switched back to %0d", channel, values[channel]));
          end
          note($sformatf("DELAY_NOW %0d %0d %0d %0d", values[0], values[1], values[2], values[3]));
        end
        for (int channel = 0; channel < 4; channel++)
          if (distance(values[channel], new_values[channel]) > 32)
            fail($sformatf("DELAY_NOW_%0d is %0d after the apply, expected %0d", channel,
                           values[channel], new_values[channel]));
      end
      reader_hold = 1'b0;
    end
  endtask

  // Common case run: settings, first apply, stream, applies and frame checks in parallel
  int run_start_step;
  bit stream_started;

  task automatic run_case(string name, bit stop_when_done, output bit ok);
    logic [31:0] id;
    stream_started = 1'b0;
    load_case(name, ok);
    if (!ok) return;
    reg_read(REG_ID, id);
    check_word("ID against the case's LAGS", 64'(id), 64'({24'h584300, 8'(case_lags)}));
    lags = case_lags;
    reg_write(REG_CONTROL, {20'd0, 4'(case_shift), 8'd0});
    reg_write(REG_FRAME_LENGTH, 32'(case_frame_length));
    for (int channel = 0; channel < 4; channel++) begin
      shadow_d[channel] = '0;
      shadow_v[channel] = '0;
      shadow_a[channel] = '0;
    end
    write_models(case_applies[0].d, case_applies[0].v, case_applies[0].a);
    for (int channel = 0; channel < 4; channel++) begin
      shadow_d[channel] = case_applies[0].d[channel];
      shadow_v[channel] = case_applies[0].v[channel];
      shadow_a[channel] = case_applies[0].a[channel];
    end
    if (case_applies[0].line <= align_line) reg_write(REG_MODEL_APPLY, 32'd1);
    run_start_step = SETTLE_STEPS > (1 << case_shift) - 1 ? SETTLE_STEPS : (1 << case_shift) - 1;
    if (expect_word.exists(word_key(expected_frames[0], 0, 14)))
      run_start_step = int'(expect_word[word_key(expected_frames[0], 0, 14)][47:0])
                       - expected_frames[0] * 32 * case_frame_length;
    stop_at_end = stop_when_done;
    stream_ended = 1'b0;
    frames_checked = 0;
    words_checked = 0;
    start_stream(MODE_CASE);
    stream_started = 1'b1;
    note($sformatf("case %s: streams started", name));
    fork
      schedule_applies();
      read_case_frames();
      begin
        wait_line(case_samples + 2);
        stream_ended = 1'b1;
        note($sformatf("case %s: streams ended", name));
      end
    join
    note($sformatf("case %s: %0d frames and %0d words compared, %0d frames differ", name,
                   frames_checked, words_checked, frame_bad.num()));
    begin
      word_queue_t state;
      reg_read_burst(REG_STATUS, 3, state);
      note($sformatf("case %s: STATUS %h, LOSS_CAUSE %h, FRAME_DONE %h", name, state[0], state[1],
                     state[2]));
    end
  endtask

  // Synthetic marker schedule
  int next_frame;
  longint marker_first;
  longint marker_period;

  // Common set-up of a synthetic run
  logic [47:0] zero_d[4] = '{48'd0, 48'd0, 48'd0, 48'd0};
  logic [47:0] zero_v[4] = '{48'd0, 48'd0, 48'd0, 48'd0};
  logic [31:0] zero_a[4] = '{32'd0, 32'd0, 32'd0, 32'd0};

  task automatic configure_run(int shift, int frame_length);
    reg_write(REG_CONTROL, {20'd0, 4'(shift), 8'd0});
    reg_write(REG_FRAME_LENGTH, 32'(frame_length));
  endtask

  // Write MODEL_APPLY away from a marker, so that the apply step is known
  task automatic apply_between_markers(output longint apply_marker);
    longint now;
    longint next;
    now = lane_line(0);
    next = next_periodic_marker(now, marker_first, marker_period);
    if (next - now < 700) wait_line(next + 300);
    reg_write(REG_MODEL_APPLY, 32'd1);
    apply_marker = next_periodic_marker(lane_line(0), marker_first, marker_period);
    model_epoch++;
  endtask

  // Status word of an invalid frame, saturation bit left out
  function automatic logic [63:0] invalid_status(int frame, int epoch, int cause);
    return {16'd0, 8'(epoch), 4'd0, 2'(cause), 1'b1, 1'b1, 32'(frame)};
  endfunction

  localparam logic [63:0] STATUS_MASK = ~(64'd1 << 36);

  task automatic check_status_words(int frame, logic [63:0] expected, logic [63:0] mask,
                                    string what);
    bank_queue_t words;
    for (int pair = 0; pair < 6; pair++) begin
      bank_read(pair, (frame % SLOTS) * 16 + 15, 1, words);
      check_word($sformatf("%s: status of frame %0d pair %0d", what, frame, pair), words[0],
                 expected, mask);
    end
  endtask

  task automatic check_loss_cause(logic [15:0] required, logic [15:0] optional, string what,
                                  output logic [31:0] cause);
    reg_read(REG_LOSS_CAUSE, cause);
    if ((cause[15:0] & required) != required || (cause & ~{16'd0, required | optional}) != 0)
      fail($sformatf("%s: LOSS_CAUSE %h, expected %h with optional %h", what, cause, required,
                     optional));
    else note($sformatf("%s: LOSS_CAUSE %h", what, cause));
  endtask

  // Check registers

  function automatic logic [31:0] reset_value(int address);
    case (address)
      8'h00: return {24'h584300, 8'(lags)};
      8'h01: return 32'h0000_0E00;
      8'h02: return 32'd2048;
      8'h07, 8'h08, 8'h0A: return 32'hFFFF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_reset_values(string when);
    word_queue_t values;
    logic [31:0] value;
    reg_read_burst(8'h00, 64, values);
    for (int address = 0; address < 64; address++)
      if (address != REG_CYCLE)
        check_word($sformatf("%s: register %02h in a burst read", when, address),
                   64'(values[address]), 64'(reset_value(address)));
    reg_read_burst(8'hF0, 16, values);
    for (int index = 0; index < 16; index++)
      check_word($sformatf("%s: unused register %02h", when, 8'hF0 + index), 64'(values[index]), 0);
    foreach (single_addresses[index]) begin
      logic [7:0] address;
      address = single_addresses[index];
      reg_read(address, value);
      check_word($sformatf("%s: register %02h in a single read", when, address), 64'(value),
                 64'(reset_value(address)));
    end
  endtask

  logic [7:0] single_addresses[] = '{8'h00, 8'h01, 8'h02, 8'h07, 8'h0A};

  task automatic check_cycle(string when);
    logic [31:0] value;
    longint low;
    reg_read(REG_CYCLE, value);
    low = cycle_at(spi_start_time + spi_bit_offset(23));
    if (longint'(value) < low || longint'(value) > low + 8)
      fail($sformatf("%s: CYCLE %0d, expected %0d to %0d", when, value, low, low + 8));
    else note($sformatf("%s: CYCLE %0d, %0d cycles after the sampling edge", when, value,
                        longint'(value) - low));
  endtask

  task automatic check_irq_pin(string when);
    word_queue_t values;
    reg_read_burst(REG_IRQ_STATUS, 2, values);
    #(4.0 * core_period);
    if (irq !== ((values[0] & values[1]) != 0))
      fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", when, irq, values[0],
                     values[1]));
  endtask

  // Take LAGS from the model's cases, which follow the sizing decision
  task automatic read_model_lags();
    int file;
    string line;
    string key;
    int value;
    file = $fopen("tests/cases/workload/settings.txt", "r");
    if (file == 0) return;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%s %d", key, value) == 2 && key == "lags") lags = value;
    end
    $fclose(file);
  endtask

  task automatic test_registers();
    byte_queue_t rx;
    logic [31:0] value;
    bank_queue_t words;
    logic [47:0] model_d[4];
    bit ok;
    read_model_lags();
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();

    note("registers: reset values, burst read");
    check_reset_values("after reset");
    check_cycle("after reset");

    note("registers: access types");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_reg(REG_CONTROL, 32'h0000_0F0F, "CONTROL after all ones");
    reg_write(REG_CONTROL, 32'h0000_0A05);
    expect_reg(REG_CONTROL, 32'h0000_0A05, "CONTROL after 0A05");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE after all ones");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_FRAME_ACK, 32'h1234_5678);
    expect_reg(REG_FRAME_ACK, 32'h1234_5678, "FRAME_ACK");
    reg_write(REG_FRAME_ACK, 32'hFFFF_FFFF);
    for (int channel = 0; channel < 4; channel++) begin
      reg_write(REG_MODEL + 8 * channel + 0, 32'hA5C3_0F10 + channel);
      reg_write(REG_MODEL + 8 * channel + 1, 32'hFFFF_1230 + 4 * channel);
      reg_write(REG_MODEL + 8 * channel + 2, 32'h5A3C_F020 + channel);
      reg_write(REG_MODEL + 8 * channel + 3, 32'hFFFF_FFFF);
      reg_write(REG_MODEL + 8 * channel + 4, 32'h8765_4321 + channel);
      reg_write(REG_MODEL + 8 * channel + 5, 32'hFFFF_FFFF);
    end
    reg_read_burst(REG_MODEL, 32, model_words);
    for (int channel = 0; channel < 4; channel++) begin
      check_word($sformatf("D_LO_%0d", channel), 64'(model_words[8*channel+0]),
                 64'(32'hA5C3_0F10 + channel));
      check_word($sformatf("D_HI_%0d", channel), 64'(model_words[8*channel+1]),
                 64'(32'h0000_1230 + 4 * channel));
      check_word($sformatf("V_LO_%0d", channel), 64'(model_words[8*channel+2]),
                 64'(32'h5A3C_F020 + channel));
      check_word($sformatf("V_HI_%0d", channel), 64'(model_words[8*channel+3]),
                 64'(32'h0000_FFFF));
      check_word($sformatf("A_%0d", channel), 64'(model_words[8*channel+4]),
                 64'(32'h8765_4321 + channel));
      for (int unused = 5; unused < 8; unused++)
        check_word($sformatf("unused register %02h", 8'h20 + 8 * channel + unused),
                   64'(model_words[8*channel+unused]), 0);
    end

    note("registers: read-only and unused addresses ignore writes");
    foreach (read_only_addresses[index]) reg_write(read_only_addresses[index], 32'h5555_AAAA);
    reg_write(8'h0E, 32'hFFFF_FFFF);
    reg_write(8'h40, 32'hFFFF_FFFF);
    reg_write(8'hFF, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_LOSS_CAUSE, 32'hFFFF_FFFF);
    reg_write(REG_MODEL_APPLY, 32'h0);
    foreach (read_only_addresses[index])
      if (read_only_addresses[index] != REG_CYCLE)
        expect_reg(read_only_addresses[index], reset_value(read_only_addresses[index]),
                   "read-only register after a write");
    expect_reg(8'h0E, 0, "unused register 0E after a write");
    expect_reg(8'h40, 0, "unused register 40 after a write");
    expect_reg(8'hFF, 0, "unused register FF after a write");
    expect_reg(REG_IRQ_STATUS, 0, "IRQ_STATUS after writing ones with no event");
    expect_reg(REG_LOSS_CAUSE, 0, "LOSS_CAUSE after writing ones with no loss");
    expect_reg(REG_MODEL_APPLY, 0, "MODEL_APPLY after writing 0");
    check_cycle("after writing CYCLE");

    note("registers: clamps");
    foreach (frame_length_writes[index]) begin
      reg_write(REG_FRAME_LENGTH, frame_length_writes[index]);
      expect_reg(REG_FRAME_LENGTH, frame_length_reads[index],
                 $sformatf("FRAME_LENGTH after writing %h", frame_length_writes[index]));
    end
    foreach (shift_writes[index]) begin
      int shift;
      shift = shift_writes[index];
      reg_write(REG_CONTROL, {20'd0, 4'(shift), 8'd0});
      expect_reg(REG_CONTROL, {20'd0, shift < 4 ? 4'd4 : 4'(shift), 8'd0},
                 $sformatf("BASELINE_SHIFT after writing %0d", shift));
    end

    note("registers: host protocol edge cases");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0015);
    spi_transfer('{CMD_WRITE, REG_IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h0A}, 47, rx);
    expect_reg(REG_IRQ_ENABLE, 32'h15, "IRQ_ENABLE after a write cut at bit 47");
    spi_transfer('{CMD_WRITE, REG_IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h0A}, 21, rx);
    expect_reg(REG_IRQ_ENABLE, 32'h15, "IRQ_ENABLE after a write cut in its data");
    spi_transfer('{CMD_WRITE}, 5, rx);
    reg_write(REG_IRQ_ENABLE, 32'h0000_000A);
    expect_reg(REG_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE written after a cut command byte");
    spi_transfer('{CMD_READ, REG_ID, 8'h00}, 20, rx);
    expect_reg(REG_ID, reset_value(REG_ID), "ID read after a read cut in its dummy byte");
    foreach (unknown_commands[index]) begin
      spi_transfer('{unknown_commands[index], CMD_WRITE, REG_IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h1F,
                     8'h00}, 64, rx);
      for (int part = 1; part < rx.size(); part++)
        if (rx[part] !== 8'h00)
          fail($sformatf("unknown command %02h: spi_miso sent %02h in byte %0d",
                         unknown_commands[index], rx[part], part));
    end
    expect_reg(REG_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE after unknown commands");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    spi_transfer('{CMD_WRITE, REG_MODEL, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'hFF,
                   8'hFF}, 80, rx);
    expect_reg(REG_MODEL, 32'h100, "D_LO_0 written with extra bytes");
    expect_reg(REG_MODEL + 1, 32'h1230, "D_HI_0 after the extra bytes of a write to D_LO_0");
    for (int pair = 6; pair < 9; pair++) begin
      bank_read(pair == 8 ? 255 : pair, 16 * 3 + 15, 2, words);
      foreach (words[index])
        check_word($sformatf("bank read of pair index %0d", pair == 8 ? 255 : pair), words[index],
                   0);
    end

    note("registers: shadow models, apply pending, refused write, irq");
    for (int channel = 0; channel < 4; channel++)
      model_d[channel] = {16'((40 * channel + 5) << 6 | channel << 2), 32'h0};
    write_models(model_d, zero_v, zero_a);
    reg_write(REG_MODEL_APPLY, 32'd1);
    expect_reg(REG_MODEL_APPLY, 32'd1, "MODEL_APPLY while pending");
    expect_reg(REG_STATUS, 32'h08, "STATUS while pending and not aligned");
    reg_write(REG_MODEL + 0, 32'hDEAD_BEEF);
    expect_reg(REG_MODEL + 0, model_d[0][31:0], "D_LO_0 after a refused write");
    expect_reg(REG_IRQ_STATUS, 32'h08, "IRQ_STATUS after a refused write");
    #(5.0 * core_period);
    check_true(irq === 1'b0, "irq high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h08);
    wait_irq(1'b1, 1.0, "irq after enabling MODEL_REFUSED");
    reg_write(REG_IRQ_STATUS, 32'h17);
    expect_reg(REG_IRQ_STATUS, 32'h08, "IRQ_STATUS after clearing other bits");
    check_true(irq === 1'b1, "irq fell after clearing other bits");
    reg_write(REG_IRQ_STATUS, 32'h08);
    wait_irq(1'b0, 1.0, "irq after clearing MODEL_REFUSED");
    expect_reg(REG_IRQ_STATUS, 32'h00, "IRQ_STATUS after RW1C");
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    check_irq_pin("all events enabled, none set");

    note("registers: alignment with the apply pending");
    add_periodic_markers(500, 2000, 40);
    start_stream(MODE_SYNTH);
    wait_irq(1'b1, 30.0, "irq on ALIGNED");
    #(2000.0);
    expect_reg(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after alignment");
    expect_reg(REG_STATUS, 32'h13, "STATUS after alignment at the apply marker", 32'h1F);
    expect_reg(REG_MODEL_APPLY, 0, "MODEL_APPLY after the apply step");
    expect_reg(REG_MODEL_EPOCH, 1, "MODEL_EPOCH after the first apply");
    for (int channel = 0; channel < 4; channel++)
      expect_reg(REG_DELAY_NOW + channel, 32'(delay_now_expected(model_d[channel])),
                 $sformatf("DELAY_NOW_%0d after the apply", channel));
    check_irq_pin("ALIGNED set");
    reg_write(REG_IRQ_STATUS, 32'h10);
    wait_irq(1'b0, 1.0, "irq after clearing ALIGNED");

    note("registers: lane reset, writes during it, LOSS_CAUSE RW1C");
    reg_write(REG_CONTROL, 32'h0000_0E02);
    wait_irq(1'b1, 2.0, "irq on ALIGN_LOST from a lane reset");
    reg_write(REG_FRAME_LENGTH, 32'd300);
    reg_write(REG_MODEL + 8 * 3, 32'h0000_1111);
    expect_reg(REG_FRAME_LENGTH, 32'd300, "FRAME_LENGTH written during a lane reset");
    expect_reg(REG_MODEL + 8 * 3, 32'h0000_1111, "D_LO_3 written during a lane reset");
    expect_reg(REG_CONTROL, 32'h0000_0E02, "CONTROL during the lane reset");

    // Hold the lane reset across a marker, at which no alignment may be gained
    wait_line(500 + ((lane_line(0) - 500) / 2000 + 1) * 2000 + 100);
    expect_reg(REG_IRQ_STATUS, 32'h02, "IRQ_STATUS after a marker during the lane reset", 32'h1F);
    expect_reg(REG_LOSS_CAUSE, 32'h20, "LOSS_CAUSE after a lane 1 reset");
    expect_reg(REG_STATUS, 32'h00, "STATUS during the lane reset", 32'h1F);
    expect_reg(REG_SUSPECT_FRAME, 32'd0, "SUSPECT_FRAME after a loss before any frame");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_CONTROL, 32'h0000_0E00);
    reg_write(REG_LOSS_CAUSE, 32'h0000_0020);
    expect_reg(REG_LOSS_CAUSE, 32'h0, "LOSS_CAUSE after RW1C");
    wait_status(32'h01, 32'h01, 30.0, "realignment after the lane reset", ok);
    expect_reg(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after realignment", 32'h1E);
    expect_reg(REG_MODEL_EPOCH, 1, "MODEL_EPOCH after a loss with no apply");
    expect_reg(REG_STATUS, 32'h01, "STATUS realigned without an apply", 32'h1F);
    check_irq_pin("ALIGNED set again");
    check_cycle("at the end");
  endtask

`ifdef SCAN_ENABLE_RUN
  // Watch scan_out, which the RTL ties low and the chains of a scan netlist drive
  bit chains_seen;
  always @(posedge core_clk) if (scan_out !== 3'b000) chains_seen <= 1'b1;

  // Raise scan_en for a number of core cycles, changing it away from the rising edges
  task automatic scan_enable_window(int cycles);
    @(negedge core_clk);
    #(real'($urandom_range(0, int'(core_period * 400.0))) / 1000.0);
    scan_en = 1'b1;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 1'b0;
  endtask

  // Read the five shadow model registers of each channel from first to last
  task automatic check_shadows(int first, int last, logic [31:0] expected[20], string when);
    word_queue_t values;
    reg_read_burst(REG_MODEL + 8 * first, 8 * (last - first + 1), values);
    for (int channel = first; channel <= last; channel++)
      for (int index = 0; index < 8; index++)
        check_word($sformatf("%s: register %02h", when, 8'(REG_MODEL + 8 * channel + index)),
                   64'(values[8*(channel-first)+index]),
                   64'(index < 5 ? expected[5*channel+index] : 32'd0));
  endtask

  // Open every clock gate with scan_en and see the shadow models load at every edge
  // The lanes are put in reset so that no step is taken. DELAY_NOW is not defined after
  // scan_en, so only the shadows are read. A scan netlist shifts its chains instead, which
  // leaves no functional state to check, so there only rst_n is checked to restore the chip.
  task automatic test_scan_enable();
    word_queue_t values;
    logic [47:0] model_d[4];
    logic [31:0] zeros[20];
    logic [31:0] pattern[20];
    bit ok;
    read_model_lags();
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();

    note("scan_enable: models applied at the alignment marker");
    for (int channel = 0; channel < 4; channel++)
      model_d[channel] = {16'((40 * channel + 5) << 6 | channel << 2), 32'h0};
    write_models(model_d, zero_v, zero_a);
    reg_write(REG_MODEL_APPLY, 32'd1);
    add_marker(300, 4'hF);
    start_stream(MODE_SYNTH);
    wait_status(32'h11, 32'h11, 20.0, "alignment with the models applied", ok);
    reg_read_burst(REG_DELAY_NOW, 4, values);
    for (int channel = 0; channel < 4; channel++)
      check_word($sformatf("DELAY_NOW_%0d after the apply", channel), 64'(values[channel]),
                 64'(delay_now_expected(model_d[channel])));

    note("scan_enable: scan_en high for 24 core cycles with test_mode low");
    reg_write(REG_CONTROL, 32'h0000_0E0F);
    reg_write(8'h0E, 32'h0);
    irq_checks_off = chains_seen;
    scan_enable_window(24);
    zeros = '{default: 32'h0};
    if (chains_seen) begin
      irq_checks_off = 1'b1;
      note("scan_enable: scan_out has moved, so the chains have shifted and only rst_n is checked");
    end else begin
      check_shadows(0, 3, zeros, "shadow models after scan_en");

      note("scan_enable: test_mode alone, then scan_en with test_mode high");
      pattern = zeros;
      for (int index = 0; index < 5; index++) begin
        pattern[15+index] = index == 1 || index == 3 ? 32'(16'($urandom)) | 32'h1 : $urandom | 32'h1;
        reg_write(REG_MODEL + 24 + index, pattern[15+index]);
      end
      test_mode = 1'b1;
      repeat (24) @(posedge core_clk);
      check_shadows(3, 3, pattern, "channel 3 shadow models with test_mode high and scan_en low");
      reg_write(8'h0E, 32'h0);
      scan_enable_window(24);
      test_mode = 1'b0;
      check_shadows(3, 3, zeros, "channel 3 shadow models after scan_en with test_mode high");
    end

    note("scan_enable: rst_n after scan_en");
    pulse_reset(60.0);
    wait_out_of_reset();
    irq_checks_off = 1'b0;
    reg_read_burst(8'h00, 13, values);
    for (int address = 0; address < 13; address++)
      check_word($sformatf("register %02h after the reset that follows scan_en", address),
                 64'(values[address]), 64'(reset_value(address)));
    reg_read_burst(REG_DELAY_NOW, 4, values);
    for (int channel = 0; channel < 4; channel++)
      check_word($sformatf("DELAY_NOW_%0d after the reset that follows scan_en", channel),
                 64'(values[channel]), 0);
    check_irq_pin("after the reset that follows scan_en");
  endtask
`endif

  word_queue_t model_words;
  logic [7:0] read_only_addresses[] = '{REG_ID, REG_STATUS, REG_FRAME_DONE, REG_SUSPECT_FRAME,
                                        REG_MODEL_EPOCH, REG_CYCLE, 8'h10, 8'h13, 8'h18, 8'h1B,
                                        REG_RING_OVERRUNS};
  logic [31:0] frame_length_writes[] = '{32'd0, 32'd127, 32'd128, 32'd129, 32'h0012_3456,
                                         32'h00FF_FFFF, 32'h0100_0000, 32'h0100_0001, 32'hFFFF_FFFF,
                                         32'd2048};
  logic [31:0] frame_length_reads[] = '{32'd128, 32'd128, 32'd128, 32'd129, 32'h0012_3456,
                                        32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
                                        32'd2048};
  int shift_writes[] = '{0, 3, 4, 15};
  logic [7:0] unknown_commands[] = '{8'h55, 8'h00, 8'hFF, 8'h04};

  // Measure latency

  task automatic read_mark_cycles(output longint marks[4]);
    word_queue_t values;
    reg_read_burst(REG_MARK_CYCLE, 4, values);
    for (int channel = 0; channel < 4; channel++) marks[channel] = longint'(values[channel]);
  endtask

  task automatic test_latency();
    logic [47:0] model_d[4];
    longint marks[4];
    real zero_latency[4];
    real latency;
    real worst;
    int programmed[4];
    longint apply_marker;
    longint measure;
    bit ok;
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();
    configure_run(4, 128);
    write_models(zero_d, zero_v, zero_a);
    reg_write(REG_MODEL_APPLY, 32'd1);
    // Space the markers so that every MARK_CYCLE is read before the next marker updates it
    marker_first = 300;
    marker_period = 4000;
    add_periodic_markers(marker_first, marker_period, 20);
    start_stream(MODE_SYNTH);

    // Lengthen the frames from inside frame 0, which must still end at 128 folds
    wait_line(marker_first + SETTLE_STEPS + 1500);
    reg_write(REG_FRAME_LENGTH, 32'h00FF_FFFF);
    note($sformatf("latency: FRAME_LENGTH written at step %0d of frame 0",
                   lane_line(0) - marker_first - SETTLE_STEPS));

    note("latency: programmed delay 0 on every channel");
    wait_line(marker_first + marker_period + 400);
    read_mark_cycles(marks);
    worst = 0.0;
    for (int channel = 0; channel < 4; channel++) begin
      zero_latency[channel] = (cycle_time(marks[channel])
                               - line_time(channel, marker_first + marker_period)) / core_period;
      note($sformatf("latency channel %0d: MARK_CYCLE %0d, %0.2f core cycles from the pin",
                     channel, marks[channel], zero_latency[channel]));
      if (zero_latency[channel] > worst) worst = zero_latency[channel];
      if (zero_latency[channel] > 20.0 || zero_latency[channel] < 1.0)
        fail($sformatf("lag-0 latency of channel %0d is %0.2f core cycles, limit 20", channel,
                       zero_latency[channel]));
      if (marks[channel] != marks[0])
        fail($sformatf("MARK_CYCLE_%0d is %0d, channel 0 has %0d", channel, marks[channel],
                       marks[0]));
    end
    $display("FIGURE lag0_latency_cycles %0.2f", worst);
    wait_line(marker_first + SETTLE_STEPS + STEPS_PER_FOLD * 128 + 3000);
    expect_reg(REG_FRAME_DONE, 0, "FRAME_DONE after frame 0, during which FRAME_LENGTH changed");
    reg_write(REG_FRAME_LENGTH, 32'd128);

    note("latency: programmed integer delays");
    programmed = '{0, 1, 37, 1015};
    for (int channel = 0; channel < 4; channel++) begin
      model_d[channel] = 48'(programmed[channel]) << 38;
      reg_write(REG_MODEL + 8 * channel + 1, {16'd0, model_d[channel][47:32]});
    end
    apply_between_markers(apply_marker);
    wait_line(apply_marker + 200);
    for (int channel = 0; channel < 4; channel++)
      expect_reg(REG_DELAY_NOW + channel, 32'(programmed[channel] << 4),
                 $sformatf("DELAY_NOW_%0d", channel));
    measure = apply_marker + marker_period;
    wait_line(measure + 1015 + 400);
    read_mark_cycles(marks);
    for (int channel = 0; channel < 4; channel++) begin
      latency = (cycle_time(marks[channel]) - line_time(channel, measure + programmed[channel]))
                / core_period;
      note($sformatf("latency channel %0d with D_int %0d: MARK_CYCLE %0d, %0.2f cycles from the pin of sample %0d",
                     channel, programmed[channel], marks[channel], latency, programmed[channel]));
      if (latency > 20.0 || latency < 1.0 || latency - zero_latency[channel] > 2.0
          || zero_latency[channel] - latency > 2.0)
        fail($sformatf("channel %0d with D_int %0d: %0.2f cycles from the delayed sample, %0.2f without delay",
                       channel, programmed[channel], latency, zero_latency[channel]));
    end
    wait_status(32'h06, 32'h04, 10.0, "running after the second apply", ok);
    // Frame 1 runs long until the second apply ends it
    check_length_mid_frame(apply_marker, 2);
  endtask

  // Write FRAME_LENGTH in the middle of a frame, which must keep the length that it started with
  task automatic check_length_mid_frame(longint apply_marker, int first_frame);
    longint run_start;
    longint frame_start;
    longint frame_steps;
    int frame;
    note("latency: FRAME_LENGTH written in the middle of a frame");
    frame_steps = STEPS_PER_FOLD * 128;
    run_start = apply_marker + SETTLE_STEPS;
    frame = first_frame + int'((lane_line(0) - run_start) / frame_steps) + 1;
    frame_start = run_start + longint'(frame - first_frame) * frame_steps;
    wait_line(frame_start + 1500);
    reg_write(REG_FRAME_LENGTH, 32'h00FF_FFFF);
    note($sformatf("FRAME_LENGTH written at step %0d of frame %0d", lane_line(0) - frame_start, frame));
    if (lane_line(0) > frame_start + frame_steps - 200)
      fail($sformatf("FRAME_LENGTH written at line %0d, too late in frame %0d", lane_line(0), frame));
    wait_line(frame_start + frame_steps + 3000);
    expect_reg(REG_FRAME_DONE, 32'(frame),
               $sformatf("FRAME_DONE after frame %0d, during which FRAME_LENGTH changed", frame));
    wait_line(frame_start + 2 * frame_steps + 3000);
    expect_reg(REG_FRAME_DONE, 32'(frame),
               $sformatf("FRAME_DONE once frame %0d would have ended at 128 folds", frame + 1));
    expect_reg(REG_STATUS, 32'h05, "STATUS running in the long frame", 32'h07);
  endtask

  // Run cases

  task automatic case_prologue(real ppm0, real ppm1, real ppm2, real ppm3);
    start_lanes(ppm0, ppm1, ppm2, ppm3);
    power_on_reset();
  endtask

  task automatic test_workload();
    bit ok;
    logic [31:0] value;
    int first;
    int last;
    int slowest;
    longint accumulated;
    longint window_steps;
    real window_ns;
    real msps;
    case_prologue(0.0, 20.0, -20.0, 40.0);
    reg_write(REG_IRQ_ENABLE, 32'h01);
    run_case("workload", 1'b1, ok);
    if (!ok) return;
    expect_reg(REG_RING_OVERRUNS, 0, "RING_OVERRUNS after the workload with every frame read");

    // Throughput over the frames that matched the model
    slowest = 0;
    for (int lane = 1; lane < 4; lane++) if (lane_period[lane] > lane_period[slowest]) slowest = lane;
    first = -1;
    last = -1;
    accumulated = 0;
    foreach (expected_frames[index]) begin
      int frame;
      frame = expected_frames[index];
      if (!frame_expected_valid(frame) || !expect_word.exists(word_key(frame, 0, 14))) continue;
      if (first < 0) first = frame;
      last = frame;
      if (!frame_bad.exists(frame)) accumulated += 32 * case_frame_length;
    end
    if (first < 0) begin
      fail("workload: no valid frame to measure");
      return;
    end
    begin
      longint first_step;
      longint last_step;
      first_step = longint'(expect_word[word_key(first, 0, 14)][47:0]);
      last_step = longint'(expect_word[word_key(last, 0, 14)][47:0]) + 32 * case_frame_length - 1;
      window_steps = last_step - first_step + 1;
      window_ns = line_time(slowest, align_lines[slowest] + last_step)
                  - line_time(slowest, align_lines[slowest] + first_step) + lane_period[slowest];
      msps = real'(accumulated) / (window_ns / 1000.0);
      note($sformatf("workload: frames %0d to %0d, %0d of %0d steps accumulated, %0.3f us on lane %0d",
                     first, last, accumulated, window_steps, window_ns / 1000.0, slowest));
      $display("FIGURE lane_msps %0.3f", msps);
      $display("FIGURE samples_dropped %0d", 4 * (window_steps - accumulated));
      if (msps < 99.9) fail($sformatf("lane_msps %0.3f below 100 MS/s", msps));
    end
  endtask

  task automatic test_align_max_delay();
    bit ok;
    case_prologue(0.0, 0.0, 0.0, 0.0);
    run_case("align_max_delay", 1'b1, ok);
    if (!ok) return;
    foreach (read_word[key])
      if (key / 256 == expected_frames[0] && $isunknown(read_word[key]))
        fail($sformatf("frame 0 word %0d of pair %0d holds unknown bits", key % 16, (key / 16) % 16));
    for (int channel = 0; channel < 4; channel++)
      expect_reg(REG_DELAY_NOW + channel, 32'(delay_now_expected(case_applies[0].d[channel])),
                 $sformatf("DELAY_NOW_%0d", channel), 32'h3FF0);
  endtask

  task automatic test_model_straddle();
    bit ok;
    case_prologue(0.0, 10.0, -10.0, 0.0);
    watch_delay_now = 1'b1;
    run_case("model_straddle", 1'b1, ok);
    if (ok) expect_reg(REG_MODEL_EPOCH, case_applies.size(), "MODEL_EPOCH after the case");
    straddle_synthetic();
  endtask

  // Write new shadow delays across a marker, then apply them at the next one
  task automatic straddle_synthetic();
    logic [47:0] model_d[4];
    longint marker;
    longint apply_marker;
    int old_values[4];
    int values[4];
    bit ok;
    note("model_straddle: shadow writes across a marker without an apply");
    stream_mode = MODE_IDLE;
    pulse_reset(50.0);
    wait_out_of_reset();
    configure_run(4, 128);
    for (int channel = 0; channel < 4; channel++) model_d[channel] = 48'(10 + channel) << 38;
    write_models(model_d, zero_v, zero_a);
    reg_write(REG_MODEL_APPLY, 32'd1);
    synth_mark.delete();
    marker_first = 300;
    marker_period = 2000;
    add_periodic_markers(marker_first, marker_period, 20);
    start_stream(MODE_SYNTH);
    wait_line(marker_first + 300);
    read_delay_now(old_values);
    marker = marker_first + marker_period;
    for (int channel = 0; channel < 4; channel++) begin
      model_d[channel] = 48'(500 + 100 * channel) << 38;
      reg_write(REG_MODEL + 8 * channel + 1, {16'd0, model_d[channel][47:32]});
    end
    if (lane_line(0) < marker + 100) fail("model_straddle: shadow writes ended before the marker");
    read_delay_now(values);
    for (int channel = 0; channel < 4; channel++)
      check_word($sformatf("DELAY_NOW_%0d after a marker inside the shadow writes", channel),
                 64'(values[channel]), 64'(old_values[channel]));
    apply_between_markers(apply_marker);
    wait_line(apply_marker + 300);
    read_delay_now(values);
    for (int channel = 0; channel < 4; channel++)
      check_word($sformatf("DELAY_NOW_%0d after the apply", channel), 64'(values[channel]),
                 64'(delay_now_expected(model_d[channel])));
    wait_running("running after the straddled apply", ok);
  endtask

  task automatic test_lag_check();
    bit ok;
    int half;
    case_prologue(0.0, 0.0, 0.0, 0.0);
    run_case("lag_check", 1'b1, ok);
    if (!ok) return;
    half = case_lags / 2;
    foreach (expected_frames[index]) begin
      int frame;
      frame = expected_frames[index];
      if (!frame_expected_valid(frame)) continue;
      for (int pair = 0; pair < 6; pair += 5) begin
        int best;
        int expected_word;
        logic signed [47:0] best_value;
        expected_word = pair == 0 ? half - 3 : half + 2;
        best = -1;
        best_value = '0;
        if (!read_word.exists(word_key(frame, pair, 0))) continue;
        for (int word = 0; word < case_lags; word++)
          if (read_word.exists(word_key(frame, pair, word))) begin
            logic signed [47:0] value;
            value = read_word[word_key(frame, pair, word)][47:0];
            if (best < 0 || value > best_value) begin
              best = word;
              best_value = value;
            end
          end
        if (best != expected_word)
          fail($sformatf("lag_check frame %0d pair %0d: peak at lag %0d, expected %0d", frame,
                         pair, best - half, expected_word - half));
        else note($sformatf("lag_check frame %0d pair %0d: peak at lag %0d", frame, pair,
                            best - half));
      end
    end
  endtask

  task automatic check_dark_flags();
    foreach (expected_frames[index]) begin
      int frame;
      frame = expected_frames[index];
      if (!frame_expected_valid(frame)) continue;
      foreach (dark_pairs[slot]) begin
        int pair;
        pair = dark_pairs[slot];
        for (int word = 0; word < case_lags; word++)
          if (read_word.exists(word_key(frame, pair, word)))
            check_word($sformatf("dark channel frame %0d pair %0d lag word %0d", frame, pair, word),
                       read_word[word_key(frame, pair, word)], 64'hC000_0000_0000_0000);
        if (read_word.exists(word_key(frame, pair, 15)))
          check_word($sformatf("dark channel frame %0d pair %0d saturation status", frame, pair),
                     read_word[word_key(frame, pair, 15)], 64'd1 << 36, 64'd1 << 36);
        if (read_word.exists(word_key(frame, pair, 13)))
          check_word($sformatf("dark channel frame %0d pair %0d mean of channel 2", frame, pair),
                     read_word[word_key(frame, pair, 13)], 0,
                     pair == 5 ? 64'h0000_0000_00FF_FFFF : 64'h00FF_FFFF_0000_0000);
      end
    end
  endtask

  int dark_pairs[] = '{1, 3, 5};

  // Run the saturation case after a reset, then read the delays that its rates ended on
  task automatic test_saturation();
    bit ok;
    int values[4];
    note("saturation: negative y and z saturation and both rate limits, after a reset");
    stream_mode = MODE_IDLE;
    pulse_reset(50.0);
    wait_out_of_reset();
    run_case("saturation", 1'b1, ok);
    if (!ok) return;
    read_delay_now(values);
    for (int channel = 0; channel < 4; channel++)
      if (!case_delay_listed[channel])
        fail($sformatf("saturation: settings give no delay_now for channel %0d", channel));
      else check_word($sformatf("saturation: DELAY_NOW_%0d after the last step", channel),
                      64'(values[channel]), 64'(case_delay_now[channel]));
    note($sformatf("saturation: DELAY_NOW %0d %0d %0d %0d after the last step", values[0], values[1],
                   values[2], values[3]));
  endtask

  task automatic test_dark_channel();
    bit ok;
    note("dark_channel: case with channel 2 at zero");
    run_case("dark_channel", 1'b1, ok);
    if (ok) check_dark_flags();
  endtask

  // Check the ring

  task automatic test_ring();
    bit ok;
    int claims;
    int last_frame;
    longint claim_line;
    longint early_line;
    logic [31:0] value;
    bank_queue_t words;
    case_prologue(0.0, 0.0, 0.0, 0.0);
    reg_write(REG_IRQ_ENABLE, 32'h04);
    fork
      run_case("ring", 1'b1, ok);
      begin
        // Read slot 0 after frame 32 has claimed it and before frame 32 ends
        #(1000.0);
        while (!stream_started && case_samples > 0) #(1000.0);
        if (case_samples > 0 && align_line >= 0) begin
          claim_line = align_line + run_start_step + 32 * 32 * case_frame_length
                       + 2 * STEPS_PER_FOLD + 300;
          if (claim_line + 1000 < case_samples) begin
            bank_queue_t words;
            logic [31:0] value;
            wait_line(claim_line - 4000);
            reader_hold = 1'b1;
            wait_line(claim_line);
            note("ring: slot 0 claimed by frame 32");
            for (int attempt = 0; attempt < 3; attempt++) begin
              bank_read(attempt * 2, 15, 1, words);
              note($sformatf("ring: status of slot 0 of pair %0d during frame 32: %h", attempt * 2,
                             words[0]));
              check_word($sformatf("status of slot 0 of pair %0d claimed by frame 32", attempt * 2),
                         words[0], 64'd32, 64'h0000_0003_FFFF_FFFF);
              wait_line(claim_line + 1000 * (attempt + 1));
            end
            reg_read(REG_IRQ_STATUS, value);
            check_true(value[IRQ_RING_OVERRUN], $sformatf("RING_OVERRUN not set (IRQ_STATUS %h)", value));
            check_true(irq === 1'b1, "irq low with RING_OVERRUN enabled and set");
            reader_hold = 1'b0;
          end else fail("ring: case too short to see frame 32 claim slot 0");
        end
      end
      begin
        // Stop lane 1 early in frame 34, whose early end must still claim slot 2 over frame 2
        #(1000.0);
        while (!stream_started && case_samples > 0) #(1000.0);
        if (case_samples > 0 && align_line >= 0) begin
          early_line = align_line + run_start_step + 34 * 32 * case_frame_length + 8;
          if (early_line + 100 < case_samples) begin
            wait_line(early_line);
            lane_run[1] = 1'b0;
            note($sformatf("ring: lane 1 stopped at step %0d of frame 34", lane_line(0) - early_line + 8));
          end else fail("ring: case too short to end frame 34 in its first block");
        end
      end
    join
    if (!ok) return;
    reg_read(REG_STATUS, value);
    check_word("ring: STATUS after the loss in frame 34", 64'(value), 0, 64'h07);
    bank_read(0, 2 * 16 + 15, 1, words);
    check_word("ring: status of slot 2 after frame 34 ended early", words[0],
               invalid_status(34, 1, 1), STATUS_MASK);

    // Count the frames claimed after slot wrap
    last_frame = -1;
    for (int frame = 0; ; frame++)
      if (align_line + run_start_step + frame * 32 * case_frame_length + STEPS_PER_FOLD + 40
          <= case_samples) last_frame = frame;
      else break;
    claims = last_frame >= SLOTS ? last_frame - SLOTS + 1 : 0;
    expect_reg(REG_RING_OVERRUNS, 32'(claims), "RING_OVERRUNS after the ring wrapped");
    reg_write(REG_RING_OVERRUNS, 32'h0);
    expect_reg(REG_RING_OVERRUNS, 0, "RING_OVERRUNS after a write");
    reg_write(REG_FRAME_LENGTH, 32'h0100_0005);
    expect_reg(REG_FRAME_LENGTH, 32'h00FF_FFFF, "FRAME_LENGTH above the maximum");
  endtask

  // Read banks around folds

  localparam int SWEEP_OFFSETS = 48;

  task automatic test_fold_read();
    bit ok;
    int frame;
    int long_frame_line;
    case_prologue(0.0, 30.0, -30.0, 10.0);
    fork
      run_case("fold_read", 1'b0, ok);
      begin
        // Stretch the frame after the last listed one so that the ring keeps its contents
        #(1000.0);
        while (!stream_started && case_samples > 0) #(1000.0);
        if (expected_frames.size() > 0 && !$test$plusargs("no_stretch")) begin
          frame = expected_frames[$];
          long_frame_line = align_line + run_start_step + frame * 32 * case_frame_length + 400;
          wait_line(long_frame_line - 4000);
          reader_hold = 1'b1;
          wait_line(long_frame_line);
          reg_write(REG_FRAME_LENGTH, 32'h00FF_FFFF);
          reader_hold = 1'b0;
        end
      end
    join
    if (!ok) return;

    note("fold_read: bank reads swept over 48 core cycles around a fold");
    frame = expected_frames[0];
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      longint step;
      longint fold_step;
      real target;
      real latest;
      int pair;
      bank_queue_t words;
      step = lane_line(0) - align_line + 600;
      fold_step = run_start_step + ((step - run_start_step) / STEPS_PER_FOLD + 1) * STEPS_PER_FOLD - 1;
      latest = 0.0;
      for (int lane = 0; lane < 4; lane++)
        if (line_time(lane, align_lines[lane] + fold_step) > latest)
          latest = line_time(lane, align_lines[lane] + fold_step);
      target = latest + offset * core_period - spi_bit_offset(31);
      #(target - $realtime);
      pair = offset % 6;
      bank_read(pair, (frame % SLOTS) * 16, 1, words);
      for (int word = 0; word < 1; word++)
        if (expect_word.exists(word_key(frame, pair, word)))
          check_word($sformatf("swept read %0d of frame %0d pair %0d word %0d", offset, frame, pair, word),
                     words[word], expect_word[word_key(frame, pair, word)]);
    end
    expect_reg(REG_STATUS, 32'h05, "STATUS still running after the sweep", 32'h07);

    note("fold_read: dark channel case after a reset");
    stream_mode = MODE_IDLE;
    pulse_reset(50.0);
    wait_out_of_reset();
    test_dark_channel();
  endtask

  // Disturb the lanes


  task automatic wait_running(string what, output bit ok);
    wait_status(32'h06, 32'h04, 40.0, what, ok);
  endtask

  task automatic test_disturb();
    bit ok;
    longint apply_marker;
    longint marker;
    longint disturb_line;
    longint align_marker;
    logic [31:0] cause;
    logic [31:0] value;
    bank_queue_t words;
    string names[4] = '{"stopped lane 2 clock", "late marker on lane 1",
                         "marker on lanes 0 and 1 only", "FIFO overrun behind a late lane"};
    logic [15:0] required[4] = '{16'h0400, 16'h0080, 16'h8800, 16'h0000};
    logic [15:0] optional[4] = '{16'h1011, 16'h0010, 16'h0000, 16'h1411};
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();
    configure_run(4, 128);
    write_models(zero_d, zero_v, zero_a);
    reg_write(REG_IRQ_ENABLE, 32'h02);
    marker_first = 500;
    marker_period = 2000;
    add_periodic_markers(marker_first, marker_period, 60);
    reg_write(REG_MODEL_APPLY, 32'd1);
    model_epoch = 1;
    next_frame = 0;
    start_stream(MODE_SYNTH);
    apply_marker = marker_first;
    align_marker = marker_first;

    for (int index = 0; index < 4; index++) begin
      int lost_frame;
      longint first_free;
      note({"disturb: ", names[index]});
      wait_running({names[index], ": running before the disturbance"}, ok);
      lost_frame = next_frame;
      next_frame++;

      // Place the disturbance on lines not yet launched, inside the run's first frame
      first_free = lane_line(0);
      for (int lane = 1; lane < 4; lane++) if (lane_line(lane) > first_free) first_free = lane_line(lane);
      first_free += 300;
      marker = next_periodic_marker(first_free, marker_first, marker_period);
      case (index)
        0: begin
          disturb_line = apply_marker + 1500 > first_free ? apply_marker + 1500 : first_free;
          wait_line(disturb_line);
          lane_run[2] = 1'b0;
          #(1000.0);
          lane_run[2] = 1'b1;
        end
        1: begin
          disturb_line = marker;
          remove_marker(marker, 4'b0010);
          add_marker(marker + 6, 4'b0010);
        end
        2: begin
          disturb_line = marker;
          remove_marker(marker, 4'b1100);
        end
        default: begin
          // Lane 2 runs five samples late, so the other FIFOs fill up before lane 2 counts as empty
          disturb_line = apply_marker + 1500 > first_free ? apply_marker + 1500 : first_free;
          wait_line(disturb_line);
          lane_run[2] = 1'b0;
          #(1000.0);
          lane_run[2] = 1'b1;
        end
      endcase
      note($sformatf("%s: disturbance at line %0d, run applied at line %0d", names[index],
                     disturb_line, apply_marker));
      if (disturb_line >= apply_marker + SETTLE_STEPS + STEPS_PER_FOLD * 128 - 100)
        fail($sformatf("%s: bench placed the disturbance at line %0d, after the run's first frame",
                       names[index], disturb_line));

      // Read SUSPECT_FRAME and STATUS before the next marker can slip a realigned lane again
      wait_irq(1'b1, 30.0, {names[index], ": ALIGN_LOST on irq"});
      check_loss_cause(required[index], optional[index], names[index], cause);
      if (index == 3 && (cause & 32'h1011) == 0)
        fail($sformatf("%s: no overrun bit in LOSS_CAUSE %h", names[index], cause));
      if (index == 2) stream_origin[2] += 5;
      expect_reg(REG_SUSPECT_FRAME, 32'(lost_frame), {names[index], ": SUSPECT_FRAME"});
      if (index == 1) wait_line(disturb_line + 1000);
      reg_read(REG_STATUS, value);
      check_word({names[index], ": STATUS after the loss"}, 64'(value), 0, 64'h1E);
      expect_reg(REG_IRQ_STATUS, 32'h02, {names[index], ": IRQ_STATUS"}, 32'h02);

      // Check the slip at the next marker when lane 1 was realigned at its late marker
      if (index == 1) begin
        logic realigned;
        realigned = value[0];
        wait_line(disturb_line + marker_period + 300);
        if (realigned) begin
          note("late marker on lane 1: realigned at the late marker, slip expected at the next one");
          check_loss_cause(16'h8888, optional[index], "slip at the marker after the late one", cause);
          expect_reg(REG_SUSPECT_FRAME, 32'(lost_frame + 1),
                     "slip at the marker after the late one: SUSPECT_FRAME");
        end else begin
          note("late marker on lane 1: held markers dropped, no realignment at the late marker");
          check_loss_cause(required[index], optional[index], "no slip after dropped markers", cause);
          expect_reg(REG_SUSPECT_FRAME, 32'(lost_frame), "no slip after dropped markers: SUSPECT_FRAME");
        end
      end
      reg_write(REG_LOSS_CAUSE, cause);
      reg_write(REG_IRQ_STATUS, 32'h02);
      wait_irq(1'b0, 1.0, {names[index], ": irq after clearing ALIGN_LOST"});
      check_status_words(lost_frame, invalid_status(lost_frame, model_epoch, 1), STATUS_MASK,
                         names[index]);
      wait_status(32'h01, 32'h01, 30.0, {names[index], ": realignment"}, ok);
      align_marker = next_periodic_marker(disturb_line, marker_first, marker_period);
      apply_between_markers(apply_marker);
    end

    note("disturb: valid frame after the last realignment");
    wait_running("running after the last apply", ok);
    begin
      bit done_ok;
      stream_ended = 1'b0;
      fork
        begin
          #(200_000.0);
          stream_ended = 1'b1;
        end
      join_none
      wait_frame_done(next_frame, done_ok);
      if (done_ok) begin
        for (int pair = 0; pair < 6; pair++) begin
          bank_read(pair, (next_frame % SLOTS) * 16 + 13, 3, words);
          check_word($sformatf("frame %0d pair %0d status", next_frame, pair), words[2],
                     {16'd0, 8'(model_epoch), 8'd0, 32'(next_frame)} | (64'd1 << 32),
                     64'h0000_FFEF_FFFF_FFFF);
          check_word($sformatf("frame %0d pair %0d first step", next_frame, pair), words[1],
                     {8'd0, 8'(model_epoch), 48'(apply_marker - align_marker + SETTLE_STEPS)},
                     64'h00FF_FFFF_FFFF_FFFF);
          for (int half = 0; half < 2; half++) begin
            logic [23:0] mean;
            mean = half == 0 ? words[0][23:0] : words[0][55:32];
            if (mean[23:16] < 8'd98 || mean[23:16] > 8'd109)
              fail($sformatf("frame %0d pair %0d mean %h outside the synthetic level", next_frame,
                             pair, mean));
          end
        end
      end
    end

    note("disturb: partial_marker case after a reset");
    stream_mode = MODE_IDLE;
    pulse_reset(50.0);
    wait_out_of_reset();
    fork
      run_case("partial_marker", 1'b1, ok);
      begin
        #(1000.0);
        while (!stream_started && case_samples > 0) #(1000.0);
        if (case_samples > 0 && align_line >= 0) check_case_loss();
      end
    join
  endtask

  // Check the loss that the partial_marker case contains, counting steps from each lane's marker
  function automatic logic [3:0] markers_at_step(int step);
    logic [3:0] present;
    for (int lane = 0; lane < 4; lane++)
      present[lane] = align_lines[lane] + step < case_samples ? case_lines[align_lines[lane] + step][9*lane+8] : 1'b0;
    return present;
  endfunction

  task automatic check_case_loss();
    int loss_step;
    logic [3:0] present;
    logic [15:0] required;
    logic [31:0] cause;
    int shared;
    int suspect;
    loss_step = -1;
    for (int step = 1; align_line + step < case_samples; step++) begin
      present = markers_at_step(step);
      if (present != 4'h0 && present != 4'hF) begin
        loss_step = step;
        break;
      end
    end
    if (loss_step < 0) begin
      fail("partial_marker: no step with a marker on some lanes only");
      return;
    end
    required = '0;
    for (int lane = 0; lane < 4; lane++) if (!present[lane]) required[4*lane+CAUSE_MARKER] = 1'b1;
    shared = 0;
    for (int step = loss_step - 1; step > 0; step--)
      if (markers_at_step(step) == 4'hF) begin
        shared = step;
        break;
      end
    suspect = shared < run_start_step ? 0 : (shared - run_start_step) / (32 * case_frame_length);
    wait_line(align_line + loss_step + 300);
    reader_hold = 1'b1;
    check_loss_cause(required, 16'h1111, "partial_marker", cause);
    expect_reg(REG_SUSPECT_FRAME, 32'(suspect), "partial_marker: SUSPECT_FRAME");
    reader_hold = 1'b0;
  endtask

  // Apply resets

  localparam int LANE_RESET_OFFSETS = 6;

  task automatic test_resets();
    bit ok;
    byte_queue_t rx;
    logic [31:0] value;
    logic [31:0] cause;
    logic [31:0] functional_cycle;
    logic [31:0] bypass_cycle;
    start_lanes(0.0, 0.0, 0.0, 0.0);

    // Mark lane 0 while rst_n is low and lanes 1 to 3 just after it rises, which must not align
    note("resets: lane 0 marked while rst_n is low at power-up, lanes 1 to 3 marked after it rises");
    synth_mark.delete();
    start_stream(MODE_SYNTH);
    for (int line = 0; line < 15; line++) add_marker(line, 4'b0001);
    fork
      begin
        @(posedge rst_n);
        add_marker(lane_line(0) + 3, 4'b1110);
      end
    join_none
    power_on_reset();
    expect_reg(REG_STATUS, 32'h00, "STATUS after lane 0 markers during rst_n", 32'h01);
    expect_reg(REG_IRQ_STATUS, 32'h00, "IRQ_STATUS after lane 0 markers during rst_n", 32'h10);

    configure_run(4, 128);
    write_models(zero_d, zero_v, zero_a);
    reg_write(REG_MODEL_APPLY, 32'd1);
    marker_first = lane_line(0) + 300;
    marker_period = 1000;
    add_periodic_markers(marker_first, marker_period, 400);
    wait_running("running before rst_n", ok);

    read_model_lags();
    note("resets: rst_n alone for 50 ns in mid-traffic, access 30 ns after it");
    pulse_reset(50.0);
    wait_out_of_reset();
    expect_reg(REG_ID, reset_value(REG_ID), "ID read in the first cycle after rst_n");
    expect_reg(REG_CONTROL, reset_value(REG_CONTROL), "CONTROL after rst_n");
    expect_reg(REG_FRAME_LENGTH, reset_value(REG_FRAME_LENGTH), "FRAME_LENGTH after rst_n");
    expect_reg(REG_MODEL_EPOCH, 0, "MODEL_EPOCH after rst_n");
    expect_reg(REG_FRAME_DONE, 32'hFFFF_FFFF, "FRAME_DONE after rst_n");
    check_cycle("after rst_n in mid-traffic");
    wait_status(32'h01, 32'h01, 20.0, "realignment after rst_n", ok);

    note("resets: rst_n during an SPI write is ignored until spi_cs_n rises");
    miso_check_off = 1'b1;
    fork
      spi_transfer('{CMD_WRITE, REG_IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h1F}, 48, rx);
      begin
        #(SPI_LEAD_NS + 300.0);
        pulse_reset(50.0);
      end
    join
    miso_check_off = 1'b0;
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a write that spanned rst_n");
    expect_reg(REG_ID, reset_value(REG_ID), "ID after the write that spanned rst_n");

    note("resets: rst_n with test_mode high bypasses the reset synchronizers");
    cycle_after_reset(1'b0, functional_cycle);
    cycle_after_reset(1'b1, bypass_cycle);
    if (bypass_cycle - functional_cycle != 32'd2)
      fail($sformatf("CYCLE %0d with test_mode high, %0d without; the bypass must add exactly 2",
                     bypass_cycle, functional_cycle));
    else note($sformatf("test_mode bypass: CYCLE %0d, %0d without it", bypass_cycle, functional_cycle));

    note("resets: each lane reset alone, swept over the lane clock");
    configure_run(4, 128);
    for (int lane = 0; lane < 4; lane++)
      for (int offset = 0; offset < LANE_RESET_OFFSETS; offset++) begin
        real edge_at;
        real start;
        wait_status(32'h01, 32'h01, 20.0, $sformatf("aligned before lane %0d reset", lane), ok);
        edge_at = line_time(lane, lane_line(lane) + 700);
        start = edge_at + 5.0 * offset - spi_bit_offset(47);
        #(start - $realtime);
        reg_write(REG_CONTROL, 32'h0000_0400 | (32'd1 << lane));
        reg_write(REG_CONTROL, 32'h0000_0400);
        check_loss_cause(16'd1 << (4 * lane + CAUSE_RESET), 16'd1 << (4 * lane + CAUSE_EMPTY),
                         $sformatf("lane %0d reset at offset %0.1f ns", lane, 5.0 * offset), cause);
        reg_write(REG_LOSS_CAUSE, cause);
      end

    note("resets: four lane resets together");
    wait_status(32'h01, 32'h01, 20.0, "aligned before the four lane resets", ok);
    reg_write(REG_CONTROL, 32'h0000_040F);
    reg_write(REG_CONTROL, 32'h0000_0400);
    check_loss_cause(16'h2222, 16'h4444, "four lane resets", cause);
    reg_write(REG_LOSS_CAUSE, cause);
    wait_status(32'h01, 32'h01, 20.0, "realignment after the four lane resets", ok);

    note("resets: lane 0 reset while its FIFO holds marked samples, lanes 1 to 3 marked after it");
    check_held_samples_dropped();

    note("resets: each lane marked on every sample captured in its reset, all four just after it");
    for (int lane = 0; lane < 4; lane++) check_first_sample_taken(lane);

    note("resets: rst_n with the four lane resets set");
    reg_write(REG_CONTROL, 32'h0000_040F);
    pulse_reset(50.0);
    wait_out_of_reset();
    expect_reg(REG_CONTROL, reset_value(REG_CONTROL), "CONTROL read in the first cycle after rst_n");
    expect_reg(REG_LOSS_CAUSE, 0, "LOSS_CAUSE after rst_n");
    wait_status(32'h01, 32'h01, 20.0, "realignment after rst_n and lane resets", ok);

    note("resets: correct frames after a final rst_n");
    stream_mode = MODE_IDLE;
    pulse_reset(50.0);
    wait_out_of_reset();
    run_case("fold_read", 1'b1, ok);
  endtask

  // Release rst_n 4.5 ns after a core edge and read CYCLE 200 ns later, so that both calls sample alike
  task automatic cycle_after_reset(bit bypass, output logic [31:0] value);
    test_mode = bypass;
    @(posedge core_clk);
    #(4.5);
    rst_n = 1'b0;
    irq_clear_window = 40;
    #(7.0 * core_period);
    rst_n = 1'b1;
    #(200.0);
    reg_read(REG_CYCLE, value);
    test_mode = 1'b0;
  endtask

  // Fill lane 0's FIFO with marked samples while lane 1 is in reset, reset lane 0 as well, and mark
  // lanes 1 to 3 just after both resets end. Nothing that lane 0 captured before its reset ended
  // may reach the aligner, so no alignment may be gained until the next shared marker.
  task automatic check_held_samples_dropped();
    longint now_line;
    longint last_line;
    longint late_line;
    realtime clear_bit;
    real write_ns;
    real late_ns;
    logic [31:0] cause;
    logic [31:0] value;
    bit ok;

    // Keep the shared markers out of the three writes and the STATUS read after them
    now_line = lane_line(0);
    for (longint line = next_periodic_marker(now_line - 1, marker_first, marker_period);
         line < now_line + 2500; line += marker_period)
      remove_marker(line, 4'hF);

    // Hold lane 1 in reset, then mark lane 0 up to 150 ns before the clearing write's last bit
    reg_write(REG_CONTROL, 32'h0000_0402);
    write_ns = spi_bit_offset(47) + SPI_HALF_NS + SPI_TAIL_NS + SPI_GAP_NS;
    clear_bit = $realtime + write_ns + spi_bit_offset(47);
    now_line = lane_line(0);
    last_line = now_line + 3;
    while (line_time(0, last_line + 1) + LAUNCH_MAX_NS < clear_bit - 150.0) last_line++;
    late_line = last_line;
    while (line_time(1, late_line) < clear_bit + 80.0) late_line++;
    for (longint line = now_line + 3; line <= last_line; line++) add_marker(line, 4'b0001);
    add_marker(late_line, 4'b1110);
    note($sformatf("held markers: lane 0 lines %0d to %0d, lanes 1 to 3 line %0d", now_line + 3,
                   last_line, late_line));
    reg_write(REG_CONTROL, 32'h0000_0403);
    reg_write(REG_CONTROL, 32'h0000_0400);
    late_ns = spi_start_time + spi_bit_offset(47) - clear_bit;
    if (late_ns > 1.0 || late_ns < -1.0)
      fail($sformatf("bench: clearing write's last bit %0.1f ns off its plan", late_ns));

    reg_read(REG_STATUS, value);
    check_word("STATUS after lane 0 held marked samples across its reset", 64'(value), 0, 64'h01);
    check_loss_cause(16'h0020, 16'h0040, "lane 1 reset, then lane 0 reset while seeking", cause);
    reg_write(REG_LOSS_CAUSE, cause);
    wait_status(32'h01, 32'h01, 20.0, "realignment after the held markers", ok);
  endtask

  // Reset one lane with a marker on every sample that it captures from 60 ns after the setting
  // write's last bit to before the clearing write's last bit, and mark all four lanes on the first
  // line launched 100 ns after that bit. The lane leaves reset before it captures that line, so the
  // chip must align there and lose nothing. A lane that kept samples from its reset would align
  // on one of them and then lose alignment.
  task automatic check_first_sample_taken(int lane);
    longint now_line;
    longint first_line;
    longint last_line;
    longint mark_line;
    realtime set_bit;
    realtime clear_bit;
    real write_ns;
    real late_ns;
    logic [31:0] cause;
    logic [31:0] value;
    bit ok;

    wait_status(32'h01, 32'h01, 20.0, $sformatf("aligned before lane %0d's marked reset", lane), ok);
    reg_write(REG_LOSS_CAUSE, 32'h0000_FFFF);

    // Keep the shared markers out of the two writes and the reads after them
    now_line = lane_line(0);
    for (longint line = next_periodic_marker(now_line - 1, marker_first, marker_period);
         line < now_line + 2500; line += marker_period)
      remove_marker(line, 4'hF);

    // Plan the markers from the last bits of the two writes
    write_ns = spi_bit_offset(47) + SPI_HALF_NS + SPI_TAIL_NS + SPI_GAP_NS;
    set_bit = $realtime + spi_bit_offset(47);
    clear_bit = set_bit + write_ns;
    first_line = lane_line(lane) + 1;
    while (line_time(lane, first_line) < set_bit + 60.0) first_line++;
    last_line = first_line;
    while (line_time(lane, last_line + 2) < clear_bit) last_line++;
    mark_line = last_line + 1;
    while (line_time(lane, mark_line) < clear_bit + 100.0) mark_line++;
    for (longint line = first_line; line <= last_line; line++) add_marker(line, 4'b0001 << lane);
    add_marker(mark_line, 4'hF);
    note($sformatf("lane %0d marked on lines %0d to %0d in its reset, all lanes on line %0d", lane,
                   first_line, last_line, mark_line));

    reg_write(REG_CONTROL, 32'h0000_0400 | (32'd1 << lane));
    reg_write(REG_CONTROL, 32'h0000_0400);
    late_ns = spi_start_time + spi_bit_offset(47) - clear_bit;
    if (late_ns > 1.0 || late_ns < -1.0)
      fail($sformatf("bench: clearing write's last bit %0.1f ns off its plan", late_ns));

    // Check the alignment at the marked line
    reg_read(REG_STATUS, value);
    check_word($sformatf("STATUS after lane %0d's reset with marked samples", lane), 64'(value), 1,
               64'h01);
    check_loss_cause(16'd1 << (4 * lane + CAUSE_RESET), 16'd1 << (4 * lane + CAUSE_EMPTY),
                     $sformatf("lane %0d reset with marked samples", lane), cause);
    reg_write(REG_LOSS_CAUSE, cause);
  endtask

  // Lose alignment in folds

  localparam int LOSS_FIRST_OFFSET = 6;
  localparam int LOSS_OFFSETS = 24;
  localparam int LOSS_ROUNDS = LOSS_OFFSETS + 2;

  // Rounds lose alignment in block 1 of the run's first frame, the last two in block 1 of its second
  function automatic int loss_offset(int round);
    if (round == LOSS_OFFSETS) return 12;
    if (round == LOSS_OFFSETS + 1) return 20;
    return LOSS_FIRST_OFFSET + round;
  endfunction

  function automatic int loss_block(int round);
    return round >= LOSS_OFFSETS ? 128 + 1 : 1;
  endfunction

  // Place the apply marker and the partial marker of a round
  function automatic longint place_round(int round, longint apply_line);
    longint loss_line;
    add_marker(apply_line, 4'hF);
    loss_line = apply_line + SETTLE_STEPS + STEPS_PER_FOLD * loss_block(round) + STEPS_PER_FOLD - 1
                + loss_offset(round);
    add_marker(loss_line, 4'b0011);
    return loss_line;
  endfunction

  task automatic test_loss_in_fold();
    bit ok;
    word_queue_t values;
    bank_queue_t words;
    longint loss_line;
    longint next_loss_line;
    int lost_frame;
    int previous_frame;
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();
    configure_run(4, 128);
    write_models(zero_d, zero_v, zero_a);
    reg_write(REG_MODEL_APPLY, 32'd1);
    model_epoch = 1;
    next_frame = 0;
    stream_ended = 1'b0;
    start_stream(MODE_SYNTH);
    loss_line = place_round(0, 1000);
    for (int round = 0; round < LOSS_ROUNDS; round++) begin
      bit with_previous;
      with_previous = loss_block(round) > 128;
      previous_frame = next_frame;
      lost_frame = with_previous ? next_frame + 1 : next_frame;
      next_frame = lost_frame + 1;
      note($sformatf("loss_in_fold: loss %0d steps after the last step of block %0d",
                     loss_offset(round), loss_block(round)));
      wait_line(loss_line + 300);
      reg_read_burst(REG_STATUS, 2, values);
      check_word($sformatf("offset %0d: STATUS after the loss", loss_offset(round)), 64'(values[0]),
                 0, 64'h1E);
      if (values[1][15:0] != 16'h8800)
        fail($sformatf("offset %0d: LOSS_CAUSE %h, expected 8800", loss_offset(round), values[1]));
      reg_write(REG_LOSS_CAUSE, values[1]);
      if (round + 1 < LOSS_ROUNDS) begin
        reg_write(REG_MODEL_APPLY, 32'd1);
        next_loss_line = place_round(round + 1, lane_line(0) + 1000);
      end
      expect_reg(REG_SUSPECT_FRAME, 32'(previous_frame),
                 $sformatf("offset %0d: SUSPECT_FRAME", loss_offset(round)));
      bank_read(round % 6, (lost_frame % SLOTS) * 16 + 15, 1, words);
      check_word($sformatf("offset %0d: status of the lost frame", loss_offset(round)), words[0],
                 invalid_status(lost_frame, model_epoch, 1), STATUS_MASK);
      if (with_previous) begin
        wait_frame_done(previous_frame, ok);
        for (int pair = 0; pair < 6; pair += 3) begin
          bank_read(pair, (previous_frame % SLOTS) * 16, 4, words);
          foreach (words[index])
            check_true(words[index][63],
                       $sformatf("previous frame %0d pair %0d lag word %0d not normalized: %h",
                                 previous_frame, pair, index, words[index]));
        end
        check_status_words(previous_frame, {16'd0, 8'(model_epoch), 8'd0, 32'(previous_frame)}
                           | (64'd1 << 32), 64'h0000_FFEF_FFFF_FFFF, "previous frame");
      end
      model_epoch++;
      loss_line = next_loss_line;
    end
    expect_reg(REG_MODEL_EPOCH, 32'(model_epoch - 1), "MODEL_EPOCH after the loss rounds");
  endtask

  // Lose alignment just after an apply step

  localparam int APPLY_LOSS_FIRST = -1;
  localparam int APPLY_LOSS_OFFSETS = 7;

  function automatic longint free_line();
    longint line;
    line = lane_line(0);
    for (int lane = 1; lane < 4; lane++) if (lane_line(lane) > line) line = lane_line(lane);
    return line;
  endfunction

  // Align with an apply pending and reset lane 0 at core cycles swept around that step
  task automatic test_loss_after_apply();
    logic [31:0] value;
    logic [31:0] cause;
    int aligned;
    int early;
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();
    configure_run(4, 128);
    start_stream(MODE_SYNTH);
    aligned = 0;
    early = 0;
    for (int trial = 0; trial < APPLY_LOSS_OFFSETS; trial++) begin
      int offset;
      longint marker;
      real write_ns;
      real latest;
      real start;
      offset = APPLY_LOSS_FIRST + trial;

      // Hold every lane in reset and make an apply pending
      reg_write(REG_CONTROL, 32'h0000_040F);
      reg_write(REG_MODEL_APPLY, 32'd1);

      // Mark all four lanes after the release, so that the alignment step is also the apply step
      write_ns = spi_bit_offset(47) + SPI_HALF_NS + SPI_TAIL_NS + SPI_GAP_NS;
      marker = free_line() + longint'((2.0 * write_ns + 300.0) / LANE_PERIOD_NS);
      add_marker(marker, 4'hF);
      latest = 0.0;
      for (int lane = 0; lane < 4; lane++)
        if (line_time(lane, marker) > latest) latest = line_time(lane, marker);
      reg_write(REG_CONTROL, 32'h0000_0400);

      // Time the last bit of the lane 0 reset write from the latest marked launch
      start = latest + offset * core_period - spi_bit_offset(47);
      if (start < $realtime) fail($sformatf("bench: offset %0d write planned %0.1f ns late", offset,
                                            $realtime - start));
      else #(start - $realtime);
      reg_write(REG_CONTROL, 32'h0000_0401);
      reg_read(REG_STATUS, value);
      if (value[4:0] == 5'h00) begin
        aligned++;
        note($sformatf("loss_after_apply: offset %0d, aligned and lost, STATUS %h", offset, value));
      end else if (value[4:0] == 5'h08) begin
        early++;
        note($sformatf("loss_after_apply: offset %0d, reset before the alignment step, STATUS %h",
                       offset, value));
      end else
        fail($sformatf("loss_after_apply: offset %0d: STATUS %h, expected 00 (lost) or 08 (never aligned)",
                       offset, value));
    end

    // Check that the sweep reached both sides of the alignment step
    note($sformatf("loss_after_apply: %0d trials aligned and lost, %0d reset before the alignment step",
                   aligned, early));
    if (aligned == 0 || early == 0)
      fail("loss_after_apply: the sweep does not reach both sides of the alignment step");
    expect_reg(REG_MODEL_EPOCH, 32'(aligned), "loss_after_apply: MODEL_EPOCH, one apply per alignment");
    expect_reg(REG_IRQ_STATUS, 32'h12, "loss_after_apply: IRQ_STATUS", 32'h1F);
    check_loss_cause(16'h0002, 16'h0004, "loss_after_apply", cause);
  endtask

  // Lose alignment a few steps after the shared marker at which the chip realigns
  localparam int SUSPECT_ROUNDS = 3;

  // End frame n early, realign with an apply, and lose alignment again 1, 3 or 5 steps later, before
  // any frame starts, so that SUSPECT_FRAME must move on to n + 1
  task automatic test_suspect_marker();
    logic [31:0] value;
    logic [31:0] cause;
    longint marker;
    longint loss_line;
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();
    configure_run(4, 128);
    reg_write(REG_MODEL_APPLY, 32'd1);
    start_stream(MODE_SYNTH);
    marker = 300;
    for (int frame = 0; frame < SUSPECT_ROUNDS; frame++) begin
      int steps;
      steps = 2 * frame + 1;

      // End the frame 200 steps into it with a marker on lanes 0 and 1 only
      add_marker(marker, 4'hF);
      loss_line = marker + SETTLE_STEPS + 200;
      add_marker(loss_line, 4'b0011);
      wait_line(loss_line + 20);
      reg_write(REG_MODEL_APPLY, 32'd1);

      // Realign at the apply step and lose alignment the given steps after it
      marker = free_line() + 100;
      add_marker(marker, 4'hF);
      add_marker(marker + steps, 4'b0011);
      wait_line(marker + steps + 20);
      note($sformatf("suspect_marker: frame %0d ended early, realigned at line %0d, marker on lanes 0 and 1 at %0d",
                     frame, marker, marker + steps));
      reg_read(REG_STATUS, value);
      check_word($sformatf("suspect_marker: STATUS after a loss %0d steps after the apply step", steps),
                 64'(value), 0, 64'h1F);
      expect_reg(REG_SUSPECT_FRAME, 32'(frame + 1),
                 $sformatf("suspect_marker: SUSPECT_FRAME after a loss %0d steps after the marker", steps));
      if (frame + 1 < SUSPECT_ROUNDS) begin
        reg_write(REG_MODEL_APPLY, 32'd1);
        marker = free_line() + 100;
      end
    end
    check_loss_cause(16'h8800, 16'h0000, "suspect_marker", cause);
    expect_reg(REG_MODEL_EPOCH, 32'(2 * SUSPECT_ROUNDS), "suspect_marker: MODEL_EPOCH");
  endtask

  // End a run's first frame early just after its first fold

  localparam int FIRST_BLOCK_END = SETTLE_STEPS + STEPS_PER_FOLD - 1;
  localparam int RESET_SWEEP_OFFSETS = 55;
  localparam int APPLY_SWEEP_FIRST = 10;
  localparam int APPLY_SWEEP_OFFSETS = 8;
  localparam int APPLY_SWEEP_TRIALS = 3 * APPLY_SWEEP_OFFSETS;
  localparam logic [63:0] VALID_STATUS_MASK = 64'h0000_FFEF_FFFF_FFFF;

  function automatic real latest_launch(longint line);
    real latest;
    latest = 0.0;
    for (int lane = 0; lane < 4; lane++)
      if (line_time(lane, line) > latest) latest = line_time(lane, line);
    return latest;
  endfunction

  // Wait for a frame that runs to its end, then check its status in every pair and its lag words
  task automatic check_valid_frame(int frame, int epoch, string what);
    bit ok;
    bank_queue_t words;
    logic [31:0] id;
    reg_read(REG_ID, id);
    wait_frame_done(frame, ok);
    check_true(ok, $sformatf("%s: frame %0d not done", what, frame));
    check_status_words(frame, {16'd0, 8'(epoch), 8'd0, 32'(frame)} | (64'd1 << 32),
                       VALID_STATUS_MASK, what);
    for (int pair = 0; pair < 6; pair += 5) begin
      bank_read(pair, (frame % SLOTS) * 16, int'(id[7:0]), words);
      foreach (words[index])
        check_true(words[index][63], $sformatf("%s: frame %0d pair %0d lag word %0d not normalized: %h",
                                               what, frame, pair, index, words[index]));
    end
    note($sformatf("%s: frame %0d valid in all six pairs", what, frame));
  endtask

  // Sweep a lane 2 reset over the core cycles after the last step of a run's first block. Each
  // trial realigns with an apply pending, so that its marker is also the apply step.
  task automatic test_early_end_first_fold_reset();
    bank_queue_t words;
    logic [31:0] cause;
    real write_ns;
    write_ns = spi_bit_offset(47) + SPI_HALF_NS + SPI_TAIL_NS + SPI_GAP_NS;
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();
    configure_run(5, 128);
    reg_write(REG_CONTROL, 32'h0000_0504);
    start_stream(MODE_SYNTH);
    for (int trial = 0; trial <= RESET_SWEEP_OFFSETS; trial++) begin
      longint marker;
      real launch;
      real start;

      // Realign with an apply pending
      reg_write(REG_MODEL_APPLY, 32'd1);
      marker = free_line() + longint'((2.0 * write_ns + 300.0) / LANE_PERIOD_NS);
      add_marker(marker, 4'hF);
      reg_write(REG_CONTROL, 32'h0000_0500);

      // Check the frame that the previous trial ended while this one settles
      if (trial > 0) begin
        bank_read((trial - 1) % 6, ((trial - 1) % SLOTS) * 16 + 15, 1, words);
        check_word($sformatf("offset %0d: status of frame %0d", trial - 1, trial - 1), words[0],
                   invalid_status(trial - 1, trial, 1), STATUS_MASK);
      end

      // Let the last frame run to its end
      if (trial == RESET_SWEEP_OFFSETS) begin
        check_valid_frame(trial, trial + 1, "early_end_first_fold_reset");
        break;
      end

      // Time the last bit of the lane 2 reset from the latest launch of the first block's last step
      launch = latest_launch(marker + FIRST_BLOCK_END);
      start = launch + trial * core_period - spi_bit_offset(47);
      if (start < $realtime) fail($sformatf("bench: offset %0d write planned %0.1f ns late", trial,
                                            $realtime - start));
      else #(start - $realtime);
      reg_write(REG_CONTROL, 32'h0000_0504);
      note($sformatf("early_end_first_fold_reset: lane 2 reset %0d core cycles after the launch of step n + 31 of frame %0d",
                     trial, trial));
    end
    expect_reg(REG_MODEL_EPOCH, 32'(RESET_SWEEP_OFFSETS + 1), "early_end_first_fold_reset: MODEL_EPOCH");
    check_loss_cause(16'h0200, 16'h0400, "early_end_first_fold_reset", cause);
  endtask

  // Sweep an apply step over the steps after the last step of a frame's first block. Each apply
  // ends the first frame of the run that the previous apply started. The sweep runs three times,
  // because the core cycles that a given number of steps spans depend on the clock phases.
  function automatic int apply_offset(int trial);
    return APPLY_SWEEP_FIRST + trial % APPLY_SWEEP_OFFSETS;
  endfunction

  task automatic test_early_end_first_fold_apply();
    bank_queue_t words;
    longint apply_line;
    int frames;
    start_lanes(0.0, 0.0, 0.0, 0.0);
    power_on_reset();
    configure_run(5, 128);
    reg_write(REG_MODEL_APPLY, 32'd1);
    start_stream(MODE_SYNTH);
    apply_line = 300;
    add_marker(apply_line, 4'hF);
    for (int trial = 0; trial < APPLY_SWEEP_TRIALS; trial++) begin
      int offset;
      offset = apply_offset(trial);

      // Make the next apply pending once this apply step has been taken
      wait_line(apply_line + 20);
      reg_write(REG_MODEL_APPLY, 32'd1);
      apply_line += FIRST_BLOCK_END + offset;
      add_marker(apply_line, 4'hF);
      note($sformatf("early_end_first_fold_apply: apply step %0d steps after the first block of frame %0d",
                     offset, trial));
    end

    // Stop the run with a lane reset once the frame after the sweep is done, then read the statuses
    wait_line(apply_line + 20);
    frames = APPLY_SWEEP_TRIALS;
    check_valid_frame(frames, frames + 1, "early_end_first_fold_apply");
    reg_write(REG_CONTROL, 32'h0000_0501);
    for (int frame = 0; frame < frames; frame++) begin
      bank_read(frame % 6, (frame % SLOTS) * 16 + 15, 1, words);
      check_word($sformatf("offset %0d: status of frame %0d", apply_offset(frame), frame),
                 words[0], invalid_status(frame, frame + 1, 2), STATUS_MASK);
    end
    expect_reg(REG_MODEL_EPOCH, 32'(frames + 1), "early_end_first_fold_apply: MODEL_EPOCH");
  endtask

  // Check the ports

  // Count core cycles for the irq clear window
  always @(posedge core_clk) if (irq_clear_window > 0) irq_clear_window <= irq_clear_window - 1;

  // irq changes at most once in three core cycles
  // A scan netlist shifts the irq register with scan_en, so the irq checks rest until rst_n
  bit irq_checks_off;

  a_irq_hold: assert property (@(posedge core_clk) disable iff (!rst_n || irq_checks_off)
    $changed(irq) |-> !$past($changed(irq)) && !$past($changed(irq), 2))
    else fail_port("irq changed twice within three core cycles");

  // irq holds high until a write to IRQ_STATUS or IRQ_ENABLE, or a reset
  a_irq_until_clear: assert property (@(posedge core_clk) disable iff (!rst_n || irq_checks_off)
    irq && irq_clear_window == 0 |=> irq)
    else fail_port("irq fell without a clearing write");

  // spi_miso changes at most once in three core cycles while selected
  a_miso_hold: assert property (@(posedge core_clk) disable iff (!rst_n)
    !spi_cs_n && $past(!spi_cs_n, 6) && $changed(spi_miso)
    |-> !$past($changed(spi_miso)) && !$past($changed(spi_miso), 2))
    else fail_port("spi_miso changed twice within three core cycles");

  // irq is driven to a known level within three cycles of the core leaving reset
  a_irq_known: assert property (@(posedge core_clk) $past(rst_n, 3) && rst_n |-> !$isunknown(irq))
    else fail_port("irq unknown out of reset");

  // spi_miso settles within 40 ns of the falling sclk and of the falling cs_n
  realtime sclk_fall_time;
  realtime cs_fall_time;
  realtime cs_rise_time;
  realtime miso_change_time;
  always @(negedge spi_sclk) sclk_fall_time = $realtime;
  always @(negedge spi_cs_n) cs_fall_time = $realtime;
  always @(posedge spi_cs_n) cs_rise_time = $realtime;
  always @(spi_miso) miso_change_time = $realtime;
  always @(posedge spi_sclk)
    if (!spi_cs_n && rst_n) begin
      assert (miso_change_time <= (sclk_fall_time > cs_fall_time ? sclk_fall_time : cs_fall_time) + 40.0)
      else fail_port("spi_miso changed more than 40 ns after the last sclk or cs_n fall");
    end

  // spi_miso is driven to a known level while spi_cs_n is low
  always @(negedge spi_sclk or negedge spi_cs_n) begin
    #(45.0);
    if (!spi_cs_n && rst_n && !spi_sclk && !miso_check_off && $isunknown(spi_miso))
      fail_port("spi_miso unknown while spi_cs_n is low");
  end

  // spi_miso is low from 40 ns after spi_cs_n rises until spi_cs_n falls
  always @(posedge spi_cs_n) begin
    #(40.5);
    if (spi_cs_n && !miso_check_off && spi_miso !== 1'b0)
      fail_port("spi_miso not low 40 ns after spi_cs_n rose");
  end
  always @(spi_miso)
    if (spi_cs_n && $realtime - cs_rise_time > 40.0 && !miso_check_off && spi_miso !== 1'b0)
      fail_port("spi_miso left low while spi_cs_n is high");

  // The host keeps the interface limits
  realtime sclk_rise_time;
  always @(posedge spi_sclk) begin
    assert (spi_cs_n || $realtime - cs_fall_time >= 49.99) else fail_port("bench: sclk too soon after cs_n");
    assert ($realtime - sclk_fall_time >= 44.99 || sclk_fall_time == 0.0) else fail_port("bench: sclk low too short");
    sclk_rise_time = $realtime;
  end
  always @(negedge spi_sclk)
    assert ($realtime - sclk_rise_time >= 44.99) else fail_port("bench: sclk high too short");

  // Select the run

  initial begin
    bit known;
    string test_names[$];
    int name_start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    compare_full = $test$plusargs("compare_full");
    case (test_name)
      "workload": watchdog_us = 9000.0;
      "ring": watchdog_us = 6000.0;
      default: watchdog_us = 4000.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    join_none
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period));

    // Run a comma-separated list of tests in order, each from its own power-on reset
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        test_names.push_back(test_name.substr(name_start, index - 1));
        name_start = index + 1;
      end
    foreach (test_names[position]) begin
      if (test_names.size() > 1) note({"test ", test_names[position]});
      known = 1'b1;
      case (test_names[position])
        "workload": test_workload();
        "registers": test_registers();
        "latency": test_latency();
        "align_max_delay": test_align_max_delay();
        "model_straddle": test_model_straddle();
        "disturb": test_disturb();
        "ring": test_ring();
        "fold_read": test_fold_read();
        "dark_channel": begin
          case_prologue(0.0, 0.0, 0.0, 0.0);
          test_dark_channel();
          test_saturation();
        end
        "resets": test_resets();
        "loss_in_fold": test_loss_in_fold();
        "loss_after_apply": test_loss_after_apply();
        "suspect_marker": test_suspect_marker();
        "early_end_first_fold_reset": test_early_end_first_fold_reset();
        "early_end_first_fold_apply": test_early_end_first_fold_apply();
        "lag_check": test_lag_check();
`ifdef SCAN_ENABLE_RUN
        "scan_enable": test_scan_enable();
`endif
        default: known = 1'b0;
      endcase
      if (!known) fail({"unknown test ", test_names[position]});
    end
    foreach (port_failures[message])
      $display("port check failed %0d times: %s", port_failures[message], message);
    $display("FIGURE cycles %0d", core_edges);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
