module lpm_axi_target #(
  parameter int TOP_KEYS = 31
) (
  input  logic                 aclk,
  input  logic                 arst,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  output logic                 areq_toggle,
  output lpm_maint_pkg::areq_t areq,
  input  logic                 aack_toggle,
  input  lpm_maint_pkg::aack_t aack
);

  import lpm_maint_pkg::*;

  localparam logic [31:0] IDENTITY = 32'h4C50_4D00 + 32'(TOP_KEYS);
  localparam logic [2:0] CODE_CORE_RESET = 3'd5;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        bresp_error;
  logic        rresp_error;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:2] read_address;
  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;
  register_t   write_register;
  register_t   read_register;
  logic        write_core;
  logic        read_core;
  logic        write_malformed;
  logic        write_to_core;
  logic        read_to_core;
  logic        write_pending;
  logic        read_pending;
  logic        serve_write;
  logic        serve_read;
  logic        serve_core;
  logic        core_busy;
  logic        core_write;
  logic        core_done;
  logic        core_error;
  logic        write_end;
  logic        read_end;
  logic        update_end;
  logic        update_refused;
  logic [31:0] scratch;
  logic [31:0] endpoint;
  logic [17:0] result;
  logic [2:0]  status_code;
  logic [31:0] local_rdata;
  logic        rdata_clk;
  logic        status_clk;
  logic [3:0]  scratch_clk;
  logic [3:0]  endpoint_clk;
  logic [2:0]  result_clk;

  // handshakes
  assign s_axi_awready = awready_q & !arst;
  assign s_axi_wready = wready_q & !arst;
  assign s_axi_arready = arready_q & !arst;
  assign s_axi_bvalid = bvalid_q & !arst;
  assign s_axi_rvalid = rvalid_q & !arst;
  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign b_fire = s_axi_bvalid & s_axi_bready;
  assign r_fire = s_axi_rvalid & s_axi_rready;

  // held until the response
  assign aw_held_next = aw_held ? !b_fire : aw_fire;
  assign w_held_next = w_held ? !b_fire : w_fire;
  assign ar_held_next = ar_held ? !r_fire : ar_fire;

  lpm_clock_gate u_gate_write_address (
    .clk         (aclk),
    .enable      (aw_fire),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= s_axi_awaddr[11:2];
  end

  lpm_clock_gate u_gate_write_data (
    .clk         (aclk),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  lpm_clock_gate u_gate_read_address (
    .clk         (aclk),
    .enable      (ar_fire),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axi_araddr[11:2];
  end

  // address decode
  function automatic register_t decode(input logic [11:2] address);
    logic [2:0] memory;
    logic [4:0] chunk;
    memory = address[9:7];
    chunk = address[6:2];
    decode = REGISTER_NONE;
    case (address)
      10'h000: decode = REGISTER_ID;
      10'h001: decode = REGISTER_SCRATCH;
      10'h002: decode = REGISTER_STATUS;
      10'h003: decode = REGISTER_ENDPOINT;
      10'h004: decode = REGISTER_RESULT;
      10'h005: decode = REGISTER_UPDATE;
      10'h006: decode = REGISTER_WINDOW;
      10'h008: decode = REGISTER_ERRLOG;
      10'h009: decode = REGISTER_ERRCOUNT;
      10'h00A: decode = REGISTER_ERRCLEAR;
      default: begin
        if (address[11:10] == 2'b01) begin
          case (memory)
            3'd0: decode = (chunk < 5'd2) ? REGISTER_STAGE : REGISTER_NONE;
            3'd1: decode = REGISTER_STAGE;
            3'd2: decode = (chunk < 5'd16) ? REGISTER_STAGE : REGISTER_NONE;
            3'd3: decode = (chunk < 5'd16) ? REGISTER_STAGE : REGISTER_NONE;
            3'd4: decode = (chunk < 5'd2) ? REGISTER_STAGE : REGISTER_NONE;
            default: decode = REGISTER_NONE;
          endcase
        end
      end
    endcase
  endfunction

  function automatic logic is_core(input register_t name);
    is_core = (name == REGISTER_UPDATE) | (name == REGISTER_WINDOW) | (name == REGISTER_ERRLOG) |
              (name == REGISTER_ERRCOUNT) | (name == REGISTER_ERRCLEAR) | (name == REGISTER_STAGE);
  endfunction

  assign write_register = decode(write_address);
  assign read_register = decode(read_address);
  assign write_core = is_core(write_register);
  assign read_core = is_core(read_register);

  // refused without the core
  always_comb begin
    write_malformed = 1'b0;
    if (write_register == REGISTER_NONE)
      write_malformed = 1'b1;
    if ((write_register == REGISTER_UPDATE) & (write_strobe != 4'hF))
      write_malformed = 1'b1;
    if ((write_register == REGISTER_WINDOW) & ((write_strobe != 4'hF) | (write_data[2:0] > 3'd4)))
      write_malformed = 1'b1;
  end

  assign write_to_core = write_core & !write_malformed & !core_rst;
  assign read_to_core = read_core & !core_rst;

  // serve one access, write first
  // Registers of this domain still answer while a core access is outstanding.
  assign write_pending = aw_held & w_held & !bvalid_q & !(core_busy & core_write);
  assign read_pending = ar_held & !rvalid_q & !(core_busy & !core_write);
  assign serve_write = write_pending & !(write_to_core & core_busy);
  assign serve_read = read_pending & !(read_to_core & core_busy) & !serve_write;
  assign serve_core = (serve_write & write_to_core) | (serve_read & read_to_core);

  // core completion
  // The completion is awaited through a core reset too, because an access that has taken its slots still finishes.
  assign core_done = core_busy & (aack_toggle == areq_toggle);
  assign core_error = aack.code != 3'd0;
  assign write_end = (serve_write & !write_to_core) | (core_done & core_write);
  assign read_end = (serve_read & !read_to_core) | (core_done & !core_write);
  assign update_end = core_done & core_write & (write_register == REGISTER_UPDATE);
  assign update_refused = serve_write & (write_register == REGISTER_UPDATE) & !write_malformed & core_rst;

  always_ff @(posedge aclk) begin
    if (arst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp_error <= 1'b0;
      rresp_error <= 1'b0;
      core_busy <= 1'b0;
      core_write <= 1'b0;
    end else begin
      awready_q <= !aw_held_next;
      wready_q <= !w_held_next;
      arready_q <= !ar_held_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;

      if (write_end) begin
        bvalid_q <= 1'b1;
        bresp_error <= serve_write ? (write_malformed | (write_core & core_rst)) : core_error;
      end else if (b_fire) begin
        bvalid_q <= 1'b0;
      end

      if (read_end) begin
        rvalid_q <= 1'b1;
        rresp_error <= serve_read ? ((read_register == REGISTER_NONE) | (read_core & core_rst)) : core_error;
      end else if (r_fire) begin
        rvalid_q <= 1'b0;
      end

      if (serve_core) begin
        core_busy <= 1'b1;
        core_write <= serve_write;
      end else if (core_done) begin
        core_busy <= 1'b0;
      end
    end
  end

  // A core reset leaves the request toggle alone, because the core end answers or copies it during that reset.
  always_ff @(posedge aclk) begin
    if (arst)
      areq_toggle <= 1'b0;
    else if (serve_core)
      areq_toggle <= !areq_toggle;
  end

  assign areq.write = core_write;
  assign areq.register_name = core_write ? write_register : read_register;
  assign areq.memory = core_write ? write_address[9:7] : read_address[9:7];
  assign areq.chunk = core_write ? write_address[6:2] : read_address[6:2];
  assign areq.wdata = write_data;
  assign areq.wstrb = write_strobe;
  assign areq.endpoint = endpoint;
  assign areq.result = result;

  // SCRATCH, ENDPOINT and RESULT bytes
  for (genvar b = 0; b < 4; b++) begin : g_byte
    lpm_clock_gate u_gate_scratch (
      .clk         (aclk),
      .enable      ((serve_write & (write_register == REGISTER_SCRATCH) & write_strobe[b]) | arst),
      .test_enable (scan_en),
      .gated_clk   (scratch_clk[b])
    );

    logic [7:0] scratch_byte;

    always_ff @(posedge scratch_clk[b]) begin
      if (arst)
        scratch_byte <= 8'd0;
      else
        scratch_byte <= write_data[8*b +: 8];
    end

    assign scratch[8*b +: 8] = scratch_byte;

    lpm_clock_gate u_gate_endpoint (
      .clk         (aclk),
      .enable      ((serve_write & (write_register == REGISTER_ENDPOINT) & write_strobe[b]) | arst),
      .test_enable (scan_en),
      .gated_clk   (endpoint_clk[b])
    );

    logic [7:0] endpoint_byte;

    always_ff @(posedge endpoint_clk[b]) begin
      if (arst)
        endpoint_byte <= 8'd0;
      else
        endpoint_byte <= write_data[8*b +: 8];
    end

    assign endpoint[8*b +: 8] = endpoint_byte;
  end

  for (genvar b = 0; b < 3; b++) begin : g_result_byte
    localparam int WIDTH = (b == 2) ? 2 : 8;

    lpm_clock_gate u_gate_result (
      .clk         (aclk),
      .enable      ((serve_write & (write_register == REGISTER_RESULT) & write_strobe[b]) | arst),
      .test_enable (scan_en),
      .gated_clk   (result_clk[b])
    );

    logic [WIDTH-1:0] result_byte;

    always_ff @(posedge result_clk[b]) begin
      if (arst)
        result_byte <= '0;
      else
        result_byte <= write_data[8*b +: WIDTH];
    end

    assign result[8*b +: WIDTH] = result_byte;
  end

  // update status
  lpm_clock_gate u_gate_status (
    .clk         (aclk),
    .enable      (update_end | update_refused | arst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (arst)
      status_code <= 3'd0;
    else if (update_end)
      status_code <= aack.code;
    else
      status_code <= CODE_CORE_RESET;
  end

  // read data
  always_comb begin
    case (read_register)
      REGISTER_ID: local_rdata = IDENTITY;
      REGISTER_SCRATCH: local_rdata = scratch;
      REGISTER_STATUS: local_rdata = {21'd0, status_code, 7'd0, core_rst};
      REGISTER_ENDPOINT: local_rdata = endpoint;
      REGISTER_RESULT: local_rdata = {14'd0, result};
      default: local_rdata = 32'd0;
    endcase
  end

  lpm_clock_gate u_gate_rdata (
    .clk         (aclk),
    .enable      (read_end | arst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (arst)
      s_axi_rdata <= 32'd0;
    else if (serve_read)
      s_axi_rdata <= local_rdata;
    else
      s_axi_rdata <= aack.rdata;
  end

endmodule
