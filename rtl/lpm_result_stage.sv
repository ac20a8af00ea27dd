module lpm_result_stage (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  lpm_pkg::maint_t read_maint,
  input  logic            result_read,
  input  logic            result_macro,
  input  logic [10:0]     result_row,

  input  lpm_pkg::pass_t  pass_in,
  input  logic            route_in,
  input  logic [11:0]     word_in,
  input  logic            half_in,
  input  logic            window_read_in,
  input  logic            update_read_in,
  input  logic [1:0]      index_in,

  input  logic            mbus_wr,
  input  logic [2:0]      mbus_mem,
  input  logic [4:0]      mbus_chunk,
  input  logic [31:0]     mbus_wdata,
  input  logic [3:0]      mbus_wstrb,
  output logic [31:0]     stage_rdata,

  input  logic            upd_wen,
  input  logic [311:0]    upd_res_words,
  output logic            upd_res_valid,
  output logic [1:0]      upd_res_index,
  output logic [38:0]     upd_res_word0,
  output logic [38:0]     upd_res_word1,

  output logic            redirect_next,
  output logic [9:0]      redirect_vrf,
  output logic [31:0]     redirect_addr,
  output logic [7:0]      redirect_tag,
  output logic            redirect_error,

  output logic            lkp_err_event,
  output logic [2:0]      lkp_err_mem,
  output logic [11:0]     lkp_err_addr,

  output logic            res_valid,
  output logic [7:0]      res_tag,
  output logic [15:0]     res_next_hop,
  output logic            res_drop,
  output logic            res_error,
  output logic            res_redirected
);

  import lpm_pkg::*;

  logic         window;
  logic         update;
  logic [10:0]  maint_row;
  logic [10:0]  row;
  logic [38:0]  staged;
  logic [1:0]   staged_parity;
  logic [38:0]  window_word;
  logic [38:0]  write_word0;
  logic [38:0]  write_word1;
  logic [38:0]  word0;
  logic [38:0]  word1;
  logic [38:0]  word;
  logic [1:0]   kind_raw;
  logic         active;
  logic         bank_clk;
  logic [37:0]  word_q;
  pass_t        decode_pass;
  logic         decode_route;
  logic [11:0]  decode_word;
  logic         decode_half;
  logic         decode_redirect;
  logic [18:0]  half;
  logic         half_error;
  logic         final_pass;
  logic         error;
  logic         next_hop;

  // result read, one macro for a lookup, both for an update
  assign window = read_maint.valid & (read_maint.op == OP_WINDOW) & (read_maint.mem == MEM_RESULT);
  assign update = read_maint.valid & read_maint.op[1] & (!read_maint.op[0] | upd_wen);
  assign maint_row = window ? read_maint.waddr[11:1] : {read_maint.waddr[8:0], read_maint.index};
  assign row = read_maint.valid ? maint_row : result_row;

  // write data, parity generated for a window write and given by the update unit
  assign window_word[18:0] = {staged_parity[0] ^ read_maint.inject, staged[17:0]};
  assign window_word[38:19] = {staged[38], staged_parity[1] ^ read_maint.inject, staged[36:19]};
  assign write_word0 = read_maint.op[1] ? upd_res_words[78*read_maint.index +: 39] : window_word;
  assign write_word1 = read_maint.op[1] ? upd_res_words[78*read_maint.index+39 +: 39] : window_word;

  lpm_sram_2048x39 u_sram0 (
    .clk        (clk),
    .enable     ((result_read & !result_macro) | (window & !read_maint.waddr[0]) | update),
    .write      ((window & read_maint.write) | (update & read_maint.op[0])),
    .address    (row),
    .write_data (write_word0),
    .read_data  (word0)
  );

  lpm_sram_2048x39 u_sram1 (
    .clk        (clk),
    .enable     ((result_read & result_macro) | (window & read_maint.waddr[0]) | update),
    .write      ((window & read_maint.write) | (update & read_maint.op[0])),
    .address    (row),
    .write_data (write_word1),
    .read_data  (word1)
  );

  // the leak decision skips the parity tree to reach the root stage in this cycle
  assign word = word_in[0] ? word1 : word0;
  assign kind_raw = half_in ? word[36:35] : word[17:16];
  assign redirect_next = pass_in.valid & !pass_in.second & !pass_in.error & route_in & (kind_raw == KIND_LEAK);

  assign active = pass_in.valid & route_in;

  lpm_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    word_q <= word[37:0];
  end

  assign upd_res_valid = update_read_in;
  assign upd_res_index = index_in;
  assign upd_res_word0 = word0;
  assign upd_res_word1 = word1;

  always_ff @(posedge clk) begin
    decode_pass <= pass_in;
    decode_route <= route_in;
    decode_word <= word_in;
    decode_half <= half_in;
    decode_redirect <= redirect_next;
    if (rst) begin
      decode_pass.valid <= 1'b0;
      decode_redirect <= 1'b0;
    end
  end

  // decode
  assign half = decode_half ? word_q[37:19] : word_q[18:0];
  assign half_error = ^half;
  assign final_pass = decode_pass.valid & !decode_redirect;
  assign error = decode_pass.error | (decode_route & half_error);
  assign next_hop = decode_route & (half[17:16] == KIND_NEXT_HOP) & !error;

  assign redirect_vrf = half[9:0];
  assign redirect_addr = decode_pass.addr;
  assign redirect_tag = decode_pass.tag;

  always_ff @(posedge clk) begin
    res_valid <= final_pass;
    res_tag <= decode_pass.tag & {8{final_pass}};
    res_next_hop <= half[15:0] & {16{final_pass & next_hop}};
    res_drop <= final_pass & !next_hop;
    res_error <= final_pass & error;
    res_redirected <= final_pass & decode_pass.second;
    lkp_err_event <= final_pass & error;
    if (rst) begin
      res_valid <= 1'b0;
      res_tag <= '0;
      res_next_hop <= '0;
      res_drop <= 1'b0;
      res_error <= 1'b0;
      res_redirected <= 1'b0;
      lkp_err_event <= 1'b0;
    end
  end

  // first bad word, also the result word of a redirected pass
  always_ff @(posedge clk) begin
    redirect_error <= decode_redirect & half_error;
    lkp_err_mem <= decode_pass.error ? decode_pass.error_mem : MEM_RESULT;
    lkp_err_addr <= decode_pass.error ? decode_pass.error_addr : decode_word;
  end

  lpm_staging #(
    .WIDTH  (39),
    .FIELD  (19),
    .MEMORY (MEM_RESULT)
  ) u_staging (
    .clk        (clk),
    .scan_en    (scan_en),
    .mbus_wr    (mbus_wr),
    .mbus_mem   (mbus_mem),
    .mbus_chunk (mbus_chunk),
    .mbus_wdata (mbus_wdata),
    .mbus_wstrb (mbus_wstrb),
    .load       (window_read_in),
    .load_data  (word),
    .data       (staged),
    .parity     (staged_parity),
    .rdata      (stage_rdata)
  );

endmodule
