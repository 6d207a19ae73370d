`timescale 1ns/1ps

// Scan shift of the placed bfc_slice netlist with its tiles, on the 10 ns test
// clock, which the tester drives into both clock pins
module bfc_slice_scan_tb;

  import bfc_pkg::*;

  localparam real TEST_PERIOD = 10.0;

  logic clk_test = 1'b0;

  always #(TEST_PERIOD / 2.0) clk_test = ~clk_test;

  logic [SLICE_CHAINS-1:0] scan_in;
  wire  [SLICE_CHAINS-1:0] scan_out;
  logic                    done;
  int                      errors;

  // functional outputs, not checked while shifting
  wire  [LANES-1:0]           key_ready;
  wire  [LANES-1:0]           res_valid;
  wire  [LANES-1:0]           res_hit;
  wire  [FLOW_BITS*LANES-1:0] res_flow_id;
  wire                        ahb_hreadyout;
  wire                        ahb_hresp;
  wire  [31:0]                ahb_hrdata;
  wire                        temp_alarm;

  bfc_slice dut (
    .clk_core      (clk_test),
    .clk_fabric    (clk_test),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .key_valid     ({LANES{1'b0}}),
    .key_data      ({KEY_BITS*LANES{1'b0}}),
    .key_ready     (key_ready),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_flow_id   (res_flow_id),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .temp_alarm    (temp_alarm),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shifter #(.CHAINS(SLICE_CHAINS)) u_shifter (
    .clk      (clk_test),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  // scan_mode holds the alarm high for the whole shift
  int alarm_errors = 0;

  always @(temp_alarm) begin
    if ($realtime > 0) begin
      alarm_errors++;
      $display("%t ERROR temp_alarm changed to %b in shift", $realtime, temp_alarm);
    end
  end

  always @(posedge clk_test or negedge clk_test) begin
    if (temp_alarm !== 1'b1) begin
      alarm_errors++;
      $display("%t ERROR temp_alarm is %b in shift", $realtime, temp_alarm);
    end
  end

  initial begin
    wait (done);
    if (errors != 0 || alarm_errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d chain errors, %0d alarm errors", errors, alarm_errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
