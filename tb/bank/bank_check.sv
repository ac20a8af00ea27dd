module bank_check (
  input logic clk,
  input logic gated_clk,
  input logic scan_en,
  input logic load
);

  localparam int REPORT_LIMIT = 5;

  int due;
  int loads;
  int outside;

  initial begin
    due = 0;
    loads = 0;
    outside = 0;
  end

  // load is read before the edge's own updates, as the bank's flops read their data
  always @(posedge clk)
    if (load || scan_en)
      due++;

  always @(posedge gated_clk) begin
    loads++;
    if (!load && !scan_en) begin
      outside++;
      if (outside <= REPORT_LIMIT)
        $display("ERROR: %m: bank clocked at %0.1f ns with no pass for the stage", $realtime);
    end
  end

  always @(negedge clk)
    if (loads != due) begin
      $error("%0d bank clocks for %0d passes at %0.1f ns", loads, due, $realtime);
      due = loads;
    end

  final begin
    $display("bank check: %m: %0d loads, %0d outside a pass", loads, outside);
    if (outside != 0)
      $error("%0d bank clocks outside a pass", outside);
  end

endmodule

// the passes that each stage serves
bind lpm_top_stage bank_check u_bank_check (
  .clk       (clk),
  .gated_clk (bank_clk),
  .scan_en   (scan_en),
  .load      (pass_in.valid & walk_in.route & (walk_in.level == 2'd0))
);

bind lpm_middle_stage bank_check u_bank_check (
  .clk       (clk),
  .gated_clk (bank_clk),
  .scan_en   (scan_en),
  .load      (pass_in.valid & walk_in.route & (walk_in.level < 2'd2))
);

bind lpm_leaf_stage bank_check u_bank_check (
  .clk       (clk),
  .gated_clk (bank_clk),
  .scan_en   (scan_en),
  .load      ((pass_in.valid & route_in) | (maint_in.valid & (maint_in.op == lpm_pkg::OP_UPDATE_READ)))
);

bind lpm_result_stage bank_check u_bank_check (
  .clk       (clk),
  .gated_clk (bank_clk),
  .scan_en   (scan_en),
  .load      (pass_in.valid & route_in)
);
