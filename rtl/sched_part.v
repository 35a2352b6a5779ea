// Scheduler partition for eight beams, hardened once and placed eight times.
module sched_part #(
  parameter NUM_CLASSES = 7
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out,
  input  wire        wake,
  output reg         awake,
  input  wire        enq_valid,
  input  wire [2:0]  enq_beam,
  input  wire [2:0]  enq_class,
  input  wire [53:0] enq_data,
  output reg         enq_credit,
  output reg  [7:0]  hold_beam,
  input  wire        grant_valid,
  input  wire [1:0]  grant_gw,
  output reg  [3:0]  ready_gw,
  output reg         deq_valid,
  output reg  [1:0]  deq_gw,
  output reg  [2:0]  deq_beam,
  output reg  [2:0]  deq_class,
  output reg  [53:0] deq_data,
  output reg  [8:0]  deq_seq,
  input  wire        cfg_valid,
  input  wire [5:0]  cfg_addr,
  input  wire [19:0] cfg_data,
  input  wire        cfg_commit
);

  // SCAN
  // The chains are stitched in the layout, which then drives scan_out.
  assign scan_out = 8'd0;

  // UNGATED CLOCK DOMAIN
  // The port flop opens the clock gate. A second stage, placed among the logic, drives the reset of the core.
  reg  reset_sampled_n;
  reg  reset;
  reg  wake_sampled;
  reg  tick;
  wire gate_enable;
  wire quiet;

  wire reset_request = ~reset_sampled_n;

  always @(posedge clk) begin
    reset_sampled_n <= rst_n;
    reset           <= reset_request;
  end

  always @(posedge clk) begin
    if (reset) begin
      wake_sampled <= 1'b0;
      tick         <= 1'b0;
    end else begin
      wake_sampled <= wake;
      tick         <= ~tick;
    end
  end

  power_control power (
    .clk         (clk),
    .reset       (reset_request),
    .wake        (wake_sampled),
    .quiet       (quiet),
    .gate_enable (gate_enable)
  );

  always @(posedge clk) begin
    awake <= gate_enable;
  end

  // ROOT CLOCK GATE
  wire core_clock;

  clock_gate root_gate (
    .clock       (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (core_clock)
  );

  // INPUT PORT FLOPS
  reg         enq_valid_sampled;
  reg  [2:0]  enq_beam_sampled;
  reg  [2:0]  enq_class_sampled;
  reg  [53:0] enq_data_sampled;
  reg         grant_valid_sampled;
  reg  [1:0]  grant_gw_sampled;
  reg         cfg_valid_sampled;
  reg  [5:0]  cfg_addr_sampled;
  reg  [19:0] cfg_data_sampled;
  reg         cfg_commit_sampled;

  always @(posedge core_clock) begin
    if (reset) begin
      enq_valid_sampled   <= 1'b0;
      grant_valid_sampled <= 1'b0;
      cfg_valid_sampled   <= 1'b0;
      cfg_commit_sampled  <= 1'b0;
    end else begin
      enq_valid_sampled   <= enq_valid;
      grant_valid_sampled <= grant_valid;
      cfg_valid_sampled   <= cfg_valid;
      cfg_commit_sampled  <= cfg_commit;
    end
  end

  always @(posedge core_clock) begin
    enq_beam_sampled  <= enq_beam;
    enq_class_sampled <= enq_class;
    enq_data_sampled  <= enq_data;
    grant_gw_sampled  <= grant_gw;
    cfg_addr_sampled  <= cfg_addr;
    cfg_data_sampled  <= cfg_data;
  end

  // CLASS FOLDING
  localparam [2:0] LAST_CLASS = 3'(NUM_CLASSES - 1);

  wire [2:0] enq_class_folded;

  generate
    if (NUM_CLASSES < 8) begin : fold
      assign enq_class_folded = (enq_class_sampled > LAST_CLASS) ? LAST_CLASS : enq_class_sampled;
    end else begin : direct
      assign enq_class_folded = enq_class_sampled;
    end
  endgenerate

  // CONFIGURATION
  wire [7:0][19:0]             capacity;
  wire [7:0][1:0]              gateway;
  wire [NUM_CLASSES-1:0][15:0] inverse_weight;
  wire [10:0]                  occupancy_cap;
  wire [16:0]                  burst_floor;

  config_registers #(
    .NUM_CLASSES (NUM_CLASSES)
  ) configuration (
    .clk            (core_clock),
    .reset          (reset),
    .write_valid    (cfg_valid_sampled),
    .write_address  (cfg_addr_sampled),
    .write_data     (cfg_data_sampled),
    .commit         (cfg_commit_sampled),
    .capacity       (capacity),
    .gateway        (gateway),
    .inverse_weight (inverse_weight),
    .occupancy_cap  (occupancy_cap),
    .burst_floor    (burst_floor)
  );

  // QUEUE ENGINE
  wire        decision_valid;
  wire [2:0]  decision_beam;
  wire [2:0]  decision_class;
  wire [1:0]  decision_gw;
  wire [31:0] decision_tag;
  wire        engine_credit;
  wire [7:0]  engine_hold;
  wire [63:0] queue_backlogged;
  wire [63:0] queue_servable;
  wire        out_valid;
  wire [5:0]  out_queue;
  wire [1:0]  out_gw;
  wire [13:0] out_length;
  wire [39:0] out_handle;
  wire        svc_valid;
  wire [5:0]  svc_queue;
  wire [13:0] svc_length;
  wire        engine_idle;

  queue_engine #(
    .NUM_CLASSES (NUM_CLASSES)
  ) engine (
    .clk              (core_clock),
    .reset            (reset),
    .enq_valid        (enq_valid_sampled),
    .enq_queue        ({enq_beam_sampled, enq_class_folded}),
    .enq_length       (enq_data_sampled[53:40]),
    .enq_handle       (enq_data_sampled[39:0]),
    .occ_cap          (occupancy_cap),
    .deq_valid        (decision_valid),
    .deq_queue        ({decision_beam, decision_class}),
    .deq_gw           (decision_gw),
    .enq_credit       (engine_credit),
    .hold_beam        (engine_hold),
    .queue_backlogged (queue_backlogged),
    .queue_servable   (queue_servable),
    .out_valid        (out_valid),
    .out_queue        (out_queue),
    .out_gw           (out_gw),
    .out_length       (out_length),
    .out_handle       (out_handle),
    .svc_valid        (svc_valid),
    .svc_queue        (svc_queue),
    .svc_length       (svc_length),
    .engine_idle      (engine_idle)
  );

  // FINISH TAGS
  wire        departure_valid;
  wire [2:0]  departure_beam;
  wire [2:0]  departure_class;
  wire        charge_valid;
  wire [2:0]  charge_beam;
  wire [13:0] charge_length;
  wire        tag_write_valid;
  wire [2:0]  tag_write_beam;
  wire [2:0]  tag_write_class;
  wire [31:0] tag_write_value;
  wire        service_busy;

  finish_tag #(
    .NUM_CLASSES (NUM_CLASSES)
  ) finish (
    .clk             (core_clock),
    .reset           (reset),
    .tick            (tick),
    .decision_valid  (decision_valid),
    .decision_beam   (decision_beam),
    .decision_class  (decision_class),
    .decision_tag    (decision_tag),
    .service_length  (svc_length),
    .inverse_weight  (inverse_weight),
    .departure_valid (departure_valid),
    .departure_beam  (departure_beam),
    .departure_class (departure_class),
    .charge_valid    (charge_valid),
    .charge_beam     (charge_beam),
    .charge_length   (charge_length),
    .tag_write_valid (tag_write_valid),
    .tag_write_beam  (tag_write_beam),
    .tag_write_class (tag_write_class),
    .tag_write_value (tag_write_value),
    .busy            (service_busy)
  );

  // BEAMS
  wire [7:0]       beam_ready;
  wire [7:0]       beam_ready_ahead;
  wire [7:0]       eligible;
  wire [7:0]       settled;
  wire [7:0][2:0]  candidate_class;
  wire [7:0][31:0] candidate_tag;

  genvar beam;
  generate
    for (beam = 0; beam < 8; beam = beam + 1) begin : beams
      beam_selector #(
        .NUM_CLASSES (NUM_CLASSES)
      ) selector (
        .clk             (core_clock),
        .reset           (reset),
        .servable        (queue_servable[8*beam +: NUM_CLASSES]),
        .serve           (decision_valid && decision_beam == beam),
        .serve_class     (decision_class),
        .serve_tag       (decision_tag),
        .tag_write       (tag_write_valid && tag_write_beam == beam),
        .tag_write_class (tag_write_class),
        .tag_write_value (tag_write_value),
        .ready           (beam_ready[beam]),
        .ready_ahead     (beam_ready_ahead[beam]),
        .candidate_class (candidate_class[beam]),
        .candidate_tag   (candidate_tag[beam])
      );

      beam_shaper shaper (
        .clk           (core_clock),
        .reset         (reset),
        .tick          (tick),
        .capacity      (capacity[beam]),
        .burst_floor   (burst_floor),
        .charge_valid  (charge_valid && charge_beam == beam),
        .charge_length (charge_length),
        .eligible      (eligible[beam]),
        .settled       (settled[beam])
      );
    end
  endgenerate

  wire [7:0] available       = beam_ready & eligible;
  wire [7:0] available_ahead = beam_ready_ahead & eligible;

  // GRANT DECISION
  grant_arbiter arbiter (
    .clk             (core_clock),
    .reset           (reset),
    .grant_valid     (grant_valid_sampled),
    .grant_gw        (grant_gw_sampled),
    .gateway         (gateway),
    .available       (available),
    .candidate_class (candidate_class),
    .candidate_tag   (candidate_tag),
    .decision_valid  (decision_valid),
    .decision_beam   (decision_beam),
    .decision_class  (decision_class),
    .decision_gw     (decision_gw),
    .decision_tag    (decision_tag)
  );

  // DEPARTURE SEQUENCE
  reg [7:0][8:0] sequence_count;

  always @(posedge core_clock) begin
    if (reset)
      sequence_count <= '0;
    else if (departure_valid)
      sequence_count[departure_beam] <= sequence_count[departure_beam] + 9'd1;
  end

  // OUTPUT PORT FLOPS
  reg [3:0] gateway_ready;
  integer   b;

  always @* begin
    gateway_ready = 4'd0;
    for (b = 0; b < 8; b = b + 1)
      gateway_ready[gateway[b]] = gateway_ready[gateway[b]] | available_ahead[b];
  end

  always @(posedge core_clock) begin
    if (reset) begin
      enq_credit <= 1'b0;
      hold_beam  <= 8'hFF;
      ready_gw   <= 4'd0;
      deq_valid  <= 1'b0;
    end else begin
      enq_credit <= engine_credit;
      hold_beam  <= engine_hold;
      ready_gw   <= gateway_ready;
      deq_valid  <= out_valid;
    end
  end

  always @(posedge core_clock) begin
    deq_gw    <= out_gw;
    deq_beam  <= out_queue[5:3];
    deq_class <= out_queue[2:0];
    deq_data  <= {out_length, out_handle};
    deq_seq   <= sequence_count[departure_beam];
  end

  // SLEEP CONDITION
  assign quiet = engine_idle & ~service_busy & (&settled) & (ready_gw == 4'd0);

  // ASSERTIONS
  // no transfer reaches a closed gate
  always @(posedge clk) begin
    if (!reset && !gate_enable && !scan_en)
      assert (!(enq_valid || cfg_valid || cfg_commit || grant_valid));
  end

  always @(posedge core_clock) begin
    if (!reset) begin
      // grants at least two cycles apart
      assert (!(grant_valid && grant_valid_sampled));
      // no write beside a commit
      assert (!(cfg_valid_sampled && cfg_commit_sampled));
      // each decision answered two cycles on, on the deq port three cycles on
      assert (out_valid == departure_valid);
      assert (svc_valid == departure_valid);
      assert (!departure_valid || (out_queue == {departure_beam, departure_class} && svc_queue == out_queue));
      // a servable queue is backlogged
      assert ((queue_servable & ~queue_backlogged) == 64'd0);
    end
  end

endmodule
