// Smoke test of the top level with descriptors, APB access, a commit and an ACM update.
`timescale 1ps / 1ps

module rideau_sched_smoke_tb;

  localparam int CLOCK_HALF = 556;
  localparam int PCLOCK_HALF = 5000;
  localparam int STROBE_PERIOD = 300;

  // DUT SIGNALS
  logic        clk = 0;
  logic        rst_n = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;
  logic        cls_valid = 0;
  logic [79:0] cls_data = 0;
  logic        cls_ready;
  logic [63:0] cls_hold;
  logic        acm_valid = 0;
  logic [5:0]  acm_beam = 0;
  logic [5:0]  acm_modcod = 0;
  logic        sf_strobe = 0;
  logic [3:0]  gw_valid;
  logic [71:0] gw_data [4];
  logic [3:0]  gw_credit = 0;
  logic        pclk = 0;
  logic        presetn = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  rideau_sched dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cls_valid  (cls_valid),
    .cls_data   (cls_data),
    .cls_ready  (cls_ready),
    .cls_hold   (cls_hold),
    .acm_valid  (acm_valid),
    .acm_beam   (acm_beam),
    .acm_modcod (acm_modcod),
    .sf_strobe  (sf_strobe),
    .gw0_valid  (gw_valid[0]),
    .gw0_data   (gw_data[0]),
    .gw0_credit (gw_credit[0]),
    .gw1_valid  (gw_valid[1]),
    .gw1_data   (gw_data[1]),
    .gw1_credit (gw_credit[1]),
    .gw2_valid  (gw_valid[2]),
    .gw2_data   (gw_data[2]),
    .gw2_credit (gw_credit[2]),
    .gw3_valid  (gw_valid[3]),
    .gw3_data   (gw_data[3]),
    .gw3_credit (gw_credit[3]),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr)
  );

  always #(CLOCK_HALF) clk = ~clk;
  always #(PCLOCK_HALF) pclk = ~pclk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // SUPERFRAME STROBE
  realtime strobe_times [$];
  bit strobes_on = 0;

  always @(posedge clk) begin
    if (sf_strobe) strobe_times.push_back($realtime);
  end

  initial begin
    forever begin
      repeat (STROBE_PERIOD) @(posedge clk);
      #1;
      sf_strobe = strobes_on;
      @(posedge clk);
      #1;
      sf_strobe = 0;
    end
  end

  // GATEWAYS AND SCOREBOARD
  // Each gateway frees a buffer entry one cycle after it takes a descriptor.
  logic [1:0]  beam_gateway [64];
  logic [39:0] expected_handle [64][$];
  logic [2:0]  expected_class [64][$];
  logic [8:0]  expected_sequence [64];
  int          received = 0;
  int          return_pending [4];

  initial for (int b = 0; b < 64; b++) expected_sequence[b] = 0;

  always @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      gw_credit[g] <= return_pending[g] != 0;
      if (return_pending[g] != 0) return_pending[g]--;
      if (gw_valid[g]) begin
        automatic logic [5:0]  beam = gw_data[g][71:66];
        automatic logic [39:0] handle = gw_data[g][48:9];
        return_pending[g]++;
        received++;
        if (beam_gateway[beam] != 2'(g)) fail($sformatf("beam %0d on gateway %0d", beam, g));
        if (expected_handle[beam].size() == 0) begin
          fail($sformatf("unexpected descriptor of beam %0d", beam));
        end else begin
          if (handle != expected_handle[beam][0]) fail($sformatf("beam %0d handle out of order", beam));
          if (gw_data[g][65:63] != expected_class[beam][0]) fail($sformatf("beam %0d class", beam));
          void'(expected_handle[beam].pop_front());
          void'(expected_class[beam].pop_front());
        end
        if (gw_data[g][8:0] != expected_sequence[beam]) fail($sformatf("beam %0d sequence", beam));
        expected_sequence[beam] = expected_sequence[beam] + 1;
      end
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error, output logic [31:0] read_data);
    int wait_cycles = 0;
    @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1;
    do begin
      @(posedge pclk);
      #1;
      wait_cycles++;
    end while (!pready && wait_cycles < 40);
    if (!pready) fail($sformatf("APB access to %03h never completed", address));
    if (wait_cycles < 4 || wait_cycles > 12) fail($sformatf("APB access to %03h took %0d cycles", address, wait_cycles));
    if (pslverr != expect_error) fail($sformatf("APB access to %03h: pslverr %0b", address, pslverr));
    read_data = prdata;
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    apb_access(1, address, data, expect_error, unused);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_access(0, address, 0, 0, value);
    if (value !== expected) fail($sformatf("read %03h = %08h, expected %08h", address, value, expected));
  endtask

  task automatic commit_and_wait(input bit request);
    logic [31:0] value;
    int polls = 0;
    if (request) apb_write(12'h004, 1);
    do begin
      apb_access(0, 12'h004, 0, 0, value);
      polls++;
    end while (value[0] && polls < 200);
    if (value[0]) fail("commit never issued");
  endtask

  // CLASSIFIER
  logic [39:0] next_handle = 40'h1;

  task automatic send_descriptors(input int count);
    for (int n = 0; n < count; n++) begin
      automatic logic [5:0] beam = 6'($urandom_range(0, 63));
      automatic logic [2:0] class_value = 3'($urandom_range(0, 7));
      automatic logic [13:0] length = 14'($urandom_range(64, 1500));
      while (cls_hold[beam]) @(posedge clk);
      expected_handle[beam].push_back(next_handle);
      expected_class[beam].push_back(class_value);
      #1;
      cls_valid = 1;
      cls_data = {beam, class_value, length, next_handle, 17'($urandom)};
      do @(posedge clk); while (!cls_ready);
      next_handle++;
    end
    #1;
    cls_valid = 0;
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    int outstanding;
    do begin
      @(posedge clk);
      waited++;
      outstanding = 0;
      for (int b = 0; b < 64; b++) outstanding += expected_handle[b].size();
    end while (outstanding != 0 && waited < limit);
    if (outstanding != 0) fail($sformatf("%0d descriptors never left", outstanding));
  endtask

  // COMMIT TIMING
  // Every partition must copy its shadow registers 4 cycles after the edge
  // that sampled the strobe.
  task automatic check_commit_time(input int expected_commits);
    realtime copy_time = dut.slice[0].scheduler.last_commit_time;
    bit found = 0;
    if (dut.slice[0].scheduler.commits != expected_commits) fail("partition 0 commit count");
    if (dut.slice[1].scheduler.last_commit_time != copy_time || dut.slice[2].scheduler.last_commit_time != copy_time
        || dut.slice[3].scheduler.last_commit_time != copy_time || dut.slice[4].scheduler.last_commit_time != copy_time
        || dut.slice[5].scheduler.last_commit_time != copy_time || dut.slice[6].scheduler.last_commit_time != copy_time
        || dut.slice[7].scheduler.last_commit_time != copy_time) fail("partitions committed in different cycles");
    foreach (strobe_times[s]) if (strobe_times[s] + 4 * 2 * CLOCK_HALF == copy_time) found = 1;
    if (!found) fail($sformatf("commit at %0t not 4 cycles after a sampled strobe (last %0t)", copy_time, strobe_times[$]));
  endtask

  // TEST
  initial begin
    logic [31:0] value;
    for (int b = 0; b < 64; b++) beam_gateway[b] = 2'(b / 16);

    repeat (5) @(posedge pclk);
    presetn = 1;
    repeat (60) @(posedge clk);
    rst_n = 1;
    repeat (10) @(posedge clk);

    // registers after reset
    apb_expect(12'h000, 32'h52530007);
    apb_expect(12'h010, 128);
    apb_expect(12'h014, 4096);
    apb_expect(12'h100 + 4 * 37, 2);
    apb_expect(12'h044, 256);
    for (int g = 0; g < 4; g++) apb_write(12'h020 + 12'(4 * g), 16);
    apb_expect(12'h028, 16);

    // first commit: capacities from the efficiency table and the rates
    apb_write(12'h500, 32'h0200);
    apb_write(12'h504, 32'h0400);
    apb_write(12'h300 + 4 * 5, 32'h8000);
    apb_write(12'h300 + 4 * 12, 32'h4000);
    apb_expect(12'h500, 32'h0200);
    apb_expect(12'h314, 32'h8000);
    strobes_on = 1;
    apb_write(12'h004, 1);
    apb_access(0, 12'h008, 0, 0, value);
    if (!value[8]) fail("STATUS does not show the load");
    apb_write(12'h100 + 4 * 3, 1, 1);
    apb_write(12'h004, 1, 1);
    apb_expect(12'h004, 1);
    apb_expect(12'h10C, 0);
    commit_and_wait(0);
    apb_expect(12'h00C, 32'h0000_0001);
    apb_expect(12'h414, 32'h8000);
    check_commit_time(1);
    if (dut.slice[0].scheduler.capacity_active[5] != 20'h01000) fail("capacity of beam 5");
    if (dut.slice[1].scheduler.capacity_active[4] != 20'h00800) fail("capacity of beam 12");
    if (dut.slice[7].scheduler.map_active[7] != 2'd3) fail("map of beam 63");

    // traffic on the reset map
    send_descriptors(300);
    drain(5000);
    $display("phase 1: %0d descriptors received", received);

    // remap partition 0's beams to gateway 3
    for (int b = 0; b < 8; b++) apb_write(12'h100 + 12'(4 * b), 3);
    commit_and_wait(1);
    for (int b = 0; b < 8; b++) beam_gateway[b] = 2'd3;
    apb_expect(12'h200, 3);
    apb_expect(12'h00C, 32'h0000_0002);
    check_commit_time(2);

    // ACM update of beam 5 to MODCOD 1, committed alone at a strobe
    @(posedge clk);
    #1;
    acm_valid = 1;
    acm_beam = 5;
    acm_modcod = 1;
    @(posedge clk);
    #1;
    acm_valid = 0;
    repeat (2 * STROBE_PERIOD) @(posedge clk);
    apb_expect(12'h614, 1);
    apb_expect(12'h00C, 32'h0001_0002);
    check_commit_time(3);
    if (dut.slice[0].scheduler.capacity_active[5] != 20'h02000) fail("capacity of beam 5 after ACM");

    // traffic on the new map
    send_descriptors(300);
    drain(5000);
    $display("phase 2: %0d descriptors received", received);
    if (dut.slice[0].scheduler.errors + dut.slice[1].scheduler.errors + dut.slice[2].scheduler.errors
        + dut.slice[3].scheduler.errors + dut.slice[4].scheduler.errors + dut.slice[5].scheduler.errors
        + dut.slice[6].scheduler.errors + dut.slice[7].scheduler.errors != 0) fail("partition model errors");
    apb_expect(12'h020, 16);

    if (errors == 0 && received == 600) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors, %0d received)", errors, received);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
