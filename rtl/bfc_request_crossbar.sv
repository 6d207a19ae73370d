// Launch transport, broadcast registers and the per-bank multiplexers of the
// request crossbar. A request launched by its tile at G + 1 is carried into
// the slice at G + 2 and broadcast from the middle of the spine at G + 3.
// Each bank's multiplexer selects one broadcast register by a select that is
// registered beside it at G + 3, and the bank transport register takes the
// chosen request at G + 4 on its way to the bank. The broadcast register is
// held twice, once for the banks of the west tile columns and once for the
// east ones, so that each request crosses the middle of the spine only once.
module bfc_request_crossbar
  import bfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [LANES-1:0]           issue_pass,
  input  logic [REQ_BITS*LANES-1:0]  lane_request,

  input  logic [LANES-1:0]           select_valid,
  input  logic [LANES-1:0]           select_table,
  input  logic [LANE_BITS*LANES-1:0] select_lane,

  output logic [LANES-1:0]           bank_valid,
  output logic [LANES-1:0]           bank_table,
  output logic [REQ_BITS*LANES-1:0]  bank_request
);

  logic [REQ_BITS-1:0] broadcast_west [LANES];
  logic [REQ_BITS-1:0] broadcast_east [LANES];

  // launch transport and broadcast registers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                transport_load;
    logic                broadcast_load;
    logic                transport_clk;
    logic                broadcast_clk;
    logic [REQ_BITS-1:0] transport_request;
    logic [REQ_BITS-1:0] held_west;
    logic [REQ_BITS-1:0] held_east;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        transport_load <= 1'b0;
        broadcast_load <= 1'b0;
      end
      else begin
        transport_load <= issue_pass[l];
        broadcast_load <= transport_load;
      end
    end

    bfc_clock_gate u_transport_gate (
      .clk         (clk),
      .enable      (transport_load),
      .test_enable (scan_en),
      .gated_clk   (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport_request <= lane_request[REQ_BITS*l +: REQ_BITS];
    end

    bfc_clock_gate u_broadcast_gate (
      .clk         (clk),
      .enable      (broadcast_load),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      held_west <= transport_request;
      held_east <= transport_request;
    end

    assign broadcast_west[l] = held_west;
    assign broadcast_east[l] = held_east;
  end

  // bank multiplexers
  for (genvar j = 0; j < LANES; j++) begin : g_bank
    logic                 staged_valid;
    logic                 staged_table;
    logic [LANE_BITS-1:0] staged_lane;
    logic                 routed_valid;
    logic                 routed_table;
    logic [LANE_BITS-1:0] routed_lane;
    logic                 lookup_valid;
    logic                 table_valid;
    logic [LANES-1:0]     lane_select;
    logic [REQ_BITS-1:0]  selected;
    logic                 carried_valid;
    logic                 carried_table;
    logic                 carried_clk;
    logic [REQ_BITS-1:0]  carried_request;

    // select pipeline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged_valid  <= 1'b0;
        staged_table  <= 1'b0;
        routed_valid  <= 1'b0;
        routed_table  <= 1'b0;
        lookup_valid  <= 1'b0;
        table_valid   <= 1'b0;
        carried_valid <= 1'b0;
        carried_table <= 1'b0;
      end
      else begin
        staged_valid  <= select_valid[j];
        staged_table  <= select_table[j];
        routed_valid  <= staged_valid;
        routed_table  <= staged_table;
        lookup_valid  <= routed_valid;
        table_valid   <= routed_table;
        carried_valid <= lookup_valid;
        carried_table <= table_valid;
      end
    end

    // lane select at G + 3
    always_ff @(posedge clk) begin
      staged_lane <= select_lane[LANE_BITS*j +: LANE_BITS];
      routed_lane <= staged_lane;
      for (int l = 0; l < LANES; l++) begin
        lane_select[l] <= routed_valid && (routed_lane == LANE_BITS'(l));
      end
    end

    // Tile j stands in column j mod LANES/2 of its row, and the first half
    // of the columns is west of the middle.
    always_comb begin
      selected = '0;
      for (int l = 0; l < LANES; l++) begin
        if ((j % (LANES / 2)) < LANES / 4) begin
          selected = selected | (broadcast_west[l] & {REQ_BITS{lane_select[l]}});
        end
        else begin
          selected = selected | (broadcast_east[l] & {REQ_BITS{lane_select[l]}});
        end
      end
    end

    // bank transport at G + 4
    bfc_clock_gate u_carried_gate (
      .clk         (clk),
      .enable      (lookup_valid),
      .test_enable (scan_en),
      .gated_clk   (carried_clk)
    );

    always_ff @(posedge carried_clk) begin
      carried_request <= selected;
    end

    assign bank_valid[j]                        = carried_valid;
    assign bank_table[j]                        = carried_table;
    assign bank_request[REQ_BITS*j +: REQ_BITS] = carried_request;

    one_slot_per_bank : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(carried_valid && carried_table));
  end

endmodule
