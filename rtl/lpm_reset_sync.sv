module lpm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], !reset_n};
  end

  // scan mode drives the reset straight from the pin
  assign rst = scan_mode ? !reset_n : stage[1];

endmodule
