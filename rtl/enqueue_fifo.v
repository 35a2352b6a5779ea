// Four-entry input FIFO of the queue engine, read at two depths.
module enqueue_fifo (
  input  wire        clk,
  input  wire        reset,
  input  wire        push,
  input  wire [5:0]  push_queue,
  input  wire [13:0] push_length,
  input  wire [39:0] push_handle,
  input  wire        pop,
  input  wire        issue_second,          // read the entry behind the head
  output wire [2:0]  count,
  output wire [5:0]  issue_queue,
  output wire [13:0] head_length,
  output wire [39:0] head_handle,
  output reg         credit
);

  reg [5:0]  entry_queue  [0:3];
  reg [13:0] entry_length [0:3];
  reg [39:0] entry_handle [0:3];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  entry_count;

  wire [1:0] issue_pointer;

  // POINTERS
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      entry_count   <= 3'd0;
      credit        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      entry_count <= entry_count + {2'd0, push} - {2'd0, pop};
      credit      <= pop;
    end
  end

  // ENTRIES
  always @(posedge clk) begin
    if (push) begin
      entry_queue[write_pointer]  <= push_queue;
      entry_length[write_pointer] <= push_length;
      entry_handle[write_pointer] <= push_handle;
    end
  end

  // OUTPUTS
  assign issue_pointer = read_pointer + {1'b0, issue_second};
  assign count         = entry_count;
  assign issue_queue   = entry_queue[issue_pointer];
  assign head_length   = entry_length[read_pointer];
  assign head_handle   = entry_handle[read_pointer];

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!push || entry_count != 3'd4);
      assert (!pop || entry_count != 3'd0);
    end
  end

endmodule
