module lpm_node_compare #(
  parameter int KEYS = 15,
  parameter int COUNT_WIDTH = 4
) (
  input  logic [32*KEYS-1:0]     keys,
  input  logic [COUNT_WIDTH-1:0] count,
  input  logic [31:0]            addr,
  output logic [KEYS-1:0]        ge
);

  // Each key is compared a nibble at a time and the nibbles are merged as a tree, because a plain 32-bit compare
  // is built as a carry chain that is too slow behind an SRAM read.
  function automatic logic at_or_above(input logic [31:0] value, input logic [31:0] key);
    logic [7:0] greater;
    logic [7:0] equal;
    logic [3:0] greater2;
    logic [3:0] equal2;
    logic [1:0] greater4;
    logic [1:0] equal4;
    for (int n = 0; n < 8; n++) begin
      greater[n] = value[4*n +: 4] > key[4*n +: 4];
      equal[n] = value[4*n +: 4] == key[4*n +: 4];
    end
    for (int n = 0; n < 4; n++) begin
      greater2[n] = greater[2*n+1] | (equal[2*n+1] & greater[2*n]);
      equal2[n] = equal[2*n+1] & equal[2*n];
    end
    for (int n = 0; n < 2; n++) begin
      greater4[n] = greater2[2*n+1] | (equal2[2*n+1] & greater2[2*n]);
      equal4[n] = equal2[2*n+1] & equal2[2*n];
    end
    return greater4[1] | (equal4[1] & (greater4[0] | equal4[0]));
  endfunction

  // valid keys at or below the address
  for (genvar i = 0; i < KEYS; i++) begin : g_key
    assign ge[i] = at_or_above(addr, keys[32*i +: 32]) & (COUNT_WIDTH'(i) < count);
  end

endmodule
