// The slice ties the eight tiles to the spine logic and the register block.
// Each reset pin is synchronized in its own clock domain, and the core reset
// then passes a distribution register, copied for the spine, the key
// transport and each tile, where it is registered once more. Scan chains are inserted
// after synthesis, so the scan outputs are driven low here.
module bfc_slice
  import bfc_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_fabric,
  input  logic                         rst_core_n,
  input  logic                         rst_fabric_n,

  input  logic [LANES-1:0]             key_valid,
  input  logic [KEY_BITS*LANES-1:0]    key_data,
  output logic [LANES-1:0]             key_ready,

  output logic [LANES-1:0]             res_valid,
  output logic [LANES-1:0]             res_hit,
  output logic [FLOW_BITS*LANES-1:0]   res_flow_id,

  input  logic                         ahb_hsel,
  input  logic [31:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                   ahb_hburst,
  input  logic [3:0]                   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,

  output logic                         temp_alarm,

  input  logic                         scan_en,
  input  logic                         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]      scan_out
);

  logic                         core_reset_early_n;
  logic                         core_reset_n;
  logic                         key_reset_n;
  logic [LANES-1:0]             tile_reset_n;
  logic                         fabric_reset_n;
  logic                         banks_cleared;

  logic [LANES-1:0]             tile_key_valid;
  logic [KEY_BITS*LANES-1:0]    tile_key_data;

  logic [LANES-1:0]             push_valid;
  logic [LANES-1:0]             push_pass;
  logic [BANK_BITS*LANES-1:0]   push_bank;
  logic [REQ_BITS*LANES-1:0]    lane_request;

  logic [LANES-1:0]             issue_valid;
  logic [LANES-1:0]             issue_pass;
  logic [BANK_BITS*LANES-1:0]   issue_bank;
  logic [LANES-1:0]             select_valid;
  logic [LANES-1:0]             select_table;
  logic [LANE_BITS*LANES-1:0]   select_lane;

  logic [LANES-1:0]             bank_valid;
  logic [LANES-1:0]             bank_table;
  logic [REQ_BITS*LANES-1:0]    bank_request;

  logic [LANES-1:0]             bank_result_valid;
  logic [LANES-1:0]             bank_hit;
  logic [FLOW_BITS*LANES-1:0]   bank_flow_id;

  logic                         table_request;
  logic [BANK_BITS-1:0]         table_bank;
  logic                         table_grant;

  logic [LANES-1:0]             cfg_load;
  logic                         cfg_write;
  logic [2:0]                   cfg_mem;
  logic [7:0]                   cfg_row;
  logic [1:0]                   cfg_part;
  logic [127:0]                 cfg_wdata;
  logic [32*LANES-1:0]          cfg_rdata;
  logic [LANES-1:0]             cfg_init_done;
  logic [LANES-1:0]             tile_cleared;

  logic [LANES-1:0]             cfg_bus_load;
  logic [LANES-1:0]             cfg_bus_write;
  logic [3*LANES-1:0]           cfg_bus_mem;
  logic [8*LANES-1:0]           cfg_bus_row;
  logic [2*LANES-1:0]           cfg_bus_part;
  logic [128*LANES-1:0]         cfg_bus_wdata;

  logic                         command_request;
  logic                         command_ack;
  logic [31:0]                  command_read_data;
  logic [LANE_BITS-1:0]         command_tile;
  logic [2:0]                   command_mem;
  logic [7:0]                   command_row;
  logic [1:0]                   command_part;
  logic [127:0]                 command_wdata;
  logic                         command_write;

  logic                         sensor_enable;
  logic [9:0]                   alarm_threshold;
  logic [9:0]                   code;
  logic                         code_valid;
  logic [9:0]                   sensor_code;
  logic                         code_seen;
  logic                         alarm;

  // resets
  bfc_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_early_n)
  );

  // The copies sit near their loads, up to 450 um apart, and all load from
  // the synchronizer on the same edge.
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_reset_early_n;
    key_reset_n  <= core_reset_early_n;
    tile_reset_n <= {LANES{core_reset_early_n}};
  end

  bfc_reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .reset_in_n  (rst_fabric_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fabric_reset_n)
  );

  // bank clear status
  // Each tile's flag is registered on its own before the AND, because the
  // flags from both ends of the spine cannot reach one register in a cycle.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      tile_cleared  <= '0;
      banks_cleared <= 1'b0;
    end
    else begin
      tile_cleared  <= cfg_init_done;
      banks_cleared <= &tile_cleared;
    end
  end

  // west edge
  bfc_key_transport u_key_transport (
    .clk            (clk_core),
    .rst_n          (key_reset_n),
    .rst_early_n    (core_reset_early_n),
    .scan_en        (scan_en),
    .banks_cleared  (banks_cleared),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_ready      (key_ready),
    .credit_return  (issue_valid),
    .tile_key_valid (tile_key_valid),
    .tile_key_data  (tile_key_data)
  );

  // tiles
  // verilator lint_off PINCONNECTEMPTY
  bfc_tile u_tile [LANES-1:0] (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*LANES-1:0]),
    .scan_out       (),
    .key_valid      (tile_key_valid),
    .key_data       (tile_key_data),
    .req_push_valid (push_valid),
    .req_push_pass  (push_pass),
    .req_push_bank  (push_bank),
    .req_pop        (issue_valid),
    .req_data       (lane_request),
    .bank_valid     (bank_valid),
    .bank_table     (bank_table),
    .bank_req       (bank_request),
    .res_valid      (bank_result_valid),
    .res_hit        (bank_hit),
    .res_flow_id    (bank_flow_id),
    .cfg_load       (cfg_bus_load),
    .cfg_write      (cfg_bus_write),
    .cfg_mem        (cfg_bus_mem),
    .cfg_row        (cfg_bus_row),
    .cfg_part       (cfg_bus_part),
    .cfg_wdata      (cfg_bus_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_init_done  (cfg_init_done)
  );
  // verilator lint_on PINCONNECTEMPTY

  // allocation and crossbars
  bfc_allocator u_allocator (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .push_valid    (push_valid),
    .push_pass     (push_pass),
    .push_bank     (push_bank),
    .table_request (table_request),
    .table_bank    (table_bank),
    .table_grant   (table_grant),
    .issue_valid   (issue_valid),
    .issue_pass    (issue_pass),
    .issue_bank    (issue_bank),
    .select_valid  (select_valid),
    .select_table  (select_table),
    .select_lane   (select_lane)
  );

  bfc_request_crossbar u_request_crossbar (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .issue_pass   (issue_pass),
    .lane_request (lane_request),
    .select_valid (select_valid),
    .select_table (select_table),
    .select_lane  (select_lane),
    .bank_valid   (bank_valid),
    .bank_table   (bank_table),
    .bank_request (bank_request)
  );

  bfc_result_crossbar u_result_crossbar (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .issue_valid       (issue_valid),
    .issue_pass        (issue_pass),
    .issue_bank        (issue_bank),
    .bank_result_valid (bank_result_valid),
    .bank_hit          (bank_hit),
    .bank_flow_id      (bank_flow_id),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_flow_id       (res_flow_id)
  );

  // table access
  bfc_table_engine u_table_engine (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .banks_cleared     (banks_cleared),
    .command_request   (command_request),
    .command_tile      (command_tile),
    .command_mem       (command_mem),
    .command_row       (command_row),
    .command_part      (command_part),
    .command_wdata     (command_wdata),
    .command_write     (command_write),
    .command_ack       (command_ack),
    .command_read_data (command_read_data),
    .table_request     (table_request),
    .table_bank        (table_bank),
    .table_grant       (table_grant),
    .cfg_load          (cfg_load),
    .cfg_write         (cfg_write),
    .cfg_mem           (cfg_mem),
    .cfg_row           (cfg_row),
    .cfg_part          (cfg_part),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata)
  );

  // configuration bus stage
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      cfg_bus_load <= '0;
    end
    else begin
      cfg_bus_load <= cfg_load;
    end
  end

  // Each tile has its own copy of the bus register, placed halfway to it,
  // because one register in the middle of the spine cannot reach the end
  // tiles in a cycle.
  for (genvar l = 0; l < LANES; l++) begin : g_cfg_bus
    logic bus_clk;

    bfc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (cfg_load[l]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      cfg_bus_write[l]                <= cfg_write;
      cfg_bus_mem[3*l +: 3]           <= cfg_mem;
      cfg_bus_row[8*l +: 8]           <= cfg_row;
      cfg_bus_part[2*l +: 2]          <= cfg_part;
      cfg_bus_wdata[128*l +: 128]     <= cfg_wdata;
    end
  end

  // fabric side
  bfc_regs u_regs (
    .clk               (clk_fabric),
    .rst_n             (fabric_reset_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .command_request   (command_request),
    .command_ack       (command_ack),
    .command_read_data (command_read_data),
    .command_tile      (command_tile),
    .command_mem       (command_mem),
    .command_row       (command_row),
    .command_part      (command_part),
    .command_wdata     (command_wdata),
    .command_write     (command_write),
    .core_up           (core_reset_n),
    .clear_done        (banks_cleared),
    .sensor_enable     (sensor_enable),
    .alarm_threshold   (alarm_threshold),
    .sensor_code       (sensor_code),
    .code_seen         (code_seen),
    .alarm             (alarm)
  );

  thermal_sensor u_sensor (
    .clk        (clk_fabric),
    .rst_n      (fabric_reset_n),
    .enable     (sensor_enable),
    .code       (code),
    .code_valid (code_valid)
  );

  bfc_sensor_if u_sensor_if (
    .clk             (clk_fabric),
    .rst_n           (fabric_reset_n),
    .scan_mode       (scan_mode),
    .code            (code),
    .code_valid      (code_valid),
    .alarm_threshold (alarm_threshold),
    .sensor_code     (sensor_code),
    .code_seen       (code_seen),
    .alarm           (alarm),
    .temp_alarm      (temp_alarm)
  );

  assign scan_out = '0;

endmodule
