// The table engine is the core half of the command handshake. It captures the
// command registers once it sees req with every bank cleared, loads the
// command into the chosen tile over the shared configuration bus and, for an
// SRAM, asks the allocator for the tile's bank. After a fixed wait it takes
// the read data and raises ack, which falls again when req is seen low.
module bfc_table_engine
  import bfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  banks_cleared,

  input  logic                  command_request,
  input  logic [LANE_BITS-1:0]  command_tile,
  input  logic [2:0]            command_mem,
  input  logic [7:0]            command_row,
  input  logic [1:0]            command_part,
  input  logic [127:0]          command_wdata,
  input  logic                  command_write,
  output logic                  command_ack,
  output logic [31:0]           command_read_data,

  output logic                  table_request,
  output logic [BANK_BITS-1:0]  table_bank,
  input  logic                  table_grant,

  output logic [LANES-1:0]      cfg_load,
  output logic                  cfg_write,
  output logic [2:0]            cfg_mem,
  output logic [7:0]            cfg_row,
  output logic [1:0]            cfg_part,
  output logic [127:0]          cfg_wdata,
  input  logic [32*LANES-1:0]   cfg_rdata
);

  // Waits run from the cfg_load edge for the first tier and from the edge
  // after the grant for an SRAM. Each leaves two cycles beyond the edge at
  // which the tile's read data reaches the gather register, counting the
  // register stage on the configuration bus and the one in the gather.
  localparam int WAIT_BITS  = 4;
  localparam int TIER1_WAIT = 8;
  localparam int SRAM_WAIT  = 14;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    GRANT,
    WAIT,
    DONE
  } state_t;

  state_t                 state;
  logic                   request_seen;
  logic                   abandoned;
  logic                   capture;
  logic                   command_clk;
  logic [LANE_BITS-1:0]   tile;
  logic                   absent;
  logic [WAIT_BITS-1:0]   wait_count;
  logic                   gather_clk;
  logic [32*LANES-1:0]    staged_read_data;
  logic [31:0]            tile_read_data;

  // request synchronizer
  bfc_sync u_request_sync (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (request_seen)
  );

  assign absent     = (cfg_mem == MEM_NONE) || (32'(tile) >= LANES);
  assign table_bank = tile;

  assign capture    = (state == IDLE) && request_seen && banks_cleared;

  // command capture
  bfc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    tile      <= command_tile;
    cfg_write <= command_write;
    cfg_mem   <= command_mem;
    cfg_row   <= command_row;
    cfg_part  <= command_part;
    cfg_wdata <= command_wdata;
  end

  // Only a fabric reset lowers req before ack, and then the fabric no longer
  // waits for this command. It is finished without ack, so that a new
  // request is not answered by the ack of the old one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      abandoned     <= 1'b0;
      cfg_load      <= '0;
      table_request <= 1'b0;
      wait_count    <= '0;
      command_ack   <= 1'b0;
    end
    else begin
      cfg_load <= '0;

      if (state != IDLE && !request_seen) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (capture) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          if (absent) begin
            wait_count <= '0;
            state      <= WAIT;
          end
          else begin
            for (int t = 0; t < LANES; t++) begin
              cfg_load[t] <= (tile == LANE_BITS'(t));
            end
            if (cfg_mem == MEM_TIER1) begin
              wait_count <= WAIT_BITS'(TIER1_WAIT);
              state      <= WAIT;
            end
            else begin
              table_request <= 1'b1;
              state         <= GRANT;
            end
          end
        end

        GRANT: begin
          if (table_grant) begin
            table_request <= 1'b0;
            wait_count    <= WAIT_BITS'(SRAM_WAIT);
            state         <= WAIT;
          end
        end

        WAIT: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end
          else if (abandoned || !request_seen) begin
            state <= IDLE;
          end
          else begin
            command_ack <= 1'b1;
            state       <= DONE;
          end
        end

        DONE: begin
          if (!request_seen) begin
            command_ack <= 1'b0;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data gather
  bfc_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (state == WAIT),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    staged_read_data <= cfg_rdata;
  end

  always_ff @(posedge clk) begin
    tile_read_data <= '0;
    for (int t = 0; t < LANES; t++) begin
      if (tile == LANE_BITS'(t)) begin
        tile_read_data <= staged_read_data[32*t +: 32];
      end
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (state == WAIT && wait_count == '0 && !cfg_write) begin
      command_read_data <= absent ? '0 : tile_read_data;
    end
  end

  table_request_only_when_cleared : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    table_request |-> banks_cleared);

endmodule
