// Three-stage multiplier from efficiency (8.8) and symbol rate (0.16) to capacity (8.12).
module capacity_multiplier (
  input  wire        clk,
  input  wire        first_enable,
  input  wire        second_enable,
  input  wire        third_enable,
  input  wire [15:0] efficiency,
  input  wire [15:0] rate,
  output reg  [19:0] capacity
);

  // NIBBLE PRODUCTS
  reg  [19:0] product_0;
  reg  [19:0] product_1;
  reg  [19:0] product_2;
  reg  [19:0] product_3;

  always @(posedge clk) begin
    if (first_enable) begin
      product_0 <= {4'd0, efficiency} * {16'd0, rate[3:0]};
      product_1 <= {4'd0, efficiency} * {16'd0, rate[7:4]};
      product_2 <= {4'd0, efficiency} * {16'd0, rate[11:8]};
      product_3 <= {4'd0, efficiency} * {16'd0, rate[15:12]};
    end
  end

  // BYTE PRODUCTS
  reg  [23:0] low_product;
  reg  [23:0] high_product;

  always @(posedge clk) begin
    if (second_enable) begin
      low_product  <= {4'd0, product_0} + {product_1, 4'd0};
      high_product <= {4'd0, product_2} + {product_3, 4'd0};
    end
  end

  // SUM AND TRUNCATION
  // The twelve low bits only carry into the capacity.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] product = {8'd0, low_product} + {high_product, 8'd0};
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (third_enable) begin
      capacity <= product[31:12];
    end
  end

endmodule
