// Sample delay line

module delay_line (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              step_valid,
  input  logic              step_marker,
  input  logic signed [7:0] sample,
  input  logic [8:0]        dither,
  input  logic [23:0]       mean,
  input  logic [9:0]        delay_integer,
  input  logic [3:0]        delay_phase,
  output logic              word_valid,
  output logic [15:0]       word,
  output logic              word_odd,
  output logic [1:0]        word_slide,
  output logic [3:0]        access_phase,
  output logic [8:0]        word_dither,
  output logic [23:0]       word_mean,
  output logic              word_probe
);

  localparam logic [1:0] SLIDE_HOLD = 2'd0;
  localparam logic [1:0] SLIDE_ONE  = 2'd1;
  localparam logic [1:0] SLIDE_TWO  = 2'd2;

  logic [10:0] next_position;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [7:0]  write_even;
  logic [7:0]  write_odd;
  logic        base_valid;
  logic        base_marker;
  logic [10:0] base_position;
  logic [8:0]  base_dither;
  logic [10:0] newest;
  logic [9:0]  newest_previous;
  logic [9:0]  slide_distance;
  logic [1:0]  slide;
  logic [10:0] mark_position;
  logic        mark_armed;
  logic signed [10:0] mark_distance;
  logic        probe;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        read_valid;
  logic        read_odd;
  logic [1:0]  read_slide;
  logic [3:0]  read_phase;
  logic [8:0]  read_dither;
  logic [23:0] read_mean;
  logic        read_probe;
  logic        access_valid;
  logic        access_odd;
  logic [1:0]  access_slide;
  logic [8:0]  access_dither;
  logic [23:0] access_mean;
  logic        access_probe;
  logic [15:0] read_data;

  // Pair samples into words
  // The pairing registers are the baseline register and feed the SRAM
  // directly, so a word is written in the cycle after its odd sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= '0;
      write_enable  <= 1'b0;
      write_address <= '0;
      write_even    <= '0;
      write_odd     <= '0;
      base_valid    <= 1'b0;
      base_marker   <= 1'b0;
      base_position <= '0;
      base_dither   <= '0;
    end else begin
      write_enable <= step_valid & next_position[0];
      write_odd    <= sample;
      base_valid   <= step_valid;
      base_marker  <= step_valid & step_marker;
      base_dither  <= dither;
      if (step_valid) begin
        next_position <= next_position + 11'd1;
        base_position <= next_position;
        if (next_position[0]) begin
          write_address <= next_position[9:1];
        end else begin
          write_even <= sample;
        end
      end
    end
  end

  // Find the newest tap and the window slide
  assign newest         = base_position - 11'd1 - {1'b0, delay_integer};
  assign slide_distance = newest[9:0] - newest_previous;

  always_comb begin
    if (slide_distance == 10'd0) begin
      slide = SLIDE_HOLD;
    end else if (slide_distance == 10'd1) begin
      slide = SLIDE_ONE;
    end else begin
      slide = SLIDE_TWO;
    end
  end

  // Flag the step whose zero-phase tap reaches the marker sample
  // Positions carry one bit above the ring, since the tap starts up to 1,017
  // samples behind the marker.
  assign mark_distance = $signed(newest - 11'd1 - mark_position);
  assign probe         = base_valid & ~base_marker & mark_armed & (mark_distance >= 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_position <= '0;
      mark_armed    <= 1'b0;
    end else if (base_marker) begin
      mark_position <= base_position;
      mark_armed    <= 1'b1;
    end else if (probe) begin
      mark_armed <= 1'b0;
    end
  end

  // Register the read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_previous <= '0;
      read_enable     <= 1'b0;
      read_address    <= '0;
      read_valid      <= 1'b0;
      read_odd        <= 1'b0;
      read_slide      <= SLIDE_HOLD;
      read_phase      <= '0;
      read_dither     <= '0;
      read_mean       <= '0;
      read_probe      <= 1'b0;
    end else begin
      if (base_valid) begin
        newest_previous <= newest[9:0];
      end
      read_enable  <= base_valid;
      read_address <= newest[9:1];
      read_valid   <= base_valid;
      read_odd     <= newest[0];
      read_slide   <= slide;
      read_phase   <= delay_phase;
      read_dither  <= base_dither;
      read_mean    <= mean;
      read_probe   <= probe;
    end
  end

  sram_2p_512x16 u_memory (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_odd, write_even}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Carry the step past the SRAM access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_odd    <= 1'b0;
      access_slide  <= SLIDE_HOLD;
      access_phase  <= '0;
      access_dither <= '0;
      access_mean   <= '0;
      access_probe  <= 1'b0;
      word_valid    <= 1'b0;
      word_odd      <= 1'b0;
      word_slide    <= SLIDE_HOLD;
      word_dither   <= '0;
      word_mean     <= '0;
      word_probe    <= 1'b0;
    end else begin
      access_valid  <= read_valid;
      access_odd    <= read_odd;
      access_slide  <= read_slide;
      access_phase  <= read_phase;
      access_dither <= read_dither;
      access_mean   <= read_mean;
      access_probe  <= read_probe;
      word_valid    <= access_valid;
      word_odd      <= access_odd;
      word_slide    <= access_slide;
      word_dither   <= access_dither;
      word_mean     <= access_mean;
      word_probe    <= access_probe;
    end
  end

  // Register the SRAM output with no logic in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= read_data;
    end
  end

  // Check the port separation
  no_read_of_written_word: assert property (
    @(posedge clk) disable iff (!rst_n)
    write_enable && read_enable |-> write_address != read_address
  );

endmodule
