module lpm_middle_stage (
  input  logic            clk,
  input  logic            rst,
  input  logic            maint_rst,
  input  logic            scan_en,

  input  lpm_pkg::maint_t read_maint,
  input  logic            middle_read,
  input  logic [7:0]      middle_node,

  input  lpm_pkg::pass_t  pass_in,
  input  lpm_pkg::walk_t  walk_in,
  input  lpm_pkg::maint_t maint_in,

  input  logic            mbus_wr,
  input  logic [2:0]      mbus_mem,
  input  logic [4:0]      mbus_chunk,
  input  logic [31:0]     mbus_wdata,
  input  logic [3:0]      mbus_wstrb,
  output logic [31:0]     stage_rdata,

  output lpm_pkg::maint_t index_maint,
  output logic            leaf_read,
  output logic [8:0]      leaf_node,

  output lpm_pkg::pass_t  pass_out,
  output logic            route_out,
  output logic [8:0]      leaf_out,
  output logic [31:0]     addr_out,
  output lpm_pkg::maint_t maint_out
);

  import lpm_pkg::*;

  logic         window;
  logic         window_read;
  logic [7:0]   node;
  logic [511:0] staged;
  logic [1:0]   staged_parity;
  logic [511:0] write_word;
  logic [511:0] word;
  logic [509:0] payload;
  logic [14:0]  ge;
  logic [1:0]   column_error;
  logic         active;
  logic         bank_clk;
  logic [14:0]  ge_q;
  logic [8:0]   base_q;
  logic         error_q;
  pass_t        index_pass;
  walk_t        index_walk;
  logic         index_active;
  logic [5:0]   position;
  logic [8:0]   child;
  pass_t        pass_next;

  // node read
  assign window = read_maint.valid & (read_maint.op == OP_WINDOW) & (read_maint.mem == MEM_MIDDLE);
  assign node = window ? read_maint.waddr[7:0] : middle_node;

  for (genvar c = 0; c < 2; c++) begin : g_column
    assign write_word[256*c +: 255] = staged[256*c +: 255];
    assign write_word[256*c+255] = staged_parity[c] ^ read_maint.inject;
    assign column_error[c] = ^word[256*c +: 256];
  end

  lpm_sram_256x256 u_sram0 (
    .clk        (clk),
    .enable     (middle_read | window),
    .write      (window & read_maint.write),
    .address    (node),
    .write_data (write_word[255:0]),
    .read_data  (word[255:0])
  );

  lpm_sram_256x256 u_sram1 (
    .clk        (clk),
    .enable     (middle_read | window),
    .write      (window & read_maint.write),
    .address    (node),
    .write_data (write_word[511:256]),
    .read_data  (word[511:256])
  );

  // compare
  for (genvar j = 0; j < 510; j++) begin : g_payload
    assign payload[j] = word[j + j/255];
  end

  lpm_node_compare #(
    .KEYS        (15),
    .COUNT_WIDTH (4)
  ) u_compare (
    .keys  (payload[479:0]),
    .count (payload[492:489]),
    .addr  (pass_in.addr),
    .ge    (ge)
  );

  assign active = pass_in.valid & walk_in.route & !walk_in.level[1];

  lpm_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    ge_q <= ge;
    base_q <= payload[488:480];
    error_q <= |column_error;
  end

  always_ff @(posedge clk) begin
    index_pass <= pass_in;
    index_walk <= walk_in;
    index_maint <= maint_in;
    if (rst)
      index_pass.valid <= 1'b0;
    if (maint_rst)
      index_maint.valid <= 1'b0;
  end

  // leaf node
  assign index_active = index_pass.valid & index_walk.route & !index_walk.level[1];
  assign position = count_ones(32'(ge_q));
  assign child = base_q + 9'(position);
  assign leaf_node = index_walk.level[1] ? index_walk.node : child;
  assign leaf_read = index_pass.valid & index_walk.route;

  always_comb begin
    pass_next = index_pass;
    pass_next.error = index_pass.error | (index_active & error_q);
    if (!index_pass.error) begin
      pass_next.error_mem = MEM_MIDDLE;
      pass_next.error_addr = {4'd0, index_walk.node[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    pass_out <= pass_next;
    route_out <= index_walk.route;
    leaf_out <= leaf_node;
    maint_out <= index_maint;
    if (rst)
      pass_out.valid <= 1'b0;
    if (maint_rst)
      maint_out.valid <= 1'b0;
  end

  // The leaf comparators get their own copy of the address, so that it is placed in the leaf channel and not with
  // the pipeline registers, two macro columns west of it.
  always_ff @(posedge clk) begin
    addr_out <= index_pass.addr;
  end

  assign window_read = maint_in.valid & (maint_in.op == OP_WINDOW) & (maint_in.mem == MEM_MIDDLE) & !maint_in.write;

  lpm_staging #(
    .WIDTH  (512),
    .FIELD  (256),
    .MEMORY (MEM_MIDDLE)
  ) u_staging (
    .clk        (clk),
    .scan_en    (scan_en),
    .mbus_wr    (mbus_wr),
    .mbus_mem   (mbus_mem),
    .mbus_chunk (mbus_chunk),
    .mbus_wdata (mbus_wdata),
    .mbus_wstrb (mbus_wstrb),
    .load       (window_read),
    .load_data  (word),
    .data       (staged),
    .parity     (staged_parity),
    .rdata      (stage_rdata)
  );

endmodule
