// APB completer on pclk that hands each access to the core over a request and acknowledge pair.
module apb_slave (
  input  wire        pclk,
  input  wire        reset_n,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:2] paddr,
  input  wire [15:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  output reg         request,
  output reg  [11:2] request_address,
  output reg  [15:0] request_write_data,
  output reg         request_write,
  input  wire        acknowledge,
  input  wire        response_error,
  input  wire [31:0] response_read_data
);

  wire acknowledge_seen;

  sync_2ff acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // A new request waits until the core has dropped the last acknowledge,
  // also after an APB reset that cut a handshake short.
  wire access = psel & penable & ~pready;
  wire start  = access & ~request & ~acknowledge_seen;
  wire finish = request & acknowledge_seen;

  always @(posedge pclk) begin
    if (!reset_n) begin
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready <= finish;
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
        pslverr <= response_error;
        prdata  <= request_write ? 32'd0 : response_read_data;
      end
    end
  end

  // The request fields have no reset, so an APB reset never changes what the core may still read.
  always @(posedge pclk) begin
    if (start) begin
      request_address    <= paddr;
      request_write_data <= pwdata;
      request_write      <= pwrite;
    end
  end

endmodule
