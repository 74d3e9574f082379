module pec_gb
  import pec_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,

  input  logic                 fab_write_valid,
  input  logic [GB_ADDR_W-2:0] fab_write_pair,
  input  logic [FAB_W-1:0]     fab_write_data,

  input  logic                 mesh_write_valid,
  input  logic [GB_ADDR_W-1:0] mesh_write_addr,
  input  logic [WORD_W-1:0]    mesh_write_data,
  output logic                 mesh_write_done,

  input  logic [GB_ADDR_W-1:0] fill_read_addr,
  input  logic                 fill_read_request,
  output logic                 fill_read_free,
  input  logic                 fill_read_issue,

  input  logic [GB_ADDR_W-2:0] fab_read_pair,
  output logic                 fab_read_free,
  input  logic                 fab_read_issue,

  output logic [4*WORD_W-1:0]  read_data
);

  logic [3:0] fab_write_bank;
  logic [3:0] mesh_write_bank;
  logic [3:0] fill_read_bank;
  logic [3:0] fab_read_bank;
  logic [3:0] mesh_write_go;
  logic [3:0] fill_read_go;
  logic [3:0] taken;

  // bank requests, a fabric word covering a bank pair
  for (genvar b = 0; b < 4; b++) begin : g_request
    assign fab_write_bank[b] = fab_write_valid & (fab_write_pair[0] == b[1]);
    assign mesh_write_bank[b] = mesh_write_valid & (mesh_write_addr[1:0] == b[1:0]);
    assign fill_read_bank[b] = fill_read_addr[1:0] == b[1:0];
    assign fab_read_bank[b] = fab_read_pair[0] == b[1];
  end

  // priority per bank from fabric write, mesh write and fill read down to fabric read
  // a fabric read also yields to a fill that waits for credit, which keeps the fill's issue out of its path
  assign mesh_write_go = mesh_write_bank & ~fab_write_bank;
  assign mesh_write_done = |mesh_write_go;
  assign fill_read_free = ~|(fill_read_bank & (fab_write_bank | mesh_write_bank));
  assign fill_read_go = fill_read_issue ? fill_read_bank : '0;
  assign taken = fab_write_bank | mesh_write_bank | (fill_read_request ? fill_read_bank : '0);
  assign fab_read_free = ~|(fab_read_bank & taken);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                        fab_read_go;
    logic                        chip_enable;
    logic                        write_enable;
    logic [GB_ADDR_W-3:0]        address;
    logic [WORD_W-1:0]           write_data;

    assign fab_read_go = fab_read_issue & fab_read_bank[b];
    assign chip_enable = fab_write_bank[b] | mesh_write_go[b] | fill_read_go[b] | fab_read_go;
    assign write_enable = fab_write_bank[b] | mesh_write_go[b];

    always_comb begin
      if (fab_write_bank[b]) begin
        address = fab_write_pair[GB_ADDR_W-2:1];
        write_data = fab_write_data[b[0]*WORD_W +: WORD_W];
      end else if (mesh_write_go[b]) begin
        address = mesh_write_addr[GB_ADDR_W-1:2];
        write_data = mesh_write_data;
      end else if (fill_read_go[b]) begin
        address = fill_read_addr[GB_ADDR_W-1:2];
        write_data = mesh_write_data;
      end else begin
        address = fab_read_pair[GB_ADDR_W-2:1];
        write_data = mesh_write_data;
      end
    end

    pec_sram_256x64 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(write_data),
      .read_data(read_data[b*WORD_W +: WORD_W])
    );
  end

endmodule
