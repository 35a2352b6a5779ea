// Rate shaper of one beam, a credit difference held between a burst floor and the last charge.
module beam_shaper (
  input  wire        clk,
  input  wire        reset,
  input  wire        tick,
  input  wire [19:0] capacity,
  input  wire [16:0] burst_floor,
  input  wire        charge_valid,
  input  wire [13:0] charge_length,
  output reg         eligible,
  output reg         settled
);

  // Bytes with 12 fraction bits. The difference stays within -65535 and +16383 bytes, so 29 bits hold it.
  reg  [28:0] difference;

  wire [29:0] difference_wide = {difference[28], difference};
  wire [29:0] capacity_wide   = {10'd0, capacity};
  wire [28:0] floor_value     = {burst_floor, 12'd0};
  wire [28:0] decreased       = difference - {9'd0, capacity};

  // Only the sign of the margin is used, so it is formed beside the decrease and not after it.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] margin          = difference_wide - capacity_wide - {floor_value[28], floor_value};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        clamp           = margin[29];

  // TICK AND CHARGE
  always @(posedge clk) begin
    if (reset) begin
      difference <= 29'h1F000000;  // floor of the reset burst allowance, -4096 bytes
      settled    <= 1'b1;
    end else if (tick) begin
      difference <= clamp ? floor_value : decreased;
      settled    <= clamp ? (difference == floor_value) : (capacity == 20'd0);
    end else if (charge_valid) begin
      difference <= difference + {3'd0, charge_length, 12'd0};
      settled    <= 1'b0;
    end
  end

  // The beam may be chosen while the difference is at most zero. The flag trails the difference by one cycle,
  // which the lock of a served beam covers.
  always @(posedge clk) begin
    if (reset)
      eligible <= 1'b1;
    else
      eligible <= difference[28] | (difference == 29'd0);
  end

endmodule
