// Free-slot pool of the queue engine, with a reset counter, a cache and four free lists in the banks.
module free_pool (
  input  wire        clk,
  input  wire        reset,
  input  wire [1:0]  take,                  // slots taken from the cache head
  input  wire        free_first_valid,
  input  wire [9:0]  free_first_slot,
  input  wire        free_second_valid,
  input  wire [9:0]  free_second_slot,
  output wire [9:0]  first_slot,
  output wire [9:0]  second_slot,
  output wire [4:0]  cache_count,
  output wire [10:0] free_count,
  output wire        throttle,
  output wire        idle,
  output wire        refill_request,
  output wire [9:0]  refill_pointer,
  input  wire        refill_grant,
  input  wire [9:0]  refill_next,           // node word read back, the cycle after the grant
  input  wire [9:0]  refill_pair,
  output wire        spill_request,
  output wire [9:0]  spill_pointer,
  output wire [9:0]  spill_next,
  output wire [9:0]  spill_pair,
  input  wire        spill_grant
);

  localparam [4:0] FILL_LEVEL     = 5'd6;
  localparam [4:0] SPILL_LEVEL    = 5'd8;
  localparam [4:0] THROTTLE_LEVEL = 5'd10;

  reg  [9:0]  cache [0:15];
  reg  [3:0]  cache_head;
  reg  [4:0]  cache_used;
  reg  [10:0] counter;
  reg  [9:0]  list_head [0:3];
  reg  [9:0]  list_length [0:3];         // nodes, two slots each
  reg  [1:0]  refill_rotation;
  reg  [1:0]  spill_rotation;
  reg         refill_busy;
  reg  [1:0]  refill_list;
  reg  [9:0]  refill_slot;
  reg  [10:0] free_slots;

  wire        counter_active;
  wire        fill_wanted;
  wire        counter_push;
  wire [3:0]  list_ready;
  wire [3:0]  list_open;
  reg  [1:0]  refill_choice;
  reg         refill_found;
  reg  [1:0]  spill_choice;
  wire        spill_wanted;
  wire        fill_push;
  wire [9:0]  fill_first;
  wire [9:0]  fill_second;
  wire [4:0]  remaining;
  wire [3:0]  push_base;
  wire [3:0]  second_position;
  wire [3:0]  fill_position;
  wire [2:0]  push_total;
  wire [3:0]  spill_position;

  // LIST STATE
  genvar list;
  generate
    for (list = 0; list < 4; list = list + 1) begin : state
      assign list_ready[list] = list_length[list] != 10'd0 && !(refill_busy && refill_list == list);
      assign list_open[list]  = !(refill_busy && refill_list == list);
    end
  endgenerate

  // FILL FROM COUNTER OR LISTS
  // Slots come from the counter until all 1,024 have been handed out, so the banks need no initialization.
  // The counter's low bits pick the bank, so that slots handed out in a row sit in different banks.
  assign counter_active = !counter[10];
  assign fill_wanted    = cache_used + {3'd0, refill_busy, 1'b0} < FILL_LEVEL;
  assign counter_push   = fill_wanted && counter_active;

  // Lists are read in rotation, so a read can start on one list while another still waits for its next pointer.
  always @(*) begin
    refill_choice = refill_rotation;
    refill_found  = 1'b0;
    for (integer step = 3; step >= 0; step = step - 1) begin
      if (list_ready[refill_rotation + step[1:0]]) begin
        refill_choice = refill_rotation + step[1:0];
        refill_found  = 1'b1;
      end
    end
  end

  assign refill_request = fill_wanted && !counter_active && refill_found;
  assign refill_pointer = list_head[refill_choice];

  // SPILL TO LISTS
  always @(*) begin
    spill_choice = spill_rotation;
    for (integer step = 3; step >= 0; step = step - 1) begin
      if (list_open[spill_rotation + step[1:0]]) begin
        spill_choice = spill_rotation + step[1:0];
      end
    end
  end

  // A spill writes the newest cache entry as a node that also carries the entry below it.
  assign spill_wanted   = cache_used >= SPILL_LEVEL;
  assign spill_position = cache_head + cache_used[3:0] - 4'd1;
  assign spill_request  = spill_wanted && list_open[spill_choice];
  assign spill_pointer  = cache[spill_position];
  assign spill_pair     = cache[spill_position - 4'd1];
  assign spill_next     = list_head[spill_choice];

  // LISTS AND REFILL
  always @(posedge clk) begin
    if (reset) begin
      refill_busy     <= 1'b0;
      refill_rotation <= 2'd0;
      spill_rotation  <= 2'd0;
      for (integer index = 0; index < 4; index = index + 1) begin
        list_length[index] <= 10'd0;
      end
    end else begin
      refill_busy <= refill_grant;
      if (refill_grant) begin
        refill_rotation <= refill_choice + 2'd1;
      end
      if (spill_grant) begin
        spill_rotation <= spill_choice + 2'd1;
      end
      for (integer index = 0; index < 4; index = index + 1) begin
        if (refill_grant && refill_choice == index[1:0]) begin
          list_length[index] <= list_length[index] - 10'd1;
        end else if (spill_grant && spill_choice == index[1:0]) begin
          list_length[index] <= list_length[index] + 10'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (refill_grant) begin
      refill_list <= refill_choice;
      refill_slot <= refill_pointer;
    end
    for (integer index = 0; index < 4; index = index + 1) begin
      if (refill_busy && refill_list == index[1:0]) begin
        list_head[index] <= refill_next;
      end else if (spill_grant && spill_choice == index[1:0]) begin
        list_head[index] <= spill_pointer;
      end
    end
  end

  // CACHE
  // The enqueue takes from the head and the spill from the tail, which never meet because a spill needs eight entries.
  assign fill_push       = counter_push || refill_busy;
  assign fill_first      = refill_busy ? refill_slot : {counter[1:0], counter[9:2]};
  assign fill_second     = refill_busy ? refill_pair : {counter[1:0] + 2'd1, counter[9:2]};
  assign remaining       = cache_used - {3'd0, take} - {3'd0, spill_grant, 1'b0};
  assign push_base       = cache_head + cache_used[3:0] - {2'd0, spill_grant, 1'b0};
  assign second_position = push_base + {3'd0, free_first_valid};
  assign fill_position   = second_position + {3'd0, free_second_valid};
  assign push_total      = {2'b0, free_first_valid} + {2'b0, free_second_valid} + {1'b0, fill_push, 1'b0};

  always @(posedge clk) begin
    if (reset) begin
      cache_head <= 4'd0;
      cache_used <= 5'd0;
      counter    <= 11'd0;
      free_slots <= 11'd1024;
    end else begin
      cache_head <= cache_head + {2'd0, take};
      cache_used <= remaining + {2'd0, push_total};
      if (counter_push) begin
        counter <= counter + 11'd2;
      end
      free_slots <= free_slots - {9'd0, take} + {10'd0, free_first_valid} + {10'd0, free_second_valid};
    end
  end

  always @(posedge clk) begin
    if (free_first_valid) begin
      cache[push_base] <= free_first_slot;
    end
    if (free_second_valid) begin
      cache[second_position] <= free_second_slot;
    end
    if (fill_push) begin
      cache[fill_position]        <= fill_first;
      cache[fill_position + 4'd1] <= fill_second;
    end
  end

  // OUTPUTS
  assign first_slot  = cache[cache_head];
  assign second_slot = cache[cache_head + 4'd1];
  assign cache_count = cache_used;
  assign free_count  = free_slots;
  assign throttle    = cache_used >= THROTTLE_LEVEL;
  assign idle        = !refill_busy && !spill_wanted && !(fill_wanted && (counter_active || refill_found));

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert ({3'd0, take} + {3'd0, spill_grant, 1'b0} <= cache_used);
      assert ({1'b0, remaining} + {3'd0, push_total} <= 6'd16);
      assert (!(counter_active && refill_busy));
      assert (!(refill_grant && spill_grant));
    end
  end

endmodule
