module lpm_maint (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 arst,
  input  logic                 scan_en,
  output logic                 maint_rst,

  input  logic                 areq_toggle,
  input  lpm_maint_pkg::areq_t areq,
  output logic                 aack_toggle,
  output lpm_maint_pkg::aack_t aack,

  output logic                 mreq_valid,
  output lpm_pkg::mreq_t       mreq,
  input  logic                 mgrant,

  output logic                 mbus_wr,
  output logic [2:0]           mbus_mem,
  output logic [4:0]           mbus_chunk,
  output logic [31:0]          mbus_wdata,
  output logic [3:0]           mbus_wstrb,
  input  logic [31:0]          root_stage_rdata,
  input  logic [31:0]          top_stage_rdata,
  input  logic [31:0]          middle_stage_rdata,
  input  logic [31:0]          leaf_stage_rdata,
  input  logic [31:0]          result_stage_rdata,

  input  logic                 lkp_err_event,
  input  logic [2:0]           lkp_err_mem,
  input  logic [11:0]          lkp_err_addr,
  input  logic                 upd_err_event,
  input  logic [2:0]           upd_err_mem,
  input  logic [11:0]          upd_err_addr,

  output logic                 upd_start,
  output logic                 upd_delete,
  output logic [8:0]           upd_leaf,
  output logic [31:0]          upd_endpoint,
  output logic [17:0]          upd_result,
  input  logic                 upd_decided,
  input  logic                 upd_done,
  input  logic [2:0]           upd_code,
  input  logic                 upd_mreq_valid,
  input  lpm_pkg::mreq_t       upd_mreq,
  output logic                 upd_mgrant
);

  import lpm_pkg::*;
  import lpm_maint_pkg::*;

  localparam logic [3:0] WINDOW_CYCLES = 4'd10;
  localparam logic [2:0] CODE_CORE_RESET = 3'd5;
  localparam int HOLD_CYCLES = 15;

  logic [HOLD_CYCLES-1:0] held;
  logic                   held_full;

  logic           areq_seen;
  logic           refuse;
  logic           busy;
  logic           orphan;
  logic           update_command;
  logic           abandon;
  logic           start;
  logic           finish;
  logic           simple;
  logic           stage_wait;
  logic           command_clk;
  logic           command_write;
  register_t      command_register;
  logic           window_pending;
  logic           window_more;
  logic [3:0]     window_count;
  mreq_t          window_mreq;
  logic [31:0]    stage_rdata;
  logic [31:0]    response;
  logic           aack_clk;
  logic           clear;
  logic           log_first;
  logic [15:0]    count_base;
  logic [1:0]     increment;
  logic [16:0]    count_sum;
  logic           log_clk;
  logic           count_clk;
  logic [2:0]     log_mem;
  logic [11:0]    log_addr;
  logic [15:0]    error_count;
  logic           log_valid;
  logic           log_more;

  // maintenance reset
  // The sequencer, the update unit and the maintenance slots are reset only once the core reset has lasted 16 cycles,
  // so that an update or window access that has taken its slots finishes whole.
  always_ff @(posedge clk) begin
    held <= {held[HOLD_CYCLES-2:0], rst};
    held_full <= rst & (&held);
  end

  assign maint_rst = rst & held_full;

  // request detection
  // A request toggle is never taken while either reset is seen, so the AXI reset's two edges cannot start a command.
  // A request that reaches an idle core in reset is answered with code 5 instead.
  assign start = !busy & !arst & !rst & (areq_toggle != areq_seen);
  assign refuse = !busy & !arst & rst & (areq_toggle != areq_seen);

  always_ff @(posedge clk) begin
    if (arst)
      areq_seen <= 1'b0;
    else if (start | refuse)
      areq_seen <= areq_toggle;
  end

  // command and bus registers
  lpm_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= areq.write;
    command_register <= areq.register_name;
    mbus_mem <= areq.memory;
    mbus_chunk <= areq.chunk;
    mbus_wdata <= areq.wdata;
    mbus_wstrb <= areq.wstrb;
  end

  always_ff @(posedge clk) begin
    if (maint_rst) begin
      mbus_wr <= 1'b0;
      stage_wait <= 1'b0;
      upd_start <= 1'b0;
    end else begin
      mbus_wr <= start & areq.write & (areq.register_name == REGISTER_STAGE);
      stage_wait <= start & !areq.write & (areq.register_name == REGISTER_STAGE);
      upd_start <= start & areq.write & (areq.register_name == REGISTER_UPDATE);
    end
  end

  // window slot request
  assign window_more = window_pending & !mgrant;

  always_ff @(posedge clk) begin
    if (maint_rst) begin
      window_pending <= 1'b0;
      window_count <= 4'd0;
    end else begin
      window_pending <= (start & areq.write & (areq.register_name == REGISTER_WINDOW)) | (window_more & !rst);
      if (window_pending & mgrant)
        window_count <= 4'd1;
      else if (window_count == WINDOW_CYCLES)
        window_count <= 4'd0;
      else if (window_count != 4'd0)
        window_count <= window_count + 4'd1;
    end
  end

  always_comb begin
    window_mreq.op = OP_WINDOW;
    window_mreq.mem = mbus_wdata[2:0];
    window_mreq.write = mbus_wdata[8];
    window_mreq.inject = mbus_wdata[9];
    window_mreq.waddr = mbus_wdata[27:16];
    window_mreq.index = 2'd0;
    window_mreq.endpoint = 32'd0;
  end

  // update unit
  assign upd_delete = mbus_wdata[16];
  assign upd_leaf = mbus_wdata[8:0];
  assign upd_endpoint = areq.endpoint;
  assign upd_result = areq.result;
  assign upd_mgrant = mgrant;

  assign mreq_valid = window_more | upd_mreq_valid;
  assign mreq = upd_mreq_valid ? upd_mreq : window_mreq;

  // completion
  // A STAGE read ends a cycle later than other reads, because each stage registers its chunk before it is sent here.
  // A core reset abandons an update that has not decided and a window access that has no slot yet.
  assign update_command = command_write & (command_register == REGISTER_UPDATE);
  assign abandon = rst & busy & ((update_command & !upd_decided & !upd_done) | window_more);
  assign simple = !command_write | ((command_register != REGISTER_WINDOW) & (command_register != REGISTER_UPDATE));
  assign finish = busy & !stage_wait & (simple | (window_count == WINDOW_CYCLES) | upd_done | abandon);

  always_ff @(posedge clk) begin
    if (maint_rst)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;
  end

  // An operation that outlives an AXI reset completes without a toggle.
  // The mark is set by the AXI reset alone, so that the toggle is known from the end of that reset even while the
  // maintenance reset is still to come at power-up.
  always_ff @(posedge clk) begin
    if (arst)
      orphan <= 1'b1;
    else if (start)
      orphan <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (arst)
      aack_toggle <= 1'b0;
    else if (refuse | (finish & !orphan))
      aack_toggle <= !aack_toggle;
  end

  always_comb begin
    case (mbus_mem)
      MEM_ROOT: stage_rdata = root_stage_rdata;
      MEM_TOP: stage_rdata = top_stage_rdata;
      MEM_MIDDLE: stage_rdata = middle_stage_rdata;
      MEM_LEAF: stage_rdata = leaf_stage_rdata;
      default: stage_rdata = result_stage_rdata;
    endcase
  end

  always_comb begin
    case (command_register)
      REGISTER_STAGE: response = stage_rdata;
      REGISTER_ERRLOG: response = {log_valid, log_more, 11'd0, log_mem, 4'd0, log_addr};
      REGISTER_ERRCOUNT: response = {16'd0, error_count};
      default: response = 32'd0;
    endcase
  end

  lpm_clock_gate u_gate_aack (
    .clk         (clk),
    .enable      (finish | refuse),
    .test_enable (scan_en),
    .gated_clk   (aack_clk)
  );

  always_ff @(posedge aack_clk) begin
    if (refuse | abandon) begin
      aack.rdata <= 32'd0;
      aack.code <= CODE_CORE_RESET;
    end else begin
      aack.rdata <= response;
      aack.code <= update_command ? upd_code : 3'd0;
    end
  end

  // error log
  // Valid and more are decoded from the count.
  assign clear = finish & command_write & (command_register == REGISTER_ERRCLEAR);
  assign count_base = clear ? 16'd0 : error_count;
  assign increment = {1'b0, lkp_err_event} + {1'b0, upd_err_event};
  assign count_sum = {1'b0, count_base} + {15'd0, increment};
  assign log_first = (count_base == 16'd0) & (lkp_err_event | upd_err_event);
  assign log_valid = error_count != 16'd0;
  assign log_more = |error_count[15:1];

  lpm_clock_gate u_gate_log (
    .clk         (clk),
    .enable      (log_first | clear | rst),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (rst | !log_first) begin
      log_mem <= 3'd0;
      log_addr <= 12'd0;
    end else if (lkp_err_event) begin
      log_mem <= lkp_err_mem;
      log_addr <= lkp_err_addr;
    end else begin
      log_mem <= upd_err_mem;
      log_addr <= upd_err_addr;
    end
  end

  lpm_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (lkp_err_event | upd_err_event | clear | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst)
      error_count <= 16'd0;
    else if (count_sum[16])
      error_count <= 16'hFFFF;
    else
      error_count <= count_sum[15:0];
  end

endmodule
