`timescale 1ns/1ps

// bfc_slice from unknown state through both resets at their minimum lengths
module bfc_slice_reset_tb;

  import bfc_pkg::*;

  localparam real CORE_PERIOD   = 0.672;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int  CORE_CYCLES   = 8;
  localparam real RUN_NS        = 700.0;
  localparam int  ERROR_LIMIT   = 20;

  // The fabric reset's minimum counts cycles of both clocks.
  localparam int  FABRIC_CYCLES      = 6;
  localparam int  FABRIC_CORE_CYCLES = 3;
  localparam real FABRIC_RESET_NS    = FABRIC_CYCLES * FABRIC_PERIOD + FABRIC_CORE_CYCLES * CORE_PERIOD;

  // clocks
  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

  // ports
  logic                       rst_core_n   = 1'bx;
  logic                       rst_fabric_n = 1'bx;
  logic [LANES-1:0]           key_valid    = '0;
  logic [KEY_BITS*LANES-1:0]  key_data     = 'x;
  wire  [LANES-1:0]           key_ready;
  wire  [LANES-1:0]           res_valid;
  wire  [LANES-1:0]           res_hit;
  wire  [FLOW_BITS*LANES-1:0] res_flow_id;
  logic                       ahb_hsel     = 1'b0;
  logic [31:0]                ahb_haddr    = 'x;
  logic [1:0]                 ahb_htrans   = 2'b00;
  logic                       ahb_hwrite   = 1'bx;
  logic [2:0]                 ahb_hsize    = 'x;
  logic [2:0]                 ahb_hburst   = 'x;
  logic [3:0]                 ahb_hprot    = 'x;
  logic [31:0]                ahb_hwdata   = 'x;
  wire                        ahb_hready;
  wire                        ahb_hreadyout;
  wire                        ahb_hresp;
  wire  [31:0]                ahb_hrdata;
  wire                        temp_alarm;
  logic                       scan_en      = 1'b0;
  logic                       scan_mode    = 1'b0;
  logic [SLICE_CHAINS-1:0]    scan_in      = '0;
  wire  [SLICE_CHAINS-1:0]    scan_out;

  assign ahb_hready = ahb_hreadyout;

  bfc_slice dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_ready     (key_ready),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_flow_id   (res_flow_id),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .temp_alarm    (temp_alarm),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("RESET FAIL: stopped after %0d errors", errors);
      $fatal(1, "reset run failed");
    end
  endfunction

  // Both pins start unknown and are then held low for exactly their minimum
  // lengths. +core_start_ns and +fabric_start_ns move the pulses.
  real core_start   = 2.1;
  real fabric_start = 1.3;
  bit  core_done    = 1'b0;
  bit  fabric_done  = 1'b0;
  real core_end;
  real fabric_end;

  initial begin
    void'($value$plusargs("core_start_ns=%f", core_start));
    #(core_start) rst_core_n = 1'b0;
    #(CORE_CYCLES * CORE_PERIOD) rst_core_n = 1'b1;
    core_end  = $realtime;
    core_done = 1'b1;
  end

  initial begin
    void'($value$plusargs("fabric_start_ns=%f", fabric_start));
    #(fabric_start) rst_fabric_n = 1'b0;
    #(FABRIC_RESET_NS) rst_fabric_n = 1'b1;
    fabric_end  = $realtime;
    fabric_done = 1'b1;
  end

  // Outputs of each domain are checked at both edges of both clocks from the
  // release of that domain's reset pin. Values come zero-extended.
  function automatic void check_known(input string name, input logic [1023:0] value, input bit from_reset);
    if (from_reset && $isunknown(value)) fail($sformatf("%s is %0b", name, value));
  endfunction

  task automatic check_outputs();
    check_known("key_ready", 1024'(key_ready), core_done);
    check_known("res_valid", 1024'(res_valid), core_done);
    check_known("res_hit", 1024'(res_hit), core_done);
    check_known("res_flow_id", 1024'(res_flow_id), core_done);
    check_known("scan_out", 1024'(scan_out), core_done);
    check_known("ahb_hreadyout", 1024'(ahb_hreadyout), fabric_done);
    check_known("ahb_hresp", 1024'(ahb_hresp), fabric_done);
    check_known("temp_alarm", 1024'(temp_alarm), fabric_done);
  endtask

  always @(posedge clk_core or negedge clk_core) check_outputs();
  always @(posedge clk_fabric or negedge clk_fabric) check_outputs();

  // The outputs must still be unknown before either reset, or the run did not
  // start from an unknown state.
  initial begin
    #(0.5);
    if (rst_core_n === 1'bx && rst_fabric_n === 1'bx && (!$isunknown(key_ready) || !$isunknown(temp_alarm))) begin
      fail($sformatf("key_ready %b and temp_alarm %b known before any reset", key_ready, temp_alarm));
    end
  end

  // +force_x=NAME makes one output unknown for a cycle, to show the check at work
  initial begin
    string name;
    if ($value$plusargs("force_x=%s", name)) begin
      wait (core_done && fabric_done);
      #(100 * CORE_PERIOD);
      $display("%t forcing %s to X", $realtime, name);
      case (name)
        "key_ready":     force key_ready[0] = 1'bx;
        "res_valid":     force res_valid[0] = 1'bx;
        "temp_alarm":    force temp_alarm = 1'bx;
        "ahb_hreadyout": force ahb_hreadyout = 1'bx;
        "ahb_hresp":     force ahb_hresp = 1'bx;
        default:         $fatal(1, "no output %s to force", name);
      endcase
      #(FABRIC_PERIOD);
      release key_ready[0];
      release res_valid[0];
      release temp_alarm;
      release ahb_hreadyout;
      release ahb_hresp;
    end
  end

  // Every lane must come up after the clear, and the first reading at 25 C
  // must clear the alarm, so that the run is known to have gone through both.
  initial begin
    #(RUN_NS);
    if (!core_done || !fabric_done) fail("a reset pulse did not end");
    if (key_ready !== '1) fail($sformatf("key_ready %b at the end of the run", key_ready));
    if (temp_alarm !== 1'b0) fail($sformatf("temp_alarm %b after the first reading", temp_alarm));
    $display("%t core reset %.3f to %.3f ns, fabric reset %.3f to %.3f ns", $realtime,
             core_start, core_end, fabric_start, fabric_end);
    if (errors != 0) begin
      $display("RESET FAIL: %0d errors", errors);
      $fatal(1, "reset run failed");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
