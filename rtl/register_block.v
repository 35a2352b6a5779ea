// Core-side register block that serves each APB access in the clk domain.
module register_block (
  input  wire         clk,
  input  wire         reset_n,
  // APB crossing
  input  wire         request,
  input  wire [11:2]  request_address,
  input  wire [15:0]  request_write_data,
  input  wire         request_write,
  output reg          acknowledge,
  output reg          response_error,
  output reg  [31:0]  response_read_data,
  // commit
  input  wire         commit_pending,
  input  wire         load_in_progress,
  input  wire         acm_waiting,
  input  wire [15:0]  software_commits,
  input  wire [15:0]  capacity_commits,
  input  wire [7:0]   awake_seen,
  output wire         commit_request,
  // tables
  output wire         map_write,
  output wire         rate_write,
  output wire         efficiency_write,
  output wire [5:0]   table_write_index,
  output wire [15:0]  table_write_data,
  // reads through the configuration pipeline
  input  wire         commit_issue,
  output wire         read_request,
  output reg  [1:0]   read_select,
  output wire         read_active,
  output wire [5:0]   read_index,
  input  wire         read_done,
  input  wire [15:0]  read_value,
  // small shadow registers
  output reg  [10:0]  occupancy_cap,
  output reg  [15:0]  burst_allowance,
  output reg  [127:0] inverse_weight,
  // gateway credits
  output reg  [3:0]   credit_add,
  output reg  [7:0]   credit_add_value,
  input  wire [31:0]  credit_count
);

  localparam [3:0]  NUM_CLASSES = 4'd7;
  localparam [31:0] ID_VALUE    = {16'h5253, 12'd0, NUM_CLASSES};

  localparam [3:0] REGION_REGISTERS   = 4'd0;
  localparam [3:0] REGION_MAP         = 4'd1;
  localparam [3:0] REGION_MAP_ACTIVE  = 4'd2;
  localparam [3:0] REGION_RATE        = 4'd3;
  localparam [3:0] REGION_RATE_ACTIVE = 4'd4;
  localparam [3:0] REGION_EFFICIENCY  = 4'd5;
  localparam [3:0] REGION_MODCOD      = 4'd6;

  localparam [1:0] STATE_IDLE       = 2'd0;
  localparam [1:0] STATE_READ_ISSUE = 2'd1;
  localparam [1:0] STATE_READ_WAIT  = 2'd2;
  localparam [1:0] STATE_ACCESS     = 2'd3;

  wire request_seen;

  sync_2ff request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // CAPTURED REQUEST
  // The request fields are copied once the synchronized request is seen, when
  // the handshake holds them stable, and every decode reads the copy. Beside
  // the synchronizer, only these flops then sample the pclk domain.
  reg  [1:0]  state;
  reg  [11:2] access_address;
  reg  [15:0] access_write_data;
  reg         access_write;

  wire capture = request_seen & ~acknowledge & (state == STATE_IDLE);

  always @(posedge clk) begin
    if (!reset_n) begin
      access_address    <= 10'd0;
      access_write_data <= 16'd0;
      access_write      <= 1'b0;
    end else if (capture) begin
      access_address    <= request_address;
      access_write_data <= request_write_data;
      access_write      <= request_write;
    end
  end

  // DECODE
  wire [3:0] region = access_address[11:8];
  wire [5:0] word   = access_address[7:2];

  wire in_registers   = region == REGION_REGISTERS;
  wire is_id          = in_registers & (word == 6'd0);
  wire is_ctrl        = in_registers & (word == 6'd1);
  wire is_status      = in_registers & (word == 6'd2);
  wire is_count       = in_registers & (word == 6'd3);
  wire is_cap         = in_registers & (word == 6'd4);
  wire is_burst       = in_registers & (word == 6'd5);
  wire is_credit      = in_registers & (word[5:2] == 4'd2);
  wire is_weight      = in_registers & (word[5:3] == 3'd2);
  wire in_table       = (region >= REGION_MAP) & (region <= REGION_MODCOD);
  wire is_map         = region == REGION_MAP;
  wire is_rate        = region == REGION_RATE;
  wire is_efficiency  = region == REGION_EFFICIENCY;

  // Shadow tables, the efficiency table and CTRL are locked while a commit is pending.
  wire locked         = is_ctrl | is_cap | is_burst | is_weight | is_map | is_rate | is_efficiency;
  wire blocked        = access_write & locked & commit_pending;
  wire table_read     = ~access_write & in_table;

  // CORE HANDSHAKE
  wire start        = state == STATE_ACCESS;
  wire write_enable = start & access_write & ~blocked;

  assign commit_request    = write_enable & is_ctrl & access_write_data[0];
  assign map_write         = write_enable & is_map;
  assign rate_write        = write_enable & is_rate;
  assign efficiency_write  = write_enable & is_efficiency;
  assign table_write_index = word;
  assign table_write_data  = access_write_data;

  assign read_request = state == STATE_READ_ISSUE;
  assign read_active  = (region == REGION_MAP_ACTIVE) | (region == REGION_RATE_ACTIVE);
  assign read_index   = word;

  always @* begin
    if (is_efficiency) begin
      read_select = 2'd2;
    end else if (region == REGION_MODCOD) begin
      read_select = 2'd3;
    end else if (is_rate || region == REGION_RATE_ACTIVE) begin
      read_select = 2'd1;
    end else begin
      read_select = 2'd0;
    end
  end

  // DIRECT READS
  reg [31:0] direct_value;

  always @* begin
    direct_value = 32'd0;
    if (is_id) begin
      direct_value = ID_VALUE;
    end
    if (is_ctrl) begin
      direct_value = {31'd0, commit_pending};
    end
    if (is_status) begin
      direct_value = {22'd0, acm_waiting, load_in_progress, awake_seen};
    end
    if (is_count) begin
      direct_value = {capacity_commits, software_commits};
    end
    if (is_cap) begin
      direct_value = {21'd0, occupancy_cap};
    end
    if (is_burst) begin
      direct_value = {16'd0, burst_allowance};
    end
    if (is_credit) begin
      direct_value = {24'd0, credit_count[word[1:0]*8 +: 8]};
    end
    if (is_weight) begin
      direct_value = {16'd0, inverse_weight[word[2:0]*16 +: 16]};
    end
  end

  // During a core reset every request is acknowledged at once with an error,
  // so the pclk side never waits on a core that cannot answer.
  always @(posedge clk) begin
    if (!reset_n) begin
      state       <= STATE_IDLE;
      acknowledge <= request_seen;
      if (request_seen && !acknowledge) begin
        response_error <= 1'b1;
      end
    end else begin
      if (capture) begin
        state <= STATE_ACCESS;
      end else if (start && !table_read) begin
        // An APB reset may have dropped the request since the capture. The
        // access still completes, but is not acknowledged.
        state              <= STATE_IDLE;
        acknowledge        <= request_seen;
        response_error     <= blocked;
        response_read_data <= access_write ? 32'd0 : direct_value;
      end else if (start) begin
        state <= STATE_READ_ISSUE;
      end else if (state == STATE_READ_ISSUE && !commit_issue) begin
        state <= STATE_READ_WAIT;
      end else if (state == STATE_READ_WAIT && read_done) begin
        state <= STATE_IDLE;
        if (request_seen) begin
          acknowledge        <= 1'b1;
          response_error     <= 1'b0;
          response_read_data <= {16'd0, read_value};
        end
      end else if (!request_seen && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // SHADOW REGISTERS

  always @(posedge clk) begin
    if (!reset_n) begin
      occupancy_cap   <= 11'd128;
      burst_allowance <= 16'd4096;
      for (int class_index = 0; class_index < 8; class_index = class_index + 1) begin
        inverse_weight[class_index*16 +: 16] <= 16'd256;
      end
    end else if (write_enable) begin
      if (is_cap) begin
        occupancy_cap <= access_write_data[10:0];
      end
      if (is_burst) begin
        burst_allowance <= access_write_data;
      end
      // A write with a constant part select for each class, because a part
      // select with a variable offset on the left side came out wrong in the
      // netlist that the mutation check reads.
      for (int class_index = 0; class_index < 8; class_index = class_index + 1) begin
        if (is_weight && word[2:0] == class_index[2:0]) begin
          inverse_weight[class_index*16 +: 16] <= access_write_data;
        end
      end
    end
  end

  // GATEWAY CREDIT WRITES
  always @(posedge clk) begin
    if (!reset_n) begin
      credit_add <= 4'd0;
    end else begin
      credit_add <= {3'd0, write_enable & is_credit} << word[1:0];
    end
  end

  always @(posedge clk) begin
    if (write_enable && is_credit) begin
      credit_add_value <= access_write_data[7:0];
    end
  end

endmodule
