// =============================================================================
// are_tile_xprop_tb.sv -- four-state reset check of the tile's control outputs
// =============================================================================

`timescale 1ps / 1ps

module are_tile_xprop_tb;

  import are_pkg::*;

  // ===========================================================================
  // Run lengths
  // ===========================================================================

  // Both resets go low before the first clock edge and stay low for 64 core
  // cycles, which covers five clk_ring cycles. The synchronizers assert at
  // once, the partition registers its reset in cycle 1 and its outputs are
  // cleared in cycle 2, so core outputs are checked from cycle 4. The ring
  // output is checked from cycle 24, after two rising clk_ring edges. On
  // release each synchronizer takes two cycles of its own clock.
  localparam int CORE_HALF_PS       = 455;
  localparam int RING_HALF_PS       = 5000;
  localparam int RING_DELAY_PS      = 1237;
  localparam int RESET_CYCLES       = 64;
  localparam int FIRST_CHECKED_CORE = 4;
  localparam int FIRST_CHECKED_RING = 24;
  localparam int LAST_CYCLE         = 400;
  localparam int REPORT_LIMIT       = 20;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #CORE_HALF_PS clk_core = ~clk_core;

  initial begin
    #RING_DELAY_PS;
    forever begin
      #RING_HALF_PS clk_ring = ~clk_ring;
    end
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                          rst_core_n;
  logic                          rst_ring_n;
  logic                          scan_en;
  logic [SCAN_CHAINS_TILE-1:0]   scan_in;
  logic [SCAN_CHAINS_TILE-1:0]   scan_out;

  logic                          lnk_n_rx_valid;
  logic [FLIT_BITS-1:0]          lnk_n_rx_flit;
  logic [1:0]                    lnk_n_rx_credit;
  logic                          lnk_n_tx_valid;
  logic [FLIT_BITS-1:0]          lnk_n_tx_flit;
  logic [1:0]                    lnk_n_tx_credit;
  logic                          lnk_n_up_out;
  logic                          lnk_n_up_in;

  logic                          lnk_e_rx_valid;
  logic [FLIT_BITS-1:0]          lnk_e_rx_flit;
  logic [1:0]                    lnk_e_rx_credit;
  logic                          lnk_e_tx_valid;
  logic [FLIT_BITS-1:0]          lnk_e_tx_flit;
  logic [1:0]                    lnk_e_tx_credit;
  logic                          lnk_e_up_out;
  logic                          lnk_e_up_in;

  logic                          lnk_s_rx_valid;
  logic [FLIT_BITS-1:0]          lnk_s_rx_flit;
  logic [1:0]                    lnk_s_rx_credit;
  logic                          lnk_s_tx_valid;
  logic [FLIT_BITS-1:0]          lnk_s_tx_flit;
  logic [1:0]                    lnk_s_tx_credit;
  logic                          lnk_s_up_out;
  logic                          lnk_s_up_in;

  logic                          lnk_w_rx_valid;
  logic [FLIT_BITS-1:0]          lnk_w_rx_flit;
  logic [1:0]                    lnk_w_rx_credit;
  logic                          lnk_w_tx_valid;
  logic [FLIT_BITS-1:0]          lnk_w_tx_flit;
  logic [1:0]                    lnk_w_tx_credit;
  logic                          lnk_w_up_out;
  logic                          lnk_w_up_in;

  logic                          tm_in_valid;
  logic                          tm_in_ready;
  logic [CONTEXT_BITS-1:0]       tm_in_context;
  logic [7:0]                    tm_in_beat;
  logic [2*DATA_BITS-1:0]        tm_in_data;

  logic                          tm_in_cmd_valid;
  logic                          tm_in_cmd_ready;
  logic [1:0]                    tm_in_cmd_op;
  logic [CONTEXT_BITS-1:0]       tm_in_cmd_context;

  logic                          tm_out_req_valid;
  logic                          tm_out_req_ready;
  logic                          tm_out_req_op;
  logic [CONTEXT_BITS-1:0]       tm_out_req_context;
  logic                          tm_out_valid;
  logic                          tm_out_ready;
  logic [2*DATA_BITS-1:0]        tm_out_data;

  logic                          ring_in_valid;
  logic [31:0]                   ring_in_data;
  logic                          ring_out_valid;
  logic [31:0]                   ring_out_data;

  are_tile dut (.*);

  // ===========================================================================
  // Idle inputs
  // ===========================================================================

  // Every valid, credit and link-up input is low, and every payload is left
  // unknown, so that a control output that reads a payload without its valid
  // shows up as X.
  initial begin
    rst_core_n         = 1'b0;
    rst_ring_n         = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;

    lnk_n_rx_valid     = 1'b0;
    lnk_e_rx_valid     = 1'b0;
    lnk_s_rx_valid     = 1'b0;
    lnk_w_rx_valid     = 1'b0;
    lnk_n_tx_credit    = 2'b00;
    lnk_e_tx_credit    = 2'b00;
    lnk_s_tx_credit    = 2'b00;
    lnk_w_tx_credit    = 2'b00;
    lnk_n_up_in        = 1'b0;
    lnk_e_up_in        = 1'b0;
    lnk_s_up_in        = 1'b0;
    lnk_w_up_in        = 1'b0;
    lnk_n_rx_flit      = 'x;
    lnk_e_rx_flit      = 'x;
    lnk_s_rx_flit      = 'x;
    lnk_w_rx_flit      = 'x;

    tm_in_valid        = 1'b0;
    tm_in_context      = 'x;
    tm_in_beat         = 'x;
    tm_in_data         = 'x;
    tm_in_cmd_valid    = 1'b0;
    tm_in_cmd_op       = 'x;
    tm_in_cmd_context  = 'x;
    tm_out_req_valid   = 1'b0;
    tm_out_req_op      = 'x;
    tm_out_req_context = 'x;
    tm_out_ready       = 1'b0;

    ring_in_valid      = 1'b0;
    ring_in_data       = 'x;
  end

  // ===========================================================================
  // Reset release
  // ===========================================================================

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  initial begin
    wait (cycle == RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("RELEASE cycle %0d", cycle);
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Sampled at the falling core edge, half a cycle clear of both clocks'
  // rising edges.
  int unknown_samples = 0;
  int checked_samples = 0;

  task automatic check_output(input string name, input int width, input logic [1:0] value);
    checked_samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT && width == 1) begin
        $display("UNKNOWN cycle %0d %s %b", cycle, name, value[0]);
      end else if (unknown_samples <= REPORT_LIMIT) begin
        $display("UNKNOWN cycle %0d %s %b", cycle, name, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (cycle >= FIRST_CHECKED_CORE) begin
      check_output("lnk_n_tx_valid",   1, {1'b0, lnk_n_tx_valid});
      check_output("lnk_e_tx_valid",   1, {1'b0, lnk_e_tx_valid});
      check_output("lnk_s_tx_valid",   1, {1'b0, lnk_s_tx_valid});
      check_output("lnk_w_tx_valid",   1, {1'b0, lnk_w_tx_valid});
      check_output("lnk_n_rx_credit",  2, lnk_n_rx_credit);
      check_output("lnk_e_rx_credit",  2, lnk_e_rx_credit);
      check_output("lnk_s_rx_credit",  2, lnk_s_rx_credit);
      check_output("lnk_w_rx_credit",  2, lnk_w_rx_credit);
      check_output("lnk_n_up_out",     1, {1'b0, lnk_n_up_out});
      check_output("lnk_e_up_out",     1, {1'b0, lnk_e_up_out});
      check_output("lnk_s_up_out",     1, {1'b0, lnk_s_up_out});
      check_output("lnk_w_up_out",     1, {1'b0, lnk_w_up_out});
      check_output("tm_in_ready",      1, {1'b0, tm_in_ready});
      check_output("tm_in_cmd_ready",  1, {1'b0, tm_in_cmd_ready});
      check_output("tm_out_req_ready", 1, {1'b0, tm_out_req_ready});
      check_output("tm_out_valid",     1, {1'b0, tm_out_valid});
    end
    if (cycle >= FIRST_CHECKED_RING) begin
      check_output("ring_out_valid",   1, {1'b0, ring_out_valid});
    end
  end

  initial begin
    wait (cycle == LAST_CYCLE);
    @(posedge clk_core);
    if (unknown_samples == 0 && checked_samples > 0) begin
      $display("RESULT PASS %0d samples of 17 outputs, core cycles %0d (ring %0d) to %0d, release in cycle %0d",
               checked_samples, FIRST_CHECKED_CORE, FIRST_CHECKED_RING, LAST_CYCLE, RESET_CYCLES);
    end else begin
      $display("RESULT FAIL %0d of %0d samples unknown", unknown_samples, checked_samples);
    end
    $finish;
  end

endmodule
