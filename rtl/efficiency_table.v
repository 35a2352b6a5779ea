// MODCOD efficiency table in bytes per symbol, 8.8 fixed point.
module efficiency_table (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        write,
  input  wire [5:0]  write_modcod,
  input  wire [15:0] write_data,
  input  wire [5:0]  read_modcod,
  output wire [15:0] read_data
);

  reg [15:0] efficiency [0:63];

  always @(posedge clk) begin
    for (int modcod = 0; modcod < 64; modcod = modcod + 1) begin
      if (!reset_n) begin
        efficiency[modcod] <= 16'd0;
      end else if (write && write_modcod == modcod[5:0]) begin
        efficiency[modcod] <= write_data;
      end
    end
  end

  assign read_data = efficiency[read_modcod];

endmodule
