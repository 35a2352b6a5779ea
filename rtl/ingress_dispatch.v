// Classifier port in the north end cap with its skid buffer and the spine FIFO credits.
module ingress_dispatch (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        cls_valid,
  input  wire [62:0] cls_descriptor,    // beam, class, length, handle
  output reg         cls_ready,
  output reg  [63:0] cls_hold,
  input  wire [63:0] hold_flags,
  input  wire [7:0]  credit_return,
  output reg  [7:0]  dispatch_valid,    // one bit per partition
  output reg  [59:0] dispatch_entry
);

  // SKID BUFFER
  reg  [62:0] skid_entry [0:1];
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  skid_count;

  // SPINE FIFO CREDITS
  // One credit for each entry of a spine FIFO.
  localparam [2:0] SPINE_CREDITS = 3'd6;

  reg  [2:0]  spine_credit [0:7];

  wire        transfer        = cls_valid & cls_ready;
  wire [62:0] head            = skid_entry[read_pointer];
  wire [2:0]  head_partition  = head[62:60];
  wire        head_has_credit = spine_credit[head_partition] != 3'd0;
  wire        pop             = (skid_count != 2'd0) & head_has_credit;
  wire [1:0]  skid_count_next = skid_count + {1'b0, transfer} - {1'b0, pop};

  always @(posedge clk) begin
    if (transfer) begin
      skid_entry[write_pointer] <= cls_descriptor;
    end
  end

  // cls_ready looks only at the buffer's own count, so it leaves a flop.
  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      skid_count    <= 2'd0;
      cls_ready     <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ transfer;
      read_pointer  <= read_pointer ^ pop;
      skid_count    <= skid_count_next;
      cls_ready     <= skid_count_next != 2'd2;
    end
  end

  always @(posedge clk) begin
    for (int partition = 0; partition < 8; partition = partition + 1) begin
      if (!reset_n) begin
        spine_credit[partition] <= SPINE_CREDITS;
      end else begin
        spine_credit[partition] <= spine_credit[partition]
                                 - {2'd0, pop && head_partition == partition[2:0]}
                                 + {2'd0, credit_return[partition]};
      end
    end
  end

  // DISPATCH
  // The decode is gated by pop, so an unwritten skid entry never makes the
  // valid unknown after power-up.
  always @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 8'd0;
    end else begin
      dispatch_valid <= pop ? (8'd1 << head_partition) : 8'd0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      dispatch_entry <= head[59:0];
    end
  end

  // HOLD FLAGS
  always @(posedge clk) begin
    if (!reset_n) begin
      cls_hold <= {64{1'b1}};
    end else begin
      cls_hold <= hold_flags;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!transfer || skid_count != 2'd2);
      for (int partition = 0; partition < 8; partition = partition + 1) begin
        assert (spine_credit[partition] <= SPINE_CREDITS);
      end
    end
  end

endmodule
