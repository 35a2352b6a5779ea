// Spine stage beside one partition with its FIFO, enqueue sender and port flops.
module partition_port (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        reset_root_n,
  // ingress
  input  wire        fifo_write,
  input  wire [59:0] fifo_entry,
  output reg         spine_credit,
  output reg  [7:0]  hold,
  // configuration
  input  wire        cfg_valid,
  input  wire [5:0]  cfg_address,
  input  wire [19:0] cfg_data,
  input  wire        cfg_commit,
  input  wire        cfg_wake,
  output reg         cfg_ready,
  output wire        awake_seen,
  // egress
  input  wire        grant_valid,
  input  wire [1:0]  grant_gateway,
  output reg  [3:0]  ready,
  output reg         answer_valid,
  output reg  [1:0]  answer_gateway,
  output reg  [68:0] answer_word,      // beam, class, data, sequence
  // partition pins
  output reg         partition_rst_n,
  output wire        partition_wake,
  input  wire        partition_awake,
  output reg         partition_enq_valid,
  output reg  [2:0]  partition_enq_beam,
  output reg  [2:0]  partition_enq_class,
  output reg  [53:0] partition_enq_data,
  input  wire        partition_enq_credit,
  input  wire [7:0]  partition_hold_beam,
  output reg         partition_grant_valid,
  output reg  [1:0]  partition_grant_gw,
  input  wire [3:0]  partition_ready_gw,
  input  wire        partition_deq_valid,
  input  wire [1:0]  partition_deq_gw,
  input  wire [2:0]  partition_deq_beam,
  input  wire [2:0]  partition_deq_class,
  input  wire [53:0] partition_deq_data,
  input  wire [8:0]  partition_deq_seq,
  output reg         partition_cfg_valid,
  output reg  [5:0]  partition_cfg_addr,
  output reg  [19:0] partition_cfg_data,
  output reg         partition_cfg_commit
);

  // SPINE FIFO
  wire [59:0] fifo_head;
  wire        fifo_not_empty;
  wire        send;

  spine_fifo fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (fifo_write),
    .write_entry (fifo_entry),
    .read        (send),
    .head        (fifo_head),
    .not_empty   (fifo_not_empty)
  );

  // POWER
  wire send_allowed;

  wake_control power (
    .clk             (clk),
    .reset_n         (reset_n),
    .reason          (fifo_not_empty | cfg_wake),
    .partition_awake (partition_awake),
    .wake            (partition_wake),
    .awake_seen      (awake_seen),
    .send_allowed    (send_allowed)
  );

  // ENQUEUE SENDER
  // One credit for each entry of the partition's input FIFO.
  reg  [2:0] enqueue_credit;
  reg        enqueue_credit_seen;

  assign send = fifo_not_empty & (enqueue_credit != 3'd0) & send_allowed;

  always @(posedge clk) begin
    if (!reset_n) begin
      enqueue_credit      <= 3'd4;
      enqueue_credit_seen <= 1'b0;
      partition_enq_valid <= 1'b0;
      spine_credit        <= 1'b0;
    end else begin
      enqueue_credit      <= enqueue_credit - {2'd0, send} + {2'd0, enqueue_credit_seen};
      enqueue_credit_seen <= partition_enq_credit;
      partition_enq_valid <= send;
      spine_credit        <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      partition_enq_beam  <= fifo_head[59:57];
      partition_enq_class <= fifo_head[56:54];
      partition_enq_data  <= fifo_head[53:0];
    end
  end

  // CONFIGURATION AND GRANT PORTS
  always @(posedge clk) begin
    if (!reset_n) begin
      partition_cfg_valid   <= 1'b0;
      partition_cfg_commit  <= 1'b0;
      partition_grant_valid <= 1'b0;
      cfg_ready             <= 1'b0;
    end else begin
      partition_cfg_valid   <= cfg_valid;
      partition_cfg_commit  <= cfg_commit;
      partition_grant_valid <= grant_valid;
      cfg_ready             <= send_allowed;
    end
  end

  always @(posedge clk) begin
    if (cfg_valid) begin
      partition_cfg_addr <= cfg_address;
      partition_cfg_data <= cfg_data;
    end
  end

  always @(posedge clk) begin
    if (grant_valid) begin
      partition_grant_gw <= grant_gateway;
    end
  end

  always @(posedge clk) begin
    partition_rst_n <= reset_root_n;
  end

  // SAMPLED PARTITION OUTPUTS
  always @(posedge clk) begin
    if (!reset_n) begin
      hold         <= 8'hff;
      ready        <= 4'd0;
      answer_valid <= 1'b0;
    end else begin
      hold         <= partition_hold_beam;
      ready        <= partition_ready_gw;
      answer_valid <= partition_deq_valid;
    end
  end

  always @(posedge clk) begin
    if (partition_deq_valid) begin
      answer_gateway <= partition_deq_gw;
      answer_word    <= {partition_deq_beam, partition_deq_class, partition_deq_data, partition_deq_seq};
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!send || enqueue_credit != 3'd0);
      assert (!(send || cfg_valid || cfg_commit) || send_allowed);
      assert (!(cfg_valid && cfg_commit));
      assert (enqueue_credit <= 3'd4);
    end
  end

endmodule
