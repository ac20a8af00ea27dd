`timescale 1ns / 1ps

module lpm_slice_tb;

  import lpm_model_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SCRATCH = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ENDPOINT = 12'h00c;
  localparam logic [11:0] RESULT_REG = 12'h010;
  localparam logic [11:0] UPDATE = 12'h014;
  localparam logic [11:0] WINDOW = 12'h018;
  localparam logic [11:0] ERRLOG = 12'h020;
  localparam logic [11:0] ERRCOUNT = 12'h024;
  localparam logic [11:0] ERRCLEAR = 12'h028;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int OP_NONE = 0;
  localparam int OP_WINDOW_WRITE = 1;
  localparam int OP_WINDOW_READ = 2;
  localparam int OP_UPDATE = 3;

  // ports

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  logic key_valid;
  wire key_ready;
  logic [9:0] key_vrf;
  logic [31:0] key_addr;
  logic [7:0] key_tag;

  wire res_valid;
  wire [7:0] res_tag;
  wire [15:0] res_next_hop;
  wire res_drop;
  wire res_error;
  wire res_redirected;

  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Key and AXI inputs reach the design a quarter period after the edge at which the bench sets them. A netlist
  // whose clock passes through more assignments than the bench's would otherwise sample the new value at that edge.
  localparam realtime INPUT_DELAY = 0.25;

  wire pin_key_valid;
  wire [9:0] pin_key_vrf;
  wire [31:0] pin_key_addr;
  wire [7:0] pin_key_tag;
  wire [11:0] pin_awaddr;
  wire pin_awvalid;
  wire [31:0] pin_wdata;
  wire [3:0] pin_wstrb;
  wire pin_wvalid;
  wire pin_bready;
  wire [11:0] pin_araddr;
  wire pin_arvalid;
  wire pin_rready;

  assign #(INPUT_DELAY) pin_key_valid = key_valid;
  assign #(INPUT_DELAY) pin_key_vrf = key_vrf;
  assign #(INPUT_DELAY) pin_key_addr = key_addr;
  assign #(INPUT_DELAY) pin_key_tag = key_tag;
  assign #(INPUT_DELAY) pin_awaddr = s_axi_awaddr;
  assign #(INPUT_DELAY) pin_awvalid = s_axi_awvalid;
  assign #(INPUT_DELAY) pin_wdata = s_axi_wdata;
  assign #(INPUT_DELAY) pin_wstrb = s_axi_wstrb;
  assign #(INPUT_DELAY) pin_wvalid = s_axi_wvalid;
  assign #(INPUT_DELAY) pin_bready = s_axi_bready;
  assign #(INPUT_DELAY) pin_araddr = s_axi_araddr;
  assign #(INPUT_DELAY) pin_arvalid = s_axi_arvalid;
  assign #(INPUT_DELAY) pin_rready = s_axi_rready;

  lpm_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .key_valid(pin_key_valid),
    .key_ready(key_ready),
    .key_vrf(pin_key_vrf),
    .key_addr(pin_key_addr),
    .key_tag(pin_key_tag),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_next_hop(res_next_hop),
    .res_drop(res_drop),
    .res_error(res_error),
    .res_redirected(res_redirected),
    .s_axi_awaddr(pin_awaddr),
    .s_axi_awvalid(pin_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(pin_wdata),
    .s_axi_wstrb(pin_wstrb),
    .s_axi_wvalid(pin_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(pin_bready),
    .s_axi_araddr(pin_araddr),
    .s_axi_arvalid(pin_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(pin_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lpm_model model;
  string test_name;
  int errors;
  int max_edges;

  function automatic void fail(string message);
    errors++;
    if (errors <= 200)
      $display("ERROR at edge %0d: %s", s_edge, message);
  endfunction

  // clocks

  real period_ns;
  realtime aclk_rise_time;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    aclk = 1'b0;
    aclk_rise_time = -1.0;
    forever begin
      #(period_ns / 2.0);
      if (!aclk)
        aclk_rise_time = $realtime;
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // sampled port values: taken at the falling edge of clk, so they hold what the next rising edge samples

  int s_edge;
  logic s_key_ready;
  logic s_res_valid;
  logic [7:0] s_res_tag;
  logic [15:0] s_res_next_hop;
  logic s_res_drop;
  logic s_res_error;
  logic s_res_redirected;
  logic s_awready;
  logic s_wready;
  logic [1:0] s_bresp;
  logic s_bvalid;
  logic s_arready;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;
  logic s_rvalid;
  logic s_rst_n;
  logic s_aresetn;

  // reset bookkeeping in clk edge numbers
  int core_low_edge;
  int core_high_edge;
  bit core_in_reset;
  int axi_low_edge;
  int axi_high_edge;
  bit axi_in_reset;
  bit checks_core;
  bit checks_axi;

  // a core reset acts on the core registers once per assertion
  int acted_low_edge;
  int act_edge;
  int reset_acts;
  logic [31:0] reset_log_word;
  logic [31:0] reset_log_mask;
  int reset_log_count;

  int writes_open;
  int reads_open;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  bit held_b;
  bit held_r;

  initial begin
    s_edge = 0;
    errors = 0;
    core_low_edge = -100;
    core_high_edge = -100;
    core_in_reset = 1'b1;
    axi_low_edge = -100;
    axi_high_edge = -100;
    axi_in_reset = 1'b1;
    checks_core = 1'b0;
    checks_axi = 1'b0;
    acted_low_edge = -100;
    act_edge = -100;
    reset_acts = 0;
    writes_open = 0;
    reads_open = 0;
    held_b = 1'b0;
    held_r = 1'b0;
  end

  function automatic bit axi_outputs_forced_low(int edge_number);
    if (axi_low_edge < 0)
      return 1'b0;
    if (edge_number < axi_low_edge + 3)
      return 1'b0;
    return axi_in_reset || edge_number <= axi_high_edge + 4;
  endfunction

  bit verbose;

  always @(negedge clk) begin
    s_edge = s_edge + 1;
    if (verbose && ((core_low_edge >= 0 && s_edge - core_low_edge < 5) || (core_high_edge >= 0 && s_edge - core_high_edge < 6)
                    || (axi_low_edge >= 0 && s_edge - axi_low_edge < 7) || (axi_high_edge >= 0 && s_edge - axi_high_edge < 8)))
      $display("edge %0d: rst_n %b key_ready %b res_valid %b aresetn %b awready %b wready %b arready %b bvalid %b rvalid %b",
               s_edge, rst_n, key_ready, res_valid, aresetn, s_axi_awready, s_axi_wready, s_axi_arready,
               s_axi_bvalid, s_axi_rvalid);
    s_key_ready = key_ready;
    s_res_valid = res_valid;
    s_res_tag = res_tag;
    s_res_next_hop = res_next_hop;
    s_res_drop = res_drop;
    s_res_error = res_error;
    s_res_redirected = res_redirected;
    s_awready = s_axi_awready;
    s_wready = s_axi_wready;
    s_bresp = s_axi_bresp;
    s_bvalid = s_axi_bvalid;
    s_arready = s_axi_arready;
    s_rdata = s_axi_rdata;
    s_rresp = s_axi_rresp;
    s_rvalid = s_axi_rvalid;
    s_rst_n = rst_n;
    s_aresetn = aresetn;

    // reset edges, settled before the rising edge so that every process sees them alike
    if (s_rst_n === 1'b0 && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_low_edge = s_edge;
      if (verbose)
        $display("rst_n first sampled low at edge %0d", s_edge);
    end else if (s_rst_n === 1'b1 && core_in_reset) begin
      core_in_reset = 1'b0;
      core_high_edge = s_edge;
      if (core_low_edge < 0)
        core_low_edge = 0;
      if (verbose)
        $display("rst_n first sampled high at edge %0d", s_edge);
    end
    if (!aclk) begin
      if (s_aresetn === 1'b0 && !axi_in_reset) begin
        axi_in_reset = 1'b1;
        axi_low_edge = s_edge;
        if (op_open)
          op.orphan = 1'b1;
        if (verbose)
          $display("aresetn first sampled low at edge %0d", s_edge);
      end else if (s_aresetn === 1'b1 && axi_in_reset) begin
        axi_in_reset = 1'b0;
        axi_high_edge = s_edge;
        if (axi_low_edge < 0)
          axi_low_edge = 0;
        checks_axi = 1'b1;
        if (verbose)
          $display("aresetn first sampled high at edge %0d", s_edge);
      end
    end

    // target outputs while the AXI domain is in reset
    if (checks_axi && axi_outputs_forced_low(s_edge))
      if (s_awready || s_wready || s_arready || s_bvalid || s_rvalid)
        fail("AXI target ready or valid high while its domain is in reset");

    // responses only for accepted requests, held until taken
    if (checks_axi && !axi_outputs_forced_low(s_edge)) begin
      if (s_bvalid !== 1'b0 && writes_open == 0)
        fail("write response with no write outstanding");
      if (s_rvalid !== 1'b0 && reads_open == 0)
        fail("read data with no read outstanding");
      if (held_b && (s_bvalid !== 1'b1 || s_bresp !== held_bresp))
        fail("write response changed before it was taken");
      if (held_r && (s_rvalid !== 1'b1 || s_rresp !== held_rresp || s_rdata !== held_rdata))
        fail("read data changed before it was taken");
    end
  end

  // key source

  typedef struct {
    logic [9:0] vrf;
    logic [31:0] addr;
  } key_t;

  key_t key_queue[$];
  bit key_stream;
  int key_idle_percent;
  bit keys_enabled;
  logic [9:0] vrf_pool[$];
  logic [31:0] addr_pool[$];
  logic [7:0] next_tag;
  bit tag_busy[256];

  function automatic key_t random_key();
    key_t k;
    k.vrf = vrf_pool[$urandom_range(vrf_pool.size() - 1)];
    case ($urandom_range(3))
      0: k.addr = $urandom;
      default: begin
        k.addr = addr_pool[$urandom_range(addr_pool.size() - 1)];
        case ($urandom_range(5))
          0: k.addr = k.addr - 1;
          1: k.addr = k.addr + 1;
          2: k.addr = k.addr ^ (32'h1 << $urandom_range(31));
          3: k.addr = k.addr ^ ($urandom >> $urandom_range(31));
          default: ;
        endcase
      end
    endcase
    return k;
  endfunction

  // scoreboard

  typedef struct {
    logic [7:0] tag;
    logic [9:0] vrf;
    logic [31:0] addr;
    int accepted;
    int due;
    bit leak;
    pass_t first;
    outcome_t expected;
  } flight_t;

  flight_t flight[$];
  int accepted_count;
  int result_count;
  int redirect_count;
  int discarded_count;
  int latency_max;
  int redirect_latency_max;
  int kind_seen[8];

  // measured window
  bit window_on;
  int window_cycles;
  int window_keys;
  int window_redirects;
  int window_maintenance;
  int lost_slots;
  realtime window_start_ns;
  realtime window_end_ns;

  // maintenance operation in flight, for slot accounting
  typedef struct {
    int kind;
    int mem;
    int addr;
    bit inject;
    int leaf;
    update_t plan;
    int slots;
    int last_read;
    bit writes_skipped;
    bit orphan;
    bit aborted;
    bit applied;
    bit remove;
    logic [31:0] endpoint;
    int first_slot;
    int reset_state;
    int act_slots;
    int act_edge;
    int aw_edge;
    int open_edge;
    int due;
    word_t old_value[9];
    word_t old_known[9];
    logic [3:0] old_bad[9];
    bit old_held[9];
  } op_t;

  op_t op;
  bit op_open;
  int op_count;
  bit op_refused;

  // what a core reset leaves of the operation that it meets
  localparam int RESET_NONE = 0;
  localparam int RESET_FINISH = 1;
  localparam int RESET_ABANDON = 2;
  localparam int RESET_PENDING = 3;

  initial begin
    op_open = 1'b0;
    op_count = 0;
    key_stream = 1'b0;
    key_idle_percent = 0;
    keys_enabled = 1'b1;
    next_tag = 8'd0;
    accepted_count = 0;
    result_count = 0;
    redirect_count = 0;
    discarded_count = 0;
    latency_max = 0;
    redirect_latency_max = 0;
    window_on = 1'b0;
    window_cycles = 0;
    window_keys = 0;
    window_redirects = 0;
    window_maintenance = 0;
    lost_slots = 0;
    foreach (tag_busy[i])
      tag_busy[i] = 1'b0;
    foreach (kind_seen[i])
      kind_seen[i] = 0;
  end

  // edges from a reset pin to the core registers, none in scan mode
  int reset_delay;

  initial
    reset_delay = 2;

  function automatic bit core_forced_low(int edge_number);
    if (core_low_edge < 0 || edge_number < core_low_edge + reset_delay)
      return 1'b0;
    return core_in_reset || edge_number <= core_high_edge + reset_delay;
  endfunction

  function automatic void lost_slot(string why);
    fail($sformatf("key_ready low with no redirect or maintenance slot due (%s)", why));
    if (window_on && key_valid)
      lost_slots++;
  endfunction

  function automatic int op_words(int leaf, int index);
    return index == 0 ? leaf : 8 * leaf + index - 1;
  endfunction

  function automatic int op_mem(int index);
    return index == 0 ? LEAF : RESULT;
  endfunction

  bit idle_watch;
  int idle_watch_start;

  initial
    idle_watch = 1'b0;

  function automatic void maintenance_slot();
    int edge_number = s_edge;
    if (idle_watch) begin
      fail($sformatf("maintenance slot %0d cycles after the AXI reset, with no core access issued since",
                     edge_number - idle_watch_start));
      return;
    end
    if (!op_open || op.kind == OP_NONE) begin
      lost_slot("no maintenance operation outstanding");
      return;
    end
    if (op.aborted) begin
      lost_slot("operation abandoned by a core reset");
      return;
    end
    op.slots++;
    if (op.slots == 1)
      op.first_slot = edge_number;
    if (window_on)
      window_maintenance++;
    case (op.kind)
      OP_WINDOW_WRITE: begin
        if (op.slots > 1) begin
          lost_slot("second slot for one window write");
          return;
        end
        op.old_held[0] = model.holds(op.mem, op.addr);
        op.old_value[0] = model.get(op.mem, op.addr);
        op.old_known[0] = model.get_known(op.mem, op.addr);
        op.old_bad[0] = model.get_bad(op.mem, op.addr);
        model.window_write(op.mem, op.addr, op.inject);
        op.applied = 1'b1;
      end
      OP_WINDOW_READ: begin
        if (op.slots > 1) begin
          lost_slot("second slot for one window read");
          return;
        end
        model.window_read(op.mem, op.addr);
        op.applied = 1'b1;
      end
      OP_UPDATE: begin
        if (op.slots <= 4) begin
          if (op.slots == 4)
            op.last_read = edge_number;
        end else if (op.slots <= 8) begin
          if (op.writes_skipped || edge_number != op.last_read + op.slots + 1) begin
            lost_slot($sformatf("update slot %0d at %0d cycles after the last read slot",
                                op.slots, edge_number - op.last_read));
            return;
          end
          if (op.slots == 5 && op.plan.codes[0]) begin
            for (int i = 0; i < 9; i++) begin
              op.old_held[i] = model.holds(op_mem(i), op_words(op.leaf, i));
              op.old_value[i] = model.get(op_mem(i), op_words(op.leaf, i));
              op.old_known[i] = model.get_known(op_mem(i), op_words(op.leaf, i));
              op.old_bad[i] = model.get_bad(op_mem(i), op_words(op.leaf, i));
            end
            model.apply_update(op.leaf, op.plan);
            op.applied = 1'b1;
          end
        end else
          lost_slot("more than eight slots for one update");
      end
      default: lost_slot("operation takes no slot");
    endcase
  endfunction

  // a cycle in which the root slot is not a maintenance slot
  function automatic void non_maintenance_cycle(bit key_slot);
    int edge_number = s_edge;
    if (!op_open || op.kind != OP_UPDATE || op.aborted)
      return;
    if (key_slot && op.slots >= 1 && op.slots <= 3)
      fail("key slot inside the read window of an update");
    if (op.slots >= 4 && op.slots < 8 && !op.writes_skipped) begin
      if (edge_number == op.last_read + 6 && op.slots == 4 && !op.plan.codes[0])
        op.writes_skipped = 1'b1;
      else if (edge_number >= op.last_read + 6 && edge_number <= op.last_read + 9)
        fail($sformatf("update write slot missing at %0d cycles after the last read slot",
                       edge_number - op.last_read));
    end
  endfunction

  function automatic void slot_check();
    bit redirect = 1'b0;
    for (int i = 0; i < flight.size(); i++)
      if (flight[i].leak && flight[i].accepted + 9 == s_edge) begin
        redirect = 1'b1;
        flight[i].expected = model.second_pass(flight[i].first, flight[i].addr);
        if (flight[i].expected.unknown)
          fail($sformatf("bench: second pass of tag %0d reads a word the bench never wrote", flight[i].tag));
      end
    if (window_on)
      window_cycles++;
    if (core_forced_low(s_edge)) begin
      if (s_key_ready !== 1'b0)
        fail("key_ready high while the core is in reset");
      return;
    end
    if (redirect) begin
      redirect_count++;
      if (window_on)
        window_redirects++;
      if (s_key_ready !== 1'b0)
        fail("key_ready high in the slot of a redirect");
      non_maintenance_cycle(1'b0);
      return;
    end
    if (s_key_ready === 1'b0)
      maintenance_slot();
    else if (s_key_ready === 1'b1)
      non_maintenance_cycle(1'b1);
    else
      fail("key_ready unknown");
  endfunction

  function automatic void accept_check();
    flight_t f;
    if (!(key_valid && s_key_ready === 1'b1))
      return;
    f.tag = key_tag;
    f.vrf = key_vrf;
    f.addr = key_addr;
    f.accepted = s_edge;
    f.first = model.first_pass(key_vrf, key_addr);
    f.leak = f.first.leak;
    f.expected = model.final_outcome(f.first, 1'b0);
    f.due = s_edge + (f.leak ? 19 : 10);
    if (f.first.unknown)
      fail($sformatf("bench: key vrf %0d addr %h reads a word the bench never wrote", key_vrf, key_addr));
    kind_seen[f.first.error ? 4 : (f.first.leak ? 2 : f.first.kind)]++;
    flight.push_back(f);
    accepted_count++;
    if (window_on)
      window_keys++;
  endfunction

  function automatic void result_check();
    int found = -1;
    for (int i = flight.size() - 1; i >= 0; i--)
      if (flight[i].due < s_edge) begin
        fail($sformatf("no result for tag %0d accepted at edge %0d (due at %0d)",
                       flight[i].tag, flight[i].accepted, flight[i].due));
        tag_busy[flight[i].tag] = 1'b0;
        flight.delete(i);
      end
    if (s_res_valid === 1'b0)
      return;
    if (s_res_valid !== 1'b1) begin
      fail("res_valid unknown");
      return;
    end
    for (int i = 0; i < flight.size(); i++)
      if (flight[i].tag == s_res_tag && found < 0)
        found = i;
    if (found < 0) begin
      fail($sformatf("result for tag %0d with no key outstanding", s_res_tag));
      return;
    end
    begin
      flight_t f = flight[found];
      outcome_t e = f.expected;
      int latency = s_edge - f.accepted;
      if (s_edge != f.due)
        fail($sformatf("tag %0d accepted at edge %0d: result after %0d cycles, expected %0d",
                       f.tag, f.accepted, latency, f.due - f.accepted));
      if (s_res_drop !== e.drop || s_res_error !== e.error || s_res_redirected !== e.redirected
          || s_res_next_hop !== (e.drop ? 16'h0 : e.next_hop))
        fail($sformatf("tag %0d vrf %0d addr %h: seen drop %b error %b redirected %b hop %h, expected %b %b %b %h",
                       f.tag, f.vrf, f.addr, s_res_drop, s_res_error, s_res_redirected, s_res_next_hop,
                       e.drop, e.error, e.redirected, e.drop ? 16'h0 : e.next_hop));
      if (f.leak)
        redirect_latency_max = latency > redirect_latency_max ? latency : redirect_latency_max;
      else
        latency_max = latency > latency_max ? latency : latency_max;
      if (e.error)
        model.log_event(e.error_mem, e.error_addr);
      tag_busy[f.tag] = 1'b0;
      flight.delete(found);
      result_count++;
    end
  endfunction

  function automatic void track_core_reset();
    if (core_low_edge >= 0 && s_edge == core_low_edge + reset_delay && acted_low_edge != core_low_edge) begin
      acted_low_edge = core_low_edge;
      act_edge = s_edge;
      reset_acts++;
      reset_log_word = model.errlog_word();
      reset_log_mask = model.errlog_mask();
      reset_log_count = model.log_count;
      model.clear_log();
      if (op_open && op.kind != OP_NONE)
        decide_op();
    end
    if (core_low_edge >= 0 && s_edge == core_low_edge + reset_delay)
      for (int i = flight.size() - 1; i >= 0; i--)
        if (flight[i].due > s_edge) begin
          discarded_count++;
          tag_busy[flight[i].tag] = 1'b0;
          flight.delete(i);
        end
    if (core_high_edge >= 0 && s_edge == core_high_edge)
      checks_core = 1'b1;
  endfunction

  function automatic void track_axi_reset();
    if (aclk_rise_time != $realtime)
      return;
    if (axi_low_edge >= 0 && s_edge == axi_low_edge + 4) begin
      writes_open = 0;
      reads_open = 0;
      held_b = 1'b0;
      held_r = 1'b0;
    end
  endfunction

  function automatic void drive_key();
    key_t k;
    bit taken = key_valid && s_key_ready === 1'b1;
    if (key_valid && !taken)
      return;
    if (keys_enabled && key_queue.size() > 0)
      k = key_queue.pop_front();
    else if (keys_enabled && key_stream && $urandom_range(99) >= key_idle_percent)
      k = random_key();
    else begin
      key_valid <= 1'b0;
      key_vrf <= 10'($urandom);
      key_addr <= $urandom;
      return;
    end
    while (tag_busy[next_tag])
      next_tag++;
    tag_busy[next_tag] = 1'b1;
    key_valid <= 1'b1;
    key_vrf <= k.vrf;
    key_addr <= k.addr;
    key_tag <= next_tag;
    next_tag++;
  endfunction

  always @(posedge clk) begin
    track_core_reset();
    track_axi_reset();
    if (checks_core) begin
      slot_check();
      accept_check();
      result_check();
    end else if (key_valid && s_key_ready === 1'b1)
      tag_busy[key_tag] = 1'b0;
    drive_key();
    if (s_edge > max_edges) begin
      $display("ERROR: watchdog expired at edge %0d in test %s", s_edge, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AXI4-Lite master

  int b_delay;
  int r_delay;
  int w_skew;
  bit axi_abort;
  int last_aw_edge;
  int last_ar_edge;
  int last_b_edge;
  int last_r_edge;

  initial begin
    last_aw_edge = 0;
    last_ar_edge = 0;
    last_b_edge = 0;
    last_r_edge = 0;
    b_delay = 0;
    r_delay = 0;
    w_skew = 0;
    axi_abort = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  task automatic aclk_align();
    if (aclk_rise_time != $realtime)
      @(posedge aclk);
  endtask

  bit write_busy;
  bit read_busy;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit done);
    while (write_busy)
      @(posedge aclk);
    write_busy = 1'b1;
    axi_write_body(addr, data, strobe, resp, done);
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    while (read_busy)
      @(posedge aclk);
    read_busy = 1'b1;
    axi_read_body(addr, data, resp, done);
    read_busy = 1'b0;
  endtask

  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] resp, output bit done);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int cycles = 0;
    int waited = 0;
    done = 1'b0;
    resp = 2'bxx;
    aclk_align();
    if (axi_abort)
      return;
    if (w_skew >= 0) begin
      s_axi_awaddr <= addr;
      s_axi_awvalid <= 1'b1;
    end
    if (w_skew <= 0) begin
      s_axi_wdata <= data;
      s_axi_wstrb <= strobe;
      s_axi_wvalid <= 1'b1;
    end
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      cycles++;
      if (axi_abort) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
      if (cycles > 4000) begin
        fail($sformatf("write to %h not accepted", addr));
        return;
      end
      if (s_axi_awvalid && s_awready === 1'b1) begin
        address_done = 1'b1;
        last_aw_edge = s_edge;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (!address_done && !s_axi_awvalid && cycles >= w_skew) begin
        s_axi_awaddr <= addr;
        s_axi_awvalid <= 1'b1;
      end
      if (!data_done && !s_axi_wvalid && cycles >= -w_skew) begin
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
        s_axi_wvalid <= 1'b1;
      end
    end
    writes_open++;
    s_axi_bready <= (b_delay == 0);
    cycles = 0;
    forever begin
      @(posedge aclk);
      cycles++;
      if (axi_abort) begin
        s_axi_bready <= 1'b0;
        return;
      end
      if (cycles > 4000) begin
        fail($sformatf("no write response from %h", addr));
        return;
      end
      if (s_axi_bready && s_bvalid === 1'b1) begin
        resp = s_bresp;
        s_axi_bready <= 1'b0;
        writes_open--;
        held_b = 1'b0;
        last_b_edge = s_edge;
        done = 1'b1;
        return;
      end
      if (s_bvalid === 1'b1) begin
        held_b = 1'b1;
        held_bresp = s_bresp;
        waited++;
        if (waited >= b_delay)
          s_axi_bready <= 1'b1;
      end
    end
  endtask

  task automatic axi_read_body(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output bit done);
    int cycles = 0;
    int waited = 0;
    done = 1'b0;
    data = 'x;
    resp = 2'bxx;
    aclk_align();
    if (axi_abort)
      return;
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    forever begin
      @(posedge aclk);
      cycles++;
      if (axi_abort) begin
        s_axi_arvalid <= 1'b0;
        return;
      end
      if (cycles > 4000) begin
        fail($sformatf("read of %h not accepted", addr));
        return;
      end
      if (s_arready === 1'b1) begin
        last_ar_edge = s_edge;
        s_axi_arvalid <= 1'b0;
        break;
      end
    end
    reads_open++;
    s_axi_rready <= (r_delay == 0);
    cycles = 0;
    forever begin
      @(posedge aclk);
      cycles++;
      if (axi_abort) begin
        s_axi_rready <= 1'b0;
        return;
      end
      if (cycles > 4000) begin
        fail($sformatf("no read data from %h", addr));
        return;
      end
      if (s_axi_rready && s_rvalid === 1'b1) begin
        data = s_rdata;
        resp = s_rresp;
        s_axi_rready <= 1'b0;
        reads_open--;
        held_r = 1'b0;
        last_r_edge = s_edge;
        done = 1'b1;
        return;
      end
      if (s_rvalid === 1'b1) begin
        held_r = 1'b1;
        held_rdata = s_rdata;
        held_rresp = s_rresp;
        waited++;
        if (waited >= r_delay)
          s_axi_rready <= 1'b1;
      end
    end
  endtask

  // register expectations

  logic [31:0] scratch_value;
  logic [31:0] endpoint_value;
  logic [31:0] result_value;
  int status_code;
  int core_requests;

  initial begin
    scratch_value = '0;
    endpoint_value = '0;
    result_value = '0;
    status_code = 0;
    core_requests = 0;
  end

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        old_value[8 * b +: 8] = data[8 * b +: 8];
    return old_value;
  endfunction

  function automatic bit core_down();
    return core_in_reset || s_edge < core_high_edge;
  endfunction

  function automatic bit stage_address(logic [11:0] addr, output int mem, output int chunk);
    mem = (int'(addr) - 'h400) >> 7;
    chunk = (int'(addr) >> 2) & 31;
    return addr >= 12'h400 && mem <= 4 && chunk < chunk_count(mem);
  endfunction

  function automatic void open_op(int kind, int mem, int addr, bit inject, int leaf);
    if (op_open && !op.orphan)
      fail("bench: two maintenance operations at once");
    op_count++;
    op.plan = empty_update();
    op.slots = 0;
    op.last_read = 0;
    op.writes_skipped = 1'b0;
    op.orphan = 1'b0;
    op.aborted = 1'b0;
    op.applied = 1'b0;
    op.remove = 1'b0;
    op.endpoint = '0;
    op.first_slot = 0;
    op.reset_state = RESET_NONE;
    op.act_slots = 0;
    op.act_edge = 0;
    op.aw_edge = 0;
    op.open_edge = s_edge;
    op.due = -1;
    op.kind = kind;
    op.mem = mem;
    op.addr = addr;
    op.inject = inject;
    op.leaf = leaf;
    op_open = 1'b1;
  endfunction

  // the words of an abandoned update, back to what they held before its first write slot
  function automatic void restore_op_words();
    for (int i = 0; i < 9; i++)
      if (op.old_held[i])
        model.put(op_mem(i), op_words(op.leaf, i), op.old_value[i], op.old_known[i], op.old_bad[i]);
      else
        model.forget(op_mem(i), op_words(op.leaf, i));
  endfunction

  // request servers: one process per channel pair, so the channel code exists once

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    bit raw;
    int ticket;
  } request_t;

  request_t write_requests[$];
  request_t read_requests[$];
  int write_tickets;
  int read_tickets;
  int writes_served;
  int reads_served;
  logic [31:0] read_results[int];
  event write_posted;
  event read_posted;
  event write_served;
  event read_served;

  initial begin
    write_tickets = 0;
    read_tickets = 0;
    writes_served = 0;
    reads_served = 0;
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    request_t r;
    r.addr = addr;
    r.data = data;
    r.strobe = strobe;
    r.raw = 1'b0;
    r.ticket = ++write_tickets;
    write_requests.push_back(r);
    ->write_posted;
    while (writes_served < r.ticket)
      @(write_served);
  endtask

  task automatic post_read(input logic [11:0] addr, input bit raw, output logic [31:0] data);
    request_t r;
    r.addr = addr;
    r.data = '0;
    r.strobe = '0;
    r.raw = raw;
    r.ticket = ++read_tickets;
    read_requests.push_back(r);
    ->read_posted;
    while (reads_served < r.ticket)
      @(read_served);
    data = read_results[r.ticket];
    read_results.delete(r.ticket);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    post_read(addr, 1'b0, data);
  endtask

  // the value only, with no check
  task automatic peek(input logic [11:0] addr, output logic [31:0] data);
    post_read(addr, 1'b1, data);
  endtask

  task automatic read_status_code(output int code);
    logic [31:0] data;
    peek(STATUS, data);
    code = data[10:8];
  endtask

  initial begin
    request_t r;
    forever begin
      while (write_requests.size() == 0)
        @(write_posted);
      r = write_requests.pop_front();
      serve_write(r.addr, r.data, r.strobe);
      writes_served = r.ticket;
      ->write_served;
    end
  end

  initial begin
    request_t r;
    logic [31:0] data;
    forever begin
      while (read_requests.size() == 0)
        @(read_posted);
      r = read_requests.pop_front();
      serve_read(r.addr, r.raw, data);
      read_results[r.ticket] = data;
      reads_served = r.ticket;
      ->read_served;
    end
  end

  // a ?: of string literals prints padded to the longest one
  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic string response_name(logic [1:0] resp);
    if (resp === OKAY)
      return "OKAY";
    if (resp === SLVERR)
      return "SLVERR";
    return $sformatf("%b", resp);
  endfunction

  function automatic string op_name();
    case (op.kind)
      OP_UPDATE: return $sformatf("%s %h on leaf %0d", pick(op.remove, "DELETE", "INSERT"), op.endpoint, op.leaf);
      OP_WINDOW_WRITE: return $sformatf("window write of memory %0d word %0d", op.mem, op.addr);
      OP_WINDOW_READ: return $sformatf("window read of memory %0d word %0d", op.mem, op.addr);
      default: return "access";
    endcase
  endfunction

  // smallest delay from the address handshake to the first slot, seen with no reset
  int slot_delay[4];

  initial
    foreach (slot_delay[i])
      slot_delay[i] = -1;

  // An update finishes when its last write slot ends at the edge at which
  // the reset acts or earlier, and is abandoned otherwise. A window access
  // finishes when its slot ends at that edge or earlier. key_ready is low for
  // the reset in the cycle that ends at that edge, so a slot there is placed
  // from the update's last read slot, or from the first slot's delay after
  // the address handshake. Any other access has not reached the slots yet
  // and is decided by what follows.
  function automatic void decide_op();
    op.act_edge = s_edge;
    if (op.slots == 0 && !op.orphan && last_aw_edge > op.open_edge && slot_delay[op.kind] >= 0)
      op.due = last_aw_edge + slot_delay[op.kind];
    if (op.due >= 0 && op.due < s_edge && op.slots == 0)
      fail($sformatf("bench: first slot of the %s was due at edge %0d and was not seen by edge %0d, when the core reset acted",
                     op_name(), op.due, s_edge));

    if (op.kind == OP_UPDATE && op.slots >= 4 && op.last_read + 9 <= s_edge) begin
      op.reset_state = RESET_FINISH;
      if (op.slots == 7 && op.last_read + 9 == s_edge)
        maintenance_slot();
    end else if (op.kind == OP_UPDATE && (op.slots > 0 || op.due == s_edge)) begin
      op.reset_state = RESET_ABANDON;
      op.aborted = 1'b1;
      if (op.applied)
        restore_op_words();
      op.applied = 1'b0;
    end else if (op.kind != OP_UPDATE && op.slots > 0)
      op.reset_state = RESET_FINISH;
    else if (op.kind != OP_UPDATE && op.due == s_edge) begin
      op.reset_state = RESET_FINISH;
      maintenance_slot();
    end else
      op.reset_state = RESET_PENDING;
    op.act_slots = op.slots;
  endfunction

  function automatic string reset_note();
    string note;
    if (op.reset_state == RESET_NONE)
      return " (posted while the core was in reset)";
    note = $sformatf(" (core reset acted at edge %0d with %0d slots taken", op.act_edge, op.act_slots);
    if (op.kind == OP_UPDATE && op.act_slots >= 4)
      note = {note, $sformatf(", last write slot ends at edge %0d", op.last_read + 9)};
    if (op.kind != OP_UPDATE && op.act_slots > 0)
      note = {note, $sformatf(", its slot ends at edge %0d", op.first_slot)};
    if (op.act_slots == 0 && op.due >= 0)
      note = {note, $sformatf(", first slot due to end at edge %0d", op.due)};
    else if (op.act_slots == 0 && slot_delay[op.kind] >= 0)
      note = {note, $sformatf(", first slot due to end at edge %0d", op.aw_edge + slot_delay[op.kind])};
    return {note, ")"};
  endfunction

  function automatic void long_reset_check(string access, int accept_edge, int answer_edge);
    if (accept_edge < act_edge && act_edge > core_low_edge && core_high_edge > core_low_edge
        && core_high_edge - core_low_edge >= 20 && answer_edge >= core_high_edge)
      fail($sformatf("%s accepted at edge %0d, before the core reset acted at %0d, was answered at %0d, after the release at %0d",
                     access, accept_edge, act_edge, answer_edge, core_high_edge));
  endfunction

  // An access that is accepted after the reset acted and answered before
  // its release has reached the core in reset, so it is refused. Otherwise
  // the bench cannot tell whether the core held it when the reset acted,
  // and only checks that its effect agrees with the response.
  function automatic bit refused_in_reset(int accept_edge, int answer_edge);
    return accept_edge >= act_edge && (core_in_reset || answer_edge <= core_high_edge);
  endfunction

  task automatic serve_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] resp;
    logic [1:0] expect_resp = OKAY;
    bit done;
    bit down = core_down();
    int acts = reset_acts;
    bit core = 1'b0;
    bit touched;
    bit refused = 1'b0;
    bit free = 1'b0;
    int mem;
    int chunk;
    int kind = OP_NONE;
    logic [11:0] offset = {addr[11:2], 2'b00};

    if (offset == UPDATE) begin
      if (strobe != 4'hf)
        expect_resp = SLVERR;
      else begin
        open_op(OP_UPDATE, LEAF, 0, 1'b0, data[8:0]);
        op.remove = data[16];
        op.endpoint = endpoint_value;
        op.plan = model.plan_update(data[8:0], data[16], endpoint_value, result_value[17:0]);
        if (op.plan.unknown)
          fail($sformatf("bench: update of leaf %0d whose words the bench never wrote", data[8:0]));
        expect_resp = op.plan.codes == 8'h01 ? OKAY : SLVERR;
        kind = OP_UPDATE;
      end
    end else if (offset == WINDOW) begin
      if (strobe != 4'hf || data[2:0] > 4)
        expect_resp = SLVERR;
      else begin
        open_op(data[8] ? OP_WINDOW_WRITE : OP_WINDOW_READ, data[2:0], data[27:16], data[9], 0);
        kind = op.kind;
      end
    end else if (offset >= 12'h400) begin
      if (!stage_address(offset, mem, chunk))
        expect_resp = SLVERR;
      else
        core = 1'b1;
    end else if (offset == ERRCLEAR)
      core = 1'b1;
    else if (!(offset inside {ID, SCRATCH, STATUS, ENDPOINT, RESULT_REG, ERRLOG, ERRCOUNT}))
      expect_resp = SLVERR;
    if (kind != OP_NONE)
      core = 1'b1;
    if (core && !down)
      core_requests++;

    axi_write(addr, data, strobe, resp, done);

    if (!done) begin
      if (kind != OP_NONE)
        op.orphan = 1'b1;
      return;
    end
    touched = core && (down || reset_acts != acts);
    if (core && touched)
      long_reset_check($sformatf("write %h to %h", data, addr), last_aw_edge, last_b_edge);

    if (kind != OP_NONE) begin
      op.aw_edge = last_aw_edge;
      op_refused = 1'b0;
      if (touched && (op.reset_state == RESET_ABANDON || (op.reset_state != RESET_FINISH && op.slots == 0))) begin
        refused = 1'b1;
        op_refused = 1'b1;
        expect_resp = SLVERR;
      end

      // A first slot due an edge after the reset acted belongs to an access
      // that the core started before that edge or refuses in reset, so it
      // must never come. One due at that edge was taken there.
      if (touched && op.reset_state == RESET_PENDING && op.slots > 0 && slot_delay[kind] >= 0
          && op.act_edge >= op.aw_edge + slot_delay[kind] - 1)
        fail($sformatf("%s took slots after the core reset that acted at edge %0d, although its first slot was due at %0d",
                       op_name(), op.act_edge, op.aw_edge + slot_delay[kind]));
      if (!touched && op.slots > 0 && (slot_delay[kind] < 0 || op.first_slot - op.aw_edge < slot_delay[kind]))
        slot_delay[kind] = op.first_slot - op.aw_edge;
    end else if (touched) begin
      if (refused_in_reset(last_aw_edge, last_b_edge))
        expect_resp = SLVERR;
      else
        free = 1'b1;
    end

    if (!free && resp !== expect_resp) begin
      if (kind != OP_NONE)
        fail($sformatf("%s: response %s, expected %s%s", op_name(), response_name(resp), response_name(expect_resp),
                       pick(touched, reset_note(), "")));
      else
        fail($sformatf("write %h to %h strobe %h: response %s, expected %s", data, addr, strobe,
                       response_name(resp), response_name(expect_resp)));
    end

    if (kind != OP_NONE)
      op_open = 1'b0;
    if (kind != OP_NONE && !refused) begin
      if (kind != OP_UPDATE && op.slots != 1)
        fail($sformatf("%s took %0d slots", op_name(), op.slots));
      else if (kind == OP_UPDATE && op.plan.codes[0] && op.slots != 8)
        fail($sformatf("%s took %0d slots", op_name(), op.slots));
      else if (kind == OP_UPDATE && !op.plan.codes[0] && op.slots != 4 && op.slots != 8)
        fail($sformatf("failed %s took %0d slots", op_name(), op.slots));
    end
    if (kind == OP_UPDATE) begin
      int code;
      read_status_code(code);
      if (refused && code != 5)
        fail($sformatf("%s: status code %0d, expected 5%s", op_name(), code, reset_note()));
      else if (!refused && op.plan.codes[0] && code != 0)
        fail($sformatf("%s: status code %0d, expected 0%s", op_name(), code, pick(touched, reset_note(), "")));
      else if (!refused && !op.plan.codes[code])
        fail($sformatf("%s: status code %0d, expected one of %b", op_name(), code, op.plan.codes));
      else if (!refused && code == 4 && !touched)
        model.log_event(op.plan.error_mem, op.plan.error_addr);
      status_code = code;
    end

    if (resp !== OKAY)
      return;
    case (offset)
      SCRATCH: scratch_value = merge_bytes(scratch_value, data, strobe);
      ENDPOINT: endpoint_value = merge_bytes(endpoint_value, data, strobe);
      RESULT_REG: result_value = merge_bytes(result_value, data, strobe) & 32'h3ffff;
      ERRCLEAR: model.clear_log();
      default:
        if (offset >= 12'h400 && stage_address(offset, mem, chunk))
          model.stage_write(mem, chunk, data, strobe);
    endcase
  endtask

  task automatic serve_read(input logic [11:0] addr, input bit raw, output logic [31:0] data);
    logic [1:0] resp;
    logic [1:0] expect_resp = OKAY;
    logic [31:0] expect_data = '0;
    logic [31:0] mask = '1;
    logic [31:0] other_data;
    logic [31:0] other_mask;
    bit other = 1'b0;
    bit done;
    bit down = core_down();
    int acts = reset_acts;
    bit core = 1'b1;
    bit touched;
    bit free = 1'b0;
    int mem;
    int chunk;
    logic [11:0] offset = {addr[11:2], 2'b00};

    if (offset inside {ID, SCRATCH, STATUS, ENDPOINT, RESULT_REG})
      core = 1'b0;
    else if (offset >= 12'h400 && !stage_address(offset, mem, chunk))
      core = 1'b0;
    else if (offset < 12'h400 && !(offset inside {UPDATE, WINDOW, ERRCLEAR, ERRLOG, ERRCOUNT}))
      core = 1'b0;
    if (core && !down)
      core_requests++;

    axi_read(addr, data, resp, done);
    if (!done)
      return;
    touched = core && (down || reset_acts != acts);
    if (touched) begin
      long_reset_check($sformatf("read of %h", addr), last_ar_edge, last_r_edge);
      if (refused_in_reset(last_ar_edge, last_r_edge))
        expect_resp = SLVERR;
      else
        free = 1'b1;
    end
    case (offset)
      ID: expect_data = 32'h4c50_4d00 + model.top_keys;
      SCRATCH: expect_data = scratch_value;
      STATUS: begin
        expect_data = {21'b0, 3'(status_code), 7'b0, down};
        mask = 32'h0000_0701;
      end
      ENDPOINT: expect_data = endpoint_value;
      RESULT_REG: expect_data = result_value;
      UPDATE, WINDOW, ERRCLEAR:
        expect_data = '0;
      ERRLOG: begin
        expect_data = model.errlog_word();
        mask = model.errlog_mask();
        other = touched;
        other_data = reset_log_word;
        other_mask = reset_log_mask;
      end
      ERRCOUNT: begin
        expect_data = model.log_count;
        mask = 32'h0000_ffff;
        other = touched;
        other_data = reset_log_count;
        other_mask = 32'h0000_ffff;
      end
      default:
        if (core)
          model.stage_read(mem, chunk, expect_data, mask);
        else
          expect_resp = SLVERR;
    endcase
    if (raw)
      return;
    if (!free && resp !== expect_resp)
      fail($sformatf("read of %h: response %s, expected %s%s", addr, response_name(resp), response_name(expect_resp),
                     pick(touched, $sformatf(" (core reset acted at edge %0d)", act_edge), "")));
    else if (resp === OKAY && ((data ^ expect_data) & mask) != 0 && !(other && ((data ^ other_data) & other_mask) == 0))
      fail($sformatf("read of %h: %h, expected %h (mask %h)", addr, data, expect_data, mask));
  endtask

  task automatic check_reg(input logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  // memory access through the window

  function automatic logic [31:0] window_command(int mem, int addr, bit write, bit inject);
    logic [31:0] command = '0;
    command[2:0] = mem[2:0];
    command[8] = write;
    command[9] = inject;
    command[27:16] = addr[11:0];
    return command;
  endfunction

  function automatic logic [11:0] stage_offset(int mem, int chunk);
    return 12'(12'h400 + 12'h80 * mem + 4 * chunk);
  endfunction

  typedef struct {
    int kind;
    int mem;
    int addr;
    word_t word;
    bit inject;
    int ticket;
  } job_t;

  job_t jobs[$];
  int job_tickets;
  int jobs_served;
  word_t job_results[int];
  event job_posted;
  event job_served;

  task automatic post_job(int kind, int mem, int addr, word_t word, bit inject, output word_t result);
    job_t j;
    j.kind = kind;
    j.mem = mem;
    j.addr = addr;
    j.word = word;
    j.inject = inject;
    j.ticket = ++job_tickets;
    jobs.push_back(j);
    ->job_posted;
    while (jobs_served < j.ticket)
      @(job_served);
    result = job_results[j.ticket];
    job_results.delete(j.ticket);
  endtask

  task automatic load_word(int mem, int addr, word_t word, bit inject = 1'b0);
    word_t result;
    post_job(0, mem, addr, word, inject, result);
  endtask

  // window read, then every chunk of the staging register against the model
  task automatic check_word(int mem, int addr);
    word_t result;
    post_job(1, mem, addr, '0, 1'b0, result);
  endtask

  task automatic read_word(int mem, int addr, output word_t word);
    post_job(2, mem, addr, '0, 1'b0, word);
  endtask

  initial begin
    job_t j;
    word_t result;
    job_tickets = 0;
    jobs_served = 0;
    forever begin
      while (jobs.size() == 0)
        @(job_posted);
      j = jobs.pop_front();
      result = '0;
      case (j.kind)
        0: do_load_word(j.mem, j.addr, j.word, j.inject);
        1: do_check_word(j.mem, j.addr);
        default: do_read_word(j.mem, j.addr, result);
      endcase
      job_results[j.ticket] = result;
      jobs_served = j.ticket;
      ->job_served;
    end
  end

  task automatic do_load_word(int mem, int addr, word_t word, bit inject);
    for (int c = 0; c < chunk_count(mem); c++) begin
      logic [31:0] data;
      logic [31:0] have;
      logic [31:0] mask;
      data = word[32 * c +: 32];
      model.stage_read(mem, c, have, mask);
      if (mask != '1 || have != data)
        reg_write(stage_offset(mem, c), data);
    end
    reg_write(WINDOW, window_command(mem, addr, 1'b1, inject));
  endtask

  task automatic do_check_word(int mem, int addr);
    reg_write(WINDOW, window_command(mem, addr, 1'b0, 1'b0));
    for (int c = 0; c < chunk_count(mem); c++)
      check_reg(stage_offset(mem, c));
  endtask

  task automatic do_read_word(int mem, int addr, output word_t word);
    logic [31:0] data;
    word = '0;
    reg_write(WINDOW, window_command(mem, addr, 1'b0, 1'b0));
    for (int c = 0; c < chunk_count(mem); c++) begin
      peek(stage_offset(mem, c), data);
      word[32 * c +: 32] = data;
    end
    word &= width_mask(mem);
  endtask

  // a word as the memory holds it, which the model then takes over
  task automatic take_word(int mem, int addr, output word_t seen);
    read_word(mem, addr, seen);
    model.put(mem, addr, seen, width_mask(mem), parity_errors(mem, seen));
    model.window_read(mem, addr);
  endtask

  task automatic run_update(int leaf, bit remove, logic [31:0] endpoint, logic [17:0] result = 18'h0);
    logic [31:0] command = '0;
    if (endpoint_value != endpoint)
      reg_write(ENDPOINT, endpoint);
    if (!remove && result_value[17:0] != result)
      reg_write(RESULT_REG, {14'b0, result});
    command[8:0] = leaf[8:0];
    command[16] = remove;
    reg_write(UPDATE, command);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int quiet = 0;
    keys_enabled = 1'b0;
    while (quiet < 30) begin
      @(posedge clk);
      quiet = (flight.size() == 0 && !key_valid) ? quiet + 1 : 0;
    end
    keys_enabled = 1'b1;
  endtask

  // resets

  // reset pins change a quarter period after the edge, because Verilator
  // lets the synchronizer take a nonblocking write made by a task at that edge
  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n <= #(period_ns / 4.0) 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= #(period_ns / 4.0) 1'b1;
  endtask

  // mid moves the pin change to the clk edge between two aclk edges
  task automatic axi_reset(int cycles, bit mid = 1'b0);
    aclk_align();
    if (mid)
      @(posedge clk);
    aresetn <= #(period_ns / 4.0) 1'b0;
    axi_abort = 1'b1;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    repeat (cycles) @(posedge aclk);
    aresetn <= #(period_ns / 4.0) 1'b1;
    scratch_value = '0;
    endpoint_value = '0;
    result_value = '0;
    status_code = 0;
    @(posedge aclk);
    axi_abort = 1'b0;
  endtask

  // tree

  int leaf_set[$];
  int update_leaves[$];

  function automatic key_list_t sorted_keys(int count);
    key_list_t keys;
    while (keys.size() < count) begin
      logic [31:0] k = $urandom;
      bit seen = 1'b0;
      if ($urandom_range(9) == 0)
        k = $urandom_range(1) ? 32'h0 : 32'hffff_ffff;
      foreach (keys[i])
        if (keys[i] == k)
          seen = 1'b1;
      if (!seen)
        keys.push_back(k);
    end
    keys.sort();
    return keys;
  endfunction

  function automatic logic [18:0] random_half();
    int pick = $urandom_range(99);
    if (pick < 64)
      return result_half(1, $urandom_range(16'hffff));
    if (pick < 74)
      return result_half(0, $urandom_range(16'hffff));
    if (pick < 94)
      return result_half(2, int'($urandom_range(63) << 10) | int'(vrf_pool[$urandom_range(vrf_pool.size() - 1)]));
    return result_half(3, $urandom_range(16'hffff));
  endfunction

  task automatic load_leaf(int leaf, int count, bit all_words);
    key_list_t keys = sorted_keys(count);
    foreach (keys[i])
      addr_pool.push_back(keys[i]);
    load_word(LEAF, leaf, leaf_node(keys, count));
    for (int k = 0; k < 8; k++)
      if (all_words || 2 * k <= count)
        load_word(RESULT, 8 * leaf + k, result_word(random_half(), random_half()));
  endtask

  task automatic load_middle(int node, int count, int base);
    key_list_t keys = sorted_keys(count);
    foreach (keys[i])
      addr_pool.push_back(keys[i]);
    load_word(MIDDLE, node, middle_node(keys, count, base));
  endtask

  task automatic build_tree();
    int bases[5] = '{510, 20, 44, 60, 300};
    key_list_t top_keys;

    vrf_pool = '{0, 1, 2, 3, 4, 5, 6, 7, 512, 513, 514, 515, 1020, 1021, 1022, 1023};
    addr_pool = '{32'h0, 32'hffff_ffff, 32'h8000_0000};
    leaf_set = '{0, 1, 7, 20, 21, 22, 23, 44, 45, 46, 47, 300, 301, 302, 303, 510, 511};
    for (int n = 60; n <= 75; n++)
      leaf_set.push_back(n);
    update_leaves = '{7, 300, 511};

    // root rows
    load_word(ROOT, 0, root_row(root_entry(1, 1, 100), root_entry(1, 2, 300),
                                root_entry(1, 2, 7), root_entry(1, 1, 255)));
    load_word(ROOT, 1, root_row(root_entry(0, 0, 0), root_entry(1, 0, 0),
                                root_entry(1, 0, 63), root_entry(1, 3, 5)));
    load_word(ROOT, 128, root_row(root_entry(1, 2, 510), root_entry(1, 0, 63),
                                  root_entry(0, 2, 3), root_entry(1, 2, 511)));
    load_word(ROOT, 255, root_row(root_entry(1, 0, 0), root_entry(1, 2, 511),
                                  root_entry(1, 1, 17), root_entry(0, 1, 17)));

    // top level: node 0 with a full key set and wrapping children, node 63 with the extreme keys
    top_keys = sorted_keys(31);
    foreach (top_keys[i])
      addr_pool.push_back(top_keys[i]);
    load_word(TOP, 0, top_node(top_keys, 31, 240));
    top_keys = '{32'h0, 32'h8000_0000, 32'hffff_ffff};
    load_word(TOP, 63, top_node(top_keys, 3, 100));

    // middle level
    for (int i = 0; i < 32; i++) begin
      int base = bases[$urandom_range(4)];
      load_middle((240 + i) % 256, base == 60 ? $urandom_range(15) : $urandom_range(3), base);
    end
    for (int i = 100; i <= 103; i++)
      load_middle(i, $urandom_range(3), bases[$urandom_range(4)]);
    load_middle(17, 15, 60);

    // leaves and their results
    foreach (leaf_set[i]) begin
      int leaf = leaf_set[i];
      bit all_words = 1'b0;
      foreach (update_leaves[j])
        if (update_leaves[j] == leaf)
          all_words = 1'b1;
      load_leaf(leaf, leaf == 510 ? 2 : $urandom_range(15), all_words);
    end

    // leaf 510 leaks everywhere, so keys that reach it in a second pass leak twice
    for (int k = 0; k < 2; k++)
      load_word(RESULT, 8 * 510 + k, result_word(result_half(2, 5), result_half(2, 1021)));
  endtask

  // bring-up

  task automatic start();
    logic [31:0] id;
    logic [1:0] resp;
    bit done;
    model = new();
    max_edges = 400000;
    rst_n = 1'b0;
    aresetn = 1'b0;
    key_valid = 1'b0;
    key_vrf = '0;
    key_addr = '0;
    key_tag = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    repeat (24) @(posedge clk);
    rst_n <= #(period_ns / 4.0) 1'b1;
    aresetn <= #(period_ns / 4.0) 1'b1;
    repeat (6) @(posedge aclk);
    peek(ID, id);
    if (id[31:8] != 24'h4c504d || id[7:0] < 15 || id[7:0] > 31)
      fail($sformatf("ID reads %h", id));
    else
      model.top_keys = id[7:0];
  endtask

  task automatic finish();
    drain();
    if (flight.size() != 0)
      fail($sformatf("%0d keys without a result at the end", flight.size()));
    $display("keys accepted %0d, results %0d, redirects %0d, discarded by reset %0d",
             accepted_count, result_count, redirect_count, discarded_count);
    if (accepted_count > 0) begin
      $display("FIGURE latency %0d", latency_max);
      $display("FIGURE redirect_latency %0d", redirect_latency_max);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // test tasks

  function automatic key_list_t node_key_list(int mem, int node);
    key_list_t keys;
    word_t payload = word_to_payload(model.get(mem, node), node_columns(mem));
    int count = node_count(mem, payload, model.top_keys);
    for (int i = 0; i < count; i++)
      keys.push_back(payload[32 * i +: 32]);
    return keys;
  endfunction

  function automatic key_list_t leaf_keys(int leaf);
    return node_key_list(LEAF, leaf);
  endfunction

  // lookup paths of the tree, for tests that need a key of one kind or place

  typedef struct {
    key_t key;
    pass_t first;
    pass_t second;
  } route_t;

  route_t routes[$];
  int routes_version;

  initial
    routes_version = -1;

  // A pass is constant between two neighbouring node keys, so address 0 and
  // every key of every node the model holds reach each interval of each VRF.
  function automatic void map_routes();
    logic [31:0] points[$];
    logic [31:0] sorted[$];
    if (routes_version == model.version)
      return;
    routes = {};
    points.push_back(32'h0);
    foreach (model.value[slot]) begin
      int mem = slot / 65536;
      if (mem == TOP || mem == MIDDLE || mem == LEAF) begin
        word_t payload = word_to_payload(model.value[slot], node_columns(mem));
        int count = node_count(mem, payload, model.top_keys);
        for (int i = 0; i < count; i++)
          points.push_back(payload[32 * i +: 32]);
      end
    end
    points.sort();
    foreach (points[i])
      if (i == 0 || points[i] != points[i - 1])
        sorted.push_back(points[i]);
    for (int row = 0; row < 256; row++)
      if (model.holds(ROOT, row))
        for (int entry = 0; entry < 4; entry++)
          foreach (sorted[i]) begin
            route_t r;
            r.key.vrf = 10'(4 * row + entry);
            r.key.addr = sorted[i];
            r.first = model.first_pass(r.key.vrf, r.key.addr);
            r.second = '{default: 0};
            r.second.unknown = 1'b1;
            if (r.first.leak && !r.first.carried && !r.first.unknown && !r.first.error)
              r.second = model.run_pass(r.first.peer, r.key.addr);
            routes.push_back(r);
          end
    routes_version = model.version;
  endfunction

  // kinds: 0 no leak, 1 one leak, 2 two leaks, 3 in leaf target, 4 leak in leaf target,
  // 5 one leak to a peer in another root row
  function automatic bit route_fits(route_t r, int want, int target);
    pass_t p = r.first;
    pass_t q = r.second;
    bit clean_leak = p.leak && !p.carried && !q.unknown && !q.error && !q.carried;
    if (p.unknown || p.error)
      return 1'b0;
    case (want)
      0: return !p.leak;
      1: return clean_leak && !q.leak;
      2: return clean_leak && q.leak;
      3: return p.leaf == target;
      4: return p.leak && !p.carried && p.leaf == target;
      5: return clean_leak && !q.leak && p.peer[9:2] != r.key.vrf[9:2];
      default: return 1'b0;
    endcase
  endfunction

  // one of the matching keys, picked at random
  function automatic bit find_key(int want, int target, output key_t k);
    int fitting[$];
    map_routes();
    foreach (routes[i])
      if (route_fits(routes[i], want, target))
        fitting.push_back(i);
    if (fitting.size() == 0)
      return 1'b0;
    k = routes[fitting[$urandom_range(fitting.size() - 1)]].key;
    return 1'b1;
  endfunction

  function automatic key_t key_of(int want, int target = 0);
    key_t k;
    if (!find_key(want, target, k))
      fail($sformatf("bench: no key of kind %0d for %0d in the tree", want, target));
    return k;
  endfunction

  task automatic send_keys(key_t keys[$]);
    foreach (keys[i])
      key_queue.push_back(keys[i]);
    while (key_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic errlog_check();
    check_reg(ERRLOG);
    check_reg(ERRCOUNT);
  endtask

  task automatic clear_errors();
    reg_write(ERRCLEAR, 32'h1);
    errlog_check();
  endtask

  // an operation left open by an AXI reset is not the one waited for
  task automatic wait_slots(int slots);
    int limit = 0;
    int wanted = (op_open && !op.orphan) ? op_count : op_count + 1;
    while (!(op_open && op_count >= wanted && op.slots >= slots) && limit < 3000) begin
      @(posedge clk);
      limit++;
    end
  endtask

  // workload

  bit workload_running;

  task automatic workload_maintenance();
    while (workload_running) begin
      int leaf = update_leaves[$urandom_range(update_leaves.size() - 1)];
      key_list_t keys = leaf_keys(leaf);
      wait_cycles($urandom_range(40, 160));
      if (!workload_running)
        break;
      case ($urandom_range(3))
        0, 1: begin
          if (keys.size() >= 12 || (keys.size() > 0 && $urandom_range(1)))
            run_update(leaf, 1'b1, keys[$urandom_range(keys.size() - 1)]);
          else begin
            logic [31:0] endpoint = $urandom;
            addr_pool.push_back(endpoint);
            run_update(leaf, 1'b0, endpoint, {2'd1, 16'($urandom)});
          end
        end
        2: begin
          int word = 8 * leaf + $urandom_range(7);
          load_word(RESULT, word, result_word(random_half(), random_half()));
        end
        default:
          load_word(ROOT, 128, root_row(root_entry(1, 2, 510), root_entry(1, 0, 63),
                                        root_entry($urandom_range(1), 2, 7), root_entry(1, 2, 511)));
      endcase
    end
  endtask

  task automatic test_workload();
    build_tree();
    key_stream = 1'b1;
    key_idle_percent = 0;
    wait_cycles(40);
    window_on = 1'b1;
    window_start_ns = $realtime;
    workload_running = 1'b1;
    fork
      workload_maintenance();
      begin
        wait_cycles(6000);
        workload_running = 1'b0;
      end
    join
    window_on = 1'b0;
    window_end_ns = $realtime;
    key_stream = 1'b0;
    $display("window: %0d cycles, %0d keys, %0d redirects, %0d maintenance slots",
             window_cycles, window_keys, window_redirects, window_maintenance);
    if (window_keys + window_redirects + window_maintenance != window_cycles)
      fail("root slots in the window do not add up to its cycles");
    $display("FIGURE lost_slots %0d", lost_slots);
    $display("FIGURE window_start_ns %0d", int'(window_start_ns));
    $display("FIGURE window_end_ns %0d", int'(window_end_ns));
  endtask

  // basic

  task automatic test_basic();
    key_t keys[$];
    build_tree();
    foreach (vrf_pool[i]) begin
      keys.push_back(key_t'{vrf_pool[i], 32'h0});
      keys.push_back(key_t'{vrf_pool[i], 32'hffff_ffff});
      for (int j = 0; j < 12; j++)
        keys.push_back(key_t'{vrf_pool[i], addr_pool[$urandom_range(addr_pool.size() - 1)]});
    end
    send_keys(keys);
    drain();

    // addresses one bit away from every key of a node at each level
    begin
      int paths[5][3] = '{'{1020, TOP, 0}, '{1022, MIDDLE, 17}, '{2, LEAF, 7}, '{1, LEAF, 300}, '{1021, LEAF, 511}};
      keys = {};
      foreach (paths[i]) begin
        key_list_t path_keys = node_key_list(paths[i][1], paths[i][2]);
        foreach (path_keys[j]) begin
          keys.push_back(key_t'{10'(paths[i][0]), path_keys[j]});
          keys.push_back(key_t'{10'(paths[i][0]), path_keys[j] - 1});
          for (int b = 0; b < 32; b++)
            keys.push_back(key_t'{10'(paths[i][0]), path_keys[j] ^ (32'h1 << b)});
        end
      end
      send_keys(keys);
      drain();
    end

    // every key place of a node at each level, with unsorted keys and then their complements
    begin
      int paths[3][3] = '{'{1020, TOP, 0}, '{1022, MIDDLE, 17}, '{2, LEAF, 7}};
      word_t saved[3];
      key_list_t place_keys[3];
      foreach (paths[i]) begin
        saved[i] = model.get(paths[i][1], paths[i][2]);
        for (int j = 0; j < node_keys(paths[i][1]); j++)
          place_keys[i].push_back($urandom);
      end
      for (int round = 0; round < 2; round++) begin
        keys = {};
        foreach (paths[i]) begin
          int mem = paths[i][1];
          if (round == 1)
            foreach (place_keys[i][j])
              place_keys[i][j] = ~place_keys[i][j];
          load_word(mem, paths[i][2], node_word(mem, place_keys[i], node_keys(mem),
                                                node_base(mem, word_to_payload(saved[i], node_columns(mem)))));
          foreach (place_keys[i][j]) begin
            logic [31:0] key = place_keys[i][j];
            keys.push_back(key_t'{10'(paths[i][0]), key});
            keys.push_back(key_t'{10'(paths[i][0]), key - 1});
            keys.push_back(key_t'{10'(paths[i][0]), key ^ ($urandom >> $urandom_range(31))});
            for (int b = 0; b < 32; b++)
              keys.push_back(key_t'{10'(paths[i][0]), key ^ (32'h1 << b)});
          end
        end
        send_keys(keys);
        drain();
      end
      foreach (paths[i])
        load_word(paths[i][1], paths[i][2], saved[i]);
    end

    key_stream = 1'b1;
    key_idle_percent = 30;
    wait_cycles(2500);
    key_stream = 1'b0;
    drain();
    for (int kind = 0; kind < 4; kind++)
      if (kind_seen[kind] == 0)
        fail($sformatf("basic: no lookup ended in result kind %0d", kind));
  endtask

  // redirect

  task automatic test_redirect();
    key_t keys[$];
    build_tree();

    // back-to-back leaks, then one more key
    for (int i = 0; i < 12; i++)
      keys.push_back(key_of(1));
    keys.push_back(key_of(0));
    send_keys(keys);
    drain();

    // exactly nine leaks fill the redirect distance
    keys = {};
    for (int i = 0; i < 9; i++)
      keys.push_back(key_of(1));
    keys.push_back(key_of(0));
    keys.push_back(key_of(0));
    send_keys(keys);
    drain();

    // second leaks
    keys = {};
    for (int i = 0; i < 6; i++)
      keys.push_back(key_of(2));
    keys.push_back(key_of(0));
    send_keys(keys);
    drain();

    // leaks and plain keys mixed back to back
    keys = {};
    for (int i = 0; i < 600; i++)
      keys.push_back(key_of($urandom_range(3) == 0 ? 0 : ($urandom_range(4) == 0 ? 2 : 1)));
    send_keys(keys);
    drain();
  endtask

  // window

  function automatic word_t random_word(int mem);
    word_t word;
    for (int i = 0; i < 32; i++)
      word[32 * i +: 32] = $urandom;
    return word & width_mask(mem);
  endfunction

  task automatic test_window();
    int addresses[5][4] = '{'{0, 255, 77, 128}, '{0, 63, 31, 1}, '{0, 255, 128, 7},
                            '{0, 255, 256, 511}, '{0, 1, 4094, 4095}};
    build_tree();

    // rewrites in place while keys run
    key_stream = 1'b1;
    key_idle_percent = 10;
    for (int round = 0; round < 6; round++) begin
      load_word(ROOT, 0, root_row(root_entry(1, 1, 100), root_entry(1, 2, round % 2 ? 7 : 300),
                                  root_entry(1, 2, round % 2 ? 300 : 7), root_entry(round % 3 != 0, 1, 255)));
      foreach (update_leaves[i])
        load_word(RESULT, 8 * update_leaves[i] + $urandom_range(7), result_word(random_half(), random_half()));
      wait_cycles(20);
    end
    key_stream = 1'b0;
    drain();

    // every memory: write, read back with generated parity, inject, clear bits in place
    for (int mem = 0; mem < 5; mem++)
      for (int i = 0; i < 4; i++) begin
        int addr = addresses[mem][i];
        word_t first = random_word(mem);
        load_word(mem, addr, first);
        check_word(mem, addr);
        load_word(mem, addr, first & random_word(mem));
        check_word(mem, addr);
        load_word(mem, addr, random_word(mem), 1'b1);
        check_word(mem, addr);
      end

    // byte strobes on the staging registers
    for (int mem = 0; mem < 5; mem++)
      for (int c = 0; c < 2; c++) begin
        reg_write(stage_offset(mem, c), 32'h1122_3344);
        check_reg(stage_offset(mem, c));
        for (int strobe = 0; strobe < 16; strobe += 5) begin
          reg_write(stage_offset(mem, c), $urandom, 4'(strobe));
          check_reg(stage_offset(mem, c));
        end
        reg_write(stage_offset(mem, c), 32'hffff_ffff, 4'b1010);
        check_reg(stage_offset(mem, c));
      end
    reg_write(stage_offset(TOP, 31), 32'hdead_beef, 4'b0110);
    check_reg(stage_offset(TOP, 31));
    for (int mem = 0; mem < 5; mem++)
      for (int c = 0; c < chunk_count(mem); c++) begin
        reg_write(stage_offset(mem, c), $urandom);
        reg_write(stage_offset(mem, c), $urandom, 4'b0101);
        check_reg(stage_offset(mem, c));
        reg_write(stage_offset(mem, c), $urandom, 4'b1010);
        check_reg(stage_offset(mem, c));
      end

    // a window read replaces the whole staging register
    for (int mem = 0; mem < 5; mem++) begin
      for (int c = 0; c < chunk_count(mem); c++)
        reg_write(stage_offset(mem, c), $urandom);
      check_word(mem, addresses[mem][0]);
    end

    // both results macros and both leaf banks keep their own words
    load_word(RESULT, 2, result_word(result_half(1, 16'h1234), result_half(0, 0)));
    load_word(RESULT, 3, result_word(result_half(3, 16'h4321), result_half(2, 16'h03ff)));
    load_word(LEAF, 5, random_word(LEAF));
    load_word(LEAF, 261, random_word(LEAF));
    check_word(RESULT, 2);
    check_word(RESULT, 3);
    check_word(LEAF, 5);
    check_word(LEAF, 261);
  endtask

  // update

  task automatic set_leaf(int leaf, key_list_t keys);
    load_word(LEAF, leaf, leaf_node(keys, keys.size()));
    for (int k = 0; k < 8; k++)
      load_word(RESULT, 8 * leaf + k, result_word(random_half(), random_half()));
  endtask

  task automatic check_leaf(int leaf);
    check_word(LEAF, leaf);
    for (int k = 0; k < 8; k++)
      check_word(RESULT, 8 * leaf + k);
  endtask

  task automatic test_update();
    key_list_t keys;
    int first_slot_delay;
    build_tree();
    vrf_pool = '{1, 2, 515, 1021};

    // known contents in both banks
    set_leaf(300, '{32'd100, 32'd200, 32'd300});
    set_leaf(7, '{32'h1000_0000, 32'h8000_0000});
    foreach (update_leaves[i]) begin
      keys = leaf_keys(update_leaves[i]);
      foreach (keys[j])
        addr_pool.push_back(keys[j]);
    end
    addr_pool.push_back(32'd150);
    addr_pool.push_back(32'd50);
    addr_pool.push_back(32'd400);

    // updates while keys run on the same leaves
    key_stream = 1'b1;
    key_idle_percent = 0;
    run_update(300, 1'b0, 150, {2'd1, 16'h0150});
    run_update(300, 1'b0, 50, {2'd1, 16'h0050});
    run_update(300, 1'b0, 400, {2'd2, 16'h0005});
    run_update(300, 1'b0, 150, {2'd1, 16'h0bad});
    run_update(300, 1'b1, 999);
    run_update(300, 1'b1, 50);
    run_update(300, 1'b1, 200);
    run_update(300, 1'b1, 400);
    run_update(7, 1'b0, 32'h0, {2'd1, 16'h0007});
    run_update(7, 1'b0, 32'hffff_ffff, {2'd0, 16'h0});
    run_update(7, 1'b1, 32'h8000_0000);
    run_update(511, 1'b0, 32'h4000_0000, {2'd1, 16'h0511});
    key_stream = 1'b0;
    drain();
    check_leaf(300);
    check_leaf(7);

    // fill a leaf, then the failing cases
    key_stream = 1'b1;
    keys = leaf_keys(300);
    while (keys.size() < 15) begin
      logic [31:0] endpoint = $urandom;
      bit seen = 1'b0;
      foreach (keys[i])
        if (keys[i] == endpoint)
          seen = 1'b1;
      if (seen)
        continue;
      addr_pool.push_back(endpoint);
      run_update(300, 1'b0, endpoint, random_half() & 18'h3ffff);
      keys = leaf_keys(300);
    end
    run_update(300, 1'b0, 32'h1234_5678, {2'd1, 16'h1});
    run_update(300, 1'b0, keys[3], {2'd1, 16'h1});
    while (keys.size() > 0) begin
      run_update(300, 1'b1, keys[$urandom_range(keys.size() - 1)]);
      keys = leaf_keys(300);
    end
    run_update(300, 1'b1, 32'd100);
    run_update(300, 1'b0, 32'd100, {2'd1, 16'h0100});
    key_stream = 1'b0;
    drain();
    check_leaf(300);

    // a key offered around the start of the read window
    reg_write(ENDPOINT, 32'h2000_0000);
    run_update(7, 1'b0, 32'h2000_0000, {2'd1, 16'h0002});
    first_slot_delay = op.last_read - 3 - last_aw_edge;
    for (int offset = -3; offset <= 2; offset++) begin
      key_t k = key_of(3, 7);
      int aw_edge = last_aw_edge;
      fork
        run_update(7, (offset + 3) % 2 == 0, 32'h2000_0000, {2'd1, 16'h0002});
        begin
          while (last_aw_edge == aw_edge)
            @(posedge clk);
          while (s_edge < last_aw_edge + first_slot_delay + offset - 1)
            @(posedge clk);
          key_queue.push_back(k);
        end
      join
      drain();
    end

    // AXI-domain registers answer during an update, core registers wait for it
    begin
      int update_end;
      int scratch_edge;
      int count_edge;
      fork
        begin
          run_update(511, 1'b1, 32'h4000_0000);
          update_end = s_edge;
        end
        begin
          wait_slots(1);
          check_reg(SCRATCH);
          scratch_edge = s_edge;
          check_reg(ERRCOUNT);
          count_edge = s_edge;
        end
      join
      if (scratch_edge >= update_end)
        fail("SCRATCH read waited for the update");
      if (count_edge < op.last_read + 9)
        fail("ERRCOUNT read answered before the update ended");
    end
    check_leaf(511);
  endtask

  // parity

  task automatic one_key(key_t k);
    key_t keys[$];
    keys.push_back(k);
    send_keys(keys);
    drain();
  endtask

  // every interval of a leaf, through a VRF whose root is that leaf
  task automatic leaf_lookups(logic [9:0] vrf, int leaf);
    key_t keys[$];
    key_list_t leaf_points = leaf_keys(leaf);
    keys.push_back(key_t'{vrf, 32'h0});
    keys.push_back(key_t'{vrf, 32'hffff_ffff});
    foreach (leaf_points[i]) begin
      keys.push_back(key_t'{vrf, leaf_points[i]});
      keys.push_back(key_t'{vrf, leaf_points[i] - 1});
    end
    send_keys(keys);
    drain();
  endtask

  // Word 8n + 1 of a leaf with two keys holds result 2 in half 0 and nothing
  // in use in half 1. A window write gives both halves good parity or both
  // bad, so words with one bad half are taken from the power-up contents.
  task automatic power_up_halves();
    int good_low[$];
    int bad_low = -1;
    logic [31:0] low = 32'h2000_0000;
    logic [31:0] middle = 32'h6000_0000;
    logic [31:0] high = 32'ha000_0000;

    for (int leaf = 100; leaf < 200 && (good_low.size() < 2 || bad_low < 0); leaf++) begin
      word_t word;
      logic [3:0] bad;
      take_word(RESULT, 8 * leaf + 1, word);
      bad = parity_errors(RESULT, word);
      if (!bad[0] && bad[1] && word[17:16] != 2'd2 && good_low.size() < 2)
        good_low.push_back(leaf);
      else if (bad[0] && !bad[1] && bad_low < 0)
        bad_low = leaf;
    end
    if (good_low.size() < 2 || bad_low < 0) begin
      fail("bench: no result word with one bad half in leaves 100 to 199; the parity run needs +sram_random");
      return;
    end

    load_word(ROOT, 2, root_row(root_entry(1, 2, good_low[0]), root_entry(1, 2, good_low[1]),
                                root_entry(1, 2, bad_low), root_entry(0, 0, 0)));
    for (int i = 0; i < 3; i++) begin
      int leaf = i < 2 ? good_low[i] : bad_low;
      load_word(LEAF, leaf, leaf_node('{low, high}, 2));
      load_word(RESULT, 8 * leaf, result_word(result_half(1, 16'h0100 + i), result_half(1, 16'h0200 + i)));
    end

    run_update(good_low[0], 1'b0, middle, {2'd1, 16'h0300});
    errlog_check();
    leaf_lookups(10'd8, good_low[0]);
    run_update(good_low[1], 1'b1, high);
    errlog_check();
    leaf_lookups(10'd9, good_low[1]);
    run_update(bad_low, 1'b0, middle, {2'd1, 16'h0302});
    errlog_check();
    clear_errors();
  endtask

  // Each address is checked alone after a clear, because the log keeps only
  // the first event. The model's own log is held to the intended word too, so
  // that a change to the tree cannot leave the check without its event.
  task automatic address_event(key_t k, int mem, int addr);
    one_key(k);
    if (!model.log_valid || model.log_mem != mem || model.log_addr != addr)
      fail($sformatf("bench: vrf %0d addr %h does not log memory %0d word %h", k.vrf, k.addr, mem, addr));
    errlog_check();
    clear_errors();
  endtask

  // root rows with one row bit set, then all of them
  task automatic root_row_addresses();
    int rows[9] = '{1, 2, 4, 8, 16, 32, 64, 128, 255};
    logic [15:0] unused = root_entry(0, 0, 0);
    foreach (rows[i]) begin
      int row = rows[i];
      if (!model.holds(ROOT, row))
        load_word(ROOT, row, root_row(unused, unused, unused, unused));
      load_word(ROOT, row, model.get(ROOT, row), 1'b1);
      address_event(key_t'{10'(4 * row + i % 4), 32'h1234_5678}, ROOT, row);
      load_word(ROOT, row, model.get(ROOT, row));
    end
  endtask

  // Every bit of the result word address is set in a different subset of
  // these four words (0x555, 0x666, 0x878 and 0xf80), so a stuck or swapped
  // bit of the address carried into the second pass changes a logged address.
  task automatic carried_result_addresses();
    int words[4] = '{12'h555, 12'h666, 12'h878, 12'hf80};
    logic [9:0] peer = 10'd4;
    logic [15:0] entries[4];
    key_list_t keys;

    for (int i = 0; i < 15; i++)
      keys.push_back(32'(i + 1) << 28);
    foreach (words[j]) begin
      load_word(LEAF, words[j] / 8, leaf_node(keys, 15));
      entries[j] = root_entry(1, 2, words[j] / 8);
    end
    load_word(ROOT, 3, root_row(entries[0], entries[1], entries[2], entries[3]));

    // address p << 28 lands on result p of these leaves
    foreach (words[j]) begin
      int position = 2 * (words[j] % 8) + j % 2;
      load_word(RESULT, words[j], result_word(result_half(2, peer), result_half(2, peer)), 1'b1);
      address_event(key_t'{10'(12 + j), 32'(position) << 28}, RESULT, words[j]);
    end

    // a clean leak into a bad root row with VRF bit 9 set
    load_word(RESULT, words[3], result_word(result_half(2, 1022), result_half(2, 1022)));
    load_word(ROOT, 255, model.get(ROOT, 255), 1'b1);
    address_event(key_t'{10'd15, 32'(2 * (words[3] % 8) + 1) << 28}, ROOT, 255);
    load_word(ROOT, 255, model.get(ROOT, 255));
  endtask

  task automatic test_parity();
    key_t k;
    word_t saved;
    build_tree();
    clear_errors();

    // root, then a second event behind it
    saved = model.get(ROOT, 0);
    load_word(ROOT, 0, saved, 1'b1);
    one_key(key_t'{10'd2, 32'h1234_5678});
    errlog_check();
    saved = model.get(TOP, 0);
    load_word(TOP, 0, saved, 1'b1);
    one_key(key_t'{10'd5, 32'h1234_5678});
    errlog_check();
    one_key(key_t'{10'd1020, 32'h0});
    errlog_check();
    clear_errors();
    load_word(ROOT, 0, model.get(ROOT, 0));

    // top alone, middle, leaf, result
    one_key(key_t'{10'd1020, 32'h8765_4321});
    errlog_check();
    load_word(TOP, 0, model.get(TOP, 0));
    clear_errors();
    load_word(MIDDLE, 100, model.get(MIDDLE, 100), 1'b1);
    one_key(key_t'{10'd0, 32'h1});
    errlog_check();
    load_word(MIDDLE, 100, model.get(MIDDLE, 100));
    clear_errors();
    load_word(LEAF, 7, model.get(LEAF, 7), 1'b1);
    one_key(key_t'{10'd2, 32'h7});
    errlog_check();
    load_word(LEAF, 7, model.get(LEAF, 7));
    clear_errors();
    k = key_of(0);
    load_word(RESULT, model.first_pass(k.vrf, k.addr).result_addr,
              model.get(RESULT, model.first_pass(k.vrf, k.addr).result_addr), 1'b1);
    one_key(k);
    errlog_check();

    // a window read checks nothing
    check_word(RESULT, model.first_pass(k.vrf, k.addr).result_addr);
    errlog_check();
    load_word(RESULT, model.first_pass(k.vrf, k.addr).result_addr,
              model.get(RESULT, model.first_pass(k.vrf, k.addr).result_addr));
    clear_errors();

    // leak word with a bad parity: redirected, second pass drops with error
    for (int i = 0; i < 4; i++) begin
      int word;
      k = key_of(1);
      word = model.first_pass(k.vrf, k.addr).result_addr;
      load_word(RESULT, word, model.get(RESULT, word), 1'b1);
      one_key(k);
      errlog_check();
      load_word(RESULT, word, model.get(RESULT, word));
    end
    clear_errors();

    // leaf of a leaking lookup: no redirect
    begin
      int leaf = -1;
      foreach (leaf_set[i])
        if (leaf < 0 && find_key(4, leaf_set[i], k))
          leaf = leaf_set[i];
      if (leaf < 0)
        fail("bench: no leaking key on an update leaf");
      else begin
        key_t keys[$];
        load_word(LEAF, leaf, model.get(LEAF, leaf), 1'b1);
        keys.push_back(k);
        for (int i = 0; i < 14; i++)
          keys.push_back(key_t'{10'd4, $urandom});
        send_keys(keys);
        drain();
        errlog_check();
        load_word(LEAF, leaf, model.get(LEAF, leaf));
      end
    end
    clear_errors();

    // second pass reads a bad root row
    k = key_of(5);
    begin
      logic [9:0] peer = model.first_pass(k.vrf, k.addr).peer;
      load_word(ROOT, peer[9:2], model.get(ROOT, peer[9:2]), 1'b1);
      one_key(k);
      errlog_check();
      load_word(ROOT, peer[9:2], model.get(ROOT, peer[9:2]));
    end
    clear_errors();

    // updates that meet a parity error in the leaf or in a result in use
    set_leaf(300, '{32'd10, 32'd20, 32'd30});
    load_word(LEAF, 300, model.get(LEAF, 300), 1'b1);
    run_update(300, 1'b0, 32'h7777_0000, {2'd1, 16'h7});
    errlog_check();
    load_word(LEAF, 300, model.get(LEAF, 300));
    load_word(RESULT, 8 * 300 + 1, model.get(RESULT, 8 * 300 + 1), 1'b1);
    load_word(RESULT, 8 * 300 + 5, model.get(RESULT, 8 * 300 + 5), 1'b1);
    run_update(300, 1'b1, 32'd20);
    errlog_check();
    load_word(RESULT, 8 * 300 + 1, model.get(RESULT, 8 * 300 + 1));
    clear_errors();

    // results not in use may carry bad parity: three keys use words 8n and 8n + 1 only
    for (int k = 2; k < 8; k++)
      load_word(RESULT, 8 * 300 + k, model.get(RESULT, 8 * 300 + k), 1'b1);
    run_update(300, 1'b0, 32'd25, {2'd1, 16'h0025});
    errlog_check();
    leaf_lookups(10'd1, 300);
    for (int k = 3; k < 8; k++)
      load_word(RESULT, 8 * 300 + k, model.get(RESULT, 8 * 300 + k), 1'b1);
    run_update(300, 1'b1, 32'd20);
    errlog_check();
    leaf_lookups(10'd1, 300);
    check_leaf(300);

    // a bad result in use is still found, ahead of a bad word that is not in use
    load_word(RESULT, 8 * 300 + 1, model.get(RESULT, 8 * 300 + 1), 1'b1);
    load_word(RESULT, 8 * 300 + 5, model.get(RESULT, 8 * 300 + 5), 1'b1);
    run_update(300, 1'b0, 32'd40, {2'd1, 16'h0040});
    errlog_check();
    load_word(RESULT, 8 * 300 + 1, model.get(RESULT, 8 * 300 + 1));
    clear_errors();

    // each result word as the first bad word, alone and ahead of a later one, in
    // a leaf of 14 keys, which has a result in use in every word
    set_leaf(300, sorted_keys(14));
    for (int k = 0; k < 8; k++) begin
      int word = 8 * 300 + k;
      key_list_t keys = leaf_keys(300);
      logic [31:0] endpoint = $urandom;
      foreach (keys[i])
        if (keys[i] == endpoint)
          endpoint = endpoint + 1;
      load_word(RESULT, word, model.get(RESULT, word), 1'b1);
      if (k < 5)
        load_word(RESULT, word + 3, model.get(RESULT, word + 3), 1'b1);
      run_update(300, k % 2, k % 2 ? keys[k] : endpoint, {2'd1, 16'h7});
      errlog_check();
      load_word(RESULT, word, model.get(RESULT, word));
      if (k < 5)
        load_word(RESULT, word + 3, model.get(RESULT, word + 3));
      clear_errors();
    end

    power_up_halves();

    // random traffic over injected words
    load_word(LEAF, 22, model.get(LEAF, 22), 1'b1);
    load_word(MIDDLE, 243, model.get(MIDDLE, 243), 1'b1);
    load_word(RESULT, 8 * 511, model.get(RESULT, 8 * 511), 1'b1);
    key_stream = 1'b1;
    key_idle_percent = 20;
    wait_cycles(1500);
    key_stream = 1'b0;
    drain();
    errlog_check();

    // the count saturates
    key_stream = 1'b0;
    vrf_pool = '{10'd2, 10'd3, 10'd1};
    load_word(ROOT, 0, model.get(ROOT, 0), 1'b1);
    key_stream = 1'b1;
    key_idle_percent = 0;
    while (model.log_count < 16'hffff)
      @(posedge clk);
    wait_cycles(50);
    key_stream = 1'b0;
    drain();
    errlog_check();
    clear_errors();
    load_word(ROOT, 0, model.get(ROOT, 0));

    root_row_addresses();
    carried_result_addresses();
  endtask

  // core reset

  string update_phases[8] = '{"before its first slot", "in its read slots", "in its write slots before the last",
                              "a cycle before its last write slot ends", "as its last write slot ends",
                              "just after its last write slot", "after its last write slot", "after its response"};
  string window_phases[5] = '{"before its slot", "a cycle before its slot ends", "as its slot ends", "after its slot",
                              "after its response"};

  function automatic int reset_length(bit long_reset, int offset);
    if (long_reset)
      return 20 + 2 * ((offset + 40) % 4);
    return 1 + (offset + 40) % 3;
  endfunction

  // phase of the last operation when the reset acted
  function automatic int update_phase();
    if (op.reset_state == RESET_NONE)
      return act_edge >= last_b_edge ? 7 : 0;
    if (op.reset_state == RESET_PENDING)
      return 0;
    if (op.reset_state == RESET_ABANDON) begin
      if (op.act_slots <= 4)
        return 1;
      return op.act_edge == op.last_read + 8 ? 3 : 2;
    end
    if (op.act_edge == op.last_read + 9)
      return 4;
    return op.act_edge == op.last_read + 10 ? 5 : 6;
  endfunction

  function automatic int window_phase();
    if (op.reset_state == RESET_NONE)
      return act_edge >= last_b_edge ? 4 : 0;
    if (op.reset_state == RESET_PENDING)
      return op.due == op.act_edge + 1 ? 1 : 0;
    return op.first_slot == op.act_edge ? 2 : 3;
  endfunction

  function automatic string word_state(word_t seen, word_t old_value, word_t old_known, word_t new_value,
                                       word_t new_known);
    bit old_match = ((seen ^ old_value) & old_known) == 0;
    bit new_match = ((seen ^ new_value) & new_known) == 0;
    if (old_match && new_match)
      return "=";
    if (old_match)
      return "o";
    return new_match ? "n" : "x";
  endfunction

  // a core access, and a core reset asserted offset cycles after it; a
  // negative offset asserts the reset first
  task automatic reset_against(int offset, int length, logic [11:0] addr, logic [31:0] data);
    aclk_align();
    fork
      begin
        wait_cycles(offset < 0 ? -offset : 0);
        reg_write(addr, data);
      end
      begin
        wait_cycles(offset > 0 ? offset : 0);
        core_reset(length);
      end
    join
  endtask

  task automatic update_reset_sweep();
    int leaf = 7;
    logic [31:0] low = 32'h3000_0000;
    logic [31:0] middle = 32'h6000_0000;
    logic [31:0] high = 32'h9000_0000;
    logic [17:0] result = {2'd1, 16'h0ccc};
    logic [31:0] command = {23'h0, 9'd7};
    int span;
    int seen[8][2];
    key_t keys[$];

    set_leaf(leaf, '{low, high});
    foreach (seen[i, j])
      seen[i][j] = 0;
    keys = '{'{10'd2, 32'h0}, '{10'd2, low - 1}, '{10'd2, low}, '{10'd2, middle - 1}, '{10'd2, middle},
             '{10'd2, high - 1}, '{10'd2, high}, '{10'd2, 32'hffff_ffff}};
    reg_write(ENDPOINT, middle);
    reg_write(RESULT_REG, {14'b0, result});

    // response time with no reset
    aclk_align();
    span = s_edge;
    reg_write(UPDATE, command);
    span = last_b_edge - span + 2;
    run_update(leaf, 1'b1, middle);

    for (int long_reset = 0; long_reset < 2; long_reset++)
      for (int offset = -4; offset <= span; offset++) begin
        int length = reset_length(long_reset, offset);
        int phase;
        update_t plan;
        word_t old_value[9];
        word_t old_known[9];
        word_t new_value[9];
        word_t new_known[9];
        string states = "";
        bit wrong = 1'b0;
        bit old_seen = 1'b0;
        bit new_seen = 1'b0;

        if (leaf_keys(leaf).size() != 2)
          run_update(leaf, 1'b1, middle);
        plan = model.plan_update(leaf, 1'b0, middle, result);
        for (int i = 0; i < 9; i++) begin
          old_value[i] = model.get(op_mem(i), op_words(leaf, i));
          old_known[i] = model.get_known(op_mem(i), op_words(leaf, i));
          new_value[i] = i == 0 ? plan.leaf_value : word_t'(plan.result_value[i - 1]);
          new_known[i] = i == 0 ? plan.leaf_known : word_t'(plan.result_known[i - 1]);
        end

        reset_against(offset, length, UPDATE, command);
        phase = update_phase();
        seen[phase][long_reset]++;
        wait_cycles(4);

        // the leaf and its eight result words, whole old or whole new
        for (int i = 0; i < 9; i++) begin
          word_t expect_value = model.get(op_mem(i), op_words(leaf, i));
          word_t expect_known = model.get_known(op_mem(i), op_words(leaf, i));
          word_t word;
          take_word(op_mem(i), op_words(leaf, i), word);
          states = {states, word_state(word, old_value[i], old_known[i], new_value[i], new_known[i])};
          old_seen |= states[i] == "o";
          new_seen |= states[i] == "n";
          if (((word ^ expect_value) & expect_known) != 0)
            wrong = 1'b1;
        end
        if (wrong)
          fail($sformatf("INSERT %h on leaf %0d, %0d-cycle core reset acting at edge %0d %s: leaf and result words %s (o old, n new, = both, x neither), expected all %s%s",
                         middle, leaf, length, act_edge, update_phases[phase], states, pick(op_refused, "old", "new"),
                         pick(old_seen && new_seen, ", mixed", "")));
        send_keys(keys);
        drain();
      end

    for (int long_reset = 0; long_reset < 2; long_reset++) begin
      $display("update sweep, %s resets: %0d before the first slot, %0d in the read slots, %0d in the write slots, %0d a cycle before the last write slot ends, %0d as it ends, %0d just after it, %0d later, %0d after the response",
               pick(long_reset, "long", "short"), seen[0][long_reset], seen[1][long_reset], seen[2][long_reset],
               seen[3][long_reset], seen[4][long_reset], seen[5][long_reset], seen[6][long_reset], seen[7][long_reset]);
      foreach (update_phases[i])
        if (seen[i][long_reset] == 0)
          fail($sformatf("bench: no %s reset acted on an update %s", pick(long_reset, "long", "short"), update_phases[i]));
    end
  endtask

  task automatic window_reset_sweep();
    int word = 8 * 20 + 3;
    int span[2];
    int seen[5][2][2];

    foreach (seen[i, j, k])
      seen[i][j][k] = 0;
    load_word(RESULT, word, result_word(random_half(), random_half()));

    // response times with no reset
    for (int read = 0; read < 2; read++) begin
      aclk_align();
      span[read] = s_edge;
      reg_write(WINDOW, window_command(RESULT, word, !read, 1'b0));
      span[read] = last_b_edge - span[read] + 2;
    end

    for (int long_reset = 0; long_reset < 2; long_reset++)
      for (int read = 0; read < 2; read++)
        for (int offset = long_reset ? -22 : -4; offset <= span[read]; offset++) begin
          int length = reset_length(long_reset, offset);
          int phase;
          word_t old_word;
          word_t new_word;
          word_t expected;
          word_t stage_value;
          word_t now;

          // the access replaces the memory word with the staged one, or the staged one with the word
          stage_value = result_word(random_half(), random_half());
          if (read) begin
            old_word = stage_value;
            new_word = model.get(RESULT, word);
          end else begin
            old_word = model.get(RESULT, word);
            new_word = with_parity(RESULT, stage_value, 1'b0);
          end
          for (int c = 0; c < 2; c++)
            reg_write(stage_offset(RESULT, c), stage_value[32 * c +: 32]);

          reset_against(offset, length, WINDOW, window_command(RESULT, word, !read, 1'b0));
          phase = window_phase();
          seen[phase][read][long_reset]++;
          wait_cycles(4);

          if (read) begin
            logic [31:0] data;
            expected = model.stage[RESULT];
            now = '0;
            for (int c = 0; c < 2; c++) begin
              peek(stage_offset(RESULT, c), data);
              now[32 * c +: 32] = data;
            end
            now &= width_mask(RESULT);
            model.stage[RESULT] = now;
            model.stage_known[RESULT] = width_mask(RESULT);
          end else begin
            expected = model.get(RESULT, word);
            take_word(RESULT, word, now);
          end
          if (now != expected)
            fail($sformatf("window %s of result word %0d, %0d-cycle core reset acting at edge %0d %s: the %s holds the %s value, expected the %s one",
                           pick(read, "read", "write"), word, length, act_edge, window_phases[phase],
                           pick(read, "staging register", "word"),
                           pick(now == new_word, "new", pick(now == old_word, "old", "wrong")),
                           pick(expected == new_word, "new", "old")));
        end

    for (int long_reset = 0; long_reset < 2; long_reset++)
      for (int read = 0; read < 2; read++) begin
        $display("window %s sweep, %s resets: %0d before the slot, %0d a cycle before it ends, %0d as it ends, %0d after it, %0d after the response",
                 pick(read, "read", "write"), pick(long_reset, "long", "short"), seen[0][read][long_reset],
                 seen[1][read][long_reset], seen[2][read][long_reset], seen[3][read][long_reset],
                 seen[4][read][long_reset]);
        for (int i = 0; i < 4; i++)
          if (seen[i][read][long_reset] == 0)
            fail($sformatf("bench: no %s reset acted on a window %s %s", pick(long_reset, "long", "short"),
                           pick(read, "read", "write"), window_phases[i]));
      end
  endtask

  // A STAGE write that the core holds when the reset acts completes, and one
  // that reaches the core in reset is refused, so a sweep over every cycle
  // sees both.
  task automatic stage_reset_sweep();
    logic [11:0] addr = stage_offset(MIDDLE, 5);
    int span;
    int completed = 0;
    int refused = 0;

    aclk_align();
    span = s_edge;
    reg_write(addr, $urandom);
    span = last_b_edge - span + 2;

    for (int long_reset = 0; long_reset < 2; long_reset++)
      for (int offset = long_reset ? -22 : -4; offset <= span; offset++) begin
        int length = reset_length(long_reset, offset);
        int acts = reset_acts;
        logic [31:0] old_chunk;
        logic [31:0] mask;
        logic [31:0] value;
        logic [31:0] expected;
        logic [31:0] data;

        model.stage_read(MIDDLE, 5, old_chunk, mask);
        value = ~old_chunk ^ $urandom_range(255);
        reset_against(offset, length, addr, value);
        wait_cycles(4);
        model.stage_read(MIDDLE, 5, expected, mask);
        if (reset_acts != acts && last_aw_edge < act_edge && act_edge <= last_b_edge) begin
          if (expected == value)
            completed++;
          else
            refused++;
        end
        peek(addr, data);
        if (data != expected)
          fail($sformatf("STAGE write %h to %h, %0d-cycle core reset acting at edge %0d (accepted at %0d, answered at %0d with %s): the chunk holds %h",
                         value, addr, length, act_edge, last_aw_edge, last_b_edge, pick(expected == value, "OKAY", "SLVERR"), data));
      end
    $display("STAGE sweep: %0d writes outstanding when the core reset acted completed, %0d were refused", completed, refused);
    if (completed == 0)
      fail("no STAGE write that was outstanding when the core reset acted completed, although the core holds each for at least one edge");
    if (refused == 0)
      fail("bench: no STAGE write met the core reset on its way to the core");
  endtask

  task automatic test_core_reset();
    word_t saved;
    build_tree();
    reg_write(SCRATCH, 32'h5a5a_0001);
    reg_write(ENDPOINT, 32'h1234_5678);
    reg_write(RESULT_REG, 32'h0002_0007);

    // reset alone in mid-traffic, at several offsets
    key_stream = 1'b1;
    key_idle_percent = 0;
    for (int offset = 0; offset < 6; offset++) begin
      wait_cycles(37 + offset);
      core_reset(3 + offset);
      wait_cycles(30);
    end

    // core accesses while the core is in reset, and an access in the first cycle after it
    clear_errors();
    load_word(LEAF, 22, model.get(LEAF, 22), 1'b1);
    wait_cycles(200);
    key_stream = 1'b0;
    drain();
    errlog_check();
    load_word(LEAF, 22, model.get(LEAF, 22));
    key_stream = 1'b1;
    saved = model.get(ROOT, 255);
    fork
      core_reset(120);
      begin
        wait_cycles(8);
        check_reg(STATUS);
        check_reg(ERRLOG);
        reg_write(stage_offset(ROOT, 0), 32'h0);
        reg_write(WINDOW, window_command(ROOT, 255, 1'b1, 1'b0));
        reg_write(ERRCLEAR, 32'h0);
        reg_write(UPDATE, 32'd7);
        check_reg(SCRATCH);
        check_reg(ENDPOINT);
        check_reg(RESULT_REG);
      end
    join
    while (!(s_rst_n === 1'b1 && aclk_rise_time == $realtime))
      @(posedge clk);
    reg_write(stage_offset(ROOT, 0), saved[31:0]);
    if (last_aw_edge > core_high_edge + 3)
      fail($sformatf("first access after the core reset accepted at %0d cycles after release",
                     last_aw_edge - core_high_edge));
    read_status_code(status_code);
    check_reg(STATUS);
    check_reg(ERRLOG);
    check_reg(ERRCOUNT);
    check_reg(SCRATCH);
    check_reg(ENDPOINT);
    check_reg(RESULT_REG);
    check_reg(stage_offset(ROOT, 0));
    check_word(ROOT, 255);

    // resets swept over an update, a window access and a STAGE write, with no keys
    key_stream = 1'b0;
    drain();
    update_reset_sweep();
    window_reset_sweep();
    stage_reset_sweep();

    // an odd number of operations, then resets with nothing outstanding
    key_stream = 1'b1;
    load_word(RESULT, 8 * 7, model.get(RESULT, 8 * 7));
    core_reset(5);
    wait_cycles(40);
    check_word(RESULT, 8 * 7);
    core_reset(24);
    wait_cycles(40);
    check_word(RESULT, 8 * 7);
    check_word(ROOT, 0);
    key_stream = 1'b0;
    drain();

    // scan mode: the core reset follows its pin, in mid-traffic
    load_word(ROOT, 1, model.get(ROOT, 1), 1'b1);
    one_key(key_t'{10'd5, 32'h0});
    load_word(ROOT, 1, model.get(ROOT, 1));
    errlog_check();
    @(posedge clk);
    scan_mode <= #(period_ns / 4.0) 1'b1;
    reset_delay = 0;
    key_stream = 1'b1;
    wait_cycles(30);
    core_reset(4);
    wait_cycles(30);
    key_stream = 1'b0;
    drain();
    scan_mode <= #(period_ns / 4.0) 1'b0;
    wait_cycles(2);
    reset_delay = 2;
    errlog_check();
  endtask

  // AXI reset

  // After an odd number of core requests both ends of the request toggle are
  // high. An AXI reset clears them at different clk edges, and the core must
  // take neither edge for a new request. An even number is the control. The
  // registers changed after the last command make a replay use other values,
  // and with none changed a replay repeats the command itself.
  task automatic stale_request_check();
    int leaf = 511;
    int word = 8 * 511 + 5;
    int lengths[3] = '{1, 2, 5};

    key_stream = 1'b0;
    drain();
    set_leaf(leaf, '{32'h1000_0000, 32'h5000_0000});
    for (int window = 0; window < 2; window++) begin
      for (int odd = 1; odd >= 0; odd--)
        for (int i = 0; i < (odd ? 6 : 3); i++) begin
          int length = lengths[i % 3];
          bit mid = odd ? i >= 3 : i % 2;
          axi_reset(2);
          core_requests = 0;
          if (window) begin
            word_t value = result_word(random_half(), random_half());
            for (int c = 0; c < 2; c++)
              reg_write(stage_offset(RESULT, c), value[32 * c +: 32]);
          end else begin
            reg_write(ENDPOINT, $urandom);
            reg_write(RESULT_REG, {2'd1, 16'($urandom)});
          end
          if ((core_requests + 1) % 2 != odd)
            check_reg(stage_offset(ROOT, 0));
          if (window)
            reg_write(WINDOW, window_command(RESULT, word, 1'b1, 1'b0));
          else
            reg_write(UPDATE, {23'h0, 9'(leaf)});
          if (core_requests % 2 != odd)
            fail($sformatf("bench: %0d core requests before the AXI reset, expected an %s number",
                           core_requests, pick(odd, "odd", "even")));

          if (i % 2 == 0) begin
            reg_write(ENDPOINT, $urandom);
            reg_write(RESULT_REG, {2'd1, 16'($urandom)});
          end
          repeat (i % 3) @(posedge aclk);
          idle_watch = 1'b1;
          idle_watch_start = s_edge;
          axi_reset(length, mid);
          wait_cycles(80);
          idle_watch = 1'b0;
        end
      if (window)
        check_word(RESULT, word);
      else
        check_leaf(leaf);
    end
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    build_tree();
    key_stream = 1'b1;
    key_idle_percent = 10;

    // idle reset: registers return to their reset values
    reg_write(SCRATCH, 32'h1111_2222);
    reg_write(ENDPOINT, 32'h3333_4444);
    reg_write(RESULT_REG, 32'h0001_5555);
    run_update(300, 1'b1, 32'h0bad_0bad);
    check_reg(STATUS);
    axi_reset(5);
    fork
      reg_write(SCRATCH, 32'hcafe_f00d);
      begin
        peek(SCRATCH, data);
        if (data !== 32'hcafe_f00d)
          fail($sformatf("read waiting with a write after the AXI reset returned %h", data));
      end
    join
    if (last_aw_edge != axi_high_edge + 6)
      fail($sformatf("first write after the AXI reset accepted %0d cycles after release",
                     last_aw_edge - axi_high_edge));
    check_reg(STATUS);
    check_reg(ENDPOINT);
    check_reg(RESULT_REG);

    // a write and a read of one staging chunk waiting together
    axi_reset(3);
    fork
      reg_write(stage_offset(MIDDLE, 3), 32'h600d_cafe);
      begin
        peek(stage_offset(MIDDLE, 3), data);
        if (data !== 32'h600d_cafe)
          fail($sformatf("staging read waiting with a write returned %h", data));
      end
    join

    // reset while the core holds a window write: it finishes, with no response
    for (int i = 0; i < 3; i++) begin
      int word = 8 * 7 + i;
      fork
        load_word(RESULT, word, result_word(random_half(), random_half()));
        begin
          wait_slots(1);
          axi_reset(4 + i);
        end
      join
      wait_cycles(40);
      check_word(RESULT, word);
    end

    // reset while the core holds an update
    for (int slot = 1; slot <= 6; slot += 5) begin
      key_list_t keys = leaf_keys(511);
      fork
        if (keys.size() < 15)
          run_update(511, 1'b0, $urandom, {2'd1, 16'($urandom)});
        else
          run_update(511, 1'b1, keys[1]);
        begin
          wait_slots(slot);
          axi_reset(4);
        end
      join
      wait_cycles(60);
      check_reg(STATUS);
      check_leaf(511);
    end

    // a core access just after the reset waits for the update that the core still holds
    for (int delay = 0; delay <= 4; delay += 2) begin
      key_list_t keys = leaf_keys(511);
      logic [31:0] value = {15'h0, keys.size() < 15, 7'h0, 9'd300};
      fork
        if (keys.size() < 15)
          run_update(511, 1'b0, $urandom, {2'd1, 16'($urandom)});
        else
          run_update(511, 1'b1, keys[2]);
        begin
          int aw_edge;
          wait_slots(0);
          aw_edge = last_aw_edge;
          while (last_aw_edge == aw_edge)
            @(posedge clk);
          wait_cycles(delay);
          axi_reset(1);
          reg_write(stage_offset(LEAF, 0), value);
        end
      join
      wait_cycles(60);
      check_reg(stage_offset(LEAF, 0));
      check_leaf(511);
      check_leaf(300);
    end

    stale_request_check();
    key_stream = 1'b1;

    // reset just after a request was accepted, before or after the core saw it
    for (int delay = 0; delay < 4; delay++) begin
      int aw_edge = last_aw_edge;
      fork
        reg_write(WINDOW, window_command(ROOT, 128, 1'b1, 1'b0));
        begin
          while (last_aw_edge == aw_edge)
            @(posedge clk);
          wait_cycles(delay);
          axi_reset(3);
        end
      join
      wait_cycles(40);
      check_word(ROOT, 128);
    end
    key_stream = 1'b0;
    drain();
  endtask

  // AXI4-Lite target

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [11:0] unlisted[$] = '{12'h01c, 12'h02c, 12'h030, 12'h100, 12'h3fc, 12'h408, 12'h47c, 12'h540,
                                 12'h5c0, 12'h608, 12'h67c, 12'h680, 12'h700, 12'h7fc, 12'h800, 12'hffc};

    // read-only and write-only registers
    check_reg(ID);
    reg_write(ID, 32'hffff_ffff);
    check_reg(ID);
    check_reg(STATUS);
    reg_write(STATUS, 32'hffff_ffff);
    check_reg(STATUS);
    errlog_check();
    reg_write(ERRLOG, 32'hffff_ffff);
    reg_write(ERRCOUNT, 32'hffff_ffff);
    errlog_check();
    check_reg(UPDATE);
    check_reg(WINDOW);
    check_reg(ERRCLEAR);

    // byte strobes, and address bits 1:0 ignored
    for (int reg_index = 0; reg_index < 3; reg_index++) begin
      logic [11:0] addr = reg_index == 0 ? SCRATCH : (reg_index == 1 ? ENDPOINT : RESULT_REG);
      check_reg(addr);
      reg_write(addr, 32'hffff_ffff);
      check_reg(addr);
      for (int strobe = 0; strobe < 16; strobe++) begin
        reg_write(addr, $urandom, 4'(strobe));
        check_reg(addr);
      end
      reg_write(addr | 12'h3, 32'h0123_4567);
      check_reg(addr | 12'h2);
    end

    // unlisted addresses
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffff_ffff);
      check_reg(unlisted[i]);
    end
    check_reg(SCRATCH);

    // commands with a partial strobe or a bad memory id
    for (int strobe = 0; strobe < 15; strobe += 3) begin
      reg_write(UPDATE, 32'h0000_0007, 4'(strobe));
      reg_write(WINDOW, window_command(ROOT, 3, 1'b1, 1'b0), 4'(strobe));
    end
    for (int mem = 5; mem < 8; mem++) begin
      reg_write(WINDOW, window_command(mem, 3, 1'b1, 1'b0));
      reg_write(WINDOW, window_command(mem, 3, 1'b0, 1'b0));
    end
    check_reg(STATUS);

    // a write and a read presented together: the write is served first
    for (int i = 0; i < 3; i++) begin
      logic [31:0] value = $urandom;
      fork
        reg_write(SCRATCH, value);
        begin
          peek(SCRATCH, data);
          if (data !== value)
            fail($sformatf("read presented with a write returned %h, expected %h", data, value));
        end
      join
      fork
        reg_write(stage_offset(LEAF, i), value);
        begin
          peek(stage_offset(LEAF, i), data);
          if (data !== value)
            fail($sformatf("staging read presented with a write returned %h, expected %h", data, value));
        end
      join
    end

    // channel timing: address and data apart, response back-pressure
    for (int skew = -3; skew <= 3; skew++) begin
      w_skew = skew;
      reg_write(SCRATCH, $urandom);
      reg_write(stage_offset(ROOT, 1), $urandom);
    end
    w_skew = 0;
    b_delay = 6;
    r_delay = 5;
    reg_write(SCRATCH, 32'h0f0f_0f0f);
    check_reg(SCRATCH);
    reg_write(stage_offset(RESULT, 0), 32'h1234_5678);
    check_reg(stage_offset(RESULT, 0));
    load_word(ROOT, 9, random_word(ROOT));
    check_word(ROOT, 9);
    b_delay = 0;
    r_delay = 0;

    // one write is held until its response is taken
    begin
      bit address_done = 1'b0;
      bit data_done = 1'b0;
      b_delay = 12;
      fork
        reg_write(SCRATCH, 32'h0000_0001);
        begin
          while (!held_b)
            @(posedge aclk);
          s_axi_awaddr <= SCRATCH;
          s_axi_awvalid <= 1'b1;
          s_axi_wdata <= 32'h0000_0002;
          s_axi_wstrb <= 4'hf;
          s_axi_wvalid <= 1'b1;
          while (!(address_done && data_done)) begin
            @(posedge aclk);
            if (s_axi_awvalid && s_awready === 1'b1) begin
              if (held_b)
                fail("second write address accepted while a write response is held");
              address_done = 1'b1;
              s_axi_awvalid <= 1'b0;
            end
            if (s_axi_wvalid && s_wready === 1'b1) begin
              if (held_b)
                fail("second write data accepted while a write response is held");
              data_done = 1'b1;
              s_axi_wvalid <= 1'b0;
            end
          end
        end
      join
      writes_open++;
      s_axi_bready <= 1'b1;
      do
        @(posedge aclk);
      while (s_bvalid !== 1'b1);
      s_axi_bready <= 1'b0;
      writes_open--;
      scratch_value = 32'h0000_0002;
      b_delay = 0;
    end
    check_reg(SCRATCH);

    // one read is held until its data is taken
    begin
      bit address_done = 1'b0;
      r_delay = 12;
      fork
        check_reg(SCRATCH);
        begin
          while (!held_r)
            @(posedge aclk);
          s_axi_araddr <= ID;
          s_axi_arvalid <= 1'b1;
          while (!address_done) begin
            @(posedge aclk);
            if (s_axi_arvalid && s_arready === 1'b1) begin
              if (held_r)
                fail("second read address accepted while read data is held");
              address_done = 1'b1;
              s_axi_arvalid <= 1'b0;
            end
          end
        end
      join
      reads_open++;
      s_axi_rready <= 1'b1;
      do
        @(posedge aclk);
      while (s_rvalid !== 1'b1);
      if (s_rdata !== 32'h4c50_4d00 + model.top_keys || s_rresp !== OKAY)
        fail($sformatf("second read returned %h, response %b", s_rdata, s_rresp));
      s_axi_rready <= 1'b0;
      reads_open--;
      r_delay = 0;
    end

    // a core read taken while the target is idle is performed ahead of a core write that comes after it
    for (int delay = 1; delay < 5; delay++) begin
      logic [31:0] first_value = $urandom;
      logic [31:0] second_value = $urandom;
      reg_write(stage_offset(ROOT, 1), first_value);
      fork
        begin
          peek(stage_offset(ROOT, 1), data);
          if (data !== first_value)
            fail($sformatf("staging read ahead of a write returned %h, expected %h", data, first_value));
        end
        begin
          repeat (delay) @(posedge aclk);
          reg_write(stage_offset(ROOT, 1), second_value);
        end
      join
      check_reg(stage_offset(ROOT, 1));
    end

    // window accesses with odd addresses in the word
    load_word(RESULT, 4095, random_word(RESULT));
    check_word(RESULT, 4095);
    check_reg(STATUS);
  endtask

  // each test in a process of its own, to keep the generated functions small
  event started;
  bit known_test;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    known_test = 1'b0;
    start();
    ->started;
    #1;
    if (!known_test) begin
      fail($sformatf("unknown test %s", test_name));
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "workload") begin
      known_test = 1'b1;
      test_workload();
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "basic") begin
      known_test = 1'b1;
      test_basic();
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "redirect") begin
      known_test = 1'b1;
      test_redirect();
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "window") begin
      known_test = 1'b1;
      test_window();
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "update") begin
      known_test = 1'b1;
      test_update();
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "parity") begin
      known_test = 1'b1;
      test_parity();
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "core_reset") begin
      known_test = 1'b1;
      test_core_reset();
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "axi_reset") begin
      known_test = 1'b1;
      test_axi_reset();
      finish();
    end
  end

  initial begin
    @(started);
    if (test_name == "axi") begin
      known_test = 1'b1;
      test_axi();
      finish();
    end
  end

endmodule
