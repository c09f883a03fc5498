// =============================================================================
// are_tile_tb.sv -- ARE tile self-checking testbench
// =============================================================================

`timescale 1ns / 1ps

module are_tile_tb;

  import are_tb_pkg::*;

  are_tile_ports pins ();
  are_tile_bench bench;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  period_ns;
  logic clk_core;
  logic clk_ring;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_core      = 1'b0;
    pins.clk_core = 1'b0;
    forever begin
      #(real'(int'(period_ns * 1000.0) - int'(period_ns * 500.0)) / 1000.0);
      clk_core      = 1'b1;
      pins.clk_core = 1'b1;
      #(real'(int'(period_ns * 500.0)) / 1000.0);
      clk_core      = 1'b0;
      pins.clk_core = 1'b0;
    end
  end

  // The ring clock is offset so that its edges never meet core edges
  initial begin
    clk_ring      = 1'b0;
    pins.clk_ring = 1'b0;
    #1.237;
    forever begin
      #5.0;
      clk_ring      = ~clk_ring;
      pins.clk_ring = clk_ring;
    end
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  // The bench class drives the interface at falling edges. Its values are
  // copied into plain variables an eighth of a period later, because the
  // simulator does not reliably wake logic that reads an interface signal
  // written through a virtual interface.
  logic                rst_core_n;
  logic                rst_ring_n;
  logic [3:0][143:0]   rx_flit;
  logic [3:0]          rx_valid;
  logic [3:0][1:0]     tx_credit;
  logic [3:0]          up_in;
  logic                tm_in_valid;
  logic [6:0]          tm_in_context;
  logic [7:0]          tm_in_beat;
  logic [255:0]        tm_in_data;
  logic                tm_in_cmd_valid;
  logic [1:0]          tm_in_cmd_op;
  logic [6:0]          tm_in_cmd_context;
  logic                tm_out_req_valid;
  logic                tm_out_req_op;
  logic [6:0]          tm_out_req_context;
  logic                tm_out_ready;
  logic                ring_in_valid;
  logic [31:0]         ring_in_data;

  logic [39:0]         scan_out;
  logic [3:0][1:0]     rx_credit;
  logic [3:0][143:0]   tx_flit;
  logic [3:0]          tx_valid;
  logic [3:0]          up_out;
  logic                tm_in_ready;
  logic                tm_in_cmd_ready;
  logic                tm_out_req_ready;
  logic                tm_out_valid;
  logic [255:0]        tm_out_data;
  logic                ring_out_valid;
  logic [31:0]         ring_out_data;

  function automatic void copy_core_inputs();
    rst_core_n         = pins.rst_core_n;
    rst_ring_n         = pins.rst_ring_n;
    rx_flit            = pins.rx_flit;
    rx_valid           = pins.rx_valid;
    tx_credit          = pins.tx_credit;
    up_in              = pins.up_in;
    tm_in_valid        = pins.tm_in_valid;
    tm_in_context      = pins.tm_in_context;
    tm_in_beat         = pins.tm_in_beat;
    tm_in_data         = pins.tm_in_data;
    tm_in_cmd_valid    = pins.tm_in_cmd_valid;
    tm_in_cmd_op       = pins.tm_in_cmd_op;
    tm_in_cmd_context  = pins.tm_in_cmd_context;
    tm_out_req_valid   = pins.tm_out_req_valid;
    tm_out_req_op      = pins.tm_out_req_op;
    tm_out_req_context = pins.tm_out_req_context;
    tm_out_ready       = pins.tm_out_ready;
  endfunction

  // Twice per core cycle, so that resets are asserted between edges
  initial begin
    rst_core_n    = 1'b0;
    rst_ring_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    forever begin
      @(clk_core);
      #(period_ns / 8.0);
      copy_core_inputs();
    end
  end

  initial begin
    forever begin
      @(negedge clk_ring);
      #0.5;
      rst_ring_n    = pins.rst_ring_n;
      ring_in_valid = pins.ring_in_valid;
      ring_in_data  = pins.ring_in_data;
    end
  end

  assign pins.rx_credit        = rx_credit;
  assign pins.tx_flit          = tx_flit;
  assign pins.tx_valid         = tx_valid;
  assign pins.up_out           = up_out;
  assign pins.tm_in_ready      = tm_in_ready;
  assign pins.tm_in_cmd_ready  = tm_in_cmd_ready;
  assign pins.tm_out_req_ready = tm_out_req_ready;
  assign pins.tm_out_valid     = tm_out_valid;
  assign pins.tm_out_data      = tm_out_data;
  assign pins.ring_out_valid   = ring_out_valid;
  assign pins.ring_out_data    = ring_out_data;

  are_tile dut (
    .clk_core           (clk_core),
    .clk_ring           (clk_ring),
    .rst_core_n         (rst_core_n),
    .rst_ring_n         (rst_ring_n),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .lnk_n_rx_flit      (rx_flit[0]),
    .lnk_n_rx_valid     (rx_valid[0]),
    .lnk_n_rx_credit    (rx_credit[0]),
    .lnk_n_tx_flit      (tx_flit[0]),
    .lnk_n_tx_valid     (tx_valid[0]),
    .lnk_n_tx_credit    (tx_credit[0]),
    .lnk_n_up_out       (up_out[0]),
    .lnk_n_up_in        (up_in[0]),
    .lnk_e_rx_flit      (rx_flit[1]),
    .lnk_e_rx_valid     (rx_valid[1]),
    .lnk_e_rx_credit    (rx_credit[1]),
    .lnk_e_tx_flit      (tx_flit[1]),
    .lnk_e_tx_valid     (tx_valid[1]),
    .lnk_e_tx_credit    (tx_credit[1]),
    .lnk_e_up_out       (up_out[1]),
    .lnk_e_up_in        (up_in[1]),
    .lnk_s_rx_flit      (rx_flit[2]),
    .lnk_s_rx_valid     (rx_valid[2]),
    .lnk_s_rx_credit    (rx_credit[2]),
    .lnk_s_tx_flit      (tx_flit[2]),
    .lnk_s_tx_valid     (tx_valid[2]),
    .lnk_s_tx_credit    (tx_credit[2]),
    .lnk_s_up_out       (up_out[2]),
    .lnk_s_up_in        (up_in[2]),
    .lnk_w_rx_flit      (rx_flit[3]),
    .lnk_w_rx_valid     (rx_valid[3]),
    .lnk_w_rx_credit    (rx_credit[3]),
    .lnk_w_tx_flit      (tx_flit[3]),
    .lnk_w_tx_valid     (tx_valid[3]),
    .lnk_w_tx_credit    (tx_credit[3]),
    .lnk_w_up_out       (up_out[3]),
    .lnk_w_up_in        (up_in[3]),
    .tm_in_valid        (tm_in_valid),
    .tm_in_ready        (tm_in_ready),
    .tm_in_context      (tm_in_context),
    .tm_in_beat         (tm_in_beat),
    .tm_in_data         (tm_in_data),
    .tm_in_cmd_valid    (tm_in_cmd_valid),
    .tm_in_cmd_ready    (tm_in_cmd_ready),
    .tm_in_cmd_op       (tm_in_cmd_op),
    .tm_in_cmd_context  (tm_in_cmd_context),
    .tm_out_req_valid   (tm_out_req_valid),
    .tm_out_req_ready   (tm_out_req_ready),
    .tm_out_req_op      (tm_out_req_op),
    .tm_out_req_context (tm_out_req_context),
    .tm_out_valid       (tm_out_valid),
    .tm_out_ready       (tm_out_ready),
    .tm_out_data        (tm_out_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
