// Reset synchronizer that asserts asynchronously and releases on the second clock edge.
module reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  output wire reset_out_n
);

  reg first_stage_n;
  reg second_stage_n;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n  <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n  <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  assign reset_out_n = second_stage_n;

endmodule
