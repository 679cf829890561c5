// Baseline subtraction

module baseline #(
  parameter logic [31:0] SEED = 32'h2F6B1C35
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               aligned,
  input  logic               step_valid,
  input  logic [3:0]         following_shift,
  input  logic [7:0]         sample,
  output logic signed [7:0]  centered,
  output logic [8:0]         dither,
  output logic [23:0]        mean
);

  localparam logic [31:0] FEEDBACK = 32'h80200003;

  logic [31:0]        lfsr;
  logic [3:0]         step_shift;
  logic [31:0]        lfsr_next;
  logic signed [25:0] rounded;
  logic signed [9:0]  quotient;
  logic [24:0]        scaled_sample;
  logic signed [24:0] mean_inverted;
  logic signed [24:0] mean_shifted;
  logic [23:0]        fraction_mask;
  logic               fraction_zero;
  logic [23:0]        mean_next;

  // Advance the dither generator
  assign lfsr_next = (lfsr >> 1) ^ (lfsr[0] ? FEEDBACK : 32'd0);
  assign dither    = lfsr[31:23];

  // Subtract the mean with dither
  // The sample has 16 zero fraction bits, so the dither goes in by concatenation.
  assign rounded  = $signed({2'b00, sample, lfsr[15:0]}) - $signed({2'b00, mean});
  assign quotient = 10'(rounded >>> 16);

  always_comb begin
    if (quotient > 10'sd127) begin
      centered = 8'sd127;
    end else if (quotient < -10'sd128) begin
      centered = -8'sd128;
    end else begin
      centered = quotient[7:0];
    end
  end

  // Update the running mean in one carry-save add
  // The sample term is a multiple of 2**shift, so the floor of the shifted
  // difference splits into the shifted sample plus the floor of -mean, which
  // is the shifted inverse plus one when the shifted-out bits are zero.
  assign scaled_sample = {1'b0, sample, 16'd0} >> step_shift;
  assign mean_inverted = ~$signed({1'b0, mean});
  assign mean_shifted  = mean_inverted >>> step_shift;
  assign fraction_mask = ~(24'hFFFFFF << step_shift);
  assign fraction_zero = (mean & fraction_mask) == 24'd0;
  assign mean_next     = 24'({1'b0, scaled_sample} + 26'(mean_shifted) + {2'b00, mean} + {25'd0, fraction_zero});

  // Restart the dither, the mean and the shift while not aligned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr       <= SEED;
      mean       <= '0;
      step_shift <= '0;
    end else if (!aligned) begin
      lfsr       <= SEED;
      mean       <= '0;
      step_shift <= '0;
    end else if (step_valid) begin
      lfsr       <= lfsr_next;
      mean       <= mean_next;
      step_shift <= following_shift;
    end
  end

endmodule
