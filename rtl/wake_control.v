// Wake request to one partition and the rule that allows a transfer to it.
module wake_control (
  input  wire clk,
  input  wire reset_n,
  input  wire reason,          // something is waiting for the partition
  input  wire partition_awake,
  output reg  wake,
  output reg  awake_seen,
  output wire send_allowed
);

  // wake stays up for 16 cycles after the last reason, so that closely spaced
  // descriptors do not each wait for a new wake round trip.
  localparam [3:0] LINGER_CYCLES = 4'd15;
  localparam [3:0] HELD_CYCLES   = 4'd8;

  reg  [3:0] linger;
  reg  [3:0] held;             // cycles with wake high, up to 8

  wire       wake_next = reason | (linger != 4'd0);

  always @(posedge clk) begin
    if (!reset_n) begin
      wake       <= 1'b0;
      linger     <= 4'd0;
      held       <= 4'd0;
      awake_seen <= 1'b0;
    end else begin
      wake       <= wake_next;
      awake_seen <= partition_awake;
      if (reason) begin
        linger <= LINGER_CYCLES;
      end else if (linger != 4'd0) begin
        linger <= linger - 4'd1;
      end
      if (!wake_next) begin
        held <= 4'd0;
      end else if (held != HELD_CYCLES) begin
        held <= held + 4'd1;
      end
    end
  end

  assign send_allowed = awake_seen & (held == HELD_CYCLES);

endmodule
