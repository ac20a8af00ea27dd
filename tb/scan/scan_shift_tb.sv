`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 100000;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  string clock_name [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][];
  logic observed [CHAINS][];
  int passes;
  int failures;

  lpm_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .aclk(aclk),
    .aresetn(1'b1),
    .key_valid(1'b0),
    .key_ready(),
    .key_vrf(10'd0),
    .key_addr(32'd0),
    .key_tag(8'd0),
    .res_valid(),
    .res_tag(),
    .res_next_hop(),
    .res_drop(),
    .res_error(),
    .res_redirected(),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, 10 ns and in phase; either can be held low
  logic phase = 1'b0;
  bit run_clk;
  bit run_aclk;

  always #5 begin
    phase = !phase;
    clk = phase & run_clk;
    aclk = phase & run_aclk;
  end

  // chain table
  task automatic read_table(input string path);
    int file;
    int fields;
    int chain;
    int count;
    int line_number;
    string line;
    string clock;
    string polarity;
    string first;
    string last;
    bit seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open chain table %s", path);
    if (!$fgets(line, file) || line.substr(0, 4) != "chain")
      $fatal(1, "scan: %s has no header line", path);
    line_number = 1;

    while ($fgets(line, file)) begin
      line_number++;
      if (line == "\n")
        continue;
      fields = $sscanf(line, "%d %s %d %s %s %s", chain, clock, count, polarity, first, last);
      if (fields != 6 || chain < 0 || chain >= CHAINS || count < 1 || count > MAX_LENGTH)
        $fatal(1, "scan: %s line %0d not understood: %s", path, line_number, line);
      if (seen[chain])
        $fatal(1, "scan: %s lists chain %0d twice", path, chain);
      if (polarity != "true" && polarity != "inverted")
        $fatal(1, "scan: %s line %0d has scan_out '%s'", path, line_number, polarity);
      if (clock != "clk" && clock != "aclk")
        $fatal(1, "scan: %s line %0d has clock '%s'", path, line_number, clock);
      seen[chain] = 1'b1;
      length[chain] = count;
      inverted[chain] = polarity == "inverted";
      clock_name[chain] = clock;
    end
    $fclose(file);

    foreach (seen[chain])
      if (!seen[chain])
        $fatal(1, "scan: %s has no line for chain %0d", path, chain);
  endtask

  // Each chain gets a square wave of its own period (2, 4, ... 16 cycles)
  // to fill it, then a single one in zeros to time its length.
  function automatic bit pattern_bit(int chain, int index);
    if (index < longest)
      return (index / (chain + 1)) % 2;
    return index == longest;
  endfunction

  // a chain of this length and polarity would explain what was seen
  function automatic bit explains(int chain, int delay, bit invert);
    for (int edge_count = delay; edge_count < cycles; edge_count++) begin
      if (observed[chain][edge_count] !== (pattern[chain][edge_count - delay] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic judge(int chain, string clocks);
    int mismatches;
    int first_mismatch;
    int found_length;
    bit found_inverted;

    mismatches = 0;
    first_mismatch = -1;
    for (int edge_count = length[chain]; edge_count < cycles; edge_count++) begin
      if (observed[chain][edge_count] !== (pattern[chain][edge_count - length[chain]] ^ inverted[chain])) begin
        mismatches++;
        if (first_mismatch < 0)
          first_mismatch = edge_count;
      end
    end

    if (mismatches == 0) begin
      $display("scan: chain %0d (%s) %0d flops, scan_out %s, %s: pass", chain, clock_name[chain], length[chain],
               inverted[chain] ? "inverted" : "true", clocks);
      passes++;
      return;
    end

    failures++;
    $error("scan: chain %0d (%s) %0d flops, scan_out %s, %s: FAIL, %0d of %0d bits wrong, first after edge %0d",
           chain, clock_name[chain], length[chain], inverted[chain] ? "inverted" : "true", clocks, mismatches,
           cycles - length[chain], first_mismatch);

    found_length = -1;
    for (int delay = 1; delay < cycles - longest && found_length < 0; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (explains(chain, delay, invert)) begin
          found_length = delay;
          found_inverted = invert;
          break;
        end
      end
    end
    if (found_length > 0)
      $display("scan: chain %0d behaves as %0d flops, scan_out %s", chain, found_length,
               found_inverted ? "inverted" : "true");
    else
      $display("scan: chain %0d matches no chain of 1 to %0d flops", chain, cycles - longest - 1);
  endtask

  // Bit k of a pattern is shifted in at edge k + 1, so after edge e a chain
  // of n flops shows bit e - n.
  task automatic shift(bit with_clk, bit with_aclk);
    @(negedge phase);
    run_clk = with_clk;
    run_aclk = with_aclk;
    foreach (pattern[chain])
      scan_in[chain] = pattern[chain][0];
    foreach (observed[chain])
      observed[chain][0] = scan_out[chain];
    for (int edge_count = 1; edge_count < cycles; edge_count++) begin
      @(negedge phase);
      foreach (observed[chain])
        observed[chain][edge_count] = scan_out[chain];
      foreach (pattern[chain])
        scan_in[chain] = pattern[chain][edge_count];
    end
  endtask

  initial begin
    string table_path;

    if (!$value$plusargs("chains=%s", table_path))
      $fatal(1, "scan: no +chains=TABLE given");
    read_table(table_path);

    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    cycles = 3 * longest + 1;

    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int index = 0; index < cycles; index++)
        pattern[chain][index] = pattern_bit(chain, index);
    end

    passes = 0;
    failures = 0;

    // both clocks, as the shift mode runs them
    shift(1'b1, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain, "both clocks");

    // Each clock alone must still shift its own chains, so a chain holds no
    // flop of the other clock.
    shift(1'b1, 1'b0);
    for (int chain = 0; chain < CHAINS; chain++)
      if (clock_name[chain] == "clk")
        judge(chain, "clk alone");
    shift(1'b0, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++)
      if (clock_name[chain] == "aclk")
        judge(chain, "aclk alone");

    $display("scan: %0d shifts, %0d passed, %0d failed", 3 * (cycles - 1), passes, failures);
    $finish;
  end

endmodule
