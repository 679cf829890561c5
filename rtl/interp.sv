// Fractional-delay interpolator

module interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              word_valid,
  input  logic [15:0]       word,
  input  logic              word_odd,
  input  logic [1:0]        word_slide,
  input  logic [3:0]        access_phase,
  input  logic [8:0]        word_dither,
  input  logic [23:0]       word_mean,
  input  logic              word_probe,
  output logic signed [5:0] z_sample,
  output logic              z_probe,
  output logic [23:0]       z_mean
);

  localparam logic [1:0] SLIDE_HOLD = 2'd0;
  localparam logic [1:0] SLIDE_ONE  = 2'd1;

  // Lagrange weights by phase, from phase 15 down to phase 0
  localparam logic [79:0] NEWEST_WEIGHTS = {
    -5'sd1, -5'sd3, -5'sd4, -5'sd5, -5'sd6, -5'sd7, -5'sd8, -5'sd8,
    -5'sd8, -5'sd8, -5'sd8, -5'sd7, -5'sd6, -5'sd4, -5'sd2, 5'sd0
  };
  localparam logic [143:0] ZERO_WEIGHTS = {
    9'sd8, 9'sd17, 9'sd26, 9'sd35, 9'sd44, 9'sd54, 9'sd63, 9'sd72,
    9'sd81, 9'sd89, 9'sd98, 9'sd105, 9'sd112, 9'sd118, 9'sd123, 9'sd128
  };
  localparam logic [143:0] NEXT_WEIGHTS = {
    9'sd123, 9'sd118, 9'sd112, 9'sd105, 9'sd98, 9'sd89, 9'sd81, 9'sd72,
    9'sd63, 9'sd54, 9'sd44, 9'sd35, 9'sd26, 9'sd17, 9'sd8, 9'sd0
  };
  localparam logic [79:0] OLDEST_WEIGHTS = {
    -5'sd2, -5'sd4, -5'sd6, -5'sd7, -5'sd8, -5'sd8, -5'sd8, -5'sd8,
    -5'sd8, -5'sd7, -5'sd6, -5'sd5, -5'sd4, -5'sd3, -5'sd1, 5'sd0
  };

  logic [7:0]         previous_odd;
  logic [3:0][7:0]    window;
  logic [3:0][7:0]    window_next;
  logic [7:0]         sample_newest;
  logic [7:0]         sample_second;
  logic signed [4:0]  weight_newest;
  logic signed [8:0]  weight_zero;
  logic signed [8:0]  weight_next;
  logic signed [4:0]  weight_oldest;
  logic signed [12:0] product_newest;
  logic signed [16:0] product_zero;
  logic signed [16:0] product_next;
  logic signed [12:0] product_oldest;
  logic [8:0]         product_dither;
  logic               product_probe;
  logic [23:0]        product_mean;
  logic signed [17:0] total;
  logic signed [8:0]  quotient;

  // Pick the new samples from this word and the previous one
  assign sample_newest = word_odd ? word[15:8] : word[7:0];
  assign sample_second = word_odd ? word[7:0] : previous_odd;

  // Slide the window by zero, one or two samples
  assign window_next = word_slide == SLIDE_HOLD ? window
                     : word_slide == SLIDE_ONE  ? {window[2], window[1], window[0], sample_newest}
                     : {window[1], window[0], sample_second, sample_newest};

  // Look up the phase weights a cycle ahead of the multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_newest <= '0;
      weight_zero   <= '0;
      weight_next   <= '0;
      weight_oldest <= '0;
    end else begin
      weight_newest <= NEWEST_WEIGHTS[5 * access_phase +: 5];
      weight_zero   <= ZERO_WEIGHTS[9 * access_phase +: 9];
      weight_next   <= NEXT_WEIGHTS[9 * access_phase +: 9];
      weight_oldest <= OLDEST_WEIGHTS[5 * access_phase +: 5];
    end
  end

  // Multiply the taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_odd   <= '0;
      window         <= '0;
      product_newest <= '0;
      product_zero   <= '0;
      product_next   <= '0;
      product_oldest <= '0;
      product_dither <= '0;
      product_probe  <= 1'b0;
      product_mean   <= '0;
    end else begin
      if (word_valid) begin
        previous_odd <= word[15:8];
        window        <= window_next;
      end
      product_newest <= weight_newest * $signed(window_next[0]);
      product_zero   <= weight_zero * $signed(window_next[1]);
      product_next   <= weight_next * $signed(window_next[2]);
      product_oldest <= weight_oldest * $signed(window_next[3]);
      product_dither <= word_dither;
      product_probe  <= word_valid & word_probe;
      product_mean   <= word_mean;
    end
  end

  // Sum, round with dither and saturate
  assign total    = 18'(product_newest) + 18'(product_zero) + 18'(product_next) + 18'(product_oldest)
                  + $signed({9'd0, product_dither});
  assign quotient = 9'(total >>> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_sample <= '0;
      z_probe  <= 1'b0;
      z_mean   <= '0;
    end else begin
      if (quotient > 9'sd31) begin
        z_sample <= 6'sd31;
      end else if (quotient < -9'sd32) begin
        z_sample <= -6'sd32;
      end else begin
        z_sample <= quotient[5:0];
      end
      z_probe <= product_probe;
      z_mean  <= product_mean;
    end
  end

endmodule
