// Register file in core_clk: window table, fence timeout, interrupts, error counts and rail
// enables. An access from the APB slave is decoded in the cycle it is strobed, and the answer is
// held by the slave, which also selects the rail enables' answer.
// Hardware events set the RW1C bits with priority over a software clear in the same cycle.
module fmw_regs
  import fmw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // access from the APB slave
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        rail_access,

  // window table
  output logic [NUM_WINDOWS-1:0]       win_enable,
  output logic [NUM_WINDOWS-1:0][41:0] win_base,
  output logic [NUM_WINDOWS-1:0][41:0] win_limit,
  output logic [NUM_WINDOWS-1:0][31:0] win_seed,
  output logic [NUM_WINDOWS-1:0][15:0] win_node_base,
  output logic [NUM_WINDOWS-1:0][15:0] win_node_count,
  output logic [31:0]                  fence_timeout,
  output logic [RAILS-1:0]             rail_enable,

  // outstanding puts of the addressed window
  output logic [WINDOW_BITS-1:0]       status_window,
  input  logic [15:0]                  status_outstanding,

  // events
  input  logic                         no_window,
  input  logic                         fence_timed_out,
  input  logic                         ack_underflow,
  input  logic [NUM_WINDOWS-1:0]       puts_lost,
  input  logic [RAILS-1:0]             crc_error,
  output logic                         irq
);

  localparam int IRQ_BITS = 5;
  localparam int FENCE_TIMEOUT_RESET = 65536;
  localparam logic [31:0] ID_VALUE = {8'd0, 8'(LINK_CREDITS), 8'(POOL_ENTRIES), 8'(NUM_WINDOWS)};

  // window registers
  localparam logic [2:0] WIN_BASE_LO = 3'd0;
  localparam logic [2:0] WIN_BASE_HI = 3'd1;
  localparam logic [2:0] WIN_LIMIT_LO = 3'd2;
  localparam logic [2:0] WIN_LIMIT_HI = 3'd3;
  localparam logic [2:0] WIN_SEED = 3'd4;
  localparam logic [2:0] WIN_NODES = 3'd5;
  localparam logic [2:0] WIN_CTRL = 3'd6;
  localparam logic [2:0] WIN_STATUS = 3'd7;

  // global registers from 0x400
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_FENCE_TIMEOUT = 3'd1;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] REG_CRC_ERRORS = 3'd4;
  localparam logic [2:0] REG_RAIL_ENABLE = 3'd5;

  logic [NUM_WINDOWS-1:0]  window_lost;
  logic [IRQ_BITS-1:0]     irq_status;
  logic [IRQ_BITS-1:0]     irq_enable;
  logic [RAILS-1:0]        crc_seen;
  logic [RAILS-1:0][7:0]   crc_count;

  logic [11:0]             access_addr;
  logic [2:0]              field;
  logic                    window_hit;
  logic                    global_hit;
  logic                    write_access;

  // decode
  // The slave holds the address for several core cycles before it strobes an access, so we take
  // it into a core register first and decode from there, away from the clock crossing.
  always_ff @(posedge clk)
    access_addr <= reg_addr;

  assign field = access_addr[4:2];
  assign status_window = reg_addr[8:5];
  assign window_hit = access_addr[11:9] == 3'd0 && 32'(access_addr[8:5]) < NUM_WINDOWS && access_addr[1:0] == 2'd0;
  assign global_hit = access_addr[11:5] == 7'h20 && access_addr[1:0] == 2'd0 && field <= REG_CRC_ERRORS;

  assign reg_error = !(window_hit || global_hit)
                   || (reg_write && global_hit && (field == REG_ID || field == REG_CRC_ERRORS));

  assign write_access = reg_access & reg_write & ~reg_error;

  // rail enables at 0x414, outside the decode of the other global registers
  assign rail_access = access_addr[11:5] == 7'h20 && access_addr[1:0] == 2'd0 && field == REG_RAIL_ENABLE;

  // window table
  for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
    logic window_write;

    assign window_write = write_access && window_hit && access_addr[8:5] == WINDOW_BITS'(w);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        win_enable[w] <= 1'b0;
        win_base[w] <= '0;
        win_limit[w] <= '0;
        win_seed[w] <= '0;
        win_node_base[w] <= '0;
        win_node_count[w] <= '0;
        window_lost[w] <= 1'b0;
      end else begin
        if (window_write) begin
          case (field)
            WIN_BASE_LO:  win_base[w][25:0] <= reg_wdata[31:6];
            WIN_BASE_HI:  win_base[w][41:26] <= reg_wdata[15:0];
            WIN_LIMIT_LO: win_limit[w][25:0] <= reg_wdata[31:6];
            WIN_LIMIT_HI: win_limit[w][41:26] <= reg_wdata[15:0];
            WIN_SEED:     win_seed[w] <= reg_wdata;
            WIN_NODES: begin
              win_node_base[w] <= reg_wdata[15:0];
              win_node_count[w] <= reg_wdata[31:16];
            end
            WIN_CTRL:     win_enable[w] <= reg_wdata[0];
            default: ;
          endcase
        end

        if (puts_lost[w])
          window_lost[w] <= 1'b1;
        else if (window_write && field == WIN_STATUS && reg_wdata[0])
          window_lost[w] <= 1'b0;
      end
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_timeout <= 32'(FENCE_TIMEOUT_RESET);
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_access && global_hit && field == REG_FENCE_TIMEOUT)
        fence_timeout <= reg_wdata;
      if (write_access && global_hit && field == REG_IRQ_ENABLE)
        irq_enable <= reg_wdata[IRQ_BITS-1:0];

      if (write_access && global_hit && field == REG_IRQ_STATUS)
        irq_status <= (irq_status & ~reg_wdata[IRQ_BITS-1:0])
                    | {|crc_seen, |puts_lost, ack_underflow, fence_timed_out, no_window};
      else
        irq_status <= irq_status
                    | {|crc_seen, |puts_lost, ack_underflow, fence_timed_out, no_window};

      irq <= |(irq_status & irq_enable);
    end
  end

  // rail enables, kept by presetn alone
  always_ff @(posedge clk) begin
    if (!rst_n)
      rail_enable <= '1;
    else if (reg_access && reg_write && rail_access)
      rail_enable <= reg_wdata[RAILS-1:0];
  end

  // CRC error counts, from the link's input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      crc_seen <= '0;
    else
      crc_seen <= crc_error;
  end

  for (genvar r = 0; r < RAILS; r++) begin : g_crc
    always_ff @(posedge clk) begin
      if (!rst_n)
        crc_count[r] <= '0;
      else if (crc_seen[r] && crc_count[r] != 8'hFF)
        crc_count[r] <= crc_count[r] + 8'd1;
    end
  end

  // read data
  always_comb begin
    logic [41:0] base;
    logic [41:0] limit;
    logic [31:0] seed;
    logic [15:0] node_base;
    logic [15:0] node_count;
    logic        enable;
    logic        lost;

    base = '0;
    limit = '0;
    seed = '0;
    node_base = '0;
    node_count = '0;
    enable = 1'b0;
    lost = 1'b0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (access_addr[8:5] == WINDOW_BITS'(w)) begin
        base = win_base[w];
        limit = win_limit[w];
        seed = win_seed[w];
        node_base = win_node_base[w];
        node_count = win_node_count[w];
        enable = win_enable[w];
        lost = window_lost[w];
      end
    end

    reg_rdata = '0;
    if (window_hit) begin
      case (field)
        WIN_BASE_LO:  reg_rdata = {base[25:0], 6'd0};
        WIN_BASE_HI:  reg_rdata = {16'd0, base[41:26]};
        WIN_LIMIT_LO: reg_rdata = {limit[25:0], 6'd0};
        WIN_LIMIT_HI: reg_rdata = {16'd0, limit[41:26]};
        WIN_SEED:     reg_rdata = seed;
        WIN_NODES:    reg_rdata = {node_count, node_base};
        WIN_CTRL:     reg_rdata = {31'd0, enable};
        default:      reg_rdata = {status_outstanding, 15'd0, lost};
      endcase
    end else if (global_hit) begin
      case (field)
        REG_ID:            reg_rdata = ID_VALUE;
        REG_FENCE_TIMEOUT: reg_rdata = fence_timeout;
        REG_IRQ_STATUS:    reg_rdata = 32'(irq_status);
        REG_IRQ_ENABLE:    reg_rdata = 32'(irq_enable);
        default:           reg_rdata = crc_count;
      endcase
    end
  end

endmodule
