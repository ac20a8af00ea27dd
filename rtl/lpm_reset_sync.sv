module lpm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage;
  (* keep *) logic bypass;

  always_ff @(posedge clk) begin
    stage <= {stage[0], !reset_n};
  end

  // scan mode drives the reset straight from the pin
  // The bypass term keeps a net of its own, so that with scan_mode held low it is constant and the pin reaches only
  // the first synchronizer flop. Merged into the reset's loads by synthesis, the pin would reach every one of them.
  assign bypass = scan_mode & !reset_n;
  assign rst = bypass | (!scan_mode & stage[1]);

endmodule
