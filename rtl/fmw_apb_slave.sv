// APB3 slave in front of the core_clk register file. The pclk side holds an access's address and
// write data and raises a level request, and the core side performs the access one cycle after it
// sees the synchronized request and answers with a level acknowledge, holding read data and error
// until the request falls. While the core side is in reset, an access ends at once with PSLVERR.
// core_up_pclk changes only at pclk edges, and an answer taken at the edge where it falls is
// turned into an error at the outputs, as if the core side had refused it.
// The rail enables' answer is selected here, beside the register file's.
module fmw_apb_slave (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        core_up_pclk,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // register file, core_clk
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        rail_access,
  input  logic [3:0]  rail_enable,
  input  logic        irq_core
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    REFUSE,
    DRAIN
  } apb_state_t;

  apb_state_t  state;
  logic        request;
  logic        ack;
  logic        ack_pclk;
  logic        request_core;
  logic        request_seen;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] answer_data;
  logic        answer_error;

  // pclk side
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      case (state)
        IDLE:
          if (apb_psel && apb_penable && !ack_pclk) begin
            if (core_up_pclk) begin
              request <= 1'b1;
              state <= REQUEST;
            end else begin
              state <= REFUSE;
            end
          end
        REQUEST:
          if (!core_up_pclk) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= '0;
            state <= DRAIN;
          end else if (ack_pclk) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= answer_error;
            prdata_q <= answer_data;
            state <= DRAIN;
          end
        // A refused access still takes the two wait states of every access.
        REFUSE: begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= '0;
          state <= DRAIN;
        end
        default:
          if (!ack_pclk)
            state <= IDLE;
      endcase
    end
  end

  // Held from the request until the acknowledge falls, so the core samples them without a synchronizer.
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && apb_penable) begin
      reg_write <= apb_pwrite;
      reg_addr <= apb_paddr;
      reg_wdata <= apb_pwdata;
    end
  end

  assign apb_pready = pready_q & pclk_rst_n;
  assign apb_pslverr = pslverr_q | !core_up_pclk;
  assign apb_prdata = prdata_q & {32{core_up_pclk}};

  fmw_sync2 u_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (ack),
    .q     (ack_pclk)
  );

  fmw_sync2 u_irq_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (irq_core),
    .q     (apb_irq)
  );

  // core side
  fmw_sync2 u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // The extra stage gives the held address two core cycles to settle into the status sum.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_seen <= request_core;
      if (reg_access)
        ack <= 1'b1;
      else if (!request_seen)
        ack <= 1'b0;
    end
  end

  assign reg_access = request_seen & ~ack;

  always_ff @(posedge core_clk) begin
    if (reg_access) begin
      answer_data <= rail_access ? 32'(rail_enable) : reg_rdata;
      answer_error <= rail_access ? 1'b0 : reg_error;
    end
  end

endmodule
