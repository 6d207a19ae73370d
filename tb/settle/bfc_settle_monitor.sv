`timescale 1ns/1ps

// Table commands across a core reset, seen at the handshake inside the slice
module bfc_settle_monitor
  import bfc_pkg::*;
(
  input logic       clk_core,
  input logic       clk_fabric,
  input logic       rst_core_n,
  input logic       core_reset_n,
  input logic       fabric_reset_n,
  input logic       command_request,
  input logic       command_ack,
  input logic       ack_seen,
  input logic       acked,
  input logic       command_write,
  input logic [2:0] command_mem
);

  localparam int KINDS        = 4;
  localparam int SWEEP_KINDS  = 3;
  localparam int WINDOW_EDGES = 4;
  localparam int RESET_EDGES  = 3;

  // one command, from its start to the next one
  bit      open           = 1'b0;
  int      kind           = 0;
  realtime request_rise   = 0.0;
  realtime reset_core     = -1.0;
  realtime request_fall   = -1.0;
  realtime ack_low        = -1.0;
  int      reset_edge     = 0;
  int      ack_low_edge   = 0;
  bit      run_again      = 1'b0;

  // clock edges and the reset's way to the core
  int      fabric_edges   = 0;
  int      core_edges     = 0;
  bit      pin_low        = 1'b0;
  int      pin_fall_edge  = 0;
  realtime last_core_fall = -1.0;
  int      last_fall_edge = 0;
  realtime last_rise      = 0.0;

  // samples at the last falling clk_fabric edge
  logic    last_request   = 1'b0;
  logic    last_acked     = 1'b0;

  // counts by kind
  int      commands       [KINDS] = '{default: 0};
  int      run_again_count[KINDS] = '{default: 0};
  int      window_count   [KINDS] = '{default: 0};
  realtime latest_redone  [KINDS] = '{default: -1.0e9};
  realtime earliest_ended [KINDS] = '{default: 1.0e9};
  int      failures       = 0;

  function automatic string kind_name(input int index);
    case (index)
      0:       return "first-tier write";
      1:       return "bucket-SRAM write";
      2:       return "bucket-SRAM read";
      default: return "first-tier read";
    endcase
  endfunction

  function automatic void fail(input string message);
    failures++;
    $error("%t settle: %s", $realtime, message);
  endfunction

  // A command whose ack the fabric had not seen low when the reset reached
  // the core must be taken by the core again after the clear. An ack that
  // rises at the core after the reset can only come from such a new capture,
  // because the reset holds ack low and the capture waits for the clear.
  function automatic void close_command();
    realtime lead;
    string   what;
    if (!open || reset_core < 0.0) return;
    what = $sformatf("%s issued at %t, reset at the core at %t", kind_name(kind), request_rise, reset_core);
    commands[kind]++;
    if (run_again) run_again_count[kind]++;

    if (request_fall < 0.0) begin
      fail($sformatf("%s: req never fell", what));
      return;
    end
    lead = (ack_low < 0.0) ? 1.0e9 : ack_low - reset_core;
    if (lead > 0.0 && !run_again) begin
      fail($sformatf("%s: the fabric saw ack low %s, but the core did not take the command again after the clear",
                     what, (ack_low < 0.0) ? "never after req fell" : $sformatf("at %t", ack_low)));
    end
    if (ack_low >= 0.0) begin
      if (lead > 0.0 && ack_low_edge - reset_edge <= WINDOW_EDGES) window_count[kind]++;
      if (run_again && -lead > latest_redone[kind]) latest_redone[kind] = -lead;
      if (!run_again && -lead < earliest_ended[kind]) earliest_ended[kind] = -lead;
    end
  endfunction

  always @(posedge clk_fabric) fabric_edges++;

  always @(posedge clk_core) core_edges++;

  // The bench drops rst_core_n between clk_core edges, so the count of rising
  // edges up to the fall of the distribution register is exact.
  always @(negedge rst_core_n) begin
    pin_low       = 1'b1;
    pin_fall_edge = core_edges;
  end

  always @(negedge core_reset_n) begin
    if (fabric_reset_n === 1'b1 && pin_low && core_edges - pin_fall_edge != RESET_EDGES) begin
      fail($sformatf("the distribution register fell at clk_core edge %0d after rst_core_n, expected %0d",
                     core_edges - pin_fall_edge, RESET_EDGES));
    end
    pin_low        = 1'b0;
    last_core_fall = $realtime;
    last_fall_edge = fabric_edges;
    if (open && reset_core < 0.0) begin
      reset_core = $realtime;
      reset_edge = fabric_edges;
    end
  end

  always @(posedge command_request) last_rise = $realtime;

  always @(negedge command_request) begin
    if (open && request_fall < 0.0) request_fall = $realtime;
  end

  always @(negedge ack_seen) begin
    if (open && request_fall >= 0.0 && ack_low < 0.0) begin
      ack_low      = $realtime;
      ack_low_edge = fabric_edges;
    end
  end

  always @(posedge command_ack) begin
    if (open && reset_core >= 0.0) run_again = 1'b1;
  end

  // A command starts where req rises with no command acknowledged before; a
  // rise after an acknowledge is the same command issued again.
  always @(negedge clk_fabric) begin
    if (fabric_reset_n === 1'b1 && command_request === 1'b1 && last_request === 1'b0 && last_acked === 1'b0) begin
      close_command();
      open         = 1'b1;
      kind         = command_write ? ((command_mem == MEM_TIER1) ? 0 : 1) : ((command_mem == MEM_TIER1) ? 3 : 2);
      request_rise = last_rise;
      reset_core   = (last_core_fall >= request_rise) ? last_core_fall : -1.0;
      reset_edge   = last_fall_edge;
      request_fall = -1.0;
      ack_low      = -1.0;
      run_again    = 1'b0;
    end
    last_request = command_request;
    last_acked   = acked;
  end

  // summary
  final begin
    close_command();
    for (int index = 0; index < KINDS; index++) begin
      if (index >= SWEEP_KINDS && commands[index] == 0) continue;
      $display("settle window %s: %0d commands met a core reset, %0d taken again after the clear, %0d with the reset at the core within %0d clk_fabric edges before ack was seen low; reset less ack low at most %0.3f ns for a command taken again, at least %0.3f ns for one that ended",
               kind_name(index), commands[index], run_again_count[index], window_count[index], WINDOW_EDGES,
               latest_redone[index], earliest_ended[index]);
      if (commands[index] == 0) fail($sformatf("no %s met a core reset", kind_name(index)));
      else if (window_count[index] == 0) begin
        fail($sformatf("no %s met a core reset within %0d clk_fabric edges before ack was seen low",
                       kind_name(index), WINDOW_EDGES));
      end
    end
    if (failures == 0) $display("SETTLE PASS");
    else $display("SETTLE FAIL: %0d points", failures);
  end

endmodule
