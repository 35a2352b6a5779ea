// Queue engine of one partition, with 64 linked queues of descriptors in four banks.
module queue_engine #(
  parameter NUM_CLASSES = 8
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        enq_valid,
  input  wire [5:0]  enq_queue,
  input  wire [13:0] enq_length,
  input  wire [39:0] enq_handle,
  input  wire [10:0] occ_cap,
  input  wire        deq_valid,
  input  wire [5:0]  deq_queue,
  input  wire [1:0]  deq_gw,
  output wire        enq_credit,
  output wire [7:0]  hold_beam,
  output wire [63:0] queue_backlogged,
  output reg  [63:0] queue_servable,
  output wire        out_valid,
  output wire [5:0]  out_queue,
  output wire [1:0]  out_gw,
  output wire [13:0] out_length,
  output wire [39:0] out_handle,
  output wire        svc_valid,
  output wire [5:0]  svc_queue,
  output wire [13:0] svc_length,
  output wire        engine_idle
);

  // A second enqueue may follow the first only if both find their two slots.
  localparam [4:0] PAIR_LEVEL   = 5'd4;
  localparam [4:0] SINGLE_LEVEL = 5'd2;
  localparam [3:0] CLASS_LIMIT  = NUM_CLASSES;

  // Data stage
  reg         data_valid;
  reg         data_dequeue;
  reg  [5:0]  data_queue;
  reg  [1:0]  data_gw;

  // Write stage
  reg         write_valid;
  reg         write_dequeue;
  reg  [5:0]  write_queue;
  reg  [1:0]  write_gw;
  reg  [9:0]  write_slot;
  reg  [9:0]  write_head;
  reg         write_head_enable;
  reg  [9:0]  write_tail;
  reg         write_tail_enable;
  reg  [10:0] write_count;
  reg         write_unlinked;
  reg         write_take_link;
  reg  [9:0]  write_link_next;
  reg         write_free_reserved;

  wire [2:0]  fifo_count;
  wire [5:0]  issue_queue;
  wire [13:0] head_length;
  wire [39:0] head_handle;
  wire        data_enqueue;
  wire        fifo_ready;
  wire        slots_ready;
  wire        enqueue_issue;
  wire        read_enable;
  wire [5:0]  read_queue;

  wire [9:0]  view_head;
  wire [9:0]  view_head_for_read;
  wire [9:0]  view_tail;
  wire [10:0] view_count;
  wire        view_unlinked;
  wire [63:0] backlogged_next;

  wire [9:0]  first_slot;
  wire [9:0]  second_slot;
  wire [4:0]  cache_count;
  wire [10:0] free_count;
  wire        throttle;
  wire        pool_idle;
  wire        refill_request;
  wire [9:0]  refill_pointer;
  wire        refill_grant;
  wire [9:0]  refill_next;
  wire [9:0]  refill_pair;
  wire        spill_request;
  wire [9:0]  spill_pointer;
  wire [9:0]  spill_next;
  wire [9:0]  spill_pair;
  wire        spill_grant;

  wire        link_busy;
  wire        link_busy_next;
  wire [5:0]  link_queue;
  wire [9:0]  link_slot;
  wire [9:0]  link_target;
  wire        link_request;
  wire        link_write;
  wire [63:0] link_word;
  wire        link_grant;
  wire [53:0] link_payload;

  wire        view_empty;
  wire        needs_slot;
  wire        enqueue_fail;
  wire        has_next;
  wire        enqueue_go;
  wire [9:0]  enqueue_target;
  wire [9:0]  enqueue_next;
  wire [1:0]  take;
  wire        link_start;
  wire        link_match;
  wire        main_valid;
  wire [9:0]  main_pointer;
  wire [63:0] main_word;
  wire [63:0] main_read_word;
  wire [9:0]  resolved_head;
  wire [5:0]  link_lock_queue;
  wire [63:0] decision_lock;
  wire [63:0] data_lock;
  wire [63:0] link_lock;

  // INPUT FIFO
  enqueue_fifo fifo (
    .clk          (clk),
    .reset        (reset),
    .push         (enq_valid),
    .push_queue   (enq_queue),
    .push_length  (enq_length),
    .push_handle  (enq_handle),
    .pop          (enqueue_go),
    .issue_second (data_enqueue),
    .count        (fifo_count),
    .issue_queue  (issue_queue),
    .head_length  (head_length),
    .head_handle  (head_handle),
    .credit       (enq_credit)
  );

  // READ STAGE
  // The dequeue owns the regfile read port, and an enqueue takes the cycles it leaves.
  assign data_enqueue  = data_valid && !data_dequeue;
  assign fifo_ready    = fifo_count > {2'd0, data_enqueue};
  assign slots_ready   = data_enqueue ? cache_count >= PAIR_LEVEL
                                      : (cache_count >= SINGLE_LEVEL || {6'd0, cache_count} == free_count);
  assign enqueue_issue = !deq_valid && fifo_ready && !link_busy && slots_ready;
  assign read_enable   = deq_valid || enqueue_issue;
  assign read_queue    = deq_valid ? deq_queue : issue_queue;

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
    end
  end

  always @(posedge clk) begin
    data_dequeue <= deq_valid;
    data_queue   <= read_queue;
    data_gw      <= deq_gw;
  end

  // QUEUE STATE
  queue_state_store state (
    .clk                (clk),
    .reset              (reset),
    .read_enable        (read_enable),
    .read_queue         (read_queue),
    .view_queue         (data_queue),
    .write_valid        (write_valid),
    .write_queue        (write_queue),
    .write_head         (resolved_head),
    .write_head_early   (write_head),
    .write_head_enable  (write_head_enable),
    .write_tail         (write_tail),
    .write_tail_enable  (write_tail_enable),
    .write_count        (write_count),
    .write_unlinked     (write_unlinked),
    .view_head          (view_head),
    .view_head_for_read (view_head_for_read),
    .view_tail          (view_tail),
    .view_count         (view_count),
    .view_unlinked      (view_unlinked),
    .backlogged         (queue_backlogged),
    .backlogged_next    (backlogged_next)
  );

  // DATA STAGE, ENQUEUE
  // With no slot left to reserve the new tail stays unlinked, and with no slot for the descriptor the
  // enqueue writes nothing and is issued again from the FIFO.
  assign view_empty     = view_count == 11'd0;
  assign needs_slot     = view_empty || view_unlinked;
  assign enqueue_fail   = needs_slot && (cache_count == 5'd0 || (!view_empty && link_busy));
  assign has_next       = needs_slot ? cache_count >= 5'd2 : cache_count != 5'd0;
  assign enqueue_go     = data_enqueue && !enqueue_fail;
  assign enqueue_target = needs_slot ? first_slot : view_tail;
  assign enqueue_next   = needs_slot ? second_slot : first_slot;
  assign take           = enqueue_go ? {1'b0, needs_slot} + {1'b0, has_next} : 2'd0;
  assign link_start     = enqueue_go && !view_empty && view_unlinked;

  // DATA STAGE, DEQUEUE
  // A dequeue that reaches a tail still waiting for its link takes the link target as its next head.
  assign link_match = data_valid && data_dequeue && link_busy && link_queue == data_queue && link_slot == view_head_for_read;

  // BANK REQUEST
  assign main_valid   = data_valid && (data_dequeue || !enqueue_fail);
  assign main_pointer = data_dequeue ? view_head_for_read : enqueue_target;
  assign main_word    = {has_next ? enqueue_next : 10'd0, head_length, head_handle};

  // WRITE STAGE REGISTERS
  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= main_valid;
    end
  end

  always @(posedge clk) begin
    write_dequeue       <= data_dequeue;
    write_queue         <= data_queue;
    write_gw            <= data_gw;
    write_slot          <= view_head_for_read;
    write_head          <= view_empty ? enqueue_target : view_head;
    write_head_enable   <= data_dequeue || view_empty;
    write_tail          <= data_dequeue ? view_tail : (has_next ? enqueue_next : enqueue_target);
    write_tail_enable   <= !data_dequeue;
    write_count         <= data_dequeue ? view_count - 11'd1 : view_count + 11'd1;
    write_unlinked      <= data_dequeue ? view_count != 11'd1 && view_unlinked : !has_next;
    write_take_link     <= link_match;
    write_link_next     <= link_target;
    write_free_reserved <= data_dequeue && view_count == 11'd1 && !view_unlinked;
  end

  // WRITE STAGE
  assign resolved_head = !write_dequeue ? write_head : (write_take_link ? write_link_next : main_read_word[63:54]);

  assign out_valid  = write_valid && write_dequeue;
  assign out_queue  = write_queue;
  assign out_gw     = write_gw;
  assign out_length = main_read_word[53:40];
  assign out_handle = main_read_word[39:0];
  assign svc_valid  = out_valid;
  assign svc_queue  = write_queue;
  assign svc_length = main_read_word[53:40];

  // FREE SLOTS
  // A drained queue gives back its reserved tail with its last descriptor's slot.
  free_pool pool (
    .clk               (clk),
    .reset             (reset),
    .take              (take),
    .free_first_valid  (out_valid),
    .free_first_slot   (write_slot),
    .free_second_valid (out_valid && write_free_reserved),
    .free_second_slot  (write_tail),
    .first_slot        (first_slot),
    .second_slot       (second_slot),
    .cache_count       (cache_count),
    .free_count        (free_count),
    .throttle          (throttle),
    .idle              (pool_idle),
    .refill_request    (refill_request),
    .refill_pointer    (refill_pointer),
    .refill_grant      (refill_grant),
    .refill_next       (refill_next),
    .refill_pair       (refill_pair),
    .spill_request     (spill_request),
    .spill_pointer     (spill_pointer),
    .spill_next        (spill_next),
    .spill_pair        (spill_pair),
    .spill_grant       (spill_grant)
  );

  // LATE LINK
  late_link link (
    .clk           (clk),
    .reset         (reset),
    .start         (link_start),
    .start_queue   (data_queue),
    .start_slot    (view_tail),
    .start_target  (enqueue_target),
    .cancel        (link_match),
    .grant         (link_grant),
    .read_payload  (link_payload),
    .busy          (link_busy),
    .busy_next     (link_busy_next),
    .queue         (link_queue),
    .slot          (link_slot),
    .target        (link_target),
    .request       (link_request),
    .request_write (link_write),
    .request_word  (link_word)
  );

  // DESCRIPTOR BANKS
  descriptor_banks banks (
    .clk               (clk),
    .main_valid        (main_valid),
    .main_write        (!data_dequeue),
    .main_pointer      (main_pointer),
    .main_word         (main_word),
    .link_request      (link_request),
    .link_write        (link_write),
    .link_pointer      (link_slot),
    .link_word         (link_word),
    .link_grant        (link_grant),
    .refill_request    (refill_request),
    .refill_pointer    (refill_pointer),
    .refill_grant      (refill_grant),
    .spill_request     (spill_request),
    .spill_pointer     (spill_pointer),
    .spill_next        (spill_next),
    .spill_pair        (spill_pair),
    .spill_grant       (spill_grant),
    .main_read_word    (main_read_word),
    .link_read_payload (link_payload),
    .refill_read_next  (refill_next),
    .refill_read_pair  (refill_pair)
  );

  // SERVABLE QUEUES
  // A queue is held from its decision until its count is written back, and while a link of its tail waits.
  // Every queue is held while the free-pointer cache is too full to take the slots of more dequeues.
  assign link_lock_queue = link_start ? data_queue : link_queue;
  assign decision_lock   = deq_valid ? (64'd1 << deq_queue) : 64'd0;
  assign data_lock       = data_valid && data_dequeue ? (64'd1 << data_queue) : 64'd0;
  assign link_lock       = link_busy_next ? (64'd1 << link_lock_queue) : 64'd0;

  always @(posedge clk) begin
    if (reset) begin
      queue_servable <= 64'd0;
    end else begin
      queue_servable <= backlogged_next & ~decision_lock & ~data_lock & ~link_lock & {64{!throttle}};
    end
  end

  // OCCUPANCY AND HOLD
  occupancy beams (
    .clk           (clk),
    .reset         (reset),
    .arrive_valid  (enq_valid),
    .arrive_beam   (enq_queue[5:3]),
    .depart_valid  (out_valid),
    .depart_beam   (write_queue[5:3]),
    .occupancy_cap (occ_cap),
    .free_count    (free_count),
    .hold_beam     (hold_beam)
  );

  // IDLE
  assign engine_idle = fifo_count == 3'd0 && !deq_valid && !data_valid && !write_valid && !link_busy && pool_idle
                       && queue_backlogged == 64'd0;

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(data_valid && data_dequeue) || !view_empty);
      assert (!(data_valid && data_dequeue && write_valid && write_dequeue && write_queue == data_queue));
      assert (!(enqueue_issue && data_enqueue && enqueue_fail));
      assert (!enq_valid || {1'b0, enq_queue[2:0]} < CLASS_LIMIT);
    end
  end

endmodule
