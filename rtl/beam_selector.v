// Class tags, virtual time and min-tag candidate of one beam.
module beam_selector #(
  parameter NUM_CLASSES = 8
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire [NUM_CLASSES-1:0] servable,
  input  wire                   serve,
  input  wire [2:0]             serve_class,
  input  wire [31:0]            serve_tag,
  input  wire                   tag_write,
  input  wire [2:0]             tag_write_class,
  input  wire [31:0]            tag_write_value,
  output wire                   ready,
  output wire                   ready_ahead,
  output reg  [2:0]             candidate_class,
  output reg  [31:0]            candidate_tag
);

  localparam [2:0] LAST_CLASS = 3'(NUM_CLASSES - 1);

  reg  [NUM_CLASSES-1:0][31:0] tag;
  reg  [31:0]                  virtual_time;
  reg  [NUM_CLASSES-1:0]       servable_seen;
  reg  [NUM_CLASSES-1:0]       fresh;          // activated, not yet clamped
  reg  [2:0]                   sweep_class;
  reg  [NUM_CLASSES-1:0]       sweep_select;   // class examined in this cycle
  reg  [2:0]                   lock_count;
  reg  [2:0]                   served_class;
  reg  [1:0]                   join_count;     // cycles until a clamped queue reaches the candidate
  reg  [3:0]                   pair_valid_seen;
  reg  [3:0]                   pair_upper_seen;
  reg                          lower_valid;
  reg  [1:0]                   lower_index;
  reg                          upper_valid;
  reg  [1:0]                   upper_index;
  reg                          candidate_valid;

  // The first tag is earlier when their difference modulo 2^32 has its top bit set.
  function automatic earlier(input [31:0] first, input [31:0] second);
    begin
      earlier = first[31] ^ second[31] ^ (first[30:0] < second[30:0]);
    end
  endfunction

  // LOCK
  // A served beam stays locked until its candidate has been rebuilt from the new finish tag.
  wire locked = serve | (lock_count != 3'd0);

  always @(posedge clk) begin
    if (reset)
      lock_count <= 3'd0;
    else if (serve)
      lock_count <= 3'd7;
    else if (lock_count != 3'd0)
      lock_count <= lock_count - 3'd1;
  end

  always @(posedge clk) begin
    if (serve)
      served_class <= serve_class;
  end

  always @(posedge clk) begin
    if (reset)
      virtual_time <= 32'd0;
    else if (serve)
      virtual_time <= serve_tag;
  end

  // ACTIVATION AND SWEEP
  // A queue that turns servable while its last service still waits for the finish tag is not activated.
  // A newly activated queue takes the sweep slot first and stays out of the selection until it is clamped.
  // The beam takes no decision until that queue is in its candidate, so the virtual time cannot pass the
  // clamped tag from a stale candidate.
  wire [NUM_CLASSES-1:0] rise = servable & ~servable_seen;
  wire [NUM_CLASSES-1:0] in_flight;
  wire [NUM_CLASSES-1:0] activate = rise & ~in_flight;
  wire [NUM_CLASSES-1:0] rotation;
  wire [NUM_CLASSES-1:0] fresh_next   = (fresh & ~sweep_select) | activate;
  wire [NUM_CLASSES-1:0] fresh_first  = fresh_next & (~fresh_next + 1'b1);
  wire [2:0]             class_next   = (sweep_class == LAST_CLASS) ? 3'd0 : sweep_class + 3'd1;
  wire [2:0]             rotation_next = (fresh == '0) ? class_next : sweep_class;
  reg  [31:0]            swept_tag;

  integer c;

  always @* begin
    swept_tag = 32'd0;
    for (c = 0; c < NUM_CLASSES; c = c + 1) begin
      if (sweep_select[c])
        swept_tag = swept_tag | tag[c];
    end
  end

  // No tag runs 2^30 or more ahead of the virtual time, so the other three quarters of the circle count as behind.
  wire [1:0] sweep_quadrant = swept_tag[31:30] - virtual_time[31:30] - {1'b0, swept_tag[29:0] < virtual_time[29:0]};
  wire       sweep_behind   = sweep_quadrant != 2'd0;

  // The examined class is registered, so the sweep compare starts from a flop.
  always @(posedge clk) begin
    if (reset) begin
      servable_seen <= '0;
      fresh         <= '0;
      sweep_class   <= 3'd0;
      sweep_select  <= {{(NUM_CLASSES-1){1'b0}}, 1'b1};
    end else begin
      servable_seen <= servable;
      fresh         <= fresh_next;
      sweep_class   <= rotation_next;
      sweep_select  <= (fresh_next != '0) ? fresh_first : rotation;
    end
  end

  always @(posedge clk) begin
    if (reset)
      join_count <= 2'd0;
    else if (fresh != '0)
      join_count <= 2'd3;
    else if (join_count != 2'd0)
      join_count <= join_count - 2'd1;
  end

  wire joining = (activate != '0) | (fresh != '0) | (join_count != 2'd0);

  // TAGS
  genvar slot;
  generate
    for (slot = 0; slot < NUM_CLASSES; slot = slot + 1) begin : queue
      localparam [2:0] CLASS = slot;

      assign in_flight[slot] = (serve && serve_class == CLASS) || (lock_count >= 3'd4 && served_class == CLASS);
      assign rotation[slot]  = rotation_next == CLASS;

      always @(posedge clk) begin
        if (reset)
          tag[slot] <= 32'd0;
        else if (tag_write && tag_write_class == CLASS)
          tag[slot] <= tag_write_value;
        else if (sweep_select[slot] && sweep_behind)
          tag[slot] <= virtual_time;
      end
    end
  endgenerate

  // SELECTION, FIRST STAGE
  wire [7:0]       member;
  wire [7:0][31:0] key;
  wire [7:0]       servable_wide;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : pad
      if (slot < NUM_CLASSES) begin : used
        assign member[slot]        = servable[slot] & servable_seen[slot] & ~fresh[slot];
        assign key[slot]           = tag[slot];
        assign servable_wide[slot] = servable[slot];
      end else begin : unused
        assign member[slot]        = 1'b0;
        assign key[slot]           = 32'd0;
        assign servable_wide[slot] = 1'b0;
      end
    end
  endgenerate

  wire [3:0] pair_valid;
  wire [3:0] pair_upper;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : pair
      assign pair_valid[slot] = member[2*slot] | member[2*slot+1];
      assign pair_upper[slot] = member[2*slot+1] & (~member[2*slot] | earlier(key[2*slot+1], key[2*slot]));
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      pair_valid_seen <= 4'd0;
    else
      pair_valid_seen <= pair_valid;
  end

  always @(posedge clk) begin
    pair_upper_seen <= pair_upper;
  end

  // SELECTION, SECOND STAGE
  // Each stage reads the tags of the winners again. Only a locked beam can see them change in between.
  wire [3:0][31:0] pair_key;
  wire [1:0]       group_valid;
  wire [1:0]       group_upper;
  wire [1:0][1:0]  group_index;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : pair_read
      assign pair_key[slot] = pair_upper_seen[slot] ? key[2*slot+1] : key[2*slot];
    end

    for (slot = 0; slot < 2; slot = slot + 1) begin : group
      assign group_valid[slot] = pair_valid_seen[2*slot] | pair_valid_seen[2*slot+1];
      assign group_upper[slot] = pair_valid_seen[2*slot+1] & (~pair_valid_seen[2*slot] | earlier(pair_key[2*slot+1], pair_key[2*slot]));
      assign group_index[slot] = group_upper[slot] ? {1'b1, pair_upper_seen[2*slot+1]} : {1'b0, pair_upper_seen[2*slot]};
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      lower_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      lower_valid <= group_valid[0];
      upper_valid <= group_valid[1];
    end
  end

  always @(posedge clk) begin
    lower_index <= group_index[0];
    upper_index <= group_index[1];
  end

  // SELECTION, THIRD STAGE
  wire [31:0] lower_tag  = key[{1'b0, lower_index}];
  wire [31:0] upper_tag  = key[{1'b1, upper_index}];
  wire        take_upper = upper_valid & (~lower_valid | earlier(upper_tag, lower_tag));

  always @(posedge clk) begin
    if (reset)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= lower_valid | upper_valid;
  end

  always @(posedge clk) begin
    candidate_class <= take_upper ? {1'b1, upper_index} : {1'b0, lower_index};
    candidate_tag   <= take_upper ? upper_tag : lower_tag;
  end

  // The ready_gw hint takes a beam from six cycles before its lock ends. A grant takes six cycles from the
  // input of the ready_gw flop to the decision, so it finds the beam unlocked.
  assign ready       = candidate_valid & ~locked & ~joining & servable_wide[candidate_class];
  assign ready_ahead = candidate_valid & ~serve & (lock_count <= 3'd6) & servable_wide[candidate_class];

endmodule
