// Remap table, symbol-rate table and MODCOD of each beam, with shadow and active copies.
module shadow_tables (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        map_write,
  input  wire        rate_write,
  input  wire [5:0]  write_beam,
  input  wire [15:0] write_data,
  input  wire        modcod_write,
  input  wire [5:0]  modcod_beam,
  input  wire [5:0]  modcod_value,
  input  wire        copy_active,        // software commit
  input  wire [63:0] read_select,       // one-hot beam
  input  wire        read_active,
  output wire [1:0]  map_read,
  output wire [15:0] rate_read,
  output wire [5:0]  modcod_read
);

  reg [1:0]  map_shadow  [0:63];
  reg [1:0]  map_active  [0:63];
  reg [15:0] rate_shadow [0:63];
  reg [15:0] rate_active [0:63];
  reg [5:0]  modcod      [0:63];

  // SHADOW AND ACTIVE COPIES
  // Beam b starts on gateway b/16.
  always @(posedge clk) begin
    for (int beam = 0; beam < 64; beam = beam + 1) begin
      if (!reset_n) begin
        map_shadow[beam]  <= beam[5:4];
        map_active[beam]  <= beam[5:4];
        rate_shadow[beam] <= 16'd0;
        rate_active[beam] <= 16'd0;
      end else begin
        if (map_write && write_beam == beam[5:0]) begin
          map_shadow[beam] <= write_data[1:0];
        end
        if (rate_write && write_beam == beam[5:0]) begin
          rate_shadow[beam] <= write_data;
        end
        if (copy_active) begin
          map_active[beam]  <= map_shadow[beam];
          rate_active[beam] <= rate_shadow[beam];
        end
      end
    end
  end

  // MODCOD
  always @(posedge clk) begin
    for (int beam = 0; beam < 64; beam = beam + 1) begin
      if (!reset_n) begin
        modcod[beam] <= 6'd0;
      end else if (modcod_write && modcod_beam == beam[5:0]) begin
        modcod[beam] <= modcod_value;
      end
    end
  end

  // READ PORT
  reg [1:0]  map_read_value;
  reg [15:0] rate_read_value;
  reg [5:0]  modcod_read_value;

  always @* begin
    map_read_value    = 2'd0;
    rate_read_value   = 16'd0;
    modcod_read_value = 6'd0;
    for (int beam = 0; beam < 64; beam = beam + 1) begin
      if (read_select[beam]) begin
        map_read_value    = map_read_value | (read_active ? map_active[beam] : map_shadow[beam]);
        rate_read_value   = rate_read_value | (read_active ? rate_active[beam] : rate_shadow[beam]);
        modcod_read_value = modcod_read_value | modcod[beam];
      end
    end
  end

  assign map_read    = map_read_value;
  assign rate_read   = rate_read_value;
  assign modcod_read = modcod_read_value;

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(copy_active && (map_write || rate_write)));
    end
  end

endmodule
