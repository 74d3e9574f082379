module pec_router_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [DEPTH-1:0] full;
  logic [WIDTH-1:0] entry [DEPTH];

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      full <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      full <= (full & ~(pop ? read_ptr : '0)) | (push ? write_ptr : '0);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // entries, each behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    pec_clock_gate u_gate (
      .clk(clk),
      .enable((push & write_ptr[e]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entry[e] = value;
  end

  // head read
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (read_ptr[e] ? entry[e] : '0);
    end
  end

  assign head_valid = |(full & read_ptr);

endmodule
