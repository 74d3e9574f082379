module pec_os
  import pec_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                test_mode,

  input  logic                os_wr_valid,
  input  logic                os_wr_bank,
  input  logic [6:0]          os_wr_addr,
  input  logic [WORD_W-1:0]   os_wr_data,
  input  logic [1:0]          os_bank_done,
  output logic [1:0]          os_bank_free,

  input  logic                read_bank,
  input  logic [6:0]          read_addr,
  output logic                read_free,
  input  logic                read_issue,
  output logic [2*WORD_W-1:0] read_data,
  input  logic [1:0]          release_bank
);

  logic              write_valid;
  logic              write_bank;
  logic [6:0]        write_addr;
  logic [WORD_W-1:0] write_data;
  logic [1:0]        done;
  logic [1:0]        full;
  logic [1:0]        full_next;

  // encoder writes, registered at the edge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_valid <= 1'b0;
      done <= '0;
    end else begin
      write_valid <= os_wr_valid;
      done <= os_bank_done;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= os_wr_bank;
    write_addr <= os_wr_addr;
    write_data <= os_wr_data;
  end

  // a write always goes, so a fabric read of the same bank waits
  assign read_free = ~(write_valid & (write_bank == read_bank));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_go;
    logic       read_go;

    assign write_go = write_valid & (write_bank == b[0]);
    assign read_go = read_issue & (read_bank == b[0]);

    pec_sram_128x64 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .chip_enable(write_go | read_go),
      .write_enable(write_go),
      .address(write_go ? write_addr : read_addr),
      .write_data(write_data),
      .read_data(read_data[b*WORD_W +: WORD_W])
    );
  end

  // bank full flags
  assign full_next = (full & ~release_bank) | done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      os_bank_free <= '0;
    end else begin
      os_bank_free <= ~full_next;
    end
  end

endmodule
