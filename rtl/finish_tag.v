// Finish-tag pipeline from the decision to the tag write, with the length charge for the shaper.
module finish_tag #(
  parameter NUM_CLASSES = 8
) (
  input  wire                         clk,
  input  wire                         reset,
  input  wire                         tick,
  input  wire                         decision_valid,
  input  wire [2:0]                   decision_beam,
  input  wire [2:0]                   decision_class,
  input  wire [31:0]                  decision_tag,
  input  wire [13:0]                  service_length,
  input  wire [NUM_CLASSES-1:0][15:0] inverse_weight,
  output reg                          departure_valid,
  output reg  [2:0]                   departure_beam,
  output reg  [2:0]                   departure_class,
  output wire                         charge_valid,
  output wire [2:0]                   charge_beam,
  output wire [13:0]                  charge_length,
  output reg                          tag_write_valid,
  output reg  [2:0]                   tag_write_beam,
  output reg  [2:0]                   tag_write_class,
  output wire [31:0]                  tag_write_value,
  output wire                         busy
);

  reg         issue_valid;
  reg  [2:0]  issue_beam;
  reg  [2:0]  issue_class;
  reg  [31:0] issue_tag;
  reg  [31:0] departure_tag;
  reg         length_valid;
  reg  [2:0]  length_beam;
  reg  [2:0]  length_class;
  reg  [31:0] length_tag;
  reg  [13:0] length_value;
  reg  [15:0] length_weight;
  reg  [20:0] product_low;
  reg  [20:0] product_middle;
  reg  [19:0] product_high;
  reg  [31:0] start_tag;
  reg         held_valid;
  reg  [2:0]  held_beam;
  reg  [13:0] held_length;

  wire [7:0][15:0] weight_wide;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : pad
      if (slot < NUM_CLASSES) begin : used
        assign weight_wide[slot] = inverse_weight[slot];
      end else begin : unused
        assign weight_wide[slot] = 16'd0;
      end
    end
  endgenerate

  // VALID BITS
  always @(posedge clk) begin
    if (reset) begin
      issue_valid     <= 1'b0;
      departure_valid <= 1'b0;
      length_valid    <= 1'b0;
      tag_write_valid <= 1'b0;
      held_valid      <= 1'b0;
    end else begin
      issue_valid     <= decision_valid;
      departure_valid <= issue_valid;
      length_valid    <= departure_valid;
      tag_write_valid <= length_valid;
      held_valid      <= tick & length_valid;
    end
  end

  // DECISION TO BANK DATA
  always @(posedge clk) begin
    issue_beam      <= decision_beam;
    issue_class     <= decision_class;
    issue_tag       <= decision_tag;
    departure_beam  <= issue_beam;
    departure_class <= issue_class;
    departure_tag   <= issue_tag;
  end

  // LENGTH AND WEIGHT
  // The bank data arrives late in its cycle, so the length is registered before the multiply.
  always @(posedge clk) begin
    length_beam   <= departure_beam;
    length_class  <= departure_class;
    length_tag    <= departure_tag;
    length_value  <= service_length;
    length_weight <= weight_wide[departure_class];
  end

  // MULTIPLY
  // The 14-bit length is cut into pieces of 5, 5 and 4 bits, so each product fits one stage.
  always @(posedge clk) begin
    tag_write_beam  <= length_beam;
    tag_write_class <= length_class;
    start_tag       <= length_tag;
    product_low     <= length_value[4:0] * length_weight;
    product_middle  <= length_value[9:5] * length_weight;
    product_high    <= length_value[13:10] * length_weight;
  end

  // FINISH TAG
  assign tag_write_value = start_tag + {11'd0, product_low} + {6'd0, product_middle, 5'd0} + {2'd0, product_high, 10'd0};

  // SHAPER CHARGE
  // A charge that meets a tick waits one cycle, since the shaper applies them in alternate cycles.
  always @(posedge clk) begin
    if (tick) begin
      held_beam   <= length_beam;
      held_length <= length_value;
    end
  end

  assign charge_valid  = ~tick & (held_valid | length_valid);
  assign charge_beam   = held_valid ? held_beam : length_beam;
  assign charge_length = held_valid ? held_length : length_value;

  assign busy = decision_valid | issue_valid | departure_valid | length_valid | tag_write_valid | held_valid;

endmodule
