// Fandango-FMW sizes, field layouts and shared functions
package fmw_pkg;

  // sizing
  parameter int NUM_WINDOWS = 4;
  parameter int WINDOW_BITS = 4;
  parameter int RAILS = 4;
  parameter int POOL_ENTRIES = 12;
  parameter int POOL_INDEX_BITS = 4;
  parameter int LINK_CREDITS = 16;
  parameter int ACK_QUIET_CYCLES = 1024;
  parameter int SETS = 64;
  parameter int WAYS = 4;

  // scan chains
  parameter int PORT_SCAN_CHAINS = 5;
  parameter int TOP_OWN_SCAN_CHAINS = 11;
  parameter int TOP_SCAN_CHAINS = TOP_OWN_SCAN_CHAINS + RAILS * PORT_SCAN_CHAINS;

  // address fields
  parameter int ADDR_BITS = 48;
  parameter int LINE_ADDR_BITS = 42;
  parameter int TAG_BITS = 36;
  parameter int NODE_BITS = 16;

  // header beat and flit
  parameter int HDR_MASK_LSB = 0;
  parameter int HDR_LINE_LSB = 64;
  parameter int HDR_NODE_LSB = 106;
  parameter int HDR_WINDOW_LSB = 122;
  parameter int FLIT_CRC_LSB = 224;

  // tag macro entry
  parameter int TAGE_TAG_LSB = 0;
  parameter int TAGE_WINDOW_LSB = 36;
  parameter int TAGE_NODE_LSB = 40;
  parameter int TAGE_RAIL_LSB = 56;

  // Destination hash of a 42-bit line address under a 32-bit window seed.
  // A fold, a seed XOR, one xorshift32 round and a fold of the low byte into the rail bits.
  function automatic logic [31:0] line_hash(input logic [41:0] line_addr, input logic [31:0] seed);
    logic [31:0] x;
    x = line_addr[31:0] ^ {22'd0, line_addr[41:32]} ^ seed;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x ^ (x << 24);
    return x;
  endfunction

  // One step of the reflected IEEE 802.3 CRC-32 over 8*BYTES bits, byte 0 in bits [7:0], each byte LSB first.
  // The register holds the running remainder before the final XOR.
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [255:0] data, input int bytes);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8 * bytes; i++) begin
      if (c[0] ^ data[i])
        c = (c >> 1) ^ 32'hEDB88320;
      else
        c = c >> 1;
    end
    return c;
  endfunction

endpackage
