module pec_regs
  import pec_pkg::*;
(
  input  logic                              cfg_clk,
  input  logic                              rst_n,
  input  logic                              port_open,

  // AXI4-Lite slave
  input  logic                              awvalid,
  output logic                              awready,
  input  logic [9:0]                        awaddr,
  input  logic                              wvalid,
  output logic                              wready,
  input  logic [31:0]                       wdata,
  input  logic [3:0]                        wstrb,
  output logic                              bvalid,
  input  logic                              bready,
  input  logic                              arvalid,
  output logic                              arready,
  input  logic [9:0]                        araddr,
  output logic                              rvalid,
  input  logic                              rready,
  output logic [31:0]                       rdata,
  output logic                              irq,

  // status from core_clk
  input  logic                              busy,
  input  logic                              core_reset,
  input  logic                              done_set,
  input  logic [1:0]                        os_full,
  input  logic [1:0]                        os_count_load,
  input  logic [15:0]                       os_count,
  input  logic [15:0]                       perf_peak,

  // layer settings to core_clk
  output logic                              start_req,
  output logic [2:0]                        layer_log2s,
  output logic [7:0]                        layer_passes,
  output logic [15:0]                       layer_groups,
  output logic [9:0]                        act_base,
  output logic [7:0]                        act_words,
  output logic [15:0]                       quant_scale,
  output logic [4:0]                        quant_shift,
  output logic [7:0]                        quant_zero,
  output logic [PES_PER_CLUSTER*8-1:0]      wlist_base,
  output logic [PES_PER_CLUSTER*9-1:0]      wlist_len,
  output logic [PES_PER_CLUSTER-1:0]        wlist_sram
);

  localparam int P = PES_PER_CLUSTER;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h003;
  localparam logic [9:0] ADDR_LAYER = 10'h004;
  localparam logic [9:0] ADDR_ACT = 10'h005;
  localparam logic [9:0] ADDR_QUANT = 10'h006;
  localparam logic [9:0] ADDR_PERF = 10'h007;
  localparam logic [9:0] ADDR_WLIST = 10'h008;
  localparam logic [9:0] ADDR_OS_COUNT0 = 10'h010;
  localparam logic [9:0] ADDR_OS_COUNT1 = 10'h011;

  localparam logic [23:0] ID_CODE = 24'h504543;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // handshakes
  // An access is carried out in the cycle after its handshake, so that the
  // AXI inputs go straight into registers. Reads and writes move alike, and a
  // read taken with a write of the same register still returns the old value.
  logic        write_ready_q;
  logic        write_pending_q;
  logic [9:0]  write_word_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        read_pending_q;
  logic [9:0]  read_word_q;
  logic        rvalid_q;
  logic        write_fire;
  logic        read_fire;
  logic        done_q;

  assign write_fire = write_ready_q & port_open & awvalid & wvalid;
  assign read_fire = arready_q & port_open & arvalid;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      write_pending_q <= 1'b0;
      write_word_q <= '0;
      write_data_q <= '0;
      write_strobe_q <= '0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_word_q <= '0;
      rvalid_q <= 1'b0;
    end else begin
      write_ready_q <= !write_ready_q && !write_pending_q && !bvalid_q && awvalid && wvalid;
      arready_q <= !arready_q && !read_pending_q && !rvalid_q && arvalid;
      write_pending_q <= write_fire;
      read_pending_q <= read_fire;

      if (write_fire) begin
        write_word_q <= awaddr;
        write_data_q <= wdata;
        write_strobe_q <= wstrb;
      end

      if (read_fire) begin
        read_word_q <= araddr;
      end

      if (write_pending_q) begin
        bvalid_q <= 1'b1;
      end else if (bvalid_q && port_open && bready) begin
        bvalid_q <= 1'b0;
      end

      if (read_pending_q) begin
        rvalid_q <= 1'b1;
      end else if (rvalid_q && port_open && rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign awready = write_ready_q;
  assign wready = write_ready_q;
  assign bvalid = bvalid_q;
  assign arready = arready_q;
  assign rvalid = rvalid_q;

  // settings registers, kept as word images with unlisted bits held at 0
  localparam logic [31:0] IRQ_EN_BITS = 32'h0000_0001;
  localparam logic [31:0] LAYER_BITS = 32'hffff_ff07;
  localparam logic [31:0] ACT_BITS = 32'h00ff_03ff;
  localparam logic [31:0] QUANT_BITS = 32'hff1f_ffff;
  localparam logic [31:0] WLIST_BITS = 32'h0101_ffff;

  logic [31:0]     irq_enable_q;
  logic [31:0]     layer_q;
  logic [31:0]     act_q;
  logic [31:0]     quant_q;
  logic [P*32-1:0] wlist_q;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
      layer_q <= '0;
      act_q <= '0;
      quant_q <= '0;
      wlist_q <= '0;
    end else if (write_pending_q) begin
      if (write_word_q == ADDR_IRQ_EN) begin
        irq_enable_q <= merge_bytes(irq_enable_q, write_data_q, write_strobe_q) & IRQ_EN_BITS;
      end

      if (write_word_q == ADDR_LAYER) begin
        layer_q <= merge_bytes(layer_q, write_data_q, write_strobe_q) & LAYER_BITS;
      end

      if (write_word_q == ADDR_ACT) begin
        act_q <= merge_bytes(act_q, write_data_q, write_strobe_q) & ACT_BITS;
      end

      if (write_word_q == ADDR_QUANT) begin
        quant_q <= merge_bytes(quant_q, write_data_q, write_strobe_q) & QUANT_BITS;
      end

      for (int p = 0; p < P; p++) begin
        if (write_word_q == ADDR_WLIST + 10'(p)) begin
          wlist_q[32*p +: 32] <= merge_bytes(wlist_q[32*p +: 32], write_data_q, write_strobe_q) & WLIST_BITS;
        end
      end
    end
  end

  assign layer_log2s = layer_q[2:0];
  assign layer_passes = layer_q[15:8];
  assign layer_groups = layer_q[31:16];
  assign act_base = act_q[9:0];
  assign act_words = act_q[23:16];
  assign quant_scale = quant_q[15:0];
  assign quant_shift = quant_q[20:16];
  assign quant_zero = quant_q[31:24];

  for (genvar p = 0; p < P; p++) begin : gen_wlist_fields
    assign wlist_base[8*p +: 8] = wlist_q[32*p +: 8];
    assign wlist_len[9*p +: 9] = wlist_q[32*p+8 +: 9];
    assign wlist_sram[p] = wlist_q[32*p+24];
  end

  // control, status and interrupt
  logic        start_q;
  logic [7:0]  os_count0_q;
  logic [7:0]  os_count1_q;

  (* keep *) logic status_w1c_strobe;
  assign status_w1c_strobe = write_pending_q & (write_word_q == ADDR_STATUS) & write_strobe_q[0];

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      start_q <= 1'b0;
      os_count0_q <= '0;
      os_count1_q <= '0;
    end else begin
      // a set wins over a clear that takes effect at the same edge
      done_q <= done_set | (done_q & ~(status_w1c_strobe & write_data_q[1]));

      // a START is held while the sequencer is in reset, and reaches it once the reset ends
      start_q <= (write_pending_q & (write_word_q == ADDR_CTRL) & write_strobe_q[0] & write_data_q[0] & ~busy) |
                 (start_q & core_reset);

      if (os_count_load[0]) begin
        os_count0_q <= os_count[7:0];
      end

      if (os_count_load[1]) begin
        os_count1_q <= os_count[15:8];
      end
    end
  end

  assign start_req = start_q;
  assign irq = done_q & irq_enable_q[0];

  // read mux
  logic [31:0] read_value;
  logic [31:0] read_next;

  (* keep *) logic status_read_select;
  (* keep *) logic status_reserved_read;

  assign status_read_select = read_word_q == ADDR_STATUS;

  always_comb begin
    read_value = '0;
    case (read_word_q)
      ADDR_ID: read_value = {ID_CODE, 8'(P)};
      // BUSY includes a START still on its way to core_clk or held through its reset
      ADDR_STATUS: read_value = {27'd0, os_full, 1'b0, done_q, busy | start_q};
      ADDR_IRQ_EN: read_value = irq_enable_q;
      ADDR_LAYER: read_value = layer_q;
      ADDR_ACT: read_value = act_q;
      ADDR_QUANT: read_value = quant_q;
      ADDR_PERF: read_value = {16'd0, perf_peak};
      ADDR_OS_COUNT0: read_value = {24'd0, os_count0_q};
      ADDR_OS_COUNT1: read_value = {24'd0, os_count1_q};
      default: read_value = '0;
    endcase

    for (int p = 0; p < P; p++) begin
      if (read_word_q == ADDR_WLIST + 10'(p)) begin
        read_value = wlist_q[32*p +: 32];
      end
    end
  end

  // STATUS bit 2 is held for a later metal-only flag. Its and-or gate sits in
  // a dont_touch module with the constant on an input pin, so that synthesis
  // keeps the gate and a tie cell on status_reserved_tie, and the change only
  // moves that pin from the tie to the new flop.
  pec_top_status_hook u_status_hook (
    .status_reserved_tie(1'b0),
    .status_read_select(status_read_select),
    .other_bits(read_value[2]),
    .status_reserved_read(status_reserved_read)
  );

  assign read_next = {read_value[31:3], status_reserved_read, read_value[1:0]};

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_pending_q) begin
      rdata <= read_next;
    end
  end

endmodule
