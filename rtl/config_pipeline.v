// Configuration pipeline that computes capacities and carries every partition write and the commit.
module config_pipeline (
  input  wire         clk,
  input  wire         reset_n,
  // ACM feedback from the north end cap
  input  wire         acm_valid,
  input  wire [5:0]   acm_beam,
  input  wire [5:0]   acm_modcod,
  output reg          modcod_write,
  output reg  [5:0]   modcod_beam,
  output reg  [5:0]   modcod_value,
  // commit control
  input  wire         commit_issue,
  input  wire         load_start,
  input  wire         load_enable,
  input  wire         acm_enable,
  output wire         load_done,
  output wire         acm_entered,
  output wire         in_flight,
  output wire         dirty_any,
  // table read port
  output reg  [63:0]  table_select,      // one-hot beam
  output wire         table_active,
  input  wire [1:0]   table_map,
  input  wire [15:0]  table_rate,
  input  wire [5:0]   table_modcod,
  output wire [5:0]   efficiency_modcod,
  input  wire [15:0]  efficiency_value,
  // small shadow registers
  input  wire [10:0]  occupancy_cap,
  input  wire [15:0]  burst_allowance,
  input  wire [127:0] inverse_weight,
  // register reads
  input  wire         read_request,
  input  wire [1:0]   read_select,
  input  wire         read_active,
  input  wire [5:0]   read_index,
  output wire         read_done,
  output wire [15:0]  read_value,
  // root of the configuration pipeline
  output reg  [7:0]   cfg_target,        // one bit per partition
  output reg  [5:0]   cfg_address,
  output reg  [19:0]  cfg_data,
  output reg          cfg_commit
);

  localparam [2:0] KIND_CAPACITY = 3'd0;
  localparam [2:0] KIND_MAP      = 3'd1;
  localparam [2:0] KIND_WEIGHT   = 3'd2;
  localparam [2:0] KIND_CAP      = 3'd3;
  localparam [2:0] KIND_BURST    = 3'd4;
  localparam [2:0] KIND_READ     = 3'd5;

  localparam [1:0] SELECT_MAP        = 2'd0;
  localparam [1:0] SELECT_RATE       = 2'd1;
  localparam [1:0] SELECT_EFFICIENCY = 2'd2;

  localparam [7:0] LOAD_STEPS = 8'd138;

  // The commit token takes the root slot for one cycle and holds the stages.
  wire advance = ~commit_issue;

  // ACM STAGE
  always @(posedge clk) begin
    if (!reset_n) begin
      modcod_write <= 1'b0;
    end else begin
      modcod_write <= acm_valid;
    end
  end

  always @(posedge clk) begin
    if (acm_valid) begin
      modcod_beam  <= acm_beam;
      modcod_value <= acm_modcod;
    end
  end

  // RECOMPUTE REQUESTS
  // A beam is swept once every 64 cycles, so no beam waits behind others.
  reg  [63:0] dirty;
  reg  [5:0]  scan_beam;
  reg  [7:0]  load_step;

  wire        load_pending = load_enable & (load_step != LOAD_STEPS);
  wire        take_read    = read_request;
  wire        take_load    = ~read_request & load_pending;
  wire        take_acm     = ~read_request & acm_enable & dirty[scan_beam];
  wire        take_any     = take_read | take_load | take_acm;
  reg  [5:0]  issue_index_next;

  wire        load_capacity = take_load & (load_step < 8'd64);
  wire [5:0]  clear_beam    = take_acm ? scan_beam : load_step[5:0];
  wire [63:0] clear_mask    = {63'd0, advance & (take_acm | load_capacity)} << clear_beam;

  // The decode is gated by the valid, so the beam register, which has no
  // reset, never makes dirty unknown after power-up.
  wire [63:0] set_mask      = modcod_write ? (64'd1 << modcod_beam) : 64'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      dirty     <= 64'd0;
      scan_beam <= 6'd0;
      load_step <= 8'd0;
    end else begin
      dirty     <= (dirty & ~clear_mask) | set_mask;
      scan_beam <= scan_beam + 6'd1;
      if (load_start) begin
        load_step <= 8'd0;
      end else if (advance && take_load) begin
        load_step <= load_step + 8'd1;
      end
    end
  end

  assign dirty_any = dirty != 64'd0;

  // LOAD SEQUENCE
  // Capacities, then maps, class weights, cap and burst allowance.
  reg [2:0] load_kind;
  reg [5:0] load_index;

  always @* begin
    load_index = load_step[5:0];
    if (load_step < 8'd64) begin
      load_kind = KIND_CAPACITY;
    end else if (load_step < 8'd128) begin
      load_kind = KIND_MAP;
    end else if (load_step < 8'd136) begin
      load_kind  = KIND_WEIGHT;
      load_index = {3'd0, load_step[2:0]};
    end else if (load_step == 8'd136) begin
      load_kind = KIND_CAP;
    end else begin
      load_kind = KIND_BURST;
    end
  end

  always @* begin
    if (take_read) begin
      issue_index_next = read_index;
    end else if (take_load) begin
      issue_index_next = load_index;
    end else begin
      issue_index_next = scan_beam;
    end
  end

  // ISSUE STAGE
  // The kind of every stage, and the index and flags that leave the product
  // stage, have a reset, so that no decision reads a register that power-up
  // leaves unknown.
  reg       issue_valid;
  reg [2:0] issue_kind;
  reg [5:0] issue_index;
  reg       issue_active;
  reg [1:0] issue_select;
  reg       issue_last;
  reg       issue_acm;

  always @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= take_any;
    end
  end

  // The beam is also kept one-hot, so that the 64-entry lookups need no
  // index fan-out tree in the next cycle.
  always @(posedge clk) begin
    if (!reset_n) begin
      issue_kind <= KIND_CAPACITY;
    end else if (advance && take_any) begin
      table_select <= 64'd1 << issue_index_next;
      issue_index  <= issue_index_next;
      issue_last   <= take_load & (load_step == LOAD_STEPS - 8'd1);
      issue_acm    <= take_acm;
      if (take_read) begin
        issue_kind   <= KIND_READ;
        issue_active <= read_active;
        issue_select <= read_select;
      end else if (take_load) begin
        issue_kind   <= load_kind;
        issue_active <= 1'b0;
        issue_select <= SELECT_MAP;
      end else begin
        issue_kind   <= KIND_CAPACITY;
        issue_active <= 1'b1;
        issue_select <= SELECT_MAP;
      end
    end
  end

  assign table_active = issue_active;

  // LOOKUP STAGE
  reg        lookup_valid;
  reg [2:0]  lookup_kind;
  reg [5:0]  lookup_index;
  reg [1:0]  lookup_select;
  reg        lookup_last;
  reg        lookup_acm;
  reg [1:0]  lookup_map;
  reg [15:0] lookup_rate;
  reg [5:0]  lookup_modcod;

  always @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      lookup_kind <= KIND_CAPACITY;
    end else if (advance && issue_valid) begin
      lookup_kind   <= issue_kind;
      lookup_index  <= issue_index;
      lookup_select <= issue_select;
      lookup_last   <= issue_last;
      lookup_acm    <= issue_acm;
      lookup_map    <= table_map;
      lookup_rate   <= table_rate;
      lookup_modcod <= table_modcod;
    end
  end

  // OPERAND STAGE
  reg        operand_valid;
  reg [2:0]  operand_kind;
  reg [5:0]  operand_index;
  reg        operand_last;
  reg        operand_acm;
  reg [1:0]  operand_map;
  reg [15:0] operand_rate;
  reg [15:0] operand_value;          // efficiency, or the value read for a register
  reg [15:0] lookup_value;

  wire lookup_read = lookup_kind == KIND_READ;

  assign efficiency_modcod = lookup_read ? lookup_index : lookup_modcod;

  always @* begin
    if (!lookup_read || lookup_select == SELECT_EFFICIENCY) begin
      lookup_value = efficiency_value;
    end else if (lookup_select == SELECT_MAP) begin
      lookup_value = {14'd0, lookup_map};
    end else if (lookup_select == SELECT_RATE) begin
      lookup_value = lookup_rate;
    end else begin
      lookup_value = {10'd0, lookup_modcod};
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= lookup_valid;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      operand_kind <= KIND_CAPACITY;
    end else if (advance && lookup_valid) begin
      operand_kind  <= lookup_kind;
      operand_index <= lookup_index;
      operand_last  <= lookup_last;
      operand_acm   <= lookup_acm;
      operand_map   <= lookup_map;
      operand_rate  <= lookup_rate;
      operand_value <= lookup_value;
    end
  end

  assign read_done  = advance & operand_valid & (operand_kind == KIND_READ);
  assign read_value = operand_value;

  // MULTIPLIER STAGES
  reg        partial_valid;
  reg [2:0]  partial_kind;
  reg [5:0]  partial_index;
  reg        partial_last;
  reg        partial_acm;
  reg [1:0]  partial_map;
  reg        summed_valid;
  reg [2:0]  summed_kind;
  reg [5:0]  summed_index;
  reg        summed_last;
  reg        summed_acm;
  reg [1:0]  summed_map;
  reg        product_valid;
  reg [2:0]  product_kind;
  reg [5:0]  product_index;
  reg        product_last;
  reg        product_acm;
  reg [1:0]  product_map;
  wire [19:0] capacity;

  capacity_multiplier multiplier (
    .clk           (clk),
    .first_enable  (advance & operand_valid & (operand_kind == KIND_CAPACITY)),
    .second_enable (advance & partial_valid & (partial_kind == KIND_CAPACITY)),
    .third_enable  (advance & summed_valid & (summed_kind == KIND_CAPACITY)),
    .efficiency    (operand_value),
    .rate          (operand_rate),
    .capacity      (capacity)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      summed_valid  <= 1'b0;
      product_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= operand_valid & (operand_kind != KIND_READ);
      summed_valid  <= partial_valid;
      product_valid <= summed_valid;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      partial_kind  <= KIND_CAPACITY;
      summed_kind   <= KIND_CAPACITY;
      product_kind  <= KIND_CAPACITY;
      product_index <= 6'd0;
      product_last  <= 1'b0;
      product_acm   <= 1'b0;
    end else begin
      if (advance && operand_valid) begin
        partial_kind  <= operand_kind;
        partial_index <= operand_index;
        partial_last  <= operand_last;
        partial_acm   <= operand_acm;
        partial_map   <= operand_map;
      end
      if (advance && partial_valid) begin
        summed_kind  <= partial_kind;
        summed_index <= partial_index;
        summed_last  <= partial_last;
        summed_acm   <= partial_acm;
        summed_map   <= partial_map;
      end
      if (advance && summed_valid) begin
        product_kind  <= summed_kind;
        product_index <= summed_index;
        product_last  <= summed_last;
        product_acm   <= summed_acm;
        product_map   <= summed_map;
      end
    end
  end

  // PARTITION WRITE
  reg [7:0]  product_target;
  reg [5:0]  product_address;
  reg [19:0] product_data;

  always @* begin
    product_target  = 8'hff;
    product_address = {3'd0, product_index[2:0]};
    product_data    = capacity;
    case (product_kind)
      KIND_MAP: begin
        product_target  = 8'd1 << product_index[5:3];
        product_address = {3'd1, product_index[2:0]};
        product_data    = {18'd0, product_map};
      end
      KIND_WEIGHT: begin
        product_address = {3'd2, product_index[2:0]};
        product_data    = {4'd0, inverse_weight[product_index[2:0]*16 +: 16]};
      end
      KIND_CAP: begin
        product_address = 6'd24;
        product_data    = {9'd0, occupancy_cap};
      end
      KIND_BURST: begin
        product_address = 6'd25;
        product_data    = {4'd0, burst_allowance};
      end
      default: begin
        product_target = 8'd1 << product_index[5:3];
      end
    endcase
  end

  // ROOT
  always @(posedge clk) begin
    if (!reset_n) begin
      cfg_target <= 8'd0;
      cfg_commit <= 1'b0;
    end else begin
      cfg_target <= (advance && product_valid) ? product_target : 8'd0;
      cfg_commit <= commit_issue;
    end
  end

  always @(posedge clk) begin
    if (advance && product_valid) begin
      cfg_address <= product_address;
      cfg_data    <= product_data;
    end
  end

  assign load_done   = advance & product_valid & product_last;
  assign acm_entered = advance & product_valid & product_acm;
  assign in_flight   = (issue_valid & (issue_kind != KIND_READ))
                     | (lookup_valid & (lookup_kind != KIND_READ))
                     | (operand_valid & (operand_kind != KIND_READ))
                     | partial_valid
                     | summed_valid
                     | product_valid
                     | (cfg_target != 8'd0)
                     | cfg_commit;

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(cfg_commit && cfg_target != 8'd0));
      assert (!(take_load && take_acm));
    end
  end

endmodule
