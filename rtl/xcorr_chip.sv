// Chip top and pad ring

module xcorr_chip #(
  parameter int LAGS = 6
) (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       lane0_clk,
  input  wire [7:0] lane0_data,
  input  wire       lane0_marker,
  input  wire       lane1_clk,
  input  wire [7:0] lane1_data,
  input  wire       lane1_marker,
  input  wire       lane2_clk,
  input  wire [7:0] lane2_data,
  input  wire       lane2_marker,
  input  wire       lane3_clk,
  input  wire [7:0] lane3_data,
  input  wire       lane3_marker,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [2:0] scan_in,
  output wire [2:0] scan_out
);

  logic            core_clk_pad;
  logic            rst_n_pad;
  logic [3:0]      lane_clk_pad;
  logic [3:0][7:0] lane_data_pad;
  logic [3:0]      lane_marker_pad;
  logic            spi_sclk_pad;
  logic            spi_cs_n_pad;
  logic            spi_mosi_pad;
  logic            spi_miso_core;
  logic            irq_core;
  logic            scan_en_pad;
  logic            test_mode_pad;
  logic [2:0]      scan_in_pad;
  logic [2:0]      scan_out_core;

  // Core clock and reset
  pad_in u_pad_core_clk (
    .pad  (core_clk),
    .core (core_clk_pad)
  );

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_pad)
  );

  // Lane 0
  pad_in u_pad_lane0_clk (
    .pad  (lane0_clk),
    .core (lane_clk_pad[0])
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_lane0_data
    pad_in u_pad (
      .pad  (lane0_data[bit_index]),
      .core (lane_data_pad[0][bit_index])
    );
  end

  pad_in u_pad_lane0_marker (
    .pad  (lane0_marker),
    .core (lane_marker_pad[0])
  );

  // Lane 1
  pad_in u_pad_lane1_clk (
    .pad  (lane1_clk),
    .core (lane_clk_pad[1])
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_lane1_data
    pad_in u_pad (
      .pad  (lane1_data[bit_index]),
      .core (lane_data_pad[1][bit_index])
    );
  end

  pad_in u_pad_lane1_marker (
    .pad  (lane1_marker),
    .core (lane_marker_pad[1])
  );

  // Lane 2
  pad_in u_pad_lane2_clk (
    .pad  (lane2_clk),
    .core (lane_clk_pad[2])
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_lane2_data
    pad_in u_pad (
      .pad  (lane2_data[bit_index]),
      .core (lane_data_pad[2][bit_index])
    );
  end

  pad_in u_pad_lane2_marker (
    .pad  (lane2_marker),
    .core (lane_marker_pad[2])
  );

  // Lane 3
  pad_in u_pad_lane3_clk (
    .pad  (lane3_clk),
    .core (lane_clk_pad[3])
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_lane3_data
    pad_in u_pad (
      .pad  (lane3_data[bit_index]),
      .core (lane_data_pad[3][bit_index])
    );
  end

  pad_in u_pad_lane3_marker (
    .pad  (lane3_marker),
    .core (lane_marker_pad[3])
  );

  // Host interface
  pad_in u_pad_spi_sclk (
    .pad  (spi_sclk),
    .core (spi_sclk_pad)
  );

  pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_pad)
  );

  pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_pad)
  );

  // Drive spi_miso at all times, low while deselected
  // The tristate pads' delay tables end at 10 pF, below the board's load with
  // the pad's own pin, while the plain 16 mA pad's reach 15 pF.
  pad_out #(.STRONG(1'b1)) u_pad_spi_miso (
    .core (spi_miso_core),
    .pad  (spi_miso)
  );

  pad_out #(.STRONG(1'b1)) u_pad_irq (
    .core (irq_core),
    .pad  (irq)
  );

  // Test interface
  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_pad)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_pad)
  );

  for (genvar chain = 0; chain < 3; chain++) begin : g_scan
    pad_in u_pad_scan_in (
      .pad  (scan_in[chain]),
      .core (scan_in_pad[chain])
    );

    pad_out #(.STRONG(1'b0)) u_pad_scan_out (
      .core (scan_out_core[chain]),
      .pad  (scan_out[chain])
    );
  end

  // Supply pads
  // Keep these through synthesis, since they drive no signal.
  (* keep *) sg13g2_IOPadVdd u_supply_west_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_west_iovdd ();
  (* keep *) sg13g2_IOPadVss u_supply_west_vss ();
  (* keep *) sg13g2_IOPadIOVss u_supply_west_iovss ();
  (* keep *) sg13g2_IOPadVdd u_supply_north_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_north_iovdd ();
  (* keep *) sg13g2_IOPadVss u_supply_north_vss ();
  (* keep *) sg13g2_IOPadIOVss u_supply_north_iovss ();
  (* keep *) sg13g2_IOPadVdd u_supply_east_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_east_iovdd ();
  (* keep *) sg13g2_IOPadVss u_supply_east_vss ();
  (* keep *) sg13g2_IOPadIOVss u_supply_east_iovss ();
  (* keep *) sg13g2_IOPadVdd u_supply_south_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_south_iovdd ();
  (* keep *) sg13g2_IOPadVss u_supply_south_vss ();
  (* keep *) sg13g2_IOPadIOVss u_supply_south_iovss ();

  // Core
  xcorr_core #(
    .LAGS (LAGS)
  ) u_core (
    .core_clk    (core_clk_pad),
    .rst_n       (rst_n_pad),
    .test_mode   (test_mode_pad),
    .scan_en     (scan_en_pad),
    .scan_in     (scan_in_pad),
    .scan_out    (scan_out_core),
    .lane_clk    (lane_clk_pad),
    .lane_data   (lane_data_pad),
    .lane_marker (lane_marker_pad),
    .spi_sclk    (spi_sclk_pad),
    .spi_cs_n    (spi_cs_n_pad),
    .spi_mosi    (spi_mosi_pad),
    .spi_miso    (spi_miso_core),
    .irq         (irq_core)
  );

endmodule
