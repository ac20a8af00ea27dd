module lpm_update (
  input  logic           clk,
  input  logic           rst,
  input  logic           maint_rst,
  input  logic           scan_en,

  input  logic           upd_start,
  input  logic           upd_delete,
  input  logic [8:0]     upd_leaf,
  input  logic [31:0]    upd_endpoint,
  input  logic [17:0]    upd_result,
  output logic           upd_decided,
  output logic           upd_done,
  output logic [2:0]     upd_code,

  output logic           upd_mreq_valid,
  output lpm_pkg::mreq_t upd_mreq,
  input  logic           upd_mgrant,

  input  logic           upd_leaf_valid,
  input  logic [511:0]   upd_leaf_word,
  input  logic           upd_pos_valid,
  input  logic [3:0]     upd_pos,
  input  logic           upd_leaf_perr,
  input  logic           upd_res_valid,
  input  logic [1:0]     upd_res_index,
  input  logic [38:0]    upd_res_word0,
  input  logic [38:0]    upd_res_word1,

  output logic           upd_wen,
  output logic [511:0]   upd_leaf_wdata,
  output logic [311:0]   upd_res_words,

  output logic           upd_err_event,
  output logic [2:0]     upd_err_mem,
  output logic [11:0]    upd_err_addr
);

  import lpm_pkg::*;

  localparam int KEYS = 15;
  localparam int RESULTS = 16;

  // cycles after the last read slot
  localparam logic [4:0] WRITE_FIRST = 5'd5;
  localparam logic [4:0] WRITE_LAST = 5'd8;
  localparam logic [4:0] DECIDE = 5'd9;
  localparam logic [4:0] PARITY = 5'd10;
  localparam logic [4:0] LAST_WRITE_ACCESS = 5'd16;

  logic                       active;
  logic                       reading;
  logic [2:0]                 granted;
  logic [4:0]                 since;
  logic                       writing;
  logic [1:0]                 write_index;
  logic                       read_grant;
  logic [2:0]                 granted_now;
  logic                       read_more;
  logic [4:0]                 since_next;
  logic                       write_next;
  logic                       command_clk;
  logic [31:0]                endpoint;
  logic [17:0]                result_value;
  logic                       leaf_clk;
  logic [509:0]               read_payload;
  logic [KEYS-1:0][31:0]      keys;
  logic [3:0]                 count;
  logic                       position_clk;
  logic [3:0]                 position;
  logic                       leaf_error;
  logic [3:0]                 results_clk;
  logic [RESULTS-1:0][17:0]   results;
  logic [RESULTS-1:0]         half_error;
  logic [RESULTS-1:0]         in_use;
  logic [7:0]                 word_error;
  logic                       parity_error;
  logic [31:0]                key_below;
  logic                       found;
  logic [KEYS-1:0][31:0]      keys_up;
  logic [KEYS-1:0][31:0]      keys_down;
  logic [RESULTS-1:0][17:0]   results_up;
  logic [RESULTS-1:0][17:0]   results_down;
  logic [KEYS-1:0][31:0]      new_keys;
  logic [3:0]                 new_count;
  logic [RESULTS-1:0][17:0]   new_results;
  logic                       words_clk;
  logic [KEYS-1:0][31:0]      write_keys;
  logic [3:0]                 write_count;
  logic [7:0][1:0][17:0]      write_halves;
  logic [509:0]               write_payload;
  logic                       parity_clk;
  logic [1:0]                 leaf_parity;
  logic [7:0][1:0]            result_parity;
  logic [2:0]                 first_bad_word;

  // read slots
  // A read slot lost to a redirect is asked for again in the same cycle, so the window stays closed to keys.
  assign read_grant = upd_mgrant & reading;
  assign granted_now = granted + {2'd0, read_grant};
  assign read_more = reading & (granted_now != 3'd4);

  // write slots 6 to 9 after the last read
  always_comb begin
    since_next = since;
    if (read_grant & !read_more)
      since_next = 5'd1;
    else if (since != 5'd0)
      since_next = since + 5'd1;
  end

  assign write_next = (since_next >= WRITE_FIRST) & (since_next <= WRITE_LAST);

  // A core reset abandons the command before its last write slot, and lets it finish once that slot is taken.
  assign upd_decided = active & (since >= DECIDE);

  always_ff @(posedge clk) begin
    if (maint_rst | (rst & !upd_decided)) begin
      active <= 1'b0;
      reading <= 1'b0;
      granted <= 3'd0;
      since <= 5'd0;
      writing <= 1'b0;
      write_index <= 2'd0;
      upd_wen <= 1'b0;
      upd_done <= 1'b0;
    end else if (upd_start) begin
      active <= 1'b1;
      reading <= 1'b1;
      granted <= 3'd0;
      since <= 5'd0;
    end else if (active) begin
      reading <= read_more;
      granted <= granted_now;
      since <= since_next;
      writing <= write_next;
      write_index <= 2'(since_next - WRITE_FIRST);
      if (since == DECIDE)
        upd_wen <= upd_code == 3'd0;
      if (since == LAST_WRITE_ACCESS) begin
        active <= 1'b0;
        upd_wen <= 1'b0;
      end
      upd_done <= since == LAST_WRITE_ACCESS;
    end else begin
      upd_done <= 1'b0;
    end
  end

  assign upd_mreq_valid = read_more | writing;

  always_comb begin
    upd_mreq.op = writing ? OP_UPDATE_WRITE : OP_UPDATE_READ;
    upd_mreq.mem = MEM_LEAF;
    upd_mreq.write = 1'b0;
    upd_mreq.inject = 1'b0;
    upd_mreq.waddr = {3'd0, upd_leaf};
    upd_mreq.index = writing ? write_index : granted_now[1:0];
    upd_mreq.endpoint = endpoint;
  end

  // command
  lpm_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (upd_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    endpoint <= upd_endpoint;
    result_value <= upd_result;
  end

  // leaf word and position
  assign read_payload = {upd_leaf_word[510:256], upd_leaf_word[254:0]};

  lpm_clock_gate u_gate_leaf (
    .clk         (clk),
    .enable      (upd_leaf_valid),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    keys <= read_payload[479:0];
    count <= read_payload[483:480];
  end

  lpm_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (upd_pos_valid),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position <= upd_pos;
    leaf_error <= upd_leaf_perr;
  end

  // result words of read slot j
  for (genvar j = 0; j < 4; j++) begin : g_results
    lpm_clock_gate u_gate_results (
      .clk         (clk),
      .enable      (upd_res_valid & (upd_res_index == 2'(j))),
      .test_enable (scan_en),
      .gated_clk   (results_clk[j])
    );

    logic [3:0][17:0] slot_results;
    logic [3:0]       slot_error;

    always_ff @(posedge results_clk[j]) begin
      slot_results <= {upd_res_word1[36:19], upd_res_word1[17:0], upd_res_word0[36:19], upd_res_word0[17:0]};
      slot_error <= {^upd_res_word1[37:19], ^upd_res_word1[18:0], ^upd_res_word0[37:19], ^upd_res_word0[18:0]};
    end

    assign results[4*j +: 4] = slot_results;
    assign half_error[4*j +: 4] = slot_error;
  end

  // only results 0 to count are in use, and the others may never have been written
  assign in_use[0] = 1'b1;

  for (genvar r = 1; r < RESULTS; r++) begin : g_in_use
    assign in_use[r] = 4'(r) <= count;
  end

  for (genvar k = 0; k < 8; k++) begin : g_word_error
    assign word_error[k] = |(half_error[2*k +: 2] & in_use[2*k +: 2]);
  end

  // status
  always_comb begin
    key_below = 32'd0;
    for (int i = 0; i < KEYS; i++) begin
      if (position == 4'(i + 1))
        key_below = keys[i];
    end
  end

  assign found = (position != 4'd0) & (key_below == endpoint);
  assign parity_error = leaf_error | (|word_error);

  always_comb begin
    if (parity_error)
      upd_code = 3'd4;
    else if (upd_delete)
      upd_code = found ? 3'd0 : 3'd3;
    else if (count == 4'd15)
      upd_code = 3'd1;
    else if (found)
      upd_code = 3'd2;
    else
      upd_code = 3'd0;
  end

  // new leaf and results
  assign keys_up = keys << 32;
  assign keys_down = keys >> 32;
  assign results_up = results << 18;
  assign results_down = results >> 18;
  assign new_count = upd_delete ? count - 4'd1 : count + 4'd1;

  always_comb begin
    for (int i = 0; i < KEYS; i++) begin
      if (upd_delete ? (i + 1 < int'(position)) : (i < int'(position)))
        new_keys[i] = keys[i];
      else if (upd_delete)
        new_keys[i] = keys_down[i];
      else if (i == int'(position))
        new_keys[i] = endpoint;
      else
        new_keys[i] = keys_up[i];
    end
  end

  always_comb begin
    for (int i = 0; i < RESULTS; i++) begin
      if (upd_delete ? (i < int'(position)) : (i <= int'(position)))
        new_results[i] = results[i];
      else if (upd_delete)
        new_results[i] = results_down[i];
      else if (i == int'(position) + 1)
        new_results[i] = result_value;
      else
        new_results[i] = results_up[i];
    end
  end

  // new words, then their parity
  // Both are registered ahead of the first write slot, because the stages write the words and parity bits as given.
  lpm_clock_gate u_gate_words (
    .clk         (clk),
    .enable      (since == DECIDE),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    write_keys <= new_keys;
    write_count <= new_count;
    write_halves <= new_results;
  end

  assign write_payload = {26'd0, write_count, write_keys};

  lpm_clock_gate u_gate_parity (
    .clk         (clk),
    .enable      (since == PARITY),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    leaf_parity[0] <= ^write_payload[254:0];
    leaf_parity[1] <= ^write_payload[509:255];
    for (int k = 0; k < 8; k++) begin
      result_parity[k][0] <= ^write_halves[k][0];
      result_parity[k][1] <= ^write_halves[k][1];
    end
  end

  assign upd_leaf_wdata = {leaf_parity[1], write_payload[509:255], leaf_parity[0], write_payload[254:0]};

  for (genvar k = 0; k < 8; k++) begin : g_words
    assign upd_res_words[39*k +: 39] = {1'b0, result_parity[k][1], write_halves[k][1], result_parity[k][0], write_halves[k][0]};
  end

  // error event, first bad word
  always_comb begin
    first_bad_word = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (word_error[k])
        first_bad_word = 3'(k);
    end
  end

  assign upd_err_event = upd_done & parity_error;
  assign upd_err_mem = leaf_error ? MEM_LEAF : MEM_RESULT;
  assign upd_err_addr = leaf_error ? {3'd0, upd_leaf} : {upd_leaf, first_bad_word};

endmodule
