module lpm_leaf_stage (
  input  logic            clk,
  input  logic            rst,
  input  logic            maint_rst,
  input  logic            scan_en,

  input  lpm_pkg::maint_t read_maint,
  input  logic            leaf_read,
  input  logic [8:0]      leaf_node,

  input  lpm_pkg::pass_t  pass_in,
  input  logic            route_in,
  input  logic [8:0]      leaf_in,
  input  logic [31:0]     addr_in,
  input  lpm_pkg::maint_t maint_in,

  input  logic            mbus_wr,
  input  logic [2:0]      mbus_mem,
  input  logic [4:0]      mbus_chunk,
  input  logic [31:0]     mbus_wdata,
  input  logic [3:0]      mbus_wstrb,
  output logic [31:0]     stage_rdata,

  input  logic            upd_wen,
  input  logic [511:0]    upd_leaf_wdata,
  output logic            upd_leaf_valid,
  output logic [511:0]    upd_leaf_word,
  output logic            upd_pos_valid,
  output logic [3:0]      upd_pos,
  output logic            upd_leaf_perr,

  output lpm_pkg::maint_t index_maint,
  output logic            result_read,
  output logic            result_macro,
  output logic [10:0]     result_row,

  output lpm_pkg::pass_t  pass_out,
  output logic            route_out,
  output logic [11:0]     word_out,
  output logic            half_out,
  output logic            window_read_out,
  output logic            update_read_out,
  output logic [1:0]      index_out
);

  import lpm_pkg::*;

  logic         window;
  logic         update_read;
  logic         update_write;
  logic         access;
  logic         write;
  logic [7:0]   row;
  logic [511:0] staged;
  logic [1:0]   staged_parity;
  logic [511:0] window_word;
  logic [511:0] write_word;
  logic [511:0] word_a;
  logic [511:0] word_b;
  logic         bank;
  logic [511:0] word;
  logic [509:0] payload;
  logic [14:0]  ge;
  logic [1:0]   column_error;
  logic         active;
  logic         window_read;
  logic         bank_clk;
  logic [14:0]  ge_q;
  logic         error_q;
  pass_t        index_pass;
  logic         index_route;
  logic [8:0]   index_leaf;
  logic         index_active;
  logic         index_window_read;
  logic         index_update_read;
  logic [5:0]   position;
  pass_t        pass_next;

  // leaf read, both banks for a lookup
  assign window = read_maint.valid & (read_maint.op == OP_WINDOW) & (read_maint.mem == MEM_LEAF);
  assign update_read = read_maint.valid & (read_maint.op == OP_UPDATE_READ);
  assign update_write = read_maint.valid & (read_maint.op == OP_UPDATE_WRITE) & (read_maint.index == 2'd0) & upd_wen;
  assign access = window | update_read | update_write;
  assign write = (window & read_maint.write) | update_write;
  assign row = read_maint.valid ? read_maint.waddr[7:0] : leaf_node[7:0];

  // write data, parity generated for a window write and given by the update unit
  for (genvar c = 0; c < 2; c++) begin : g_column
    assign window_word[256*c +: 255] = staged[256*c +: 255];
    assign window_word[256*c+255] = staged_parity[c] ^ read_maint.inject;
  end

  assign write_word = read_maint.op[1] ? upd_leaf_wdata : window_word;

  lpm_sram_256x256 u_sram_a0 (
    .clk        (clk),
    .enable     (leaf_read | (access & !read_maint.waddr[8])),
    .write      (write),
    .address    (row),
    .write_data (write_word[255:0]),
    .read_data  (word_a[255:0])
  );

  lpm_sram_256x256 u_sram_a1 (
    .clk        (clk),
    .enable     (leaf_read | (access & !read_maint.waddr[8])),
    .write      (write),
    .address    (row),
    .write_data (write_word[511:256]),
    .read_data  (word_a[511:256])
  );

  lpm_sram_256x256 u_sram_b0 (
    .clk        (clk),
    .enable     (leaf_read | (access & read_maint.waddr[8])),
    .write      (write),
    .address    (row),
    .write_data (write_word[255:0]),
    .read_data  (word_b[255:0])
  );

  lpm_sram_256x256 u_sram_b1 (
    .clk        (clk),
    .enable     (leaf_read | (access & read_maint.waddr[8])),
    .write      (write),
    .address    (row),
    .write_data (write_word[511:256]),
    .read_data  (word_b[511:256])
  );

  // bank select and compare
  // The bank select is registered here from the read address, not decoded from the pipeline registers, because it
  // reaches every bit of the bank mux in the cycle of the SRAM read.
  always_ff @(posedge clk) begin
    bank <= read_maint.valid ? read_maint.waddr[8] : leaf_node[8];
  end

  assign word = bank ? word_b : word_a;

  // Each bank's columns are checked ahead of the bank mux, which keeps the select off the parity trees.
  for (genvar c = 0; c < 2; c++) begin : g_check
    assign column_error[c] = bank ? ^word_b[256*c +: 256] : ^word_a[256*c +: 256];
  end

  for (genvar j = 0; j < 510; j++) begin : g_payload
    assign payload[j] = word[j + j/255];
  end

  lpm_node_compare #(
    .KEYS        (15),
    .COUNT_WIDTH (4)
  ) u_compare (
    .keys  (payload[479:0]),
    .count (payload[483:480]),
    .addr  (addr_in),
    .ge    (ge)
  );

  assign active = (pass_in.valid & route_in) | (maint_in.valid & (maint_in.op == OP_UPDATE_READ));

  lpm_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    ge_q <= ge;
    error_q <= |column_error;
  end

  assign upd_leaf_valid = maint_in.valid & (maint_in.op == OP_UPDATE_READ) & (maint_in.index == 2'd0);
  assign upd_leaf_word = word;

  always_ff @(posedge clk) begin
    index_pass <= pass_in;
    index_route <= route_in;
    index_leaf <= leaf_in;
    index_maint <= maint_in;
    if (rst)
      index_pass.valid <= 1'b0;
    if (maint_rst)
      index_maint.valid <= 1'b0;
  end

  // result address, word 8n + p[3:1] in macro p[1]
  assign position = count_ones(32'(ge_q));
  assign result_read = index_pass.valid & index_route;
  assign result_macro = position[1];
  assign result_row = {index_leaf, position[3:2]};

  assign index_window_read = index_maint.valid & (index_maint.op == OP_WINDOW) & (index_maint.mem == MEM_RESULT) & !index_maint.write;
  assign index_update_read = index_maint.valid & (index_maint.op == OP_UPDATE_READ);
  assign upd_pos_valid = index_update_read & (index_maint.index == 2'd0);
  assign upd_pos = position[3:0];
  assign upd_leaf_perr = error_q;

  assign index_active = index_pass.valid & index_route;

  always_comb begin
    pass_next = index_pass;
    pass_next.error = index_pass.error | (index_active & error_q);
    if (!index_pass.error) begin
      pass_next.error_mem = MEM_LEAF;
      pass_next.error_addr = {3'd0, index_leaf};
    end
  end

  always_ff @(posedge clk) begin
    pass_out <= pass_next;
    route_out <= index_route;
    word_out <= {index_leaf, position[3:2], index_maint.valid ? index_maint.waddr[0] : position[1]};
    half_out <= position[0];
    window_read_out <= index_window_read;
    update_read_out <= index_update_read;
    index_out <= index_maint.index;
    if (rst)
      pass_out.valid <= 1'b0;
    if (maint_rst) begin
      window_read_out <= 1'b0;
      update_read_out <= 1'b0;
    end
  end

  assign window_read = maint_in.valid & (maint_in.op == OP_WINDOW) & (maint_in.mem == MEM_LEAF) & !maint_in.write;

  lpm_staging #(
    .WIDTH  (512),
    .FIELD  (256),
    .MEMORY (MEM_LEAF)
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
