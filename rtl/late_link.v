// Late link of an unlinked tail, made by a read-modify-write of its bank word.
module late_link (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [5:0]  start_queue,
  input  wire [9:0]  start_slot,
  input  wire [9:0]  start_target,
  input  wire        cancel,                // the tail itself is being dequeued
  input  wire        grant,
  input  wire [53:0] read_payload,
  output wire        busy,
  output wire        busy_next,
  output wire [5:0]  queue,
  output wire [9:0]  slot,
  output wire [9:0]  target,
  output wire        request,
  output wire        request_write,
  output wire [63:0] request_word
);

  localparam [1:0] READ    = 2'd0;
  localparam [1:0] CAPTURE = 2'd1;
  localparam [1:0] WRITE   = 2'd2;

  reg        active;
  reg [1:0]  phase;
  reg [5:0]  link_queue;
  reg [9:0]  link_slot;
  reg [9:0]  link_target;
  reg [53:0] payload;

  wire       done;

  // BANK REQUEST
  assign request       = active && !cancel && phase != CAPTURE;
  assign request_write = phase == WRITE;
  assign request_word  = {link_target, payload};
  assign done          = request && request_write && grant;

  // STATE
  assign busy_next = start || (active && !cancel && !done);

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= busy_next;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      phase       <= READ;
      link_queue  <= start_queue;
      link_slot   <= start_slot;
      link_target <= start_target;
    end else if (phase == READ && request && grant) begin
      phase <= CAPTURE;
    end else if (phase == CAPTURE) begin
      phase   <= WRITE;
      payload <= read_payload;
    end
  end

  // OUTPUTS
  assign busy   = active;
  assign queue  = link_queue;
  assign slot   = link_slot;
  assign target = link_target;

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(start && active));
    end
  end

endmodule
