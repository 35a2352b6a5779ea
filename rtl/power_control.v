// Wake controller for the partition clock gate, on the ungated clock.
module power_control (
  input  wire clk,
  input  wire reset,
  input  wire wake,
  input  wire quiet,
  output reg  gate_enable
);

  // The gate closes after 17 consecutive cycles with wake low and the partition quiet.
  localparam [4:0] QUIET_LAST = 5'd16;

  reg [4:0] quiet_count;

  always @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b1;
      quiet_count <= 5'd0;
    end else if (wake) begin
      gate_enable <= 1'b1;
      quiet_count <= 5'd0;
    end else if (!quiet) begin
      quiet_count <= 5'd0;
    end else if (quiet_count == QUIET_LAST) begin
      gate_enable <= 1'b0;
    end else begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

endmodule
