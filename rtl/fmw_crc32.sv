// Parallel CRC-32 step over BYTES bytes, equal to fmw_pkg::crc32_step
module fmw_crc32
  import fmw_pkg::*;
#(
  parameter int BYTES = 32
) (
  input  logic [31:0]        crc_in,
  input  logic [8*BYTES-1:0] data,
  output logic [31:0]        crc_out
);

  localparam int DATA_BITS = 8 * BYTES;

  typedef logic [31:0][DATA_BITS-1:0] data_taps_t;
  typedef logic [31:0][31:0] crc_taps_t;

  // The step is linear in the remainder and the data, so we take its response to each
  // single input bit from crc32_step and build every output bit as a balanced XOR of its taps.
  function automatic data_taps_t data_taps();
    data_taps_t taps;
    logic [255:0] unit;
    logic [31:0] response;
    taps = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      response = crc32_step(32'd0, unit, BYTES);
      for (int j = 0; j < 32; j++)
        taps[j][i] = response[j];
    end
    return taps;
  endfunction

  function automatic crc_taps_t crc_taps();
    crc_taps_t taps;
    logic [31:0] unit;
    logic [31:0] response;
    taps = '0;
    for (int i = 0; i < 32; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      response = crc32_step(unit, 256'd0, BYTES);
      for (int j = 0; j < 32; j++)
        taps[j][i] = response[j];
    end
    return taps;
  endfunction

  localparam data_taps_t DATA_TAPS = data_taps();
  localparam crc_taps_t CRC_TAPS = crc_taps();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc_out[j] = ^(data & DATA_TAPS[j]) ^ ^(crc_in & CRC_TAPS[j]);
  end

endmodule
