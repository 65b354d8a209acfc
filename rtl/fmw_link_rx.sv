// Credit link receiver: boundary registers for the put beats and credit return
module fmw_link_rx
  import fmw_pkg::*;
#(
  localparam int POINTER_BITS = $clog2(LINK_CREDITS) + 1
) (
  input  logic                    core_clk,
  input  logic                    core_link_rst_n,
  input  logic                    link_rst_n,

  input  logic                    link_put_valid,
  input  logic [255:0]            link_put_data,
  output logic                    link_put_credit,

  output logic                    beat_write,
  output logic [255:0]            beat_data,
  input  logic [POINTER_BITS-1:0] synced_read_pointer
);

  // boundary registers
  always_ff @(posedge core_clk) begin
    if (!link_rst_n)
      beat_write <= 1'b0;
    else
      beat_write <= link_put_valid;
  end

  always_ff @(posedge core_clk)
    beat_data <= link_put_data;

  // One credit goes back for each slot that the read pointer has freed. The returned
  // count chases the synchronized read pointer, which can move by two in one cycle.
  logic [POINTER_BITS-1:0] returned_pointer;
  logic                    credit_due;
  logic                    credit;

  assign credit_due = returned_pointer != synced_read_pointer;

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      returned_pointer <= '0;
      credit <= 1'b0;
    end else begin
      returned_pointer <= returned_pointer + POINTER_BITS'(credit_due);
      credit <= credit_due;
    end
  end

  assign link_put_credit = credit & link_rst_n;

endmodule
