// Result transport, issue records and the east-edge output registers
module bfc_result_crossbar
  import bfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [LANES-1:0]           issue_valid,
  input  logic [LANES-1:0]           issue_pass,
  input  logic [BANK_BITS*LANES-1:0] issue_bank,

  input  logic [LANES-1:0]           bank_result_valid,
  input  logic [LANES-1:0]           bank_hit,
  input  logic [FLOW_BITS*LANES-1:0] bank_flow_id,

  output logic [LANES-1:0]           res_valid,
  output logic [LANES-1:0]           res_hit,
  output logic [FLOW_BITS*LANES-1:0] res_flow_id
);

  // An issue at G is recorded from G + 1 to G + 13 and output at G + 14
  localparam int RECORD_STAGES = 13;
  localparam int LAST          = RECORD_STAGES - 1;

  logic [LANES-1:0]           record_valid [RECORD_STAGES];
  logic [LANES-1:0]           record_pass  [RECORD_STAGES];
  logic [BANK_BITS*LANES-1:0] record_bank  [RECORD_STAGES];

  logic [LANES-1:0]           carried_valid   [2];
  logic [LANES-1:0]           carried_hit     [2];
  logic [FLOW_BITS*LANES-1:0] carried_flow_id [2];

  logic [BANK_BITS-1:0]       bank [LANES];
  logic [LANES-1:0]           found;

  // issue records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < RECORD_STAGES; s++) begin
        record_valid[s] <= '0;
      end
    end
    else begin
      record_valid[0] <= issue_valid;
      for (int s = 1; s < RECORD_STAGES; s++) begin
        record_valid[s] <= record_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    record_pass[0] <= issue_pass;
    record_bank[0] <= issue_bank;
    for (int s = 1; s < RECORD_STAGES; s++) begin
      record_pass[s] <= record_pass[s-1];
      record_bank[s] <= record_bank[s-1];
    end
  end

  // result transport
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried_valid[0] <= '0;
      carried_valid[1] <= '0;
    end
    else begin
      carried_valid[0] <= bank_result_valid;
      carried_valid[1] <= carried_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    carried_hit[0]     <= bank_hit;
    carried_hit[1]     <= carried_hit[0];
    carried_flow_id[0] <= bank_flow_id;
    carried_flow_id[1] <= carried_flow_id[0];
  end

  // lane results
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank[l]  = record_bank[LAST][BANK_BITS*l +: BANK_BITS];
      found[l] = record_valid[LAST][l] & record_pass[LAST][l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid   <= '0;
      res_hit     <= '0;
      res_flow_id <= '0;
    end
    else begin
      res_valid <= record_valid[LAST];
      for (int l = 0; l < LANES; l++) begin
        res_hit[l]                            <= found[l] & carried_hit[1][bank[l]];
        res_flow_id[FLOW_BITS*l +: FLOW_BITS] <= found[l] ? carried_flow_id[1][FLOW_BITS*bank[l] +: FLOW_BITS] : '0;
      end
    end
  end

  // bank result check
  for (genvar j = 0; j < LANES; j++) begin : g_check
    logic expected;

    always_comb begin
      expected = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        expected = expected | (found[l] & (bank[l] == BANK_BITS'(j)));
      end
    end

    result_matches_record : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      carried_valid[1][j] == expected);
  end

endmodule
