module pec_fabric
  import pec_pkg::*;
#(
  parameter int IN_DEPTH = 3,
  parameter int OUT_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  input  logic                 fab_in_valid,
  input  logic [FAB_W-1:0]     fab_in_data,
  output logic                 fab_in_ready,
  output logic                 fab_out_valid,
  output logic [FAB_W-1:0]     fab_out_data,
  input  logic                 fab_out_ready,

  output logic                 gb_write_valid,
  output logic [GB_ADDR_W-2:0] gb_write_pair,
  output logic [FAB_W-1:0]     gb_write_data,
  output logic [GB_ADDR_W-2:0] gb_read_pair,
  input  logic                 gb_read_free,
  output logic                 gb_read_issue,
  input  logic [4*WORD_W-1:0]  gb_read_data,

  output logic                 os_read_bank,
  output logic [6:0]           os_read_addr,
  input  logic                 os_read_free,
  output logic                 os_read_issue,
  input  logic [2*WORD_W-1:0]  os_read_data,
  output logic [1:0]           os_release,

  output logic                 send_valid,
  output logic [FLIT_W-1:0]    send_flit,
  input  logic                 send_ready
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_WRITE = 3'd1;
  localparam logic [2:0] STATE_SEND = 3'd2;
  localparam logic [2:0] STATE_OS_READ = 3'd3;
  localparam logic [2:0] STATE_GB_READ = 3'd4;
  localparam logic [2:0] FAB_OP_GB_READ = 3'd3;
  localparam int OUT_COUNT_W = $clog2(OUT_DEPTH + 1);
  localparam int RETURN_W = FAB_W + 2;

  logic                   head_valid;
  logic [FAB_W-1:0]       head;
  logic                   pop;

  logic [2:0]             state;
  logic [7:0]             left;
  logic [GB_ADDR_W-2:0]   pair;
  logic                   bank;
  logic [5:0]             os_word;
  logic                   half;
  logic                   release_on_end;
  logic [9:0]             route;

  logic [2:0]             op;
  logic [7:0]             length;
  logic                   idle;
  logic                   command_end;
  logic                   send_go;
  logic                   reserve;
  logic                   room;
  logic [1:0]             inflight;

  logic                   return_gb;
  logic                   return_os_low;
  logic                   return_os_high;
  logic                   return_pair;
  logic                   return_bank;
  logic                   return_release;
  logic [WORD_W-1:0]      os_low;
  logic                   os_low_clk;
  logic                   push;
  logic [RETURN_W-1:0]    push_data;
  logic                   queue_valid;
  logic [RETURN_W-1:0]    queue_data;
  logic [OUT_COUNT_W-1:0] queue_count;
  logic                   load;
  logic                   out_clk;
  logic                   out_release;
  logic                   out_bank;
  logic                   taken;

  pec_fabric_in #(
    .DEPTH(IN_DEPTH)
  ) u_in (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_ready(fab_in_ready),
    .head_valid(head_valid),
    .head_data(head),
    .pop(pop)
  );

  // command header
  assign op = head[2:0];
  assign length = head[15:8];
  assign idle = state == STATE_IDLE;
  assign command_end = left == 8'd1;

  // global buffer writes never wait
  assign gb_write_valid = (state == STATE_WRITE) & head_valid;
  assign gb_write_pair = pair;
  assign gb_write_data = head;

  // packets, header first, then each data word as its low and high halves
  always_comb begin
    send_valid = 1'b0;
    send_flit = {command_end & half, route, half ? head[FAB_W-1:WORD_W] : head[WORD_W-1:0]};
    if (idle) begin
      send_valid = head_valid & (op == FAB_OP_SEND);
      send_flit = {length == 8'd0, head[FLIT_W-2:WORD_W], 32'd0, head[63:32]};
    end else if (state == STATE_SEND) begin
      send_valid = head_valid;
    end
  end

  assign send_go = send_valid & send_ready;

  // reads reserve a return entry before they go
  assign room = (OUT_COUNT_W + 1)'(queue_count) + (OUT_COUNT_W + 1)'(inflight) < (OUT_COUNT_W + 1)'(OUT_DEPTH);

  assign gb_read_pair = pair;
  assign gb_read_issue = (state == STATE_GB_READ) & room & gb_read_free;
  assign os_read_bank = bank;
  assign os_read_addr = {os_word, half};
  assign os_read_issue = (state == STATE_OS_READ) & os_read_free & (half | room);
  assign reserve = gb_read_issue | (os_read_issue & ~half);

  always_comb begin
    pop = 1'b0;
    if (idle) begin
      pop = head_valid & ((op != FAB_OP_SEND) | send_ready);
    end else if (state == STATE_WRITE) begin
      pop = head_valid;
    end else if (state == STATE_SEND) begin
      pop = send_go & half;
    end
  end

  // command sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pop && length != 8'd0) begin
            case (op)
              FAB_OP_GB_WRITE: state <= STATE_WRITE;
              FAB_OP_SEND: state <= STATE_SEND;
              FAB_OP_OS_READ: state <= STATE_OS_READ;
              FAB_OP_GB_READ: state <= STATE_GB_READ;
              default: state <= STATE_IDLE;
            endcase
          end
        end
        STATE_WRITE: begin
          if (pop && command_end) begin
            state <= STATE_IDLE;
          end
        end
        STATE_SEND: begin
          if (pop && command_end) begin
            state <= STATE_IDLE;
          end
        end
        STATE_OS_READ: begin
          if (os_read_issue && half && command_end) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (gb_read_issue && command_end) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // half steps through the two 64-bit halves of a word, for packets and staging reads alike
  always_ff @(posedge clk) begin
    if (idle) begin
      if (pop) begin
        left <= length;
        pair <= head[25:17];
        bank <= head[23];
        os_word <= head[22:17];
        release_on_end <= head[26];
        route <= head[FLIT_W-2:WORD_W];
        half <= 1'b0;
      end
    end else begin
      if (pop && state == STATE_WRITE) begin
        left <= left - 1'b1;
        pair <= pair + 1'b1;
      end
      if (send_go) begin
        half <= ~half;
        if (half) begin
          left <= left - 1'b1;
        end
      end
      if (gb_read_issue) begin
        left <= left - 1'b1;
        pair <= pair + 1'b1;
      end
      if (os_read_issue) begin
        half <= ~half;
        if (half) begin
          left <= left - 1'b1;
          os_word <= os_word + 1'b1;
        end
      end
    end
  end

  // read return, one cycle after the memory access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_gb <= 1'b0;
      return_os_low <= 1'b0;
      return_os_high <= 1'b0;
    end else begin
      return_gb <= gb_read_issue;
      return_os_low <= os_read_issue & ~half;
      return_os_high <= os_read_issue & half;
    end
  end

  always_ff @(posedge clk) begin
    return_pair <= pair[0];
    return_bank <= bank;
    return_release <= release_on_end & command_end;
  end

  pec_clock_gate u_os_low_gate (
    .clk(clk),
    .enable(return_os_low | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(os_low_clk)
  );

  always_ff @(posedge os_low_clk) begin
    os_low <= os_read_data[return_bank*WORD_W +: WORD_W];
  end

  assign push = return_gb | return_os_high;

  always_comb begin
    if (return_gb) begin
      push_data = {1'b0, 1'b0, gb_read_data[return_pair*FAB_W +: FAB_W]};
    end else begin
      push_data = {return_release, return_bank, os_read_data[return_bank*WORD_W +: WORD_W], os_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 2'(reserve) - 2'(push);
    end
  end

  pec_router_fifo #(
    .WIDTH(RETURN_W),
    .DEPTH(OUT_DEPTH)
  ) u_return (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .pop(load),
    .head_valid(queue_valid),
    .head_data(queue_data),
    .count(queue_count)
  );

  // output register at the edge
  assign load = queue_valid & (~fab_out_valid | fab_out_ready);

  pec_clock_gate u_out_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_release, out_bank, fab_out_data} <= queue_data;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fab_out_valid <= 1'b0;
    end else begin
      fab_out_valid <= queue_valid | (fab_out_valid & ~fab_out_ready);
    end
  end

  // staging bank release, after the last word is taken or at once for an empty read
  assign taken = fab_out_valid & fab_out_ready;

  always_comb begin
    os_release = '0;
    if (taken && out_release) begin
      os_release[out_bank] = 1'b1;
    end
    if (idle && pop && op == FAB_OP_OS_READ && length == 8'd0 && head[26]) begin
      os_release[head[23]] = 1'b1;
    end
  end

endmodule
