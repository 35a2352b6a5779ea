// Egress allocator in the south end cap that grants each gateway port one ready partition per cycle.
module egress_allocator (
  input  wire        clk,
  input  wire        reset_n,
  input  wire [31:0] partition_ready,  // four gateway bits per partition
  input  wire [3:0]  port_credit,      // the port has credit left
  input  wire        software_committed,
  output reg  [3:0]  port_grant_next,
  output reg  [3:0]  port_grant,
  output reg  [11:0] port_partition,   // three bits per port
  output reg  [7:0]  grant_valid,      // one bit per partition
  output reg  [15:0] grant_gateway     // two bits per partition
);

  reg  [31:0] ready_seen;
  reg         grants_enabled;
  reg  [31:0] partition_mask;          // rotation mask of each partition over the ports
  reg  [31:0] port_mask;               // rotation mask of each port over the partitions

  reg  [31:0] request;                 // port wanted by each partition, one-hot
  reg  [31:0] pick;                    // partition picked by each port, one-hot
  reg  [7:0]  granted_next;
  reg  [15:0] gateway_next;
  reg  [11:0] partition_next;

  reg  [3:0]  candidates;
  reg  [7:0]  port_requests;

  function [3:0] rotate_pick4(input [3:0] pool, input [3:0] mask);
    reg [3:0] preferred;
    reg [3:0] chosen_pool;
    begin
      preferred    = pool & mask;
      chosen_pool  = (preferred != 4'd0) ? preferred : pool;
      rotate_pick4 = chosen_pool & (~chosen_pool + 4'd1);
    end
  endfunction

  function [7:0] rotate_pick8(input [7:0] pool, input [7:0] mask);
    reg [7:0] preferred;
    reg [7:0] chosen_pool;
    begin
      preferred    = pool & mask;
      chosen_pool  = (preferred != 8'd0) ? preferred : pool;
      rotate_pick8 = chosen_pool & (~chosen_pool + 8'd1);
    end
  endfunction

  // PARTITION CHOICE
  // Each partition asks for one port, so two ports never pick the same
  // partition and the port choices run in parallel. Until the first software
  // commit after a core reset the partitions' active maps are their reset
  // maps, so nothing is granted before that commit has reached them.
  always @* begin
    for (int partition = 0; partition < 8; partition = partition + 1) begin
      candidates = ready_seen[partition*4 +: 4] & port_credit & {4{~grant_valid[partition] & grants_enabled}};
      request[partition*4 +: 4] = rotate_pick4(candidates, partition_mask[partition*4 +: 4]);
    end
  end

  // PORT CHOICE
  always @* begin
    granted_next   = 8'd0;
    gateway_next   = 16'd0;
    partition_next = 12'd0;
    for (int port = 0; port < 4; port = port + 1) begin
      for (int partition = 0; partition < 8; partition = partition + 1) begin
        port_requests[partition] = request[partition*4 + port];
      end
      pick[port*8 +: 8] = rotate_pick8(port_requests, port_mask[port*8 +: 8]);
      port_grant_next[port] = port_requests != 8'd0;
      for (int partition = 0; partition < 8; partition = partition + 1) begin
        if (pick[port*8 + partition]) begin
          granted_next[partition]          = 1'b1;
          gateway_next[partition*2 +: 2]   = port[1:0];
          partition_next[port*3 +: 3]      = partition[2:0];
        end
      end
    end
  end

  // GRANT REGISTERS
  always @(posedge clk) begin
    if (!reset_n) begin
      ready_seen     <= 32'd0;
      grants_enabled <= 1'b0;
      grant_valid    <= 8'd0;
      port_grant     <= 4'd0;
      partition_mask <= 32'd0;
      port_mask      <= 32'd0;
    end else begin
      ready_seen     <= partition_ready;
      grants_enabled <= software_committed;
      grant_valid    <= granted_next;
      port_grant     <= port_grant_next;
      for (int partition = 0; partition < 8; partition = partition + 1) begin
        if (granted_next[partition]) begin
          partition_mask[partition*4 +: 4] <= ~((request[partition*4 +: 4] << 1) - 4'd1);
        end
      end
      for (int port = 0; port < 4; port = port + 1) begin
        if (port_grant_next[port]) begin
          port_mask[port*8 +: 8] <= ~((pick[port*8 +: 8] << 1) - 8'd1);
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int partition = 0; partition < 8; partition = partition + 1) begin
      if (granted_next[partition]) begin
        grant_gateway[partition*2 +: 2] <= gateway_next[partition*2 +: 2];
      end
    end
    for (int port = 0; port < 4; port = port + 1) begin
      if (port_grant_next[port]) begin
        port_partition[port*3 +: 3] <= partition_next[port*3 +: 3];
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert ((granted_next & grant_valid) == 8'd0);
      for (int port = 0; port < 4; port = port + 1) begin
        assert (!port_grant_next[port] || port_credit[port]);
      end
    end
  end

endmodule
