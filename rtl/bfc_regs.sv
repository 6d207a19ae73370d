// The register block is a zero-wait AHB-Lite slave on the fabric clock and
// the fabric half of the table command handshake. Read data is registered at
// the end of the address phase and writes land at the end of the data phase,
// so a read is served from the value that the write ahead of it is storing.
// A table command raises req, which falls when the synchronized ack is seen.
// The command ends three cycles after ack is seen low, unless the core is
// seen in reset or clearing from the fall of req to that end: then req rises
// again and the core executes the command afresh once its banks are cleared.
// The command registers refuse writes from the start until the command ends.
module bfc_regs
  import bfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  output logic                 command_request,
  input  logic                 command_ack,
  input  logic [31:0]          command_read_data,
  output logic [LANE_BITS-1:0] command_tile,
  output logic [2:0]           command_mem,
  output logic [7:0]           command_row,
  output logic [1:0]           command_part,
  output logic [127:0]         command_wdata,
  output logic                 command_write,

  input  logic                 core_up,
  input  logic                 clear_done,

  output logic                 sensor_enable,
  output logic [9:0]           alarm_threshold,
  input  logic [9:0]           sensor_code,
  input  logic                 code_seen,
  input  logic                 alarm
);

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_STATUS          = 12'h004;
  localparam logic [11:0] ADDR_CONTROL         = 12'h008;
  localparam logic [11:0] ADDR_TABLE_ADDR      = 12'h010;
  localparam logic [11:0] ADDR_TABLE_WDATA0    = 12'h014;
  localparam logic [11:0] ADDR_TABLE_CMD       = 12'h024;
  localparam logic [11:0] ADDR_TABLE_RDATA     = 12'h028;
  localparam logic [11:0] ADDR_SENSOR_CODE     = 12'h030;
  localparam logic [11:0] ADDR_ALARM_THRESHOLD = 12'h034;

  localparam logic [15:0] ID_CODE   = 16'hBFC1;
  localparam logic [9:0]  THRESHOLD = 10'h244;
  localparam logic [2:0]  WORD_SIZE = 3'b010;

  // Cycles that the command stays busy after ack is seen low. A core reset
  // that reaches the core before that edge is seen here at most three
  // cycles after it, allowing one cycle of uncertainty in the synchronizer.
  localparam int SETTLE_CYCLES = 3;

  logic       ack_seen;
  logic       core_up_seen;
  logic       clear_done_seen;
  logic       core_down;
  logic       acked;
  logic       redo;
  logic [1:0] settle;

  logic [9:0] word;
  logic       access;
  logic       hit_id;
  logic       hit_status;
  logic       hit_control;
  logic       hit_table_addr;
  logic [3:0] hit_wdata;
  logic       hit_table_cmd;
  logic       hit_table_rdata;
  logic       hit_sensor_code;
  logic       hit_threshold;
  logic       mapped;
  logic       command_target;
  logic       busy;
  logic       refused;
  logic       write_ok;
  logic       read_ok;

  logic       write_control;
  logic       write_table_addr;
  logic [3:0] write_wdata;
  logic       write_table_cmd;
  logic       write_threshold;
  logic       start;

  logic                 sensor_enable_next;
  logic [9:0]           threshold_next;
  logic [LANE_BITS-1:0] tile_next;
  logic [2:0]           mem_next;
  logic [7:0]           row_next;
  logic [1:0]           part_next;
  logic [31:0]          wdata_next [4];
  logic                 command_write_next;
  logic [31:0]          table_rdata;
  logic                 address_clk;
  logic [31:0]          read_value;

  // handshake and status synchronizers
  bfc_sync u_ack_sync (
    .clk      (clk),
    .data_in  (command_ack),
    .data_out (ack_seen)
  );

  bfc_sync u_core_up_sync (
    .clk      (clk),
    .data_in  (core_up),
    .data_out (core_up_seen)
  );

  bfc_sync u_clear_done_sync (
    .clk      (clk),
    .data_in  (clear_done),
    .data_out (clear_done_seen)
  );

  // address phase
  assign word   = ahb_haddr[11:2];
  assign access = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign hit_id          = (word == ADDR_ID[11:2]);
  assign hit_status      = (word == ADDR_STATUS[11:2]);
  assign hit_control     = (word == ADDR_CONTROL[11:2]);
  assign hit_table_addr  = (word == ADDR_TABLE_ADDR[11:2]);
  assign hit_table_cmd   = (word == ADDR_TABLE_CMD[11:2]);
  assign hit_table_rdata = (word == ADDR_TABLE_RDATA[11:2]);
  assign hit_sensor_code = (word == ADDR_SENSOR_CODE[11:2]);
  assign hit_threshold   = (word == ADDR_ALARM_THRESHOLD[11:2]);

  for (genvar k = 0; k < 4; k++) begin : g_wdata_hit
    assign hit_wdata[k] = (word == ADDR_TABLE_WDATA0[11:2] + 10'(k));
  end

  assign mapped = hit_id | hit_status | hit_control | hit_table_addr | (|hit_wdata)
                | hit_table_cmd | hit_table_rdata | hit_sensor_code | hit_threshold;

  assign command_target = hit_table_addr | (|hit_wdata) | hit_table_cmd;

  // A start in its data phase already counts as busy, so that no command
  // register changes after req has risen.
  assign start = write_table_cmd & ahb_hwdata[0];
  assign busy  = command_request | ack_seen | acked | start;

  // the core is in reset or clearing its banks, as seen from this side
  assign core_down = ~core_up_seen | ~clear_done_seen;

  assign refused  = (ahb_hsize != WORD_SIZE) | ~mapped | (ahb_hwrite & command_target & busy);
  assign write_ok = access & ahb_hwrite & ~refused;
  assign read_ok  = access & ~ahb_hwrite & ~refused;

  // values after the write in its data phase
  assign sensor_enable_next = write_control ? ahb_hwdata[0] : sensor_enable;
  assign threshold_next     = write_threshold ? ahb_hwdata[9:0] : alarm_threshold;
  assign tile_next          = write_table_addr ? ahb_hwdata[20 +: LANE_BITS] : command_tile;
  assign mem_next           = write_table_addr ? ahb_hwdata[18:16] : command_mem;
  assign row_next           = write_table_addr ? ahb_hwdata[15:8] : command_row;
  assign part_next          = write_table_addr ? ahb_hwdata[1:0] : command_part;
  assign command_write_next = start ? ahb_hwdata[1] : command_write;

  for (genvar k = 0; k < 4; k++) begin : g_wdata_next
    assign wdata_next[k] = write_wdata[k] ? ahb_hwdata : command_wdata[32*k +: 32];
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = {ID_CODE, 8'h00, 8'(LANES)};
    end
    if (hit_status) begin
      read_value[4:0] = {code_seen, alarm, busy, clear_done_seen, core_up_seen};
    end
    if (hit_control) begin
      read_value[0] = sensor_enable_next;
    end
    if (hit_table_addr) begin
      read_value[20 +: LANE_BITS] = tile_next;
      read_value[18:16]           = mem_next;
      read_value[15:8]            = row_next;
      read_value[1:0]             = part_next;
    end
    for (int k = 0; k < 4; k++) begin
      if (hit_wdata[k]) begin
        read_value = wdata_next[k];
      end
    end
    if (hit_table_cmd) begin
      read_value[1] = command_write_next;
    end
    if (hit_table_rdata) begin
      read_value = table_rdata;
    end
    if (hit_sensor_code) begin
      read_value[9:0] = sensor_code;
    end
    if (hit_threshold) begin
      read_value[9:0] = threshold_next;
    end
  end

  // response, data phase and control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout    <= 1'b1;
      ahb_hresp        <= 1'b0;
      ahb_hrdata       <= '0;
      write_control    <= 1'b0;
      write_table_addr <= 1'b0;
      write_wdata      <= '0;
      write_table_cmd  <= 1'b0;
      write_threshold  <= 1'b0;
      command_request  <= 1'b0;
      acked            <= 1'b0;
      redo             <= 1'b0;
      settle           <= '0;
      table_rdata      <= '0;
      sensor_enable    <= 1'b1;
      alarm_threshold  <= THRESHOLD;
    end
    else begin
      if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end
      else begin
        ahb_hreadyout <= ~(access & refused);
        ahb_hresp     <= access & refused;
      end

      ahb_hrdata <= read_ok ? read_value : '0;

      write_control    <= write_ok & hit_control;
      write_table_addr <= write_ok & hit_table_addr;
      write_wdata      <= {4{write_ok}} & hit_wdata;
      write_table_cmd  <= write_ok & hit_table_cmd;
      write_threshold  <= write_ok & hit_threshold;

      // req falls on the synchronized ack. A core reset clears the core's
      // ack and the clear erases the table, so a core seen in reset or
      // clearing from here to the end of the settle window raises req
      // again, once ack is seen low, and the command runs afresh.
      if (start) begin
        command_request <= 1'b1;
      end
      else if (command_request && ack_seen) begin
        command_request <= 1'b0;
        acked           <= 1'b1;
        redo            <= core_down;
        settle          <= 2'(SETTLE_CYCLES);
        if (!command_write) begin
          table_rdata <= command_read_data;
        end
      end
      else if (acked) begin
        if (ack_seen) begin
          redo <= redo | core_down;
        end
        else if (redo || core_down) begin
          command_request <= 1'b1;
          acked           <= 1'b0;
          redo            <= 1'b0;
        end
        else if (settle == '0) begin
          acked <= 1'b0;
        end
        else begin
          settle <= settle - 1'b1;
        end
      end

      sensor_enable   <= sensor_enable_next;
      alarm_threshold <= threshold_next;
    end
  end

  // Command registers are never reset, so a command in flight keeps its
  // address and data through a fabric reset.
  bfc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_table_addr & rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    command_tile <= ahb_hwdata[20 +: LANE_BITS];
    command_mem  <= ahb_hwdata[18:16];
    command_row  <= ahb_hwdata[15:8];
    command_part <= ahb_hwdata[1:0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_wdata
    logic        word_clk;
    logic [31:0] word_data;

    bfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_wdata[k] & rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= ahb_hwdata;
    end

    assign command_wdata[32*k +: 32] = word_data;
  end

  // command type
  always_ff @(posedge clk) begin
    if (rst_n) begin
      command_write <= command_write_next;
    end
  end

  request_held_until_ack : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    command_request && !ack_seen |=> command_request);

  // a command seen to meet a core reset or clear after req fell never ends
  // without req rising again
  no_end_across_core_reset : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    acked && (core_down || redo) |=> acked || command_request);

endmodule
