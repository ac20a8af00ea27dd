module lpm_node_compare #(
  parameter int KEYS = 15,
  parameter int COUNT_WIDTH = 4
) (
  input  logic [32*KEYS-1:0]     keys,
  input  logic [COUNT_WIDTH-1:0] count,
  input  logic [31:0]            addr,
  output logic [KEYS-1:0]        ge
);

  // valid keys at or below the address
  for (genvar i = 0; i < KEYS; i++) begin : g_key
    assign ge[i] = (addr >= keys[32*i +: 32]) & (COUNT_WIDTH'(i) < count);
  end

endmodule
