`timescale 1ns/1ps

// Self-checking testbench of bfc_slice, one test per +test=NAME
module bfc_slice_tb;

  import bfc_pkg::LANES;
  import bfc_bench_pkg::*;

  localparam int POOL_SIZE    = 64;
  localparam int VERSIONS     = 2048;
  localparam int MAX_RECORDS  = 32768;
  localparam int MAX_COMMANDS = 8192;
  localparam int ERROR_LIMIT  = 20;
  localparam int BANK_WAIT    = LANES;

  // last offsets of the core reset sweeps over a command, in clk_core cycles
  localparam int TIER1_SWEEP_CYCLES = 34;
  localparam int SRAM_SWEEP_CYCLES  = 44;

  // clocks
  logic    clk_core       = 1'b0;
  logic    clk_fabric     = 1'b0;
  realtime core_period    = 0.672;
  realtime fabric_period  = 2.0;
  realtime fabric_stretch = 0.0;

  // The design's assertions hold from the first reset on. Before it, the
  // registers, the reset synchronizers among them, may start with any value.
  bit reset_applied = 1'b0;

  initial begin
    $assertoff(0, dut);
    wait (reset_applied);
    $asserton(0, dut);
  end

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(fabric_period / 2.0 + fabric_stretch);
      fabric_stretch = 0.0;
      clk_fabric = ~clk_fabric;
    end
  end

  // minimum low time of rst_fabric_n at this run's clocks
  function automatic realtime fabric_reset_time();
    return real'(FABRIC_RESET_FABRIC_CYCLES) * fabric_period + real'(FABRIC_RESET_CORE_CYCLES) * core_period;
  endfunction

  // ports
  logic                       rst_core_n   = 1'b0;
  logic                       rst_fabric_n = 1'b0;
  logic [LANES-1:0]           key_valid    = '0;
  logic [KEY_BITS*LANES-1:0]  key_data     = '0;
  wire  [LANES-1:0]           key_ready;
  wire  [LANES-1:0]           res_valid;
  wire  [LANES-1:0]           res_hit;
  wire  [FLOW_BITS*LANES-1:0] res_flow_id;
  logic                       ahb_hsel     = 1'b0;
  logic [31:0]                ahb_haddr    = '0;
  logic [1:0]                 ahb_htrans   = HTRANS_IDLE;
  logic                       ahb_hwrite   = 1'b0;
  logic [2:0]                 ahb_hsize    = HSIZE_WORD;
  logic [2:0]                 ahb_hburst   = '0;
  logic [3:0]                 ahb_hprot    = 4'b0011;
  logic [31:0]                ahb_hwdata   = '0;
  wire                        ahb_hready;
  wire                        ahb_hreadyout;
  wire                        ahb_hresp;
  wire  [31:0]                ahb_hrdata;
  wire                        temp_alarm;
  logic                       scan_en      = 1'b0;
  logic                       scan_mode    = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_in      = '0;
  wire  [SCAN_CHAINS-1:0]     scan_out;

  // single slave, so the bus ready is the slave's own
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
  int    error_count = 0;
  string test_name   = "";

  // A run ends at the error limit, because a broken design can keep a run
  // busy until its watchdog.
  function automatic void fail(input string message);
    error_count++;
    $display("%t ERROR %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  task automatic finish_test();
    $display("%t test %s: %0d keys accepted, %0d results, key_ready checked in %0d cycles", $realtime,
             test_name, accepted_keys, delivered_results, credit_checks);
    if (error_count == 0) begin
      $display("%t test %s done", $realtime, test_name);
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shadow of the table and the pool of looked-up keys
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                 pass;
    logic                 hit;
    logic [FLOW_BITS-1:0] flow;
  } outcome_t;

  logic [31:0]         shadow_tier1  [LANES][TIER1_WORDS];
  logic [63:0]         shadow_filter [LANES][256];
  logic [ROW_BITS-1:0] shadow_bucket [LANES][256];

  logic [KEY_BITS-1:0] pool_key     [POOL_SIZE];
  key_fields_t         pool_fields  [POOL_SIZE];
  int                  pool_lane    [POOL_SIZE];
  int                  pool_results [POOL_SIZE];
  int                  pool_hits    [POOL_SIZE];
  int                  pool_count = 0;
  int                  lane_pool    [LANES][$];
  outcome_t            outcome_history [VERSIONS][POOL_SIZE];
  int                  version_issued    = 0;
  int                  version_committed = 0;

  function automatic void shadow_clear();
    for (int tile = 0; tile < LANES; tile++) begin
      for (int word = 0; word < TIER1_WORDS; word++) shadow_tier1[tile][word] = '0;
      for (int row = 0; row < 256; row++) begin
        shadow_filter[tile][row] = '0;
        shadow_bucket[tile][row] = '0;
      end
    end
  endfunction

  function automatic void shadow_write(input int tile, input int mem, input int row,
                                       input logic [127:0] wdata);
    if (tile >= LANES) return;
    case (mem)
      0:             shadow_filter[tile][row] = wdata[63:0];
      1, 2, 3, 4, 5: shadow_bucket[tile][row][128*(mem-1) +: 128] = wdata;
      6:             shadow_tier1[tile][row % TIER1_WORDS] = wdata[31:0];
      default: ;
    endcase
  endfunction

  function automatic logic [127:0] shadow_word(input int tile, input int mem, input int row);
    if (tile >= LANES) return '0;
    case (mem)
      0:             return 128'(shadow_filter[tile][row]);
      1, 2, 3, 4, 5: return shadow_bucket[tile][row][128*(mem-1) +: 128];
      6:             return 128'(shadow_tier1[tile][row % TIER1_WORDS]);
      default:       return '0;
    endcase
  endfunction

  function automatic bit tier1_bit(input int lane, input logic [9:0] index);
    return shadow_tier1[lane][index / 32][index % 32];
  endfunction

  function automatic outcome_t lookup(input int lane, input logic [KEY_BITS-1:0] key,
                                      input key_fields_t fields);
    outcome_t              outcome;
    logic [63:0]           filter;
    logic [ROW_BITS-1:0]   row;
    logic [ENTRY_BITS-1:0] entry;
    outcome = '0;
    if (!(tier1_bit(lane, fields.tier1_0) && tier1_bit(lane, fields.tier1_1) &&
          tier1_bit(lane, fields.tier1_2))) begin
      return outcome;
    end
    outcome.pass = 1'b1;
    filter = shadow_filter[fields.bank][fields.block];
    if (!(filter[fields.block_bit_0] && filter[fields.block_bit_1] &&
          filter[fields.block_bit_2])) begin
      return outcome;
    end
    row = shadow_bucket[fields.bank][fields.bucket];
    for (int e = 0; e < 2; e++) begin
      entry = row[ENTRY_BITS*e +: ENTRY_BITS];
      if (entry[ENTRY_VALID] && entry[KEY_BITS-1:0] == key) begin
        outcome.hit  = 1'b1;
        outcome.flow = entry[ENTRY_FLOW_LSB +: FLOW_BITS];
        return outcome;
      end
    end
    return outcome;
  endfunction

  // Every change of the shadow is a new version. A lookup may show any version
  // between the one committed at its acceptance and the last one issued. The
  // outcomes of a version are filled in at the next falling edge of clk_core,
  // which comes before the slice can have seen the change.
  int version_computed = 0;

  function automatic void new_version();
    if (pool_count == 0) return;
    if (version_issued + 1 >= VERSIONS) begin
      fail("too many table versions for the bench");
      return;
    end
    version_issued++;
  endfunction

  function automatic int pool_add(input int lane, input logic [KEY_BITS-1:0] key);
    if (pool_count >= POOL_SIZE) begin
      fail("key pool full");
      return 0;
    end
    pool_key[pool_count]     = key;
    pool_fields[pool_count]  = key_fields(key);
    pool_lane[pool_count]    = lane;
    pool_results[pool_count] = 0;
    pool_hits[pool_count]    = 0;
    lane_pool[lane].push_back(pool_count);
    pool_count++;
    return pool_count - 1;
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    logic [KEY_BITS-1:0] key;
    for (int i = 0; i < KEY_BITS; i += 32) key[i +: 32] = $urandom;
    return key;
  endfunction

  function automatic logic [KEY_BITS-1:0] key_in_bank(input int bank);
    logic [KEY_BITS-1:0] key;
    do key = random_key(); while (int'(key_fields(key).bank) != bank);
    return key;
  endfunction

  // key missing its lane's first tier
  function automatic logic [KEY_BITS-1:0] missing_key(input int lane);
    logic [KEY_BITS-1:0] key;
    key_fields_t         fields;
    do begin
      key    = random_key();
      fields = key_fields(key);
    end while (tier1_bit(lane, fields.tier1_0) && tier1_bit(lane, fields.tier1_1) &&
               tier1_bit(lane, fields.tier1_2));
    return key;
  endfunction

  // ---------------------------------------------------------------------------
  // Key sources and result checks (clk_core)
  // ---------------------------------------------------------------------------

  // A fixed key is not in the pool. It must be taken in the cycle offered and
  // gives a miss after exactly its stated wait at the allocator.
  typedef struct {
    logic [KEY_BITS-1:0] key;
    int                  offer;
    int                  tag;
    bit                  fixed;
    int                  wait_cycles;
  } offer_t;

  typedef struct {
    int accept;
    int tag;
    int version_low;
    bit exact;
    bit fixed;
    int wait_cycles;
  } flight_t;

  offer_t  source_queue [LANES][$];
  flight_t flight_queue [LANES][$];

  int  core_cycle          = 0;
  int  core_reset_edges    = 0;
  bit  core_checks_on      = 1'b0;
  int  core_reset_count    = 0;
  int  last_result  [LANES];
  bit  traffic_on   [LANES];
  int  traffic_gap  [LANES];
  bit  exact_pass_timing   = 1'b0;
  bit  expect_ready_high   = 1'b0;
  int  accepted_keys       = 0;
  int  delivered_results   = 0;

  // reset release and the return of key_ready
  bit  ready_watch         = 1'b0;
  int  release_cycle       = 0;
  int  ready_delay         = -1;
  int  first_ready_accepts = 0;

  // case mode
  bit                case_mode        = 1'b0;
  bit                case_armed       = 1'b0;
  bit                cycle_zero_valid = 1'b0;
  int                cycle_zero       = 0;
  logic [103:0]      expect_records   [MAX_RECORDS];
  int                observed_accept  [MAX_RECORDS];
  int                observed_result  [MAX_RECORDS];

  // counted keys of each lane, with their cycles of acceptance and result
  typedef struct {
    int accept;
    int result;
  } credit_key_t;

  credit_key_t      credit_keys    [LANES][$];
  int               credit_waiting [LANES];
  logic [LANES-1:0] ready_history  [64];
  bit               credit_checks_on = 1'b0;
  int               credit_from      = 0;
  int               credit_checks    = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      credit_waiting[l] = 0;
      last_result[l] = -1000;
      traffic_on[l]  = 1'b0;
      traffic_gap[l] = 0;
    end
    shadow_clear();
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_reset_edges < 1000) core_reset_edges = core_reset_edges + 1;
    end
    else begin
      if (core_reset_edges > 0) begin
        release_cycle = core_cycle;
        ready_watch   = 1'b1;
        ready_delay   = -1;
      end
      core_reset_edges = 0;
    end
  end

  function automatic void check_case_result(input int lane, input flight_t flight,
                                            input bit hit, input logic [FLOW_BITS-1:0] flow);
    logic [103:0] record;
    int           result;
    record = expect_records[flight.tag];
    result = core_cycle - cycle_zero;
    observed_result[flight.tag] = result;
    if (result != int'(record[63:32]) || 4'(hit) != record[23:20] ||
        flow != record[FLOW_BITS-1:0]) begin
      fail($sformatf("lane %0d key %0d: result in cycle %0d hit %0d flow %05h, expected cycle %0d hit %0d flow %05h",
                     lane, flight.tag, result, hit, flow, record[63:32], record[23:20],
                     record[FLOW_BITS-1:0]));
    end
  endfunction

  function automatic void check_pool_result(input int lane, input flight_t flight,
                                            input bit hit, input logic [FLOW_BITS-1:0] flow);
    outcome_t outcome;
    bit       allowed    = 1'b0;
    bit       any_pass   = 1'b0;
    int       base;
    pool_results[flight.tag]++;
    if (hit) pool_hits[flight.tag]++;
    for (int v = flight.version_low; v <= version_issued; v++) begin
      outcome = outcome_history[v][flight.tag];
      if (outcome.pass) any_pass = 1'b1;
      if (outcome.hit == hit && (outcome.hit ? outcome.flow : '0) == flow) allowed = 1'b1;
    end
    if (!allowed) begin
      outcome = outcome_history[version_issued][flight.tag];
      fail($sformatf("lane %0d key %0d accepted in cycle %0d: hit %0d flow %05h, expected hit %0d flow %05h (versions %0d to %0d)",
                     lane, flight.tag, flight.accept, hit, flow, outcome.hit, outcome.flow,
                     flight.version_low, version_issued));
    end
    base = flight.accept + LATENCY;
    if (last_result[lane] + 1 > base) base = last_result[lane] + 1;
    if (!any_pass || flight.exact) begin
      if (core_cycle != base) begin
        fail($sformatf("lane %0d key accepted in cycle %0d: result in cycle %0d, expected %0d",
                       lane, flight.accept, core_cycle, base));
      end
    end
    else if (core_cycle < base || core_cycle > base + BANK_WAIT) begin
      fail($sformatf("lane %0d key accepted in cycle %0d: result in cycle %0d, expected %0d to %0d",
                     lane, flight.accept, core_cycle, base, base + BANK_WAIT));
    end
  endfunction

  // Checks key_ready of cycle m against the credit rule. A key accepted in
  // cycle n with its result in cycle r is counted in cycles n + 1 to
  // r - CREDIT_TAIL, so m is judged CREDIT_TAIL cycles late, when every key
  // still without a result is known to be counted.
  function automatic void check_credits(input logic [LANES-1:0] ready);
    int m;
    ready_history[core_cycle % 64] = ready;
    if (core_reset_edges > 0) begin
      credit_checks_on = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        credit_keys[l].delete();
        credit_waiting[l] = 0;
      end
      return;
    end
    m = core_cycle - CREDIT_TAIL;
    if (!credit_checks_on || m < credit_from) return;
    credit_checks++;
    for (int l = 0; l < LANES; l++) begin
      int count;
      count = 0;
      foreach (credit_keys[l][i]) begin
        if (credit_keys[l][i].accept < m &&
            (credit_keys[l][i].result < 0 || credit_keys[l][i].result - CREDIT_TAIL >= m)) begin
          count++;
        end
      end
      if (ready_history[m % 64][l] !== (count < CREDIT_LIMIT)) begin
        fail($sformatf("lane %0d: key_ready %b in cycle %0d with %0d keys counted", l,
                       ready_history[m % 64][l], m, count));
      end
      while (credit_keys[l].size() > 0 && credit_keys[l][0].result >= 0 &&
             credit_keys[l][0].result - CREDIT_TAIL <= m) begin
        void'(credit_keys[l].pop_front());
        credit_waiting[l]--;
      end
    end
  endfunction

  function automatic void check_fixed_result(input int lane, input flight_t flight,
                                             input bit hit, input logic [FLOW_BITS-1:0] flow);
    int expected;
    expected = flight.accept + LATENCY + flight.wait_cycles;
    if (last_result[lane] + 1 > expected) expected = last_result[lane] + 1;
    if (hit || flow != '0) begin
      fail($sformatf("lane %0d key accepted in cycle %0d: hit %0d flow %05h, expected a miss", lane,
                     flight.accept, hit, flow));
    end
    if (core_cycle != expected) begin
      fail($sformatf("lane %0d key accepted in cycle %0d: result in cycle %0d, expected %0d", lane,
                     flight.accept, core_cycle, expected));
    end
  endfunction

  always @(negedge clk_core) begin
    logic [LANES-1:0]     ready;
    logic [LANES-1:0]     valid;
    logic [LANES-1:0]     hit;
    logic [FLOW_BITS-1:0] flow;
    flight_t              flight;
    offer_t               offer;
    int                   accepts;

    core_cycle++;
    while (version_computed < version_issued) begin
      version_computed++;
      for (int i = 0; i < pool_count; i++) begin
        outcome_history[version_computed][i] = lookup(pool_lane[i], pool_key[i], pool_fields[i]);
      end
    end
    ready = key_ready;
    valid = res_valid;
    hit   = res_hit;

    if (core_reset_edges >= 5) core_checks_on = 1'b1;

    // keys lost in a core reset
    if (core_reset_edges >= 4) begin
      for (int l = 0; l < LANES; l++) begin
        flight_queue[l].delete();
        last_result[l] = -1000;
      end
    end

    // port rules
    if (core_checks_on) begin
      if ($isunknown({key_ready, res_valid, res_hit, res_flow_id})) begin
        fail($sformatf("unknown value on key_ready %b or res_* %b", key_ready, res_valid));
      end
      if (core_reset_edges >= 3 && ready != '0) begin
        fail($sformatf("key_ready %b high %0d edges into a core reset", ready, core_reset_edges));
      end
      if (expect_ready_high && ready != '1) begin
        fail($sformatf("key_ready %b dropped", ready));
      end
      for (int l = 0; l < LANES; l++) begin
        if (!valid[l] && (hit[l] || res_flow_id[FLOW_BITS*l +: FLOW_BITS] != '0)) begin
          fail($sformatf("lane %0d: res_hit or res_flow_id not 0 without res_valid", l));
        end
      end
    end

    // results
    if (core_checks_on) begin
      for (int l = 0; l < LANES; l++) begin
        if (valid[l]) begin
          flow = res_flow_id[FLOW_BITS*l +: FLOW_BITS];
          if (flight_queue[l].size() == 0) begin
            fail($sformatf("lane %0d: result with no key in flight", l));
          end
          else begin
            flight = flight_queue[l].pop_front();
            if (flight.fixed)   check_fixed_result(l, flight, hit[l], flow);
            else if (case_mode) check_case_result(l, flight, hit[l], flow);
            else                check_pool_result(l, flight, hit[l], flow);
          end
          last_result[l] = core_cycle;
          delivered_results++;
          if (credit_waiting[l] < credit_keys[l].size()) begin
            credit_keys[l][credit_waiting[l]].result = core_cycle;
            credit_waiting[l]++;
          end
        end
      end
    end

    // key_ready after a core reset
    if (ready_watch && core_reset_edges == 0 && ready != '0) begin
      ready_watch = 1'b0;
      ready_delay = core_cycle - release_cycle;
      if (ready != '1) fail($sformatf("key_ready %b after a core reset, not all lanes", ready));
      credit_checks_on = 1'b1;
      credit_from      = core_cycle;
    end

    // start of the case
    if (case_armed && !cycle_zero_valid && core_checks_on && core_reset_edges == 0 &&
        ready == '1) begin
      cycle_zero       = core_cycle + 8;
      cycle_zero_valid = 1'b1;
    end

    // new keys for lanes with traffic
    for (int l = 0; l < LANES; l++) begin
      if (traffic_on[l] && source_queue[l].size() == 0 && lane_pool[l].size() > 0) begin
        offer.tag   = lane_pool[l][$urandom_range(lane_pool[l].size() - 1)];
        offer.key   = pool_key[offer.tag];
        offer.offer = core_cycle + ((traffic_gap[l] > 0) ? $urandom_range(traffic_gap[l]) : 0);
        offer.fixed = 1'b0;
        source_queue[l].push_back(offer);
      end
    end

    // drive and accept
    accepts = 0;
    for (int l = 0; l < LANES; l++) begin
      key_valid[l] = 1'b0;
      if (source_queue[l].size() > 0 && source_queue[l][0].offer <= core_cycle) begin
        offer                            = source_queue[l][0];
        key_valid[l]                     = 1'b1;
        key_data[KEY_BITS*l +: KEY_BITS] = offer.key;
        if (ready[l] === 1'b1) begin
          void'(source_queue[l].pop_front());
          flight.accept      = core_cycle;
          flight.tag         = offer.tag;
          flight.version_low = version_committed;
          flight.exact       = exact_pass_timing;
          flight.fixed       = offer.fixed;
          flight.wait_cycles = offer.wait_cycles;
          if (offer.fixed && core_cycle != offer.offer) begin
            fail($sformatf("lane %0d: key offered in cycle %0d taken in cycle %0d", l, offer.offer,
                           core_cycle));
          end
          flight_queue[l].push_back(flight);
          credit_keys[l].push_back('{accept: core_cycle, result: -1});
          accepted_keys++;
          accepts++;
          if (case_mode) begin
            observed_accept[offer.tag] = core_cycle - cycle_zero;
            if (core_cycle - cycle_zero != int'(expect_records[offer.tag][95:64])) begin
              fail($sformatf("lane %0d key %0d accepted in cycle %0d, expected %0d", l, offer.tag,
                             core_cycle - cycle_zero, expect_records[offer.tag][95:64]));
            end
          end
        end
      end
    end
    if (ready_delay >= 0 && core_cycle == release_cycle + ready_delay) first_ready_accepts = accepts;
    check_credits(ready);
  end

  // ---------------------------------------------------------------------------
  // AHB master and protocol checks (clk_fabric)
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [31:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_transfer_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    bit          alarm;
    realtime     time_taken;
  } ahb_response_t;

  localparam realtime AHB_DRIVE_DELAY = 0.05;

  ahb_transfer_t ahb_list [$];
  ahb_response_t ahb_responses [$];

  int  fabric_cycle          = 0;
  int  fabric_reset_edges    = 0;
  bit  fabric_checks_on      = 1'b0;
  int  fabric_since_release  = 1000;
  bit  ahb_prev_readyout     = 1'b1;
  bit  ahb_prev_resp         = 1'b0;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      if (fabric_reset_edges < 1000) fabric_reset_edges = fabric_reset_edges + 1;
      fabric_since_release = 0;
    end
    else begin
      fabric_reset_edges = 0;
      if (fabric_since_release < 1000) fabric_since_release++;
    end
  end

  always @(negedge clk_fabric) begin
    bit taken;
    fabric_cycle++;
    if (fabric_reset_edges >= 3) fabric_checks_on = 1'b1;
    if (fabric_checks_on) begin
      taken = ahb_hsel && ahb_htrans[1] && ahb_prev_readyout;
      if ($isunknown({ahb_hreadyout, ahb_hresp, temp_alarm})) begin
        fail("unknown value on ahb_hreadyout, ahb_hresp or temp_alarm");
      end
      if (fabric_reset_edges >= 3) begin
        if (!ahb_hreadyout || ahb_hresp) fail("AHB response not OKAY during a fabric reset");
        if (!temp_alarm) fail("temp_alarm low during a fabric reset");
      end
      else if (fabric_reset_edges == 0) begin
        if (!ahb_hreadyout) begin
          if (!ahb_hresp) fail("wait state without ERROR");
          if (!ahb_prev_readyout) fail("ERROR response longer than two cycles");
          else if (!taken) fail("ERROR response with no transfer");
        end
        else if (ahb_hresp && (ahb_prev_readyout || !ahb_prev_resp)) begin
          fail("ERROR response without its first cycle");
        end
        else if (!ahb_prev_readyout && !ahb_hresp) begin
          fail("ERROR response cut short");
        end
      end
      if (fabric_reset_edges == 0 && fabric_since_release < SENSOR_PERIOD && !temp_alarm) begin
        fail("temp_alarm low before a reading");
      end
      if (scan_mode && !temp_alarm) fail("temp_alarm low in scan mode");
    end
    ahb_prev_readyout = ahb_hreadyout;
    ahb_prev_resp     = ahb_hresp;
  end

  // The master runs ahb_list as a pipeline when asked and fills
  // ahb_responses, one per transfer. ahb_stop ends a run early, after the
  // transfers already on the bus.
  bit ahb_request = 1'b0;
  bit ahb_stop    = 1'b0;

  initial begin : ahb_master
    forever begin
      int            issued;
      bit            data_active;
      ahb_transfer_t data_transfer;
      ahb_response_t response;
      wait (ahb_request);
      issued      = 0;
      data_active = 1'b0;
      ahb_responses.delete();
      while ((issued < ahb_list.size() && !ahb_stop) || data_active) begin
        @(negedge clk_fabric);
        #(AHB_DRIVE_DELAY);

        // data phase
        if (data_active) begin
          ahb_hwdata = data_transfer.wdata;
          if (ahb_hreadyout === 1'b1) begin
            response.error = (ahb_hresp !== 1'b0);
            response.rdata = ahb_hrdata;
            ahb_responses.push_back(response);
            data_active = 1'b0;
          end
        end

        // address phase
        if (ahb_hreadyout === 1'b1 && issued < ahb_list.size() && !ahb_stop) begin
          data_transfer       = ahb_list[issued];
          ahb_hsel            = data_transfer.sel;
          ahb_htrans          = data_transfer.trans;
          ahb_hwrite          = data_transfer.write;
          ahb_haddr           = data_transfer.addr;
          ahb_hsize           = data_transfer.size;
          ahb_hburst          = 3'($urandom_range(7));
          ahb_hprot           = 4'($urandom);
          response.alarm      = temp_alarm;
          response.time_taken = $realtime;
          data_active         = 1'b1;
          issued++;
        end
        else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = HTRANS_IDLE;
        end
      end
      ahb_list.delete();
      ahb_request = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------

  // command in flight
  logic [31:0]         last_status           = '0;
  realtime             fabric_reset_fall     = 0.0;
  int                  command_resets_before = 0;
  realtime             command_start_time    = 0.0;
  bit                  command_is_write      = 1'b0;
  int                  command_tile          = 0;
  int                  command_mem           = 0;
  int                  command_row           = 0;
  logic [127:0]        command_wdata         = '0;
  int                  crossing_cycles       = 0;
  int                  sweep_old             = 0;
  int                  sweep_new             = 0;
  int                  sweep_refused         = 0;

  // cases and pools
  logic [151:0]        table_records [MAX_COMMANDS];
  logic [335:0]        key_records   [MAX_RECORDS];
  logic [63:0]         phase_records [4];
  string               case_root = "tests/cases";
  logic [KEY_BITS-1:0] lane_hit_key  [LANES];

  // keys with chosen hash fields (hash_a and hash_c[9:0])
  localparam int FIELD_BITS = 42;

  logic [KEY_BITS-1:0]   field_key   [FIELD_BITS];
  logic [FIELD_BITS-1:0] field_image [KEY_BITS];
  logic [KEY_BITS-1:0]   field_combo [KEY_BITS];
  logic [KEY_BITS-1:0]   field_base;
  logic [FIELD_BITS-1:0] field_base_image;

  // sensor
  bit                  alarm_hold    = 1'b0;
  logic [9:0]          shown_code    = '0;
  int                  reading_cycle = 0;

  always @(negedge clk_fabric) begin
    if (alarm_hold && temp_alarm !== 1'b1) fail("temp_alarm fell while it had to stay asserted");
  end

  // The steps are static methods, which Verilator compiles once. It would
  // inline a module's tasks at every call, and the build would take too long.
  class bench_steps;

    static function automatic ahb_transfer_t make_transfer(input bit write, input logic [31:0] addr,
                                                          input logic [31:0] wdata, input logic [1:0] trans,
                                                          input logic [2:0] size, input bit sel);
      ahb_transfer_t transfer;
      transfer.sel   = sel;
      transfer.trans = trans;
      transfer.write = write;
      transfer.addr  = addr;
      transfer.size  = size;
      transfer.wdata = wdata;
      return transfer;
    endfunction

    static function automatic void ahb_queue(input bit write, input logic [31:0] addr,
                                             input logic [31:0] wdata = '0,
                                             input logic [1:0] trans = HTRANS_NONSEQ,
                                             input logic [2:0] size = HSIZE_WORD, input bit sel = 1'b1);
      ahb_list.push_back(make_transfer(write, addr, wdata, trans, size, sel));
    endfunction

    static task automatic ahb_run();
      ahb_request = 1'b1;
      wait (!ahb_request);
    endtask

    static task automatic ahb_write(input logic [31:0] addr, input logic [31:0] wdata,
                                    input bit expect_error = 1'b0);
      ahb_queue(1'b1, addr, wdata);
      ahb_run();
      if (ahb_responses[0].error != expect_error) begin
        fail($sformatf("write of %08h to %03h: %s response", wdata, addr,
                       ahb_responses[0].error ? "ERROR" : "OKAY"));
      end
    endtask

    static task automatic ahb_read(input logic [31:0] addr, output logic [31:0] rdata,
                                   input bit expect_error = 1'b0);
      ahb_queue(1'b0, addr);
      ahb_run();
      rdata = ahb_responses[0].rdata;
      if (ahb_responses[0].error != expect_error) begin
        fail($sformatf("read of %03h: %s response", addr,
                       ahb_responses[0].error ? "ERROR" : "OKAY"));
      end
    endtask

    static task automatic ahb_expect(input logic [31:0] addr, input logic [31:0] expected,
                                     input string what);
      logic [31:0] rdata;
      ahb_read(addr, rdata);
      if (rdata !== expected) fail($sformatf("%s: read %08h, expected %08h", what, rdata, expected));
    endtask

    // every response OKAY
    static function automatic void expect_okay(input string what);
      foreach (ahb_responses[i]) begin
        if (ahb_responses[i].error) fail($sformatf("%s: ERROR response to transfer %0d", what, i));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Table commands
    // -------------------------------------------------------------------------

    // Polls STATUS until cmd_busy is clear. A timed poll also checks the bound
    // on a command that starts with every bank cleared.
    static task automatic wait_command_idle(input bit expect_busy, input bit timed, input realtime start);
      int      polls = 0;
      realtime limit;
      limit = real'(COMMAND_CORE_CYCLES) * core_period + real'(COMMAND_FABRIC_CYCLES) * fabric_period;
      forever begin
        ahb_read(REG_STATUS, last_status);
        polls++;
        if (polls == 1 && expect_busy && !last_status[STATUS_CMD_BUSY]) begin
          fail("STATUS.cmd_busy not set after TABLE_CMD");
        end
        if (!last_status[STATUS_CMD_BUSY]) break;
        if (timed && ahb_responses[0].time_taken - start > limit) begin
          fail($sformatf("table command still busy after %0.1f ns", ahb_responses[0].time_taken - start));
          timed = 1'b0;
        end
        if (polls > 200) begin
          fail("table command never completed");
          break;
        end
      end
    endtask

    static task automatic command_registers(input int tile, input int mem, input int row, input int part,
                                            input bit write, input logic [127:0] wdata);
      ahb_queue(1'b1, REG_TABLE_ADDR, table_address(tile, mem, row, part));
      if (write) begin
        ahb_queue(1'b1, REG_TABLE_WDATA0, wdata[31:0]);
        if (mem != 6) ahb_queue(1'b1, REG_TABLE_WDATA1, wdata[63:32]);
        if (mem != 6 && mem != 0) begin
          ahb_queue(1'b1, REG_TABLE_WDATA2, wdata[95:64]);
          ahb_queue(1'b1, REG_TABLE_WDATA3, wdata[127:96]);
        end
      end
      ahb_run();
      expect_okay("table command registers");
    endtask

    // TABLE_CMD write alone
    static task automatic command_issue(input bit write, input int tile, input int mem, input int row,
                                        input logic [127:0] wdata);
      command_is_write      = write;
      command_tile          = tile;
      command_mem           = mem;
      command_row           = row;
      command_wdata         = wdata;
      command_resets_before = core_reset_count;
      if (write) begin
        shadow_write(tile, mem, row, wdata);
        new_version();
      end
      ahb_write(REG_TABLE_CMD, write ? CMD_WRITE : CMD_READ);
      command_start_time = $realtime;
    endtask

    static task automatic command_finish(input bit timed, output logic [31:0] rdata,
                                         input bit expect_busy = 1'b1);
      wait_command_idle(expect_busy, timed, command_start_time);
      if (command_is_write) begin
        // a core reset clears the table, and the command is executed again after it
        if (core_reset_count != command_resets_before) begin
          shadow_write(command_tile, command_mem, command_row, command_wdata);
          new_version();
        end
        version_committed = version_issued;
      end
      rdata = '0;
      if (!command_is_write) ahb_read(REG_TABLE_RDATA, rdata);
    endtask

    static task automatic table_command(input bit write, input int tile, input int mem, input int row,
                                        input int part, input logic [127:0] wdata,
                                        output logic [31:0] rdata, input bit timed = 1'b1);
      command_registers(tile, mem, row, part, write, wdata);
      command_issue(write, tile, mem, row, wdata);
      command_finish(timed, rdata);
    endtask

    static task automatic table_write(input int tile, input int mem, input int row,
                                      input logic [127:0] wdata);
      logic [31:0] unused;
      table_command(1'b1, tile, mem, row, 0, wdata, unused);
    endtask

    static task automatic table_read(input int tile, input int mem, input int row, input int part,
                                     output logic [31:0] rdata);
      table_command(1'b0, tile, mem, row, part, '0, rdata);
    endtask

    static function automatic int word_parts(input int mem);
      return (mem == 6) ? 1 : (mem == 0) ? 2 : 4;
    endfunction

    static task automatic table_read_word(input int tile, input int mem, input int row,
                                          output logic [127:0] word);
      logic [31:0] part_data;
      word = '0;
      for (int part = 0; part < word_parts(mem); part++) begin
        table_read(tile, mem, row, part, part_data);
        word[32*part +: 32] = part_data;
      end
    endtask

    static task automatic check_table_word(input int tile, input int mem, input int row, input string what);
      logic [127:0] word;
      table_read_word(tile, mem, row, word);
      if (word !== shadow_word(tile, mem, row)) begin
        fail($sformatf("%s: tile %0d mem %0d row %0d reads %h, expected %h", what, tile, mem, row,
                       word, shadow_word(tile, mem, row)));
      end
    endtask

    // -------------------------------------------------------------------------
    // Table contents by entry
    // -------------------------------------------------------------------------

    static task automatic set_filter_bits(input logic [KEY_BITS-1:0] key);
      key_fields_t fields;
      logic [63:0] row;
      fields = key_fields(key);
      row    = shadow_filter[fields.bank][fields.block];
      row[fields.block_bit_0] = 1'b1;
      row[fields.block_bit_1] = 1'b1;
      row[fields.block_bit_2] = 1'b1;
      if (row != shadow_filter[fields.bank][fields.block]) begin
        table_write(fields.bank, 0, fields.block, 128'(row));
      end
    endtask

    static task automatic set_tier1_bits(input int lane, input logic [KEY_BITS-1:0] key);
      key_fields_t fields;
      logic [9:0]  index [3];
      logic [31:0] word;
      fields   = key_fields(key);
      index[0] = fields.tier1_0;
      index[1] = fields.tier1_1;
      index[2] = fields.tier1_2;
      for (int i = 0; i < 3; i++) begin
        word = shadow_tier1[lane][index[i] / 32];
        word[index[i] % 32] = 1'b1;
        if (word != shadow_tier1[lane][index[i] / 32]) table_write(lane, 6, index[i] / 32, 128'(word));
      end
    endtask

    // Writes the changed SRAM words of a bucket row, the word with the entry's
    // valid bit last.
    static task automatic write_bucket_row(input int bank, input int row, input logic [ROW_BITS-1:0] value,
                                           input int valid_sram);
      logic [ROW_BITS-1:0] old_value;
      old_value = shadow_bucket[bank][row];
      for (int sram = 0; sram < BUCKET_SRAMS; sram++) begin
        if (sram != valid_sram && value[128*sram +: 128] != old_value[128*sram +: 128]) begin
          table_write(bank, 1 + sram, row, value[128*sram +: 128]);
        end
      end
      if (value[128*valid_sram +: 128] != old_value[128*valid_sram +: 128]) begin
        table_write(bank, 1 + valid_sram, row, value[128*valid_sram +: 128]);
      end
    endtask

    static function automatic int valid_sram_of(input int entry);
      return (ENTRY_BITS * entry + ENTRY_VALID) / 128;
    endfunction

    static task automatic install_entry(input logic [KEY_BITS-1:0] key, input logic [FLOW_BITS-1:0] flow,
                                        input int entry);
      key_fields_t         fields;
      logic [ROW_BITS-1:0] row;
      fields = key_fields(key);
      row    = shadow_bucket[fields.bank][fields.bucket];
      row[ENTRY_BITS*entry +: ENTRY_BITS] = make_entry(key, flow, 1'b1);
      write_bucket_row(fields.bank, fields.bucket, row, valid_sram_of(entry));
    endtask

    static task automatic remove_entry(input int bank, input int bucket, input int entry);
      logic [ROW_BITS-1:0] row;
      row = shadow_bucket[bank][bucket];
      row[ENTRY_BITS*entry + ENTRY_VALID] = 1'b0;
      write_bucket_row(bank, bucket, row, valid_sram_of(entry));
    endtask

    // install order
    static task automatic install_flow(input int lane, input logic [KEY_BITS-1:0] key,
                                       input logic [FLOW_BITS-1:0] flow, input int entry);
      set_filter_bits(key);
      install_entry(key, flow, entry);
      set_tier1_bits(lane, key);
    endtask

    // -------------------------------------------------------------------------
    // Resets and waits
    // -------------------------------------------------------------------------

    static task automatic core_cycles(input int count);
      repeat (count) @(negedge clk_core);
    endtask

    static task automatic fabric_cycles(input int count);
      repeat (count) @(negedge clk_fabric);
    endtask

    static function automatic void core_reset_begins();
      core_reset_count++;
      ready_delay = -1;
      shadow_clear();
      new_version();
      version_committed = version_issued;
    endfunction

    static task automatic core_reset_pulse(input int cycles);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      core_reset_begins();
      hold_core_reset(cycles);
    endtask

    static function automatic void begin_fabric_reset();
      rst_fabric_n      = 1'b0;
      fabric_reset_fall = $realtime;
    endfunction

    // pulse of the minimum length
    static task automatic fabric_reset_pulse();
      @(negedge clk_fabric);
      begin_fabric_reset();
      hold_fabric_reset();
    endtask

    static task automatic wait_clear_done();
      int polls = 0;
      do begin
        ahb_read(REG_STATUS, last_status);
        polls++;
        if (polls > 200) begin
          fail("STATUS.clear_done never set");
          break;
        end
      end while (!last_status[STATUS_CLEAR_DONE]);
      if (!last_status[STATUS_CORE_UP]) fail("STATUS.clear_done set without core_up");
      begin
        bit traffic = 1'b0;
        foreach (traffic_on[l]) traffic |= traffic_on[l];
        if (!traffic && key_ready != '1) begin
          fail($sformatf("key_ready %b while STATUS.clear_done is set", key_ready));
        end
      end
    endtask

    static task automatic initial_reset(input bit wait_clear = 1'b1);
      rst_core_n   = 1'b0;
      rst_fabric_n = 1'b0;
      fabric_cycles(10);
      reset_applied = 1'b1;
      @(negedge clk_core);
      rst_core_n   = 1'b1;
      fabric_cycles(1);
      rst_fabric_n = 1'b1;
      fabric_cycles(1);
      if (wait_clear) wait_clear_done();
    endtask

    // release after whole cycles
    static task automatic hold_core_reset(input int cycles);
      repeat (cycles) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
    endtask

    // The fabric reset's minimum is no whole number of either clock's cycles,
    // so the pin rises between edges, the minimum after it fell.
    static task automatic hold_fabric_reset();
      realtime release_time;
      release_time = fabric_reset_fall + fabric_reset_time();
      if (release_time > $realtime) #(release_time - $realtime);
      rst_fabric_n = 1'b1;
    endtask

    static task automatic wait_drained(input int limit);
      int cycles = 0;
      for (int l = 0; l < LANES; l++) traffic_on[l] = 1'b0;
      forever begin
        bit busy = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (source_queue[l].size() > 0 || flight_queue[l].size() > 0) busy = 1'b1;
        end
        if (!busy) break;
        core_cycles(1);
        cycles++;
        if (cycles > limit) begin
          fail("keys still in flight at the end");
          break;
        end
      end
      core_cycles(2 * LATENCY);
    endtask

    static function automatic void set_traffic(input bit on, input int gap);
      for (int l = 0; l < LANES; l++) begin
        traffic_on[l]  = on;
        traffic_gap[l] = gap;
      end
    endfunction

    // A test after another in one run starts from an empty pool and table.
    static function automatic void next_test();
      for (int l = 0; l < LANES; l++) begin
        traffic_on[l] = 1'b0;
        source_queue[l].delete();
        lane_pool[l].delete();
      end
      pool_count        = 0;
      version_issued    = 0;
      version_computed  = 0;
      version_committed = 0;
      exact_pass_timing = 1'b0;
      expect_ready_high = 1'b0;
      alarm_hold        = 1'b0;
      shadow_clear();
    endfunction

    // Puts the fabric clock's next rising edge at the given fraction of a
    // clk_core period after a rising edge of clk_core.
    static task automatic align_fabric(input real fraction);
      realtime now;
      realtime next_rise;
      realtime offset;
      @(negedge clk_fabric);
      now       = $realtime;
      next_rise = now + fabric_period / 2.0;
      offset    = next_rise - core_period / 2.0;
      offset    = offset - core_period * $floor(offset / core_period);
      fabric_stretch = fraction * core_period - offset;
      if (fabric_stretch < 0.0) fabric_stretch += core_period;
    endtask

    // -------------------------------------------------------------------------
    // Pool set-up shared by the runs with their own expectations
    // -------------------------------------------------------------------------

    // One flow for each of the first hit_lanes lanes, in the bank of the same
    // number, so that no two lanes meet at a bank.
    static task automatic build_private_table(input int hit_lanes, input int misses);
      for (int l = 0; l < hit_lanes; l++) begin
        lane_hit_key[l] = key_in_bank(l);
        void'(pool_add(l, lane_hit_key[l]));
      end
      new_version();
      for (int l = 0; l < hit_lanes; l++) begin
        install_flow(l, lane_hit_key[l], FLOW_BITS'(20'h10000 + l), 0);
      end
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < misses; i++) void'(pool_add(l, missing_key(l)));
      end
      new_version();
      version_committed = version_issued;
    endtask

    // -------------------------------------------------------------------------
    // Tests from the reference model's cases
    // -------------------------------------------------------------------------

    static function automatic bit file_exists(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    static task automatic run_case(input string name);
      string folder;
      int    commands;
      int    keys;
      int    expects;
      int    first_cycle [2];
      int    last_cycle  [2];

      folder = {case_root, "/", name};
      foreach (table_records[i]) table_records[i] = '0;
      foreach (key_records[i]) key_records[i] = '0;
      foreach (expect_records[i]) expect_records[i] = '0;
      foreach (phase_records[i]) phase_records[i] = '0;
      if (!file_exists({folder, "/table.hex"}) || !file_exists({folder, "/keys.hex"}) ||
          !file_exists({folder, "/expect.hex"})) begin
        fail($sformatf("case %s not found", folder));
        finish_test();
      end
      $readmemh({folder, "/table.hex"}, table_records);
      $readmemh({folder, "/keys.hex"}, key_records);
      $readmemh({folder, "/expect.hex"}, expect_records);
      commands = -1;
      keys     = -1;
      expects  = -1;
      for (int i = 0; i < MAX_COMMANDS; i++) if (commands < 0 && table_records[i] === '1) commands = i;
      for (int i = 0; i < MAX_RECORDS; i++) if (keys < 0 && key_records[i] === '1) keys = i;
      for (int i = 0; i < MAX_RECORDS; i++) if (expects < 0 && expect_records[i] === '1) expects = i;
      if (commands < 0 || keys < 0 || expects < 0) begin
        fail($sformatf("case %s: a file has no end record", folder));
        finish_test();
      end
      if (keys != expects) begin
        fail($sformatf("case %s: %0d keys but %0d expected results", folder, keys, expects));
        finish_test();
      end
      $display("%t case %s: %0d table commands, %0d keys", $realtime, name, commands, keys);

      // table
      initial_reset();
      for (int i = 0; i < commands; i++) begin
        int tile;
        int mem;
        tile = int'(table_records[i][151-8 -: 8]);
        mem  = int'(table_records[i][151 -: 8]);
        if (tile >= LANES || mem > 7) begin
          fail($sformatf("case %s: table record %0d names tile %0d mem %0d", folder, i, tile, mem));
          finish_test();
        end
        table_write(tile, mem, int'(table_records[i][135:128]), table_records[i][127:0]);
      end

      // keys
      case_mode  = 1'b1;
      case_armed = 1'b1;
      while (!cycle_zero_valid) @(negedge clk_core);
      for (int i = 0; i < keys; i++) begin
        offer_t offer;
        int     lane;
        lane        = int'(key_records[i][335 -: 8]);
        offer.offer = cycle_zero + int'(key_records[i][327 -: 32]);
        offer.key   = key_records[i][KEY_BITS-1:0];
        offer.tag   = i;
        offer.fixed = 1'b0;
        observed_accept[i] = -1;
        observed_result[i] = -1;
        if (lane >= LANES || int'(expect_records[i][103 -: 8]) != lane) begin
          fail($sformatf("case %s: key %0d has lane %0d, its expected result lane %0d", folder, i,
                         lane, expect_records[i][103 -: 8]));
          finish_test();
        end
        if (int'(expect_records[i][31:24]) !=
            int'(expect_records[i][63:32]) - int'(expect_records[i][95:64]) - LATENCY) begin
          fail($sformatf("case %s: expected result %0d has a wait that its cycles disagree with",
                         folder, i));
        end
        source_queue[lane].push_back(offer);
      end
      wait_drained(200000);
      for (int i = 0; i < keys; i++) begin
        if (observed_result[i] < 0) fail($sformatf("key %0d of the case gave no result", i));
      end

      if (name != "workload") return;

      // workload figures
      if (!file_exists({folder, "/phases.hex"})) begin
        fail($sformatf("case %s has no phases.hex", folder));
        return;
      end
      $readmemh({folder, "/phases.hex"}, phase_records);
      for (int p = 0; p < 2; p++) begin
        first_cycle[p] = int'(phase_records[p][63:32]);
        last_cycle[p]  = int'(phase_records[p][31:0]);
        if (phase_records[p] === '1 || last_cycle[p] < first_cycle[p]) begin
          fail($sformatf("case %s: phase %0d is not a window", folder, p));
          return;
        end
      end
      begin
        real rate [2];
        int  latency_max = -1;
        int  latency_min = 1 << 30;
        for (int p = 0; p < 2; p++) begin
          int count [LANES];
          foreach (count[l]) count[l] = 0;
          for (int i = 0; i < keys; i++) begin
            if (observed_accept[i] >= first_cycle[p] && observed_accept[i] <= last_cycle[p]) begin
              count[int'(key_records[i][335 -: 8])]++;
            end
          end
          rate[p] = 1.0e9;
          foreach (count[l]) begin
            real lane_rate;
            lane_rate = real'(count[l]) / real'(last_cycle[p] - first_cycle[p] + 1);
            if (lane_rate < rate[p]) rate[p] = lane_rate;
          end
        end
        for (int i = 0; i < keys; i++) begin
          bit in_window;
          in_window = 1'b0;
          for (int p = 0; p < 2; p++) begin
            if (observed_accept[i] >= first_cycle[p] && observed_accept[i] <= last_cycle[p]) begin
              in_window = 1'b1;
            end
          end
          if (in_window && expect_records[i][31:24] == 8'd0 && observed_result[i] >= 0) begin
            int latency;
            latency = observed_result[i] - observed_accept[i];
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
          end
        end
        if (latency_max < 0) begin
          fail("no key without a wait in the phase windows");
          return;
        end
        $display("FIGURE lane_rate_tier1_miss %0.3f", rate[0]);
        $display("FIGURE lane_rate_tier1_pass %0.3f", rate[1]);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      end
    endtask

    // -------------------------------------------------------------------------
    // install: entries replaced while lanes look their bucket up
    // -------------------------------------------------------------------------

    static function automatic logic [31:0] bank_and_bucket(input logic [KEY_BITS-1:0] key);
      logic [31:0] hash_a;
      logic [31:0] hash_c;
      logic [31:0] bank_product;
      hash_a       = crc32(key, KEY_BITS, POLY_A);
      hash_c       = crc32(key, KEY_BITS, POLY_C);
      bank_product = 32'(hash_a[31:16]) * 32'(LANES);
      return {bank_product[31:16], 8'h0, hash_c[31:24]};
    endfunction

    // Draws the bits of base under free until the key lands in the given bank and bucket.
    static function automatic logic [KEY_BITS-1:0] key_in_bucket(input logic [KEY_BITS-1:0] base,
                                                                 input logic [KEY_BITS-1:0] free,
                                                                 input logic [31:0] place);
      logic [KEY_BITS-1:0] key;
      for (int tries = 0; tries < 200000; tries++) begin
        key = (base & ~free) | (random_key() & free);
        if (key != base && bank_and_bucket(key) == place) return key;
      end
      fail("no key found for the bucket");
      return base;
    endfunction

    static task automatic run_install();
      localparam int LOOKUP_LANES = 4;
      logic [KEY_BITS-1:0] keys [5];
      logic [KEY_BITS-1:0] low_free;
      logic [31:0]         place;
      int                  bank;
      int                  bucket;
      int                  tags [5][$];

      initial_reset();

      // Five keys in one bucket: old, new, the new key's first SRAM words (key
      // bits 255:0) under the old key's last word, the reverse, and a key for
      // entry 1.
      low_free = {40'h0, {256{1'b1}}};
      keys[1]  = random_key();
      place    = bank_and_bucket(keys[1]);
      bank     = int'(place[31:16]);
      bucket   = int'(place[7:0]);
      keys[2]  = key_in_bucket(keys[1], ~low_free, place);
      keys[0]  = key_in_bucket(keys[2], low_free, place);
      keys[3]  = {keys[1][KEY_BITS-1:256], keys[0][255:0]};
      keys[4]  = key_in_bucket(keys[1], '1, place);
      if (bank_and_bucket(keys[3]) != place) fail("mixed key outside the bucket");
      $display("%t install: bank %0d bucket %0d", $realtime, bank, bucket);

      for (int l = 0; l < LOOKUP_LANES; l++) begin
        for (int k = 0; k < 5; k++) tags[k].push_back(pool_add(l, keys[k]));
      end
      new_version();

      // every key passes both tiers, so only the bucket decides
      for (int k = 0; k < 5; k++) set_filter_bits(keys[k]);
      install_entry(keys[0], 20'h0A001, 0);
      install_entry(keys[4], 20'h0C003, 1);
      for (int l = 0; l < LOOKUP_LANES; l++) begin
        for (int k = 0; k < 5; k++) set_tier1_bits(l, keys[k]);
      end
      for (int l = LOOKUP_LANES; l < LANES; l++) begin
        for (int i = 0; i < 2; i++) void'(pool_add(l, missing_key(l)));
      end
      new_version();
      version_committed = version_issued;

      for (int l = 0; l < LANES; l++) begin
        traffic_on[l]  = 1'b1;
        traffic_gap[l] = (l < LOOKUP_LANES) ? 0 : 3;
      end
      core_cycles(60);

      // entry 0: old to new and back
      remove_entry(bank, bucket, 0);
      install_entry(keys[1], 20'h0B002, 0);
      core_cycles(80);
      remove_entry(bank, bucket, 0);
      install_entry(keys[0], 20'h0A004, 0);
      core_cycles(80);

      // entry 1: other to new
      remove_entry(bank, bucket, 1);
      install_entry(keys[1], 20'h0B005, 1);
      core_cycles(80);

      // entry 0 wins over entry 1
      remove_entry(bank, bucket, 1);
      install_entry(keys[0], 20'h0D006, 1);
      core_cycles(80);
      remove_entry(bank, bucket, 0);
      core_cycles(80);
      wait_drained(5000);

      for (int k = 0; k < 5; k++) begin
        int results;
        int hits;
        results = 0;
        hits    = 0;
        for (int i = 0; i < tags[k].size(); i++) begin
          results += pool_results[tags[k][i]];
          hits    += pool_hits[tags[k][i]];
        end
        $display("%t install: key %0d looked up %0d times, %0d hits", $realtime, k, results, hits);
        if (results < 20) fail($sformatf("key %0d of the bucket looked up only %0d times", k, results));
        if (k != 2 && k != 3 && hits == 0) fail($sformatf("key %0d of the bucket never hit", k));
      end
    endtask

    // -------------------------------------------------------------------------
    // core_reset
    // -------------------------------------------------------------------------

    static task automatic check_ready_return(input string what);
      int waited = 0;
      while (ready_delay < 0 && waited < 600) begin
        core_cycles(1);
        waited++;
      end
      core_cycles(1);
      $display("%t %s: key_ready back %0d cycles after the core reset", $realtime, what, ready_delay);
      if (ready_delay < CLEAR_CYCLES || ready_delay > CLEAR_CYCLES + 40) begin
        fail($sformatf("%s: key_ready back %0d cycles after the core reset", what, ready_delay));
      end
      if (first_ready_accepts != LANES) begin
        fail($sformatf("%s: %0d keys taken in the first cycle of key_ready", what, first_ready_accepts));
      end
    endtask

    static function automatic logic [127:0] random_word();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    static task automatic run_core_reset();
      logic [31:0]  rdata;
      logic [127:0] word;
      bit           clear_seen;

      initial_reset();
      build_private_table(4, 3);

      // Rows 1 and 2 of every bank hold data before the first reset. A clear
      // whose row count skips any row misses one of them.
      for (int tile = 0; tile < LANES; tile++) begin
        for (int row = 1; row <= 2; row++) begin
          table_write(tile, 0, row, shadow_word(tile, 0, row) | changed_word('0, 0));
          table_write(tile, 1 + tile % BUCKET_SRAMS, row,
                      shadow_word(tile, 1 + tile % BUCKET_SRAMS, row) | changed_word('0, 1));
        end
      end
      exact_pass_timing = 1'b1;
      set_traffic(1'b1, 1);
      core_cycles(80);
      set_traffic(1'b1, 0);
      core_cycles(20);

      // command across the reset
      word = random_word();
      command_registers(5, 3, 17, 0, 1'b1, word);
      command_issue(1'b1, 5, 3, 17, word);
      fabric_cycles(2);
      core_reset_pulse(CORE_RESET_CYCLES);
      check_ready_return("command across the reset");
      command_finish(1'b0, rdata, 1'b0);
      check_table_word(5, 3, 17, "command across the reset");
      for (int tile = 0; tile < LANES; tile++) begin
        for (int row = 1; row <= 2; row++) begin
          check_table_word(tile, 0, row, "filter row after the clear");
          check_table_word(tile, 1 + tile % BUCKET_SRAMS, row, "bucket row after the clear");
        end
      end

      // command right after the reset
      set_traffic(1'b1, 1);
      core_cycles(50);
      set_traffic(1'b1, 0);
      core_cycles(10);
      word = random_word();
      command_registers(2, 6, 9, 0, 1'b1, word);
      core_reset_pulse(CORE_RESET_CYCLES);
      command_issue(1'b1, 2, 6, 9, word);
      check_ready_return("command after the reset");
      command_finish(1'b0, rdata, 1'b0);
      check_table_word(2, 6, 9, "command after the reset");

      // command during the clear
      set_traffic(1'b1, 1);
      core_cycles(50);
      set_traffic(1'b1, 0);
      core_cycles(10);
      core_reset_pulse(CORE_RESET_CYCLES);
      core_cycles(100);
      ahb_read(REG_STATUS, last_status);
      if (!last_status[STATUS_CORE_UP] || last_status[STATUS_CLEAR_DONE]) begin
        fail($sformatf("STATUS %08h during the clear", last_status));
      end
      word = random_word();
      command_registers(7, 1, 200, 0, 1'b1, word);
      command_issue(1'b1, 7, 1, 200, word);
      ahb_write(REG_TABLE_WDATA0, ~word[31:0], 1'b1);
      ahb_write(REG_TABLE_ADDR, table_address(1, 2, 3, 0), 1'b1);
      ahb_write(REG_TABLE_CMD, CMD_READ, 1'b1);
      clear_seen = 1'b0;
      do begin
        ahb_read(REG_STATUS, last_status);
        if (!last_status[STATUS_CLEAR_DONE]) clear_seen = 1'b1;
      end while (last_status[STATUS_CMD_BUSY] && !last_status[STATUS_CLEAR_DONE]);
      if (!clear_seen) fail("command during the clear: STATUS.clear_done never 0");
      check_ready_return("command during the clear");
      command_finish(1'b0, rdata, 1'b0);
      ahb_expect(REG_TABLE_WDATA0, word[31:0], "TABLE_WDATA0 after writes refused");
      ahb_expect(REG_TABLE_ADDR, table_address(7, 1, 200, 0), "TABLE_ADDR after writes refused");
      check_table_word(7, 1, 200, "command during the clear");

      // the table works again
      exact_pass_timing = 1'b0;
      set_traffic(1'b1, 1);
      install_flow(0, lane_hit_key[0], 20'h3C0DE, 0);
      core_cycles(100);
      wait_drained(3000);
      if (pool_hits[lane_pool[0][0]] == 0) fail("no hit after the resets");
    endtask

    // -------------------------------------------------------------------------
    // fabric_reset and both_resets
    // -------------------------------------------------------------------------

    // clk_fabric cycles from the command's edge until STATUS shows it finished
    static task automatic measure_crossing();
      logic [127:0] word;
      logic [31:0]  rdata;
      word = random_word();
      command_registers(LANES - 1, 2, 77, 0, 1'b1, word);
      command_issue(1'b1, LANES - 1, 2, 77, word);
      repeat (80) ahb_queue(1'b0, REG_STATUS);
      ahb_run();
      crossing_cycles = 0;
      while (crossing_cycles < 80 && ahb_responses[crossing_cycles].rdata[STATUS_CMD_BUSY]) begin
        crossing_cycles++;
      end
      crossing_cycles++;
      if (crossing_cycles == 1) fail("STATUS.cmd_busy not set after TABLE_CMD");
      command_finish(1'b0, rdata, 1'b0);
      $display("%t a table command crosses in %0d clk_fabric cycles", $realtime, crossing_cycles);
      if (crossing_cycles > 60) fail("table command too slow to sweep");
    endtask

    // A read that is refused while a command is still in flight is tried again.
    static task automatic read_after_reset(input int tile, input int mem, input int row, input int part,
                                           output logic [31:0] rdata);
      forever begin
        ahb_queue(1'b1, REG_TABLE_ADDR, table_address(tile, mem, row, part));
        ahb_queue(1'b1, REG_TABLE_CMD, CMD_READ);
        ahb_run();
        if (!ahb_responses[0].error && !ahb_responses[1].error) break;
        if (!ahb_responses[0].error || !ahb_responses[1].error) begin
          fail("TABLE_ADDR and TABLE_CMD refused apart");
        end
        sweep_refused++;
        wait_command_idle(1'b0, 1'b0, 0.0);
      end
      wait_command_idle(1'b1, 1'b0, 0.0);
      ahb_read(REG_TABLE_RDATA, rdata);
    endtask

    // The word must hold its old value or the command's whole new value.
    static task automatic resolve_word(input int tile, input int mem, input int row,
                                       input logic [127:0] old_word, input logic [127:0] new_word,
                                       input string what);
      logic [127:0] word;
      logic [31:0]  part_data;
      word = '0;
      for (int part = 0; part < word_parts(mem); part++) begin
        read_after_reset(tile, mem, row, part, part_data);
        word[32*part +: 32] = part_data;
      end
      if (word === new_word) begin
        sweep_new++;
        if (shadow_word(tile, mem, row) !== new_word) begin
          shadow_write(tile, mem, row, new_word);
          new_version();
        end
      end
      else if (word === old_word) begin
        sweep_old++;
        shadow_write(tile, mem, row, old_word);
        new_version();
      end
      else begin
        fail($sformatf("%s: tile %0d mem %0d row %0d reads %h, neither old %h nor new %h", what,
                       tile, mem, row, word, old_word, new_word));
        shadow_write(tile, mem, row, word);
        new_version();
      end
      version_committed = version_issued;
    endtask

    static function automatic int sweep_memory(input int step);
      case (step % 4)
        0:       return 1 + int'($urandom_range(4));
        1:       return 0;
        default: return 6;
      endcase
    endfunction

    // new word, every part changed
    static function automatic logic [127:0] changed_word(input logic [127:0] old_word, input int mem);
      logic [127:0] word;
      word = random_word();
      for (int part = 0; part < 4; part++) begin
        if (word[32*part +: 32] == old_word[32*part +: 32]) word[32*part +: 32] = ~word[32*part +: 32];
      end
      if (mem == 6) word[127:32] = '0;
      if (mem == 0) word[127:64] = '0;
      return word;
    endfunction

    static task automatic check_fabric_defaults(input logic [31:0] status, input string what);
      if (status[STATUS_CODE_SEEN] || !status[STATUS_TEMP_ALARM] || status[31:5] != '0) begin
        fail($sformatf("%s: STATUS %08h in the first cycle after the fabric reset", what, status));
      end
    endtask

    static task automatic run_fabric_reset();
      logic [127:0] guard;
      logic [127:0] registers;
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [31:0]  rdata;
      logic [31:0]  status;
      int           tile;
      int           mem;
      int           row;
      int           step;
      key_fields_t  fields;

      initial_reset();
      build_private_table(4, 3);
      guard = shadow_word(0, 0, 0) | 128'(64'hA5C3_0F96_5A3C_F069);
      table_write(0, 0, 0, guard);
      exact_pass_timing = 1'b1;
      set_traffic(1'b1, 0);
      core_cycles(40);

      // registers before the reset
      fields = key_fields(lane_hit_key[0]);
      table_read(0, 6, int'(fields.tier1_0) / 32, 0, rdata);
      if (rdata == '0) fail("first-tier word of lane 0 reads 0");
      ahb_write(REG_CONTROL, 32'h0);
      ahb_write(REG_ALARM_THRESHOLD, 32'h155);
      registers = random_word();
      command_registers(3, 2, 8'h5A, 1, 1'b1, registers);

      // fabric reset in mid-traffic
      expect_ready_high = 1'b1;
      fabric_reset_pulse();
      fabric_cycles(1);
      ahb_read(REG_STATUS, status);
      check_fabric_defaults(status, "mid-traffic");
      if (status[STATUS_CMD_BUSY] || !status[STATUS_CORE_UP] || !status[STATUS_CLEAR_DONE]) begin
        fail($sformatf("STATUS %08h after a fabric reset alone", status));
      end
      ahb_expect(REG_CONTROL, 32'h1, "CONTROL after the fabric reset");
      ahb_expect(REG_ALARM_THRESHOLD, 32'(THRESHOLD_RESET), "ALARM_THRESHOLD after the fabric reset");
      ahb_expect(REG_SENSOR_CODE, 32'h0, "SENSOR_CODE after the fabric reset");
      ahb_expect(REG_TABLE_RDATA, 32'h0, "TABLE_RDATA after the fabric reset");
      ahb_expect(REG_TABLE_ADDR, table_address(3, 2, 8'h5A, 1), "TABLE_ADDR after the fabric reset");
      ahb_expect(REG_TABLE_WDATA0, registers[31:0], "TABLE_WDATA0 after the fabric reset");
      ahb_expect(REG_TABLE_WDATA1, registers[63:32], "TABLE_WDATA1 after the fabric reset");
      ahb_expect(REG_TABLE_WDATA2, registers[95:64], "TABLE_WDATA2 after the fabric reset");
      ahb_expect(REG_TABLE_WDATA3, registers[127:96], "TABLE_WDATA3 after the fabric reset");
      core_cycles(40);
      expect_ready_high = 1'b0;

      // reset sweep over a crossing
      exact_pass_timing = 1'b0;
      set_traffic(1'b1, 2);
      measure_crossing();
      step = 0;
      for (int phase = 0; phase < 3; phase++) begin
        for (int start = 0; start <= crossing_cycles; start++) begin
          tile     = int'($urandom_range(LANES - 1));
          mem      = sweep_memory(step);
          row      = int'($urandom_range(255));
          old_word = shadow_word(tile, mem, row);
          new_word = changed_word(old_word, mem);
          command_registers(tile, mem, row, 0, 1'b1, new_word);
          align_fabric(real'(phase) / 3.0);
          command_issue(1'b1, tile, mem, row, new_word);
          fabric_cycles(start);
          fabric_reset_pulse();
          fabric_cycles(1);
          ahb_read(REG_STATUS, status);
          check_fabric_defaults(status, $sformatf("reset %0d cycles into a command", start));
          resolve_word(tile, mem, row, old_word, new_word,
                       $sformatf("fabric reset %0d cycles into a command", start));
          if (step % 4 == 3) begin
            table_write(tile, mem, row, changed_word(shadow_word(tile, mem, row), mem));
            check_table_word(tile, mem, row, "command after the sweep's reset");
          end
          step++;
        end
      end
      $display("%t fabric reset sweep: %0d words old, %0d new, %0d commands refused", $realtime,
               sweep_old, sweep_new, sweep_refused);
      if (sweep_new == 0) fail("no command of the sweep was executed");
      check_table_word(0, 0, 0, "word at the reset address");
      wait_drained(3000);
    endtask

    static task automatic after_both_resets(input string what);
      logic [31:0] status;
      logic [31:0] rdata;
      int          tile;
      wait (rst_fabric_n === 1'b1);
      fabric_cycles(1);
      ahb_read(REG_STATUS, status);
      check_fabric_defaults(status, what);
      check_ready_return(what);
      wait_clear_done();
      ahb_expect(REG_CONTROL, 32'h1, {what, ": CONTROL"});
      ahb_expect(REG_ALARM_THRESHOLD, 32'(THRESHOLD_RESET), {what, ": ALARM_THRESHOLD"});
      tile = int'($urandom_range(LANES - 1));
      table_write(tile, 6, 11, random_word());
      check_table_word(tile, 6, 11, what);
      table_write(tile, 4, 190, random_word());
      check_table_word(tile, 4, 190, what);
      table_read(tile, 0, 5, 1, rdata);
      if (rdata != '0) fail($sformatf("%s: filter word not cleared", what));
    endtask

    static task automatic run_both_resets();
      logic [127:0] new_word;
      logic [31:0]  rdata;
      int           start_cycle;
      int           tile;
      int           mem;
      int           row;

      initial_reset();
      build_private_table(4, 3);
      exact_pass_timing = 1'b1;
      set_traffic(1'b1, 0);
      core_cycles(50);

      // both at minimum length
      ahb_write(REG_ALARM_THRESHOLD, 32'h100);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      begin_fabric_reset();
      core_reset_begins();
      fork
        hold_core_reset(CORE_RESET_CYCLES);
        hold_fabric_reset();
      join
      after_both_resets("both resets together");

      // core reset first
      core_cycles(30);
      ahb_write(REG_CONTROL, 32'h0);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      core_reset_begins();
      start_cycle = core_cycle;
      @(negedge clk_fabric);
      begin_fabric_reset();
      while (core_cycle < start_cycle + CORE_RESET_CYCLES) @(negedge clk_core);
      rst_core_n = 1'b1;
      hold_fabric_reset();
      after_both_resets("core reset first");

      // fabric reset first, and over first
      core_cycles(30);
      ahb_write(REG_ALARM_THRESHOLD, 32'h3FF);
      @(negedge clk_fabric);
      begin_fabric_reset();
      @(posedge clk_fabric);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      core_reset_begins();
      start_cycle = core_cycle;
      hold_fabric_reset();
      core_cycles(CORE_RESET_CYCLES / 2);
      while (core_cycle < start_cycle + 2 * CORE_RESET_CYCLES) @(negedge clk_core);
      rst_core_n = 1'b1;
      after_both_resets("fabric reset first");

      // A command waits for the clear, and a fabric reset takes its request
      // away before the core could capture it, so it is never executed.
      core_cycles(30);
      core_reset_pulse(CORE_RESET_CYCLES);
      core_cycles(60);
      tile     = int'($urandom_range(LANES - 1));
      new_word = changed_word('0, 6);
      command_registers(tile, 6, 21, 0, 1'b1, new_word);
      command_issue(1'b1, tile, 6, 21, new_word);
      fabric_cycles(3);
      fabric_reset_pulse();
      fabric_cycles(1);
      ahb_read(REG_STATUS, last_status);
      if (last_status[STATUS_CMD_BUSY] || last_status[STATUS_CLEAR_DONE]) begin
        fail($sformatf("STATUS %08h after a fabric reset during the clear", last_status));
      end
      check_ready_return("command lost to a fabric reset");
      wait_clear_done();
      core_cycles(40);
      shadow_write(tile, 6, 21, '0);
      new_version();
      version_committed = version_issued;
      check_table_word(tile, 6, 21, "command whose request was reset before the core saw it");

      // core reset sweep over a crossing
      exact_pass_timing = 1'b0;
      measure_crossing();
      for (int start = 0; start <= crossing_cycles; start++) begin
        tile     = int'($urandom_range(LANES - 1));
        mem      = sweep_memory(start);
        row      = int'($urandom_range(255));
        new_word = changed_word(shadow_word(tile, mem, row), mem);
        command_registers(tile, mem, row, 0, 1'b1, new_word);
        command_issue(1'b1, tile, mem, row, new_word);
        fabric_cycles(start);
        core_reset_pulse(CORE_RESET_CYCLES);
        wait_command_idle(1'b0, 1'b0, 0.0);
        // the table is cleared, so the word holds 0 unless the command ran after the clear
        resolve_word(tile, mem, row, '0, new_word, $sformatf("core reset %0d cycles into a command", start));
        if (ready_delay < CLEAR_CYCLES) fail($sformatf("key_ready back %0d cycles after a core reset", ready_delay));
      end

      $display("%t core reset sweep: %0d words cleared, %0d new", $realtime, sweep_old, sweep_new);
      if (sweep_new == 0) fail("no command of the sweep survived its core reset");

      set_traffic(1'b1, 1);
      install_flow(0, lane_hit_key[0], 20'h3C0DE, 0);
      core_cycles(100);
      wait_drained(3000);
      if (pool_hits[lane_pool[0][0]] == 0) fail("no hit after the resets");
    endtask

    // -------------------------------------------------------------------------
    // sensor
    // -------------------------------------------------------------------------

    // Reads SENSOR_CODE every cycle until it shows code, checking temp_alarm in
    // the same cycles against alarm_before while the old code shows and
    // against alarm_after from the new code on.
    static task automatic watch_reading(input logic [9:0] code, input bit alarm_before, input bit alarm_after,
                                        input string what);
      bit seen  = 1'b0;
      int polls = 0;
      while (!seen && polls < 160) begin
        repeat (8) ahb_queue(1'b0, REG_SENSOR_CODE);
        ahb_run();
        foreach (ahb_responses[i]) begin
          logic [31:0] value;
          value = ahb_responses[i].rdata;
          if (!seen && value == 32'(code)) begin
            seen          = 1'b1;
            reading_cycle = fabric_cycle - (8 - i);
          end
          if (!seen && value != 32'(shown_code)) begin
            fail($sformatf("%s: SENSOR_CODE %03h, expected %03h or %03h", what, value, shown_code, code));
          end
          if (ahb_responses[i].alarm !== (seen ? alarm_after : alarm_before)) begin
            fail($sformatf("%s: temp_alarm %b with SENSOR_CODE %03h", what, ahb_responses[i].alarm, value));
          end
        end
        polls += 8;
      end
      if (!seen) fail($sformatf("%s: code %03h never read", what, code));
      $display("%t %s: code %03h read in clk_fabric cycle %0d", $realtime, what, code, reading_cycle);
      shown_code = code;
    endtask

    static task automatic sensor_reading(input int celsius, input bit alarm_before, input bit alarm_after,
                                         input string what);
      logic [9:0] code;
      code = 10'((celsius + 40) * 4);
      bfc_sensor_env::temperature_code = code;
      watch_reading(code, alarm_before, alarm_after, what);
    endtask

    static task automatic check_first_reading(input int release_cycle, input string what);
      int delay;
      delay = reading_cycle - release_cycle;
      if (delay < SENSOR_PERIOD || delay > SENSOR_PERIOD + 8) begin
        fail($sformatf("%s: first reading %0d clk_fabric cycles after the reset", what, delay));
      end
    endtask

    static task automatic run_sensor();
      logic [31:0] status;
      int          release_cycle;

      bfc_sensor_env::temperature_code = 10'((25 + 40) * 4);
      initial_reset(1'b0);
      release_cycle = fabric_cycle - 1;
      ahb_read(REG_STATUS, status);
      if (status[STATUS_CODE_SEEN] || !status[STATUS_TEMP_ALARM]) fail($sformatf("STATUS %08h after reset", status));
      ahb_expect(REG_ALARM_THRESHOLD, 32'(THRESHOLD_RESET), "ALARM_THRESHOLD reset value");
      ahb_expect(REG_CONTROL, 32'h1, "CONTROL reset value");
      shown_code = '0;
      sensor_reading(25, 1'b1, 1'b0, "first reading after reset");
      check_first_reading(release_cycle, "initial reset");
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_CODE_SEEN] || status[STATUS_TEMP_ALARM]) fail($sformatf("STATUS %08h after a cool reading", status));

      // alarm follows the code
      sensor_reading(110, 1'b0, 1'b1, "hot");
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_TEMP_ALARM]) fail("STATUS.temp_alarm clear while hot");
      bfc_sensor_env::temperature_code = 10'(THRESHOLD_RESET);
      watch_reading(THRESHOLD_RESET, 1'b1, 1'b1, "at the threshold");
      bfc_sensor_env::temperature_code = THRESHOLD_RESET - 10'd1;
      watch_reading(THRESHOLD_RESET - 10'd1, 1'b1, 1'b0, "just below the threshold");

      // threshold change
      ahb_write(REG_ALARM_THRESHOLD, 32'h200);
      ahb_expect(REG_ALARM_THRESHOLD, 32'h200, "ALARM_THRESHOLD");
      bfc_sensor_env::temperature_code = 10'h201;
      watch_reading(10'h201, 1'b0, 1'b1, "lower threshold");
      ahb_write(REG_ALARM_THRESHOLD, 32'hFFFF_FFFF);
      ahb_expect(REG_ALARM_THRESHOLD, 32'h3FF, "ALARM_THRESHOLD all ones");
      bfc_sensor_env::temperature_code = 10'h3FE;
      watch_reading(10'h3FE, 1'b1, 1'b0, "threshold at the top");
      ahb_write(REG_ALARM_THRESHOLD, 32'(THRESHOLD_RESET));

      // sensor disabled
      ahb_write(REG_CONTROL, 32'h0);
      ahb_expect(REG_CONTROL, 32'h0, "CONTROL");
      bfc_sensor_env::temperature_code = 10'((120 + 40) * 4);
      repeat (20) begin
        repeat (8) ahb_queue(1'b0, REG_SENSOR_CODE);
        ahb_run();
        foreach (ahb_responses[i]) begin
          if (ahb_responses[i].rdata != 32'(shown_code) || ahb_responses[i].alarm) begin
            fail("sensor reading while disabled");
          end
        end
      end
      ahb_write(REG_CONTROL, 32'h1);
      sensor_reading(120, 1'b0, 1'b1, "enabled again");

      // fabric reset while hot
      alarm_hold = 1'b1;
      fabric_reset_pulse();
      release_cycle = fabric_cycle;
      fabric_cycles(1);
      ahb_read(REG_STATUS, status);
      if (status[STATUS_CODE_SEEN] || !status[STATUS_TEMP_ALARM]) fail($sformatf("STATUS %08h after a hot reset", status));
      ahb_expect(REG_SENSOR_CODE, 32'h0, "SENSOR_CODE after reset");
      shown_code = '0;
      sensor_reading(120, 1'b1, 1'b1, "hot after reset");
      check_first_reading(release_cycle, "reset while hot");
      alarm_hold = 1'b0;
      sensor_reading(30, 1'b1, 1'b0, "cool after a hot reset");

      // fabric reset while cool
      fabric_reset_pulse();
      release_cycle = fabric_cycle;
      shown_code = '0;
      sensor_reading(30, 1'b1, 1'b0, "cool after reset");
      check_first_reading(release_cycle, "reset while cool");

      // In scan mode temp_alarm stays high and neither reset acts.
      ahb_write(REG_ALARM_THRESHOLD, 32'h1AB);
      @(negedge clk_fabric);
      #(AHB_DRIVE_DELAY);
      scan_mode = 1'b1;
      sensor_reading(110, 1'b1, 1'b1, "scan mode, hot");
      sensor_reading(20, 1'b1, 1'b1, "scan mode, cool");
      ahb_read(REG_STATUS, status);
      if (status[STATUS_TEMP_ALARM]) fail("STATUS.temp_alarm set by scan_mode");
      fabric_reset_pulse();
      fabric_cycles(70);
      ahb_expect(REG_ALARM_THRESHOLD, 32'h1AB, "ALARM_THRESHOLD after a reset in scan mode");
      @(negedge clk_fabric);
      #(AHB_DRIVE_DELAY);
      scan_mode = 1'b0;
      fabric_cycles(1);
      if (temp_alarm !== 1'b0) fail("temp_alarm still set after scan mode");
      fabric_cycles(20);
    endtask

    // -------------------------------------------------------------------------
    // ahb
    // -------------------------------------------------------------------------

    // bit i of errors set where transfer i must get ERROR
    static task automatic expect_errors(input string what, input logic [31:0] errors);
      foreach (ahb_responses[i]) begin
        if (ahb_responses[i].error != errors[i]) begin
          fail($sformatf("%s: transfer %0d got %s", what, i, ahb_responses[i].error ? "ERROR" : "OKAY"));
        end
      end
    endtask

    static task automatic run_ahb();
      logic [31:0]  status;
      logic [31:0]  rdata;
      logic [31:0]  values [4];
      logic [127:0] word;
      logic [31:0]  unmapped [7];
      logic [31:0]  read_only [4];
      int           tiles [3];
      int           rows [8];

      // reset values
      initial_reset(1'b0);
      ahb_expect(REG_ID, ID_VALUE, "ID");
      ahb_read(REG_STATUS, status);
      if (status[31:1] != 31'b0100) fail($sformatf("STATUS %08h after reset", status));
      ahb_expect(REG_CONTROL, 32'h1, "CONTROL reset value");
      ahb_expect(REG_TABLE_RDATA, 32'h0, "TABLE_RDATA reset value");
      ahb_expect(REG_SENSOR_CODE, 32'h0, "SENSOR_CODE reset value");
      ahb_expect(REG_ALARM_THRESHOLD, 32'(THRESHOLD_RESET), "ALARM_THRESHOLD reset value");
      wait_clear_done();
      ahb_expect(REG_ID, ID_VALUE, "ID");

      // read and write registers
      ahb_write(REG_CONTROL, 32'h0);
      ahb_expect(REG_CONTROL, 32'h0, "CONTROL");
      ahb_write(REG_CONTROL, 32'hFFFF_FFFF);
      ahb_expect(REG_CONTROL, 32'h1, "CONTROL");
      ahb_write(REG_ALARM_THRESHOLD, 32'hFFFF_FFFF);
      ahb_expect(REG_ALARM_THRESHOLD, 32'h3FF, "ALARM_THRESHOLD");
      ahb_write(REG_ALARM_THRESHOLD, 32'h155);
      ahb_expect(REG_ALARM_THRESHOLD, 32'h155, "ALARM_THRESHOLD");
      ahb_write(REG_TABLE_ADDR, 32'hFFFF_FFFF);
      ahb_expect(REG_TABLE_ADDR, TABLE_ADDR_MASK, "TABLE_ADDR");
      ahb_write(REG_TABLE_ADDR, 32'h1234_5678);
      ahb_expect(REG_TABLE_ADDR, 32'h1234_5678 & TABLE_ADDR_MASK, "TABLE_ADDR");
      foreach (values[i]) begin
        values[i] = $urandom;
        ahb_write(REG_TABLE_WDATA0 + 32'(4 * i), values[i]);
      end
      foreach (values[i]) ahb_expect(REG_TABLE_WDATA0 + 32'(4 * i), values[i], "TABLE_WDATA");
      // TABLE_CMD keeps the last command, and a write without start changes nothing
      table_write(0, 6, 4, 128'h0);
      ahb_expect(REG_TABLE_CMD, 32'h2, "TABLE_CMD after a write command");
      ahb_write(REG_TABLE_CMD, 32'h0);
      ahb_read(REG_STATUS, status);
      if (status[STATUS_CMD_BUSY]) fail("TABLE_CMD without start began a command");
      ahb_expect(REG_TABLE_CMD, 32'h2, "TABLE_CMD after a write without start");
      table_read(0, 6, 4, 0, rdata);
      ahb_expect(REG_TABLE_CMD, 32'h0, "TABLE_CMD after a read command");
      ahb_write(REG_TABLE_CMD, 32'hFFFF_FFFE);
      ahb_expect(REG_TABLE_CMD, 32'h0, "TABLE_CMD after a write without start");

      // read-only registers
      read_only = '{REG_ID, REG_TABLE_RDATA, REG_SENSOR_CODE, REG_STATUS};
      foreach (read_only[i]) begin
        ahb_read(read_only[i], rdata);
        ahb_write(read_only[i], ~rdata);
        ahb_expect(read_only[i], rdata, $sformatf("read-only register %03h after a write", read_only[i]));
      end

      // sizes other than a word
      for (int size = 0; size < 8; size++) begin
        if (size == int'(HSIZE_WORD)) continue;
        ahb_queue(1'b1, REG_CONTROL, 32'h0, HTRANS_NONSEQ, 3'(size));
        ahb_queue(1'b0, REG_ID, 32'h0, HTRANS_NONSEQ, 3'(size));
        ahb_queue(1'b0, REG_CONTROL);
        ahb_run();
        expect_errors($sformatf("size %0d", size), 32'b011);
        if (ahb_responses[2].rdata != 32'h1) fail($sformatf("CONTROL changed by a write of size %0d", size));
      end

      // unmapped addresses
      unmapped = '{32'h00C, 32'h02C, 32'h038, 32'h03C, 32'h040, 32'h400, 32'hFFC};
      foreach (unmapped[i]) begin
        ahb_queue(1'b1, unmapped[i], 32'hFFFF_FFFF);
        ahb_queue(1'b0, unmapped[i]);
        ahb_run();
        expect_errors($sformatf("unmapped %03h", unmapped[i]), 32'b11);
      end
      ahb_expect(32'hA5A5_5000 | REG_ID, ID_VALUE, "ID above bit 11");
      ahb_expect(REG_ALARM_THRESHOLD, 32'h155, "ALARM_THRESHOLD after unmapped writes");

      // IDLE, BUSY, unselected
      ahb_queue(1'b1, REG_CONTROL, 32'h0, HTRANS_IDLE);
      ahb_queue(1'b1, REG_CONTROL, 32'h0, HTRANS_BUSY);
      ahb_queue(1'b1, REG_CONTROL, 32'h0, HTRANS_NONSEQ, HSIZE_WORD, 1'b0);
      ahb_queue(1'b1, 32'h00C, 32'h0, HTRANS_IDLE, 3'b000);
      ahb_queue(1'b0, REG_CONTROL);
      ahb_run();
      expect_errors("IDLE and BUSY", 32'b0);
      if (ahb_responses[4].rdata != 32'h1) fail("CONTROL changed by an IDLE, BUSY or unselected write");

      // back-to-back transfers
      foreach (values[i]) values[i] = $urandom;
      ahb_queue(1'b1, REG_TABLE_WDATA0, values[0]);
      ahb_queue(1'b1, REG_TABLE_WDATA1, values[1], HTRANS_SEQ);
      ahb_queue(1'b1, REG_TABLE_WDATA2, values[2], HTRANS_SEQ);
      ahb_queue(1'b1, REG_TABLE_WDATA3, values[3], HTRANS_SEQ);
      ahb_queue(1'b0, REG_TABLE_WDATA0);
      ahb_queue(1'b0, REG_TABLE_WDATA1, 32'h0, HTRANS_SEQ);
      ahb_queue(1'b0, REG_TABLE_WDATA2, 32'h0, HTRANS_SEQ);
      ahb_queue(1'b0, REG_TABLE_WDATA3, 32'h0, HTRANS_SEQ);
      ahb_queue(1'b1, REG_ALARM_THRESHOLD, 32'h0AB);
      ahb_queue(1'b0, REG_ID);
      ahb_queue(1'b1, REG_CONTROL, 32'h0, HTRANS_NONSEQ, 3'b001);
      ahb_queue(1'b0, REG_ALARM_THRESHOLD);
      ahb_queue(1'b1, 32'h02C, 32'h0);
      ahb_queue(1'b0, REG_CONTROL);
      ahb_run();
      expect_errors("back-to-back", 32'b01_0100_0000_0000);
      foreach (values[i]) begin
        if (ahb_responses[4 + i].rdata != values[i]) fail($sformatf("TABLE_WDATA%0d read back-to-back", i));
      end
      if (ahb_responses[9].rdata != ID_VALUE) fail("ID read after a write");
      if (ahb_responses[11].rdata != 32'h0AB) fail("ALARM_THRESHOLD read after an ERROR");
      if (ahb_responses[13].rdata != 32'h1) fail("CONTROL read after an ERROR");

      // command registers refuse writes while a command is in flight, which
      // is only about ten clk_fabric cycles for a read
      word = random_word();
      for (int round = 0; round < 2; round++) begin
        command_registers(2, 4, 33, 2, 1'b0, '0);
        command_issue(1'b0, 2, 4, 33, '0);
        if (round == 0) begin
          ahb_queue(1'b1, REG_TABLE_CMD, CMD_WRITE);
          ahb_queue(1'b1, REG_TABLE_ADDR, 32'h0);
          ahb_queue(1'b1, REG_TABLE_WDATA0, word[31:0]);
        end
        else begin
          ahb_queue(1'b1, REG_TABLE_WDATA1, word[63:32]);
          ahb_queue(1'b1, REG_TABLE_WDATA2, word[95:64]);
          ahb_queue(1'b1, REG_TABLE_WDATA3, word[127:96]);
        end
        ahb_queue(1'b0, REG_STATUS);
        ahb_queue(1'b1, REG_CONTROL, 32'h1);
        ahb_run();
        expect_errors($sformatf("writes while busy, round %0d", round), 32'b00111);
        if (!ahb_responses[3].rdata[STATUS_CMD_BUSY]) fail("STATUS.cmd_busy clear during a command");
        command_finish(1'b1, rdata, 1'b0);
        if (rdata != 32'h0) fail("read of a cleared bucket word");
      end
      ahb_expect(REG_TABLE_ADDR, table_address(2, 4, 33, 2), "TABLE_ADDR after writes refused");
      foreach (values[i]) ahb_expect(REG_TABLE_WDATA0 + 32'(4 * i), values[i], "TABLE_WDATA after writes refused");
      check_table_word(2, 4, 33, "word named by a command refused while busy");

      // TABLE_RDATA after reads of every memory
      tiles = '{0, LANES - 1, 3};
      foreach (tiles[t]) begin
        for (int mem = 0; mem < 8; mem++) begin
          int row;
          if (t == 2 && mem > 0 && mem < 5) continue;
          row  = int'($urandom_range(255));
          rows[mem] = row;
          word = changed_word(shadow_word(tiles[t], mem, row), mem);
          if (mem == 7) word = random_word();
          table_write(tiles[t], mem, row, word);
          if (mem == 7) begin
            table_read(tiles[t], 0, rows[0], 0, rdata);
            if (rdata == 32'h0) fail("filter word reads 0");
            table_read(tiles[t], 7, row, 0, rdata);
            if (rdata != 32'h0) fail("memory 7 reads other than 0");
            ahb_expect(REG_TABLE_RDATA, 32'h0, "TABLE_RDATA after a read of memory 7");
            continue;
          end
          if (mem == 6) begin
            table_read(tiles[t], 6, (row % 32) | 32'hE0, 3, rdata);
            if (rdata != shadow_word(tiles[t], 6, row)) fail($sformatf("tile %0d first-tier word %0d reads %08h", tiles[t], row % 32, rdata));
            ahb_expect(REG_TABLE_RDATA, rdata, "TABLE_RDATA after a first-tier read");
            continue;
          end
          for (int part = 0; part < word_parts(mem); part++) begin
            if (mem > 1 && t == 1 && part != mem - 2) continue;
            table_read(tiles[t], mem, row, part, rdata);
            if (rdata != shadow_word(tiles[t], mem, row)[32*part +: 32]) begin
              fail($sformatf("tile %0d mem %0d row %0d part %0d reads %08h", tiles[t], mem, row, part, rdata));
            end
            ahb_expect(REG_TABLE_RDATA, rdata, "TABLE_RDATA after a read");
          end
        end
      end

      // write and startless commands
      table_read(0, 6, 0, 0, rdata);
      table_write(0, 6, 1, random_word());
      ahb_expect(REG_TABLE_RDATA, rdata, "TABLE_RDATA after a write command");
      word = changed_word(shadow_word(LANES - 1, 6, 2), 6);
      command_registers(LANES - 1, 6, 2, 0, 1'b1, word);
      ahb_write(REG_TABLE_CMD, 32'h2);
      fabric_cycles(40);
      check_table_word(LANES - 1, 6, 2, "command without start");
    endtask

    // -------------------------------------------------------------------------
    // first_tier: every first-tier bit of every lane, set and clear, at each
    // of the three indexes
    // -------------------------------------------------------------------------

    static function automatic logic [FIELD_BITS-1:0] chosen_fields(input logic [KEY_BITS-1:0] key);
      logic [31:0] hash_a;
      logic [31:0] hash_c;
      hash_a = crc32(key, KEY_BITS, POLY_A);
      hash_c = crc32(key, KEY_BITS, POLY_C);
      return {hash_a, hash_c[9:0]};
    endfunction

    // Each code is a linear function of the key plus a constant, so we reduce
    // the images of the single-bit keys until each chosen field bit has a key
    // that flips it alone.
    static function automatic void solve_fields();
      logic [FIELD_BITS-1:0] zero_image;
      logic [FIELD_BITS-1:0] image;
      logic [KEY_BITS-1:0]   combo;
      zero_image = chosen_fields('0);
      for (int i = 0; i < KEY_BITS; i++) begin
        field_combo[i]    = '0;
        field_combo[i][i] = 1'b1;
        field_image[i]    = chosen_fields(field_combo[i]) ^ zero_image;
      end
      for (int j = 0; j < FIELD_BITS; j++) begin
        int pivot;
        pivot = -1;
        for (int r = j; r < KEY_BITS; r++) begin
          if (pivot < 0 && field_image[r][j]) pivot = r;
        end
        if (pivot < 0) begin
          fail($sformatf("no key flips field bit %0d alone", j));
          return;
        end
        image              = field_image[pivot];
        combo              = field_combo[pivot];
        field_image[pivot] = field_image[j];
        field_combo[pivot] = field_combo[j];
        field_image[j]     = image;
        field_combo[j]     = combo;
        for (int r = 0; r < KEY_BITS; r++) begin
          if (r != j && field_image[r][j]) begin
            field_image[r] ^= image;
            field_combo[r] ^= combo;
          end
        end
      end
      for (int j = 0; j < FIELD_BITS; j++) field_key[j] = field_combo[j];
      field_base       = random_key();
      field_base_image = chosen_fields(field_base);
    endfunction

    // Key of the given bank whose first-tier indexes are index[0] to index[2].
    // The bank field hash_a[31:16] shares bits 19:16 with the second index, so
    // we take the lowest bank source that is a multiple of 16 and set those
    // four bits from the index.
    static function automatic logic [KEY_BITS-1:0] key_with_fields(input int bank, input int index [3]);
      logic [9:0]            second;
      logic [15:0]           bank_source;
      logic [FIELD_BITS-1:0] wanted;
      logic [FIELD_BITS-1:0] flips;
      logic [KEY_BITS-1:0]   key;
      second      = 10'(index[1]);
      bank_source = 16'((((bank << 16) + LANES - 1) / LANES + 15) & ~15) | 16'(second[9:6]);
      wanted      = {bank_source, second[5:0], 10'(index[0]), 10'(index[2])};
      flips       = wanted ^ field_base_image;
      key         = field_base;
      for (int j = 0; j < FIELD_BITS; j++) begin
        if (flips[j]) key ^= field_key[j];
      end
      if (chosen_fields(key) != wanted) fail("key with chosen fields has other fields");
      return key;
    endfunction

    static function automatic bit tier1_pass(input int lane, input int index [3]);
      return tier1_bit(lane, 10'(index[0])) && tier1_bit(lane, 10'(index[1])) &&
             tier1_bit(lane, 10'(index[2]));
    endfunction

    static function automatic void offer_fixed(input int lane, input logic [KEY_BITS-1:0] key, input int cycle,
                                               input int wait_cycles);
      offer_t offer;
      offer.key         = key;
      offer.offer       = cycle;
      offer.tag         = -1;
      offer.fixed       = 1'b1;
      offer.wait_cycles = wait_cycles;
      source_queue[lane].push_back(offer);
    endfunction

    // Lanes first and second probe their own banks. A passing key of the
    // probing lane is issued first, so that bank's round-robin pointer puts
    // the lane last, and the probe then meets a passing key of the partner.
    // A probe that passes waits exactly one cycle and one that misses none.
    static task automatic first_tier_round(input int low, input int pairs, input int first [LANES],
                                           input int second [LANES], inout int passes, inout int misses);
      logic [KEY_BITS-1:0] own_key     [LANES];
      logic [KEY_BITS-1:0] partner_key [LANES];
      int                  lanes [2];
      int                  index [3];
      int                  start;

      // passing keys of each lane, in its own bank and its partner's
      for (int p = 0; p < pairs; p++) begin
        lanes = '{first[p], second[p]};
        for (int side = 0; side < 2; side++) begin
          for (int k = 0; k < 3; k++) index[k] = low + int'($urandom_range(TIER1_BITS / 2 - 1));
          own_key[lanes[side]]     = key_with_fields(lanes[side], index);
          partner_key[lanes[side]] = key_with_fields(lanes[1 - side], index);
        end
      end

      start = core_cycle + 4;
      for (int probe = 0; probe < 3 * TIER1_BITS; probe++) begin
        for (int p = 0; p < pairs; p++) begin
          lanes = '{first[p], second[p]};
          for (int side = 0; side < 2; side++) begin
            logic [KEY_BITS-1:0] key;
            int                  lane;
            int                  delay;
            bit                  pass;
            lane  = lanes[side];
            delay = 2 * side;
            for (int k = 0; k < 3; k++) index[k] = low + int'($urandom_range(TIER1_BITS / 2 - 1));
            index[probe % 3] = probe / 3;
            key  = key_with_fields(lane, index);
            pass = tier1_pass(lane, index);
            if (pass) passes++;
            else      misses++;
            offer_fixed(lane, own_key[lane], start + delay, 0);
            offer_fixed(lane, key, start + delay + 1, pass ? 1 : 0);
            offer_fixed(lanes[1 - side], partner_key[lanes[1 - side]], start + delay + 1, 0);
          end
        end
        start += 4;
        while (core_cycle < start - 4) @(negedge clk_core);
      end
    endtask

    static task automatic run_first_tier();
      int first  [LANES];
      int second [LANES];
      int passes = 0;
      int misses = 0;

      initial_reset();
      solve_fields();
      for (int half = 0; half < 2; half++) begin
        int low;
        low = half * TIER1_BITS / 2;
        if (half > 0) begin
          core_reset_pulse(CORE_RESET_CYCLES);
          wait_clear_done();
        end
        for (int l = 0; l < LANES; l++) begin
          for (int word = low / 32; word < (low + TIER1_BITS / 2) / 32; word++) begin
            table_write(l, 6, word, 128'(32'hFFFF_FFFF));
          end
        end
        for (int p = 0; p < LANES / 2; p++) begin
          first[p]  = 2 * p;
          second[p] = 2 * p + 1;
        end
        first_tier_round(low, LANES / 2, first, second, passes, misses);
        if (LANES % 2 != 0) begin
          first[0]  = LANES - 1;
          second[0] = 0;
          first_tier_round(low, 1, first, second, passes, misses);
        end
        wait_drained(2000);
      end
      $display("%t first tier: %0d probes passed and %0d missed", $realtime, passes, misses);
      if (passes != misses || passes == 0) fail("first-tier probes not balanced");
    endtask

    // -------------------------------------------------------------------------
    // abandoned_command: a command that the core has captured is abandoned by
    // a fabric reset, and the next one arrives while the core still finishes it
    // -------------------------------------------------------------------------

    static task automatic run_abandoned_command();
      logic [127:0] sentinel;
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [31:0]  rdata;
      int           bank;
      int           other;
      int           refused = 0;
      int           executed = 0;

      initial_reset();

      // Every lane looks up one bank, so the engine waits for its grants.
      bank  = int'($urandom_range(LANES - 1));
      other = (bank + 1) % LANES;
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < 2; i++) void'(pool_add(l, key_in_bank(bank)));
      end
      new_version();
      for (int l = 0; l < LANES; l++) begin
        foreach (lane_pool[l][i]) set_tier1_bits(l, pool_key[lane_pool[l][i]]);
      end
      new_version();
      version_committed = version_issued;
      set_traffic(1'b1, 0);
      core_cycles(40);

      // The engine's last read data is a word that no command of a trial
      // names, so an answer taken from the abandoned write shows it.
      sentinel = changed_word('0, 0);
      table_write(other, 0, 255, sentinel);

      for (int trial = 0; trial < 16; trial++) begin
        int  mem;
        int  row;
        int  part;
        int  second_row;
        int  delay;
        bit  read_back;
        read_back  = (trial % 2 == 0);
        delay      = (trial / 2) % 2;
        mem        = (trial % 3 == 0) ? 0 : 1 + int'($urandom_range(4));
        row        = int'($urandom_range(254));
        second_row = row + 1;
        part       = int'($urandom_range(word_parts(mem) - 1));
        old_word   = shadow_word(bank, mem, row);
        new_word   = changed_word(old_word, mem);

        table_read(other, 0, 255, 0, rdata);
        if (rdata !== sentinel[31:0]) fail("sentinel word read back wrong");
        command_registers(bank, mem, row, part, 1'b1, new_word);
        align_fabric(real'(trial / 4) / 4.0);

        // The reset reaches the register block one or two cycles after the
        // start, which leaves req high long enough for the core to capture it.
        shadow_write(bank, mem, row, new_word);
        new_version();
        fork
          ahb_write(REG_TABLE_CMD, CMD_WRITE);
          begin
            @(negedge clk_fabric);
            #(AHB_DRIVE_DELAY);
            repeat (delay) @(negedge clk_fabric);
            begin_fabric_reset();
            hold_fabric_reset();
          end
        join
        fabric_cycles(1);

        // next command in the first cycle after the reset
        if (!read_back) begin
          shadow_write(bank, mem, second_row, new_word);
          new_version();
        end
        forever begin
          if (read_back) begin
            ahb_queue(1'b1, REG_TABLE_CMD, CMD_READ);
          end
          else begin
            ahb_queue(1'b1, REG_TABLE_ADDR, table_address(bank, mem, second_row, part));
            ahb_queue(1'b1, REG_TABLE_CMD, CMD_WRITE);
          end
          ahb_run();
          if (ahb_responses[0].error != ahb_responses[ahb_responses.size() - 1].error) begin
            fail($sformatf("trial %0d: TABLE_ADDR and TABLE_CMD refused apart", trial));
          end
          if (!ahb_responses[ahb_responses.size() - 1].error) break;
          refused++;
          wait_command_idle(1'b0, 1'b0, 0.0);
        end
        wait_command_idle(1'b1, 1'b0, 0.0);
        version_committed = version_issued;

        if (read_back) begin
          ahb_read(REG_TABLE_RDATA, rdata);
          if (rdata === new_word[32*part +: 32]) executed++;
          else begin
            fail($sformatf("trial %0d: read after the abandoned write gives %08h, expected %08h (old %08h, last read %08h)",
                           trial, rdata, new_word[32*part +: 32], old_word[32*part +: 32], sentinel[31:0]));
          end
        end
        check_table_word(bank, mem, row, $sformatf("trial %0d: word of the abandoned write", trial));
        if (!read_back) check_table_word(bank, mem, second_row, $sformatf("trial %0d: word of the next command", trial));
      end
      $display("%t abandoned commands: %0d read back after their write, %0d next commands refused", $realtime,
               executed, refused);
      wait_drained(3000);
    endtask

    // -------------------------------------------------------------------------
    // command_core_reset
    // -------------------------------------------------------------------------

    // Issues the command whose registers are written and drops rst_core_n at
    // the falling edge of clk_core that ends the offset-th whole clk_core cycle
    // after the clk_fabric edge that ends TABLE_CMD's data phase. STATUS is
    // read in every clk_fabric cycle from that data phase until the clear is
    // over and the command has ended. redone tells whether a read showed
    // core_up or clear_done at 0 while cmd_busy was 1.
    static task automatic command_with_core_reset(input bit write, input int offset, input string what,
                                                  output bit redone);
      int      reads;
      int      last_down;
      int      busy_down;
      int      end_read;
      realtime bound;
      realtime taken;
      bit      bus_done = 1'b0;

      reads = int'($ceil(real'(offset + CORE_RESET_CYCLES + CLEAR_CYCLES + 2 * COMMAND_CORE_CYCLES) *
                         core_period / fabric_period)) + 2 * COMMAND_FABRIC_CYCLES;
      fork
        begin
          ahb_queue(1'b1, REG_TABLE_CMD, write ? CMD_WRITE : CMD_READ);
          repeat (reads) ahb_queue(1'b0, REG_STATUS);
          ahb_run();
          bus_done = 1'b1;
        end

        begin
          do @(posedge clk_fabric);
          while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hwrite && ahb_haddr == REG_TABLE_CMD));
          @(posedge clk_fabric);
          repeat (offset + 1) @(negedge clk_core);
          rst_core_n = 1'b0;
          core_reset_begins();
          hold_core_reset(CORE_RESET_CYCLES);
        end

        // The reads stop a few cycles after the first one that shows the
        // command ended after the reset, which leaves time to see cmd_busy
        // rise again.
        begin
          int down_read = -1;
          int idle_read = -1;
          int next_read = 1;
          while (!bus_done && !ahb_stop) begin
            @(negedge clk_fabric);
            while (next_read < ahb_responses.size()) begin
              logic [31:0] status;
              status = ahb_responses[next_read].rdata;
              if (!status[STATUS_CORE_UP] || !status[STATUS_CLEAR_DONE]) down_read = next_read;
              else if (down_read >= 0 && idle_read < 0 && !status[STATUS_CMD_BUSY]) idle_read = next_read;
              next_read++;
            end
            if (idle_read >= 0 && next_read > idle_read + 6) ahb_stop = 1'b1;
          end
        end
      join
      ahb_stop = 1'b0;

      if (ahb_responses.size() < 2 || ahb_responses[0].error) begin
        fail($sformatf("%s: TABLE_CMD refused", what));
        redone = 1'b0;
        return;
      end

      // STATUS read i samples at the edge i - 1 cycles after the one that ends
      // TABLE_CMD's data phase and shows the state that the edge before set.
      last_down = -1;
      busy_down = -1;
      end_read  = -1;
      for (int i = 1; i < ahb_responses.size(); i++) begin
        logic [31:0] status;
        status = ahb_responses[i].rdata;
        if (ahb_responses[i].error) fail($sformatf("%s: STATUS read %0d refused", what, i));
        if (ahb_responses[i].time_taken - ahb_responses[i - 1].time_taken > 1.001 * fabric_period) begin
          fail($sformatf("%s: STATUS read %0d not in the cycle after the one before", what, i));
        end
        if (!status[STATUS_CORE_UP] || !status[STATUS_CLEAR_DONE]) begin
          last_down = i;
          if (status[STATUS_CMD_BUSY] && busy_down < 0) busy_down = i;
        end
        if (end_read < 0 && !status[STATUS_CMD_BUSY]) begin
          end_read = i;
          if (i == 1) fail($sformatf("%s: cmd_busy clear in TABLE_CMD's data phase", what));
        end
        else if (end_read >= 0 && status[STATUS_CMD_BUSY]) begin
          fail($sformatf("%s: cmd_busy set again %0d cycles after it cleared", what, i - end_read));
          end_read = -1;
        end
      end
      redone = (busy_down >= 0);

      if (last_down < 0) fail($sformatf("%s: no STATUS read showed the core reset", what));
      if (end_read < 0 || last_down == ahb_responses.size() - 1) begin
        fail($sformatf("%s: STATUS reads ended with cmd_busy set or the clear not over (%0d reads)", what,
                       ahb_responses.size() - 1));
        wait_clear_done();
        wait_command_idle(1'b0, 1'b0, 0.0);
        return;
      end
      if (redone && end_read < last_down) begin
        fail($sformatf("%s: cmd_busy cleared in STATUS read %0d, before the clear was over (read %0d)", what,
                       end_read, last_down + 1));
      end

      // The bound runs from the later of the TABLE_CMD edge and the edge at
      // which clear_done was seen back to the edge at which cmd_busy fell.
      bound = real'(COMMAND_CORE_CYCLES) * core_period + real'(COMMAND_FABRIC_CYCLES) * fabric_period;
      taken = real'(redone ? end_read - last_down - 1 : end_read - 2) * fabric_period;
      if (taken > bound) begin
        fail($sformatf("%s: command ended %0.2f ns after the later of TABLE_CMD and clear_done, bound %0.2f ns",
                       what, taken, bound));
      end
    endtask

    // first-tier write, bucket-SRAM write and bucket-SRAM read
    static function automatic string sweep_name(input int kind);
      case (kind)
        0:       return "first-tier write";
        1:       return "bucket-SRAM write";
        default: return "bucket-SRAM read";
      endcase
    endfunction

    static task automatic run_command_core_reset();
      logic [127:0] word;
      logic [127:0] expected;
      logic [127:0] read_word;
      logic [31:0]  rdata;
      string        what;
      string        outcomes;
      string        outcome;
      bit           redone;
      int           last_offset;
      int           redone_count;
      int           ended_count;
      int           tile;
      int           mem;
      int           row;
      int           part;

      initial_reset();

      for (int kind = 0; kind < 3; kind++) begin
        last_offset  = (kind == 0) ? TIER1_SWEEP_CYCLES : SRAM_SWEEP_CYCLES;
        outcomes     = "";
        redone_count = 0;
        ended_count  = 0;
        for (int offset = 0; offset <= last_offset; offset++) begin
          tile = (offset + 3 * kind) % LANES;
          mem  = (kind == 0) ? 6 : 1 + (offset + kind) % BUCKET_SRAMS;
          row  = int'($urandom_range((kind == 0) ? TIER1_WORDS - 1 : 255));
          part = int'($urandom_range(3));
          word = changed_word('0, mem);
          what = $sformatf("%s to tile %0d mem %0d row %0d, reset %0d cycles after TABLE_CMD", sweep_name(kind),
                           tile, mem, row, offset);

          // The word read is written and read back first. The last read of
          // that is another part, so that TABLE_RDATA shows whether the
          // command under test loaded it.
          if (kind == 2) begin
            if (word[32*((part+1)%4) +: 32] == word[32*part +: 32]) begin
              word[32*((part+1)%4) +: 32] = ~word[32*part +: 32];
            end
            table_write(tile, mem, row, word);
            table_read(tile, mem, row, part, rdata);
            if (rdata !== word[32*part +: 32]) fail($sformatf("%s: word written before reads %08h", what, rdata));
            table_read(tile, mem, row, (part + 1) % 4, rdata);
            if (rdata !== word[32*((part+1)%4) +: 32]) fail($sformatf("%s: word written before reads %08h", what, rdata));
            command_registers(tile, mem, row, part, 1'b0, '0);
          end
          else begin
            command_registers(tile, mem, row, 0, 1'b1, word);
          end

          command_with_core_reset(kind != 2, offset, what, redone);
          if (redone) begin
            outcomes = {outcomes, "R"};
            outcome  = "run after the clear";
            redone_count++;
          end
          else begin
            outcomes = {outcomes, "E"};
            outcome  = "ended before the reset";
            ended_count++;
          end

          // a command run after the clear writes its word or reads the cleared one
          if (kind == 2) begin
            ahb_read(REG_TABLE_RDATA, rdata);
            expected = redone ? '0 : 128'(word[32*part +: 32]);
            if (rdata !== expected[31:0]) begin
              fail($sformatf("%s: TABLE_RDATA %08h, expected %08h (%s)", what, rdata, expected[31:0], outcome));
            end
          end
          else begin
            expected = redone ? word : '0;
            if (redone) shadow_write(tile, mem, row, word);
            table_read_word(tile, mem, row, read_word);
            if (read_word !== expected) begin
              fail($sformatf("%s: word reads %h, expected %h (%s)", what, read_word, expected, outcome));
            end
          end
        end

        $display("%t %s sweep, reset 0 to %0d cycles after TABLE_CMD: %0d run again after the clear, %0d ended before the reset (%s)",
                 $realtime, sweep_name(kind), last_offset, redone_count, ended_count, outcomes);
        if (redone_count == 0 || ended_count == 0) begin
          fail($sformatf("%s sweep did not cross the whole handshake", sweep_name(kind)));
        end
      end
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Test selection and watchdog
  // ---------------------------------------------------------------------------

  realtime watchdog_ns = 0.0;
  string   test_list [$];

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns);
    $fatal(1, "watchdog");
  end

  initial begin
    logic [KEY_BITS-1:0] check_string;
    real                 limit;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("cases=%s", case_root));

    // CRC-32/MPEG-2 check value over "123456789"
    check_string = '0;
    check_string[71:0] = 72'h31_3233_3435_3637_3839;
    if (crc32(check_string, 72, POLY_A) != 32'h0376_E6E7) fail("bench CRC disagrees with CRC-32/MPEG-2");

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no test");
    end
    begin
      string name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(name);
          name = "";
        end
        else begin
          name = {name, test_name.substr(i, i)};
        end
      end
    end
    limit = 0.0;
    foreach (test_list[t]) begin
      case (test_list[t])
        "workload":           limit += 150000.0;
        "install":            limit += 20000.0;
        "core_reset":         limit += 15000.0;
        "fabric_reset":       limit += 30000.0;
        "both_resets":        limit += 30000.0;
        "sensor":             limit += 15000.0;
        "ahb":                limit += 15000.0;
        "first_tier":         limit += 60000.0;
        "abandoned_command":  limit += 30000.0;
        "command_core_reset": limit += 120000.0;
        default:              limit += 60000.0;
      endcase
    end
    void'($value$plusargs("watchdog_ns=%f", limit));
    watchdog_ns = limit;

    // A run may name several tests, which then run one after the other.
    foreach (test_list[t]) begin
      $display("%t test %s", $realtime, test_list[t]);
      if (t > 0) bench_steps::next_test();
      case (test_list[t])
        "workload", "back_to_back", "conflict", "hold_rule": bench_steps::run_case(test_list[t]);
        "install":            bench_steps::run_install();
        "core_reset":         bench_steps::run_core_reset();
        "fabric_reset":       bench_steps::run_fabric_reset();
        "both_resets":        bench_steps::run_both_resets();
        "sensor":             bench_steps::run_sensor();
        "ahb":                bench_steps::run_ahb();
        "first_tier":         bench_steps::run_first_tier();
        "abandoned_command":  bench_steps::run_abandoned_command();
        "command_core_reset": bench_steps::run_command_core_reset();
        default:              fail($sformatf("unknown test %s", test_list[t]));
      endcase
    end
    finish_test();
  end

endmodule
