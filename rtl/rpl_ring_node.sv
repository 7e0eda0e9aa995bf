module rpl_ring_node #(
  parameter int         SLOTS = 16,
  parameter logic [5:0] NODE_ID = 6'd5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_flit,
  output logic        start_request,
  input  logic        start_ack,
  input  logic        status_request,
  input  logic [19:0] status_word,
  output logic        status_ack,
  output logic [4:0]  clear_mask
);

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] BIST_CTRL = 8'h01;
  localparam logic [7:0] BIST_STATUS = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;
  localparam logic [7:0] SLOT_COUNT = 8'(SLOTS);
  localparam logic [3:0] REVISION = 4'd1;

  logic        start_ack_synced;
  logic        status_request_synced;
  logic        start_pending;
  logic        start_shown;
  logic        capture;
  logic        copy_clk;
  logic        flit_clk;
  logic [19:0] status_copy;

  // incoming flit
  logic        request_hit;
  logic        flit_write;
  logic [7:0]  flit_register;
  logic [31:0] flit_data;
  logic        start_write;
  logic        clear_write;
  logic [31:0] read_data;
  logic [4:0]  clear_pending;

  // crossings from the core
  rpl_sync #(
    .WIDTH(1)
  ) u_start_ack_sync (
    .clk(clk),
    .data_in(start_ack),
    .data_out(start_ack_synced)
  );

  rpl_sync #(
    .WIDTH(1)
  ) u_status_request_sync (
    .clk(clk),
    .data_in(status_request),
    .data_out(status_request_synced)
  );

  // request decode
  assign request_hit = ring_in_valid && !ring_in_flit[47] && ring_in_flit[45:40] == NODE_ID;
  assign flit_write = ring_in_flit[46];
  assign flit_register = ring_in_flit[39:32];
  assign flit_data = ring_in_flit[31:0];
  assign start_write = request_hit && flit_write && flit_register == BIST_CTRL && flit_data[0];
  assign clear_write = request_hit && flit_write && flit_register == ERROR;

  // start handshake
  // a write while the last request is still closing waits in start_pending until the core drops its acknowledge
  assign start_shown = start_pending || (start_request && !start_ack_synced);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if (start_write && !(start_request && !start_ack_synced)) begin
      start_pending <= 1'b1;
    end else if (!start_request && !start_ack_synced) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
    end else if (start_request) begin
      start_request <= !start_ack_synced;
    end else begin
      start_request <= start_pending && !start_ack_synced;
    end
  end

  // status copy
  assign capture = status_request_synced && !status_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_synced;
    end
  end

  rpl_clock_gate u_copy_gate (
    .clk(clk),
    .enable(rst | capture),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  // the core holds status_word while its request is up, so the word is taken under the synchronized request
  always_ff @(posedge copy_clk) begin
    if (rst) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_word;
    end
  end

  // error clears
  // writes gather here until the next status copy, and a write in the cycle of a copy goes to the copy after
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= '0;
    end else if (capture) begin
      clear_pending <= clear_write ? flit_data[4:0] : '0;
    end else if (clear_write) begin
      clear_pending <= clear_pending | flit_data[4:0];
    end
  end

  // held without reset, because the core may still be applying it when a ring reset begins
  always_ff @(posedge clk) begin
    if (capture && !rst) begin
      clear_mask <= clear_pending;
    end
  end

  // register read
  always_comb begin
    case (flit_register)
      ID: read_data = {8'h52, SLOT_COUNT, 4'd0, REVISION, 2'd0, NODE_ID};
      BIST_CTRL: read_data = {31'd0, start_shown};
      BIST_STATUS: read_data = {4'd0, status_copy[14:3], 13'd0, status_copy[2:0]};
      ERROR: read_data = {27'd0, status_copy[19:15]};
      default: read_data = '0;
    endcase
  end

  // outgoing flit, one ring cycle per node
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  rpl_clock_gate u_flit_gate (
    .clk(clk),
    .enable(rst | ring_in_valid),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (rst) begin
      ring_out_flit <= '0;
    end else if (request_hit) begin
      ring_out_flit <= {1'b1, ring_in_flit[46:32], flit_write ? flit_data : read_data};
    end else begin
      ring_out_flit <= ring_in_flit;
    end
  end

endmodule
