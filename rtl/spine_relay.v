// Register stage at mid-spine for ingress entries, spine credits and hold flags.
module spine_relay (
  input  wire        clk,
  input  wire        reset_n,
  input  wire [7:0]  dispatch_valid,
  input  wire [59:0] dispatch_entry,
  output reg  [7:0]  relay_valid,
  output reg  [59:0] relay_entry,
  input  wire [7:0]  credit_in,
  output reg  [7:0]  credit_out,
  input  wire [63:0] hold_in,
  output reg  [63:0] hold_out
);

  always @(posedge clk) begin
    if (!reset_n) begin
      relay_valid <= 8'd0;
      credit_out  <= 8'd0;
      hold_out    <= {64{1'b1}};
    end else begin
      relay_valid <= dispatch_valid;
      credit_out  <= credit_in;
      hold_out    <= hold_in;
    end
  end

  always @(posedge clk) begin
    if (dispatch_valid != 8'd0) begin
      relay_entry <= dispatch_entry;
    end
  end

endmodule
