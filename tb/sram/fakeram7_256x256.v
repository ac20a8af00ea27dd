module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:255];

  // +sram_random gives the array random contents at time zero, as at power-up
  integer row;

  initial begin
    if ($test$plusargs("sram_random"))
      for (row = 0; row < 256; row = row + 1)
        mem[row] = {$random, $random, $random, $random, $random, $random, $random, $random};
  end

  // a write replaces the word and the read returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
