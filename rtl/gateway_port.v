// Gateway port with its credit counter, the answer select and the output flops.
module gateway_port (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         grant_issue,        // the allocator grants this port now
  input  wire         grant_valid,        // the grant register
  input  wire [2:0]   grant_partition,
  input  wire         credit_in,          // gwN_credit
  input  wire         credit_add,
  input  wire [7:0]   credit_add_value,   // held until the next credit write
  input  wire [7:0]   answer_valid,
  input  wire [551:0] answer_word,        // 69 bits per partition
  output wire         credit_available,
  output reg  [7:0]   credit_count,
  output wire [7:0]   slot_select,
  output reg          gw_valid,
  output reg  [71:0]  gw_data
);

  // ANSWER SLOT
  // A grant registered in cycle a is answered at the pair stage in cycle a+7.
  reg  [7:1] delay_valid;
  reg  [2:0] delay_partition [1:7];
  reg        slot_expected;              // the slot now at the port flops
  reg  [68:0] selected_answer;

  always @(posedge clk) begin
    if (!reset_n) begin
      delay_valid   <= 7'd0;
      slot_expected <= 1'b0;
    end else begin
      delay_valid   <= {delay_valid[6:1], grant_valid};
      slot_expected <= delay_valid[7];
    end
  end

  always @(posedge clk) begin
    if (grant_valid) begin
      delay_partition[1] <= grant_partition;
    end
    for (int stage = 2; stage <= 7; stage = stage + 1) begin
      if (delay_valid[stage-1]) begin
        delay_partition[stage] <= delay_partition[stage-1];
      end
    end
  end

  // The select is gated by its valid bit, so an unwritten stage never makes
  // it unknown after power-up.
  assign slot_select = delay_valid[7] ? (8'd1 << delay_partition[7]) : 8'd0;

  always @* begin
    selected_answer = 69'd0;
    for (int partition = 0; partition < 8; partition = partition + 1) begin
      selected_answer = selected_answer | (answer_word[partition*69 +: 69] & {69{slot_select[partition]}});
    end
  end

  // PORT FLOPS
  always @(posedge clk) begin
    if (!reset_n) begin
      gw_valid <= 1'b0;
    end else begin
      gw_valid <= (slot_select & answer_valid) != 8'd0;
    end
  end

  always @(posedge clk) begin
    if (delay_valid[7]) begin
      gw_data <= {delay_partition[7], selected_answer};
    end
  end

  // CREDIT COUNTER
  // Credit is taken at the grant. Returned credit is summed one cycle ahead,
  // so the count sees it two cycles after the pulse or the empty slot, and
  // the late grant only picks one of two sums.
  // The gateway is not reset with the core and still frees the entries that
  // it held. Its pulses are ignored until software's first credit write, so
  // that write is the whole count of free entries.
  reg        credit_loaded;
  reg        credit_pulse;
  reg        add_pending;
  reg  [8:0] credit_increase;
  reg  [9:0] credit_increase_taken;      // increase less one, two's complement

  wire       empty_return     = slot_expected & ~gw_valid;
  wire [8:0] increase_next    = (add_pending ? {1'b0, credit_add_value} : 9'd0) + {8'd0, credit_pulse} + {8'd0, empty_return};
  wire [9:0] credit_sum       = {2'd0, credit_count} + {1'b0, credit_increase};
  wire [9:0] credit_sum_taken = {2'd0, credit_count} + credit_increase_taken;
  wire [7:0] credit_kept      = (credit_sum > 10'd255) ? 8'd255 : credit_sum[7:0];
  wire [7:0] credit_taken     = (credit_sum_taken > 10'd255) ? 8'd255 : credit_sum_taken[7:0];

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_loaded         <= 1'b0;
      credit_pulse          <= 1'b0;
      add_pending           <= 1'b0;
      credit_increase       <= 9'd0;
      credit_increase_taken <= 10'h3ff;
      credit_count          <= 8'd0;
    end else begin
      credit_loaded         <= credit_loaded | credit_add;
      credit_pulse          <= credit_in & credit_loaded;
      add_pending           <= credit_add;
      credit_increase       <= increase_next;
      credit_increase_taken <= {1'b0, increase_next} - 10'd1;
      credit_count          <= grant_issue ? credit_taken : credit_kept;
    end
  end

  assign credit_available = credit_count != 8'd0;

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!grant_issue || credit_available);
    end
  end

endmodule
