// Eight-entry spine FIFO that holds ingress entries beside one partition.
module spine_fifo (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        write_valid,
  input  wire [59:0] write_entry,
  input  wire        read,
  output wire [59:0] head,
  output wire        not_empty
);

  reg [59:0] entry [0:7];
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [3:0]  count;

  always @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer] <= write_entry;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write_valid};
      read_pointer  <= read_pointer + {2'd0, read};
      count         <= count + {3'd0, write_valid} - {3'd0, read};
    end
  end

  assign head      = entry[read_pointer];
  assign not_empty = count != 4'd0;

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!write_valid || count != 4'd8);
      assert (!read || not_empty);
    end
  end

endmodule
