// Top level of the forward packet scheduler with eight partitions on one spine.
module rideau_sched (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out,
  // classifier
  input  wire        cls_valid,
  input  wire [79:0] cls_data,
  output wire        cls_ready,
  output wire [63:0] cls_hold,
  // ACM feedback and superframe
  input  wire        acm_valid,
  input  wire [5:0]  acm_beam,
  input  wire [5:0]  acm_modcod,
  input  wire        sf_strobe,
  // gateways
  output wire        gw0_valid,
  output wire [71:0] gw0_data,
  input  wire        gw0_credit,
  output wire        gw1_valid,
  output wire [71:0] gw1_data,
  input  wire        gw1_credit,
  output wire        gw2_valid,
  output wire [71:0] gw2_data,
  input  wire        gw2_credit,
  output wire        gw3_valid,
  output wire [71:0] gw3_data,
  input  wire        gw3_credit,
  // APB
  input  wire        pclk,
  input  wire        presetn,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr
);

  // The reserved classifier bits are not stored, no register holds more than
  // 16 bits, addresses are word aligned, and the top's own scan chains are
  // stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] cls_reserved  = cls_data[16:0];
  wire [15:0] pwdata_upper  = pwdata[31:16];
  wire [1:0]  paddr_byte    = paddr[1:0];
  wire [7:0]  scan_top_in   = scan_in[15:8];
  /* verilator lint_on UNUSEDSIGNAL */

  // CORE RESET TREE
  // rst_n is synchronized at mid-height and then fanned out through a root
  // and one leaf for each region, the same depth to every partition.
  wire       core_reset_sync_n;
  reg        reset_root_n;
  reg        reset_north_n;
  reg        reset_middle_n;
  reg        reset_south_n;
  reg  [3:0] reset_pair_n;

  reset_sync core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_sync_n)
  );

  always @(posedge clk) begin
    reset_root_n   <= core_reset_sync_n;
    reset_north_n  <= reset_root_n;
    reset_middle_n <= reset_root_n;
    reset_south_n  <= reset_root_n;
    reset_pair_n   <= {4{reset_root_n}};
  end

  // APB CLOCK DOMAIN
  wire        apb_reset_n;
  wire        apb_request;
  wire [11:2] apb_request_address;
  wire [15:0] apb_request_write_data;
  wire        apb_request_write;
  wire        apb_acknowledge;
  wire        apb_response_error;
  wire [31:0] apb_response_read_data;

  reset_sync apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n)
  );

  apb_slave apb (
    .pclk               (pclk),
    .reset_n            (apb_reset_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr[11:2]),
    .pwdata             (pwdata[15:0]),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request            (apb_request),
    .request_address    (apb_request_address),
    .request_write_data (apb_request_write_data),
    .request_write      (apb_request_write),
    .acknowledge        (apb_acknowledge),
    .response_error     (apb_response_error),
    .response_read_data (apb_response_read_data)
  );

  // NORTH END CAP
  wire [7:0]  dispatch_valid;
  wire [59:0] dispatch_entry;
  wire [63:0] relay_hold;
  wire [7:0]  relay_credit;

  ingress_dispatch ingress (
    .clk            (clk),
    .reset_n        (reset_north_n),
    .cls_valid      (cls_valid),
    .cls_descriptor (cls_data[79:17]),
    .cls_ready      (cls_ready),
    .cls_hold       (cls_hold),
    .hold_flags     (relay_hold),
    .credit_return  (relay_credit),
    .dispatch_valid (dispatch_valid),
    .dispatch_entry (dispatch_entry)
  );

  // ACM INPUT STAGE
  // The ACM pins are registered at the north edge with nothing in front but
  // the reset of the valid, because their input delay leaves too little of
  // the cycle for the wire to mid-spine.
  reg        acm_valid_north;
  reg  [5:0] acm_beam_north;
  reg  [5:0] acm_modcod_north;

  always @(posedge clk) begin
    if (!reset_north_n) begin
      acm_valid_north <= 1'b0;
    end else begin
      acm_valid_north <= acm_valid;
    end
  end

  always @(posedge clk) begin
    acm_beam_north   <= acm_beam;
    acm_modcod_north <= acm_modcod;
  end

  // MID-SPINE RELAY
  wire [7:0]  relay_valid;
  wire [59:0] relay_entry;
  wire [7:0]  spine_credit;
  wire [63:0] partition_hold;

  spine_relay relay (
    .clk            (clk),
    .reset_n        (reset_middle_n),
    .dispatch_valid (dispatch_valid),
    .dispatch_entry (dispatch_entry),
    .relay_valid    (relay_valid),
    .relay_entry    (relay_entry),
    .credit_in      (spine_credit),
    .credit_out     (relay_credit),
    .hold_in        (partition_hold),
    .hold_out       (relay_hold)
  );

  // REGISTER BLOCK
  wire         commit_issue;
  wire         commit_pending;
  wire         load_in_progress;
  wire         acm_waiting;
  wire [15:0]  software_commits;
  wire [15:0]  capacity_commits;
  wire [7:0]   awake_seen;
  wire         commit_request;
  wire         map_write;
  wire         rate_write;
  wire         efficiency_write;
  wire [5:0]   table_write_index;
  wire [15:0]  table_write_data;
  wire         read_request;
  wire [1:0]   read_select;
  wire         read_active;
  wire [5:0]   read_index;
  wire         read_done;
  wire [15:0]  read_value;
  wire [10:0]  occupancy_cap;
  wire [15:0]  burst_allowance;
  wire [127:0] inverse_weight;
  wire [3:0]   credit_add;
  wire [7:0]   credit_add_value;
  wire [31:0]  credit_count;

  register_block registers (
    .clk                (clk),
    .reset_n            (reset_middle_n),
    .request            (apb_request),
    .request_address    (apb_request_address),
    .request_write_data (apb_request_write_data),
    .request_write      (apb_request_write),
    .acknowledge        (apb_acknowledge),
    .response_error     (apb_response_error),
    .response_read_data (apb_response_read_data),
    .commit_pending     (commit_pending),
    .load_in_progress   (load_in_progress),
    .acm_waiting        (acm_waiting),
    .software_commits   (software_commits),
    .capacity_commits   (capacity_commits),
    .awake_seen         (awake_seen),
    .commit_request     (commit_request),
    .map_write          (map_write),
    .rate_write         (rate_write),
    .efficiency_write   (efficiency_write),
    .table_write_index  (table_write_index),
    .table_write_data   (table_write_data),
    .commit_issue       (commit_issue),
    .read_request       (read_request),
    .read_select        (read_select),
    .read_active        (read_active),
    .read_index         (read_index),
    .read_done          (read_done),
    .read_value         (read_value),
    .occupancy_cap      (occupancy_cap),
    .burst_allowance    (burst_allowance),
    .inverse_weight     (inverse_weight),
    .credit_add         (credit_add),
    .credit_add_value   (credit_add_value),
    .credit_count       (credit_count)
  );

  // TABLES
  wire        modcod_write;
  wire [5:0]  modcod_beam;
  wire [5:0]  modcod_value;
  wire        copy_active;
  wire [63:0] table_select;
  wire        table_active;
  wire [1:0]  table_map;
  wire [15:0] table_rate;
  wire [5:0]  table_modcod;
  wire [5:0]  efficiency_modcod;
  wire [15:0] efficiency_value;

  shadow_tables tables (
    .clk          (clk),
    .reset_n      (reset_middle_n),
    .map_write    (map_write),
    .rate_write   (rate_write),
    .write_beam   (table_write_index),
    .write_data   (table_write_data),
    .modcod_write (modcod_write),
    .modcod_beam  (modcod_beam),
    .modcod_value (modcod_value),
    .copy_active  (copy_active),
    .read_select  (table_select),
    .read_active  (table_active),
    .map_read     (table_map),
    .rate_read    (table_rate),
    .modcod_read  (table_modcod)
  );

  efficiency_table modcod_efficiency (
    .clk          (clk),
    .reset_n      (reset_middle_n),
    .write        (efficiency_write),
    .write_modcod (table_write_index),
    .write_data   (table_write_data),
    .read_modcod  (efficiency_modcod),
    .read_data    (efficiency_value)
  );

  // CONFIGURATION PIPELINE AND COMMIT
  wire        load_start;
  wire        load_enable;
  wire        acm_enable;
  wire        load_done;
  wire        acm_entered;
  wire        in_flight;
  wire        dirty_any;
  wire [7:0]  cfg_target;
  wire [5:0]  cfg_address;
  wire [19:0] cfg_data;
  wire        cfg_commit;
  wire        wake_all;
  wire [7:0]  cfg_ready;
  wire        commit_at_pairs;
  wire        software_committed;

  config_pipeline configuration (
    .clk               (clk),
    .reset_n           (reset_middle_n),
    .acm_valid         (acm_valid_north),
    .acm_beam          (acm_beam_north),
    .acm_modcod        (acm_modcod_north),
    .modcod_write      (modcod_write),
    .modcod_beam       (modcod_beam),
    .modcod_value      (modcod_value),
    .commit_issue      (commit_issue),
    .load_start        (load_start),
    .load_enable       (load_enable),
    .acm_enable        (acm_enable),
    .load_done         (load_done),
    .acm_entered       (acm_entered),
    .in_flight         (in_flight),
    .dirty_any         (dirty_any),
    .table_select      (table_select),
    .table_active      (table_active),
    .table_map         (table_map),
    .table_rate        (table_rate),
    .table_modcod      (table_modcod),
    .efficiency_modcod (efficiency_modcod),
    .efficiency_value  (efficiency_value),
    .occupancy_cap     (occupancy_cap),
    .burst_allowance   (burst_allowance),
    .inverse_weight    (inverse_weight),
    .read_request      (read_request),
    .read_select       (read_select),
    .read_active       (read_active),
    .read_index        (read_index),
    .read_done         (read_done),
    .read_value        (read_value),
    .cfg_target        (cfg_target),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .cfg_commit        (cfg_commit)
  );

  commit_control commit (
    .clk                (clk),
    .reset_n            (reset_middle_n),
    .sf_strobe          (sf_strobe),
    .commit_request     (commit_request),
    .cfg_ready          (cfg_ready),
    .load_done          (load_done),
    .acm_entered        (acm_entered),
    .in_flight          (in_flight),
    .dirty_any          (dirty_any),
    .commit_issue       (commit_issue),
    .commit_pending     (commit_pending),
    .load_in_progress   (load_in_progress),
    .acm_waiting        (acm_waiting),
    .software_commits   (software_commits),
    .capacity_commits   (capacity_commits),
    .load_start         (load_start),
    .load_enable        (load_enable),
    .acm_enable         (acm_enable),
    .wake_all           (wake_all),
    .copy_active        (copy_active),
    .commit_at_pairs    (commit_at_pairs),
    .software_committed (software_committed)
  );

  // SOUTH END CAP
  wire [31:0]  partition_ready;
  wire [3:0]   port_credit;
  wire [3:0]   port_grant_next;
  wire [3:0]   port_grant;
  wire [11:0]  port_partition;
  wire [7:0]   grant_valid;
  wire [15:0]  grant_gateway;
  wire [7:0]   answer_valid;
  wire [15:0]  answer_gateway;
  wire [551:0] answer_word;
  wire [31:0]  slot_select;
  wire [3:0]   gw_valid;
  wire [287:0] gw_data;
  wire [3:0]   gw_credit = {gw3_credit, gw2_credit, gw1_credit, gw0_credit};

  egress_allocator allocator (
    .clk                (clk),
    .reset_n            (reset_south_n),
    .partition_ready    (partition_ready),
    .port_credit        (port_credit),
    .software_committed (software_committed),
    .port_grant_next    (port_grant_next),
    .port_grant         (port_grant),
    .port_partition     (port_partition),
    .grant_valid        (grant_valid),
    .grant_gateway      (grant_gateway)
  );

  genvar port;

  generate
    for (port = 0; port < 4; port = port + 1) begin : gateway
      gateway_port port_logic (
        .clk              (clk),
        .reset_n          (reset_south_n),
        .grant_issue      (port_grant_next[port]),
        .grant_valid      (port_grant[port]),
        .grant_partition  (port_partition[port*3 +: 3]),
        .credit_in        (gw_credit[port]),
        .credit_add       (credit_add[port]),
        .credit_add_value (credit_add_value),
        .answer_valid     (answer_valid),
        .answer_word      (answer_word),
        .credit_available (port_credit[port]),
        .credit_count     (credit_count[port*8 +: 8]),
        .slot_select      (slot_select[port*8 +: 8]),
        .gw_valid         (gw_valid[port]),
        .gw_data          (gw_data[port*72 +: 72])
      );
    end
  endgenerate

  assign gw0_valid = gw_valid[0];
  assign gw1_valid = gw_valid[1];
  assign gw2_valid = gw_valid[2];
  assign gw3_valid = gw_valid[3];
  assign gw0_data  = gw_data[71:0];
  assign gw1_data  = gw_data[143:72];
  assign gw2_data  = gw_data[215:144];
  assign gw3_data  = gw_data[287:216];

  // PARTITIONS
  // Scan chain c runs through chain c of partitions 0 to 7 in order.
  wire [71:0] scan_link;
  wire [7:0]  partition_cfg_commit;

  assign scan_link[7:0]  = scan_in[7:0];
  assign scan_out[7:0]   = scan_link[71:64];
  assign scan_out[15:8]  = 8'd0;

  genvar partition;

  generate
    for (partition = 0; partition < 8; partition = partition + 1) begin : slice
      wire        part_rst_n;
      wire        part_wake;
      wire        part_awake;
      wire        part_enq_valid;
      wire [2:0]  part_enq_beam;
      wire [2:0]  part_enq_class;
      wire [53:0] part_enq_data;
      wire        part_enq_credit;
      wire [7:0]  part_hold_beam;
      wire        part_grant_valid;
      wire [1:0]  part_grant_gw;
      wire [3:0]  part_ready_gw;
      wire        part_deq_valid;
      wire [1:0]  part_deq_gw;
      wire [2:0]  part_deq_beam;
      wire [2:0]  part_deq_class;
      wire [53:0] part_deq_data;
      wire [8:0]  part_deq_seq;
      wire        part_cfg_valid;
      wire [5:0]  part_cfg_addr;
      wire [19:0] part_cfg_data;

      partition_port port_stage (
        .clk                   (clk),
        .reset_n               (reset_pair_n[partition/2]),
        .reset_root_n          (reset_root_n),
        .fifo_write            (relay_valid[partition]),
        .fifo_entry            (relay_entry),
        .spine_credit          (spine_credit[partition]),
        .hold                  (partition_hold[partition*8 +: 8]),
        .cfg_valid             (cfg_target[partition]),
        .cfg_address           (cfg_address),
        .cfg_data              (cfg_data),
        .cfg_commit            (cfg_commit),
        .cfg_wake              (wake_all),
        .cfg_ready             (cfg_ready[partition]),
        .awake_seen            (awake_seen[partition]),
        .grant_valid           (grant_valid[partition]),
        .grant_gateway         (grant_gateway[partition*2 +: 2]),
        .ready                 (partition_ready[partition*4 +: 4]),
        .answer_valid          (answer_valid[partition]),
        .answer_gateway        (answer_gateway[partition*2 +: 2]),
        .answer_word           (answer_word[partition*69 +: 69]),
        .partition_rst_n       (part_rst_n),
        .partition_wake        (part_wake),
        .partition_awake       (part_awake),
        .partition_enq_valid   (part_enq_valid),
        .partition_enq_beam    (part_enq_beam),
        .partition_enq_class   (part_enq_class),
        .partition_enq_data    (part_enq_data),
        .partition_enq_credit  (part_enq_credit),
        .partition_hold_beam   (part_hold_beam),
        .partition_grant_valid (part_grant_valid),
        .partition_grant_gw    (part_grant_gw),
        .partition_ready_gw    (part_ready_gw),
        .partition_deq_valid   (part_deq_valid),
        .partition_deq_gw      (part_deq_gw),
        .partition_deq_beam    (part_deq_beam),
        .partition_deq_class   (part_deq_class),
        .partition_deq_data    (part_deq_data),
        .partition_deq_seq     (part_deq_seq),
        .partition_cfg_valid   (part_cfg_valid),
        .partition_cfg_addr    (part_cfg_addr),
        .partition_cfg_data    (part_cfg_data),
        .partition_cfg_commit  (partition_cfg_commit[partition])
      );

      sched_part scheduler (
        .clk         (clk),
        .rst_n       (part_rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_link[partition*8 +: 8]),
        .scan_out    (scan_link[partition*8+8 +: 8]),
        .wake        (part_wake),
        .awake       (part_awake),
        .enq_valid   (part_enq_valid),
        .enq_beam    (part_enq_beam),
        .enq_class   (part_enq_class),
        .enq_data    (part_enq_data),
        .enq_credit  (part_enq_credit),
        .hold_beam   (part_hold_beam),
        .grant_valid (part_grant_valid),
        .grant_gw    (part_grant_gw),
        .ready_gw    (part_ready_gw),
        .deq_valid   (part_deq_valid),
        .deq_gw      (part_deq_gw),
        .deq_beam    (part_deq_beam),
        .deq_class   (part_deq_class),
        .deq_data    (part_deq_data),
        .deq_seq     (part_deq_seq),
        .cfg_valid   (part_cfg_valid),
        .cfg_addr    (part_cfg_addr),
        .cfg_data    (part_cfg_data),
        .cfg_commit  (partition_cfg_commit[partition])
      );
    end
  endgenerate

  // CHECKS
  // Every commit reaches all eight partitions in one cycle, three cycles
  // after the strobe was sampled, and every answer comes back in the slot of
  // the port that granted it.
  always @(posedge clk) begin
    if (reset_middle_n) begin
      assert (partition_cfg_commit == {8{commit_at_pairs}});
    end
    if (reset_south_n) begin
      for (int partition_index = 0; partition_index < 8; partition_index = partition_index + 1) begin
        if (answer_valid[partition_index]) begin
          assert (slot_select[answer_gateway[partition_index*2 +: 2]*8 + partition_index]);
        end
      end
    end
  end

endmodule
