// Six-entry spine FIFO that holds ingress entries beside one partition.
module spine_fifo (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        write_valid,
  input  wire [59:0] write_entry,
  input  wire        read,
  output wire [59:0] head,
  output wire        not_empty
);

  // One entry for each cycle of the spine credit round trip.
  localparam [2:0] DEPTH = 3'd6;
  localparam [2:0] LAST  = DEPTH - 3'd1;

  reg [59:0] entry [0:5];
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [2:0]  count;

  always @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer] <= write_entry;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 3'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'd0, write_valid} - {2'd0, read};
    end
  end

  // The pointers never reach 6 or 7, so bit 0 alone picks within the upper
  // pair and no read can pass the end of the array.
  wire [59:0] lower_head = entry[{1'b0, read_pointer[1:0]}];
  wire [59:0] upper_head = read_pointer[0] ? entry[5] : entry[4];

  assign head      = read_pointer[2] ? upper_head : lower_head;
  assign not_empty = count != 3'd0;

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!write_valid || count != DEPTH);
      assert (!read || not_empty);
      assert (write_pointer <= LAST && read_pointer <= LAST);
    end
  end

endmodule
