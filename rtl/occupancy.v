// Descriptor count of each local beam and the hold flags sent to the classifier.
module occupancy (
  input  wire        clk,
  input  wire        reset,
  input  wire        arrive_valid,
  input  wire [2:0]  arrive_beam,
  input  wire        depart_valid,
  input  wire [2:0]  depart_beam,
  input  wire [10:0] occupancy_cap,
  input  wire [10:0] free_count,
  output reg  [7:0]  hold_beam
);

  // The margin covers every descriptor that can be on its way when a flag rises.
  localparam [11:0] MARGIN = 12'd32;

  reg  [10:0] count [0:7];

  wire        pool_low;

  assign pool_low = free_count <= MARGIN[10:0];

  // COUNTS AND FLAGS
  genvar beam;
  generate
    for (beam = 0; beam < 8; beam = beam + 1) begin : flag
      wire arrive;
      wire depart;

      assign arrive = arrive_valid && arrive_beam == beam;
      assign depart = depart_valid && depart_beam == beam;

      always @(posedge clk) begin
        if (reset) begin
          count[beam]     <= 11'd0;
          hold_beam[beam] <= 1'b1;
        end else begin
          count[beam]     <= count[beam] + {10'd0, arrive} - {10'd0, depart};
          hold_beam[beam] <= pool_low || {1'b0, count[beam]} + MARGIN >= {1'b0, occupancy_cap};
        end
      end
    end
  endgenerate

endmodule
