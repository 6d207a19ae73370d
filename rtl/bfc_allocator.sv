// The allocator issues the oldest request of every lane and shares each bank
// among the lanes and the table engine. A mirror of each tile's request queue
// keeps the pass flag and bank of every queued request, and the lane's head is
// the mirror's oldest entry, or the push record when the mirror is empty.
// A first-tier miss is issued at once, while each bank grants one passing head
// or the engine a cycle in round-robin order, with the engine after the lanes.
// Every issue pops the mirror at the same edge and is registered toward the
// tiles, the credit counters and both crossbars.
module bfc_allocator
  import bfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [LANES-1:0]           push_valid,
  input  logic [LANES-1:0]           push_pass,
  input  logic [BANK_BITS*LANES-1:0] push_bank,

  input  logic                       table_request,
  input  logic [BANK_BITS-1:0]       table_bank,
  output logic                       table_grant,

  output logic [LANES-1:0]           issue_valid,
  output logic [LANES-1:0]           issue_pass,
  output logic [BANK_BITS*LANES-1:0] issue_bank,

  output logic [LANES-1:0]           select_valid,
  output logic [LANES-1:0]           select_table,
  output logic [LANE_BITS*LANES-1:0] select_lane
);

  localparam int REQUESTERS  = LANES + 1;
  localparam int TABLE_INDEX = LANES;

  // head register and backlog
  localparam int BACKLOG     = CREDITS - 1;
  localparam int INDEX_BITS  = $clog2(BACKLOG);
  localparam int COUNT_BITS  = $clog2(BACKLOG + 1);

  function automatic logic [REQUESTERS-1:0] after_grant(input logic [REQUESTERS-1:0] grant_bits);
    for (int i = 0; i < REQUESTERS; i++) begin
      after_grant[i] = |(grant_bits & REQUESTERS'((1 << i) - 1));
    end
  endfunction

  function automatic logic [LANES-1:0] bank_request(input logic pass, input logic [BANK_BITS-1:0] bank);
    for (int j = 0; j < LANES; j++) begin
      bank_request[j] = pass && (bank == BANK_BITS'(j));
    end
  endfunction

  function automatic logic [LANE_BITS-1:0] encode(input logic [LANES-1:0] one_hot);
    encode = '0;
    for (int i = 0; i < LANES; i++) begin
      encode = encode | (one_hot[i] ? LANE_BITS'(i) : '0);
    end
  endfunction

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    advance = (index == INDEX_BITS'(BACKLOG - 1)) ? '0 : index + 1'b1;
  endfunction

  logic [LANES-1:0]      pushed_valid;
  logic [LANES-1:0]      pushed_pass;
  logic [BANK_BITS-1:0]  pushed_bank [LANES];
  logic [LANES-1:0]      pushed_request [LANES];

  logic [LANES-1:0]      head_miss;
  logic [BANK_BITS-1:0]  head_bank [LANES];
  logic [LANES-1:0]      head_request [LANES];

  logic [REQUESTERS-1:0] grant [LANES];
  logic [LANES-1:0]      lane_granted;
  logic [LANES-1:0]      issue;
  logic [LANES-1:0]      table_granted;

  // push records, with the bank request decoded on the way in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed_valid <= '0;
      for (int l = 0; l < LANES; l++) begin
        pushed_request[l] <= '0;
      end
    end
    else begin
      pushed_valid <= push_valid;
      for (int l = 0; l < LANES; l++) begin
        pushed_request[l] <= bank_request(push_valid[l] & push_pass[l], push_bank[BANK_BITS*l +: BANK_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    pushed_pass <= push_pass;
    for (int l = 0; l < LANES; l++) begin
      pushed_bank[l] <= push_bank[BANK_BITS*l +: BANK_BITS];
    end
  end

  // lane mirrors
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                  held_valid;
    logic                  held_pass;
    logic [BANK_BITS-1:0]  held_bank;
    logic [LANES-1:0]      held_request;
    logic [BANK_BITS:0]    backlog [BACKLOG];
    logic [BANK_BITS:0]    oldest;
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;
    logic [COUNT_BITS-1:0] backlog_count;
    logic                  backlog_empty;
    logic                  backlog_read;
    logic                  backlog_write;
    logic                  read_if_issued;
    logic                  valid_if_issued;
    logic                  valid_if_held;
    logic [INDEX_BITS-1:0] index_if_issued;
    logic [COUNT_BITS-1:0] count_if_issued;
    logic [COUNT_BITS-1:0] count_if_held;

    // lane head
    assign head_miss[l]    = held_valid ? ~held_pass : pushed_valid[l] & ~pushed_pass[l];
    assign head_bank[l]    = held_valid ? held_bank : pushed_bank[l];
    assign head_request[l] = held_valid ? held_request : pushed_request[l];

    assign issue[l] = head_miss[l] | lane_granted[l];

    // A push record behind the head always enters the backlog, so the write
    // does not wait for the grant. If the backlog is empty and the head is
    // issued, the record moves to the head register and its entry is skipped.
    assign backlog_empty = (backlog_count == '0);
    assign backlog_write = pushed_valid[l] & held_valid;
    assign backlog_read  = read_if_issued & issue[l];

    // The issue is decided late in the cycle, by the bank grants, so the next
    // head flag, read index and count are prepared for both outcomes and the
    // issue picks one last.
    assign read_if_issued  = held_valid & (~backlog_empty | pushed_valid[l]);
    assign valid_if_issued = read_if_issued;
    assign valid_if_held   = held_valid | pushed_valid[l];
    assign index_if_issued = read_if_issued ? advance(read_index) : read_index;
    assign count_if_held   = backlog_write ? backlog_count + 1'b1 : backlog_count;
    assign count_if_issued = (backlog_write == read_if_issued) ? backlog_count :
                             backlog_write ? backlog_count + 1'b1 : backlog_count - 1'b1;

    // oldest backlog entry
    always_comb begin
      oldest = '0;
      for (int k = 0; k < BACKLOG; k++) begin
        if (read_index == INDEX_BITS'(k)) begin
          oldest = backlog[k];
        end
      end
    end

    // head and backlog control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid    <= 1'b0;
        read_index    <= '0;
        write_index   <= '0;
        backlog_count <= '0;
      end
      else begin
        held_valid    <= issue[l] ? valid_if_issued : valid_if_held;
        read_index    <= issue[l] ? index_if_issued : read_index;
        backlog_count <= issue[l] ? count_if_issued : count_if_held;

        if (backlog_write) begin
          write_index <= advance(write_index);
        end
      end
    end

    // head and backlog contents
    always_ff @(posedge clk) begin
      if (!held_valid || issue[l]) begin
        if (held_valid && !backlog_empty) begin
          {held_pass, held_bank} <= oldest;
          held_request           <= bank_request(oldest[BANK_BITS], oldest[BANK_BITS-1:0]);
        end
        else begin
          held_pass    <= pushed_pass[l];
          held_bank    <= pushed_bank[l];
          held_request <= pushed_request[l];
        end
      end

      if (backlog_write) begin
        backlog[write_index] <= {pushed_pass[l], pushed_bank[l]};
      end
    end

    // Checks wait for a known reset, because the synchronizer starts unknown.
    mirror_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(backlog_write && !backlog_read && backlog_count == COUNT_BITS'(BACKLOG)));

    backlog_behind_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      held_valid || backlog_empty);
  end

  // bank arbiters
  for (genvar j = 0; j < LANES; j++) begin : g_bank
    logic [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0] priority_mask;
    logic [REQUESTERS-1:0] ahead [REQUESTERS];

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request[l] = head_request[l][j];
    end

    // The engine holds its request for a cycle after the grant, so that cycle is ignored.
    assign request[TABLE_INDEX] = table_request & ~table_grant & (table_bank == BANK_BITS'(j));

    // Requester k is ahead of requester i when it comes first counting from
    // the pointer. The relation depends on the mask alone and is ready at the
    // clock edge, so a grant is a single reduction over the requests.
    always_comb begin
      for (int i = 0; i < REQUESTERS; i++) begin
        for (int k = 0; k < REQUESTERS; k++) begin
          if (k < i) begin
            ahead[i][k] = priority_mask[k] | ~priority_mask[i];
          end
          else if (k > i) begin
            ahead[i][k] = priority_mask[k] & ~priority_mask[i];
          end
          else begin
            ahead[i][k] = 1'b0;
          end
        end
        grant[j][i] = request[i] & ~|(request & ahead[i]);
      end
    end

    assign table_granted[j] = grant[j][TABLE_INDEX];

    // Bits at and after the pointer are set, so an empty mask also means lane 0.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end
      else if (|request) begin
        priority_mask <= after_grant(grant[j]);
      end
    end

    one_grant_per_bank : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (grant[j] & (grant[j] - 1'b1)) == '0);
  end

  // lane grants
  always_comb begin
    lane_granted = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_granted = lane_granted | grant[j][LANES-1:0];
    end
  end

  // issue and select registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= '0;
      issue_pass   <= '0;
      select_valid <= '0;
      select_table <= '0;
      table_grant  <= 1'b0;
    end
    else begin
      issue_valid <= issue;
      issue_pass  <= lane_granted;
      for (int j = 0; j < LANES; j++) begin
        select_valid[j] <= |grant[j][LANES-1:0];
      end
      select_table <= table_granted;
      table_grant  <= |table_granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      issue_bank[BANK_BITS*l +: BANK_BITS] <= head_bank[l];
    end
    for (int j = 0; j < LANES; j++) begin
      select_lane[LANE_BITS*j +: LANE_BITS] <= encode(grant[j][LANES-1:0]);
    end
  end

endmodule
