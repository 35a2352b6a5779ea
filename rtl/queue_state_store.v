// Queue-state store, with forwarding of the two writes that a regfile read cannot return yet.
module queue_state_store (
  input  wire        clk,
  input  wire        reset,
  input  wire        read_enable,
  input  wire [5:0]  read_queue,
  input  wire [5:0]  view_queue,            // queue read in the previous cycle
  input  wire        write_valid,
  input  wire [5:0]  write_queue,
  input  wire [9:0]  write_head,
  input  wire [9:0]  write_head_early,      // head without the bank data of a dequeue
  input  wire        write_head_enable,
  input  wire [9:0]  write_tail,
  input  wire        write_tail_enable,
  input  wire [10:0] write_count,
  input  wire        write_unlinked,
  output wire [9:0]  view_head,
  output wire [9:0]  view_head_for_read,
  output wire [9:0]  view_tail,
  output wire [10:0] view_count,
  output wire        view_unlinked,
  output wire [63:0] backlogged,
  output wire [63:0] backlogged_next
);

  reg  [63:0] backlogged_flags;
  reg  [63:0] unlinked_flags;           // tail holds a descriptor with no next pointer
  reg         last_valid;
  reg  [5:0]  last_queue;
  reg  [9:0]  last_head;
  reg  [9:0]  last_tail;
  reg  [10:0] last_count;
  reg         last_unlinked;

  // The regfile word has 33 bits that no field uses.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [63:0] write_word;
  wire [63:0] write_mask;
  wire [63:0] write_select;
  wire [10:0] stored_count;
  wire        last_match;
  wire        current_match;

  // REGFILE
  // Word layout: head [9:0], tail [19:10], count [30:20]; the other bits are never written.
  assign write_word = {33'd0, write_count, write_tail, write_head};
  assign write_mask = {33'd0, {11{1'b1}}, {10{write_tail_enable}}, {10{write_head_enable}}};

  regfile_64x64 store (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_queue),
    .read_data     (read_word),
    .write_enable  (write_valid),
    .write_address (write_queue),
    .write_data    (write_word),
    .write_mask    (write_mask)
  );

  // FLAGS
  // An entry is trusted only while its queue is backlogged, so the regfile needs no clearing after reset.
  assign write_select    = write_valid ? (64'd1 << write_queue) : 64'd0;
  assign backlogged_next = (backlogged_flags & ~write_select) | (write_select & {64{write_count != 11'd0}});

  always @(posedge clk) begin
    if (reset) begin
      backlogged_flags <= 64'd0;
      unlinked_flags   <= 64'd0;
    end else begin
      backlogged_flags <= backlogged_next;
      unlinked_flags   <= (unlinked_flags & ~write_select) | (write_select & {64{write_unlinked}});
    end
  end

  // LAST WRITE
  // The regfile returns an unknown word when read at the edge that writes it, so the last write is kept one more cycle.
  always @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_valid;
    end
  end

  always @(posedge clk) begin
    last_queue    <= write_queue;
    last_head     <= write_head;
    last_tail     <= write_tail;
    last_count    <= write_count;
    last_unlinked <= write_unlinked;
  end

  // FORWARDING
  // The write presented in the same cycle wins over the last write, which wins over the regfile.
  assign stored_count  = backlogged_flags[view_queue] ? read_word[30:20] : 11'd0;
  assign last_match    = last_valid && last_queue == view_queue;
  assign current_match = write_valid && write_queue == view_queue;

  assign view_head     = current_match ? write_head     : (last_match ? last_head     : read_word[9:0]);
  assign view_tail     = current_match ? write_tail     : (last_match ? last_tail     : read_word[19:10]);
  assign view_count    = current_match ? write_count    : (last_match ? last_count    : stored_count);
  assign view_unlinked = current_match ? write_unlinked : (last_match ? last_unlinked : unlinked_flags[view_queue]);

  // A dequeue never reads the queue of a dequeue in its write stage, so its bank address skips the bank data.
  assign view_head_for_read = current_match ? write_head_early : (last_match ? last_head : read_word[9:0]);

  assign backlogged = backlogged_flags;

endmodule
