// Four descriptor banks of 256 words with the arbitration of their single ports.
module descriptor_banks (
  input  wire        clk,
  input  wire        main_valid,
  input  wire        main_write,
  input  wire [9:0]  main_pointer,
  input  wire [63:0] main_word,
  input  wire        link_request,
  input  wire        link_write,
  input  wire [9:0]  link_pointer,
  input  wire [63:0] link_word,
  output wire        link_grant,
  input  wire        refill_request,
  input  wire [9:0]  refill_pointer,
  output wire        refill_grant,
  input  wire        spill_request,
  input  wire [9:0]  spill_pointer,
  input  wire [9:0]  spill_next,
  input  wire [9:0]  spill_pair,
  output wire        spill_grant,
  output wire [63:0] main_read_word,
  output wire [53:0] link_read_payload,
  output wire [9:0]  refill_read_next,
  output wire [9:0]  refill_read_pair
);

  wire [1:0]  main_bank;
  wire [1:0]  link_bank;
  wire [1:0]  refill_bank;
  wire [1:0]  spill_bank;
  wire [63:0] read_data [0:3];
  reg  [1:0]  main_read_bank;
  reg  [1:0]  link_read_bank;
  reg  [1:0]  refill_read_bank;

  assign main_bank   = main_pointer[9:8];
  assign link_bank   = link_pointer[9:8];
  assign refill_bank = refill_pointer[9:8];
  assign spill_bank  = spill_pointer[9:8];

  // GRANTS
  // The dequeue or enqueue of the data stage owns its bank, then the link, the refill and the spill in that order.
  assign link_grant   = link_request && !(main_valid && main_bank == link_bank);
  assign refill_grant = refill_request
                        && !(main_valid && main_bank == refill_bank)
                        && !(link_grant && link_bank == refill_bank);
  assign spill_grant  = spill_request
                        && !(main_valid && main_bank == spill_bank)
                        && !(link_grant && link_bank == spill_bank)
                        && !(refill_grant && refill_bank == spill_bank);

  // BANKS
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : slice
      wire        main_hit;
      wire        link_hit;
      wire        refill_hit;
      wire        spill_hit;
      wire        enable;
      wire        write;
      wire [7:0]  address;
      wire [9:0]  next;
      wire [53:0] payload;

      assign main_hit   = main_valid && main_bank == bank;
      assign link_hit   = link_grant && link_bank == bank;
      assign refill_hit = refill_grant && refill_bank == bank;
      assign spill_hit  = spill_grant && spill_bank == bank;
      assign enable     = main_hit || link_hit || refill_hit || spill_hit;
      assign write      = main_hit ? main_write : (link_hit ? link_write : spill_hit);

      assign address = main_hit   ? main_pointer[7:0]
                     : link_hit   ? link_pointer[7:0]
                     : refill_hit ? refill_pointer[7:0]
                     :              spill_pointer[7:0];

      // A free-list node holds its next node and, in the low payload bits, a second free slot.
      assign next    = main_hit ? main_word[63:54] : (link_hit ? link_word[63:54] : spill_next);
      assign payload = main_hit ? main_word[53:0] : (link_hit ? link_word[53:0] : {44'd0, spill_pair});

      sram_256x64 memory (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data ({next, payload}),
        .read_data  (read_data[bank])
      );
    end
  endgenerate

  // READ DATA
  always @(posedge clk) begin
    main_read_bank   <= main_bank;
    link_read_bank   <= link_bank;
    refill_read_bank <= refill_bank;
  end

  assign main_read_word    = read_data[main_read_bank];
  assign link_read_payload = read_data[link_read_bank][53:0];
  assign refill_read_next  = read_data[refill_read_bank][63:54];
  assign refill_read_pair  = read_data[refill_read_bank][9:0];

endmodule
