// Correlator core

module xcorr_core #(
  parameter int LAGS = 6
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [2:0]      scan_in,
  output logic [2:0]      scan_out,
  input  logic [3:0]      lane_clk,
  input  logic [3:0][7:0] lane_data,
  input  logic [3:0]      lane_marker,
  input  logic            spi_sclk,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            irq
);

  logic             core_rst_n;

  logic [3:0]       lane_reset;
  logic [3:0]       baseline_shift;
  logic             model_write;
  logic [4:0]       model_address;
  logic [31:0]      model_write_data;
  logic [31:0]      model_read_data;
  logic             apply_pending;
  logic             apply_done;
  logic [3:0][13:0] delay_now;
  logic             aligned;
  logic             align_gained;
  logic             align_lost;
  logic [15:0]      loss_cause;
  logic             warm;

  logic             z_valid;
  logic [3:0][5:0]  z_sample;
  logic             z_first;
  logic             z_apply;
  logic             z_marker;
  logic             z_warm;
  logic             z_lost;
  logic [3:0]       z_probe;
  logic [3:0][23:0] z_mean;

  logic [23:0]      frame_length;
  logic [31:0]      frame_ack;
  logic [31:0]      cycle;
  logic [1:0]       run_state;
  logic             frame_ready;
  logic [31:0]      frame_done;
  logic             ring_overrun;
  logic [31:0]      suspect_frame;
  logic [7:0]       model_epoch;
  logic [3:0][31:0] mark_cycle;

  logic             host_read;
  logic [2:0]       host_pair;
  logic [8:0]       host_address;
  logic             host_read_valid;
  logic [63:0]      host_read_data;

  logic [7:0]       register_address;
  logic             register_write;
  logic [31:0]      register_write_data;
  logic [31:0]      register_read_data;

  // Synchronize the core reset
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Receive, align and interpolate the lanes
  xcorr_front #(
    .LAGS (LAGS)
  ) u_front (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .lane_clk         (lane_clk),
    .lane_data        (lane_data),
    .lane_marker      (lane_marker),
    .lane_reset       (lane_reset),
    .baseline_shift   (baseline_shift),
    .model_write      (model_write),
    .model_address    (model_address),
    .model_write_data (model_write_data),
    .model_read_data  (model_read_data),
    .apply_pending    (apply_pending),
    .apply_done       (apply_done),
    .delay_now        (delay_now),
    .aligned          (aligned),
    .align_gained     (align_gained),
    .align_lost       (align_lost),
    .loss_cause       (loss_cause),
    .warm             (warm),
    .z_valid          (z_valid),
    .z_sample         (z_sample),
    .z_first          (z_first),
    .z_apply          (z_apply),
    .z_marker         (z_marker),
    .z_warm           (z_warm),
    .z_lost           (z_lost),
    .z_probe          (z_probe),
    .z_mean           (z_mean)
  );

  // Correlate, fold and normalize
  xcorr_back #(
    .LAGS (LAGS)
  ) u_back (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .z_valid         (z_valid),
    .z_sample        (z_sample),
    .z_first         (z_first),
    .z_apply         (z_apply),
    .z_marker        (z_marker),
    .z_warm          (z_warm),
    .z_probe         (z_probe),
    .z_mean          (z_mean),
    .z_lost          (z_lost),
    .frame_length    (frame_length),
    .frame_ack       (frame_ack),
    .cycle           (cycle),
    .run_state       (run_state),
    .frame_ready     (frame_ready),
    .frame_done      (frame_done),
    .ring_overrun    (ring_overrun),
    .suspect_frame   (suspect_frame),
    .model_epoch     (model_epoch),
    .mark_cycle      (mark_cycle),
    .host_read       (host_read),
    .host_pair       (host_pair),
    .host_address    (host_address),
    .host_read_valid (host_read_valid),
    .host_read_data  (host_read_data)
  );

  // Serve the host
  spi_slave u_spi (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .host_read           (host_read),
    .host_pair           (host_pair),
    .host_address        (host_address),
    .host_read_valid     (host_read_valid),
    .host_read_data      (host_read_data)
  );

  host_regs #(
    .LAGS (LAGS)
  ) u_regs (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .lane_reset          (lane_reset),
    .baseline_shift      (baseline_shift),
    .model_write         (model_write),
    .model_address       (model_address),
    .model_write_data    (model_write_data),
    .model_read_data     (model_read_data),
    .apply_pending       (apply_pending),
    .apply_done          (apply_done),
    .delay_now           (delay_now),
    .aligned             (aligned),
    .align_gained        (align_gained),
    .align_lost          (align_lost),
    .loss_cause          (loss_cause),
    .warm                (warm),
    .frame_length        (frame_length),
    .frame_ack           (frame_ack),
    .cycle               (cycle),
    .run_state           (run_state),
    .frame_ready         (frame_ready),
    .frame_done          (frame_done),
    .ring_overrun        (ring_overrun),
    .suspect_frame       (suspect_frame),
    .model_epoch         (model_epoch),
    .mark_cycle          (mark_cycle),
    .irq                 (irq)
  );

  // Tie off scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
