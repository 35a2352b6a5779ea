// Shadow and active configuration registers of the partition.
module config_registers #(
  parameter NUM_CLASSES = 8
) (
  input  wire                         clk,
  input  wire                         reset,
  input  wire                         write_valid,
  input  wire [5:0]                   write_address,
  input  wire [19:0]                  write_data,
  input  wire                         commit,
  output reg  [7:0][19:0]             capacity,
  output reg  [7:0][1:0]              gateway,
  output reg  [NUM_CLASSES-1:0][15:0] inverse_weight,
  output reg  [10:0]                  occupancy_cap,
  output reg  [16:0]                  burst_floor
);

  localparam [5:0] CAP_ADDRESS   = 6'd24;
  localparam [5:0] BURST_ADDRESS = 6'd25;

  reg [7:0][19:0]             shadow_capacity;
  reg [7:0][1:0]              shadow_gateway;
  reg [NUM_CLASSES-1:0][15:0] shadow_weight;
  reg [10:0]                  shadow_cap;
  reg [15:0]                  shadow_burst;

  // SHADOW REGISTERS
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : beam
      localparam [5:0] CAPACITY_ADDRESS = 6'd0 + index;
      localparam [5:0] GATEWAY_ADDRESS  = 6'd8 + index;

      always @(posedge clk) begin
        if (reset)
          shadow_capacity[index] <= 20'd0;
        else if (write_valid && write_address == CAPACITY_ADDRESS)
          shadow_capacity[index] <= write_data;
      end

      always @(posedge clk) begin
        if (reset)
          shadow_gateway[index] <= 2'd0;
        else if (write_valid && write_address == GATEWAY_ADDRESS)
          shadow_gateway[index] <= write_data[1:0];
      end
    end

    for (index = 0; index < NUM_CLASSES; index = index + 1) begin : class_weight
      localparam [5:0] WEIGHT_ADDRESS = 6'd16 + index;

      always @(posedge clk) begin
        if (reset)
          shadow_weight[index] <= 16'd256;
        else if (write_valid && write_address == WEIGHT_ADDRESS)
          shadow_weight[index] <= write_data[15:0];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      shadow_cap <= 11'd128;
    else if (write_valid && write_address == CAP_ADDRESS)
      shadow_cap <= write_data[10:0];
  end

  always @(posedge clk) begin
    if (reset)
      shadow_burst <= 16'd4096;
    else if (write_valid && write_address == BURST_ADDRESS)
      shadow_burst <= write_data[15:0];
  end

  // ACTIVE REGISTERS
  // The burst allowance is kept negated, as the floor that the shapers compare with.
  always @(posedge clk) begin
    if (reset) begin
      capacity       <= '0;
      gateway        <= '0;
      inverse_weight <= {NUM_CLASSES{16'd256}};
      occupancy_cap  <= 11'd128;
      burst_floor    <= 17'h1F000;
    end else if (commit) begin
      capacity       <= shadow_capacity;
      gateway        <= shadow_gateway;
      inverse_weight <= shadow_weight;
      occupancy_cap  <= shadow_cap;
      burst_floor    <= ~{1'b0, shadow_burst} + 17'd1;
    end
  end

endmodule
