`timescale 1ns/1ps

// Scan shift of the placed bfc_tile netlist on the 10 ns test clock
module bfc_tile_scan_tb;

  localparam int  CHAINS      = 2;
  localparam real TEST_PERIOD = 10.0;

  logic clk_core = 1'b0;

  always #(TEST_PERIOD / 2.0) clk_core = ~clk_core;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              done;
  int                errors;

  // functional outputs, not checked while shifting
  wire         req_push_valid;
  wire         req_push_pass;
  wire [2:0]   req_push_bank;
  wire [329:0] req_data;
  wire         res_valid;
  wire         res_hit;
  wire [19:0]  res_flow_id;
  wire [31:0]  cfg_rdata;
  wire         cfg_init_done;

  bfc_tile dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .key_valid      (1'b0),
    .key_data       (296'd0),
    .req_push_valid (req_push_valid),
    .req_push_pass  (req_push_pass),
    .req_push_bank  (req_push_bank),
    .req_pop        (1'b0),
    .req_data       (req_data),
    .bank_valid     (1'b0),
    .bank_table     (1'b0),
    .bank_req       (330'd0),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_flow_id    (res_flow_id),
    .cfg_load       (1'b0),
    .cfg_write      (1'b0),
    .cfg_mem        (3'd0),
    .cfg_row        (8'd0),
    .cfg_part       (2'd0),
    .cfg_wdata      (128'd0),
    .cfg_rdata      (cfg_rdata),
    .cfg_init_done  (cfg_init_done)
  );

  scan_shifter #(.CHAINS(CHAINS)) u_shifter (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    wait (done);
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
