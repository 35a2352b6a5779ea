// Grant decision, choosing a beam of the granted gateway in rotation from the last beam served.
module grant_arbiter (
  input  wire             clk,
  input  wire             reset,
  input  wire             grant_valid,
  input  wire [1:0]       grant_gw,
  input  wire [7:0][1:0]  gateway,
  input  wire [7:0]       available,
  input  wire [7:0][2:0]  candidate_class,
  input  wire [7:0][31:0] candidate_tag,
  output reg              decision_valid,
  output reg  [2:0]       decision_beam,
  output reg  [2:0]       decision_class,
  output reg  [1:0]       decision_gw,
  output reg  [31:0]      decision_tag
);

  reg  [2:0]  last_beam;
  reg  [7:0]  request;
  reg  [7:0]  after_last;
  reg  [2:0]  chosen;
  reg  [2:0]  class_choice;
  reg  [31:0] tag_choice;

  integer b;
  integer k;

  // ROTATING PRIORITY
  always @* begin
    for (b = 0; b < 8; b = b + 1) begin
      request[b]    = grant_valid & available[b] & (gateway[b] == grant_gw);
      after_last[b] = request[b] & (b > last_beam);
    end
  end

  wire [7:0] first_after = after_last & (~after_last + 8'd1);
  wire [7:0] first_any   = request & (~request + 8'd1);
  wire [7:0] winner      = (after_last != 8'd0) ? first_after : first_any;

  always @* begin
    chosen       = 3'd0;
    class_choice = 3'd0;
    tag_choice   = 32'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (winner[k]) begin
        chosen       = chosen | k[2:0];
        class_choice = class_choice | candidate_class[k];
        tag_choice   = tag_choice | candidate_tag[k];
      end
    end
  end

  // DECISION REGISTER
  always @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      last_beam      <= 3'd7;
    end else begin
      decision_valid <= request != 8'd0;
      if (request != 8'd0)
        last_beam <= chosen;
    end
  end

  always @(posedge clk) begin
    decision_beam  <= chosen;
    decision_class <= class_choice;
    decision_gw    <= grant_gw;
    decision_tag   <= tag_choice;
  end

endmodule
