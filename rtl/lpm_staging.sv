module lpm_staging #(
  parameter int         WIDTH = 64,
  parameter int         FIELD = 16,
  parameter logic [2:0] MEMORY = 3'd0
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   mbus_wr,
  input  logic [2:0]             mbus_mem,
  input  logic [4:0]             mbus_chunk,
  input  logic [31:0]            mbus_wdata,
  input  logic [3:0]             mbus_wstrb,
  input  logic                   load,
  input  logic [WIDTH-1:0]       load_data,
  output logic [WIDTH-1:0]       data,
  output logic [WIDTH/FIELD-1:0] parity,
  output logic [31:0]            rdata
);

  localparam int CHUNKS = (WIDTH + 31) / 32;

  logic                selected;
  logic [32*CHUNKS-1:0] padded;
  logic [31:0]          chunk_data;

  assign selected = mbus_wr & (mbus_mem == MEMORY);

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    localparam int LOW = 32 * c;
    localparam int SIZE = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

    logic            chunk_clk;
    logic            write;
    logic [SIZE-1:0] merged;
    logic [SIZE-1:0] value;

    assign write = selected & (mbus_chunk == 5'(c));

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | write),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    // byte strobes
    for (genvar b = 0; b < SIZE; b++) begin : g_bit
      assign merged[b] = mbus_wstrb[b/8] ? mbus_wdata[b] : value[b];
    end

    always_ff @(posedge chunk_clk) begin
      value <= load ? load_data[LOW +: SIZE] : merged;
    end

    assign data[LOW +: SIZE] = value;
  end

  // field parity
  // Parity lags the data by one cycle. A window write comes several cycles after the bus write or load that last
  // changed the data, so it always finds the parity current.
  always_ff @(posedge clk) begin
    for (int f = 0; f < WIDTH / FIELD; f++)
      parity[f] <= ^data[FIELD*f +: FIELD-1];
  end

  // chunk read, registered beside the stage
  assign padded = (32*CHUNKS)'(data);

  always_comb begin
    chunk_data = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      if (mbus_chunk == 5'(c))
        chunk_data = padded[32*c +: 32];
    end
  end

  always_ff @(posedge clk) begin
    rdata <= chunk_data;
  end

endmodule
