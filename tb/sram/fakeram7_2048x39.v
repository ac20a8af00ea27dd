module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [38:0] mem [0:2047];

  // +sram_random gives the array random contents at time zero, as at power-up
  integer row;
  reg [63:0] fill;

  initial begin
    if ($test$plusargs("sram_random"))
      for (row = 0; row < 2048; row = row + 1) begin
        fill = {$random, $random};
        mem[row] = fill[38:0];
      end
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
