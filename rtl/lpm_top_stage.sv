module lpm_top_stage #(
  parameter int TOP_KEYS = 31
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            maint_rst,
  input  logic            scan_en,

  input  lpm_pkg::maint_t read_maint,
  input  logic            top_read,
  input  logic [5:0]      top_node,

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
  output logic            middle_read,
  output logic [7:0]      middle_node,

  output lpm_pkg::pass_t  pass_out,
  output lpm_pkg::walk_t  walk_out,
  output lpm_pkg::maint_t maint_out
);

  import lpm_pkg::*;

  logic                window;
  logic                window_read;
  logic [5:0]          node;
  logic [1023:0]       staged;
  logic [3:0]          staged_parity;
  logic [1023:0]       write_word;
  logic [1023:0]       word;
  logic [1019:0]       payload;
  logic [TOP_KEYS-1:0] ge;
  logic [3:0]          column_error;
  logic                active;
  logic                bank_clk;
  logic [TOP_KEYS-1:0] ge_q;
  logic [7:0]          base_q;
  logic                error_q;
  pass_t               index_pass;
  walk_t               index_walk;
  logic                index_active;
  logic [5:0]          position;
  logic [5:0]          child_low;
  logic [7:0]          child;
  pass_t               pass_next;
  walk_t               walk_next;

  // node read
  assign window = read_maint.valid & (read_maint.op == OP_WINDOW) & (read_maint.mem == MEM_TOP);
  assign node = window ? read_maint.waddr[5:0] : top_node;

  for (genvar c = 0; c < 4; c++) begin : g_column
    assign write_word[256*c +: 255] = staged[256*c +: 255];
    assign write_word[256*c+255] = staged_parity[c] ^ read_maint.inject;
    assign column_error[c] = ^word[256*c +: 256];
  end

  lpm_sram_64x256 u_sram0 (
    .clk        (clk),
    .enable     (top_read | window),
    .write      (window & read_maint.write),
    .address    (node),
    .write_data (write_word[255:0]),
    .read_data  (word[255:0])
  );

  lpm_sram_64x256 u_sram1 (
    .clk        (clk),
    .enable     (top_read | window),
    .write      (window & read_maint.write),
    .address    (node),
    .write_data (write_word[511:256]),
    .read_data  (word[511:256])
  );

  lpm_sram_64x256 u_sram2 (
    .clk        (clk),
    .enable     (top_read | window),
    .write      (window & read_maint.write),
    .address    (node),
    .write_data (write_word[767:512]),
    .read_data  (word[767:512])
  );

  lpm_sram_64x256 u_sram3 (
    .clk        (clk),
    .enable     (top_read | window),
    .write      (window & read_maint.write),
    .address    (node),
    .write_data (write_word[1023:768]),
    .read_data  (word[1023:768])
  );

  // compare
  for (genvar j = 0; j < 1020; j++) begin : g_payload
    assign payload[j] = word[j + j/255];
  end

  lpm_node_compare #(
    .KEYS        (TOP_KEYS),
    .COUNT_WIDTH (5)
  ) u_compare (
    .keys  (payload[32*TOP_KEYS-1:0]),
    .count (payload[1004:1000]),
    .addr  (pass_in.addr),
    .ge    (ge)
  );

  assign active = pass_in.valid & walk_in.route & (walk_in.level == 2'd0);

  lpm_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    ge_q <= ge;
    base_q <= payload[999:992];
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

  // middle node
  assign index_active = index_pass.valid & index_walk.route & (index_walk.level == 2'd0);
  assign position = count_ones(32'(ge_q));

  // The upper three bits of the child are picked by the carry out of the lower five, to keep the count from rippling
  // through the whole base. The position is at most 31.
  assign child_low = {1'b0, base_q[4:0]} + {1'b0, position[4:0]};
  assign child = {child_low[5] ? base_q[7:5] + 3'd1 : base_q[7:5], child_low[4:0]};

  assign middle_node = (index_walk.level == 2'd0) ? child : index_walk.node[7:0];
  assign middle_read = index_pass.valid & index_walk.route & !index_walk.level[1];

  always_comb begin
    pass_next = index_pass;
    pass_next.error = index_pass.error | (index_active & error_q);
    if (!index_pass.error) begin
      pass_next.error_mem = MEM_TOP;
      pass_next.error_addr = {6'd0, index_walk.node[5:0]};
    end
    walk_next = index_walk;
    walk_next.node = (index_walk.level == 2'd0) ? {1'b0, child} : index_walk.node;
  end

  always_ff @(posedge clk) begin
    pass_out <= pass_next;
    walk_out <= walk_next;
    maint_out <= index_maint;
    if (rst)
      pass_out.valid <= 1'b0;
    if (maint_rst)
      maint_out.valid <= 1'b0;
  end

  assign window_read = maint_in.valid & (maint_in.op == OP_WINDOW) & (maint_in.mem == MEM_TOP) & !maint_in.write;

  lpm_staging #(
    .WIDTH  (1024),
    .FIELD  (256),
    .MEMORY (MEM_TOP)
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
