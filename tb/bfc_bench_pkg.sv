// Register map, hashes and table layout as seen by the bfc_slice testbench
package bfc_bench_pkg;

  import bfc_pkg::*;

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

  // pipeline
  localparam int LATENCY      = 23;
  localparam int CLEAR_CYCLES = 256;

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
