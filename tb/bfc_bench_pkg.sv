// Register map, hashes and table layout as seen by the bfc_slice testbench
package bfc_bench_pkg;

  // The lane count is the design's sizing parameter. Every other number below
  // is the bench's own reading of the specification.
  import bfc_pkg::LANES;

  // key, flow ID and hashes
  localparam int          KEY_BITS  = 296;
  localparam int          FLOW_BITS = 20;
  localparam int          BANK_BITS = $clog2(LANES);
  localparam logic [31:0] POLY_A    = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_B    = 32'h1EDC_6F41;
  localparam logic [31:0] POLY_C    = 32'h741B_8CD7;

  // first tier of a lane, 1,024 bits in words of 32
  localparam int TIER1_BITS  = 1024;
  localparam int TIER1_WORDS = TIER1_BITS / 32;

  // bucket entry of 320 bits
  localparam int ENTRY_BITS     = 320;
  localparam int ENTRY_FLOW_LSB = 296;
  localparam int ENTRY_VALID    = 316;

  // scan ports
  localparam int SCAN_CHAINS = 2 * LANES + 2;

  // register offsets
  localparam logic [31:0] REG_ID              = 32'h000;
  localparam logic [31:0] REG_STATUS          = 32'h004;
  localparam logic [31:0] REG_CONTROL         = 32'h008;
  localparam logic [31:0] REG_TABLE_ADDR      = 32'h010;
  localparam logic [31:0] REG_TABLE_WDATA0    = 32'h014;
  localparam logic [31:0] REG_TABLE_WDATA1    = 32'h018;
  localparam logic [31:0] REG_TABLE_WDATA2    = 32'h01C;
  localparam logic [31:0] REG_TABLE_WDATA3    = 32'h020;
  localparam logic [31:0] REG_TABLE_CMD       = 32'h024;
  localparam logic [31:0] REG_TABLE_RDATA     = 32'h028;
  localparam logic [31:0] REG_SENSOR_CODE     = 32'h030;
  localparam logic [31:0] REG_ALARM_THRESHOLD = 32'h034;

  localparam logic [31:0] ID_VALUE        = {16'hBFC1, 8'h00, 8'(LANES)};
  localparam logic [31:0] TABLE_ADDR_MASK = 32'h0077_FF03;
  localparam logic [9:0]  THRESHOLD_RESET = 10'h244;

  // STATUS bits
  localparam int STATUS_CORE_UP    = 0;
  localparam int STATUS_CLEAR_DONE = 1;
  localparam int STATUS_CMD_BUSY   = 2;
  localparam int STATUS_TEMP_ALARM = 3;
  localparam int STATUS_CODE_SEEN  = 4;

  // TABLE_CMD values
  localparam logic [31:0] CMD_READ  = 32'h1;
  localparam logic [31:0] CMD_WRITE = 32'h3;

  // AHB encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  // pipeline, credits and clear
  localparam int LATENCY      = 23;
  localparam int ISSUE_EDGE   = 8;
  localparam int CREDIT_LIMIT = 12;
  localparam int CLEAR_CYCLES = 256;

  // A key holds its credit from its acceptance until three edges after its
  // issue, which is LATENCY - ISSUE_EDGE - 3 cycles before its result.
  localparam int CREDIT_TAIL = LATENCY - ISSUE_EDGE - 3;

  // minimum reset lengths, the fabric reset's in cycles of both clocks
  localparam int CORE_RESET_CYCLES          = 8;
  localparam int FABRIC_RESET_FABRIC_CYCLES = 6;
  localparam int FABRIC_RESET_CORE_CYCLES   = 3;

  // bound on a table command once every bank is cleared
  localparam int COMMAND_CORE_CYCLES   = 60;
  localparam int COMMAND_FABRIC_CYCLES = 10;

  // sensor conversion period in clk_fabric cycles
  localparam int SENSOR_PERIOD = 64;

  // bucket row of 640 bits, two entries of 320
  localparam int BUCKET_SRAMS = 5;
  localparam int ROW_BITS     = 2 * ENTRY_BITS;

  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [9:0]           tier1_0;
    logic [9:0]           tier1_1;
    logic [9:0]           tier1_2;
    logic [7:0]           block;
    logic [5:0]           block_bit_0;
    logic [5:0]           block_bit_1;
    logic [5:0]           block_bit_2;
    logic [7:0]           bucket;
  } key_fields_t;

  // The lowest `bits` bits of data, most significant first, preset all ones,
  // no reflection and no final XOR.
  function automatic logic [31:0] crc32(input logic [KEY_BITS-1:0] data, input int bits,
                                        input logic [31:0] poly);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    logic        feedback;
    crc = '1;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc      = {crc[30:0], 1'b0} ^ (feedback ? poly : 32'h0);
    end
    return crc;
  endfunction

  function automatic key_fields_t key_fields(input logic [KEY_BITS-1:0] key);
    /*verilator no_inline_task*/
    logic [31:0] hash_a;
    logic [31:0] hash_b;
    logic [31:0] hash_c;
    logic [31:0] bank_product;
    key_fields_t fields;
    hash_a = crc32(key, KEY_BITS, POLY_A);
    hash_b = crc32(key, KEY_BITS, POLY_B);
    hash_c = crc32(key, KEY_BITS, POLY_C);
    bank_product       = 32'(hash_a[31:16]) * 32'(LANES);
    fields.bank        = BANK_BITS'(bank_product >> 16);
    fields.tier1_0     = hash_a[9:0];
    fields.tier1_1     = hash_a[19:10];
    fields.tier1_2     = hash_c[9:0];
    fields.block       = hash_b[31:24];
    fields.block_bit_0 = hash_b[23:18];
    fields.block_bit_1 = hash_b[17:12];
    fields.block_bit_2 = hash_b[11:6];
    fields.bucket      = hash_c[31:24];
    return fields;
  endfunction

  function automatic logic [31:0] table_address(input int tile, input int mem, input int row,
                                                input int part);
    /*verilator no_inline_task*/
    return {9'h0, 3'(tile), 1'b0, 3'(mem), 8'(row), 6'h0, 2'(part)};
  endfunction

  // bits of one entry: unused bits, valid, flow ID, key
  function automatic logic [ENTRY_BITS-1:0] make_entry(input logic [KEY_BITS-1:0] key,
                                                       input logic [FLOW_BITS-1:0] flow,
                                                       input bit valid);
    /*verilator no_inline_task*/
    logic [ENTRY_BITS-1:0] entry;
    entry                              = '0;
    entry[KEY_BITS-1:0]                = key;
    entry[ENTRY_FLOW_LSB +: FLOW_BITS] = flow;
    entry[ENTRY_VALID]                 = valid;
    return entry;
  endfunction

endpackage
