module lpm_slice #(
  parameter int TOP_KEYS = 31
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        key_valid,
  output logic        key_ready,
  input  logic [9:0]  key_vrf,
  input  logic [31:0] key_addr,
  input  logic [7:0]  key_tag,

  output logic        res_valid,
  output logic [7:0]  res_tag,
  output logic [15:0] res_next_hop,
  output logic        res_drop,
  output logic        res_error,
  output logic        res_redirected,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                   rst;
  logic                   arst;
  logic                   maint_rst;

  logic                   areq_toggle;
  lpm_maint_pkg::areq_t   areq;
  logic                   aack_toggle;
  lpm_maint_pkg::aack_t   aack;

  logic                   mreq_valid;
  lpm_pkg::mreq_t         mreq;
  logic                   mgrant;
  logic                   mbus_wr;
  logic [2:0]             mbus_mem;
  logic [4:0]             mbus_chunk;
  logic [31:0]            mbus_wdata;
  logic [3:0]             mbus_wstrb;
  logic [31:0]            root_stage_rdata;
  logic [31:0]            top_stage_rdata;
  logic [31:0]            middle_stage_rdata;
  logic [31:0]            leaf_stage_rdata;
  logic [31:0]            result_stage_rdata;

  logic                   upd_start;
  logic                   upd_delete;
  logic [8:0]             upd_leaf;
  logic [31:0]            upd_endpoint;
  logic [17:0]            upd_result;
  logic                   upd_decided;
  logic                   upd_done;
  logic [2:0]             upd_code;
  logic                   upd_mreq_valid;
  lpm_pkg::mreq_t         upd_mreq;
  logic                   upd_mgrant;
  logic                   upd_leaf_valid;
  logic [511:0]           upd_leaf_word;
  logic                   upd_pos_valid;
  logic [3:0]             upd_pos;
  logic                   upd_leaf_perr;
  logic                   upd_res_valid;
  logic [1:0]             upd_res_index;
  logic [38:0]            upd_res_word0;
  logic [38:0]            upd_res_word1;
  logic                   upd_wen;
  logic [511:0]           upd_leaf_wdata;
  logic [311:0]           upd_res_words;
  logic                   upd_err_event;
  logic [2:0]             upd_err_mem;
  logic [11:0]            upd_err_addr;
  logic                   lkp_err_event;
  logic [2:0]             lkp_err_mem;
  logic [11:0]            lkp_err_addr;

  logic                   redirect_next;
  logic [9:0]             redirect_vrf;
  logic [31:0]            redirect_addr;
  logic [7:0]             redirect_tag;
  logic                   redirect_error;

  lpm_pkg::maint_t        top_read_maint;
  logic                   top_read;
  logic [5:0]             top_node;
  lpm_pkg::pass_t         top_pass;
  lpm_pkg::walk_t         top_walk;
  lpm_pkg::maint_t        top_maint;

  lpm_pkg::maint_t        middle_read_maint;
  logic                   middle_read;
  logic [7:0]             middle_node;
  lpm_pkg::pass_t         middle_pass;
  lpm_pkg::walk_t         middle_walk;
  lpm_pkg::maint_t        middle_maint;

  lpm_pkg::maint_t        leaf_read_maint;
  logic                   leaf_read;
  logic [8:0]             leaf_node;
  lpm_pkg::pass_t         leaf_pass;
  logic                   leaf_route;
  logic [8:0]             leaf_index;
  logic [31:0]            leaf_addr;
  lpm_pkg::maint_t        leaf_maint;

  lpm_pkg::maint_t        result_read_maint;
  logic                   result_read;
  logic                   result_macro;
  logic [10:0]            result_row;
  lpm_pkg::pass_t         result_pass;
  logic                   result_route;
  logic [11:0]            result_word;
  logic                   result_half;
  logic                   result_window_read;
  logic                   result_update_read;
  logic [1:0]             result_index;

  // chains are stitched in layout
  assign scan_out = '0;

  // resets
  lpm_reset_sync u_rst_sync_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  lpm_reset_sync u_rst_sync_axi (
    .clk       (aclk),
    .reset_n   (aresetn),
    .scan_mode (scan_mode),
    .rst       (arst)
  );

  // maintenance
  lpm_axi_target #(
    .TOP_KEYS (TOP_KEYS)
  ) u_axi (
    .aclk          (aclk),
    .arst          (arst),
    .core_rst      (rst),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .areq_toggle   (areq_toggle),
    .areq          (areq),
    .aack_toggle   (aack_toggle),
    .aack          (aack)
  );

  lpm_maint u_maint (
    .clk                (clk),
    .rst                (rst),
    .arst               (arst),
    .scan_en            (scan_en),
    .maint_rst          (maint_rst),
    .areq_toggle        (areq_toggle),
    .areq               (areq),
    .aack_toggle        (aack_toggle),
    .aack               (aack),
    .mreq_valid         (mreq_valid),
    .mreq               (mreq),
    .mgrant             (mgrant),
    .mbus_wr            (mbus_wr),
    .mbus_mem           (mbus_mem),
    .mbus_chunk         (mbus_chunk),
    .mbus_wdata         (mbus_wdata),
    .mbus_wstrb         (mbus_wstrb),
    .root_stage_rdata   (root_stage_rdata),
    .top_stage_rdata    (top_stage_rdata),
    .middle_stage_rdata (middle_stage_rdata),
    .leaf_stage_rdata   (leaf_stage_rdata),
    .result_stage_rdata (result_stage_rdata),
    .lkp_err_event      (lkp_err_event),
    .lkp_err_mem        (lkp_err_mem),
    .lkp_err_addr       (lkp_err_addr),
    .upd_err_event      (upd_err_event),
    .upd_err_mem        (upd_err_mem),
    .upd_err_addr       (upd_err_addr),
    .upd_start          (upd_start),
    .upd_delete         (upd_delete),
    .upd_leaf           (upd_leaf),
    .upd_endpoint       (upd_endpoint),
    .upd_result         (upd_result),
    .upd_decided        (upd_decided),
    .upd_done           (upd_done),
    .upd_code           (upd_code),
    .upd_mreq_valid     (upd_mreq_valid),
    .upd_mreq           (upd_mreq),
    .upd_mgrant         (upd_mgrant)
  );

  lpm_update u_update (
    .clk            (clk),
    .rst            (rst),
    .maint_rst      (maint_rst),
    .scan_en        (scan_en),
    .upd_start      (upd_start),
    .upd_delete     (upd_delete),
    .upd_leaf       (upd_leaf),
    .upd_endpoint   (upd_endpoint),
    .upd_result     (upd_result),
    .upd_decided    (upd_decided),
    .upd_done       (upd_done),
    .upd_code       (upd_code),
    .upd_mreq_valid (upd_mreq_valid),
    .upd_mreq       (upd_mreq),
    .upd_mgrant     (upd_mgrant),
    .upd_leaf_valid (upd_leaf_valid),
    .upd_leaf_word  (upd_leaf_word),
    .upd_pos_valid  (upd_pos_valid),
    .upd_pos        (upd_pos),
    .upd_leaf_perr  (upd_leaf_perr),
    .upd_res_valid  (upd_res_valid),
    .upd_res_index  (upd_res_index),
    .upd_res_word0  (upd_res_word0),
    .upd_res_word1  (upd_res_word1),
    .upd_wen        (upd_wen),
    .upd_leaf_wdata (upd_leaf_wdata),
    .upd_res_words  (upd_res_words),
    .upd_err_event  (upd_err_event),
    .upd_err_mem    (upd_err_mem),
    .upd_err_addr   (upd_err_addr)
  );

  // lookup pipeline
  lpm_root_stage u_root_stage (
    .clk                 (clk),
    .rst                 (rst),
    .maint_rst           (maint_rst),
    .scan_en             (scan_en),
    .key_valid           (key_valid),
    .key_ready           (key_ready),
    .key_vrf             (key_vrf),
    .key_addr            (key_addr),
    .key_tag             (key_tag),
    .redirect_next       (redirect_next),
    .redirect_vrf        (redirect_vrf),
    .redirect_addr       (redirect_addr),
    .redirect_tag        (redirect_tag),
    .redirect_error      (redirect_error),
    .redirect_error_addr (lkp_err_addr),
    .mreq_valid          (mreq_valid),
    .mreq                (mreq),
    .mgrant              (mgrant),
    .mbus_wr             (mbus_wr),
    .mbus_mem            (mbus_mem),
    .mbus_chunk          (mbus_chunk),
    .mbus_wdata          (mbus_wdata),
    .mbus_wstrb          (mbus_wstrb),
    .stage_rdata         (root_stage_rdata),
    .read_maint          (top_read_maint),
    .top_read            (top_read),
    .top_node            (top_node),
    .pass_out            (top_pass),
    .walk_out            (top_walk),
    .maint_out           (top_maint)
  );

  lpm_top_stage #(
    .TOP_KEYS (TOP_KEYS)
  ) u_top_stage (
    .clk         (clk),
    .rst         (rst),
    .maint_rst   (maint_rst),
    .scan_en     (scan_en),
    .read_maint  (top_read_maint),
    .top_read    (top_read),
    .top_node    (top_node),
    .pass_in     (top_pass),
    .walk_in     (top_walk),
    .maint_in    (top_maint),
    .mbus_wr     (mbus_wr),
    .mbus_mem    (mbus_mem),
    .mbus_chunk  (mbus_chunk),
    .mbus_wdata  (mbus_wdata),
    .mbus_wstrb  (mbus_wstrb),
    .stage_rdata (top_stage_rdata),
    .index_maint (middle_read_maint),
    .middle_read (middle_read),
    .middle_node (middle_node),
    .pass_out    (middle_pass),
    .walk_out    (middle_walk),
    .maint_out   (middle_maint)
  );

  lpm_middle_stage u_middle_stage (
    .clk         (clk),
    .rst         (rst),
    .maint_rst   (maint_rst),
    .scan_en     (scan_en),
    .read_maint  (middle_read_maint),
    .middle_read (middle_read),
    .middle_node (middle_node),
    .pass_in     (middle_pass),
    .walk_in     (middle_walk),
    .maint_in    (middle_maint),
    .mbus_wr     (mbus_wr),
    .mbus_mem    (mbus_mem),
    .mbus_chunk  (mbus_chunk),
    .mbus_wdata  (mbus_wdata),
    .mbus_wstrb  (mbus_wstrb),
    .stage_rdata (middle_stage_rdata),
    .index_maint (leaf_read_maint),
    .leaf_read   (leaf_read),
    .leaf_node   (leaf_node),
    .pass_out    (leaf_pass),
    .route_out   (leaf_route),
    .leaf_out    (leaf_index),
    .addr_out    (leaf_addr),
    .maint_out   (leaf_maint)
  );

  lpm_leaf_stage u_leaf_stage (
    .clk             (clk),
    .rst             (rst),
    .maint_rst       (maint_rst),
    .scan_en         (scan_en),
    .read_maint      (leaf_read_maint),
    .leaf_read       (leaf_read),
    .leaf_node       (leaf_node),
    .pass_in         (leaf_pass),
    .route_in        (leaf_route),
    .leaf_in         (leaf_index),
    .addr_in         (leaf_addr),
    .maint_in        (leaf_maint),
    .mbus_wr         (mbus_wr),
    .mbus_mem        (mbus_mem),
    .mbus_chunk      (mbus_chunk),
    .mbus_wdata      (mbus_wdata),
    .mbus_wstrb      (mbus_wstrb),
    .stage_rdata     (leaf_stage_rdata),
    .upd_wen         (upd_wen),
    .upd_leaf_wdata  (upd_leaf_wdata),
    .upd_leaf_valid  (upd_leaf_valid),
    .upd_leaf_word   (upd_leaf_word),
    .upd_pos_valid   (upd_pos_valid),
    .upd_pos         (upd_pos),
    .upd_leaf_perr   (upd_leaf_perr),
    .index_maint     (result_read_maint),
    .result_read     (result_read),
    .result_macro    (result_macro),
    .result_row      (result_row),
    .pass_out        (result_pass),
    .route_out       (result_route),
    .word_out        (result_word),
    .half_out        (result_half),
    .window_read_out (result_window_read),
    .update_read_out (result_update_read),
    .index_out       (result_index)
  );

  lpm_result_stage u_result_stage (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .read_maint     (result_read_maint),
    .result_read    (result_read),
    .result_macro   (result_macro),
    .result_row     (result_row),
    .pass_in        (result_pass),
    .route_in       (result_route),
    .word_in        (result_word),
    .half_in        (result_half),
    .window_read_in (result_window_read),
    .update_read_in (result_update_read),
    .index_in       (result_index),
    .mbus_wr        (mbus_wr),
    .mbus_mem       (mbus_mem),
    .mbus_chunk     (mbus_chunk),
    .mbus_wdata     (mbus_wdata),
    .mbus_wstrb     (mbus_wstrb),
    .stage_rdata    (result_stage_rdata),
    .upd_wen        (upd_wen),
    .upd_res_words  (upd_res_words),
    .upd_res_valid  (upd_res_valid),
    .upd_res_index  (upd_res_index),
    .upd_res_word0  (upd_res_word0),
    .upd_res_word1  (upd_res_word1),
    .redirect_next  (redirect_next),
    .redirect_vrf   (redirect_vrf),
    .redirect_addr  (redirect_addr),
    .redirect_tag   (redirect_tag),
    .redirect_error (redirect_error),
    .lkp_err_event  (lkp_err_event),
    .lkp_err_mem    (lkp_err_mem),
    .lkp_err_addr   (lkp_err_addr),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_next_hop   (res_next_hop),
    .res_drop       (res_drop),
    .res_error      (res_error),
    .res_redirected (res_redirected)
  );

endmodule
