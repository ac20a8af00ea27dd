`timescale 1ns / 1ps

module xcheck_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SCRATCH = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ENDPOINT = 12'h00c;
  localparam logic [11:0] RESULT_REG = 12'h010;
  localparam logic [11:0] UPDATE = 12'h014;
  localparam logic [11:0] WINDOW = 12'h018;
  localparam logic [11:0] ERRLOG = 12'h020;
  localparam logic [11:0] ERRCOUNT = 12'h024;
  localparam logic [11:0] UNMAPPED = 12'h3fc;

  localparam int MEM_ROOT = 0;
  localparam int MEM_LEAF = 3;
  localparam int MEM_RESULT = 4;

  localparam int AXI_WAIT = 200;
  localparam int REPORT_LIMIT = 5;

  // ports; a bus is unknown while its valid is low

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic key_valid = 1'b0;
  wire key_ready;
  logic [9:0] key_vrf = 'x;
  logic [31:0] key_addr = 'x;
  logic [7:0] key_tag = 'x;

  wire res_valid;
  wire [7:0] res_tag;
  wire [15:0] res_next_hop;
  wire res_drop;
  wire res_error;
  wire res_redirected;

  logic [11:0] s_axi_awaddr = 'x;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = 'x;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // An input named by +float=NAME is left unknown, to show that the
  // check sees what it lets through.
  string floating = "";
  wire key_valid_pin = floating == "key_valid" ? 1'bx : key_valid;
  wire s_axi_awvalid_pin = floating == "s_axi_awvalid" ? 1'bx : s_axi_awvalid;
  wire s_axi_arvalid_pin = floating == "s_axi_arvalid" ? 1'bx : s_axi_arvalid;
  wire rst_n_pin = floating == "rst_n" ? 1'bx : rst_n;

  lpm_slice dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .aclk(aclk),
    .aresetn(aresetn),
    .key_valid(key_valid_pin),
    .key_ready(key_ready),
    .key_vrf(key_vrf),
    .key_addr(key_addr),
    .key_tag(key_tag),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_next_hop(res_next_hop),
    .res_drop(res_drop),
    .res_error(res_error),
    .res_redirected(res_redirected),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid_pin),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid_pin),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  // aclk toggles with every rise of clk in functional mode (2.0 ns, in
  // phase); in shift both run at 10 ns
  bit shift = 1'b0;
  int clk_edges = 0;
  int shift_edges = 0;

  initial begin
    forever begin
      #(shift ? 5.0 : 0.5);
      clk = 1'b1;
      aclk = shift ? 1'b1 : !aclk;
      clk_edges++;
      if (shift)
        shift_edges++;
      #(shift ? 5.0 : 0.5);
      clk = 1'b0;
      if (shift)
        aclk = 1'b0;
    end
  end

  // unknown control outputs

  bit core_checked = 1'b0;
  bit axi_checked = 1'b0;
  int scan_flush = 0;
  int samples = 0;
  int unknown = 0;
  int reported [string];

  task automatic sample(input string name, input logic [7:0] value);
    samples++;
    if (!$isunknown(value))
      return;
    unknown++;
    if (!reported.exists(name))
      reported[name] = 0;
    reported[name]++;
    if (reported[name] <= REPORT_LIMIT)
      $error("xcheck: %s unknown at clk edge %0d", name, clk_edges);
  endtask

  always @(negedge clk) begin
    if (core_checked && !shift) begin
      sample("key_ready", key_ready);
      sample("res_valid", res_valid);
    end
    if (axi_checked && !shift) begin
      sample("s_axi_awready", s_axi_awready);
      sample("s_axi_wready", s_axi_wready);
      sample("s_axi_arready", s_axi_arready);
      sample("s_axi_bvalid", s_axi_bvalid);
      sample("s_axi_rvalid", s_axi_rvalid);
    end
    if (shift && shift_edges > scan_flush)
      sample("scan_out", scan_out);
  end

  // resets

  // A reset has acted once its pin has been low for three edges of its
  // clock: two for the synchronizer and one for the registers.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3)
      @(posedge clk);
    core_checked = 1'b1;
    repeat (cycles - 3)
      @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    @(posedge aclk);
    aresetn <= 1'b0;
    repeat (3)
      @(posedge aclk);
    axi_checked = 1'b1;
    repeat (cycles - 3)
      @(posedge aclk);
    aresetn <= 1'b1;
  endtask

  // AXI4-Lite master, one access at a time; an access that meets an AXI
  // reset is dropped by the target, so the master gives up on it

  bit axi_busy = 1'b0;
  int axi_done = 0;
  int axi_dropped = 0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;

    while (axi_busy)
      @(posedge aclk);
    axi_busy = 1'b1;
    @(posedge aclk);
    s_axi_awaddr <= addr;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_wvalid <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (s_axi_awready === 1'b1 && s_axi_awvalid) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= 'x;
      end
      if (s_axi_wready === 1'b1 && s_axi_wvalid) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= 'x;
        s_axi_wstrb <= 'x;
      end
      if (!aresetn || ++waited > AXI_WAIT) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        axi_dropped++;
        axi_busy = 1'b0;
        return;
      end
    end
    do begin
      @(posedge aclk);
      if (!aresetn || ++waited > AXI_WAIT) begin
        axi_dropped++;
        axi_busy = 1'b0;
        return;
      end
    end while (s_axi_bvalid !== 1'b1);
    axi_done++;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited = 0;

    data = 'x;
    while (axi_busy)
      @(posedge aclk);
    axi_busy = 1'b1;
    @(posedge aclk);
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge aclk);
      if (!aresetn || ++waited > AXI_WAIT) begin
        s_axi_arvalid <= 1'b0;
        axi_dropped++;
        axi_busy = 1'b0;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    s_axi_araddr <= 'x;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge aclk);
      if (!aresetn || ++waited > AXI_WAIT) begin
        axi_dropped++;
        axi_busy = 1'b0;
        return;
      end
    end
    data = s_axi_rdata;
    axi_done++;
    axi_busy = 1'b0;
  endtask

  // staging register of memory mem, chunk by chunk, then a window write
  task automatic window_write(input int mem, input int addr, input logic [511:0] word, input int chunks);
    for (int chunk = 0; chunk < chunks; chunk++)
      axi_write(12'h400 + 12'(mem * 'h80 + chunk * 4), word[32 * chunk +: 32]);
    axi_write(WINDOW, 32'(mem) | 32'h100 | (32'(addr) << 16));
  endtask

  // keys

  bit keys_on = 1'b0;
  int keys_accepted = 0;
  int results = 0;

  always @(posedge clk) begin
    if (key_valid && key_ready === 1'b1)
      keys_accepted++;
    if (res_valid === 1'b1 && !shift)
      results++;
    if (keys_on) begin
      key_valid <= 1'b1;
      key_vrf <= 10'($urandom_range(3));
      key_addr <= $urandom;
      key_tag <= 8'(keys_accepted);
    end else begin
      key_valid <= 1'b0;
      key_vrf <= 'x;
      key_addr <= 'x;
      key_tag <= 'x;
    end
  end

  task automatic keys(input int cycles);
    keys_on = 1'b1;
    repeat (cycles)
      @(posedge clk);
    keys_on = 1'b0;
  endtask

  // sequence

  initial begin
    logic [31:0] data;
    logic [511:0] word;
    logic [18:0] half;

    void'($value$plusargs("float=%s", floating));
    void'($value$plusargs("scan_flush=%d", scan_flush));
    if (floating != "" && floating != "key_valid" && floating != "s_axi_awvalid" &&
        floating != "s_axi_arvalid" && floating != "rst_n")
      $fatal(1, "xcheck: +float=%s names no input that the testbench can leave unknown", floating);
    if (floating != "")
      $display("xcheck: %s is left unknown", floating);

    // both resets from time zero, then idle
    fork
      core_reset(24);
      axi_reset(4);
    join
    repeat (300)
      @(posedge clk);

    // registers, a root row, leaf 0 and its results, one update
    axi_read(ID, data);
    $display("xcheck: ID reads %h", data);
    axi_write(SCRATCH, 32'h5a5a_0f0f);
    axi_read(SCRATCH, data);
    axi_read(STATUS, data);
    axi_read(UNMAPPED, data);

    // root row 0: entry 0 not valid, entries 1 to 3 the leaf 0
    word = '0;
    word[31:16] = 16'h6000;
    word[47:32] = 16'h6000;
    word[63:48] = 16'h6000;
    window_write(MEM_ROOT, 0, word, 2);

    word = '0;
    window_write(MEM_LEAF, 0, word, 16);

    half = {1'b0, 2'd1, 16'h00ab};
    word = '0;
    word[38:0] = {1'b0, half, half};
    for (int result_word = 0; result_word < 8; result_word++)
      window_write(MEM_RESULT, result_word, word, 2);

    axi_write(ENDPOINT, 32'h0a00_0000);
    axi_write(RESULT_REG, {14'd0, 2'd1, 16'h00cd});
    axi_write(UPDATE, 32'h0000_0000);
    axi_read(STATUS, data);
    $display("xcheck: STATUS reads %h after the update", data);
    axi_read(ERRCOUNT, data);
    $display("xcheck: ERRCOUNT reads %h", data);

    // lookups beside register reads
    fork
      keys(200);
      repeat (4)
        axi_read(ERRLOG, data);
    join
    repeat (30)
      @(posedge clk);

    // core reset alone, in traffic and with a core access open; a key is
    // offered in the first cycle after it
    fork
      keys(120);
      begin
        repeat (30)
          @(posedge clk);
        core_reset(6);
      end
      begin
        repeat (28)
          @(posedge clk);
        axi_write(WINDOW, 32'h0000_0000);
        axi_read(ERRCOUNT, data);
      end
    join
    repeat (30)
      @(posedge clk);

    // AXI reset alone, in traffic and with a read open; an access follows
    // at once
    fork
      keys(120);
      begin
        repeat (30)
          @(posedge clk);
        axi_reset(4);
        axi_read(SCRATCH, data);
      end
      begin
        repeat (26)
          @(posedge clk);
        axi_read(ERRCOUNT, data);
      end
    join
    repeat (200)
      @(posedge clk);

    // shift; scan_out is checked once the longest chain (+scan_flush)
    // holds only bits shifted in
    @(negedge aclk);
    @(negedge clk);
    scan_en = 1'b1;
    scan_mode = 1'b1;
    shift = 1'b1;
    repeat (scan_flush + 50) begin
      @(negedge clk);
      scan_in = 8'($urandom);
    end

    $display("xcheck: %0d clk edges, %0d keys, %0d results, %0d AXI accesses answered, %0d dropped",
             clk_edges, keys_accepted, results, axi_done, axi_dropped);
    foreach (reported[name])
      $display("xcheck: %s unknown in %0d samples", name, reported[name]);
    $display("xcheck: %0d samples, %0d unknown", samples, unknown);
    if (unknown > 0)
      $error("xcheck: control outputs unknown after reset");
    $finish;
  end

endmodule
