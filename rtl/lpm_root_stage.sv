module lpm_root_stage (
  input  logic                clk,
  input  logic                rst,
  input  logic                maint_rst,
  input  logic                scan_en,

  input  logic                key_valid,
  output logic                key_ready,
  input  logic [9:0]          key_vrf,
  input  logic [31:0]         key_addr,
  input  logic [7:0]          key_tag,

  input  logic                redirect_next,
  input  logic [9:0]          redirect_vrf,
  input  logic [31:0]         redirect_addr,
  input  logic [7:0]          redirect_tag,
  input  logic                redirect_error,
  input  logic [11:0]         redirect_error_addr,

  input  logic                mreq_valid,
  input  lpm_pkg::mreq_t      mreq,
  output logic                mgrant,

  input  logic                mbus_wr,
  input  logic [2:0]          mbus_mem,
  input  logic [4:0]          mbus_chunk,
  input  logic [31:0]         mbus_wdata,
  input  logic [3:0]          mbus_wstrb,
  output logic [31:0]         stage_rdata,

  output lpm_pkg::maint_t     read_maint,
  output logic                top_read,
  output logic [5:0]          top_node,

  output lpm_pkg::pass_t      pass_out,
  output lpm_pkg::walk_t      walk_out,
  output lpm_pkg::maint_t     maint_out
);

  import lpm_pkg::*;

  logic        redirect_q;
  logic        key_ready_q;
  logic        mreq_valid_q;
  mreq_t       mreq_q;
  logic        key_take;
  logic        window;
  logic [7:0]  other_row;
  logic [7:0]  row;
  logic        enable;
  logic [63:0] staged;
  logic [3:0]  staged_parity;
  logic [63:0] write_word;
  logic [63:0] read_word;
  logic        read_valid;
  logic        read_second;
  logic [9:0]  read_vrf;
  logic [31:0] read_addr;
  logic [7:0]  read_tag;
  logic [15:0] entry;
  logic        entry_error;
  logic        prior_error;
  maint_t      slot_maint;
  logic        window_read;
  pass_t       pass_next;
  walk_t       walk_next;

  // slot owners for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      redirect_q <= 1'b0;
      key_ready_q <= 1'b0;
      mreq_valid_q <= 1'b0;
    end else begin
      redirect_q <= redirect_next;
      key_ready_q <= !(redirect_next | mreq_valid);
      mreq_valid_q <= mreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    mreq_q <= mreq;
  end

  assign key_ready = key_ready_q & !rst;
  assign key_take = key_valid & key_ready;
  assign mgrant = mreq_valid_q & !redirect_q;

  // root slot: redirect, then maintenance, then key
  assign window = mgrant & (mreq_q.op == OP_WINDOW) & (mreq_q.mem == MEM_ROOT);
  assign other_row = redirect_q ? redirect_vrf[9:2] : mreq_q.waddr[7:0];
  assign row = key_ready_q ? key_vrf[9:2] : other_row;
  assign enable = redirect_q | window | key_take;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign write_word[16*e +: 15] = staged[16*e +: 15];
    assign write_word[16*e+15] = staged_parity[e] ^ mreq_q.inject;
  end

  lpm_sram_256x64 u_table (
    .clk        (clk),
    .enable     (enable),
    .write      (window & mreq_q.write),
    .address    (row),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // maintenance slot
  always_comb begin
    slot_maint.valid = mgrant;
    slot_maint.op = mreq_q.op;
    slot_maint.mem = mreq_q.mem;
    slot_maint.write = mreq_q.write;
    slot_maint.inject = mreq_q.inject;
    slot_maint.waddr = mreq_q.waddr;
    slot_maint.index = mreq_q.index;
  end

  // key registers
  always_ff @(posedge clk) begin
    read_valid <= redirect_q | key_take;
    read_maint <= slot_maint;
    read_second <= redirect_q;
    read_vrf <= key_ready_q ? key_vrf : redirect_vrf;
    read_addr <= key_ready_q ? key_addr : (redirect_q ? redirect_addr : mreq_q.endpoint);
    read_tag <= key_ready_q ? key_tag : redirect_tag;
    if (rst)
      read_valid <= 1'b0;
    if (maint_rst)
      read_maint.valid <= 1'b0;
  end

  // root entry
  assign entry = read_word[16*read_vrf[1:0] +: 16];
  assign entry_error = ^entry;
  assign top_read = read_valid & entry[14] & (entry[13:12] == 2'd0);
  assign top_node = entry[5:0];

  // a second pass first reports the parity error of its first pass
  assign prior_error = read_second & redirect_error;

  always_comb begin
    pass_next.valid = read_valid;
    pass_next.second = read_second;
    pass_next.error = prior_error | entry_error;
    pass_next.error_mem = prior_error ? MEM_RESULT : MEM_ROOT;
    pass_next.error_addr = prior_error ? redirect_error_addr : {4'd0, read_vrf[9:2]};
    pass_next.addr = read_addr;
    pass_next.tag = read_tag;
    walk_next.route = entry[14] & (entry[13:12] != 2'd3);
    walk_next.level = entry[13:12];
    walk_next.node = entry[8:0];
  end

  always_ff @(posedge clk) begin
    pass_out <= pass_next;
    walk_out <= walk_next;
    maint_out <= read_maint;
    if (rst)
      pass_out.valid <= 1'b0;
    if (maint_rst)
      maint_out.valid <= 1'b0;
  end

  assign window_read = read_maint.valid & (read_maint.op == OP_WINDOW) & (read_maint.mem == MEM_ROOT) & !read_maint.write;

  lpm_staging #(
    .WIDTH  (64),
    .FIELD  (16),
    .MEMORY (MEM_ROOT)
  ) u_staging (
    .clk        (clk),
    .scan_en    (scan_en),
    .mbus_wr    (mbus_wr),
    .mbus_mem   (mbus_mem),
    .mbus_chunk (mbus_chunk),
    .mbus_wdata (mbus_wdata),
    .mbus_wstrb (mbus_wstrb),
    .load       (window_read),
    .load_data  (read_word),
    .data       (staged),
    .parity     (staged_parity),
    .rdata      (stage_rdata)
  );

endmodule
